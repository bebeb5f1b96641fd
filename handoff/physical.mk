# physical views: GDS, DEF, LEF abstract and netlists
PYTHON_EXE ?= python3
PHYSICAL_WORK = $(HANDOFF_OUT)/work/physical
PHYSICAL_LOGS = $(HANDOFF_OUT)/logs
PHYSICAL_VIEWS = $(addprefix $(HANDOFF_OUT)/varazze_awg,.gds .def .lef .v _physical.v)

PHYSICAL_OPENROAD = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) PHYSICAL_WORK=$(PHYSICAL_WORK) \
  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) openroad -exit -no_init -threads $(FLOW_THREADS)

# The GDS is streamed as the flow streams its own: the platform's KLayout
# script, run in a work area of its own on the hand-off DEF.
PHYSICAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(PHYSICAL_WORK))/orfs \
  FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)
PHYSICAL_STREAM = $(PHYSICAL_WORK)/orfs/results/asap7/varazze_awg/base
PHYSICAL_STREAM_LOGS = $(PHYSICAL_WORK)/orfs/logs/asap7/varazze_awg/base

.PHONY: handoff-physical handoff-physical-check handoff-physical-cases

handoff-physical: $(PHYSICAL_VIEWS)

$(HANDOFF_OUT)/varazze_awg.def $(HANDOFF_OUT)/varazze_awg.v $(HANDOFF_OUT)/varazze_awg_physical.v &: \
    $(HANDOFF_DB) handoff/physical_views.tcl
	@mkdir -p $(PHYSICAL_LOGS) $(PHYSICAL_WORK)
	$(PHYSICAL_OPENROAD) handoff/physical_views.tcl > $(PHYSICAL_LOGS)/physical_views.log 2>&1 \
	  || { tail -20 $(PHYSICAL_LOGS)/physical_views.log; exit 1; }

$(HANDOFF_OUT)/varazze_awg.lef: $(HANDOFF_DB) $(SIGNOFF_CONFIG) handoff/lef_abstract.tcl
	@mkdir -p $(PHYSICAL_LOGS) $(PHYSICAL_WORK)
	$(PHYSICAL_OPENROAD) handoff/lef_abstract.tcl > $(PHYSICAL_LOGS)/lef_abstract.log 2>&1 \
	  || { tail -20 $(PHYSICAL_LOGS)/lef_abstract.log; exit 1; }

$(HANDOFF_OUT)/varazze_awg.gds: $(HANDOFF_OUT)/varazze_awg.def handoff/physical_gds.py flow/config.mk
	rm -rf $(PHYSICAL_WORK)/orfs
	mkdir -p $(PHYSICAL_STREAM) $(PHYSICAL_STREAM_LOGS)
	cp $(HANDOFF_OUT)/varazze_awg.def $(PHYSICAL_STREAM)/6_final.def
	$(PHYSICAL_ORFS) GDS_ALLOW_EMPTY='fakeram.*' do-gds > $(PHYSICAL_LOGS)/physical_stream.log 2>&1 \
	  || { tail -20 $(PHYSICAL_LOGS)/physical_stream.log; exit 1; }
	$(PYTHON_EXE) handoff/physical_gds.py --stream $(PHYSICAL_STREAM)/6_final.gds \
	  --def $(HANDOFF_OUT)/varazze_awg.def --out $@ > $(PHYSICAL_LOGS)/physical_gds.log 2>&1 \
	  || { tail -20 $(PHYSICAL_LOGS)/physical_gds.log; exit 1; }
	rm -rf $(PHYSICAL_WORK)/orfs
	grep -E "^SRAM" $(PHYSICAL_LOGS)/physical_gds.log

# checks of the written views, then the bad inputs that they must turn down
PHYSICAL_CHECK_LEF = HANDOFF_DB=$(HANDOFF_DB) openroad -exit -no_init -threads $(FLOW_THREADS) handoff/physical_lef_check.tcl
PHYSICAL_CHECK_GDS = $(PYTHON_EXE) handoff/physical_gds_check.py --def $(HANDOFF_OUT)/varazze_awg.def \
  --signoff $(HANDOFF_SIGNOFF) --signed-gds $(dir $(HANDOFF_DB))6_final.gds \
  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PHYSICAL_CHECK_NETLIST = python3 handoff/physical_netlist_check.py --def $(HANDOFF_OUT)/varazze_awg.def \
  --database $(HANDOFF_DB) --signoff $(HANDOFF_SIGNOFF)
PHYSICAL_CHECK_ROUTE = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(FLOW_THREADS) handoff/lef_route_check.tcl
PHYSICAL_CASES = $(PHYSICAL_WORK)/cases
PHYSICAL_REPORT = grep -E "^(pass|FAIL|      )|Error|Traceback|check:"

# $(call physical_caught,case) fails unless every line of the case's expect
# file is in its log
physical_caught = while read -r line; do grep -qF -- "$$line" $(PHYSICAL_LOGS)/$(1).log \
  || { echo "$(1): not caught: $$line"; exit 1; }; done < tests/cases/$(1).expect; \
  echo "$(1): every expected failure was caught"

