# Tile pins: north edge from the pin-order file, south edge spread about clk_dsp

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set middle [expr {($die_left + $die_right) / 2.0}]

# M5 track grid
set m5 [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $m5]
set track_origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
set track_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
set pin_size [list [ord::dbu_to_microns [$m5 getWidth]] 0.3]

proc on_track {x origin pitch} {
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

# North pins of lane 0, by their index in the pin-order file
set north {}
set csv [open $::env(RXEQ_PIN_ORDER)]
while {[gets $csv line] >= 0} {
  if {[string match "#*" $line] || [string match "lane,*" $line]} continue
  lassign [split $line ,] lane index tile_pin
  if {$lane == 0} {
    dict set north $index $tile_pin
  }
}
close $csv

# Four tracks a pin, group centred on the tile
set north_pitch [expr {4 * $track_pitch}]
set span [expr {([dict size $north] - 1) * $north_pitch}]
set first [on_track [expr {$middle - $span / 2.0}] $track_origin $track_pitch]
dict for {index name} $north {
  set x [expr {$first + $index * $north_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
}

# South pins, west to east, with clk_dsp at the middle
set south {}
foreach bus {scan_in scan_en rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata snp_data scan_out} {
  set names {}
  foreach port [get_ports ${bus}*] {
    lappend names [get_name $port]
  }
  lappend south {*}[lsort -dictionary $names]
}
set west_count [expr {[llength $south] / 2}]
set south [linsert $south $west_count clk_dsp]

set south_pitch [expr {6 * $track_pitch}]
set clock_x [on_track $middle $track_origin $track_pitch]
set index [expr {-$west_count}]
foreach name $south {
  set x [expr {$clock_x + $index * $south_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -pin_size $pin_size -force_to_die_boundary
  incr index
}
