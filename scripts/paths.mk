# worst setup and hold paths of the routed design in each mode at both corners,
# and the bad inputs that the script must turn down
.PHONY: worst-paths worst-paths-cases

PATHS_DB ?= $(FLOW_BUILD)/6_final.odb
PATHS_SPEF ?= $(FLOW_BUILD)/6_final.spef
PATHS_WORK := $(FLOW_BUILD)/paths
PATHS_REPORT := $(FLOW_BUILD)/reports/worst_paths.txt
PATHS_RUN = openroad -exit -no_init -threads $(FLOW_THREADS) scripts/worst_paths.tcl

# The database and SPEF are not prerequisites, so that a report on a finished
# build never starts a flow stage. The script stops when either is missing.
worst-paths:
	@mkdir -p $(PATHS_WORK) $(dir $(PATHS_REPORT))
	@rm -f $(PATHS_REPORT) $(PATHS_WORK)/*_SS.* $(PATHS_WORK)/*_FF.*
	@status=0; for corner in SS FF; do for mode in func shift capture; do \
	  view=$${mode}_$$corner; \
	  PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF) PATHS_CORNER=$$corner PATHS_MODE=$$mode \
	    PATHS_OUT=$(PATHS_WORK)/$$view.txt $(PATHS_RUN) > $(PATHS_WORK)/$$view.log 2>&1 \
	    || { echo "worst paths $$mode $$corner FAILED"; grep -E "Error|ERROR" $(PATHS_WORK)/$$view.log; status=1; }; \
	  grep "^worst paths" $(PATHS_WORK)/$$view.log; \
	done; done; \
	[ $$status -eq 0 ] || exit 1; \
	{ echo "Worst setup and hold paths of $(PATHS_DB) with $(PATHS_SPEF), in ps"; echo; \
	  printf "%-8s %-6s %10s %10s\n" mode corner setup hold; \
	  for corner in SS FF; do for mode in func shift capture; do \
	    sed -n 's/^worst paths \([a-z]*\) \([A-Z]*\): setup \(\S*\) ps, hold \(\S*\) ps.*/\1 \2 \3 \4/p' \
	      $(PATHS_WORK)/$${mode}_$$corner.log | xargs printf "%-8s %-6s %10.3f %10.3f\n"; \
	  done; done; \
	  for corner in SS FF; do for mode in func shift capture; do \
	    echo; echo; cat $(PATHS_WORK)/$${mode}_$$corner.txt; \
	  done; done; } > $(PATHS_REPORT)
	@echo "worst paths: written to $(PATHS_REPORT)"

worst-paths-cases:
	@mkdir -p $(PATHS_WORK)/cases
	! PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_WORK)/cases/worst_paths_missing.spef PATHS_CORNER=SS PATHS_MODE=func \
	  PATHS_OUT=$(PATHS_WORK)/cases/missing.txt $(PATHS_RUN) > $(PATHS_WORK)/cases/missing.log 2>&1
	! PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF) PATHS_CORNER=SS PATHS_MODE=scan \
	  PATHS_OUT=$(PATHS_WORK)/cases/mode.txt $(PATHS_RUN) > $(PATHS_WORK)/cases/mode.log 2>&1
	! PATHS_DB=$(PATHS_DB) PATHS_SPEF=tests/cases/worst_paths_other.spef PATHS_CORNER=SS PATHS_MODE=func \
	  PATHS_OUT=$(PATHS_WORK)/cases/other.txt $(PATHS_RUN) > $(PATHS_WORK)/cases/other.log 2>&1
	while read -r case text; do grep -qF -- "$$text" $(PATHS_WORK)/cases/$$case.log \
	  || { echo "not caught in $$case: $$text"; exit 1; }; done < tests/cases/worst_paths_bad.expect
	@echo "worst_paths_bad: every expected failure was caught"
