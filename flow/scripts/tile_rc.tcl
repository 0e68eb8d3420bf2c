# Layer RC of the platform, with clock wires estimated on M5

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
