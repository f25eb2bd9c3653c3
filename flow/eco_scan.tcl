# =============================================================================
# eco_scan.tcl : new scan flip-flops stitched into the routed chains
# =============================================================================
# Sourced by eco_function.tcl after the repair on global routes, with start
# cells locked. It swaps the new registers named in register_ways, stitches
# them, and leaves their nets to the incremental global route.

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------
# As in the base flow's swap, every new DFFHQN but a synchronizer stage
# becomes the SDFH of the same size and threshold, in the same place. The
# legalizer then makes room for the five sites that the scan flip-flop adds.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}
set enable_tree [buffer_tree $scan_enable {}]
set scan_new {}
set scan_nets {}
foreach name [lsort [dict keys $register_ways]] {
  set inst [$block findInst $name]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  if {[regexp $synchronizer_plain_stages $name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set place [$inst getLocation]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED

  # Scan enable comes from the nearest net of its buffer tree that has taken
  # fewer than four new loads, as other new loads do.
  set best $scan_enable
  set best_distance 1e30
  foreach candidate $enable_tree {
    set driver [driver_place $candidate]
    if {$driver eq "" || ([dict exists $taken $candidate] && [dict get $taken $candidate] >= 4)} continue
    lassign $driver driver_x driver_y
    set distance [expr {abs($driver_x - [lindex $place 0]) + abs($driver_y - [lindex $place 1])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  dict incr taken $best
  $best setDoNotTouch 0
  [$inst findITerm SE] connect $best
  dict set scan_nets [$best getName] 1
  lappend scan_new $name
}
global_connect
puts "ECO new registers swapped to scan flip-flops: [llength $scan_new]"

# -----------------------------------------------------------------------------
# Chains of the database
# -----------------------------------------------------------------------------
# The pin that drives a net, past the buffers, inverters and hold buffers
# that repair puts on scan links.
proc scan_driver {net} {
  for {set steps 0} {$steps < 256 && $net ne "NULL"} {incr steps} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The top's own chains, each from its scan input to its scan output, as a
# dict of port number and flip-flop names.
proc scan_chains {} {
  set block [ord::get_db_block]
  set next {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lassign [scan_driver [[$inst findITerm SI] getNet]] from pin
    if {$from eq "port" && [string match scan_in* $pin]} {
      set key $pin
    } elseif {$pin eq "QN" && $from ne $name} {
      set key $from
    } else {
      continue
    }
    if {[dict exists $next $key]} {
      error "scan link from $key reaches both [dict get $next $key] and $name"
    }
    dict set next $key $name
  }

  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
    set key [$bterm getName]
    if {![dict exists $next $key]} continue
    set members {}
    while {[dict exists $next $key]} {
      set key [dict get $next $key]
      lappend members $key
      if {[llength $members] > 100000} {
        error "scan chain $port does not end"
      }
    }
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    if {[scan_driver $out_net] ne [list [lindex $members end] QN]} {
      error "scan_out\[$port\] is not driven from the last flip-flop of its chain, [lindex $members end]"
    }
    dict set chains $port $members
  }
  return $chains
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set chains [scan_chains]
set places {}
set member_of {}
set successor {}
set lengths {}
set chain_clock {}
set clock_chains {}
dict for {port members} $chains {
  dict set lengths $port [llength $members]
  set clock [lindex [clock_source [[[$block findInst [lindex $members 0]] findITerm CLK] getNet]] end]
  dict set chain_clock $port $clock
  dict lappend clock_chains $clock $port
  set previous ""
  foreach name $members {
    dict set places $name [place_of [$block findInst $name]]
    dict set member_of $name $port
    if {$previous ne ""} {
      dict set successor $previous $name
    }
    set previous $name
  }
}

# -----------------------------------------------------------------------------
# Length limit
# -----------------------------------------------------------------------------
# The chains of one clock are stitched one flip-flop apart in length, and
# the longest sets the shift time. A chain may take new flip-flops until it
# is 2% longer than the shortest chain of its clock, 20 flip-flops for the
# top's clk_core chains.
set scan_length_spread 0.02
set limits {}
dict for {clock ports} $clock_chains {
  set shortest [tcl::mathfunc::min {*}[lmap port $ports { dict get $lengths $port }]]
  foreach port $ports {
    if {[llength $ports] > 1} {
      dict set limits $port [expr {$shortest + int($shortest * $scan_length_spread)}]
    } else {
      dict set limits $port 1000000
    }
  }
}

# -----------------------------------------------------------------------------
# Links for the new flip-flops
# -----------------------------------------------------------------------------
# A link is two flip-flops that follow each other on a chain. Each step takes
# the new flip-flop and the link of its clock's chains that add the least
# scan wire, and puts the flip-flop between the two, so that a new flip-flop
# lands between close neighbours and several can share one stretch of a
# chain. Each flip-flop keeps its 32 cheapest links and looks at every link
# again only when none of those is left.
proc link_cost {from to name} {
  lassign [dict get $::places $from] from_x from_y
  lassign [dict get $::places $to] to_x to_y
  lassign [dict get $::places $name] x y
  expr {abs($x - $from_x) + abs($y - $from_y) + abs($to_x - $x) + abs($to_y - $y)
        - abs($to_x - $from_x) - abs($to_y - $from_y)}
}

proc open_link {link} {
  lassign $link cost from to
  if {![dict exists $::successor $from] || [dict get $::successor $from] ne $to} {
    return 0
  }
  set port [dict get $::member_of $from]
  expr {[dict get $::lengths $port] < [dict get $::limits $port]}
}

proc cheapest_links {name clock} {
  set links {}
  foreach port [dict get $::clock_chains $clock] {
    if {[dict get $::lengths $port] >= [dict get $::limits $port]} continue
    set members [dict get $::chains $port]
    for {set index 1} {$index < [llength $members]} {incr index} {
      set from [lindex $members [expr {$index - 1}]]
      set to   [lindex $members $index]
      lappend links [list [link_cost $from $to $name] $from $to]
    }
  }
  lrange [lsort -real -index 0 $links] 0 31
}

set pending {}
set new_clock {}
foreach name $scan_new {
  set inst [$block findInst $name]
  set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] end]
  if {![dict exists $clock_chains $clock]} {
    error "new scan flip-flop $name is on $clock, which has no chain"
  }
  dict set new_clock $name $clock
  dict set places $name [place_of $inst]
  dict set pending $name [cheapest_links $name $clock]
}

set stitched {}
set scan_wire 0.0
while {[dict size $pending]} {
  set best {}
  dict for {name links} $pending {
    set links [lmap link $links { if {![open_link $link]} continue; set link }]
    if {![llength $links]} {
      set links [cheapest_links $name [dict get $new_clock $name]]
      if {![llength $links]} {
        error "no chain of [dict get $new_clock $name] has room for $name within the length limit"
      }
    }
    dict set pending $name $links
    set link [lindex [lsort -real -index 0 $links] 0]
    if {![llength $best] || [lindex $link 0] < [lindex $best 1 0]} {
      set best [list $name $link]
    }
  }
  lassign $best name link
  lassign $link cost from to
  set port [dict get $member_of $from]
  dict unset pending $name

  # The new flip-flop takes the scan input net of the next one, with any
  # hold buffers on it, and drives the next one's scan input itself. The
  # repair's hold on start cells and nets is lifted for these pins alone.
  set inst [$block findInst $name]
  set next_inst [$block findInst $to]
  set next_input [$next_inst findITerm SI]
  set link_net [$next_input getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "eco_scan_[llength $stitched]"]
    [$inst findITerm QN] connect $output_net
  }
  $next_inst setDoNotTouch 0
  $link_net setDoNotTouch 0
  $output_net setDoNotTouch 0
  [$inst findITerm SI] connect $link_net
  $next_input disconnect
  $next_input connect $output_net
  dict set scan_nets [$link_net getName] 1
  dict set scan_nets [$output_net getName] 1

  set members [dict get $chains $port]
  dict set chains $port [linsert $members [expr {[lsearch -exact $members $from] + 1}] $name]
  dict set successor $from $name
  dict set successor $name $to
  dict set member_of $name $port
  dict incr lengths $port
  set scan_wire [expr {$scan_wire + $cost}]
  lappend stitched [list $name $port $from $to $cost]

  # The two new links are open to the flip-flops still waiting.
  dict for {waiting links} $pending {
    if {[dict get $new_clock $waiting] ne [dict get $chain_clock $port]} continue
    lappend links [list [link_cost $from $name $waiting] $from $name] [list [link_cost $name $to $waiting] $name $to]
    dict set pending $waiting $links
  }
  puts [format "SCAN %s into chain %d between %s and %s, %.1f um" $name $port $from $to $cost]
}

# -----------------------------------------------------------------------------
# Order and records
# -----------------------------------------------------------------------------
# The order is traced again from the database, so that it shows the links as
# made.
set traced [scan_chains]
foreach entry $stitched {
  lassign $entry name port
  if {[lsearch -exact [dict get $traced $port] $name] < 0} {
    error "new scan flip-flop $name is not on chain $port after the stitch"
  }
}

set channel [open $results/scan_order.txt w]
dict for {port members} [lsort -stride 2 -integer -index 0 $traced] {
  foreach name $members {
    puts $channel "$port $name"
  }
}
close $channel

set channel [open $results/scan_chains.tsv w]
puts $channel "port\tclock\tlength\tnew\tfirst\tlast"
dict for {port members} [lsort -stride 2 -integer -index 0 $traced] {
  set added [llength [lsearch -all -exact [lmap entry $stitched { lindex $entry 1 }] $port]]
  puts $channel [join [list $port [dict get $chain_clock $port] [llength $members] $added [lindex $members 0] [lindex $members end]] \t]
  puts [format "SCAN chain %2d  %-9s %5d flip-flops, %2d new" $port [dict get $chain_clock $port] [llength $members] $added]
}
close $channel

set channel [open $results/eco_scan.tsv w]
puts $channel "flip-flop\tport\tfollows\tprecedes\twire_um"
foreach entry $stitched {
  lassign $entry name port from to cost
  puts $channel [join [list $name $port $from $to [format %.2f $cost]] \t]
}
close $channel

# The wires of the changed nets go, and the router draws them again.
foreach name [dict keys $scan_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![dict exists $touched $name]} {
    dict set touched $name 1
    incr rerouted
  }
}

puts "SCAN new flip-flops stitched        [llength $stitched]"
puts "SCAN stitch wire added (Manhattan)  [format %.1f $scan_wire] um"
