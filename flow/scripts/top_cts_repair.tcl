# Timing repair on the built tree, at SS and FF

# Port delays now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(RXEQ_SDC)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Gated branch to the local trees' latency
#
# The gate hangs on the trunk root (top_clock_trunk.tcl), so its flops come
# early. Buffers go in ahead of its CLK pin, one at a time, until the mean SS
# arrival of its flops reaches that of the local trees' sinks, which stand in
# for the tile registers.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$iterm getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set local_sinks {}
foreach net [$block getNets] {
  if {[string match clk_dsp_local_*_out [$net getName]]} {
    lappend local_sinks {*}[clock_sinks $net]
  }
}
set target [mean_arrival $local_sinks]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [clock_sinks [[$gate findITerm GCLK] getNet]]
  set arrival [mean_arrival $gated]
  set step 0.0
  set count 0
  while {$arrival + $step / 2 < $target && $count < 24} {
    set clock [$gate findITerm CLK]
    set name [string map {/ _} [$gate getName]]_delay_$count
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$clock getNet]
    $clock disconnect
    $clock connect $output
    [$buffer findITerm Y] connect $output
    incr count
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $gated]
    set step [expr {$arrival - $previous}]
  }
  puts [format "gated branch: %s, %d sinks, %d delay buffers, mean arrival %.1f ps against %.1f ps on %d local sinks" \
    [$gate getName] [llength $gated] $count $arrival $target [llength $local_sinks]]
}

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Supply pins of the repair buffers
global_connect
