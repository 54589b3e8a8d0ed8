# ============================================================================
# floorplan.tcl    outline of the rf_slice partition
# ============================================================================

source flow/rf_slice/common.tcl

# ----------------------------------------------------------------------------
# netlist
# ----------------------------------------------------------------------------

read_lef $platform(TECH_LEF)
read_lef $platform(SC_LEF)
foreach lef $platform(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $design_name
read_constraints

# ABC buffers its own netlist for an ideal load, which placement repair
# redoes with real wires.
remove_buffers

# ----------------------------------------------------------------------------
# outline
# ----------------------------------------------------------------------------

# The area counts every flop at the size of its scan twin, which replaces it
# next.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $platform(PLACE_SITE)]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set height [expr {$rows * $row_height}]
set width [expr {round($core_width / $site_width) * $site_width}]
set margin [expr {$die_margin_rows * $row_height}]
puts [format "floorplan: cell and array area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
          $area $width $height [expr {100.0 * $area / $width / $height}]]

# The die keeps a row of margin above and below the core. pdngen drops
# every via of a rail that lies on the die's lower edge.
initialize_floorplan -site $platform(PLACE_SITE) \
    -die_area [list 0 0 $width [expr {$height + 2 * $margin}]] \
    -core_area [list 0 $margin $width [expr {$height + $margin}]]
source $platform(MAKE_TRACKS)

save_stage 2_1_floorplan
