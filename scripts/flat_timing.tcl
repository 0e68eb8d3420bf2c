# Flat timing of rxeq with its sixteen tiles in OpenSTA, one mode and corner a session

set root [file normalize [file dirname [info script]]/..]
set mode $::env(RXEQ_MODE)
set corner $::env(RXEQ_CORNER)
set out $::env(RXEQ_OUT)
set top_netlist $::env(RXEQ_TOP_NETLIST)
set tile_netlist $::env(RXEQ_TILE_NETLIST)
set top_spef $::env(RXEQ_TOP_SPEF)
set tile_spef $::env(RXEQ_TILE_SPEF)
set lanes 16
file mkdir $out

proc fail {message} {
  puts "flat $::mode $::corner: FAIL, $message"
  exit 1
}

proc ps {value} {
  if {abs($value) > 1e20} {
    return "none"
  }
  return [format %.1f $value]
}

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Liberty of every Vt flavour in the netlists
set flavours {}
foreach file [list $top_netlist $tile_netlist] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\s} $text] {
    dict set flavours $suffix 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_names {R RVT L LVT SL SLVT}
file mkdir $out/liberty
suppress_msg 1212
foreach suffix [dict keys $flavours] {
  set vt [dict get $vt_names $suffix]
  foreach part [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    if {[catch {read_liberty $lib_dir/asap7sc7p5t_$part} message]} {
      fail "Liberty: $message"
    }
  }

  # The ICG's falling arc from CLK has the condition ENA or SE. Once case
  # analysis makes it true, OpenSTA drops the rising arc that has none, so a
  # gate held open in shift passes no rising edge and its registers go
  # untimed. The copy read here has that condition removed.
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {[catch {open $lib_dir/$name} stream]} {
    fail "Liberty: $stream"
  }
  set text [read $stream]
  close $stream
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {[regsub -all $pattern $text {\1} text] == 0} {
    fail "Liberty: no conditional ICG arc in $name"
  }
  set stream [open $out/liberty/$name w]
  puts -nonewline $stream $text
  close $stream
  if {[catch {read_liberty $out/liberty/$name} message]} {
    fail "Liberty: $message"
  }
}
unset text

# Netlists
if {[catch {
  read_verilog $top_netlist
  read_verilog $tile_netlist
  link_design rxeq
} message]} {
  fail "link: $message"
}
set_operating_conditions -analysis_type on_chip_variation

# Every cell with a timing view, the physical-only ones aside
set unlinked {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  if {[$instance liberty_cell] eq "NULL"} {
    set cell_name [get_name [$instance cell]]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell_name]} {
      lappend unlinked "[get_full_name $instance] ($cell_name)"
    }
  }
}
$instances finish
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells without Liberty, [lindex $unlinked 0] first"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tile [get_cells -quiet u_tile_$lane]
  if {$tile eq "" || ![get_property $tile is_hierarchical]} {
    fail "u_tile_$lane is not linked to the tile netlist"
  }
}

# Parasitics: the top, then each tile under its instance. A name that the
# netlist lacks means a SPEF of another layout.
sta::redirect_string_begin
set failed [catch {
  read_spef $top_spef
  for {set lane 0} {$lane < $lanes} {incr lane} {
    read_spef -path u_tile_$lane $tile_spef
  }
} message]
set spef_log [sta::redirect_string_end]
if {$failed} {
  fail "SPEF: $message"
}
set lost [regexp -all {not found} $spef_log]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set spef_report [open $out/parasitics.txt w]
puts $spef_report $spef_log
puts $spef_report $annotation
close $spef_report

# A driver that nothing loads needs no parasitics (the tree's dummy loads).
# The dummy loads' outputs are open, and OpenSTA gives a pin without a net
# as the handle NULL. Passed on to get_pins -of_objects, that word is looked
# up as a name and warns once per driver, so it is tested here instead.
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    incr lost
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
if {$lost || $unannotated} {
  fail "parasitics: $lost names not found, $unannotated loaded nets not annotated (parasitics.txt)"
}

# Constraints of the mode, read from the project root as sign-off does
set ideal [expr {[info exists ::env(RXEQ_IDEAL)] && $::env(RXEQ_IDEAL)}]
if {!$ideal} {
  set ::clock_tree_built 1
}
cd $root
set constraints [list constraints/rxeq_$mode.sdc constraints/rxeq.sdc]
if {[info exists ::env(RXEQ_EXTRA_SDC)] && $::env(RXEQ_EXTRA_SDC) ne ""} {
  lappend constraints $::env(RXEQ_EXTRA_SDC)
}

# A name that matches nothing only warns, and the command then drops the
# constraint or applies it to fewer objects. The SDC's messages are caught to
# fail on such a warning, and are written to the log after.
sta::redirect_string_begin
set failed [catch {
  foreach file $constraints {
    source $file
  }
} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  fail "$file: $message"
}
set missing [regexp -all -inline -line {^Warning \d+: .*(?:not found|no valid objects).*$} $sdc_log]
if {[llength $missing]} {
  fail "constraints: [llength $missing] warnings of objects not found, first \"[lindex $missing 0]\""
}
if {!$ideal} {
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
}

write_sdc -no_timestamp $out/constraints.sdc

# Whole design
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pin} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pin} -digits 1 > $out/hold.txt
check_setup -verbose > $out/check_setup.txt

