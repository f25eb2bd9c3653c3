# =============================================================================
# route.tcl : global route, repair, fill and detailed route
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results/6_cts.odb
clock_tree_constraints

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
foreach clock $clock_trunk_clocks {
  set trunk [clock_trunk_nets $clock]
  puts "ROUTE upper levels of $clock on $clock_trunk_layers: [llength $trunk] nets"
  flow_hook clock_trunk $clock_trunk_layers $trunk
}

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $results/7_route_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
if {$route_repair_design} {
  repair_design -case_ports -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $results/7_route_congestion_repair.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fillers and decaps go in before the detailed route, so that the router sees
# their metal.
filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $results/7_route_drc.rpt -verbose 1

flow_hook post_route

write_db $results/7_route.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $results/7_route.rpt
estimate_parasitics -global_routing
report_design_area                                        > $report
report_worst_slack -max -digits 1                        >> $report
report_worst_slack -min -digits 1                        >> $report
report_tns -digits 1                                     >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
