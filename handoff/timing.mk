# timing views
TIMING_MODES := func shift capture
TIMING_CORNERS := SS FF
TIMING_CONSTRAINTS ?= constraints
TIMING_NETLIST ?= $(HANDOFF_OUT)/varazze_awg.v
TIMING_WORK := $(HANDOFF_OUT)/work/timing
TIMING_OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
TIMING_STA = sta -no_init -no_splash -threads $(FLOW_THREADS) -exit

TIMING_SPEFS := $(foreach corner,$(TIMING_CORNERS),$(HANDOFF_OUT)/varazze_awg_$(corner).spef)
TIMING_SDCS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(HANDOFF_OUT)/varazze_awg_$(mode)_$(corner).sdc))
TIMING_LIBERTIES := $(foreach corner,$(TIMING_CORNERS),$(HANDOFF_OUT)/varazze_awg_func_$(corner).lib)
TIMING_EARLY_LIBERTIES := $(foreach corner,$(TIMING_CORNERS),$(HANDOFF_OUT)/varazze_awg_func_$(corner)_early.lib)
# The loads of the kit's output tables with a geometric midpoint between each pair, because the model
# interpolates linearly between the timed loads.
TIMING_MODEL_LOADS := 1.44 2.04 2.88 4.07 5.76 8.15 11.52 16.29 23.04 32.58 46.08 65.17 92.16
TIMING_SCRIPTS := handoff/timing_libraries.tcl handoff/sdc_write.tcl handoff/sdc_resolve.py

.PHONY: handoff-timing handoff-timing-check handoff-timing-cases

handoff-timing: $(TIMING_SPEFS) $(TIMING_SDCS) $(TIMING_LIBERTIES) $(TIMING_EARLY_LIBERTIES)

$(HANDOFF_OUT)/varazze_awg_%.spef: $(HANDOFF_SPEF) $(HANDOFF_DB) handoff/timing_spef.py
	mkdir -p $(@D)
	python3 handoff/timing_spef.py --spef $(HANDOFF_SPEF) --database $(HANDOFF_DB) --corner $* --out $@

