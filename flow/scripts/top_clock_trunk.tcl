# clk_dsp trunk: a placed binary tree from the south pin to the tile clock pins
#
# Each node sits at the midpoint of the tile pins below it, so every root to
# tile path has the same wire length. A branch longer than two tile pitches
# gets repeaters at equal spacing. A tap drives two tile pins and a chain of
# two local buffers, and the top's own DSP sinks move to the nearest local
# net, on which the tree builder grows their tree. The chain and that tree
# stand in for the tiles' own insertion delay, and top_cts_repair.tcl
# lengthens the chain until they match the tile's view.

# Hooks are sourced inside a proc, so the trunk's shared state is global
global trunk_master taps buffer_count net_count longest_branch tap_y trunk_y row_height

set block [ord::get_db_block]

# The fences go once the strip is placed. The flow legalizes the tree's
# buffers before any hook can add them to a group, and the detailed placer
# keeps every cell outside a group out of its region, exclusive or not
# (DPL-0036).
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set lanes 16

proc trunk_error {message} {
  error "clock trunk: $message"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    trunk_error "net $name already exists"
  }
  $net setSigType CLOCK
  return $net
}

# Buffer centred on x in the row nearest y
proc place_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master $::trunk_master
  set inst [odb::dbInst_create $block $master $name]
  set best ""
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$best eq "" || abs($row_y - $y) < abs([[$best getBBox] yMin] - $y)} {
      set best $row
    }
  }
  set site [[$best getSite] getWidth]
  set left [expr {$site * round(($x - [$master getWidth] / 2.0) / $site)}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [[$best getBBox] yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [new_net ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# Tile clock pins, west to east
set core [$block getCoreArea]
set strip_top 0
foreach row [$block getRows] {
  if {[string match band_* [$row getName]]} continue
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set tap_y [expr {$strip_top - 2 * $row_height}]
set trunk_y [expr {([$core yMin] + $strip_top) / 2}]

set pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tile [$block findInst u_tile_$lane]
  if {$tile eq "NULL"} {
    trunk_error "no instance u_tile_$lane"
  }
  set iterm [$tile findITerm clk_dsp]
  set box [$iterm getBBox]
  lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pitch [expr {[lindex $pins 1 1] - [lindex $pins 0 1]}]
set longest_branch [expr {2 * $pitch + 1000}]

# Trunk, built from the leaves up. Each call returns the input net of the
# node over the given tile pins and its x.
set taps {}
set buffer_count 0
set net_count 0
proc node {pins level} {
  global taps buffer_count longest_branch tap_y trunk_y
  set x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]
  set input [new_net clk_dsp_trunk_[incr ::net_count]]
  if {[llength $pins] == 2} {
    set index [llength $taps]
    set tap [place_buffer clk_dsp_tap_$index $x $tap_y $input]
    foreach pin $pins {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $tap
    }
    set delay [place_buffer clk_dsp_delay_$index $x [expr {$tap_y - $::row_height}] $tap]
    set local [place_buffer clk_dsp_local_$index $x [expr {$tap_y - 2 * $::row_height}] $delay]
    incr buffer_count 3
    lappend taps [list $local $x $tap]
    return [list $input $x]
  }
  set half [expr {[llength $pins] / 2}]
  set output [place_buffer clk_dsp_node_${level}_[incr buffer_count] $x $trunk_y $input]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    lassign [node $part [expr {$level + 1}]] child child_x
    set segments [expr {int(ceil(abs($child_x - $x) / double($longest_branch)))}]
    set driver $output
    for {set step 1} {$step < $segments} {incr step} {
      set repeater_x [expr {$x + ($child_x - $x) * $step / double($segments)}]
      set driver [place_buffer clk_dsp_repeater_${level}_[incr buffer_count] $repeater_x $trunk_y $driver]
    }
    # The child's input net gives way to the driver's net
    foreach iterm [$child getITerms] {
      $iterm disconnect
      $iterm connect $driver
    }
    odb::dbNet_destroy $child
  }
  return [list $input $x]
}

set port_net [[$block findBTerm clk_dsp] getNet]
set top_sinks {}
foreach iterm [$port_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_sinks $iterm
  }
}

lassign [node $pins 0] root_input root_x
set root_output [[[lindex [$root_input getITerms] 0] getInst] findITerm Y]
set root_output [$root_output getNet]
foreach iterm [$root_input getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbNet_destroy $root_input

# Top DSP sinks to the nearest local net
foreach iterm $top_sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach tap $taps {
    if {$best eq "" || abs([lindex $tap 1] - $x) < abs([lindex $best 1] - $x)} {
      set best $tap
    }
  }
  $iterm disconnect
  $iterm connect [lindex $best 0]
}

# A clock gate's subtree is built on its own and is not balanced against the
# local trees. Fed from a tap, the search engine's flops came 200 ps after
# the tile registers. The gate now takes the root's output, so that its flops
# come early, and top_cts_repair.tcl delays its clock with a buffer chain
# until they arrive with the local trees' sinks.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    if {[lsearch -exact -index 0 $taps [$clock getNet]] < 0} continue
    $clock disconnect
    $clock connect $root_output
  }
}

# Legal sites for the new buffers, which then stay put
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_dsp_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect

# The tree builder gets the local nets, the gate's net and clk_mgmt. Taps and
# trunk are left as placed.
# The flow reads CTS_ARGS after this hook, so the tap nets are named here.
set tree_nets [lmap tap $taps {[lindex $tap 0] getName}]
lappend tree_nets clk_mgmt
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock trunk: $buffer_count trunk buffers, [llength $taps] taps, [llength $top_sinks] top sinks moved"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets $tree_nets]

# The platform's clock wire estimate (51 ohm/um) is for M2. Clock nets route
# on M5 to M7 (MIN_CLK_ROUTING_LAYER), and the trunk runs east-west on M6.
set_wire_rc -clock -layer M6
