# After the floorplan: the scan swap, then placement fences in the strip

source [file join [file dirname [info script]] top_scan_swap.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_bottom [$core yMin]
set strip_top 0
foreach row [$block getRows] {
  if {[string match band_* [$row getName]]} continue
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}

# A fence is filled to this share of its area, so that the placer has room
# for the repair buffers that join no group. PLACE_DENSITY sits just above
# it. Where the target lay above the fill, the placer packed the middle fence
# to the target and left the rest empty, and repair took it to 65 to 75%.
set fence_fill 0.4

proc cells_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        incr count
      }
    }
    if {$count == 0} {
      error "top fences: no instance matches $pattern"
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Exclusive fence from bottom to top, centred on x and as wide as its cells
# need at the given fill, in the stretches that earlier fences left free.
# Returns the fence's x intervals.
proc fence {name insts centre bottom top fill taken} {
  set need [expr {[cell_area $insts] / (($top - $bottom) * $fill)}]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [$site getWidth]
  set half [expr {$need / 2}]
  while 1 {
    set left [expr {$step * round(($centre - $half) / $step)}]
    set right [expr {$step * round(($centre + $half) / $step)}]
    set free [list [list $left $right]]
    foreach interval $taken {
      lassign $interval taken_left taken_right
      set pieces {}
      foreach piece $free {
        lassign $piece piece_left piece_right
        if {$taken_right <= $piece_left || $taken_left >= $piece_right} {
          lappend pieces $piece
          continue
        }
        if {$taken_left > $piece_left} {
          lappend pieces [list $piece_left $taken_left]
        }
        if {$taken_right < $piece_right} {
          lappend pieces [list $taken_right $piece_right]
        }
      }
      set free $pieces
    }
    set width 0
    foreach piece $free {
      set width [expr {$width + [lindex $piece 1] - [lindex $piece 0]}]
    }
    if {$width >= $need} break
    set half [expr {$half + $step * 10}]
  }

  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  foreach piece $free {
    odb::dbBox_create $region [lindex $piece 0] $bottom [lindex $piece 1] $top
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "top fences: %s, %d cells in %d boxes, %.1f um wide about x %.1f um" $name \
    [llength $insts] [llength $free] [ord::dbu_to_microns $width] [ord::dbu_to_microns $centre]]
  return $free
}

# Each lane's register-bus station and snoop stage under its tile
set taken {}
for {set lane 0} {$lane < 16} {incr lane} {
  set tile [$block findInst u_tile_$lane]
  set box [$tile getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend taken {*}[fence station_$lane [cells_of "u_station_$lane/*"] $centre \
    $strip_bottom $strip_top $fence_fill {}]
}

# Endpoint, bridge, bus root, resets and search engine in the middle, by the
# south pins
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set engines [cells_of {u_endpoint/* u_bridge/* u_bus/* u_reset/* u_search/*}]
fence middle $engines $middle $strip_bottom $strip_top $fence_fill $taken
