# power_breakdown.tcl: each leaf instance's power at sign-off's power set-up,
# with the capacitance and toggle rate of the net it drives and, for a buffer
# or inverter, the driver at the root of its buffer tree.
#
# Run from a sign-off run's power folder (build/signoff/LEVEL/power), which
# holds sign-off's power.tcl (its libraries, database, parasitics, activity):
#   openroad -no_splash -no_init -threads 1 -exit \
#     $ROOT/scripts/analysis/power_breakdown.tcl   (writes breakdown.tsv there)
# scripts/analysis/power_classes.py reads breakdown.tsv into the class table
# of the run records.
fconfigure stdout -buffersize 1000000
namespace eval ::so {}
# Take the set-up lines (set ::so::...) of sign-off's own script, and nothing else.
set f [open power.tcl]
foreach line [split [read $f] \n] {
    if {[string match {set ::so::*} $line]} { eval $line }
}
close $f
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source ports.sdc
source $::so::annotate

set scene [sta::cmd_scene]
proc is_buffer {inst} {
    set cell [get_property $inst ref_name]
    return [regexp {^(BUF|INV|HB)} $cell]
}
# The driver at the root of a buffer tree: walk up through buffers and inverters.
proc root_driver {inst} {
    set seen 0
    while {[is_buffer $inst] && $seen < 64} {
        incr seen
        set in [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
        set net [get_nets -quiet -of_objects $in]
        if {$net eq ""} { return "-" }
        set drv [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$drv eq ""} {
            set p [get_ports -quiet -of_objects $net]
            if {$p ne ""} { return "port:[get_full_name $p]" }
            return "-"
        }
        set inst [[lindex $drv 0] instance]
    }
    set out [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    if {$out eq ""} { return "inst:[get_full_name $inst]" }
    set net [get_nets -quiet -of_objects $out]
    return "net:[get_full_name $net]"
}

set t [open breakdown.tsv w]
puts $t "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tout_net\tdensity\twire_pf\tpin_pf\tfanout\troot"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set pw [sta::instance_power $inst $scene]
    set outs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set netname "-"; set dens 0; set wc 0; set pc 0; set fo 0
    if {$outs ne ""} {
        set o [lindex $outs 0]
        set net [$o net]
        if {$net ne "NULL"} {
            set netname [get_full_name $net]
            set dens [lindex [get_property $o activity] 0]
            set wc [$net wire_capacitance $scene max]
            set pc [$net pin_capacitance $scene max]
            set fo [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
    }
    set root "-"
    if {[is_buffer $inst]} { set root [root_driver $inst] }
    puts $t [join [list [get_full_name $inst] $cell {*}$pw $netname $dens $wc $pc $fo $root] \t]
}
close $t
puts "BREAKDOWN WRITTEN"
