# Hand-off views

HANDOFF_INPUTS := $(FLOW_BUILD)/final.stamp $(FLOW_MK_DIR)/handoff.tcl $(FLOW_MK_DIR)/handoff.mk

# Write each corner in a session of its own so that no view takes the other corner's delays
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_STEPS = \
	mkdir -p $(HANDOFF_DIR) && \
	grep -v '^set_driving_cell' $(SDC) > $(HANDOFF_DIR)/pnt_views.sdc && \
	$(ORFS) run CORNERS=slow HANDOFF_DIR=$(HANDOFF_DIR) RUN_SCRIPT=$(FLOW_MK_DIR)/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_slow && \
	$(ORFS) run CORNERS=fast HANDOFF_DIR=$(HANDOFF_DIR) RUN_SCRIPT=$(FLOW_MK_DIR)/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_fast && \
	cp $(FLOW_BUILD)/pnt_final.gds $(HANDOFF_DIR)/pnt.gds

.PHONY: handoff
handoff: final
	$(call stage,handoff,$(HANDOFF_INPUTS),HANDOFF_STEPS)
