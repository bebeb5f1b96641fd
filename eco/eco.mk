# Release 1.2: offset-binary DAC words by a metal-only ECO on release 1.1's
# final database (eco/offset_binary.tcl)
ECO_BUILD := $(CURDIR)/build/eco1
ECO_SOURCE := build/eco1/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/fourstate.patch
ECO_CONFIG := signoff/varazze_awg_eco1.toml
ECO_START := $(FLOW_BUILD)/6_final.odb
ECO_START_SPEF := $(FLOW_BUILD)/6_final.spef
ECO_FINAL_DB := $(ECO_BUILD)/6_final.odb
ECO_FINAL_SPEF := $(ECO_BUILD)/6_final.spef
ECO_OPENROAD = FLOW_SDC=$(abspath $(FLOW_SDC)) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS)

-include eco/digest.mk

.PHONY: eco1-source eco1-synth eco1-bench eco1-function eco1 eco1-paths eco1-signoff eco1-own-checks \
  eco1-worst-paths eco1-handoff eco1-lef-check eco1-stamp eco1-pictures

# the patched copy of the sources, with its own design.json
eco1-source:
	@mkdir -p build/eco1
	python3 eco/source_copy.py --out $(ECO_SOURCE) $(ECO_PATCHES)

# the netlist synthesized from the patched RTL, by the copy's own flow
eco1-synth: eco1-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) synth FLOW_THREADS=$(FLOW_THREADS) THREADS=$(THREADS)

eco1-bench: eco1-source
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/eco1_bench

eco1-function: eco1-source
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function

# The ECO runs again only when its start or its scripts change. It first
# checks the start's base layers against release 1.1's digest.
$(ECO_BUILD)/eco.stamp: eco1-stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out eco1-stamp,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_BUILD)/eco.stamp: $(ECO_START) eco/offset_binary.tcl flow/libraries.tcl flow/settings.tcl
$(ECO_BUILD)/final.stamp: eco1-stamp
	@sha256sum $(filter-out eco1-stamp,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco_route.odb flow/final.tcl flow/extract.tcl flow/config.mk

$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/eco.stamp
	$(MAKE) --no-print-directory eco1-digest
	ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) $(ECO_OPENROAD) eco/offset_binary.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco.log; exit 1; }
	cat $(ECO_BUILD)/reports/patch_plan.txt

# database, DEF and netlist, extraction and GDS, as the flow writes release 1.1's
$(ECO_FINAL_DB): $(ECO_BUILD)/final.stamp
	FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=eco_route.odb $(ECO_OPENROAD) flow/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/final.log; exit 1; }
	FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=6_final.odb FLOW_SPEF=6_final.spef $(ECO_OPENROAD) flow/extract.tcl \
	  > $(ECO_BUILD)/logs/extract.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/extract.log; exit 1; }
	rm -rf $(ECO_BUILD)/orfs
	mkdir -p $(ECO_BUILD)/orfs/results/asap7/varazze_awg/base $(ECO_BUILD)/orfs/logs/asap7/varazze_awg/base
	cp $(ECO_BUILD)/6_final.def $(ECO_BUILD)/orfs/results/asap7/varazze_awg/base/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO_BUILD)/orfs FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(FLOW_THREADS) \
	  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	  GDS_ALLOW_EMPTY='fakeram.*' do-gds > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	cp $(ECO_BUILD)/orfs/results/asap7/varazze_awg/base/6_final.gds $(ECO_BUILD)/6_final.gds
	rm -rf $(ECO_BUILD)/orfs

eco1: $(ECO_FINAL_DB)

# The reports and checks below build nothing: make signoff runs some of them
# side by side, and two makes that walk the same stamps would race.

# slack of the touched paths on release 1.1's database and on the ECO's, and
# the nets whose routing the ECO changed, from the two DEF files
eco1-paths:
	@test -f $(ECO_FINAL_DB) || { echo "no $(ECO_FINAL_DB): make eco1 first"; exit 1; }
	PATHS_DB=$(ECO_START) PATHS_SPEF=$(ECO_START_SPEF) PATHS_OUT=$(ECO_BUILD)/reports/touched_before.txt \
	  $(ECO_OPENROAD) eco/touched_paths.tcl > $(ECO_BUILD)/logs/touched_before.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/touched_before.log; exit 1; }
	PATHS_DB=$(ECO_FINAL_DB) PATHS_SPEF=$(ECO_FINAL_SPEF) PATHS_OUT=$(ECO_BUILD)/reports/touched_after.txt \
	  $(ECO_OPENROAD) eco/touched_paths.tcl > $(ECO_BUILD)/logs/touched_after.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/touched_after.log; exit 1; }
	cat $(ECO_BUILD)/reports/touched_before.txt $(ECO_BUILD)/reports/touched_after.txt
	python3 eco/changed_nets.py --before $(FLOW_BUILD)/6_final.def --after $(ECO_BUILD)/6_final.def \
	  > $(ECO_BUILD)/reports/changed_nets.txt
	cat $(ECO_BUILD)/reports/changed_nets.txt

