# ============================================================================
# pdn_m5.tcl    supply shapes on M4/M5 near the path's long nets
# ============================================================================

source [file dirname [info script]]/study_common.tcl
read_db build/rf_slice/5_2_detail_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $out/pdn_m5.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set x0 [expr {double([$box xMin]) / $dbu}]
            set x1 [expr {double([$box xMax]) / $dbu}]
            set y0 [expr {double([$box yMin]) / $dbu}]
            set y1 [expr {double([$box yMax]) / $dbu}]
            if {$x1 < 60 || $x0 > 155 || $y1 < 9 || $y0 > 16} continue
            if {[$box isVia]} {
                if {[$box getTechVia] ne "NULL"} {
                    set layer "via [[$box getTechVia] getName]"
                } else {
                    set layer "via [[$box getBlockVia] getName]"
                }
            } else {
                set layer [[$box getTechLayer] getName]
            }
            puts $handle [format "%s %-30s x %.3f-%.3f y %.3f-%.3f" [$net getName] $layer $x0 $x1 $y0 $y1]
        }
    }
}
close $handle
