# ============================================================================
# rules.mk    make targets of ECO 1 on the routed top
# ============================================================================

ECO1_BUILD   = build/moundel_rf_eco1
ECO1_FLOW    = flow/moundel_rf_eco1
ECO1_STAMPS  = $(ECO1_BUILD)/stamps
ECO1_SOURCES = $(ECO1_BUILD)/src
ECO1_DESIGN  = designs/moundel_rf_eco1.json
ECO1_START   = $(MOUNDEL_RF_B)/final.odb
ECO1_THREADS ?= 8

# patches in the order that they apply
ECO1_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch

# registers of the start whose RTL changed
ECO1_CHANGED = u_ring.shift_register[36]

# ----------------------------------------------------------------------------
# patched copy of the RTL, model and testbench
# ----------------------------------------------------------------------------

ECO1_FROZEN = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.mk tb/cells/*.sv))

$(ECO1_STAMPS)/sources.sha: moundel_rf_eco1-force
	@$(MOUNDEL_RF_HASH) $@ $(ECO1_FROZEN) $(ECO1_PATCHES)

$(ECO1_SOURCES)/.patched: $(ECO1_STAMPS)/sources.sha
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl model tb $(ECO1_SOURCES)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# resynthesis with the top's own rule and settings
# ----------------------------------------------------------------------------

# The top's synthesis rule runs in a build folder of the ECO's own, on the
# file list of the ECO's design description.
$(ECO1_BUILD)/1_synth.v: $(ECO1_SOURCES)/.patched moundel_rf_eco1-force
	@$(MAKE) --no-print-directory MOUNDEL_RF_BUILD=$(ECO1_BUILD)/synth \
	  MOUNDEL_RF_DESIGN=$(ECO1_DESIGN) $(ECO1_BUILD)/synth/1_synth.v
	@cmp -s $(ECO1_BUILD)/synth/1_synth.v $@ || cp $(ECO1_BUILD)/synth/1_synth.v $@

# ----------------------------------------------------------------------------
# netlist change and the ECO stage
# ----------------------------------------------------------------------------

ECO1_LEFS = $(MOUNDEL_RF_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(MOUNDEL_RF_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(MOUNDEL_RF_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(MOUNDEL_RF_PLATFORM)/lef/fakeram7_64x28.lef $(MOUNDEL_RF_SLICE_LEF)

$(ECO1_STAMPS)/cones.sha: $(ECO1_BUILD)/1_synth.v moundel_rf_eco1-force
	@$(MOUNDEL_RF_HASH) $@ $(MOUNDEL_RF_B)/1_synth.v $(ECO1_BUILD)/1_synth.v \
	  $(ECO1_FLOW)/cones.py scripts/checks/netlist.py $(ECO1_LEFS) -s "$(ECO1_CHANGED)"

$(ECO1_BUILD)/cones.tcl: $(ECO1_STAMPS)/cones.sha
	python3 $(ECO1_FLOW)/cones.py --old $(MOUNDEL_RF_B)/1_synth.v --new $(ECO1_BUILD)/1_synth.v \
	  --lef $(ECO1_LEFS) --changed $(ECO1_CHANGED) --out $@

ECO1_ENV = $(MOUNDEL_RF_ENV) MOUNDEL_RF_BUILD=$(ECO1_BUILD) ECO1_BUILD=$(ECO1_BUILD) \
  ECO1_START=$(ECO1_START)

$(ECO1_STAMPS)/eco.sha: $(ECO1_START) $(ECO1_BUILD)/cones.tcl moundel_rf_eco1-force
	@$(MOUNDEL_RF_HASH) $@ $(ECO1_START) $(ECO1_BUILD)/cones.tcl $(ECO1_FLOW)/eco.tcl \
	  flow/common/eco.tcl flow/common/final.tcl $(MOUNDEL_RF_COMMON) -s "$(ECO1_THREADS)"

$(ECO1_BUILD)/eco_global_route.odb: $(ECO1_STAMPS)/eco.sha
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	$(ECO1_ENV) openroad -no_init -no_splash -threads $(ECO1_THREADS) \
	  -log $(ECO1_BUILD)/logs/eco.log -exit $(ECO1_FLOW)/eco.tcl

$(ECO1_STAMPS)/eco_route.sha: $(ECO1_BUILD)/eco_global_route.odb moundel_rf_eco1-force
	@$(MOUNDEL_RF_HASH) $@ $(ECO1_BUILD)/eco_global_route.odb $(ECO1_FLOW)/eco_route.tcl \
	  $(MOUNDEL_RF_COMMON) -s "$(ECO1_THREADS)"

# The routed ECO is written under the name that the top's final stage reads,
# and that stage then runs unchanged in the ECO's folder.
$(ECO1_BUILD)/5_4_fill.odb: $(ECO1_STAMPS)/eco_route.sha
	$(ECO1_ENV) openroad -no_init -no_splash -threads $(ECO1_THREADS) \
	  -log $(ECO1_BUILD)/logs/eco_route.log -exit $(ECO1_FLOW)/eco_route.tcl

$(ECO1_STAMPS)/final.sha: $(ECO1_BUILD)/5_4_fill.odb moundel_rf_eco1-force
	@$(MOUNDEL_RF_HASH) $@ $(ECO1_BUILD)/5_4_fill.odb $(MOUNDEL_RF_FLOW)/final.tcl \
	  flow/common/final.tcl $(MOUNDEL_RF_COMMON)

$(ECO1_BUILD)/final.odb: $(ECO1_STAMPS)/final.sha
	$(ECO1_ENV) openroad -no_init -no_splash -threads $(ECO1_THREADS) \
	  -log $(ECO1_BUILD)/logs/final.log -exit $(MOUNDEL_RF_FLOW)/final.tcl

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v: $(ECO1_BUILD)/final.odb

# picture of the west column with the new cells marked
$(ECO1_STAMPS)/image.sha: $(ECO1_BUILD)/final.odb moundel_rf_eco1-force
	@$(MOUNDEL_RF_HASH) $@ $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/eco_cells.txt $(ECO1_FLOW)/image.tcl

$(ECO1_BUILD)/moundel_rf_eco1_west.png: $(ECO1_STAMPS)/image.sha
	$(ECO1_ENV) openroad -no_init -no_splash -threads $(ECO1_THREADS) -gui \
	  -log $(ECO1_BUILD)/logs/image.log -exit $(ECO1_FLOW)/image.tcl

# ----------------------------------------------------------------------------
# GDS, as the top's rule makes it
# ----------------------------------------------------------------------------

$(ECO1_STAMPS)/gds.sha: $(ECO1_BUILD)/final.def moundel_rf_eco1-force
	@$(MOUNDEL_RF_HASH) $@ $(ECO1_BUILD)/final.def $(MOUNDEL_RF_SLICE_GDS) $(MOUNDEL_RF_GDS_CELLS) \
	  $(ECO1_FLOW)/rules.mk

$(ECO1_BUILD)/final.gds: $(ECO1_STAMPS)/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(MOUNDEL_RF_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO1_BUILD)/klayout.lyt --reference-dir $(ECO1_BUILD) \
	  --lef-files $(abspath $(MOUNDEL_RF_LEFS))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=moundel_rf \
	  -rd in_def=$(ECO1_BUILD)/final.def \
	  -rd in_files="$(MOUNDEL_RF_GDS_CELLS) $(MOUNDEL_RF_SLICE_GDS)" \
	  -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(ECO1_BUILD)/final.tmp.gds \
	  -rd tech_file=$(ECO1_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_BUILD)/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO1_BUILD)/logs/gds.log; exit 1; }
	mv $(ECO1_BUILD)/final.tmp.gds $@

# ----------------------------------------------------------------------------
# hand-off views, read back
# ----------------------------------------------------------------------------

# The hand-off rules take the ECO's folder as the top's, beside the slice's
# views, and write into a folder of their own.
ECO1_HANDOFF = build/handoff_eco1

moundel_rf_eco1-handoff: moundel_rf_eco1-final
	@$(MAKE) --no-print-directory HANDOFF_TOP=$(ECO1_BUILD) HANDOFF_OUT=$(ECO1_HANDOFF) handoff checks-handoff

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------

.PHONY: moundel_rf_eco1-sources moundel_rf_eco1-synth moundel_rf_eco1-final moundel_rf_eco1-handoff \
  moundel_rf_eco1-force

moundel_rf_eco1-sources: $(ECO1_SOURCES)/.patched

moundel_rf_eco1-synth: $(ECO1_BUILD)/1_synth.v

moundel_rf_eco1-final: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/moundel_rf_eco1_west.png

moundel_rf_eco1-force:
