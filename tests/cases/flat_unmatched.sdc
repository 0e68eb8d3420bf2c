# Reset exception on a port name that the top lacks (its reset is rst_n)
set_max_delay 1241.2 -ignore_clock_latency -from [get_ports reset_n]
