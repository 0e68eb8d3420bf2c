# Before global placement

# Each lane pin is wired straight down to its tile pin, 2 um away, so its net
# gets no port buffer and no repair. The south ports are buffered as usual.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(adc_data|dec_data|pi_code)\[} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
    incr held
  }
}
puts "top pre place: $held lane nets held"

