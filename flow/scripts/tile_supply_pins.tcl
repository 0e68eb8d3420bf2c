# Supply pins on M6 only, and M3 ties for the edge rails

# pdngen also makes pins of the M1 and M2 rails where they meet the outline,
# which the top must not connect to

set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M6]
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  foreach shape $shapes {
    odb::dbBox_create $pin $pin_layer {*}$shape
  }
  $pin setPlacementStatus FIRM
}

# Edge rails. pdngen drops every M2 to M5 via on the rails at the core's
# north and south edges that would meet the M5 pins, so under the pin groups
# those rails are fed only from their ends (about 13 mV of drop). Each one is
# tied on M3 to the next rail of its net, where the M5 straps still land.
set core [$block getCoreArea]
set m3 [[ord::get_db_tech] findLayer M3]
set row_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set stacks {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match VIA23* [[$box getBlockVia] getName]]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set stacks $y $x [$box getBlockVia]
      }
    }
  }
  set jumpers NULL
  foreach {edge inner} [list [$core yMin] [expr {[$core yMin] + $row_pitch}] \
                            [$core yMax] [expr {[$core yMax] - $row_pitch}]] {
    if {![dict exists $stacks $inner]} {
      continue
    }
    set tied 0
    dict for {x via} [dict get $stacks $inner] {
      if {[dict exists $stacks $edge $x]} {
        continue
      }
      if {$jumpers eq "NULL"} {
        set jumpers [odb::dbSWire_create $net ROUTED]
      }
      odb::dbSBox_create $jumpers $via $x $edge STRIPE
      odb::dbSBox_create $jumpers $m3 [expr {$x - 40}] [expr {min($edge, $inner) - 17}] \
        [expr {$x + 40}] [expr {max($edge, $inner) + 17}] STRIPE
      incr tied
    }
    puts "Edge rail of [$net getName] at [ord::dbu_to_microns $edge] um: $tied M3 ties"
  }
}