handoff-physical-check: $(PHYSICAL_VIEWS)
	@mkdir -p $(PHYSICAL_LOGS)
	@status=0; \
	CHECK_DEF=$(HANDOFF_OUT)/varazze_awg.def CHECK_LEF=$(HANDOFF_OUT)/varazze_awg.lef $(PHYSICAL_CHECK_LEF) \
	  > $(PHYSICAL_LOGS)/physical_lef_check.log 2>&1 || status=1; \
	$(PHYSICAL_REPORT) $(PHYSICAL_LOGS)/physical_lef_check.log; \
	mkdir -p $(PHYSICAL_WORK)/route; \
	CHECK_LEF=$(HANDOFF_OUT)/varazze_awg.lef CHECK_WORK=$(PHYSICAL_WORK)/route $(PHYSICAL_CHECK_ROUTE) \
	  > $(PHYSICAL_LOGS)/lef_route_check.log 2>&1 || status=1; \
	$(PHYSICAL_REPORT) $(PHYSICAL_LOGS)/lef_route_check.log; \
	$(PHYSICAL_CHECK_GDS) --gds $(HANDOFF_OUT)/varazze_awg.gds --lef $(HANDOFF_OUT)/varazze_awg.lef \
	  > $(PHYSICAL_LOGS)/physical_gds_check.log 2>&1 || status=1; \
	$(PHYSICAL_REPORT) $(PHYSICAL_LOGS)/physical_gds_check.log; \
	$(PHYSICAL_CHECK_NETLIST) --netlist $(HANDOFF_OUT)/varazze_awg.v --physical $(HANDOFF_OUT)/varazze_awg_physical.v \
	  > $(PHYSICAL_LOGS)/physical_netlist_check.log 2>&1 || status=1; \
	$(PHYSICAL_REPORT) $(PHYSICAL_LOGS)/physical_netlist_check.log; \
	$(MAKE) --no-print-directory handoff-physical-cases || status=1; \
	exit $$status

# The cases run on the views as they are, so that a check is never followed
# by a rebuild of the views that it passed.
handoff-physical-cases:
	@for view in $(PHYSICAL_VIEWS); do test -f $$view || { echo "no $$view: make handoff-physical first"; exit 1; }; done
	@rm -rf $(PHYSICAL_CASES)
	@mkdir -p $(PHYSICAL_LOGS) $(addprefix $(PHYSICAL_CASES)/,lef def route gds netlist)
	python3 tests/cases/handoff_physical_lef_bad.py $(HANDOFF_OUT)/varazze_awg.lef $(PHYSICAL_CASES)/lef/varazze_awg.lef
	! CHECK_DEF=$(HANDOFF_OUT)/varazze_awg.def CHECK_LEF=$(PHYSICAL_CASES)/lef/varazze_awg.lef $(PHYSICAL_CHECK_LEF) \
	  > $(PHYSICAL_LOGS)/handoff_physical_lef_bad.log 2>&1
	@$(call physical_caught,handoff_physical_lef_bad)
	python3 tests/cases/handoff_physical_route_bad.py $(HANDOFF_OUT)/varazze_awg.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PHYSICAL_CASES)/route/varazze_awg.lef
	! CHECK_LEF=$(PHYSICAL_CASES)/route/varazze_awg.lef CHECK_WORK=$(PHYSICAL_CASES)/route $(PHYSICAL_CHECK_ROUTE) \
	  > $(PHYSICAL_LOGS)/handoff_physical_route_bad.log 2>&1
	@$(call physical_caught,handoff_physical_route_bad)
	python3 tests/cases/handoff_physical_def_bad.py $(HANDOFF_OUT)/varazze_awg.def $(PHYSICAL_CASES)/def/varazze_awg.def
	! CHECK_DEF=$(PHYSICAL_CASES)/def/varazze_awg.def CHECK_LEF=$(HANDOFF_OUT)/varazze_awg.lef $(PHYSICAL_CHECK_LEF) \
	  > $(PHYSICAL_LOGS)/handoff_physical_def_bad.log 2>&1
	@$(call physical_caught,handoff_physical_def_bad)
	$(PYTHON_EXE) tests/cases/handoff_physical_gds_bad.py $(HANDOFF_OUT)/varazze_awg.gds $(HANDOFF_OUT)/varazze_awg.lef \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(PHYSICAL_CASES)/gds/varazze_awg.gds
	! $(PHYSICAL_CHECK_GDS) --gds $(PHYSICAL_CASES)/gds/varazze_awg.gds --lef $(HANDOFF_OUT)/varazze_awg.lef \
	  > $(PHYSICAL_LOGS)/handoff_physical_gds_bad.log 2>&1
	@$(call physical_caught,handoff_physical_gds_bad)
	python3 tests/cases/handoff_physical_netlist_bad.py $(HANDOFF_OUT)/varazze_awg.v $(HANDOFF_OUT)/varazze_awg_physical.v \
	  $(PHYSICAL_CASES)/netlist
	! $(PHYSICAL_CHECK_NETLIST) --netlist $(PHYSICAL_CASES)/netlist/varazze_awg.v \
	  --physical $(PHYSICAL_CASES)/netlist/varazze_awg_physical.v > $(PHYSICAL_LOGS)/handoff_physical_netlist_bad.log 2>&1
	@$(call physical_caught,handoff_physical_netlist_bad)
	@rm -rf $(PHYSICAL_CASES)
