# ============================================================================
# setup.tcl    libraries, parasitics and constraints of the top level
# ============================================================================

set build    $::env(MOUNDEL_RF_BUILD)
set platform $::env(MOUNDEL_RF_PLATFORM)
set flavors  {L R SL}

# ----------------------------------------------------------------------------
# physical views
# ----------------------------------------------------------------------------

# A stage that starts from a database finds its views there.
proc read_physical_views {} {
  global platform flavors
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $::env(MOUNDEL_RF_SLICE_LEF)
}

# ----------------------------------------------------------------------------
# timing views by corner
# ----------------------------------------------------------------------------

# A stage that needs more than the slow corner names them in stage_corners
# before it sources this file. Each corner reads the kit's libraries and the
# slice's view of its own.
if {![info exists stage_corners]} {
  set stage_corners {slow}
}
set corner_suffix(slow) SS
set corner_suffix(fast) FF
set slice_lib(slow)     $::env(MOUNDEL_RF_SLICE_LIB_SLOW)
set slice_lib(fast)     $::env(MOUNDEL_RF_SLICE_LIB_FAST)

source $platform/liberty_suppressions.tcl
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
}
# library releases as the platform takes them
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

foreach corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavor $flavors {
    dict for {group release} $releases {
      read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_$corner_suffix($corner)_nldm_$release.lib*]
    }
  }
  read_liberty {*}$corner_option $slice_lib($corner)
}

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------

proc read_stage {name} {
  global build
  read_db $build/$name.odb
  read_constraints
}

# The flow keeps scan_en switching, so that repair sees the shift paths too.
# Scan flops and clock gates may be sized from here on.
proc read_constraints {} {
  set_dont_use $::env(MOUNDEL_RF_PLACE_DONT_USE)
  set ::scan_en_free 1
  read_sdc $::env(MOUNDEL_RF_SDC)
}

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which the SDC picks on the parasitics loaded when it is
# read. Read before them, as every stage read it up to top run 27, it named
# another register than sign-off does (u_bist.address[0] at 273.2 ps at FF
# in place of u_read.stage3_valid[0] at 261.3 ps), and the flow read hold at
# lk_index[15] 11.9 ps better than sign-off's +3.7 ps. A stage that times on
# its parasitics reads the SDC again once they are in.
proc read_constraints_on_parasitics {} {
  read_constraints
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

# slice outlines in um, {x_low y_low x_high y_high}, south to north
proc slice_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rf_slice"} continue
    set box [$inst getBBox]
    lappend boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $edge
    }]
  }
  return [lsort -real -index 1 $boxes]
}

# ----------------------------------------------------------------------------
# slice halo
# ----------------------------------------------------------------------------

# No rows within the halo: it clears the narrow gaps between slices and keeps
# cells off the slice pins.
set halo_x 1.08
set halo_y 0.6

# ----------------------------------------------------------------------------
# grid plan
# ----------------------------------------------------------------------------

# Bumps sit on a 50 um checkerboard from (25, 25). The M7 strap pairs follow
# the bump pitch from x = 31, over the arrays at the west end of the slices.
set bump_origin   25.0
set bump_pitch    50.0
set m7_origin     31.0
set m7_pitch      50.0

# The load-return lane is 20 um wide, centred in the gap between the two M7
# pairs nearest the die's centre line.
proc lane_bounds {die_width} {
  global m7_origin m7_pitch
  set gap_index [expr {round(($die_width / 2 - $m7_origin - $m7_pitch / 2) / $m7_pitch)}]
  set center    [expr {$m7_origin + $m7_pitch * $gap_index + $m7_pitch / 2}]
  return [list [expr {$center - 10.0}] [expr {$center + 10.0}]]
}

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------

# Timing at the slow corner, cell area by threshold voltage and utilization
# of each region, into reports/NAME.rpt and the log.
proc report_stage {name} {
  global build
  set report $build/reports/$name.rpt
  file delete $report

  report_tns -digits 1 > $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set output [open $report a]
  foreach line [stage_figures] {
    puts $output $line
    puts $line
  }
  close $output
  puts "tns [format %.1f [sta::total_negative_slack_cmd max]] ps,\
    wns [format %.1f [sta::worst_slack_cmd max]] ps"
}

