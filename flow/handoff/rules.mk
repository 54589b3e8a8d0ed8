# ============================================================================
# rules.mk    hand-off views of both levels for chip integration
# ============================================================================

HANDOFF_OUT     ?= build/handoff
HANDOFF_SLICE   ?= build/rf_slice
HANDOFF_TOP     ?= build/moundel_rf
HANDOFF_THREADS ?= 4
HANDOFF_FLOW     = flow/handoff
HANDOFF_HASH     = scripts/stage_hash.sh
HANDOFF_STAMPS   = $(HANDOFF_OUT)/stamps
HANDOFF_LOGS     = $(HANDOFF_OUT)/logs
HANDOFF_CORNERS  = slow typical fast

# The flows bring their final outputs up to date first, unless the views are
# taken from other folders, such as copies of earlier runs.
HANDOFF_FLOWS ?= $(if $(filter build/rf_slice+build/moundel_rf,$(HANDOFF_SLICE)+$(HANDOFF_TOP)),1,0)

HANDOFF_SLICE_OUT = $(HANDOFF_OUT)/rf_slice
HANDOFF_TOP_OUT   = $(HANDOFF_OUT)/moundel_rf

.PHONY: handoff handoff-flows handoff-force

handoff-force:

handoff-flows:
ifeq ($(HANDOFF_FLOWS),1)
	@$(MAKE) --no-print-directory rf_slice-handoff moundel_rf-final
endif

# handoff_run LOG, COMMAND: the whole output goes to the log, and its end to
# the terminal when the command fails
handoff_run = mkdir -p $(HANDOFF_LOGS) && \
	( $(2) ) >$(HANDOFF_LOGS)/$(1).log 2>&1 || \
	{ tail -30 $(HANDOFF_LOGS)/$(1).log; echo "see $(HANDOFF_LOGS)/$(1).log"; exit 1; }

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# ----------------------------------------------------------------------------
# copies of the flows' outputs
# ----------------------------------------------------------------------------

# The flows' outputs are read through the stamps and are no prerequisites
# here, so that no rule of a flow runs from this file. A missing input fails
# its stamp.
# handoff_copy OUTPUT, INPUT: a copy, renewed when the input's content changes
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(1)).sha: handoff-flows handoff-force
	@$(HANDOFF_HASH) $$@ $(2)

$(1): $(HANDOFF_STAMPS)/$(notdir $(1)).sha
	@mkdir -p $$(@D)
	@cp $(2) $$@.tmp && mv $$@.tmp $$@
endef

# handoff_copies LEVEL, FOLDER: GDS, netlist, SPEF and SDC of one level
define handoff_copies
$(eval $(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(1).gds,$(2)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(1).v,$(2)/final.v))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef,$(2)/final.spef)))
$(eval $(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(1)_func.sdc,constraints/$(1).sdc))
$(eval $(call handoff_copy,$(HANDOFF_OUT)/$(1)/$(1)_shift.sdc,constraints/$(1)_shift.sdc))
endef

# The kit has one set of extraction rules, so every corner's SPEF is the
# one extraction of the final database.
$(eval $(call handoff_copies,rf_slice,$(HANDOFF_SLICE)))
$(eval $(call handoff_copies,moundel_rf,$(HANDOFF_TOP)))

# ----------------------------------------------------------------------------
# slice: abstract and timing views of its own flow
# ----------------------------------------------------------------------------

$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/rf_slice.lef,$(HANDOFF_SLICE)/rf_slice.lef))

# The slice's flow also writes these views from its placed database, so
# each view's stamp must name the final database, at its present content.
define handoff_slice_view
$(HANDOFF_STAMPS)/rf_slice_$(1).lib.sha: handoff-flows handoff-force
	@final=$$$$(sha256sum $(HANDOFF_SLICE)/final.odb | cut -c1-64) && \
	  grep -q "^$$$$final .*final\.odb$$$$" $(HANDOFF_SLICE)/views/rf_slice_$(1).sha || \
	  { echo "handoff: $(HANDOFF_SLICE)/views/rf_slice_$(1).lib is not from final.odb"; exit 1; }
	@$(HANDOFF_HASH) $$@ $(HANDOFF_SLICE)/views/rf_slice_$(1).lib

$(HANDOFF_SLICE_OUT)/rf_slice_$(1).lib: $(HANDOFF_STAMPS)/rf_slice_$(1).lib.sha
	@mkdir -p $$(@D)
	@cp $(HANDOFF_SLICE)/views/rf_slice_$(1).lib $$@.tmp && mv $$@.tmp $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slice_view,$(corner))))

# ----------------------------------------------------------------------------
# top: abstract and timing views
# ----------------------------------------------------------------------------

