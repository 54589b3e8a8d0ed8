# ============================================================================
# global_place.tcl    port buffers and global placement
# ============================================================================

source flow/rf_slice/common.tcl
load_stage 2_6_pins

# Every port that switches gets a buffer of its own.
buffer_ports

# ----------------------------------------------------------------------------
# storage columns
# ----------------------------------------------------------------------------

# Left to itself the placer scattered each entry's 16 flops over up to 56 um
# and the groups of eight out of index order, so that about 1,200 wires crossed
# the middle of the slice against 1,290 horizontal tracks. Each entry is
# therefore a column, in index order from west to east, with its bits from
# south to north. The read trees then run along the rows of their bit, and the
# entry's selects run up its column on the vertical layers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set row_list [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
}]]
set row_count [llength $row_list]

proc column_x {entry} {
    lassign $::storage_span first last
    set x [expr {[$::core xMin] + ($first + $entry * ($last - $first) / ($::entries - 1.0)) * $::dbu}]
    expr {[$::core xMin] + round(($x - [$::core xMin]) / double($::site_width)) * $::site_width}
}

# Fixed cells already in a row (taps), as x intervals
proc row_taken {row} {
    set taken {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        if {[$box yMin] == [[$row getBBox] yMin]} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    return $taken
}

set storage {}
foreach inst [$block getInsts] {
    if {[regexp {^u_storage\.entry\\\[(\d+)\\\]\.half\\\[(\d+)\\\]\.stored\\\[(\d+)\\\]} \
            [$inst getName] -> entry half bit]} {
        lappend storage [list $entry [expr {$half * 8 + $bit}] $inst]
    }
}
set entries [expr {[tcl::mathfunc::max {*}[lmap item $storage {lindex $item 0}]] + 1}]
if {[llength $storage] != $entries * 16} {
    error "global_place: [llength $storage] storage flops for $entries entries"
}

foreach item $storage {
    lassign $item entry bit inst
    set row [lindex $row_list [expr {round(($bit + 0.5) * $row_count / 16.0 - 0.5)}] 1]
    if {![info exists taken($row)]} {
        set taken($row) [row_taken $row]
    }
    set width [[$inst getMaster] getWidth]
    set x [column_x $entry]
    foreach interval [lsort -integer -index 0 $taken($row)] {
        lassign $interval low high
        if {$x < $high && $x + $width > $low} {
            set x $high
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend taken($row) [list $x [expr {$x + $width}]]
}
puts "global_place: [llength $storage] storage flops in $entries columns"

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------

global_placement -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding \
    -timing_driven -routability_driven

# The columns stay where they are unless legalization must move them.
foreach item $storage {
    [lindex $item 2] setPlacementStatus PLACED
}

estimate_parasitics -placement
report_design_area
report_tns
report_wns

# New buffers join the supply nets.
global_connect

save_stage 3_1_global_place
