# ============================================================================
# flat_timing.tcl    flat setup and hold across both levels, one corner
# ============================================================================

set corner $::env(CHECKS_CORNER)
set mode   $::env(CHECKS_MODE)
set report $::env(CHECKS_REPORT)

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------

foreach lib $::env(CHECKS_LIBERTY) {
    read_liberty $lib
}
foreach netlist $::env(CHECKS_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECKS_TOP_MODULE)

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------

# The top's parasitics stop at the partition pins, and each partition's
# copy is read under its instance.
if {$::env(CHECKS_TOP_SPEF) ne ""} {
    read_spef $::env(CHECKS_TOP_SPEF)
}
set partitions [get_cells -filter "ref_name == $::env(CHECKS_PARTITION)"]
if {$::env(CHECKS_PARTITION_SPEF) ne ""} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(CHECKS_PARTITION_SPEF)
    }
}

# ----------------------------------------------------------------------------
# constraints and slack
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)

file delete $report
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    puts [format "FLAT %s %.1f %.1f %d %d" $check $worst $total $failing [llength $partitions]]
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded >> $report
}
puts "FLAT END"
