# ============================================================================
# fill.tcl    filler cells, with the M7 lane released
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 5_3_swap

set block [ord::get_db_block]

# The M7 obstructions over the slices served the routers only.
set released 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
puts "fill: $released M7 obstructions released"

# Plain fillers only, since decap cells placed after routing can break the
# spacing to the wires beside them. Each threshold flavour has an implant of
# its own, so each gets its own fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_stage 5_4_fill
