# Supply pins on M6 only: pdngen also makes pins of the M1 and M2 rails where
# they meet the outline, which the top must not connect to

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
