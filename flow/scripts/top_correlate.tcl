# Endpoint slacks of the routed top on sign-off's extraction against the
# global-route estimate of the same endpoints
#
#   CORRELATE_STAGE=routed: 6_0_eco.odb of RESULTS_DIR (the routed top before
#     its ECO) with sign-off's SPEF in CORRELATE_SPEF_DIR, writes the worst
#     endpoints to CORRELATE_OUT
#   CORRELATE_STAGE=grt: 5_1_grt.odb on the router's estimate, the same endpoints
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CORRELATE_STAGE)
set table $::env(CORRELATE_OUT)

if {$stage eq "routed"} {
  load_design 6_0_eco.odb 6_0_eco.sdc
  set_propagated_clock [all_clocks]

  # Sign-off's names, rewritten as the ECO does (top_eco.tcl)
  foreach {corner file} {slow SS fast FF} {
    set spef $::env(CORRELATE_OUT).$file.spef
    exec sed -E -e {s#^\*DIVIDER \|#*DIVIDER /#} \
      -e {/^\*NAME_MAP/,/^\*D_NET/ { /^\*[0-9]+ u_[A-Za-z0-9_]+\//! { /^\*[0-9]+ / { s#\\/#/#g; s#/#\\/#g } } }} \
      $::env(CORRELATE_SPEF_DIR)/$file.spef > $spef
    read_spef -corner $corner $spef
  }
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]

  # Trial of a capacitance scale on the platform's layer figures
  # (CORRELATE_CAP_SCALE, 1 leaves them as they are)
  set scale [expr {[info exists ::env(CORRELATE_CAP_SCALE)] ? $::env(CORRELATE_CAP_SCALE) : 1.0}]
  foreach {layer ohms farads} {
    M2 4.62311E-02 1.84542E-01  M3 3.63251E-02 1.53955E-01  M4 2.03083E-02 1.89434E-01
    M5 1.93005E-02 1.71593E-01  M6 1.18619E-02 1.76146E-01  M7 1.25311E-02 1.47030E-01
  } {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  puts "correlate: layer capacitance scaled by $scale"
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Worst endpoints per check
proc endpoint_slacks {min_max count} {
  set result {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend result [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $result
}

if {$stage eq "routed"} {
  set stream [open $table w]
  foreach min_max {max min} {
    foreach {pin slack} [endpoint_slacks $min_max 40] {
      puts $stream [format "%s %s %.1f" $min_max $pin $slack]
    }
  }
  close $stream
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
} else {
  set stream [open $table]
  set out [open $table.grt$scale w]
  while {[gets $stream line] >= 0} {
    lassign $line min_max pin routed
    set slack [get_property [get_pins $pin] [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    puts $out [format "%s %s %.1f %.1f" $min_max $pin $routed $slack]
  }
  close $stream
  close $out
  foreach line [split [string trim [exec cat $table]] \n] {
    lassign $line min_max pin
    if {$min_max eq "max"} {
      report_checks -path_delay max -to [get_pins $pin] -fields {slew cap fanout} -digits 1
      break
    }
  }
}
