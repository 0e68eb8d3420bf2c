# Before global placement

# Lane nets are held until the north band buffers them after global placement
# (top_north_band.tcl), so that the flow's port buffering passes them by. The
# south ports are buffered as usual.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(adc_data|dec_data|pi_code)\[} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
    incr held
  }
}
puts "top pre place: $held lane nets held"

