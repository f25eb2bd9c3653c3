# =============================================================================
# eco_function.tcl : functional patch of the routed top
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(FLOW_START)
clock_tree_constraints
source $::env(FLOW_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Start cells
# -----------------------------------------------------------------------------
# Every cell of the start but the fillers, with its place, for the figures of
# the last stage.
set channel [open $results/start_cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  puts $channel [join [list [$inst getName] [$master getName] $x $y [$inst getOrient]] \t]
}
close $channel

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# New cells and nets
# -----------------------------------------------------------------------------
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the routed top"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the routed top"
  }
  return $inst
}

set new_insts {}
set eco_new_nets {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name of the patch is in the routed top already"
  }
  odb::dbNet_create $block $name
  dict set eco_new_nets $name 1
}
foreach cell [concat $eco_cells $eco_ties $eco_registers] {
  lassign $cell name master
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name of the patch is in the routed top already"
  }
  lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach tie $eco_ties {
  lassign $tie name master pin net
  [[find_inst $name] findITerm $pin] connect [find_net $net]
}

# Nets that gain or lose a pin are routed again.
set touched {}
foreach connection $eco_pins {
  lassign $connection name pin net
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $name has no pin $pin"
  }
  $iterm connect [find_net $net]
  dict set touched $net 1
}

# -----------------------------------------------------------------------------
# Changed endpoints
# -----------------------------------------------------------------------------
set swept {}
set rewired 0
foreach rewire $eco_rewires {
  lassign $rewire name pin net
  set net [find_net $net]
  if {$name eq ""} {
    set term [$block findBTerm $pin]
  } else {
    set term [[find_inst $name] findITerm $pin]
  }
  if {$term eq "NULL"} {
    error "no pin $name $pin in the routed top"
  }
  set old [$term getNet]
  if {$old eq $net} continue
  $term disconnect
  $term connect $net
  incr rewired
  dict set touched [$net getName] 1
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    lappend swept [$old getName]
  }
}
puts "ECO cells added [llength $new_insts], pins rewired $rewired"

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# A gate whose outputs no longer reach a pin or port goes, and so, in turn,
# do the gates that fed only it. Registers, clock gates, blocks and the
# registers that the patch leaves unused stay, so the scan chains keep their
# links.
proc net_is_dead {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  return 1
}

set removed {}
while {[llength $swept]} {
  set net [$block findNet [lindex $swept end]]
  set swept [lrange $swept 0 end-1]
  if {$net eq "NULL" || ![net_is_dead $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![removable $inst]} continue
    set outputs_dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} {
        set outputs_dead 0
      }
    }
    if {!$outputs_dead} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach pin_net $inputs {
      dict set touched [$pin_net getName] 1
      lappend swept [$pin_net getName]
    }
    foreach pin_net $outputs {
      dict unset touched [$pin_net getName]
      odb::dbNet_destroy $pin_net
    }
  } elseif {![llength [$net getITerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "ECO cells removed as dead: [llength $removed]"

set channel [open $results/eco_removed.tsv w]
foreach cell $removed {
  puts $channel [join $cell \t]
}
close $channel
set channel [open $results/eco_registers.tsv w]
foreach register $eco_registers {
  puts $channel [join [lrange $register 0 1] \t]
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
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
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
# clock, through the same clock gates.
if {[llength $eco_registers]} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend leaves [clock_source $leaf] [list $leaf $x $y]
  }
  foreach register $eco_registers {
    lassign $register name master way
    set inst [find_inst $name]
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
    [$inst findITerm CLK] connect $best
    dict set touched [$best getName] 1
    puts "ECO register $name on leaf [$best getName]"
  }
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
puts $channel "pins rewired      $rewired"
puts $channel "nets routed again $rerouted"
close $channel
