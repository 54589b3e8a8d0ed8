# ============================================================================
# final.tcl    final stage procedures shared by both levels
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

# Masters with no logic (taps, fillers, end caps), which the netlist leaves out
proc physical_masters {} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
                lappend physical [$master getName]
            }
        }
    }
    return $physical
}
