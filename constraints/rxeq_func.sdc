# RXEQ top, functional mode: read ahead of rxeq.sdc
set ::rxeq_mode func

# Scan enable is tied low in normal operation, so shift paths and the clock
# gates' test enables are not timed in this mode.
set_case_analysis 0 [get_ports scan_en]