eco1-signoff:
	@test -f $(ECO_FINAL_DB) && test -f $(ECO_SOURCE)/build/flow/1_synth.v \
	  || { echo "no ECO database or patched netlist: make eco1 eco1-synth first"; exit 1; }
	signoff run $(ECO_CONFIG) -j $(THREADS) --out build/signoff/eco1

# The project's own checks on the ECO database: floorplan and spare cells,
# clock trees at both corners in every mode, clock-net slew, scan shift
# through every chain, and the four-state run on the patched RTL.
eco1-own-checks:
	@test -f $(ECO_FINAL_DB) && test -f $(ECO_SOURCE)/design_copy.json \
	  || { echo "no ECO database or patched copy: make eco1 eco1-source first"; exit 1; }
	@mkdir -p $(ECO_BUILD)/logs
	@status=0; \
	CHECK_DB=$(ECO_FINAL_DB) openroad -exit -no_init scripts/check_floorplan.tcl > $(ECO_BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "^FAIL|Error" $(ECO_BUILD)/logs/check_floorplan.log; status=1; }; \
	grep -E "spare|^PASS.*(utilization|chains)" $(ECO_BUILD)/logs/check_floorplan.log | head -8; \
	tail -1 $(ECO_BUILD)/logs/check_floorplan.log; \
	for corner in slow fast; do for mode in func shift capture; do \
	  log=$(ECO_BUILD)/logs/clock_report_$${corner}_$$mode.log; \
	  CLOCK_DB=$(ECO_FINAL_DB) CLOCK_SPEF=$(ECO_FINAL_SPEF) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(corner|domain|dac_clk|adc_clk|PASS|FAIL|clock report)|Error" $$log; \
	done; done; \
	CLOCK_NETS_DB=$(ECO_FINAL_DB) CLOCK_NETS_SPEF=$(ECO_FINAL_SPEF) CLOCK_NETS_REPORT=$(ECO_BUILD)/reports/clock_nets.txt \
	  FLOW_SDC=$(abspath $(FLOW_SDC)) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/clock_nets.tcl \
	  > $(ECO_BUILD)/logs/clock_nets.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/clock_nets.log; status=1; }; \
	grep -E "^(clock nets|worst|[0-9]+ clock nets)" $(ECO_BUILD)/reports/clock_nets.txt; \
	bash $(ECO_SOURCE)/tests/scan/run.sh --database $(ECO_FINAL_DB) || status=1; \
	bash $(ECO_SOURCE)/tests/fourstate/run.sh || status=1; \
	echo "ECO own checks: $$([ $$status -eq 0 ] && echo all passed || echo some FAILED)"; \
	exit $$status

eco1-worst-paths:
	$(MAKE) --no-print-directory worst-paths PATHS_DB=$(ECO_FINAL_DB) PATHS_SPEF=$(ECO_FINAL_SPEF) \
	  PATHS_WORK=$(ECO_BUILD)/paths PATHS_REPORT=$(ECO_BUILD)/reports/worst_paths.txt

# hand-off views from the ECO database, and release 1.1's LEF to compare with
ECO_HANDOFF = HANDOFF_DB=$(ECO_FINAL_DB) HANDOFF_SPEF=$(ECO_FINAL_SPEF) HANDOFF_SIGNOFF=build/signoff/eco1 \
  HANDOFF_OUT=build/handoff_eco1 SIGNOFF_CONFIG=$(ECO_CONFIG)

eco1-handoff:
	@status=0; \
	$(MAKE) --no-print-directory -k handoff handoff-check $(ECO_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory eco1-lef-check || status=1; \
	exit $$status

# No pin or obstruction moves in a metal-only ECO, so the abstract must equal
# release 1.1's line for line after the first, which names its database.
eco1-lef-check:
	$(MAKE) --no-print-directory build/handoff/varazze_awg.lef
	@test -f build/handoff_eco1/varazze_awg.lef || { echo "no build/handoff_eco1/varazze_awg.lef"; exit 1; }
	@if tail -n +2 build/handoff/varazze_awg.lef | cmp -s - <(tail -n +2 build/handoff_eco1/varazze_awg.lef); then \
	  echo "LEF of release 1.2 equals release 1.1's but for its first line"; \
	else \
	  echo "LEF of release 1.2 differs from release 1.1's after its first line"; \
	  diff <(tail -n +2 build/handoff/varazze_awg.lef) <(tail -n +2 build/handoff_eco1/varazze_awg.lef) | head -10; \
	  exit 1; \
	fi

# the layout picture of the ECO database and a close-up of one touched
# register (eco/pictures.tcl)
eco1-pictures:
	@test -f $(ECO_FINAL_DB) || { echo "no $(ECO_FINAL_DB): make eco1 first"; exit 1; }
	ECO_BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_init eco/pictures.tcl \
	  > $(ECO_BUILD)/logs/pictures.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/pictures.log; exit 1; }
	ECO_BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui eco/pictures.tcl \
	  > $(ECO_BUILD)/logs/pictures_closeup.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/pictures_closeup.log; exit 1; }
	grep "^close-up" $(ECO_BUILD)/logs/pictures_closeup.log
