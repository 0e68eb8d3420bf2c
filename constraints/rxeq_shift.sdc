# RXEQ top, scan shift at 100 MHz: read ahead of rxeq.sdc
set ::rxeq_mode shift

# Scan enable is held high for the whole shift, which opens every clock gate
# and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
