# =============================================================================
# place.tcl : port buffers, repair and detailed placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results/4_scan_stitch.odb
flow_hook design_settings

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
buffer_ports
estimate_parasitics -placement

# Scan enable is held by case analysis, and its net still needs a buffer tree
# for the slew and fanout limits, so case ports are repaired too.
repair_design -case_ports -slew_margin 10 -cap_margin 10
detailed_placement

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement

write_db      $results/5_place.odb
write_def     $results/5_place.def
write_verilog $results/5_place.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set report $results/5_place.rpt
report_design_area                                        > $report
report_worst_slack -max -digits 1                        >> $report
report_tns -digits 1                                     >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
check_setup -verbose                                     >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