# Paths across the tile boundary, the clock pin aside
set inward {}
set outward {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach pin [get_pins u_tile_$lane/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk_dsp"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inward $pin
    } else {
      lappend outward $pin
    }
  }
}
set boundary {}
foreach {label pins} [list inward $inward outward $outward] {
  foreach side {max min} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1]
    set worst 1e30
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    dict set boundary $label $side $worst
    sta::redirect_file_begin $out/boundary_${label}_$side.txt
    sta::report_path_ends $paths
    sta::redirect_file_end
  }
}

# North ports, each against the delay that the SDC gives it
set port_report [open $out/north_ports.txt w]
puts $port_report [format "%-16s %-6s %10s %10s" port dir setup_ps hold_ps]
set north {}
foreach pattern {adc_data* dec_data* pi_code*} {
  set group [string trimright $pattern *]
  dict set north $group {max 1e30 min 1e30 count 0 worst_max "" worst_min ""}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend slacks [ps $slack]
      if {$slack < [dict get $north $group $side]} {
        dict set north $group $side $slack
        dict set north $group worst_$side $name
      }
    }
    dict set north $group count [expr {[dict get $north $group count] + 1}]
    puts $port_report [format "%-16s %-6s %10s %10s" $name [get_property $port direction] {*}$slacks]
  }
}
close $port_report

# Worst path of each group, setup and hold
set port_paths $out/north_port_paths.txt
file delete $port_paths
foreach {pattern option} {adc_data* -from dec_data* -to pi_code* -to} {
  foreach delay {max min} {
    report_checks $option [get_ports $pattern] -path_delay $delay -fields {slew cap input_pin} -digits 1 >> $port_paths
  }
}

# Clock arrival of three register groups, for balancing the tree. Fanout and
# fanin trace every arc, so that case analysis on scan_en cannot change the
# groups between modes.
set clock_pins {}
foreach pin [all_registers -edge_triggered -rise_clock clk_dsp -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set arrival_groups {"top flops" {} "tile inputs" {} "tile outputs" {}}
dict for {name pin} $clock_pins {
  if {![string match u_tile_* $name]} {
    dict lappend arrival_groups "top flops" $pin
  }
}
foreach {group pins} [list \
  "tile inputs" [get_fanout -from [get_ports adc_data*] -flat -endpoints_only -trace_arcs all] \
  "tile outputs" [get_fanin -to [get_ports {dec_data* pi_code*}] -flat -startpoints_only -trace_arcs all]] {
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[string match u_tile_* $name] && [dict exists $clock_pins $name]} {
      dict lappend arrival_groups $group [dict get $clock_pins $name]
    }
  }
}
set arrival_rules {
  "top flops" "rising-edge clk_dsp flops outside the tiles"
  "tile inputs" "tile flops with a data pin in the fanout of adc_data"
  "tile outputs" "tile flops in the fanin of dec_data and pi_code"
}
set arrival_table [list "clk_dsp arrival at $corner, mean over the clock pins of each group" \
  [format "%-12s %6s %9s %9s  %s" group flops "max (ps)" "min (ps)" "found as"]]
dict for {group rule} $arrival_rules {
  set pins [lsort -unique [dict get $arrival_groups $group]]
  if {![llength $pins]} {
    fail "clock arrival: no registers in $group ($rule)"
  }
  set means {}
  foreach side {max min} {
    set total 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        fail "clock arrival: none at [get_full_name $pin]"
      }
      set total [expr {$total + $arrival}]
    }
    lappend means [format %.1f [expr {$total / [llength $pins]}]]
  }
  lappend arrival_table [format "%-12s %6d %9s %9s  %s" $group [llength $pins] {*}$means $rule]
}
puts [join $arrival_table \n]

# Summary
set ports_setup [tcl::mathfunc::min {*}[lmap group [dict keys $north] {dict get $north $group max}]]
set ports_hold [tcl::mathfunc::min {*}[lmap group [dict keys $north] {dict get $north $group min}]]
set port_count [tcl::mathop::+ {*}[lmap group [dict keys $north] {dict get $north $group count}]]
set crossing_setup [expr {min([dict get $boundary inward max], [dict get $boundary outward max])}]
set crossing_hold [expr {min([dict get $boundary inward min], [dict get $boundary outward min])}]
set summary [open $out/summary.txt w]
foreach group [dict keys $north] {
  puts $summary [format "%-9s %4d ports  setup %8s ps at %-16s hold %8s ps at %s" $group \
    [dict get $north $group count] [ps [dict get $north $group max]] [dict get $north $group worst_max] \
    [ps [dict get $north $group min]] [dict get $north $group worst_min]]
}
foreach label {inward outward} {
  puts $summary [format "%-9s boundary   setup %8s ps  hold %8s ps" $label \
    [ps [dict get $boundary $label max]] [ps [dict get $boundary $label min]]]
}
puts $summary ""
puts $summary [join $arrival_table \n]
close $summary

set verdict PASS
if {$setup < 0 || $hold < 0 || $ports_setup < 0 || $ports_hold < 0} {
  set verdict FAIL
}
puts [format "flat %s %s: %s, setup %s ps (TNS %s), hold %s ps (TNS %s), boundary %s / %s ps, %d north ports %s / %s ps" \
  $mode $corner $verdict [ps $setup] [ps $setup_tns] [ps $hold] [ps $hold_tns] \
  [ps $crossing_setup] [ps $crossing_hold] $port_count [ps $ports_setup] [ps $ports_hold]]
exit [expr {$verdict ne "PASS"}]
