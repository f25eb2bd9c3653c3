# =============================================================================
# clock_tail.tcl : late leaf groups of a built clock tree
# =============================================================================

proc tail_scenes {} {
  if {[llength $::corners] > 1} {
    return [lmap name $::corners { string tolower $name }]
  }
  return [list ""]
}

# Clock pins of the level's own registers, each with its database pin
proc tail_sinks {clock} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend sinks [list $pin [$inst findITerm [get_property $pin lib_pin_name]]]
  }
  return $sinks
}

# Late rising arrival of every sink, by scene
proc tail_arrivals {clock sinks} {
  set arrivals {}
  foreach scene [tail_scenes] {
    set option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set values {}
    foreach sink $sinks {
      with_output_to_variable text {report_arrival {*}$option -digits 3 [lindex $sink 0]}
      if {![regexp "\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> late]} {
        error "no $clock arrival at [get_full_name [lindex $sink 0]]"
      }
      lappend values $late
    }
    dict set arrivals $scene $values
  }
  return $arrivals
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Squared lateness beyond the aim, summed over sinks and scenes, with the
# latest sink after its scene's mean and the means
proc tail_excess {sinks arrivals aim} {
  set excess 0.0
  set latest -1e9
  set means {}
  dict for {scene values} $arrivals {
    set mean [mean_of $values]
    dict set means $scene $mean
    foreach value $values {
      set late [expr {$value - $mean}]
      set latest [expr {max($latest, $late)}]
      if {$late > $aim} {
        set excess [expr {$excess + ($late - $aim) ** 2}]
      }
    }
  }
  list $excess $latest $means
}

# Leaf nets with sinks beyond the aim, the largest excess first
proc late_leaves {sinks arrivals aim} {
  set leaves {}
  dict for {scene values} $arrivals {
    set mean [mean_of $values]
    foreach sink $sinks value $values {
      set late [expr {$value - $mean - $aim}]
      if {$late <= 0} continue
      set name [[[lindex $sink 1] getNet] getName]
      set sum [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : 0.0}]
      dict set leaves $name [expr {$sum + $late ** 2}]
    }
  }
  lmap {name excess} [lsort -stride 2 -index 1 -real -decreasing $leaves] { set name }
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  $inst findITerm A
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
}

# Cells above a leaf net, nearest first, up to the lane trunk's feed
proc clock_path {net} {
  set cells {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[$cell isDoNotTouch]} break
    lappend cells $cell
    set net [[clock_input $cell] getNet]
  }
  return $cells
}

# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------
# Moves that the stage allows, and whether the wires are estimated again
# after each one. On routed wires only a gate's threshold may change.
set ::tail_kinds    {threshold split}
set ::tail_estimate 1

proc tail_refresh {} {
  if {$::tail_estimate} {
    estimate_parasitics -placement
  }
}

proc tail_moves {cells} {
  set moves {}
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[regexp {^(ICG.*_)(R|L)$} $master -> stem vt] && "threshold" in $::tail_kinds} {
      foreach faster [lrange {R L SL} [lsearch {R L SL} $vt]+1 end] {
        lappend moves [list threshold $cell $stem$faster]
      }
    } elseif {[string match BUF* $master] && "split" in $::tail_kinds && \
              [load_count [[$cell findITerm Y] getNet]] >= $::cts_tail_split_loads} {
      lappend moves [list split $cell {}]
    }
  }
  return $moves
}

# Applies a move and returns the one that takes it back.
proc tail_move {move} {
  set block [ord::get_db_block]
  lassign $move kind cell argument
  switch $kind {
    threshold {
      set master [[$cell getMaster] getName]
      $cell swapMaster [[ord::get_db] findMaster $argument]
      return [list threshold $cell $master]
    }
    split {
      set net [[$cell findITerm Y] getNet]
      lassign [$cell getLocation] cell_x cell_y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm [expr {abs($x - $cell_x) + abs($y - $cell_y)}]]
      }
      set far [lrange [lsort -integer -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
      incr ::tail_copies
      set copy [odb::dbInst_create $block [$cell getMaster] clkbuf_tail_$::tail_copies]
      set copy_net [odb::dbNet_create $block clknet_tail_$::tail_copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$cell findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
      }

      # The copy stands beside its original, since one placed among its
      # loads lengthened the net above and delayed every sibling there.
      $copy setLocation [expr {$cell_x - [[$cell getMaster] getWidth]}] $cell_y
      $copy setPlacementStatus PLACED
      return [list join $cell [list $copy $copy_net]]
    }
    join {
      lassign $argument copy copy_net
      set net [[$cell findITerm Y] getNet]
      foreach iterm [$copy_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $copy_net
      return {}
    }
  }
}

proc move_text {move} {
  lassign $move kind cell argument
  string trim "$kind [$cell getName] $argument"
}

# -----------------------------------------------------------------------------
# Trim
# -----------------------------------------------------------------------------
# The latest leaf group not yet tried gets every move on its clock path. The
# move that lowers the excess most, by 3% at least, stays, provided no
# scene's mean moves by more than the allowed shift, and every group may be
# tried again after it.
proc trim_clock_tail {clock} {
  set aim $::cts_tail_aim
  set ::tail_copies 0
  set sinks [tail_sinks $clock]
  set arrivals [tail_arrivals $clock $sinks]
  lassign [tail_excess $sinks $arrivals $aim] excess latest start_means
  puts [format "CTS %s tail: %d sinks, latest %.1f ps after the mean, excess %.0f" $clock [llength $sinks] $latest $excess]

  set tried {}
  for {set round 1} {$round <= $::cts_tail_rounds} {incr round} {
    set leaf ""
    foreach name [late_leaves $sinks $arrivals $aim] {
      if {![dict exists $tried $name]} {
        set leaf $name
        break
      }
    }
    if {$leaf eq ""} break
    dict set tried $leaf 1

    set best ""
    set best_excess [expr {0.97 * $excess}]
    foreach move [tail_moves [clock_path [[ord::get_db_block] findNet $leaf]]] {
      set undo [tail_move $move]
      tail_refresh
      lassign [tail_excess $sinks [tail_arrivals $clock $sinks] $aim] trial_excess trial_latest trial_means
      tail_move $undo
      set shift 0.0
      dict for {scene mean} $trial_means {
        set shift [expr {max($shift, abs($mean - [dict get $start_means $scene]))}]
      }
      if {$shift <= $::cts_tail_mean_shift && $trial_excess < $best_excess} {
        set best $move
        set best_excess $trial_excess
      }
    }
    if {$best eq ""} {
      tail_refresh
      continue
    }

    tail_move $best
    tail_refresh
    set arrivals [tail_arrivals $clock $sinks]
    lassign [tail_excess $sinks $arrivals $aim] excess latest means
    puts [format "CTS %s tail: %s for %s, latest %.1f ps after the mean, excess %.0f" $clock [move_text $best] $leaf $latest $excess]
    set tried {}
  }

  dict for {scene mean} [lindex [tail_excess $sinks $arrivals $aim] 2] {
    puts [format "CTS %s tail: mean %s %.1f ps (%.1f before)" $clock $scene $mean [dict get $start_means $scene]]
  }
}
