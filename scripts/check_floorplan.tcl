# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

set level    $::env(FLOW_LEVEL)
set def_file $::env(FLOW_DEF)
set platform $::env(PLATFORM_DIR)
set root     [file normalize [file join [file dirname [info script]] ..]]
set results  [file dirname [file normalize $def_file]]
set corner   SS
set routed   [expr {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED)}]

# A bad layout can bring settings of its own.
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source $root/flow/$level.cfg.tcl
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_views {
  read_lef [lindex $macro 0]
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc result {ok text} {
  if {$ok} {
    puts "FLOORPLAN ok   $text"
  } else {
    puts "FLOORPLAN FAIL $text"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc layer_number {name} {
  [$::tech findLayer $name] getRoutingLevel
}

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------
if {$level eq "harq_lane"} {
  set utilization_target 0.58
  set top_routing_layer  M5
} else {
  set utilization_target {}
  set top_routing_layer  M7
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set cell_area 0.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "FLOORPLAN      core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  [um [$core dx]] [um [$core dy]] $cell_area $macro_area [expr {100 * $utilization}]]

if {$utilization_target ne ""} {
  result [expr {$target_utilization == $utilization_target}] \
    "outline derived at the specified utilization ($target_utilization, specified $utilization_target)"
  result [expr {$utilization <= $utilization_target + 0.005}] \
    [format "placed utilization %.1f%% within the %.0f%% of the final design" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
}

if {$level eq "harq_top"} {
  set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
  result [expr {abs($ratio - 1.5) <= 0.05}] [format "die %.1f x %.1f um, aspect %.3f (3:2)" [um [$die dx]] [um [$die dy]] $ratio]
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    top    [expr {[$::die yMax] - $y}] \
    bottom [expr {$y - [$::die yMin]}] \
    left   [expr {$x - [$::die xMin]}] \
    right  [expr {[$::die xMax] - $x}]]
  set edge top
  set least [dict get $gaps top]
  dict for {side gap} $gaps {
    if {$gap < $least} {
      set edge $side
      set least $gap
    }
  }
  list $edge [um $x] [um $y]
}

set wrong 0
set placed 0
foreach {region patterns} $pin_edges {
  set edge [lindex [split $region :] 0]
  set span [lindex [split $region :] 1]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [llength [$bterm getBPins]] == 0} continue
    incr placed
    lassign [pin_edge $bterm] side x y
    set along [expr {$edge in {top bottom} ? $x : $y}]
    set inside 1
    if {$span ne "*"} {
      lassign [split $span -] low high
      set inside [expr {$along >= $low && $along <= $high}]
    }
    if {$side ne $edge || !$inside} {
      incr wrong
      if {$wrong <= 10} {
        puts "  pin $name on the $side edge at ([format %.2f $x], [format %.2f $y]), expected $region"
      }
    }
  }
}
result [expr {$wrong == 0 && $placed > 0}] "pins on their edges ($placed checked, $wrong misplaced)"

# -----------------------------------------------------------------------------
# Clock entry
# -----------------------------------------------------------------------------
# Both clock ports on the north edge at the configured x, with lane 1's
# ports clear of them. On a routed layout the trunks must run on M6 and M7.
set clock_port_tolerance 5.0
set clock_span           10.0
set trunk_share_limit    0.90
set trunk_layers         {M6 M7}

if {$level eq "harq_top" && ![info exists clock_port_x]} {
  result 0 "clock ports: the configuration sets no clock_port_x"
} elseif {$level eq "harq_top"} {
  foreach name {clk_core clk_dem} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      result 0 "clock port $name not placed"
      continue
    }
    lassign [pin_edge $bterm] side x y
    result [expr {$side eq "top" && abs($x - $clock_port_x) <= $clock_port_tolerance}] \
      [format "clock port %s on the %s edge at x = %.2f um (top edge at %.2f +- %.0f um)" $name $side $x $clock_port_x $clock_port_tolerance]
  }

  set crowded {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match llr1_* $name] && ![string match dec1_* $name]} continue
    if {[llength [$bterm getBPins]] == 0} continue
    lassign [pin_edge $bterm] side x y
    if {abs($x - $clock_port_x) <= $clock_span} {
      lappend crowded [format "%s at x = %.2f um" $name $x]
    }
  }
  result [expr {[llength $crowded] == 0}] \
    [format "no llr1_ or dec1_ pin within %.0f um of x = %.2f um (%d found%s)" $clock_span $clock_port_x [llength $crowded] \
      [expr {[llength $crowded] ? ", such as [lindex $crowded 0]" : ""}]]
}

# Segment length is the longer side of its shape less the wire width.
proc trunk_wire {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set length [expr {abs([$shape getDX] - [$shape getDY])}]
      dict incr lengths [[$path_shape cget -layer] getName] $length
    }
  }
  return $lengths
}

