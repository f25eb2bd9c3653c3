# =============================================================================
# finish.tcl : final database, DEF, netlist and parasitics
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results/$::env(FLOW_SOURCE).odb
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
# The constraints follow the parasitics, so that each port budget takes a
# register near the routed tree's mean arrival as its reference, as sign-off
# does.
check_antennas
routed_parasitics $results/final.spef
clock_tree_constraints
write_sdc $results/final.sdc

set report $results/final.rpt
report_design_area                                        > $report
report_worst_slack -max -digits 1                        >> $report
report_worst_slack -min -digits 1                        >> $report
report_tns -digits 1                                     >> $report
report_clock_skew -setup                                 >> $report
report_clock_latency                                     >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
