# ============================================================================
# study_common.tcl    path and net reports for the slice path study
# ============================================================================

# SLICE_PATH_OUT names the folder of the reports
set out [expr {[info exists ::env(SLICE_PATH_OUT)] ? $::env(SLICE_PATH_OUT) : "build/analysis/slice_path"}]
file mkdir $out
set endpoint_pattern {u_checkpoint.thread\[0\].stage3_data\[0\]*}

proc endpoint_pin {} {
    set found {}
    foreach inst [get_cells -hierarchical *stage3_data*] {
        set name [string map {\\ {}} [get_full_name $inst]]
        if {[string match {u_checkpoint.thread?0?.stage3_data?0?$*} $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "study: [llength $found] cells match the endpoint"
    }
    return [get_pins -of_objects $found -filter "lib_pin_name == D"]
}

# Nets of the worst max path to the endpoint, from driver to load
proc path_nets {pin} {
    set nets {}
    set path_end [find_timing_paths -to $pin -path_delay max -scenes slow]
    foreach path_pin [lreverse [[$path_end path] pins]] {
        set net [get_nets -quiet -of_objects $path_pin]
        if {$net ne "" && $net ne "NULL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    return $nets
}

# Routed length per layer and via count per cut layer of one net's dbWire
proc wire_layers {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "no wire"
    }
    set iter [odb::dbWirePathItr]
    $iter begin $wire
    set path [odb::dbWirePath]
    set shape_of_path [odb::dbWirePathShape]
    while {[$iter getNextPath $path]} {
        while {[$iter getNextShape $shape_of_path]} {
            set shape [odb::dbWirePathShape_shape_get $shape_of_path]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set name [[[$shape getVia] getBottomLayer] getName]
                } else {
                    set name [[$via getBottomLayer] getName]
                }
                dict incr lengths "via_from_$name"
            } else {
                set layer [[$shape getTechLayer] getName]
                set dx [$shape getDX]
                set dy [$shape getDY]
                set long [expr {max($dx, $dy) - min($dx, $dy)}]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $long}]
            }
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set result {}
    foreach key [lsort [dict keys $lengths]] {
        if {[string match via_* $key]} {
            lappend result "$key=[dict get $lengths $key]"
        } else {
            lappend result [format "%s=%.2fum" $key [expr {double([dict get $lengths $key]) / $dbu}]]
        }
    }
    return [join $result " "]
}

# Global route guides per layer, as the bounding length of each guide box
proc guide_layers {net} {
    set lengths [dict create]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set long [expr {max([$box dx], [$box dy])}]
        if {![dict exists $lengths $layer]} {
            dict set lengths $layer 0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $long}]
    }
    set result {}
    foreach key [lsort [dict keys $lengths]] {
        lappend result [format "%s=%.2fum" $key [expr {double([dict get $lengths $key]) / $dbu}]]
    }
    return "[llength [$net getGuides]] guides: [join $result { }]"
}

proc study_report {tag} {
    set pin [endpoint_pin]
    set report $::out/${tag}_path.rpt
    puts "study $tag: endpoint [get_full_name $pin]"
    tee -file $report -quiet [list report_checks -to $pin -path_delay max -scenes slow \
        -fields {slew cap input_pin net fanout} -digits 1]
    tee -file $report -append -quiet [list report_checks -to $pin -path_delay max -scenes slow \
        -format full_clock_expanded -fields {slew cap input_pin net fanout} -digits 1]
    set nets [path_nets $pin]
    set handle [open $::out/${tag}_nets.txt w]
    set block [ord::get_db_block]
    foreach sta_net $nets {
        set net [sta::sta_to_db_net $sta_net]
        puts $handle "net [get_full_name $sta_net] (odb [$net getName], [$net getSigType])"
        puts $handle "  dbWire: [wire_layers $net]"
        puts $handle "  guides: [guide_layers $net]"
        set box [$net getTermBBox]
        puts $handle [format "  pin bbox %.2f x %.2f um" \
            [expr {double([$box dx]) / [$block getDbUnitsPerMicron]}] \
            [expr {double([$box dy]) / [$block getDbUnitsPerMicron]}]]
    }
    close $handle
    foreach name $nets {
        tee -file $::out/${tag}_nets.txt -append -quiet [list report_net -scene slow -digits 2 \
            [string map {[ \\[ ] \\]} [get_full_name $name]]]
    }
    set handle [open $::out/${tag}_netlist.txt w]
    foreach net $nets {
        puts $handle [get_full_name $net]
    }
    close $handle
    return $nets
}
