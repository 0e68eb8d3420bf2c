# Timing repair on the built tree, at SS and FF

# Port delays now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(RXEQ_SDC)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Top flops to the tile registers' latency
#
# Buffers go in one at a time ahead of a branch until the mean SS arrival of
# its flops reaches that of the tile registers: ahead of each local buffer,
# ahead of the clock gate, which hangs on the trunk root
# (top_clock_trunk.tcl) so that its flops come early, and ahead of clk_mgmt's
# tree.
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

proc mean_arrival {pins {property arrival_max_rise}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Target: the tile registers' mean SS arrival, the tile clock pins' arrival
# plus the tile's own mean insertion from its SS view
set clock_file $::env(RXEQ_TILE_VIEWS)/rxeq_tile_clock_SS.txt
if {[catch {open $clock_file} stream]} {
  error "top clock repair: $stream"
}
set line [gets $stream]
close $stream
if {![regexp {^mean_register_arrival_ps ([0-9.]+) } $line -> tile_insertion]} {
  error "top clock repair: no mean arrival in $clock_file"
}
set tile_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend tile_pins [get_pins u_tile_$lane/clk_dsp]
}
set target [expr {[mean_arrival $tile_pins] + $tile_insertion}]
puts [format "tile registers: clock pins at %.1f ps, insertion %.1f ps, target %.1f ps" \
  [mean_arrival $tile_pins] $tile_insertion $target]

# One delay buffer at a time ahead of the given loads, until the mean SS
# arrival of the sinks reaches the target.
proc delay_until {loads sinks target location name} {
  set block [ord::get_db_block]
  set arrival [mean_arrival $sinks]
  set step 0.0
  set count 0
  while {$arrival + $step / 2 < $target && $count < 40} {
    set buffer [odb::dbInst_create $block $::delay_master ${name}_$count]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_${count}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $loads 0] getNet]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm Y] connect $output
    set loads [list [$buffer findITerm A]]
    incr count
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $sinks]
    set step [expr {$arrival - $previous}]
  }
  puts [format "%s: %d sinks, %d delay buffers, mean arrival %.1f ps (early %.1f ps) against %.1f ps" \
    $name [llength $sinks] $count $arrival [mean_arrival $sinks arrival_min_rise] $target]
}

# Local trees to the target, each behind its own chain ahead of the local
# buffer. The chain is cells, as the tile's tree is, so that both scale alike
# from SS to FF.
foreach net [$block getNets] {
  if {![regexp {^clk_dsp_local_(\d+)_out$} [$net getName] -> index]} continue
  set local [$block findInst clk_dsp_local_$index]
  delay_until [list [$local findITerm A]] [clock_sinks $net] $target [$local getLocation] \
    clk_dsp_local_${index}_delay
}

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [clock_sinks [[$gate findITerm GCLK] getNet]]
  delay_until [list [$gate findITerm CLK]] $gated $target [$gate getLocation] \
    [string map {/ _} [$gate getName]]_delay
}

# clk_mgmt to the same latency
#
# Both clocks run together in shift mode, and the bridge's held fields feed
# clk_dsp flops whose D pins keep a hold check with scan_en high. With its own
# short tree clk_mgmt came about 300 ps ahead of clk_dsp there, so its root
# gets the delay instead of every crossing bit.
set mgmt_net [[$block findBTerm clk_mgmt] getNet]
set mgmt_loads [$mgmt_net getITerms]
set mgmt_sinks [clock_sinks $mgmt_net]
set mgmt_pin [lindex [[$block findBTerm clk_mgmt] getBPins] 0]
set mgmt_box [$mgmt_pin getBBox]
delay_until $mgmt_loads $mgmt_sinks $target [list [$mgmt_box xMin] [expr {[$mgmt_box yMax] + [ord::microns_to_dbu 2.0]}]] \
  clk_mgmt_delay

repair_timing_helper -setup
repair_timing_helper -hold

# Shift mode: scan_en high, both clocks at 100 MHz and timed together
set_case_analysis 1 [get_ports scan_en]
set ::rxeq_mode shift
read_sdc $::env(RXEQ_SDC)
foreach {from to} {clk_mgmt clk_dsp clk_dsp clk_mgmt} {
  unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
report_worst_slack -min -digits 1
repair_timing_helper -hold

# Back to the flow's functional constraints, scan_en free
unset_case_analysis [get_ports scan_en]
set ::rxeq_mode func
read_sdc $::env(RXEQ_SDC)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Supply pins of the repair buffers
global_connect
