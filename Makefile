# varazze_awg build and check entry points
SHELL := /bin/bash
.DEFAULT_GOAL := all
THREADS ?= 8
SIGNOFF_CONFIG := signoff/varazze_awg.toml
# The released layout is that of six flow threads, and another count gives
# another layout, so the flow's default is pinned and does not follow THREADS.
FLOW_THREADS ?= 6

-include flow/flow.mk
-include handoff/handoff.mk
-include scripts/paths.mk

.PHONY: all cases rtl-lint bench mutants function occ fourstate scan-sim ci signoff

all: gds

cases:
	python3 model/gen_cases.py

rtl-lint:
	mkdir -p build/lint
	verilator --lint-only -Wno-fatal -Wall -Irtl -Isim --top-module varazze_awg \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  $$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	  $$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  2> build/lint/lint.log; tail -5 build/lint/lint.log

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

occ:
	bash tests/occ/run.sh

fourstate:
	bash tests/fourstate/run.sh

SCAN_DB ?= build/flow/5_place.odb

scan-sim: $(SCAN_DB)
	bash tests/scan/run.sh --database $(abspath $(SCAN_DB))

ci:
	bash .ci/checks

# The whole sign-off: every stage from the RTL to GDS, the sign-off run with
# the project's own checks and the worst paths beside it, then the hand-off
# views and their checks. The own checks walk the flow's stamps one make at a
# time. Each part runs even when an earlier one fails, and the target fails if
# any did.
FINAL_DB := $(FLOW_BUILD)/6_final.odb
FINAL_SPEF := $(FLOW_BUILD)/6_final.spef

signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.spef
	@status=0; mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/full > build/signoff/full.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory worst-paths worst-paths-cases || status=1; \
	wait $$release || status=1; \
	grep -E "^(PASS|FAIL|SIGNOFF)" build/signoff/full.log; \
	$(MAKE) --no-print-directory -k handoff handoff-check || status=1; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo every part passed || echo some part FAILED)"; \
	exit $$status

# own checks on the final database
.PHONY: own-checks
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory flow-check-cases || status=1; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) --no-print-directory clock-check-cases || status=1; \
	$(MAKE) --no-print-directory clock-nets CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) || status=1; \
	bash tests/scan/run.sh --database $(FINAL_DB) || status=1; \
	bash tests/occ/run.sh || status=1; \
	bash tests/fourstate/run.sh || status=1; \
	echo "own checks: $$([ $$status -eq 0 ] && echo all passed || echo some FAILED)"; \
	exit $$status
