# ============================================================================
# common.tcl    database loading and saving for rf_slice stages
# ============================================================================

set build $::env(RF_SLICE_BUILD)
source flow/rf_slice/settings.tcl
source $build/platform.tcl

proc read_libraries {} {
    source $::platform(PLATFORM_TCL)
    foreach lib $::platform(LIB_FILES) {
        read_liberty $lib
    }
}

# Liberty of each named corner (slow, typical, fast), one set each. The
# arrays have a typical view only, which serves every corner.
proc read_corner_libraries {corners} {
    source $::platform(PLATFORM_TCL)
    define_corners {*}$corners
    foreach corner $corners {
        set key [dict get {slow WC typical TC fast BC} $corner]_NLDM_LIB_FILES
        foreach lib [concat $::platform($key) $::platform(ADDITIONAL_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
}

# The flow times the shift paths with the functional ones, so that they get
# hold repair (see the test enable in the SDC).
proc read_constraints {} {
    set ::scan_en_free 1
    set ::input_transition_budget 1
    read_sdc $::sdc_file
}

# After the tree, the constraints are read again once parasitics exist, so
# that the port budgets count from the mean clock arrival at the registers.
proc read_constraints_on_tree {parasitics} {
    estimate_parasitics $parasitics
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics $parasitics
}

proc load_stage {name {corners {}}} {
    set ::corners $corners
    if {[llength $corners]} {
        read_corner_libraries $corners
    } else {
        read_libraries
    }
    read_db $::build/$name.odb
    read_constraints
    source $::platform(SET_RC_TCL)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db $::build/$name.odb.tmp
    file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

# Worst slack and total negative slack per corner in ps, on the terminal and
# at the head of the report, then the worst paths and electrical misses
proc report_corner_slack {report} {
    set handle [open $report w]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set line [format "slack %-7s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps  tns %9.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
        puts $line
        puts $handle $line
    }
    close $handle
    foreach corner $::corners {
        foreach delay {max min} {
            tee -file $report -append -quiet [list report_checks -scenes $corner -path_delay $delay \
                -group_path_count 3 -fields {slew cap fanout} -digits 1]
        }
    }
    tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -file $report -append -quiet {report_clock_skew}
    tee -file $report -append -quiet {report_design_area}
}