# % is MODE_CORNER
$(HANDOFF_OUT)/varazze_awg_%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) $(wildcard $(TIMING_CONSTRAINTS)/*) $(TIMING_SCRIPTS)
	mkdir -p $(TIMING_WORK)/$*
	TIMING_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  TIMING_WORK=$(TIMING_WORK)/$* TIMING_SDC=$(TIMING_CONSTRAINTS)/$(firstword $(subst _, ,$*)).sdc \
	  $(TIMING_OPENROAD) handoff/sdc_write.tcl > $(TIMING_WORK)/$*/write.log 2>&1 \
	  || { tail -20 $(TIMING_WORK)/$*/write.log; exit 1; }
	python3 handoff/sdc_resolve.py --work $(TIMING_WORK)/$* --sdc $(TIMING_CONSTRAINTS)/$(firstword $(subst _, ,$*)).sdc \
	  --mode $(firstword $(subst _, ,$*)) --corner $(lastword $(subst _, ,$*)) \
	  --database $(HANDOFF_DB) --spef $(HANDOFF_SPEF) --out $@

# The early model is written after the late one, so it is never older than its late one.
$(TIMING_LIBERTIES): $(HANDOFF_OUT)/varazze_awg_func_%.lib: $(HANDOFF_OUT)/varazze_awg_func_%.sdc handoff/liberty_write.tcl
	mkdir -p $(TIMING_WORK)/liberty_$*
	for load in $(TIMING_MODEL_LOADS); do \
	  TIMING_LOAD=$$load TIMING_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    TIMING_WORK=$(TIMING_WORK)/liberty_$* TIMING_SDC=$< \
	    $(TIMING_OPENROAD) handoff/liberty_write.tcl > $(TIMING_WORK)/liberty_$*/load_$$load.log 2>&1 \
	    || { tail -20 $(TIMING_WORK)/liberty_$*/load_$$load.log; exit 1; }; \
	done
	TIMING_LOADS="$(TIMING_MODEL_LOADS)" TIMING_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  TIMING_WORK=$(TIMING_WORK)/liberty_$* TIMING_SDC=$< TIMING_LIBERTY=$@ \
	  TIMING_EARLY_LIBERTY=$(HANDOFF_OUT)/varazze_awg_func_$*_early.lib \
	  TIMING_DB_SHA256=$$(sha256sum $(HANDOFF_DB) | cut -d' ' -f1) \
	  $(TIMING_OPENROAD) handoff/liberty_write.tcl > $(TIMING_WORK)/liberty_$*/write.log 2>&1 \
	  || { tail -20 $(TIMING_WORK)/liberty_$*/write.log; exit 1; }

$(TIMING_EARLY_LIBERTIES): $(HANDOFF_OUT)/varazze_awg_func_%_early.lib: $(HANDOFF_OUT)/varazze_awg_func_%.lib
	@test -f $@ || { echo "$@ is missing: remove $< so that both models are written again"; exit 1; }

# Each view is read back as a chip team would read it. The SPEF is compared with the sign-off run's extraction,
# each SDC is timed on the final netlist and the hand-off SPEF against the sign-off run's slack, and each model is
# timed against the flat netlist at the ports. Every part runs even when an earlier one fails.
handoff-timing-check: handoff-timing $(TIMING_NETLIST)
	@mkdir -p $(TIMING_WORK)/check
	@status=0; \
	for corner in $(TIMING_CORNERS); do \
	  python3 handoff/timing_check.py spef --spef $(HANDOFF_OUT)/varazze_awg_$$corner.spef --corner $$corner \
	    --signoff $(HANDOFF_SIGNOFF) || status=1; \
	done; \
	for corner in $(TIMING_CORNERS); do for mode in $(TIMING_MODES); do \
	  view=$${mode}_$$corner; \
	  TIMING_CORNER=$$corner TIMING_NETLIST=$(TIMING_NETLIST) TIMING_SPEF=$(HANDOFF_OUT)/varazze_awg_$$corner.spef \
	    TIMING_SDC=$(HANDOFF_OUT)/varazze_awg_$$view.sdc TIMING_PORTS=$(TIMING_WORK)/check/$$view.ports \
	    $(TIMING_STA) handoff/sdc_check.tcl > $(TIMING_WORK)/check/$$view.log 2>&1; \
	  python3 handoff/timing_check.py sdc --sdc $(HANDOFF_OUT)/varazze_awg_$$view.sdc \
	    --source $(TIMING_CONSTRAINTS)/$$mode.sdc --mode $$mode --corner $$corner --signoff $(HANDOFF_SIGNOFF) \
	    --database $(handoff_database) --log $(TIMING_WORK)/check/$$view.log --written-ports $(TIMING_WORK)/$$view/ports.tsv \
	    --check-ports $(TIMING_WORK)/check/$$view.ports || status=1; \
	done; done; \
	for corner in $(TIMING_CORNERS); do \
	  for side in flat model; do \
	    TIMING_SIDE=$$side TIMING_CORNER=$$corner TIMING_NETLIST=$(TIMING_NETLIST) \
	      TIMING_SPEF=$(HANDOFF_OUT)/varazze_awg_$$corner.spef TIMING_LIBERTY=$(HANDOFF_OUT)/varazze_awg_func_$$corner.lib \
	      TIMING_EARLY_LIBERTY=$(HANDOFF_OUT)/varazze_awg_func_$${corner}_early.lib \
	      TIMING_SDC=$(HANDOFF_OUT)/varazze_awg_func_$$corner.sdc TIMING_WORK=$(TIMING_WORK)/check \
	      TIMING_PORTS=$(TIMING_WORK)/check/liberty_$${corner}_$$side.ports \
	      $(TIMING_STA) handoff/liberty_check.tcl > $(TIMING_WORK)/check/liberty_$${corner}_$$side.log 2>&1; \
	  done; \
	  python3 handoff/timing_check.py liberty --liberty $(HANDOFF_OUT)/varazze_awg_func_$$corner.lib \
	    --early $(HANDOFF_OUT)/varazze_awg_func_$${corner}_early.lib --corner $$corner \
	    --flat $(TIMING_WORK)/check/liberty_$${corner}_flat.ports --model $(TIMING_WORK)/check/liberty_$${corner}_model.ports \
	    --boundary $(TIMING_WORK)/check/boundary.sdc --flat-log $(TIMING_WORK)/check/liberty_$${corner}_flat.log \
	    --model-log $(TIMING_WORK)/check/liberty_$${corner}_model.log || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-timing-cases || status=1; \
	echo "timing views: $$([ $$status -eq 0 ] && echo every check passed || echo some checks FAILED)"; \
	exit $$status

# views spoilt by tests/cases/handoff_timing_bad.py, which the checks must turn down
TIMING_CASES := $(TIMING_WORK)/cases

handoff-timing-cases: handoff-timing $(TIMING_NETLIST)
	@mkdir -p $(TIMING_CASES) $(TIMING_WORK)/check
	@status=0; \
	python3 tests/cases/handoff_timing_bad.py spef $(HANDOFF_OUT)/varazze_awg_SS.spef $(TIMING_CASES)/bad_SS.spef; \
	! python3 handoff/timing_check.py spef --spef $(TIMING_CASES)/bad_SS.spef --corner SS --signoff $(HANDOFF_SIGNOFF) \
	  > $(TIMING_CASES)/spef.log 2>&1 || status=1; \
	python3 tests/cases/handoff_timing_bad.py sdc $(HANDOFF_OUT)/varazze_awg_func_SS.sdc $(TIMING_CASES)/bad_func_SS.sdc; \
	TIMING_CORNER=SS TIMING_NETLIST=$(TIMING_NETLIST) TIMING_SPEF=$(HANDOFF_OUT)/varazze_awg_SS.spef \
	  TIMING_SDC=$(TIMING_CASES)/bad_func_SS.sdc TIMING_PORTS=$(TIMING_CASES)/bad_func_SS.ports \
	  $(TIMING_STA) handoff/sdc_check.tcl > $(TIMING_CASES)/bad_func_SS.log 2>&1; \
	! python3 handoff/timing_check.py sdc --sdc $(TIMING_CASES)/bad_func_SS.sdc --source $(TIMING_CONSTRAINTS)/func.sdc \
	  --mode func --corner SS --signoff $(HANDOFF_SIGNOFF) --database $(handoff_database) --log $(TIMING_CASES)/bad_func_SS.log \
	  --written-ports $(TIMING_WORK)/func_SS/ports.tsv --check-ports $(TIMING_CASES)/bad_func_SS.ports \
	  > $(TIMING_CASES)/sdc.log 2>&1 || status=1; \
	python3 tests/cases/handoff_timing_bad.py liberty $(HANDOFF_OUT)/varazze_awg_func_SS.lib $(TIMING_CASES)/bad_func_SS.lib; \
	python3 tests/cases/handoff_timing_bad.py liberty_early $(HANDOFF_OUT)/varazze_awg_func_SS_early.lib \
	  $(TIMING_CASES)/bad_func_SS_early.lib; \
	[ -f $(TIMING_WORK)/check/liberty_SS_flat.ports ] || TIMING_SIDE=flat TIMING_CORNER=SS TIMING_NETLIST=$(TIMING_NETLIST) \
	  TIMING_SPEF=$(HANDOFF_OUT)/varazze_awg_SS.spef TIMING_SDC=$(HANDOFF_OUT)/varazze_awg_func_SS.sdc \
	  TIMING_WORK=$(TIMING_CASES) TIMING_PORTS=$(TIMING_WORK)/check/liberty_SS_flat.ports \
	  $(TIMING_STA) handoff/liberty_check.tcl > $(TIMING_WORK)/check/liberty_SS_flat.log 2>&1; \
	for view in liberty liberty_early; do \
	  late=$(TIMING_CASES)/bad_func_SS.lib; early=$(HANDOFF_OUT)/varazze_awg_func_SS_early.lib; \
	  [ $$view = liberty ] || { late=$(HANDOFF_OUT)/varazze_awg_func_SS.lib; early=$(TIMING_CASES)/bad_func_SS_early.lib; }; \
	  TIMING_SIDE=model TIMING_LIBERTY=$$late TIMING_EARLY_LIBERTY=$$early TIMING_SDC=$(HANDOFF_OUT)/varazze_awg_func_SS.sdc \
	    TIMING_WORK=$(TIMING_CASES) TIMING_PORTS=$(TIMING_CASES)/$${view}_model.ports \
	    $(TIMING_STA) handoff/liberty_check.tcl > $(TIMING_CASES)/$${view}_model.log 2>&1; \
	  ! python3 handoff/timing_check.py liberty --liberty $$late --early $$early --corner SS \
	    --flat $(TIMING_WORK)/check/liberty_SS_flat.ports --model $(TIMING_CASES)/$${view}_model.ports \
	    --boundary $(TIMING_CASES)/boundary.sdc --flat-log $(TIMING_WORK)/check/liberty_SS_flat.log \
	    --model-log $(TIMING_CASES)/$${view}_model.log > $(TIMING_CASES)/$$view.log 2>&1 || status=1; \
	done; \
	for view in spef sdc liberty liberty_early; do \
	  while read -r line; do grep -qF -- "$$line" $(TIMING_CASES)/$$view.log \
	    || { echo "handoff_timing_bad $$view: not caught: $$line"; status=1; }; \
	  done < tests/cases/handoff_timing_bad_$$view.expect; \
	done; \
	[ $$status -eq 0 ] && echo "handoff_timing_bad: every expected failure was caught"; \
	exit $$status
