# ============================================================================
# rules.mk    make rules of the rf_slice partition flow
# ============================================================================

RF_SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
RF_SLICE_FLOW    := $(RF_SLICE_ROOT)/flow/rf_slice
RF_SLICE_BUILD   ?= $(RF_SLICE_ROOT)/build/rf_slice
RF_SLICE_THREADS ?= 11
RF_SLICE_HASH    := $(RF_SLICE_ROOT)/scripts/stage_hash.sh
RF_SLICE_PYTHON  ?= python3
RF_SLICE_B       := $(RF_SLICE_BUILD)

# RTL files from the design description, else every file in rtl/
RF_SLICE_JSON ?= $(RF_SLICE_ROOT)/designs/rf_slice.json
ifneq ($(wildcard $(RF_SLICE_JSON)),)
RF_SLICE_RTL ?= $(addprefix $(RF_SLICE_ROOT)/,$(shell $(RF_SLICE_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RF_SLICE_JSON)))
else
RF_SLICE_RTL ?= $(sort $(wildcard $(RF_SLICE_ROOT)/rtl/*.sv))
endif

# The platform lists SDF* and ICG* as well. Yosys maps plain flops to
# DFFHQx4, which has no scan twin, unless it is barred here.
RF_SLICE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# ORFS runs in a clean environment of its own, so that no setting of
# another level's flow leaks into it.
RF_SLICE_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(RF_SLICE_FLOW)/config.mk \
	WORK_HOME=$(RF_SLICE_B)/orfs \
	NUM_CORES=$(RF_SLICE_THREADS) \
	RF_SLICE_ROOT=$(RF_SLICE_ROOT) \
	RF_SLICE_RTL="$(RF_SLICE_RTL)" \
	DONT_USE_CELLS="$(RF_SLICE_DONT_USE)"

RF_SLICE_ORFS_RESULTS = $(RF_SLICE_B)/orfs/results/asap7/rf_slice/base

RF_SLICE_OPENROAD = cd $(RF_SLICE_ROOT) && RF_SLICE_BUILD=$(RF_SLICE_B) \
	openroad -no_init -no_splash -threads $(RF_SLICE_THREADS) -exit

# rf_slice_run LOG, COMMAND: the whole output goes to the log, and its end
# to the terminal when the command fails.
rf_slice_run = mkdir -p $(RF_SLICE_B)/logs $(RF_SLICE_B)/reports && \
	( $(2) ) >$(RF_SLICE_B)/logs/$(1).log 2>&1 || \
	{ tail -40 $(RF_SLICE_B)/logs/$(1).log; echo "see $(RF_SLICE_B)/logs/$(1).log"; exit 1; }

RF_SLICE_COMMON = $(RF_SLICE_FLOW)/common.tcl $(RF_SLICE_FLOW)/settings.tcl \
	$(RF_SLICE_ROOT)/constraints/rf_slice.sdc $(RF_SLICE_B)/platform.tcl

.PHONY: rf_slice-synth rf_slice-floorplan rf_slice-place rf_slice-abstract rf_slice-ci \
	rf_slice-route rf_slice-handoff rf_slice-views \
	rf_slice-ci-checks rf_slice-ci-cases rf_slice-check-cases rf_slice-clean \
	rf_slice-force

rf_slice-force:

# rf_slice_check LOG, FLOORPLAN, PLACED: the floorplan check, with its verdicts
# on the terminal
rf_slice_check = cd $(RF_SLICE_ROOT) && openroad -no_init -no_splash -exit -python \
	scripts/check_floorplan.py $(RF_SLICE_B)/$(2) $(RF_SLICE_B)/$(3) \
	>$(RF_SLICE_B)/logs/$(1).log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|miss|skip|check_floorplan)|Error|Traceback' $(RF_SLICE_B)/logs/$(1).log; \
	exit $$status

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------

$(RF_SLICE_B)/synth.sha: rf_slice-force
	@$(RF_SLICE_HASH) $@ -s "$(RF_SLICE_DONT_USE)" $(RF_SLICE_FLOW)/config.mk $(RF_SLICE_RTL)

$(RF_SLICE_B)/1_synth.v: $(RF_SLICE_B)/synth.sha
	@echo "rf_slice: 1_synth"
	@rm -rf $(RF_SLICE_B)/orfs
	@$(call rf_slice_run,1_synth,$(RF_SLICE_ORFS) do-yosys-canonicalize do-yosys)
	@cp $(RF_SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	@grep -E 'Chip area|cells$$' $(RF_SLICE_B)/orfs/reports/asap7/rf_slice/base/synth_stat.txt

# Libraries and cells as the platform resolves them for this configuration
$(RF_SLICE_B)/platform.sha: rf_slice-force
	@$(RF_SLICE_HASH) $@ -s "$(RF_SLICE_DONT_USE)" $(RF_SLICE_FLOW)/config.mk $(RF_SLICE_FLOW)/rules.mk

$(RF_SLICE_B)/platform.tcl: $(RF_SLICE_B)/platform.sha
	@$(RF_SLICE_ORFS) $(addprefix print-,TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES \
		PLACE_SITE TAP_CELL_NAME TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
		MIN_BUF_CELL_AND_PORTS HOLD_BUF_CELL SET_RC_TCL MAKE_TRACKS FILL_CELLS \
		PLATFORM_TCL ADDITIONAL_LIBS WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES \
		GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE RCX_RULES) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/set platform(\1) {\2}/p' >$@.tmp
	@grep -q 'platform(PLATFORM_TCL)' $@.tmp
	@mv $@.tmp $@

rf_slice-synth: $(RF_SLICE_B)/1_synth.v $(RF_SLICE_B)/platform.tcl

# ----------------------------------------------------------------------------
# openroad stages
# ----------------------------------------------------------------------------

# rf_slice_stage NAME, PREVIOUS, SCRIPT[, SOURCED]: a stage reruns when the
# content of the previous result, its scripts or the shared settings changes.
define rf_slice_stage
$(RF_SLICE_B)/$(1).sha: $(RF_SLICE_B)/$(2) $(RF_SLICE_B)/platform.tcl rf_slice-force
	@$(RF_SLICE_HASH) $$@ $(RF_SLICE_B)/$(2) $(RF_SLICE_FLOW)/$(3) $(4) $(RF_SLICE_COMMON)

$(RF_SLICE_B)/$(1).odb: $(RF_SLICE_B)/$(1).sha
	@echo "rf_slice: $(1)"
	@$$(call rf_slice_run,$(1),$(RF_SLICE_OPENROAD) $(RF_SLICE_FLOW)/$(3))
endef

$(eval $(call rf_slice_stage,2_1_floorplan,1_synth.v,floorplan.tcl))
$(eval $(call rf_slice_stage,2_2_scan,2_1_floorplan.odb,scan_replace.tcl,$(RF_SLICE_ROOT)/flow/common/scan_flops.tcl))
$(eval $(call rf_slice_stage,2_3_arrays,2_2_scan.odb,arrays.tcl))
$(eval $(call rf_slice_stage,2_4_tapcell,2_3_arrays.odb,tapcell.tcl))
$(eval $(call rf_slice_stage,2_5_pdn,2_4_tapcell.odb,pdn.tcl))
$(eval $(call rf_slice_stage,2_6_pins,2_5_pdn.odb,pins.tcl))
$(eval $(call rf_slice_stage,3_1_global_place,2_6_pins.odb,global_place.tcl))
$(eval $(call rf_slice_stage,3_2_scan_chains,3_1_global_place.odb,scan_chains.tcl))
$(eval $(call rf_slice_stage,3_3_resize,3_2_scan_chains.odb,resize.tcl))
$(eval $(call rf_slice_stage,3_4_detail_place,3_3_resize.odb,detail_place.tcl))
$(eval $(call rf_slice_stage,4_1_cts,3_4_detail_place.odb,cts.tcl))
$(eval $(call rf_slice_stage,4_2_cts_repair,4_1_cts.odb,cts_repair.tcl,$(RF_SLICE_ROOT)/flow/common/clock_slew.tcl))
$(eval $(call rf_slice_stage,5_1_global_route,4_2_cts_repair.odb,global_route.tcl))
$(eval $(call rf_slice_stage,5_2_detail_route,5_1_global_route.odb,detail_route.tcl))
# The ECO (5_3_eco) repairs slew, hold and the router's last markers on the
# routed slice; RF_SLICE_ECO=0 takes it out, and fill then follows detailed
# routing.
RF_SLICE_ECO ?= 1
export RF_SLICE_FILL_FROM := $(if $(filter 1,$(RF_SLICE_ECO)),5_3_eco,5_2_detail_route)
$(eval $(call rf_slice_stage,5_3_eco,5_2_detail_route.odb,eco.tcl,$(RF_SLICE_FLOW)/eco_extract.tcl $(RF_SLICE_ROOT)/flow/common/eco.tcl $(RF_SLICE_ROOT)/flow/common/final.tcl))
$(eval $(call rf_slice_stage,5_4_fill,$(RF_SLICE_FILL_FROM).odb,fill.tcl))
$(eval $(call rf_slice_stage,final,5_4_fill.odb,final.tcl,$(RF_SLICE_ROOT)/flow/common/final.tcl))

rf_slice-floorplan: $(RF_SLICE_B)/2_6_pins.odb

# ----------------------------------------------------------------------------
# placement, reports and pictures
# ----------------------------------------------------------------------------

$(RF_SLICE_B)/image.sha: $(RF_SLICE_B)/3_4_detail_place.odb rf_slice-force
	@$(RF_SLICE_HASH) $@ $< $(RF_SLICE_FLOW)/image.tcl

# The picture is drawn off screen, so no X server is needed.
$(RF_SLICE_B)/rf_slice_place.png: $(RF_SLICE_B)/image.sha
	@echo "rf_slice: pictures"
	@$(call rf_slice_run,image,cd $(RF_SLICE_ROOT) && RF_SLICE_BUILD=$(RF_SLICE_B) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash \
		-threads $(RF_SLICE_THREADS) -gui $(RF_SLICE_FLOW)/image.tcl)

rf_slice-place: $(RF_SLICE_B)/3_4_detail_place.odb $(RF_SLICE_B)/rf_slice_place.png
	@$(call rf_slice_check,place_floorplan,2_6_pins.odb,3_4_detail_place.odb)

# The abstract and the timing views come from the placed slice, so that the
# top can start early, or from the final one with RF_SLICE_VIEW_STAGE=final.
RF_SLICE_VIEW_STAGE ?= 3_4_detail_place

$(RF_SLICE_B)/abstract.sha: $(RF_SLICE_B)/$(RF_SLICE_VIEW_STAGE).odb rf_slice-force
	@$(RF_SLICE_HASH) $@ $< $(RF_SLICE_FLOW)/abstract.tcl

$(RF_SLICE_B)/rf_slice.lef: $(RF_SLICE_B)/abstract.sha
	@echo "rf_slice: abstract of $(RF_SLICE_VIEW_STAGE)"
	@export RF_SLICE_ABSTRACT_STAGE=$(RF_SLICE_VIEW_STAGE) RF_SLICE_ABSTRACT_LEF=$@ && \
	  $(call rf_slice_run,abstract,$(RF_SLICE_OPENROAD) $(RF_SLICE_FLOW)/abstract.tcl)

rf_slice-abstract: $(RF_SLICE_B)/rf_slice.lef

# ----------------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------------

# The targets below run one after the other, even under make -j, so that no
# two openroad sessions share the machine.
rf_slice-ci: rf_slice-ci-cases

rf_slice-ci-checks: $(RF_SLICE_B)/3_2_scan_chains.odb rf_slice-check-cases
	@for mode in flow func shift; do \
		log=$(RF_SLICE_B)/logs/ci_checks_$$mode.log; \
		( export RF_SLICE_CI_MODE=$$mode; $(RF_SLICE_OPENROAD) $(RF_SLICE_FLOW)/ci_checks.tcl ) >$$log 2>&1; \
		status=$$?; \
		grep -E '^(pass|FAIL|skip) |^Error' $$log; \
		[ $$status -eq 0 ] || exit 1; \
	done
	@$(call rf_slice_check,ci_floorplan,2_6_pins.odb,3_2_scan_chains.odb)

# Each bad case must make the checks fail.
RF_SLICE_CI_CASES = $(sort $(wildcard $(RF_SLICE_ROOT)/tests/cases/rf_slice_ci_*.tcl))

rf_slice-ci-cases: rf_slice-ci-checks
	@for case in $(RF_SLICE_CI_CASES); do \
		name=$$(basename $$case .tcl); \
		log=$(RF_SLICE_B)/logs/$$name.log; \
		export RF_SLICE_CI_MODE=flow RF_SLICE_CI_CASE=$$case; \
		if ( $(RF_SLICE_OPENROAD) $(RF_SLICE_FLOW)/ci_checks.tcl ) >$$log 2>&1 \
			|| ! grep -q '^FAIL' $$log; then \
			echo "FAIL $$name: no check failed on it"; exit 1; \
		fi; \
		echo "ok   $$name"; grep '^FAIL' $$log; \
	done

# Each case lists the items that must fail on it.
rf_slice-check-cases:
	@mkdir -p $(RF_SLICE_B)/logs
	@for case in $(RF_SLICE_ROOT)/tests/cases/rf_slice_floorplan_*.def; do \
		name=$$(basename $$case .def); \
		log=$(RF_SLICE_B)/logs/$$name.log; \
		if ( cd $(RF_SLICE_ROOT) && openroad -no_init -no_splash -exit -python \
			scripts/check_floorplan.py --def $$case ) >$$log 2>&1; then \
			echo "FAIL $$name: the check passed"; exit 1; \
		fi; \
		sed -n 's/^# expect: //p' $$case | while read -r item; do \
			grep -q "^FAIL $$item " $$log || { echo "FAIL $$name: $$item did not fail"; exit 1; }; \
		done || exit 1; \
		echo "ok   $$name"; grep '^FAIL' $$log; \
	done

rf_slice-clean:
	rm -rf $(RF_SLICE_B)

# ----------------------------------------------------------------------------
# timing views of the placed slice, one session a corner
# ----------------------------------------------------------------------------

.PRECIOUS: $(RF_SLICE_B)/views/rf_slice_%.sha

$(RF_SLICE_B)/views/rf_slice_%.sha: $(RF_SLICE_B)/$(RF_SLICE_VIEW_STAGE).odb rf_slice-force
	@mkdir -p $(RF_SLICE_B)/views
	@$(RF_SLICE_HASH) $@ $< $(RF_SLICE_FLOW)/timing_view.tcl $(RF_SLICE_COMMON)

$(RF_SLICE_B)/views/rf_slice_%.lib: $(RF_SLICE_B)/views/rf_slice_%.sha
	@echo "rf_slice: $* timing view"
	@export RF_SLICE_VIEW_CORNER=$* RF_SLICE_VIEW_STAGE=$(RF_SLICE_VIEW_STAGE) RF_SLICE_VIEW=$@ && \
	  $(call rf_slice_run,view_$*,$(RF_SLICE_OPENROAD) $(RF_SLICE_FLOW)/timing_view.tcl)

rf_slice-views: $(RF_SLICE_B)/views/rf_slice_slow.lib $(RF_SLICE_B)/views/rf_slice_fast.lib \
	$(RF_SLICE_B)/views/rf_slice_typical.lib $(RF_SLICE_B)/rf_slice.lef

# ----------------------------------------------------------------------------
# routed slice: GDS, picture and hand-off views
# ----------------------------------------------------------------------------

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written for the build folder.
$(RF_SLICE_B)/klayout.lyt: $(RF_SLICE_B)/platform.tcl
	@. <(sed -n 's/^set platform(\([A-Z_]*\)) {\(.*\)}$$/\1="\2"/p' $<) && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $$KLAYOUT_TECH_FILE --output $@ \
	    --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(RF_SLICE_B)

$(RF_SLICE_B)/gds.sha: $(RF_SLICE_B)/final.odb $(RF_SLICE_B)/klayout.lyt rf_slice-force
	@$(RF_SLICE_HASH) $@ $(RF_SLICE_B)/final.def $(RF_SLICE_B)/klayout.lyt

# The cells stay instances of the kit's GDS, and the arrays stay empty.
$(RF_SLICE_B)/final.gds: $(RF_SLICE_B)/gds.sha
	@echo "rf_slice: gds"
	@. <(sed -n 's/^set platform(\([A-Z_]*\)) {\(.*\)}$$/\1="\2"/p' $(RF_SLICE_B)/platform.tcl) && \
	  export GDS_ALLOW_EMPTY && \
	  $(call rf_slice_run,gds,klayout -zz -rd design_name=rf_slice \
	    -rd in_def=$(RF_SLICE_B)/final.def -rd in_files="$$GDS_FILES" -rd seal_file="" \
	    -rd out_file=$(RF_SLICE_B)/final.tmp.gds -rd tech_file=$(RF_SLICE_B)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py) && mv $(RF_SLICE_B)/final.tmp.gds $@

$(RF_SLICE_B)/image_routed.sha: $(RF_SLICE_B)/final.odb rf_slice-force
	@$(RF_SLICE_HASH) $@ $< $(RF_SLICE_FLOW)/image_routed.tcl

$(RF_SLICE_B)/rf_slice_routed.png: $(RF_SLICE_B)/image_routed.sha
	@echo "rf_slice: routed pictures"
	@$(call rf_slice_run,image_routed,cd $(RF_SLICE_ROOT) && RF_SLICE_BUILD=$(RF_SLICE_B) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash \
		-threads $(RF_SLICE_THREADS) -gui $(RF_SLICE_FLOW)/image_routed.tcl)

rf_slice-route: $(RF_SLICE_B)/final.odb $(RF_SLICE_B)/final.gds $(RF_SLICE_B)/rf_slice_routed.png

# Views for the top from the final slice: abstract, Liberty per corner,
# netlist and parasitics. The kit has one set of extraction rules, so every
# corner's SPEF is the same extraction.
rf_slice-handoff: rf_slice-route
	@$(MAKE) --no-print-directory rf_slice-views RF_SLICE_VIEW_STAGE=final
	@cp $(RF_SLICE_B)/rf_slice.lef $(RF_SLICE_B)/views/rf_slice.lef
	@cp $(RF_SLICE_B)/final.v $(RF_SLICE_B)/views/rf_slice.v
	@for corner in slow typical fast; do \
		cp $(RF_SLICE_B)/final.spef $(RF_SLICE_B)/views/rf_slice_$$corner.spef; \
	done
