# ============================================================================
# handoff_sides.tcl    pin sides of an abstract against its layout
# ============================================================================

set database $::env(CHECKS_DATABASE)

# The layout comes first, so that the abstract's macro joins its technology.
if {[file extension $database] eq ".def"} {
  read_lef $::env(CHECKS_TECH_LEF)
  read_lef $::env(CHECKS_LEF)
  read_def $database
} else {
  read_db  $database
  read_lef $::env(CHECKS_LEF)
}

# edge nearest to a box inside an outline, all in database units
proc side_of {box width height} {
  set distances [list \
    west  [$box xMin] \
    east  [expr {$width - [$box xMax]}] \
    south [$box yMin] \
    north [expr {$height - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# ----------------------------------------------------------------------------
# abstract
# ----------------------------------------------------------------------------

set master {}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(CHECKS_CELL)]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "no macro $::env(CHECKS_CELL) in $::env(CHECKS_LEF)"
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  puts "SIDE lef [$mterm getName] [side_of [$mterm getBBox] [$master getWidth] [$master getHeight]]"
}

# ----------------------------------------------------------------------------
# layout
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set placed [odb::Rect]
  $placed init [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]
  puts "SIDE database [$bterm getName] [side_of $placed [$die dx] [$die dy]]"
}

puts "HANDOFF END"
