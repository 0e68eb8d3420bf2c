# Plain SDC of one mode of a recovered level, for the integrator
#
#   HANDOFF_MODE=func|shift HANDOFF_SDC="MODE_FILE LEVEL_FILE" HANDOFF_DIR=...
#   HANDOFF_PARASITICS=... [HANDOFF_TILE_LIB=...]
#
# The project's SDC measures the registers' mean clock arrival in the session
# and gives the port delays from a reference pin there. write_sdc keeps that
# pin and drops the Tcl, so the file reads in any SDC reader with the netlist.
source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [info script]]/handoff_read.tcl

set mode $::env(HANDOFF_MODE)
set cell $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out

handoff_read SS
set ::clock_tree_built 1
foreach file_name $::env(HANDOFF_SDC) {
  read_sdc $file_name
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set written $out/${cell}_$mode.sdc
write_sdc -no_timestamp $written.body
set stream [open $written.body]
set body [read $stream]
close $stream
file delete $written.body
if {[regexp -line {^\s*source\s} $body] || [regexp {signoff/sdc\.tcl|mean_arrival|rxeq_mode} $body]} {
  error "handoff: the written SDC still depends on the project's Tcl"
}
set stream [open $written w]
set sources [lmap file_name $::env(HANDOFF_SDC) { string cat constraints/ [file tail $file_name] }]
puts $stream "# Written by flow/scripts/handoff_sdc.tcl from [join $sources], $mode mode, port delays from the mean clock arrival at SS"
puts -nonewline $stream $body
close $stream
