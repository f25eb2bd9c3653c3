# =============================================================================
# trunk_balance.tcl : lane pins of a routed clock trunk brought closer
# =============================================================================
# The trunk reaches the eight lane pins through equal lengths of wire, yet the
# routed wires leave the pairs of lanes some ps apart, by their neighbours
# and detours. On the routed database a tap buffer of an early pair may take
# a slower threshold of the same footprint, which needs no new routing.

# Late rising arrival at each lane's clock pin, in ps, by lane
proc lane_pin_arrivals {clock scene} {
  set option [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set arrivals {}
  foreach pin [get_pins -quiet u_lane*/$clock] {
    with_output_to_variable text {report_arrival {*}$option -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> late]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] $late
  }
  if {[dict size $arrivals] != 8} {
    error "$clock reaches [dict size $arrivals] lane clock pins, 8 expected"
  }
  return $arrivals
}

proc pin_spread {arrivals} {
  set values [dict values $arrivals]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Spread of the lane pins at the slow and at the fast corner
proc trunk_spreads {clock} {
  if {[llength $::corners] != 2} {
    error "the trunk is balanced with the slow and the fast corner loaded, not $::corners"
  }
  lmap scene $::corners { pin_spread [lane_pin_arrivals $clock [string tolower $scene]] }
}

# The trunk's tap buffers, each driving the pins of two lanes
proc trunk_taps {clock} {
  set block [ord::get_db_block]
  set taps {}
  foreach row {north south} {
    foreach side {west east} {
      set tap [$block findInst ${clock}_trunk_${row}_$side]
      if {$tap eq "NULL"} {
        error "no tap ${clock}_trunk_${row}_$side"
      }
      lappend taps $tap
    }
  }
  return $taps
}

proc swap_threshold {inst master} {
  set old [[$inst getMaster] getName]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
  return $old
}

# Each round tries the next slower threshold on every tap and keeps the one
# that narrows the slow corner's spread most, by step ps at least, while the
# fast corner's spread stays within its start or the slow corner's aim.
proc balance_lane_trunk {clock} {
  set step $::trunk_balance_step
  lassign [trunk_spreads $clock] slow fast
  set start_fast $fast
  puts [format "CTS %s lane pins: %.1f ps apart at SS, %.1f at FF" $clock $slow $fast]
  for {set round 1} {$round <= 8} {incr round} {
    set best ""
    set best_slow [expr {$slow - $step}]
    foreach tap [trunk_taps $clock] {
      set master [[$tap getMaster] getName]
      if {![regexp {^(.*_)(SL|L)$} $master -> stem vt]} continue
      set slower $stem[expr {$vt eq "SL" ? "L" : "R"}]
      swap_threshold $tap $slower
      lassign [trunk_spreads $clock] trial_slow trial_fast
      swap_threshold $tap $master
      if {$trial_slow < $best_slow && $trial_fast <= max($start_fast, $::trunk_balance_aim)} {
        set best [list $tap $slower]
        set best_slow $trial_slow
      }
    }
    if {$best eq ""} break
    lassign $best tap slower
    swap_threshold $tap $slower
    lassign [trunk_spreads $clock] slow fast
    puts [format "CTS %s lane pins: %s to %s, %.1f ps apart at SS, %.1f at FF" \
      $clock [$tap getName] $slower $slow $fast]
  }
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# Each SRAM clock pin has a buffer of its own beside a leaf buffer of its
# clock (cts.tcl). A pin that comes more than the aim before the mean of the
# level's registers, at either corner, takes a slower threshold on its
# buffer, one step at a time, while its worst distance from the mean shrinks.

# Clock pins of the level's SRAMs on the clock
proc sram_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set cell [get_property [$pin instance] ref_name]
    if {[lsearch -exact $::cts_detached_macros $cell] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Distances of a pin's late arrival from the means, by scene, in ps
proc pin_offsets {clock pin means} {
  set offsets {}
  dict for {scene mean} $means {
    set option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text {report_arrival {*}$option -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> late]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    lappend offsets [expr {$late - $mean}]
  }
  return $offsets
}

proc worst_distance {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
}

proc balance_sram_clock_pins {clock} {
  set aim $::sram_pin_aim
  set block [ord::get_db_block]
  set sinks [tail_sinks $clock]
  set means [lindex [tail_excess $sinks [tail_arrivals $clock $sinks] $aim] 2]
  set pins [sram_clock_pins $clock]
  if {![llength $pins]} {
    error "no SRAM clock pin on $clock"
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set offsets [pin_offsets $clock $pin $means]
    puts [format "CTS %s: %s ps from the means" $name [join [lmap value $offsets { format %.1f $value }] /]]
    while {-[tcl::mathfunc::min {*}$offsets] > $aim} {
      set inst [$block findInst [get_full_name [$pin instance]]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      set master [[$buffer getMaster] getName]
      if {![regexp {^(BUF.*_)(SL|L)$} $master -> stem vt]} break
      set slower $stem[expr {$vt eq "SL" ? "L" : "R"}]
      $buffer swapMaster [[ord::get_db] findMaster $slower]
      set trial [pin_offsets $clock $pin $means]
      if {[worst_distance $trial] >= [worst_distance $offsets]} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        break
      }
      puts [format "CTS %s: %s to %s, %s ps from the means (%s before)" $name [$buffer getName] $slower \
        [join [lmap value $trial { format %.1f $value }] /] [join [lmap value $offsets { format %.1f $value }] /]]
      set offsets $trial
    }
  }
}
