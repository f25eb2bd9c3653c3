# =============================================================================
# route.tcl : global route, repair, fill and detailed route
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results/6_cts.odb
clock_tree_constraints

# Signal nets whose pins lie at least span um apart in x
proc signal_nets_spanning {span} {
  set block [ord::get_db_block]
  set reach [expr {$span * [$block getDbUnitsPerMicron]}]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
      }
    }
    if {[llength $xs] < 2} continue
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= $reach} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Long nets are held to the upper layers while they are globally routed.
proc hold_long_nets {} {
  if {![info exists ::long_net_span]} {
    return {}
  }
  if {[info commands ::hook_net_layers] eq ""} {
    error "long nets are to be held to $::long_net_layers, and no hook does it"
  }
  set nets [signal_nets_spanning $::long_net_span]
  puts "ROUTE nets spanning $::long_net_span um or more held to $::long_net_layers: [llength $nets]"
  flow_hook net_layers $::long_net_layers $nets
  return $nets
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
foreach clock $clock_trunk_clocks {
  set trunk [clock_trunk_nets $clock]
  puts "ROUTE upper levels of $clock on $clock_trunk_layers: [llength $trunk] nets"
  flow_hook clock_trunk $clock_trunk_layers $trunk
}

set long_nets [hold_long_nets]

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

# The incremental route reroutes only around the repair's changes, and the
# repair's buffers split long nets into new ones. The long nets are taken
# again and every net is routed once more.
if {[info exists route_second_pass] && $route_second_pass} {
  lappend long_nets {*}[hold_long_nets]
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $results/7_route_congestion_second.rpt
}

# The long nets are let go before detailed routing, which follows their
# guides up to the upper layers by itself. Held through it, the router left
# some 210,000 violations.
set block [ord::get_db_block]
set held [lmap name [lsort -unique $long_nets] { if {[$block findNet $name] eq "NULL"} continue; set name }]
if {[llength $held]} {
  flow_hook net_layers {} $held
}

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