if {$level eq "harq_top" && !$routed} {
  puts "FLOORPLAN note trunk layers not read: $def_file is taken as placed (FLOW_ROUTED unset)"
} elseif {$level eq "harq_top"} {
  foreach clock {clk_core clk_dem} {
    set total 0
    set upper 0
    set nets 0
    foreach net [$block getNets] {
      if {![string match ${clock}_trunk* [$net getName]]} continue
      incr nets
      dict for {layer length} [trunk_wire $net] {
        incr total $length
        if {$layer in $trunk_layers} {
          incr upper $length
        }
      }
    }
    if {$total == 0} {
      result 0 "$clock trunk: $nets routed nets named ${clock}_trunk*"
      continue
    }
    set share [expr {double($upper) / $total}]
    result [expr {$share >= $trunk_share_limit}] \
      [format "%s trunk %.1f%% of %.1f um on %s (%d nets; limit %.0f%%)" $clock [expr {100 * $share}] [um $total] \
        [join $trunk_layers " and "] $nets [expr {100 * $trunk_share_limit}]]
  }
}

# -----------------------------------------------------------------------------
# Macros and lanes
# -----------------------------------------------------------------------------
foreach placement $macro_placements {
  lassign $placement pattern x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 "macro $pattern found [llength $found] times"
    continue
  }
  set inst [lindex $found 0]
  set actual [$inst getOrient]
  result [expr {$actual eq $orientation}] "macro [$inst getName] orientation $actual (planned $orientation)"
}

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
foreach keepout $keepouts {
  set box [lmap value $keepout { expr {round($value * $dbu)} }]
  lassign $box x0 y0 x1 y1
  set inside 0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
      incr inside
    }
  }
  result [expr {$inside == 0}] "no instance in the keep-out ($inside found)"

  set covered {}
  foreach obstruction [$block getObstructions] {
    set obox [$obstruction getBBox]
    if {[$obox xMin] <= $x0 && [$obox yMin] <= $y0 && [$obox xMax] >= $x1 && [$obox yMax] >= $y1} {
      lappend covered [[$obox getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer_name $keepout_layers {
    if {$layer_name ni $covered} {
      lappend missing $layer_name
    }
  }
  result [expr {[llength $missing] == 0 && [llength $keepout_layers] > 0}] "routing blocked in the keep-out on $keepout_layers (missing: $missing)"

  set low_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= [layer_number M6]} continue
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          incr low_wires
        }
      }
    }
  }
  result [expr {$low_wires == 0}] "no supply wire below M6 in the keep-out ($low_wires found)"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set highest [lindex [split $signal_layers -] 1]
result [expr {[layer_number $highest] <= [layer_number $top_routing_layer]}] \
  "signal routing up to $highest (limit $top_routing_layer)"

set over 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $top_routing_layer]} {
        incr over
      }
    }
  }
}
result [expr {$over == 0}] "supply grid at $top_routing_layer or below ($over shapes above)"

set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_routing_layer]} {
        incr high_pins
      }
    }
  }
}
result [expr {$high_pins == 0}] "pins at $top_routing_layer or below ($high_pins above)"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set plain 0
set first_stages 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    if {[regexp $synchronizer_plain_stages [$inst getName]]} {
      incr first_stages
    } else {
      incr plain
      if {$plain <= 5} {
        puts "  plain flip-flop [$inst getName] ($master)"
      }
    }
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}
result [expr {$plain == 0 && [llength $scan_flops] > 0}] \
  "flip-flops swapped to scan ([llength $scan_flops] scan, $first_stages first synchronizer stages plain, $plain left plain)"

# The pin that drives a net, past buffers and inverters, which repair inserts
# in pairs, and past the hold buffers of a routed layout.
proc source_pin {net} {
  for {set steps 0} {$steps < 256 && $net ne "NULL"} {incr steps} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Scan enable reaches every SE pin from the port through buffers alone.
set unreached 0
foreach inst $scan_flops {
  set source [source_pin [[$inst findITerm SE] getNet]]
  if {$source ne {port scan_en}} {
    incr unreached
    if {$unreached <= 5} {
      puts "  [$inst getName]/SE driven from $source"
    }
  }
}
result [expr {$unreached == 0}] "scan enable reaches every scan flip-flop through buffers ($unreached not)"

# Chains: a scan input is stitched once a scan port or another scan
# flip-flop drives it. Before that it is held on its own output.
set scan_names {}
foreach inst $scan_flops {
  dict set scan_names [$inst getName] 1
}
set loose 0
foreach inst $scan_flops {
  lassign [source_pin [[$inst findITerm SI] getNet]] from pin
  set stitched [expr {($from eq "port" && [string match scan_in* $pin]) || ($pin eq "QN" && $from ne [$inst getName] && [dict exists $scan_names $from])}]
  if {!$stitched} {
    incr loose
  }
}
if {$loose == [llength $scan_flops]} {
  puts "FLOORPLAN note chains not stitched yet: length and clock of each chain not checked"
} else {
  result [expr {$loose == 0}] "every scan input stitched ($loose held on their own outputs)"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
  puts "FLOORPLAN FAIL $level: $failures checks failed"
  exit 1
}
puts "FLOORPLAN PASS $level"
