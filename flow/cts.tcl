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
set db    [ord::get_db]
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
# Clock gates
# -----------------------------------------------------------------------------
if {[info exists clock_gate_cell]} {
  set gate_master [$db findMaster $clock_gate_cell]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster $gate_master
    incr gates
  }
  detailed_placement
  puts "CTS clock gates sized to $clock_gate_cell: $gates"
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
if {[info exists lane_trunk_clocks]} {
  source $flow_dir/clock_trunk.tcl
  detach_lane_clock_pins
}

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_options

if {[info exists lane_trunk_clocks]} {
  build_lane_trunks
}

# The top's trunk taps drive the lane's clock pins from a few microns away,
# so the builder's buffer at each pin only adds a stage. It is taken out, and
# the pin drives the wire to the tree's first branch itself.
foreach clock $cts_pin_driven_clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
    error "the tree of $clock does not start with one buffer at its pin"
  }
  set below [[$root findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  puts "CTS $clock pin drives [$below getName]'s loads, [$root getName] taken out"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $below
}

# Each detached pin gets a buffer of its own beside it, a sibling of the
# nearest leaf buffer that has the same clock through the same clock gates.
# Hung on the leaf's wire instead, an SRAM pin across the channel saw 85 to
# 170 ps of slew and lengthened that leaf's flip-flops' clock.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [clock_source $leaf] [list $leaf $x $y]
}
set macro_buffer_count 0
foreach entry $macro_clock_pins {
  lassign $entry iterm source
  lassign [$iterm getAvgXY] found x y
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $leaves $source]} {
    error "no register has the clock of $name: $source"
  }
  set best ""
  set best_distance 1e30
  foreach candidate [dict get $leaves $source] {
    lassign $candidate leaf leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }

  # The sibling hangs on the leaf buffer's input. Where the leaf is driven
  # by a clock gate, it hangs on the leaf itself.
  set driver [[$best getFirstOutput] getInst]
  set master [$driver getMaster]
  if {[string match BUF* [$master getName]]} {
    set parent [[$driver findITerm A] getNet]
  } else {
    set parent $best
    set master [$db findMaster $cts_macro_buffer]
  }
  incr macro_buffer_count
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_buffer_count]
  set net [odb::dbNet_create $block clknet_macro_$macro_buffer_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # The buffer starts 2 um outside the SRAM's edge nearest the pin, and the
  # legalizer puts it on the first free site.
  set box [[$iterm getInst] getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "CTS $name on [$buffer getName] ([$master getName]) beside [$best getName]"
}
if {$macro_buffer_count > 0} {
  global_connect
  detailed_placement
}

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
clock_tree_constraints
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Late branches
# -----------------------------------------------------------------------------
# The builder balances in its own delay model, and some leaf groups of the
# top still came 10 to 15 ps after the level's mean on the routed tree. They
# are trimmed against that mean, never against a fixed latency.
if {[info exists cts_tail_aim]} {
  source $flow_dir/clock_tail.tcl
  trim_clock_tail $cts_tail_clock
  detailed_placement
  estimate_parasitics -placement
}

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
