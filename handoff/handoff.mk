# hand-off views of the block, built from the final database and its SPEF
HANDOFF_DB ?= $(FLOW_BUILD)/6_final.odb
HANDOFF_SPEF ?= $(FLOW_BUILD)/6_final.spef
HANDOFF_SIGNOFF ?= build/signoff/full
HANDOFF_OUT ?= build/handoff

-include handoff/physical.mk
-include handoff/timing.mk
-include handoff/scan_power.mk

.PHONY: handoff handoff-check

handoff: handoff-physical handoff-timing handoff-scan-power

handoff-check: handoff-physical-check handoff-timing-check handoff-scan-power-check
