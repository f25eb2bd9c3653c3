# =============================================================================
# eco_hold.tcl : hold repair on the routed database after the ECO
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Parasitics first, as in the ECO stage, so that each port budget counts from
# a register near the routed tree's mean arrival.
open_stage $results/8_eco.odb
routed_parasitics $results/8_eco_hold_before.spef
clock_tree_constraints

# -----------------------------------------------------------------------------
# Ends short of the target
# -----------------------------------------------------------------------------
# Read this way, the flow's hold slack lies within 2 ps of sign-off's, so the
# stage aims 10 ps past zero at every corner loaded, which leaves room for
# the nets that it routes again.
set hold_target 10.0

proc short_hold_ends {target} {
  set ends {}
  foreach name $::corners {
    set paths [find_timing_paths -path_delay min -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1 {*}[corner_option $name]]
    foreach path $paths {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ends]
}

proc end_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

proc report_ends {channel label ends} {
  foreach name $ends {
    set end [end_object $name]
    puts $channel [format "%-7s %9.2f %9.2f  %s" $label \
      [get_property $end slack_min] [get_property $end slack_max] $name]
  }
}

set ends [short_hold_ends $hold_target]
set report $results/8_eco_hold.rpt
set channel [open $report w]
puts $channel "Hold ends under $hold_target ps at [join $corners {, }]: [llength $ends]"
puts $channel [format "%-7s %9s %9s  %s" stage hold setup end]
report_ends $channel before $ends
close $channel
puts "ECO hold ends under $hold_target ps: [llength $ends]"

# -----------------------------------------------------------------------------
# Hold repair on extracted wires
# -----------------------------------------------------------------------------
remove_fillers

if {[llength $ends]} {
  if {[info commands ::hook_repair_routed] ne ""} {
    flow_hook repair_routed $setup_margin $hold_target hold
    routed_parasitics $results/8_eco_hold_repair.spef
  } else {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_target
    detailed_placement
    global_route -end_incremental
  }
}

# Each end that the repair left short gets a delay cell of its own in front
# of its pin. The cell grows while hold is short and setup at the pin keeps
# its margin, and comes out again where even the smallest one breaks it.
set left {}
foreach name [short_hold_ends $hold_target] {
  if {![llength [get_ports -quiet $name]]} {
    lappend left $name
  }
}
puts "ECO hold ends left to delay cells: [llength $left]"

if {[llength $left]} {
  global_route -start_incremental
  foreach name $left {
    set pin [get_pins $name]
    set cell [lindex $hold_cells 0]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name hold_eco -net_name hold_eco]
    if {[get_property $pin slack_max] < $setup_margin} {
      remove_buffers [list $buffer]
      continue
    }
    foreach larger [lrange $hold_cells 1 end] {
      if {[get_property $pin slack_min] >= $hold_target} break
      replace_cell $buffer $larger
      if {[get_property $pin slack_max] < $setup_margin} {
        replace_cell $buffer $cell
        break
      }
      set cell $larger
    }
  }
  detailed_placement
  global_route -end_incremental
}

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $results/8_eco_hold_drc.rpt -verbose 1

flow_hook post_route

write_db $results/8_eco_hold.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
routed_parasitics $results/8_eco_hold.spef
puts "ECO hold after repair"

set channel [open $report a]
report_ends $channel after $ends
set remaining [short_hold_ends 0.0]
puts $channel "Hold ends under 0 ps after repair: [llength $remaining]"
report_ends $channel missed $remaining
close $channel

report_design_area                                            >> $report
report_worst_slack -max -digits 1                            >> $report
report_worst_slack -min -digits 1                            >> $report
report_tns -digits 1                                         >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
