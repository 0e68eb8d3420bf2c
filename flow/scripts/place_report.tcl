# Placed tile at the slow corner: slack, cells, utilization and Vt shares

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slack
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/place_worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/place_worst_paths.rpt

# Cells and Vt shares, taps aside
set counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || ![regexp {_ASAP7_75t_(\w+)$} $master -> vt]} {
    continue
  }
  dict incr counts $vt
  incr cells
}
puts "Placed cells: $cells"
dict for {vt count} $counts {
  puts [format "Vt %-2s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
report_design_area