$(HANDOFF_STAMPS)/moundel_rf.lef.sha: handoff-flows handoff-force
	@$(HANDOFF_HASH) $@ $(HANDOFF_TOP)/final.odb $(HANDOFF_FLOW)/abstract.tcl

$(HANDOFF_TOP_OUT)/moundel_rf.lef: $(HANDOFF_STAMPS)/moundel_rf.lef.sha
	@echo "handoff: moundel_rf abstract"
	@mkdir -p $(@D)
	@$(call handoff_run,moundel_rf_abstract,HANDOFF_DATABASE=$(HANDOFF_TOP)/final.odb HANDOFF_LEF=$@.tmp \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/abstract.tcl) && mv $@.tmp $@

# handoff_top_view CORNER: the top's Liberty view on the slice's view of the
# same corner, with its clock tree paths from the flat arrivals of both
# levels at that corner
HANDOFF_WORK = $(HANDOFF_OUT)/work

define handoff_top_view
$(HANDOFF_STAMPS)/moundel_rf_$(1)_arrivals.sha: $(HANDOFF_TOP_OUT)/moundel_rf.v $(HANDOFF_TOP_OUT)/moundel_rf_$(1).spef \
	  $(HANDOFF_SLICE_OUT)/rf_slice.v $(HANDOFF_SLICE_OUT)/rf_slice_$(1).spef handoff-force
	@$(HANDOFF_HASH) $$@ -s $(1) $$(filter-out handoff-force,$$^) constraints/moundel_rf.sdc \
	  $(HANDOFF_FLOW)/clock_arrivals.tcl $(HANDOFF_FLOW)/view_setup.tcl

$(HANDOFF_WORK)/moundel_rf_$(1)_arrivals.txt: $(HANDOFF_STAMPS)/moundel_rf_$(1)_arrivals.sha
	@echo "handoff: moundel_rf $(1) flat clock arrivals"
	@mkdir -p $$(@D)
	@$$(call handoff_run,moundel_rf_$(1)_arrivals,HANDOFF_CORNER=$(1) \
	  HANDOFF_NETLIST=$(HANDOFF_TOP_OUT)/moundel_rf.v HANDOFF_CELL=moundel_rf \
	  HANDOFF_SPEF=$(HANDOFF_TOP_OUT)/moundel_rf_$(1).spef \
	  HANDOFF_PARTITION=rf_slice HANDOFF_PARTITION_NETLIST=$(HANDOFF_SLICE_OUT)/rf_slice.v \
	  HANDOFF_PARTITION_SPEF=$(HANDOFF_SLICE_OUT)/rf_slice_$(1).spef \
	  HANDOFF_SDC=constraints/moundel_rf.sdc HANDOFF_ARRIVALS=$$@ \
	  sta -no_init -no_splash -exit $(HANDOFF_FLOW)/clock_arrivals.tcl)

$(HANDOFF_STAMPS)/moundel_rf_$(1).lib.sha: $(HANDOFF_SLICE_OUT)/rf_slice_$(1).lib \
	  $(HANDOFF_WORK)/moundel_rf_$(1)_arrivals.txt handoff-flows handoff-force
	@$(HANDOFF_HASH) $$@ -s $(1) $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef \
	  $(HANDOFF_SLICE_OUT)/rf_slice_$(1).lib $(HANDOFF_WORK)/moundel_rf_$(1)_arrivals.txt \
	  constraints/moundel_rf.sdc $(HANDOFF_FLOW)/timing_view.tcl $(HANDOFF_FLOW)/view_setup.tcl

$(HANDOFF_TOP_OUT)/moundel_rf_$(1).lib: $(HANDOFF_STAMPS)/moundel_rf_$(1).lib.sha
	@echo "handoff: moundel_rf $(1) timing view"
	@mkdir -p $$(@D)
	@$$(call handoff_run,moundel_rf_$(1),HANDOFF_CORNER=$(1) HANDOFF_DATABASE=$(HANDOFF_TOP)/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/final.spef HANDOFF_PARTITION_LIB=$(HANDOFF_SLICE_OUT)/rf_slice_$(1).lib \
	  HANDOFF_SDC=constraints/moundel_rf.sdc HANDOFF_ARRIVALS=$(HANDOFF_WORK)/moundel_rf_$(1)_arrivals.txt \
	  HANDOFF_VIEW=$$@.tmp $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/timing_view.tcl) && mv $$@.tmp $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

# ----------------------------------------------------------------------------
# both folders
# ----------------------------------------------------------------------------

handoff_views = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

handoff: $(call handoff_views,rf_slice) $(call handoff_views,moundel_rf)
	@echo "handoff: $(HANDOFF_SLICE_OUT) and $(HANDOFF_TOP_OUT)"
