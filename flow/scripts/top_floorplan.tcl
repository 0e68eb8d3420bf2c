# Top floorplan: tiles along the north edge, rows in the south strip, pins
#
# Across the die every size is a multiple of 0.432 um, the common multiple of
# the 0.054 um site and the 0.048 um M5 pitch, so each tile lands on the same
# site and M5 grid and a die pin can sit straight above its tile pin:
#
#   tile             53.568 um (124 x 0.432)
#   channel           9.936 um (23 x 0.432), no rows
#   side margin       4.320 um (10 x 0.432)
#   tile pitch       63.504 um (147 x 0.432)
#   die width      1014.768 um = 2 x 4.320 + 16 x 53.568 + 15 x 9.936
#
# Up the die, the tile bottom is a multiple of 2.16 um, which keeps the rows
# (0.27 um) and the M4 tracks (0.048 um) of tile and top in line:
#
#   strip rows        1.080 to 27.540 um (98 rows)
#   gap               0.540 um
#   tile             28.080 to 183.600 um (155.52 um, 576 rows)
#   gap               0.540 um
#   north band      184.140 to 185.490 um (5 rows, over the tiles only)
#   die height      185.600 um, so the die is 5.47:1
#
# The north band holds one buffer for each lane pin (top_north_band.tcl). Its
# rows stop at the tile edges, so the channels stay empty.

set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster rxeq_tile]
if {$tile_master eq "NULL"} {
  error "top floorplan: no LEF for rxeq_tile"
}

set lanes 16
set channel 9.936
set side_margin 4.32
set north_margin 2.0
set strip_gap 0.54
set band_rows 5
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set tile_pitch [expr {$tile_width + $channel}]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Die against the derived size
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set expected_width [expr {2 * $side_margin + $lanes * $tile_width + ($lanes - 1) * $channel}]
if {abs($die_width - $expected_width) > 0.0005} {
  error "top floorplan: die is $die_width um wide, the tiles need $expected_width um"
}
set tile_y [expr {$die_height - $north_margin - $tile_height}]
set strip_top [expr {$tile_y - $strip_gap}]
set core [$block getCoreArea]
set strip_bottom [microns [$core yMin]]

# Tiles, lane 0 at the west, all in R0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tile [$block findInst u_tile_$lane]
  if {$tile eq "NULL"} {
    error "top floorplan: no instance u_tile_$lane"
  }
  set tile_x [expr {$side_margin + $lane * $tile_pitch}]
  $tile setOrient R0
  $tile setLocation [ord::microns_to_dbu $tile_x] [ord::microns_to_dbu $tile_y]
  $tile setPlacementStatus FIRM
  set tile_left($lane) $tile_x
}

# Rows in the strip, and in the north band over each tile, so that channels
# and tiles hold no cells
set band_bottom [expr {$tile_y + $tile_height + $strip_gap}]
set band {}
set removed 0
foreach row [$block getRows] {
  set row_bottom [microns [[$row getBBox] yMin]]
  if {$row_bottom >= $band_bottom - 0.0005 && [llength $band] < $band_rows} {
    lappend band [list [[$row getBBox] yMin] [$row getOrient] [$row getSite]]
  }
  if {[microns [[$row getBBox] yMax]] > $strip_top + 0.0005} {
    odb::dbRow_destroy $row
    incr removed
  }
}
if {[llength $band] != $band_rows} {
  error "top floorplan: core holds [llength $band] rows above $band_bottom um, the north band needs $band_rows"
}
puts "top floorplan: $removed rows removed above the strip at $strip_top um"

foreach row $band {
  lassign $row row_y orient site
  set sites [expr {round($tile_width / [microns [$site getWidth]])}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set name band_${lane}_[expr {[lsearch -exact $band $row]}]
    odb::dbRow_create $block $name $site [ord::microns_to_dbu $tile_left($lane)] $row_y \
      $orient HORIZONTAL $sites [$site getWidth]
  }
}
puts "top floorplan: north band of $band_rows rows from $band_bottom um over each tile"

# M5 track grid
set m5 [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $m5]
set track_origin [microns [lindex [$grid getGridPatternX 0] 0]]
set track_pitch [microns [lindex [$grid getGridPatternX 0] 2]]
# Pins are one M5 wire wide, as the tile's are. With pins a whole track wide,
# detailed route kept one spacing and about three end-of-line markers at
# every north pin.
set pin_size [list [microns [$m5 getWidth]] 0.3]

proc on_track {x origin pitch} {
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

# North pins straight above their tile pins, in pin-order file order
set pin_count 0
set csv [open $::env(RXEQ_PIN_ORDER)]
while {[gets $csv line] >= 0} {
  if {[string match "#*" $line] || [string match "lane,*" $line]} continue
  lassign [split $line ,] lane index tile_pin top_pin
  set mterm [$tile_master findMTerm $tile_pin]
  if {$mterm eq "NULL"} {
    error "top floorplan: rxeq_tile has no pin $tile_pin"
  }
  set box [$mterm getBBox]
  set x [expr {$tile_left($lane) + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  place_pin -pin_name $top_pin -layer M5 -location [list $x $die_height] \
    -pin_size $pin_size -force_to_die_boundary
  incr pin_count
}
close $csv
puts "top floorplan: $pin_count north pins"

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_south {names first_x pitch die_bottom origin track_pitch pin_size} {
  set x [on_track $first_x $origin $track_pitch]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] \
      -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# South pins: clk_dsp in the middle, configuration and reset beside it,
# scan in at the west end and out at the east end
set south_pitch [expr {6 * $track_pitch}]
set middle [expr {$die_width / 2.0}]
set die_bottom [microns [$die yMin]]

set west_of_clock [concat [port_names rst_n] [port_names cfg_in_*]]
set east_of_clock [concat [port_names clk_mgmt] [port_names cfg_out_*]]
set clock_x [on_track $middle $track_origin $track_pitch]
place_south $west_of_clock [expr {$clock_x - [llength $west_of_clock] * $south_pitch}] \
  $south_pitch $die_bottom $track_origin $track_pitch $pin_size
place_south clk_dsp $clock_x $south_pitch $die_bottom $track_origin $track_pitch $pin_size
place_south $east_of_clock [expr {$clock_x + $south_pitch}] \
  $south_pitch $die_bottom $track_origin $track_pitch $pin_size

set scan_west [concat [port_names scan_in*] [port_names scan_en]]
place_south $scan_west [expr {$side_margin + $south_pitch}] \
  $south_pitch $die_bottom $track_origin $track_pitch $pin_size
set scan_east [port_names scan_out*]
place_south $scan_east [expr {$die_width - $side_margin - [llength $scan_east] * $south_pitch}] \
  $south_pitch $die_bottom $track_origin $track_pitch $pin_size
