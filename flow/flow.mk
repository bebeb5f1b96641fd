FLOW_BUILD := $(CURDIR)/build/flow
FLOW_THREADS ?= 8
FLOW_SDC ?= $(firstword $(wildcard constraints/flow.sdc constraints/func.sdc))
FLOW_RTL := $(sort $(wildcard rtl/*.v))
# The flow reads only its own SDC and what that sources, so the mode
# constraints of sign-off can change without a new layout.
FLOW_CONSTRAINTS := $(FLOW_SDC) constraints/common.tcl
FLOW_COMMON := flow/libraries.tcl flow/settings.tcl $(FLOW_CONSTRAINTS)

# The platform sets its own dont-use list, so this one goes on make's
# command line. SLVT stays allowed: without it the band multipliers missed
# 1 ns at synthesis.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
  FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/varazze_awg/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/varazze_awg/base

OPENROAD_RUN = FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(abspath $(FLOW_SDC)) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: synth floorplan pdn scan gpl place flow-check flow-check-cases flow-clean flow-stamp

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/4_scan.odb
gpl: $(FLOW_BUILD)/5_1_global.odb
place: $(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/reports/place.txt

# Each stage runs again only when the content of its inputs changes. A stamp
# holds the hash of those inputs and is rewritten only when the hash differs.
$(FLOW_BUILD)/%.stamp: flow-stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ echo '$(FLOW_SDC) $(FLOW_DONT_USE)'; sha256sum $(filter-out flow-stamp,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/1_synth.stamp: flow/config.mk $(FLOW_RTL) $(FLOW_CONSTRAINTS)
$(FLOW_BUILD)/2_floorplan.stamp: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/3_pdn.stamp: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/4_scan.stamp: $(FLOW_BUILD)/3_pdn.odb flow/scan.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/5_1_global.stamp: $(FLOW_BUILD)/4_scan.odb flow/global_place.tcl flow/check_macros.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/5_place.stamp: $(FLOW_BUILD)/5_1_global.odb flow/place.tcl flow/spares.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/report.stamp: $(FLOW_BUILD)/5_place.odb flow/report_place.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/6_cts.stamp: $(FLOW_BUILD)/5_place.odb flow/cts.tcl flow/corners.tcl flow/clock_nets.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.stamp
	@test -n "$(FLOW_SDC)" || { echo "no constraints/flow.sdc or constraints/func.sdc"; exit 1; }
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(ORFS_RUN) do-yosys-canonicalize do-yosys > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.stamp
	$(OPENROAD_RUN) flow/floorplan.tcl > $(FLOW_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/2_floorplan.log; exit 1; }

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.stamp
	FLOW_INPUT=2_floorplan.odb $(OPENROAD_RUN) flow/pdn.tcl > $(FLOW_BUILD)/logs/3_pdn.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/3_pdn.log; exit 1; }

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/4_scan.stamp
	FLOW_INPUT=3_pdn.odb $(OPENROAD_RUN) flow/scan.tcl > $(FLOW_BUILD)/logs/4_scan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/4_scan.log; exit 1; }

$(FLOW_BUILD)/5_1_global.odb: $(FLOW_BUILD)/5_1_global.stamp
	FLOW_INPUT=4_scan.odb $(OPENROAD_RUN) flow/global_place.tcl > $(FLOW_BUILD)/logs/5_1_global.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/5_1_global.log; exit 1; }

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_place.stamp
	FLOW_INPUT=5_1_global.odb $(OPENROAD_RUN) flow/place.tcl > $(FLOW_BUILD)/logs/5_place.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/5_place.log; exit 1; }

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_cts.stamp
	FLOW_INPUT=5_place.odb $(OPENROAD_RUN) flow/cts.tcl > $(FLOW_BUILD)/logs/6_cts.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_cts.log; exit 1; }

$(FLOW_BUILD)/reports/place.txt: $(FLOW_BUILD)/report.stamp
	FLOW_INPUT=5_place.odb $(OPENROAD_RUN) flow/report_place.tcl > $(FLOW_BUILD)/logs/report_place.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/report_place.log; exit 1; }

# floorplan and scan targets on the placed design, and a bad case that the
# check must turn down
FLOW_CHECK_DB ?= $(FLOW_BUILD)/5_1_global.odb

flow-check: $(FLOW_CHECK_DB)
	CHECK_DB=$(FLOW_CHECK_DB) openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "^FAIL|Error" $(FLOW_BUILD)/logs/check_floorplan.log; exit 1; }
	tail -1 $(FLOW_BUILD)/logs/check_floorplan.log

flow-check-cases: $(FLOW_BUILD)/5_1_global.odb
	mkdir -p $(FLOW_BUILD)/cases
	FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init tests/cases/floorplan_bad.tcl > $(FLOW_BUILD)/logs/floorplan_bad.log 2>&1
	! CHECK_DB=$(FLOW_BUILD)/cases/floorplan_bad.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1
	while read -r line; do grep -qF -- "$$line" $(FLOW_BUILD)/logs/check_floorplan_bad.log \
	  || { echo "not caught: $$line"; exit 1; }; done < tests/cases/floorplan_bad.expect
	@echo "floorplan_bad: every expected failure was caught"

# the macro check of global placement, with one macro made illegal at a time
.PHONY: macro-check-cases

MACRO_CASE_DB ?= $(FLOW_BUILD)/5_1_global.odb

macro-check-cases: $(MACRO_CASE_DB)
	@mkdir -p $(FLOW_BUILD)/logs
	MACRO_CASE_DB=$(MACRO_CASE_DB) openroad -exit -no_init tests/cases/macro_bad.tcl > $(FLOW_BUILD)/logs/macro_bad.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/logs/macro_bad.log; exit 1; }
	tail -4 $(FLOW_BUILD)/logs/macro_bad.log

# skew and insertion of the fast domains at both corners, and a database with
# one slow leaf buffer that the check must turn down
.PHONY: cts clock-check clock-check-cases

cts: $(FLOW_BUILD)/6_cts.odb

CLOCK_DB ?= $(FLOW_BUILD)/6_cts.odb
CLOCK_SPEF ?=
CLOCK_RUN = openroad -exit -no_init -threads $(FLOW_THREADS) scripts/clock_report.tcl

clock-check: $(CLOCK_DB)
	@mkdir -p $(FLOW_BUILD)/logs
	@status=0; for corner in slow fast; do for mode in func shift capture; do \
	  log=$(FLOW_BUILD)/logs/clock_report_$${corner}_$$mode.log; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode $(CLOCK_RUN) > $$log 2>&1 || status=1; \
	  grep -E "^(corner|domain|dac_clk|adc_clk|PASS|FAIL|clock report)|Error" $$log; \
	done; done; exit $$status

# worst input slew of every clock net on the final extraction
.PHONY: clock-nets
clock-nets: $(CLOCK_DB)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	CLOCK_NETS_DB=$(CLOCK_DB) CLOCK_NETS_SPEF=$(CLOCK_SPEF) CLOCK_NETS_REPORT=$(FLOW_BUILD)/reports/clock_nets.txt \
	  FLOW_SDC=$(abspath $(FLOW_SDC)) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/clock_nets.tcl \
	  > $(FLOW_BUILD)/logs/clock_nets.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/clock_nets.log; exit 1; }
	grep -E "^(clock nets|worst|[0-9]+ clock nets)" $(FLOW_BUILD)/reports/clock_nets.txt

clock-check-cases: $(FLOW_BUILD)/6_cts.odb
	mkdir -p $(FLOW_BUILD)/cases
	FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init tests/cases/clock_bad.tcl > $(FLOW_BUILD)/logs/clock_bad.log 2>&1
	! CLOCK_DB=$(FLOW_BUILD)/cases/clock_bad.odb CLOCK_CORNER=slow CLOCK_MODE=func $(CLOCK_RUN) > $(FLOW_BUILD)/logs/clock_report_bad.log 2>&1
	while read -r line; do grep -qF -- "$$line" $(FLOW_BUILD)/logs/clock_report_bad.log \
	  || { echo "not caught: $$line"; exit 1; }; done < tests/cases/clock_bad.expect
	@echo "clock_bad: every expected failure was caught"

# routing, the ECO stage and the sign-off views
.PHONY: grt route fill eco final gds

grt: $(FLOW_BUILD)/7_grt.odb
route: $(FLOW_BUILD)/8_route.odb
fill: $(FLOW_BUILD)/8_fill.odb
eco: $(FLOW_BUILD)/9_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/7_grt.stamp: $(FLOW_BUILD)/6_cts.odb flow/global_route.tcl flow/controller_clocks.tcl flow/corners.tcl flow/clock_nets.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/8_route.stamp: $(FLOW_BUILD)/7_grt.odb flow/detail_route.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/8_fill.stamp: $(FLOW_BUILD)/8_route.odb flow/fill.tcl flow/fill_rows.tcl flow/libraries.tcl
$(FLOW_BUILD)/8_fill_spef.stamp: $(FLOW_BUILD)/8_fill.odb flow/extract.tcl
$(FLOW_BUILD)/9_clock.stamp: $(FLOW_BUILD)/8_fill.odb $(FLOW_BUILD)/8_fill.spef flow/eco.tcl flow/clock_nets.tcl flow/controller_clocks.tcl flow/fill_rows.tcl flow/corners.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/9_clock_spef.stamp: $(FLOW_BUILD)/9_clock.odb flow/extract.tcl
$(FLOW_BUILD)/9_eco.stamp: $(FLOW_BUILD)/9_clock.odb $(FLOW_BUILD)/9_clock.spef flow/eco.tcl flow/clock_nets.tcl flow/fill_rows.tcl flow/corners.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/6_final.stamp: $(FLOW_BUILD)/9_eco.odb flow/final.tcl flow/libraries.tcl
$(FLOW_BUILD)/6_final_spef.stamp: $(FLOW_BUILD)/6_final.odb flow/extract.tcl
$(FLOW_BUILD)/6_final_gds.stamp: $(FLOW_BUILD)/6_final.odb flow/config.mk

$(FLOW_BUILD)/7_grt.odb: $(FLOW_BUILD)/7_grt.stamp
	FLOW_INPUT=6_cts.odb $(OPENROAD_RUN) flow/global_route.tcl > $(FLOW_BUILD)/logs/7_grt.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/7_grt.log; exit 1; }

$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/8_route.stamp
	FLOW_INPUT=7_grt.odb $(OPENROAD_RUN) flow/detail_route.tcl > $(FLOW_BUILD)/logs/8_route.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/8_route.log; exit 1; }

$(FLOW_BUILD)/8_fill.odb: $(FLOW_BUILD)/8_fill.stamp
	FLOW_INPUT=8_route.odb $(OPENROAD_RUN) flow/fill.tcl > $(FLOW_BUILD)/logs/8_fill.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/8_fill.log; exit 1; }

$(FLOW_BUILD)/8_fill.spef: $(FLOW_BUILD)/8_fill_spef.stamp
	FLOW_INPUT=8_fill.odb FLOW_SPEF=8_fill.spef $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_BUILD)/logs/8_extract.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/8_extract.log; exit 1; }

# The ECO stage in two passes: the clock nets first, then, on that pass's own
# extraction, setup, hold, slew and capacitance (flow/eco.tcl).
$(FLOW_BUILD)/9_clock.odb: $(FLOW_BUILD)/9_clock.stamp
	ECO_PASS=clock FLOW_INPUT=8_fill.odb FLOW_SPEF=8_fill.spef FLOW_OUTPUT=9_clock.odb $(OPENROAD_RUN) flow/eco.tcl \
	  > $(FLOW_BUILD)/logs/9_clock.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/9_clock.log; exit 1; }

$(FLOW_BUILD)/9_clock.spef: $(FLOW_BUILD)/9_clock_spef.stamp
	FLOW_INPUT=9_clock.odb FLOW_SPEF=9_clock.spef $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_BUILD)/logs/9_extract.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/9_extract.log; exit 1; }

$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/9_eco.stamp
	ECO_PASS=repair FLOW_INPUT=9_clock.odb FLOW_SPEF=9_clock.spef FLOW_OUTPUT=9_eco.odb $(OPENROAD_RUN) flow/eco.tcl \
	  > $(FLOW_BUILD)/logs/9_eco.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/9_eco.log; exit 1; }

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp
	FLOW_INPUT=9_eco.odb $(OPENROAD_RUN) flow/final.tcl > $(FLOW_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_final.log; exit 1; }

$(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final_spef.stamp
	FLOW_INPUT=6_final.odb FLOW_SPEF=6_final.spef $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_BUILD)/logs/6_extract.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_extract.log; exit 1; }

# The GDS is streamed by the flow's KLayout script from the final DEF, with
# the platform's layer map and the cells kept as instances. The SRAMs have no
# layout in the kit, so their cells stay empty.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final_gds.stamp
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS_RUN) GDS_ALLOW_EMPTY='fakeram.*' do-gds > $(FLOW_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_gds.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $@

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.stamp $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v

# pictures of the routed design
.PHONY: final-picture
final-picture: $(FLOW_BUILD)/final.png
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/6_final.odb flow/report_final.tcl
	$(OPENROAD_RUN) flow/report_final.tcl > $(FLOW_BUILD)/logs/report_final.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/report_final.log; exit 1; }

# feed points of the IR analysis for signoff/varazze_awg.toml
.PHONY: bump-sources
bump-sources: $(FLOW_BUILD)/3_pdn.odb
	set -o pipefail; BUMP_DB=$(FLOW_BUILD)/3_pdn.odb openroad -exit -no_init scripts/bump_sources.tcl | grep -E '^(sources|FAIL)'
