# =============================================================================
# check_channels.tcl : plain channels between lanes, keep-out and die edge
# =============================================================================

set def_file $::env(CHECK_DEF)
set lane_lef $::env(CHECK_LANE_LEF)
set platform $::env(PLATFORM_DIR)

set limit 12.0

foreach file [list $def_file $lane_lef] {
  if {![file exists $file]} {
    puts "CHANNELS FAIL no file $file"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $lane_lef
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

# -----------------------------------------------------------------------------
# Lanes, keep-outs and other macros
# -----------------------------------------------------------------------------
# A channel runs between two facing lane edges, or between a lane edge and the
# keep-out or the die edge. It is plain when no macro stands in it.
set lanes {}
set obstacles {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] eq "harq_lane"} {
    dict set lanes [$inst getName] $rect
    lappend obstacles [list [$inst getName] $rect]
  } else {
    lappend macros [list [$inst getName] $rect]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list keep-out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

if {[dict size $lanes] != 8} {
  puts "CHANNELS FAIL [dict size $lanes] lanes placed in $def_file (8 expected)"
  exit 1
}

proc overlap {low1 high1 low2 high2} {
  expr {min($high1, $high2) - max($low1, $low2)}
}

proc holds_macro {x0 y0 x1 y1} {
  foreach macro $::macros {
    lassign [lindex $macro 1] mx0 my0 mx1 my1
    if {[overlap $x0 $x1 $mx0 $mx1] > 0 && [overlap $y0 $y1 $my0 $my1] > 0} {
      return [lindex $macro 0]
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Channel at each lane edge
# -----------------------------------------------------------------------------
set plain {}
set widest 0.0
set failures 0
dict for {name rect} $lanes {
  lassign $rect x0 y0 x1 y1
  foreach side {west east south north} {
    switch $side {
      west  { set gap [expr {$x0 - [$die xMin]}] }
      east  { set gap [expr {[$die xMax] - $x1}] }
      south { set gap [expr {$y0 - [$die yMin]}] }
      north { set gap [expr {[$die yMax] - $y1}] }
    }
    set neighbour "die edge"
    set span [expr {$side in {west east} ? [list $y0 $y1] : [list $x0 $x1]}]
    foreach obstacle $obstacles {
      lassign $obstacle other orect
      if {$other eq $name} continue
      lassign $orect ox0 oy0 ox1 oy1
      switch $side {
        west  { set facing [expr {$ox1 <= $x0 && [overlap $y0 $y1 $oy0 $oy1] > 0}]; set distance [expr {$x0 - $ox1}] }
        east  { set facing [expr {$ox0 >= $x1 && [overlap $y0 $y1 $oy0 $oy1] > 0}]; set distance [expr {$ox0 - $x1}] }
        south { set facing [expr {$oy1 <= $y0 && [overlap $x0 $x1 $ox0 $ox1] > 0}]; set distance [expr {$y0 - $oy1}] }
        north { set facing [expr {$oy0 >= $y1 && [overlap $x0 $x1 $ox0 $ox1] > 0}]; set distance [expr {$oy0 - $y1}] }
      }
      if {$facing && $distance < $gap} {
        set gap $distance
        set neighbour $other
        set span [expr {$side in {west east} ? [list [expr {max($y0, $oy0)}] [expr {min($y1, $oy1)}]] \
                                               : [list [expr {max($x0, $ox0)}] [expr {min($x1, $ox1)}]]}]
      }
    }

    lassign $span low high
    switch $side {
      west  { set macro [holds_macro [expr {$x0 - $gap}] $low $x0 $high] }
      east  { set macro [holds_macro $x1 $low [expr {$x1 + $gap}] $high] }
      south { set macro [holds_macro $low [expr {$y0 - $gap}] $high $y0] }
      north { set macro [holds_macro $low $y1 $high [expr {$y1 + $gap}]] }
    }
    if {$macro ne ""} continue

    # Each channel between two lanes is seen from both of them.
    set key [lsort [list $name $neighbour]]
    if {$neighbour ne "die edge" && $neighbour ne "keep-out" && [dict exists $plain $key]} continue
    if {$neighbour eq "die edge" || $neighbour eq "keep-out"} {
      set key [list $name $side $neighbour]
    }
    set width [um $gap]
    dict set plain $key $width
    set widest [expr {max($widest, $width)}]
    if {$width > $limit} {
      incr failures
      puts [format "  %-8s %-5s to %-9s %7.2f um, over %.0f um" $name $side $neighbour $width $limit]
    } else {
      puts [format "  %-8s %-5s to %-9s %7.2f um" $name $side $neighbour $width]
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[dict size $plain] == 0} {
  puts "CHANNELS FAIL no plain channel found in $def_file"
  exit 1
}
set figure [format "widest plain channel %.2f um of %d (limit %.0f um)" $widest [dict size $plain] $limit]
if {$failures} {
  puts "CHANNELS FAIL $figure, $failures over the limit"
  exit 1
}
puts "CHANNELS PASS $figure"
exit 0
