# =============================================================================
# cts.tcl : clock trees, then setup and hold repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results/5_place.odb

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. Their clock pins are taken off before the tree and hung
# on the register tree after it.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $cts_detached_macros [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $cts_macro_clock_pin_names} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [clock_source $net]]
    $iterm disconnect
  }
}
puts "CTS macro clock pins detached  [llength $macro_clock_pins]"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_options

# Each detached pin joins the leaf net of the nearest register that has the
# same clock, through the same clock gates, on a leaf that still has room
# under the fanout limit.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [clock_source $leaf] [list $leaf $x $y]
}
set leaf_loads {}
dict for {source members} $leaves {
  foreach member $members {
    set leaf [lindex $member 0]
    dict set leaf_loads $leaf [expr {[llength [$leaf getITerms]] - 1}]
  }
}
foreach entry $macro_clock_pins {
  lassign $entry iterm source
  lassign [$iterm getAvgXY] found x y
  if {![dict exists $leaves $source]} {
    error "no register has the clock of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $source"
  }
  set best ""
  set best_distance 1e30
  foreach candidate [dict get $leaves $source] {
    lassign $candidate leaf leaf_x leaf_y
    if {[dict get $leaf_loads $leaf] >= $cts_max_leaf_fanout} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no leaf with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  dict incr leaf_loads $best
  puts "CTS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
clock_tree_constraints
estimate_parasitics -placement

set report $results/6_cts.rpt
report_clock_skew -setup                                   > $report
report_clock_skew -hold                                   >> $report
report_clock_latency                                      >> $report

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design -case_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
global_connect
check_placement

write_db      $results/6_cts.odb
write_def     $results/6_cts.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area                                        >> $report
report_worst_slack -max -digits 1                         >> $report
report_worst_slack -min -digits 1                         >> $report
report_tns -digits 1                                      >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
