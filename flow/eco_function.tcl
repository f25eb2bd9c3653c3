# =============================================================================
# eco_function.tcl : functional patch of the routed top
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(FLOW_START)
clock_tree_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Start cells
# -----------------------------------------------------------------------------
# Every cell of the start but the fillers, with its place, for the figures of
# the last stage.
set start {}
set channel [open $results/start_cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  set cell [list [$master getName] $x $y [$inst getOrient]]
  dict set start [$inst getName] $cell
  puts $channel [join [concat [list [$inst getName]] $cell] \t]
}
close $channel

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
# Where the layout tool takes a routed design onto a new netlist by itself,
# it gets synthesis's netlist with the routed top's scan, and keeps every
# cell that still serves. Otherwise the cone patch is applied as written.
if {[info exists ::env(FLOW_ECO_HOOKS)]} {
  source $::env(FLOW_ECO_HOOKS)
}
if {[info commands ::hook_functional_patch] ne ""} {
  set start_nets {}
  foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
  }
  flow_hook functional_patch $::env(FLOW_NETLIST)

  set new_insts {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      dict set present $name 1
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend new_insts $inst
    }
  }
  set removed {}
  dict for {name cell} $start {
    if {![dict exists $present $name]} {
      lappend removed [list $name [lindex $cell 0]]
    }
  }

  # The tool's new nets, and every net that lost its wires to the edit, are
  # routed again.
  set eco_new_nets {}
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $start_nets [$net getName]]} {
      dict set eco_new_nets [$net getName] 1
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] 1
    }
  }
  set register_ways {}
  foreach inst $new_insts {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set register_ways [$inst getName] [clock_source [$clock getNet]]
    }
  }
  puts "ECO cells added [llength $new_insts], cells removed [llength $removed]"
} else {
  source $flow_dir/eco_patch.tcl
}

set channel [open $results/eco_removed.tsv w]
foreach cell $removed {
  puts $channel [join $cell \t]
}
close $channel
set channel [open $results/eco_registers.tsv w]
foreach inst $new_insts {
  if {[dict exists $register_ways [$inst getName]]} {
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName]] \t]
  }
}
close $channel


# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# Each new cell starts at the centre of the pins that it connects, placed
# ones first, and then the legalizer takes it to the nearest free sites. A
# few rounds let cells that see only new cells follow the placed ones. Nets
# of more than 16 pins span much of the die and count only for a cell that
# has no other.
set core [$block getCoreArea]
proc pin_centre {inst placed widest} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > $widest} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
      lassign [$other getAvgXY] found x y
      if {!$found} {
        lassign [$other_inst getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {!$found} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst 1
  }
}
set unplaced [lmap inst $new_insts { if {[$inst isPlaced]} continue; set inst }]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $unplaced {
    set centre [pin_centre $inst $placed [expr {$round < 6 ? 16 : 1000000}]]
    if {$round >= 6 && [$inst isPlaced]} continue
    if {$centre eq ""} continue
    lassign $centre x y
    set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "new cell [$inst getName] reaches no placed pin"
  }
}

