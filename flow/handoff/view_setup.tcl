# ============================================================================
# view_setup.tcl    libraries and constraints of one corner for the top's views
# ============================================================================

# handoff_read_kit CORNER: the kit's Liberty of that corner only. With
# several corners loaded, the fast view takes the slow clock-to-output, so
# each corner is read in a session of its own. sta has no suppress_message,
# so the kit's list of suppressions is read under openroad only.
proc handoff_read_kit {corner} {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  set kit    $::env(FLOW_HOME)/platforms/asap7
  if {[llength [info commands suppress_message]]} {
    source $kit/liberty_suppressions.tcl
  }
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavor {L R SL} {
    dict for {group release} $releases {
      read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${suffix}_nldm_$release.lib*]
    }
  }
}

# handoff_read_constraints SDC: the top's SDC as the views take it. It names
# a driving cell for every input, which a model would count into every arc,
# so set_driving_cell does nothing while it is read; the clocks' source
# latency is zero. The scan paths stay timed, as in the slice's views.
proc handoff_read_constraints {sdc} {
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {}
  set ::clock_tree_built 1
  set ::scan_en_free     1
  read_sdc $sdc
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
  set_clock_latency -source 0 [all_clocks]
}
