# =============================================================================
# eco_function_repair.tcl : timing repair after the functional patch
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Parasitics before constraints, as in the routed repair stages.
open_stage $results/1_function.odb
routed_parasitics $results/2_repair_before.spef
clock_tree_constraints

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Start cells
# -----------------------------------------------------------------------------
set start {}
set channel [open $results/start_cells.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master x y orient
  dict set start $name [list $master $x $y $orient]
}
close $channel

# -----------------------------------------------------------------------------
# Slack of the patched top
# -----------------------------------------------------------------------------
# The patch keeps the release's margins: setup at or above zero, and hold at
# least 10 ps at every corner loaded, as the hold stage aims.
set setup_target 0.0
set hold_target  10.0

proc worst_slacks {} {
  set slacks {}
  foreach name $::corners {
    foreach {key kind} {setup max hold min} {
      set worst 1e30
      foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}[corner_option $name]] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      dict set slacks $name $key $worst
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 {*}[corner_option $name]] {
      set total [expr {$total + [get_property $path slack]}]
    }
    dict set slacks $name tns $total
  }
  return $slacks
}

proc short_ends {kind target} {
  set ends {}
  foreach name $::corners {
    set paths [find_timing_paths -path_delay $kind -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1 {*}[corner_option $name]]
    foreach path $paths {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ends]
}

set before [worst_slacks]
set late  [short_ends max $setup_target]
set short [short_ends min $hold_target]
puts "ECO ends late: [llength $late], short of hold: [llength $short]"

set report $results/2_repair.rpt
set channel [open $report w]
puts $channel "Ends under $setup_target ps of setup: [llength $late]"
foreach name $late {
  puts $channel "  $name"
}
puts $channel "Ends under $hold_target ps of hold: [llength $short]"
foreach name $short {
  puts $channel "  $name"
}
close $channel

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# Start cells are locked and kept from the repair, as are the start nets
# that reach no new cell, so that it sizes and buffers only the patch's
# cells and nets, and no start cell moves.
set held {}
set patch_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set patch_nets [$iterm getNet] 1
      }
    }
    continue
  }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  lappend held $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $patch_nets $net] || [$net isDoNotTouch] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

# The pins of every net that the repair may change, to count the nets that
# it leaves to the router.
proc net_pin_list {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] {}
}
foreach net [dict keys $patch_nets] {
  dict set net_pins [$net getName] [net_pin_list $net]
}

remove_fillers
if {[info commands ::hook_repair_routed] ne ""} {
  flow_hook repair_routed $setup_target $hold_target
} else {
  global_route -start_incremental
  repair_design -case_ports -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_target
  repair_timing -hold -hold_margin $hold_target
  detailed_placement
  global_route -end_incremental
}

foreach net $held_nets {
  $net setDoNotTouch 0
}


foreach inst $held {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Threshold swaps on the paths still short
# -----------------------------------------------------------------------------
# The start cells are held from the repair, and a path that runs through
# them can stay a few ps short. Its gates take the fastest threshold of the
# same footprint, which changes no place and no wire. The launching
# flip-flop may change too, while capturing flip-flops and hold buffers keep
# theirs.
set swap_target [expr {$setup_target + 15.0}]
set swapped {}
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $swap_target -group_path_count 200 \
                  -endpoint_path_count 1 {*}[corner_option SS]] {
    set launched 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && !$launched} {
        set launched 1
      } elseif {!$launched || [regexp {^(HB|ICG|ASYNC|SDF|DFF)} $master]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL"} continue
      replace_cell $name ${stem}SL
      dict set swapped $name 1
      incr changed
    }
  }
  if {!$changed} break
}
puts "ECO threshold swaps on short paths: [dict size $swapped]"
filler_placement $fill_cells
global_connect
check_placement

# The router draws again every net that the repair made or whose pins it
# changed.
set repair_rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set name [$net getName]
  if {![dict exists $net_pins $name]} {
    incr repair_rerouted
  } elseif {[dict exists $patch_nets $net] && [dict get $net_pins $name] ne [net_pin_list $net]} {
    incr repair_rerouted
  }
}

detailed_route -output_drc $results/2_repair_drc.rpt -verbose 1
flow_hook post_route
routed_parasitics $results/2_repair.spef

write_db $results/2_repair.odb

# The netlist without fillers, decaps and taps, for the equivalence proof.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $results/2_repair.v

# -----------------------------------------------------------------------------
# Figures of the patch
# -----------------------------------------------------------------------------
set after [worst_slacks]
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  dict set present $name 1
  lassign [dict get $start $name] start_master x y orient
  if {[$master getName] ne $start_master} {
    incr resized
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set removed [expr {[dict size $start] - [dict size $present]}]

set patch_figures {}
set channel [open $results/1_function.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^(nets routed again|scan flip-flops|scan wire added)\s+([\d.]+)} $line -> label value]} {
    dict set patch_figures $label $value
  }
}
close $channel
foreach label {"nets routed again" "scan flip-flops" "scan wire added"} {
  if {![dict exists $patch_figures $label]} {
    error "1_function.rpt has no line '$label'"
  }
}

set channel [open $results/eco.rpt w]
puts $channel [format "%-28s %s" "cells added" $added]
puts $channel [format "%-28s %s" "cells removed" $removed]
puts $channel [format "%-28s %s" "start cells resized" $resized]
puts $channel [format "%-28s %s" "start cells moved" $moved]
puts $channel [format "%-28s %s in the patch, %s in the repair" "nets routed again" \
  [dict get $patch_figures "nets routed again"] $repair_rerouted]
puts $channel [format "%-28s %s" "new scan flip-flops" [dict get $patch_figures "scan flip-flops"]]
puts $channel [format "%-28s %s um" "scan wire added" [dict get $patch_figures "scan wire added"]]
foreach name $corners {
  foreach {label key} {"worst setup" setup "total negative setup" tns "worst hold" hold} {
    puts $channel [format "%-28s %9.1f ps before repair, %9.1f ps after" "$label at $name" \
      [dict get $before $name $key] [dict get $after $name $key]]
  }
}
close $channel
puts [read [set channel [open $results/eco.rpt]]]
close $channel