# -----------------------------------------------------------------------------
# Clocks of new registers
# -----------------------------------------------------------------------------
# A new register hangs on the nearest leaf net of the tree that carries its
# clock, through the same clock gates. The registers of one cone lie close
# together, so a leaf that would pass 30 sinks gets siblings instead: copies
# of its buffer on the same parent net, each placed among up to 16 of the new
# registers, which then arrive with the leaf's own sinks.
set leaf_sink_limit 30
if {[dict size $register_ways]} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend leaves [clock_source $leaf] [list $leaf $x $y]
  }

  proc compare_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }

  # nearest leaf of each new register
  set groups {}
  dict for {name way} $register_ways {
    set inst [$block findInst $name]
    if {![dict exists $leaves $way]} {
      error "no register of the routed top has the clock of $name: $way"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach candidate [dict get $leaves $way] {
      lassign $candidate leaf leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
    dict lappend groups $best $inst
  }

  # a sibling takes at most 16 registers
  set chunks {}
  dict for {leaf registers} $groups {
    set sinks [expr {[llength [$leaf getITerms]] - 1}]
    if {$sinks + [llength $registers] <= $leaf_sink_limit} {
      lappend chunks [list $leaf 0 $registers]
      continue
    }
    set sorted [lsort -command [list compare_x] $registers]
    set count [expr {([llength $sorted] + 15) / 16}]
    set size [expr {([llength $sorted] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      lappend chunks [list $leaf [expr {$index + 1}] [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]]
    }
  }

  set channel [open $results/eco_registers.tsv a]
  foreach chunk $chunks {
    lassign $chunk leaf copy registers
    set target $leaf
    if {$copy} {
      set driver [[$leaf getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      set name "eco_clone${copy}_[$driver getName]"
      set clone [odb::dbInst_create $block [$driver getMaster] $name]
      set target [odb::dbNet_create $block "${name}_net"]
      $target setSigType CLOCK
      [$clone findITerm A] connect $parent
      [$clone findITerm Y] connect $target
      set sum_x 0
      set sum_y 0
      foreach register $registers {
        lassign [$register getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
      $clone setPlacementStatus PLACED
      lappend new_insts $clone
      dict set touched [$parent getName] 1
      puts $channel [join [list $name [[$driver getMaster] getName]] \t]
      puts "ECO clock buffer $name beside [$driver getName] for [llength $registers] registers"
    }
    foreach register $registers {
      set clock [$register findITerm CLK]
      if {[$clock getNet] ne "NULL"} {
        dict set touched [[$clock getNet] getName] 1
        $clock disconnect
      }
      $clock connect $target
      puts "ECO register [$register getName] on leaf [$target getName]"
    }
    dict set touched [$target getName] 1
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Spreading and legalization
# -----------------------------------------------------------------------------
# Every start cell is locked, so that only the new cells move. From the pin
# centres the new cells of one cone pile up where their registers meet, so
# the placer spreads them before they are legalized. At the level's density
# of 0.45 the trial patch's incremental global route ended 87 tracks over on
# 73 edges, and at 0.30 48 tracks over on 43 edges.
set eco_density 0.30
set fresh {}
foreach inst $new_insts {
  dict set fresh $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
global_placement -incremental -density $eco_density -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Loads on buffered nets
# -----------------------------------------------------------------------------
# Where the routed top drives a signal through a tree of buffers, a new load
# takes the tree's net whose driver stands nearest and that has taken fewer
# than four new loads: on the root alone, the synchronized core reset gained
# some 40 loads in the trial patch, and paths through it 50 ps.
proc buffer_tree {net fresh} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $fresh $inst]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} {
        lappend tree $output
      }
    }
  }
  return $tree
}

proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

set trees {}
set taken {}
set moved_loads 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[dict exists $eco_new_nets [$net getName]]} continue
    set key [$net getName]
    if {![dict exists $trees $key]} {
      dict set trees $key [buffer_tree $net $fresh]
    }
    set best $net
    set best_distance 1e30
    foreach candidate [dict get $trees $key] {
      set place [driver_place $candidate]
      if {$place eq ""} continue
      lassign $place driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {[dict exists $taken $candidate] && [dict get $taken $candidate] >= 4} {
        set distance [expr {$distance + 1e9}]
      }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
    dict incr taken $best
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$net getName] 1
      dict set touched [$best getName] 1
      incr moved_loads
    }
  }
}
puts "ECO new loads moved onto buffer trees: $moved_loads"

# No start cell may have moved.
set channel [open $results/start_cells.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne [list $x $y]} {
    error "start cell $name moved from $x $y to [$inst getLocation]"
  }
}
close $channel

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The wires of every net that gained or lost a pin go, and the router draws
# them again from the incremental global routes.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO nets routed again: $rerouted"

# As in the route stage, long nets are held to the upper layers while they
# are globally routed, and let go before the detailed route.
set reach [expr {$long_net_span * $units}]
set long_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= $reach} {
    lappend long_nets $name
  }
}
puts "ECO nets spanning $long_net_span um or more held to $long_net_layers: [llength $long_nets]"
if {[llength $long_nets]} {
  flow_hook net_layers $long_net_layers $long_nets
}
global_route -end_incremental -congestion_report_file $results/1_function_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
# The copied cones are synthesis's gates, before any of the layout's repair,
# and the new loads of existing nets are not yet buffered. Start cells and
# the start nets that the patch left alone are held, so that the repair
# sizes and buffers only the patch's own cells and nets.
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $fresh $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  lappend held_insts $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

# -----------------------------------------------------------------------------
# Scan flip-flops and chains
# -----------------------------------------------------------------------------
# The new registers become scan flip-flops only once the patch is placed and
# repaired as without scan. The lane pick path through the patch closes
# within a few ps, and an earlier swap changed the patch's placement and
# repair enough to leave it 11.5 ps short.
source $flow_dir/eco_scan.tcl

detailed_placement
global_route -end_incremental -congestion_report_file $results/1_function_congestion_repair.rpt

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
if {[llength $long_nets]} {
  flow_hook net_layers {} [lmap name $long_nets { if {[$block findNet $name] eq "NULL"} continue; set name }]
}

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $results/1_function_drc.rpt -verbose 1

flow_hook post_route

write_db $results/1_function.odb

set channel [open $results/1_function.rpt w]
puts $channel "cells added       [llength $new_insts]"
puts $channel "cells removed     [llength $removed]"
if {[info exists rewired]} {
  puts $channel "pins rewired      $rewired"
}
puts $channel "nets routed again $rerouted"
puts $channel "scan flip-flops   [llength $stitched]"
puts $channel "scan wire added   [format %.1f $scan_wire] um"
close $channel
