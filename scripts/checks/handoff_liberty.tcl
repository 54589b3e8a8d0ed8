# ============================================================================
# handoff_liberty.tcl    pins of an abstract and of one Liberty view
# ============================================================================

read_lef     $::env(CHECKS_TECH_LEF)
read_lef     $::env(CHECKS_LEF)
read_liberty $::env(CHECKS_LIBERTY)

set cell $::env(CHECKS_CELL)

# ----------------------------------------------------------------------------
# abstract
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "no macro $cell in $::env(CHECKS_LEF)"
}
foreach mterm [$master getMTerms] {
  puts "PIN lef [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
}

# ----------------------------------------------------------------------------
# Liberty view, one line a bit of each bus
# ----------------------------------------------------------------------------

set library_cells [get_lib_cells -quiet */$cell]
if {[llength $library_cells] != 1} {
  error "[llength $library_cells] cells named $cell in $::env(CHECKS_LIBERTY)"
}
set ports [[lindex $library_cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
    $members finish
  }
  foreach bit $bits {
    puts "PIN liberty [get_name $bit] [get_property $bit direction] [expr {[get_property $bit is_clock] ? "clock" : "data"}]"
  }
}
$ports finish

puts "HANDOFF END"
