# ============================================================================
# net_names.tcl    net renaming shared by both levels' final stages
# ============================================================================

# The clock tree scripts name each buffer's output net after the buffer, and
# Verilog allows no wire and instance of one name, so those nets are renamed.
proc rename_clashing_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    return $renamed
}
