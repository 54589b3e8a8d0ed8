# ============================================================================
# handoff.mk    read-back of the hand-off views and its bad case
# ============================================================================

HANDOFF_CHECK_WORK ?= $(HANDOFF_OUT)/checks

.PHONY: checks-handoff checks-case-handoff

# The views are read as make handoff left them, so that target comes first.
checks-handoff:
	@$(call checks_run,handoff,$(CHECKS_PYTHON) $(CHECKS_DIR)/handoff.py --views $(HANDOFF_OUT) \
	  --level rf_slice=$(HANDOFF_SLICE)/final.odb --level moundel_rf=$(HANDOFF_TOP)/final.odb \
	  --work $(HANDOFF_CHECK_WORK))

# The held clock gate's case runs on its own, so that its only fault in
# the shift mode is the output without a delay.
checks-case-handoff:
	@$(call checks_case,handoff,$(CHECKS_CASES)/checks_handoff/case_block.def,\
	  $(CHECKS_PYTHON) $(CHECKS_DIR)/handoff.py --views $(CHECKS_CASES)/checks_handoff \
	  --level case_block=$(CHECKS_CASES)/checks_handoff/case_block.def --work $(HANDOFF_CHECK_WORK)/case)
	@$(call checks_case,handoff_gated,$(CHECKS_CASES)/checks_handoff/case_gated.def,\
	  $(CHECKS_PYTHON) $(CHECKS_DIR)/handoff.py --views $(CHECKS_CASES)/checks_handoff \
	  --level case_gated=$(CHECKS_CASES)/checks_handoff/case_gated.def --work $(HANDOFF_CHECK_WORK)/case)
