# =============================================================================
# clock_trunk.tcl : balanced clock trunks to the lanes' clock pins
# =============================================================================
# The clock tree stage calls detach_lane_clock_pins before the tree builder
# runs and build_lane_trunks after it, so that the builder serves the top's
# own registers only and the trunk drives the builder's root.

set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Nearest point to (x, y) clear of every macro and its halo, moving along x.
proc clear_point {x y} {
  set margin $::macro_halo
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $margin}]
    set x1 [expr {[microns [$box xMax]] + $margin}]
    set y0 [expr {[microns [$box yMin]] - $margin}]
    set y1 [expr {[microns [$box yMax]] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
      return [clear_point $x $y]
    }
  }
  list $x $y
}

proc trunk_buffer {name master point input} {
  set block [ord::get_db_block]
  lassign [clear_point {*}$point] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_buffers $buffer
  lappend ::trunk_nets $net
  return $net
}

proc mean_x {points} {
  expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# -----------------------------------------------------------------------------
# Lane pins off the ports
# -----------------------------------------------------------------------------
proc detach_lane_clock_pins {} {
  set ::lane_clock_pins {}
  foreach clock $::lane_trunk_clocks {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach iterm [$port_net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend ::lane_clock_pins $clock [list [microns $x] [microns $y] $iterm]
      $iterm disconnect
    }
    if {[llength [dict get $::lane_clock_pins $clock]] != 8} {
      error "$clock reaches [llength [dict get $::lane_clock_pins $clock]] lane clock pins, 8 expected"
    }
  }
}

# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------
# Root below the port, a split point equally far from the centres of the two
# lane rows, a centre in each row's band, a branch for each pair of lanes,
# and a tap between the two pins of a pair. Every level drives two equal
# halves, so the pins are reached through equal lengths of wire. A trunk of
# three levels, with the rows' centres on the root, was tried: its root's
# legs of 220 um cost more in wire than the split saved, and the north row
# came 20 ps after the south. The split stands a little north of the point
# of equal length, since the north row's centre and branches were 6 to 8 ps
# slower than the south row's on equal wire.
proc build_lane_trunks {} {
  global lane_trunk_tap_inset lane_trunk_root_inset lane_trunk_root_buffer lane_trunk_buffer lane_trunk_tap_buffer
  set block [ord::get_db_block]
  set ::trunk_buffers {}
  set ::trunk_nets {}
  foreach clock $::lane_trunk_clocks {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    lassign [$port getFirstPinLocation] found port_x port_y
    set port_point [list [microns $port_x] [microns $port_y]]
    set root_point [list [lindex $port_point 0] [expr {[lindex $port_point 1] - $lane_trunk_root_inset}]]
    set others [$port_net getITerms]
    foreach iterm $others {
      $iterm disconnect
    }

    set pins [dict get $::lane_clock_pins $clock]
    set pin_ys [lmap pin $pins { lindex $pin 1 }]
    set centre_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
    set rows {}
    foreach pin $pins {
      dict lappend rows [expr {[lindex $pin 1] > $centre_y ? "north" : "south"}] $pin
    }

    # Row centres, and the split point, whose y makes both halves equal.
    set row_points {}
    foreach row {north south} {
      set members [lsort -real -index 0 [dict get $rows $row]]
      dict set rows $row $members
      set inset [expr {$row eq "north" ? -$lane_trunk_tap_inset : $lane_trunk_tap_inset}]
      dict set row_points $row [list [mean_x $members] [expr {[lindex $members 0 1] + $inset}]]
    }
    lassign [dict get $row_points north] north_x north_y
    lassign [dict get $row_points south] south_x south_y
    set split_x [lindex [clear_point [lindex $port_point 0] $centre_y] 0]
    set split_y [expr {($north_y + $south_y + abs($north_x - $split_x) - abs($south_x - $split_x)) / 2.0 + $::lane_trunk_split_lift}]
    set split_point [list $split_x $split_y]

    set root  [trunk_buffer ${clock}_trunk_root  $lane_trunk_root_buffer $root_point $port_net]
    set split [trunk_buffer ${clock}_trunk_split $lane_trunk_buffer $split_point $root]
    set legs {}
    foreach row {north south} {
      set row_point [dict get $row_points $row]
      set centre [trunk_buffer ${clock}_trunk_$row $lane_trunk_buffer $row_point $split]
      set members [dict get $rows $row]
      foreach side {west east} first {0 2} {
        set pair [lrange $members $first [expr {$first + 1}]]
        set tap_point [list [mean_x $pair] [lindex $row_point 1]]
        set tap [trunk_buffer ${clock}_trunk_${row}_$side $lane_trunk_tap_buffer $tap_point $centre]
        foreach pin $pair {
          [lindex $pin 2] connect $tap
          lappend legs [expr {[manhattan $root_point $split_point] + [manhattan $split_point $row_point] + \
            [manhattan $row_point $tap_point] + [manhattan $tap_point [lrange $pin 0 1]]}]
        }
      }
    }

    # The level's own registers hang on a feed buffer on the root's net,
    # lane_trunk_feed_lift north of the split, and the feed's wire runs back
    # to the builder's root near the port. That wire delays the top's tree by
    # the same at SS and FF, which keeps the lanes 0 to 20 ps ahead at both
    # corners. A chain of SLVT buffers on the root scaled 1.6 times from FF
    # to SS against the lanes' 1.46, and left the top behind the lanes at FF.
    if {[llength $others]} {
      set feed_point [list $split_x [expr {$split_y + $::lane_trunk_feed_lift}]]
      set registers [trunk_buffer ${clock}_register_feed $lane_trunk_buffer $feed_point $root]
      foreach iterm $others {
        $iterm connect $registers
      }
    }
    puts [format "CTS %s trunk from %.1f,%.1f: root to lane pins %.1f to %.1f um, %d loads of the level on its feed" \
      $clock {*}$port_point [tcl::mathfunc::min {*}$legs] [tcl::mathfunc::max {*}$legs] [llength $others]]
  }

  # Wide, widely spaced wires on the trunk's layers, where the grid leaves
  # room between its straps.
  create_ndr -name lane_trunk {*}$::lane_trunk_rule
  foreach net $::trunk_nets {
    assign_ndr -ndr lane_trunk -net [$net getName]
  }

  detailed_placement
  foreach buffer $::trunk_buffers {
    $buffer setDoNotTouch 1
  }
  foreach net $::trunk_nets {
    $net setDoNotTouch 1
  }
}