proc stage_figures {} {
  set block [ord::get_db_block]
  set lines {}

  # slice boxes give the regions
  set slices [slice_boxes]
  lassign [lindex $slices 0] left south right
  set north       [lindex $slices end 3]
  set middle_low  [lindex $slices 3 3]
  set middle_high [lindex $slices 4 1]

  # Cell area by region, taps included, and cells by threshold voltage,
  # taps left out.
  set regions {west_column east_strip south_strip middle_channel north_strip}
  foreach region $regions {
    set cell_area($region) 0.0
    set row_area($region) 0.0
  }
  array set flavor_count {L 0 R 0 SL 0}
  set cells 0
  set taps  0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set region [region_of [$inst getBBox] $left $right $south $north $middle_low $middle_high]
    set cell_area($region) [expr {$cell_area($region) + $area}]
    if {[string match CORE_WELLTAP [$master getType]] || [$master isEndCap]} {
      incr taps
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      incr flavor_count($flavor)
    }
    incr cells
    set total [expr {$total + $area}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set region [region_of $box $left $right $south $north $middle_low $middle_high]
    set row_area($region) [expr {$row_area($region) + \
      [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }

  set die [$block getDieArea]
  lappend lines [format "die            %.3f x %.3f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  lappend lines [format "cells          %d, %.1f um2, and %d taps" $cells $total $taps]
  set flavored [expr {max(1, $flavor_count(L) + $flavor_count(R) + $flavor_count(SL))}]
  lappend lines [format "threshold      LVT %d, RVT %d, SLVT %d (SLVT %.1f%%)" \
    $flavor_count(L) $flavor_count(R) $flavor_count(SL) [expr {100.0 * $flavor_count(SL) / $flavored}]]
  foreach region $regions {
    lappend lines [format "%-14s %8.1f um2 of %8.1f um2 rows, utilization %.1f%%" $region \
      $cell_area($region) $row_area($region) \
      [expr {$row_area($region) > 0 ? 100.0 * $cell_area($region) / $row_area($region) : 0}]]
  }
  return $lines
}

# region of a box's centre
proc region_of {box left right south north middle_low middle_high} {
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $left}  { return west_column }
  if {$x > $right} { return east_strip }
  if {$y < $south} { return south_strip }
  if {$y > $north} { return north_strip }
  return middle_channel
}

# ----------------------------------------------------------------------------
# clock balance
# ----------------------------------------------------------------------------

# The slice's mean insertion delay at the slow corner, halfway between its
# earliest and latest register in its timing view
proc slice_insertion {} {
  set text [read [set handle [open $::slice_lib(slow)]]]
  close $handle
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> delay($kind)]} {
      error "no ${kind}_clock_tree_path in $::slice_lib(slow)"
    }
  }
  return [expr {($delay(min) + $delay(max)) / 2}]
}

# Mean clk arrival at the top's registers and at the slices' clock pins, at
# the slow corner
proc clock_means {} {
  set registers {}
  set slices {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [$pin instance] ref_name] eq "rf_slice"} {
      lappend slices $arrival
    } else {
      lappend registers $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}] $registers $slices]
}

# The slices' registers lie one insertion delay behind their clock pins.
# Both levels' port budgets count from the mean arrival at their registers,
# so the tree keeps the two means close.
proc clock_balance {} {
  lassign [clock_means] mean_registers mean_pins registers slices
  set insertion [slice_insertion]
  set lines {}
  lappend lines [format "clk registers  %4d, arrival %.1f to %.1f ps, mean %.1f ps" \
    [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    $mean_registers]
  lappend lines [format "slice pins     %4d, arrival %.1f to %.1f ps, mean %.1f ps, plus %.1f ps inside" \
    [llength $slices] [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices] \
    $mean_pins $insertion]
  lappend lines [format "balance        slices' registers %+.1f ps against the top's" \
    [expr {$mean_pins + $insertion - $mean_registers}]]
  return $lines
}

# ----------------------------------------------------------------------------
# clock tree
# ----------------------------------------------------------------------------

# The slice branch and the register tree are balanced with small buffers,
# to within about half of one's delay.
set balance_buffer      BUFx2_ASAP7_75t_L
# the last buffer of a leaf trim, which drives up to 16 registers: on a
# BUFx2 they saw up to 97 ps of clock slew at SS (a trial of the top on the
# routed slice run 10's views, after the tree)
set balance_driver      BUFx6f_ASAP7_75t_L
set balance_stage_delay 21.0
set balance_tolerance   8.0
set leaf_tolerance    12.0

# Registers east of this x (um) take the branch along the middle channel.
set east_split          220.0
set east_repeater_pitch 60.0

# ----------------------------------------------------------------------------
# timing by corner
# ----------------------------------------------------------------------------

# Worst and total negative slack for setup and hold at each loaded corner,
# into the log and the report, followed by the worst paths.
proc report_stage_timing {report} {
  set lines {}
  foreach scene [sta::scenes] {
    set figures {}
    foreach {check min_max} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $min_max]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
      lappend figures [format "%s WNS %+8.1f TNS %10.1f" $check $worst $total]
    }
    lappend lines [format "corner %-5s %s" $scene [join $figures ",  "]]
  }
  set output [open $report a]
  foreach line $lines {
    puts $line
    puts $output $line
  }
  close $output
  foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1 >> $report
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1 >> $report
    report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $report
  }
}

# ----------------------------------------------------------------------------
# repair margins after the tree
# ----------------------------------------------------------------------------

# Hold is repaired 15 ps past zero, since routing and extraction move it
# (top run 11 ended 0.6 ps short at FF after a repair 10 ps past zero).
set setup_margin        0
set hold_margin         15
set grt_slew_margin     20
set grt_cap_margin      20
# Clock buffers are sized up while a load's slew exceeds this at the slow
# corner, for 60 ps at the typical one (flow/common/clock_slew.tcl).
set clock_slew_bound    60
set clock_slew_buffers  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set hold_buffer_percent 60
set hold_cells          {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
