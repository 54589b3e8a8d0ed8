# ============================================================================
# scan_flops.tcl    scan flop replacement shared by both levels
# ============================================================================

# DFFHQNx<n> and SDFHx<n> share the inverted output, but the scan flop has two
# more pins, which swapMaster refuses. Each flop is created anew under its own
# name with clock, data and output moved across. SE takes the test enable, and
# SI the flop's own output, which holds it in shift until the chains are
# stitched after global placement.
proc replace_scan_flops {block enable} {
    set db [ord::get_db]
    set replaced 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_$flavor]
        if {$scan_master eq "NULL"} {
            error "no SDFHx${drive}_$flavor for $name"
        }

        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        if {[dict get $nets QN] eq "NULL"} {
            error "$name drives nothing"
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect [dict get $nets QN]
        incr replaced
    }

    # Any flop left unreplaced would stay outside every chain.
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match SDF* [$master getName]] \
                && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            lappend plain "[$inst getName] ([$master getName])"
        }
    }
    if {[llength $plain]} {
        error "flops without a scan twin: [join $plain {, }]"
    }
    return $replaced
}
