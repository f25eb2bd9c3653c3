# =============================================================================
# scan_stitch.tcl : scan chains stitched by location
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results/4_global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scan flip-flops by clock
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] end]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Chains for each clock
# -----------------------------------------------------------------------------
# The constraints time each scan port on the clock of its chain, so the count
# of chains of each clock is fixed in the settings, not found here.
set scan_domains [dict keys $scan_chains]
foreach clock [dict keys $flops] {
  if {$clock ni $scan_domains} {
    error "scan flip-flops on $clock, which has no chains"
  }
}
foreach clock $scan_domains {
  if {![dict exists $flops $clock]} {
    error "clock $clock has no scan flip-flops"
  }
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# A clock's flip-flops are cut into slabs of equal count across the edge that
# holds the scan ports. Each chain runs out from the ports along the first
# half of its slab and back along the second half, in bands that it crosses
# alternately, so it ends near where it starts.
if {$scan_slab_axis eq "x"} {
  set across 1
  set along  2
} else {
  set across 2
  set along  1
}

proc order_half {members across along outward} {
  set count [llength $members]
  if {$count == 0} {
    return {}
  }
  set values_across [lmap member $members { lindex $member $across }]
  set values_along  [lmap member $members { lindex $member $along }]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$values_across] - [tcl::mathfunc::min {*}$values_across])}]
  set start  [tcl::mathfunc::min {*}$values_along]
  set length [expr {max(1.0, [tcl::mathfunc::max {*}$values_along] - $start)}]
  set bands  [expr {max(1, round(sqrt($count * $length / (3.0 * $width))))}]
  set band_height [expr {$length / $bands * 1.000001}]

  set keyed {}
  foreach member $members {
    set band [expr {int(([lindex $member $along] - $start) / $band_height)}]
    if {!$outward} {
      set band [expr {$bands - 1 - $band}]
    }
    set position [lindex $member $across]
    if {$band % 2} {
      set position [expr {-$position}]
    }
    lappend keyed [list $band $position $member]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc port_position {name axis} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set next_port $scan_first_port
set plan {}
foreach clock $scan_domains {
  set members [lsort -real -index $across [dict get $flops $clock]]
  set count [dict get $scan_chains $clock]
  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend ports [list $next_port [port_position "scan_in\[$next_port\]" $scan_slab_axis]]
    incr next_port
  }
  set ports [lsort -real -index 1 $ports]

  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set slab  [lrange $members $first $last]
    set middle [expr {[llength $slab] / 2}]
    set order [concat \
      [order_half [lrange $slab 0 [expr {$middle - 1}]] $across $along 1] \
      [order_half [lrange $slab $middle end] $across $along 0]]
    lappend plan [list [lindex $ports $chain 0] $clock [lmap member $order { lindex $member 0 }]]
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# ASAP7's scan flip-flop has QN alone, so every stage inverts: a chain of n
# flip-flops passes its input inverted n times. The scan output's port buffer,
# tied low in the RTL, is moved onto the chain's last output.
set record [open $results/scan_chains.tsv w]
puts $record "port\tclock\tlength\tfirst\tlast"
set ties {}
set wire_length 0.0
foreach entry [lsort -integer -index 0 $plan] {
  lassign $entry port clock members
  set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous $in_net
  set previous_place [list [port_position "scan_in\[$port\]" x] [port_position "scan_in\[$port\]" y]]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set wire_length [expr {$wire_length + abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
    set previous_place $place
  }

  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_out\[$port\] has no driver"
  }
  set port_buffer [$driver getInst]
  set buffer_input [$port_buffer findITerm A]
  if {$buffer_input eq "NULL"} {
    error "scan_out\[$port\] is driven by [[$port_buffer getMaster] getName], not a buffer"
  }
  lappend ties [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous

  puts $record "$port\t$clock\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
  puts [format "SCAN chain %2d  %-9s %5d flip-flops" $port $clock [llength $members]]
}
close $record

# The order of every chain, flip-flop by flip-flop, for the shift simulation.
set order_file [open $results/scan_order.txt w]
foreach entry [lsort -integer -index 0 $plan] {
  lassign $entry port clock members
  foreach inst $members {
    puts $order_file "$port [$inst getName]"
  }
}
close $order_file

# Tie cells that fed only the scan outputs.
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
  set tie [[$net getFirstOutput] getInst]
  if {[regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

puts "SCAN chains                  [llength $plan]"
puts "SCAN stitch wire (Manhattan) [format %.0f $wire_length] um"

write_db      $results/4_scan_stitch.odb
write_def     $results/4_scan_stitch.def
write_verilog $results/4_scan_stitch.v
