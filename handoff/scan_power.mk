# scan chains and test protocol, power at the workload, IR drop reports and maps
HANDOFF_SCAN := $(HANDOFF_OUT)/scan
HANDOFF_POWER := $(HANDOFF_OUT)/power
HANDOFF_IR := $(HANDOFF_OUT)/ir
HANDOFF_LIMITS := signoff/varazze_awg.limits.toml
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
handoff_database = $(patsubst $(CURDIR)/%,%,$(HANDOFF_DB))

# The protocol check traces the chains in a netlist of its own unless it is
# pointed at the netlist view.
HANDOFF_SCAN_NETLIST ?=
scan_check_netlist = $(if $(HANDOFF_SCAN_NETLIST),$(HANDOFF_SCAN_NETLIST),$(HANDOFF_SCAN)/check/varazze_awg.v)

.PHONY: handoff-scan-power handoff-scan-power-check handoff-scan handoff-power-ir

handoff-scan-power: handoff-scan handoff-power-ir

# Every view is written again on each call, since the database and the
# sign-off folder come from the command line.
handoff-scan: $(HANDOFF_DB)
	mkdir -p $(HANDOFF_SCAN)
	HANDOFF_DB=$(HANDOFF_DB) SCAN_CHAINS=$(HANDOFF_SCAN)/varazze_awg.scan_chains \
	  $(HANDOFF_OPENROAD) handoff/scan_chains.tcl > $(HANDOFF_SCAN)/scan_chains.log 2>&1 \
	  || { tail -20 $(HANDOFF_SCAN)/scan_chains.log; exit 1; }
	python3 handoff/scan_protocol.py --chains $(HANDOFF_SCAN)/varazze_awg.scan_chains \
	  --out $(HANDOFF_SCAN)/varazze_awg.scan_protocol.json

handoff-power-ir: $(HANDOFF_DB)
	@test -f $(HANDOFF_SIGNOFF)/report.json || { echo "no sign-off run in $(HANDOFF_SIGNOFF)"; exit 1; }
	mkdir -p $(HANDOFF_POWER) $(HANDOFF_IR)
	python3 handoff/power_report.py --signoff $(HANDOFF_SIGNOFF) --limits $(HANDOFF_LIMITS) \
	  --database $(handoff_database) --out $(HANDOFF_POWER)/varazze_awg.power.rpt
	HANDOFF_DB=$(HANDOFF_DB) IR_OUTLINE=$(HANDOFF_IR)/outline.txt \
	  $(HANDOFF_OPENROAD) handoff/ir_outline.tcl > $(HANDOFF_IR)/ir_outline.log 2>&1 \
	  || { tail -20 $(HANDOFF_IR)/ir_outline.log; exit 1; }
	python3 handoff/ir_report.py --signoff $(HANDOFF_SIGNOFF) --outline $(HANDOFF_IR)/outline.txt \
	  --config $(SIGNOFF_CONFIG) --limits $(HANDOFF_LIMITS) --database $(handoff_database) --out $(HANDOFF_IR)
	python3 handoff/ir_map.py --signoff $(HANDOFF_SIGNOFF) --outline $(HANDOFF_IR)/outline.txt \
	  --config $(SIGNOFF_CONFIG) --limits $(HANDOFF_LIMITS) --database $(handoff_database) --out $(HANDOFF_IR)

# The views against the netlist, the RTL and the sign-off run, then the bad
# cases, each of which must be turned down. All parts run, and any failure
# fails the target.
handoff-scan-power-check:
	@status=0; \
	mkdir -p $(HANDOFF_SCAN)/check $(HANDOFF_IR); \
	if [ -z "$(HANDOFF_SCAN_NETLIST)" ]; then \
	  HANDOFF_DB=$(HANDOFF_DB) SCAN_NETLIST=$(scan_check_netlist) \
	    $(HANDOFF_OPENROAD) handoff/scan_netlist.tcl > $(HANDOFF_SCAN)/check/netlist.log 2>&1 \
	    || { echo "FAIL  netlist of $(HANDOFF_DB) not written"; status=1; }; \
	fi; \
	python3 handoff/scan_check.py --protocol $(HANDOFF_SCAN)/varazze_awg.scan_protocol.json \
	  --netlist $(scan_check_netlist) --chains $(HANDOFF_SCAN)/varazze_awg.scan_chains --rtl rtl \
	  > $(HANDOFF_SCAN)/check/scan_check.log 2>&1 || status=1; \
	grep -v "^PASS" $(HANDOFF_SCAN)/check/scan_check.log; \
	python3 handoff/ir_check.py --signoff $(HANDOFF_SIGNOFF) --views $(HANDOFF_OUT) --config $(SIGNOFF_CONFIG) \
	  --database $(handoff_database) --judged > $(HANDOFF_IR)/ir_check.log 2>&1 || status=1; \
	grep -v "^PASS" $(HANDOFF_IR)/ir_check.log; \
	sh handoff/scan_power_cases.sh $(HANDOFF_OUT)/scan_power_cases || status=1; \
	exit $$status
