# North band: one buffer under each lane pin, in pin-order file order

# Hooks are sourced inside a proc, so the band's shared state is global
global band_rows taken band_width

set block [ord::get_db_block]
set band_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$band_master eq "NULL"} {
  error "north band: no BUFx2_ASAP7_75t_R"
}
set band_width [$band_master getWidth]

# Band rows of each lane, bottom up, with what the tap cells already take
set band_rows {}
foreach row [$block getRows] {
  if {[regexp {^band_(\d+)_(\d+)$} [$row getName] -> lane level]} {
    dict set band_rows $lane $level $row
  }
}
if {[dict size $band_rows] != 16} {
  error "north band: rows for [dict size $band_rows] lanes, not 16"
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc band_free {y left right} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach interval [dict get $::taken $y] {
    if {$left < [lindex $interval 1] && $right > [lindex $interval 0]} {
      return 0
    }
  }
  return 1
}

# Neighbouring pins are four M5 tracks apart, closer than a buffer is wide, so
# pins alternate between the two middle rows. A buffer that meets a tap cell
# moves along its row by whole sites, then to the other rows.
proc band_place {inst lane position x} {
  set rows [dict get $::band_rows $lane]
  set first [expr {1 + $position % 2}]
  set order [list $first [expr {3 - $first}] 0 3 4]
  set site [[[dict get $rows 0] getSite] getWidth]
  set centred [expr {$site * round(($x - $::band_width / 2.0) / $site)}]
  foreach level $order {
    set row [dict get $rows $level]
    set box [$row getBBox]
    set y [$box yMin]
    for {set step 0} {$step <= 8} {incr step} {
      foreach left [list [expr {$centred + $step * $site}] [expr {$centred - $step * $site}]] {
        set right [expr {$left + $::band_width}]
        if {$left < [$box xMin] || $right > [$box xMax] || ![band_free $y $left $right]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        dict lappend ::taken $y [list $left $right]
        return
      }
    }
  }
  error "north band: no site for [$inst getName] at x [ord::dbu_to_microns $x] um"
}

# Each port moves to a net of its own. The buffer drives the tile pin from the
# input port, or the output port from the tile pin. The port's short net stays
# out of repair, and the tile side is free for hold buffers.
set csv [open $::env(RXEQ_PIN_ORDER)]
set position 0
while {[gets $csv line] >= 0} {
  if {[string match "#*" $line] || [string match "lane,*" $line]} continue
  lassign [split $line ,] lane index tile_pin top_pin
  set bterm [$block findBTerm $top_pin]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "north band: no net on port $top_pin"
  }
  set tile_net [$bterm getNet]
  $tile_net setDoNotTouch 0

  # The port's net keeps the port's name, and the tile side gets a new one.
  # A netlist writer names a port's net after the port, so a tile net left
  # with that name joined the tile pin straight to the port in the netlist
  # that sign-off reads, past the buffer.
  $tile_net rename north_lane_$position
  set port_net [odb::dbNet_create $block $top_pin]
  set buffer [odb::dbInst_create $block $band_master north_buffer_$position]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $tile_net
  } else {
    [$buffer findITerm A] connect $tile_net
    [$buffer findITerm Y] connect $port_net
  }
  $port_net setDoNotTouch 1
  set pin_box [$bterm getBBox]
  band_place $buffer $lane $position [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  incr position
}
close $csv
global_connect
puts "north band: $position buffers placed"
