# ============================================================================
# rules.mk    make targets of the top-level flow
# ============================================================================

MOUNDEL_RF_BUILD  = build/moundel_rf
MOUNDEL_RF_FLOW   = flow/moundel_rf
MOUNDEL_RF_STAMPS = $(MOUNDEL_RF_BUILD)/stamps
MOUNDEL_RF_HASH   = scripts/stage_hash.sh

# Results repeat exactly only at one thread count.
MOUNDEL_RF_THREADS ?= 10

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------

MOUNDEL_RF_DESIGN ?= design.json
MOUNDEL_RF_SDC    ?= constraints/moundel_rf.sdc

# file list of the design description, else the RTL folder
MOUNDEL_RF_VERILOG ?= $(if $(wildcard $(MOUNDEL_RF_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MOUNDEL_RF_DESIGN)),rtl/moundel_pkg.sv $(filter-out rtl/moundel_pkg.sv,$(wildcard rtl/*.sv)))

# The slice's RTL stays out of the top's synthesis, which takes the slice's
# ports from its Liberty view. The slice's submodules are then left
# uninstantiated.
MOUNDEL_RF_SYNTH_VERILOG = $(filter-out %/rf_slice.sv,$(MOUNDEL_RF_VERILOG))

# views of the hardened slice
MOUNDEL_RF_SLICE_VIEWS    ?= build/rf_slice
MOUNDEL_RF_SLICE_LEF      ?= $(MOUNDEL_RF_SLICE_VIEWS)/rf_slice.lef
MOUNDEL_RF_SLICE_LIB_SLOW ?= $(MOUNDEL_RF_SLICE_VIEWS)/views/rf_slice_slow.lib
MOUNDEL_RF_SLICE_LIB_FAST ?= $(MOUNDEL_RF_SLICE_VIEWS)/views/rf_slice_fast.lib
MOUNDEL_RF_SLICE_GDS      ?= $(MOUNDEL_RF_SLICE_VIEWS)/final.gds

MOUNDEL_RF_PLATFORM = $(FLOW_HOME)/platforms/asap7

# DFFHQx4 has no scan twin. The platform overwrites this list, so it is
# passed on the command line of the synthesis run. Scan flops and clock
# gates are barred from synthesis only.
MOUNDEL_RF_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
MOUNDEL_RF_PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------

MOUNDEL_RF_ORFS = $(CURDIR)/$(MOUNDEL_RF_BUILD)/orfs
MOUNDEL_RF_ORFS_RESULTS = $(MOUNDEL_RF_BUILD)/orfs/results/asap7/moundel_rf/base
MOUNDEL_RF_ORFS_REPORTS = $(MOUNDEL_RF_BUILD)/orfs/reports/asap7/moundel_rf/base

$(MOUNDEL_RF_STAMPS)/synth.sha: moundel_rf-force
	@$(MOUNDEL_RF_HASH) $@ $(MOUNDEL_RF_SYNTH_VERILOG) $(MOUNDEL_RF_SDC) \
	  $(MOUNDEL_RF_FLOW)/config.mk $(MOUNDEL_RF_SLICE_LIB_SLOW) $(MOUNDEL_RF_SLICE_LEF) \
	  -s "$(MOUNDEL_RF_DONT_USE)"

$(MOUNDEL_RF_BUILD)/1_synth.v: $(MOUNDEL_RF_STAMPS)/synth.sha
	rm -rf $(MOUNDEL_RF_BUILD)/orfs
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/$(MOUNDEL_RF_FLOW)/config.mk \
	  WORK_HOME=$(MOUNDEL_RF_ORFS) NUM_CORES=4 \
	  MOUNDEL_RF_VERILOG="$(abspath $(MOUNDEL_RF_SYNTH_VERILOG))" \
	  MOUNDEL_RF_SDC=$(abspath $(MOUNDEL_RF_SDC)) \
	  MOUNDEL_RF_SLICE_LEF=$(abspath $(MOUNDEL_RF_SLICE_LEF)) \
	  MOUNDEL_RF_SLICE_LIB_SLOW=$(abspath $(MOUNDEL_RF_SLICE_LIB_SLOW)) \
	  DONT_USE_CELLS="$(MOUNDEL_RF_DONT_USE)" \
	  do-yosys-canonicalize do-yosys
	mkdir -p $(MOUNDEL_RF_BUILD)/reports
	cp $(MOUNDEL_RF_ORFS_REPORTS)/synth_stat.txt $(MOUNDEL_RF_BUILD)/reports/1_synth_stat.txt
	cp $(MOUNDEL_RF_ORFS_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

MOUNDEL_RF_ENV = env \
  MOUNDEL_RF_BUILD=$(MOUNDEL_RF_BUILD) \
  MOUNDEL_RF_SDC=$(MOUNDEL_RF_SDC) \
  MOUNDEL_RF_SLICE_LEF=$(MOUNDEL_RF_SLICE_LEF) \
  MOUNDEL_RF_SLICE_LIB_SLOW=$(MOUNDEL_RF_SLICE_LIB_SLOW) \
  MOUNDEL_RF_SLICE_LIB_FAST=$(MOUNDEL_RF_SLICE_LIB_FAST) \
  MOUNDEL_RF_PLATFORM=$(MOUNDEL_RF_PLATFORM) \
  MOUNDEL_RF_PLACE_DONT_USE="$(MOUNDEL_RF_PLACE_DONT_USE)" \
  QT_QPA_PLATFORM=offscreen

MOUNDEL_RF_COMMON = $(MOUNDEL_RF_FLOW)/setup.tcl $(MOUNDEL_RF_SDC) \
  $(MOUNDEL_RF_SLICE_LIB_SLOW) $(MOUNDEL_RF_SLICE_LIB_FAST) $(MOUNDEL_RF_SLICE_LEF)

# step NAME writes OUTPUT from INPUT with SCRIPT, with openroad's OPTIONS and
# the SOURCED scripts stamped too: stamp on content, then one openroad run
define moundel_rf_step
$(MOUNDEL_RF_STAMPS)/$(1).sha: $(3) moundel_rf-force
	@$(MOUNDEL_RF_HASH) $$@ $(3) $(MOUNDEL_RF_FLOW)/$(4).tcl $(6) $(MOUNDEL_RF_COMMON)

$(2): $(MOUNDEL_RF_STAMPS)/$(1).sha
	@mkdir -p $(MOUNDEL_RF_BUILD)/logs $(MOUNDEL_RF_BUILD)/reports
	$(MOUNDEL_RF_ENV) openroad -no_init -no_splash -threads $(MOUNDEL_RF_THREADS) $(5) \
	  -log $(MOUNDEL_RF_BUILD)/logs/$(1).log -exit $(MOUNDEL_RF_FLOW)/$(4).tcl
endef

MOUNDEL_RF_B = $(MOUNDEL_RF_BUILD)

$(eval $(call moundel_rf_step,2_1_floorplan,$(MOUNDEL_RF_B)/2_1_floorplan.odb,$(MOUNDEL_RF_B)/1_synth.v,floorplan))
$(eval $(call moundel_rf_step,2_2_scan,$(MOUNDEL_RF_B)/2_2_scan.odb,$(MOUNDEL_RF_B)/2_1_floorplan.odb,scan_replace,,flow/common/scan_flops.tcl))
$(eval $(call moundel_rf_step,2_3_pins,$(MOUNDEL_RF_B)/2_3_pins.odb,$(MOUNDEL_RF_B)/2_2_scan.odb,pins))
$(eval $(call moundel_rf_step,2_4_tapcell,$(MOUNDEL_RF_B)/2_4_tapcell.odb,$(MOUNDEL_RF_B)/2_3_pins.odb,tapcell))
$(eval $(call moundel_rf_step,2_5_pdn,$(MOUNDEL_RF_B)/2_5_pdn.odb,$(MOUNDEL_RF_B)/2_4_tapcell.odb,pdn))
$(eval $(call moundel_rf_step,3_1_global_place,$(MOUNDEL_RF_B)/3_1_global_place.odb,$(MOUNDEL_RF_B)/2_5_pdn.odb,global_place))
$(eval $(call moundel_rf_step,3_2_scan_chains,$(MOUNDEL_RF_B)/3_2_scan_chains.odb,$(MOUNDEL_RF_B)/3_1_global_place.odb,scan_chains))
$(eval $(call moundel_rf_step,3_3_repair,$(MOUNDEL_RF_B)/3_3_repair.odb,$(MOUNDEL_RF_B)/3_2_scan_chains.odb,repair))
$(eval $(call moundel_rf_step,3_4_detail_place,$(MOUNDEL_RF_B)/3_4_detail_place.odb,$(MOUNDEL_RF_B)/3_3_repair.odb,detail_place))
$(eval $(call moundel_rf_step,4_1_cts,$(MOUNDEL_RF_B)/4_1_cts.odb,$(MOUNDEL_RF_B)/3_4_detail_place.odb,cts))
$(eval $(call moundel_rf_step,4_2_cts_repair,$(MOUNDEL_RF_B)/4_2_cts_repair.odb,$(MOUNDEL_RF_B)/4_1_cts.odb,cts_repair,,flow/common/clock_slew.tcl))
$(eval $(call moundel_rf_step,5_1_global_route,$(MOUNDEL_RF_B)/5_1_global_route.odb,$(MOUNDEL_RF_B)/4_2_cts_repair.odb,global_route))
$(eval $(call moundel_rf_step,5_2_detail_route,$(MOUNDEL_RF_B)/5_2_detail_route.odb,$(MOUNDEL_RF_B)/5_1_global_route.odb,detail_route))
# The last slew, setup and hold misses on the routed wires are repaired by
# threshold swaps (5_3_swap), which move no cell and change no wire, so fill
# follows them directly.
$(eval $(call moundel_rf_step,5_3_swap,$(MOUNDEL_RF_B)/5_3_swap.odb,$(MOUNDEL_RF_B)/5_2_detail_route.odb,swap,,flow/moundel_rf/eco_extract.tcl flow/common/final.tcl flow/common/swap.tcl))
$(eval $(call moundel_rf_step,5_4_fill,$(MOUNDEL_RF_B)/5_4_fill.odb,$(MOUNDEL_RF_B)/5_3_swap.odb,fill))
$(eval $(call moundel_rf_step,6_final,$(MOUNDEL_RF_B)/final.odb,$(MOUNDEL_RF_B)/5_4_fill.odb,final,,flow/common/final.tcl))

# bump sites as the supply sources of sign-off
$(eval $(call moundel_rf_step,power_sources,$(MOUNDEL_RF_B)/power_sources.toml,$(MOUNDEL_RF_B)/2_5_pdn.odb,power_sources))

# pictures of the placed and the routed top, drawn offscreen
$(eval $(call moundel_rf_step,image,$(MOUNDEL_RF_B)/moundel_rf_placed.png,$(MOUNDEL_RF_B)/3_4_detail_place.odb,image,-gui))
$(eval $(call moundel_rf_step,image_routed,$(MOUNDEL_RF_B)/moundel_rf_routed.png,$(MOUNDEL_RF_B)/final.odb,image_routed,-gui))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The slices' own GDS is merged in. The kit's cells come from one GDS per
# threshold voltage.
MOUNDEL_RF_GDS_CELLS = $(foreach flavor,L R SL,$(MOUNDEL_RF_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
MOUNDEL_RF_LEFS      = $(MOUNDEL_RF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(MOUNDEL_RF_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(MOUNDEL_RF_SLICE_LEF)

$(MOUNDEL_RF_STAMPS)/gds.sha: $(MOUNDEL_RF_B)/final.def moundel_rf-force
	@$(MOUNDEL_RF_HASH) $@ $(MOUNDEL_RF_B)/final.def $(MOUNDEL_RF_SLICE_GDS) $(MOUNDEL_RF_GDS_CELLS) \
	  $(MOUNDEL_RF_FLOW)/rules.mk

# The technology file names its LEFs from the DEF's folder, so it is made
# beside the DEF. The checkpoint arrays stay empty, as in the slice's GDS.
$(MOUNDEL_RF_B)/final.gds: $(MOUNDEL_RF_STAMPS)/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(MOUNDEL_RF_PLATFORM)/KLayout/asap7.lyt \
	  --output $(MOUNDEL_RF_B)/klayout.lyt --reference-dir $(MOUNDEL_RF_B) \
	  --lef-files $(abspath $(MOUNDEL_RF_LEFS))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=moundel_rf \
	  -rd in_def=$(MOUNDEL_RF_B)/final.def \
	  -rd in_files="$(MOUNDEL_RF_GDS_CELLS) $(MOUNDEL_RF_SLICE_GDS)" \
	  -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(MOUNDEL_RF_B)/final.tmp.gds \
	  -rd tech_file=$(MOUNDEL_RF_B)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(MOUNDEL_RF_B)/logs/gds.log 2>&1 || \
	  { tail -20 $(MOUNDEL_RF_B)/logs/gds.log; exit 1; }
	mv $(MOUNDEL_RF_B)/final.tmp.gds $@

$(MOUNDEL_RF_B)/final.def $(MOUNDEL_RF_B)/final.v: $(MOUNDEL_RF_B)/final.odb

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------

.PHONY: moundel_rf-synth moundel_rf-floorplan moundel_rf-place moundel_rf-cts \
  moundel_rf-route moundel_rf-final moundel_rf-force

moundel_rf-synth: $(MOUNDEL_RF_B)/1_synth.v

moundel_rf-floorplan: $(MOUNDEL_RF_B)/2_5_pdn.odb $(MOUNDEL_RF_B)/power_sources.toml

moundel_rf-place: moundel_rf-floorplan $(MOUNDEL_RF_B)/3_4_detail_place.odb $(MOUNDEL_RF_B)/moundel_rf_placed.png

moundel_rf-cts: moundel_rf-place $(MOUNDEL_RF_B)/4_2_cts_repair.odb

moundel_rf-route: moundel_rf-cts $(MOUNDEL_RF_B)/5_1_global_route.odb $(MOUNDEL_RF_B)/5_2_detail_route.odb

moundel_rf-final: moundel_rf-route $(MOUNDEL_RF_B)/final.odb $(MOUNDEL_RF_B)/final.gds $(MOUNDEL_RF_B)/moundel_rf_routed.png

moundel_rf-force:
