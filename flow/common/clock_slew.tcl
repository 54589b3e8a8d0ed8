# ============================================================================
# clock_slew.tcl    clock buffers sized up where their loads' slew is high
# ============================================================================

# repair_clock_slew BOUND MASTERS: every buffer of MASTERS (weakest first)
# that drives a clock net moves up one size while a load of its net has a
# slew over BOUND (ps, the worst corner loaded), for up to three rounds.
# Sign-off bounds the clock slew at 60 ps at the typical corner; at the slow
# corner the same pins read about 1.23 times that (slice run 10: 79.7 ps at
# SS against 64.8 ps at TT on one leaf of the checkpoint's gated tree), so
# the caller gives the bound at the slow corner. The stage's detailed
# placement legalises the wider cells afterwards.
proc repair_clock_slew {bound masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    for {set round 1} {$round <= 3} {incr round} {
        set resized 0
        foreach inst [$block getInsts] {
            set index [lsearch -exact $masters [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $masters] - 1} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set pin [sta::find_pin $name]
                if {$pin eq "NULL" || $pin eq ""} {
                    error "clock slew: no timing pin $name"
                }
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= $bound} continue
            set master [$db findMaster [lindex $masters [expr {$index + 1}]]]
            $inst swapMaster $master
            puts [format "clock slew: %s %.1f ps at its loads, now %s" \
                [$inst getName] $worst [$master getName]]
            incr resized
        }
        puts "clock slew: round $round, $resized buffers sized up"
        if {$resized == 0} break
        estimate_parasitics -placement
    }
}
