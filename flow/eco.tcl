# =============================================================================
# eco.tcl : timing repair on the routed database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The constraints are read again only once the routed parasitics are in,
# since each port budget takes its reference register from the clock arrivals
# at that moment. Read on the bare tree, the AXI inputs counted from a staging
# register file's clock pin, which the routed wire makes 23 ps later than the
# mean at FF, and hold from them looked that much better than sign-off's.
open_stage $results/7_route.odb
routed_parasitics $results/8_eco_before.spef
clock_tree_constraints

# -----------------------------------------------------------------------------
# Lane trunks
# -----------------------------------------------------------------------------
if {[info exists trunk_balance_clocks]} {
  source $flow_dir/trunk_balance.tcl
  foreach clock $trunk_balance_clocks {
    balance_lane_trunk $clock
  }
}

# -----------------------------------------------------------------------------
# Late clock gates
# -----------------------------------------------------------------------------
# The tree stage trims late leaf groups by the placement estimate, which
# reads long clock wires up to 12 ps off. On the routed wires, the groups
# still late get faster clock gates of the same footprint, which need no new
# routing.
if {[info exists cts_tail_aim]} {
  source $flow_dir/clock_tail.tcl
  set tail_kinds    threshold
  set tail_estimate 0
  trim_clock_tail $cts_tail_clock
  # Early SRAM clock pins then take a slower buffer of the same footprint.
  if {[info exists sram_pin_aim]} {
    balance_sram_clock_pins $cts_tail_clock
  }
}

set report $results/8_eco.rpt
puts "ECO before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 1 -format end > $report

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# The fillers come out so that new buffers find room, and go back in before
# the last detailed route.
remove_fillers

if {[info commands ::hook_repair_routed] ne ""} {
  flow_hook repair_routed $setup_margin $hold_margin
} else {
  global_route -start_incremental
  repair_design -case_ports -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
}

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $results/8_eco_drc.rpt -verbose 1

flow_hook post_route

write_db $results/8_eco.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
routed_parasitics $results/8_eco.spef
puts "ECO after repair"
report_design_area                                        >> $report
report_worst_slack -max -digits 1                        >> $report
report_worst_slack -min -digits 1                        >> $report
report_tns -digits 1                                     >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
