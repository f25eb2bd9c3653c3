#!/usr/bin/env tclsh
# =============================================================================
# check_clock_tree.tcl : clock insertion, skew, entry and the skew schedule
# =============================================================================

if {[llength $argv] != 3} {
  puts "CLOCK_TREE FAIL usage: check_clock_tree.tcl SS_ARRIVALS FF_ARRIVALS SCHEDULE"
  exit 1
}
lassign $argv arrivals_file ff_arrivals_file schedule_file

# -----------------------------------------------------------------------------
# Limits at SS, net of scheduled offsets
# -----------------------------------------------------------------------------
set top_insertion_limit  350.0
set lane_insertion_limit 595.0
set skew_limit           80.0
set lane_to_top_limit    100.0
set offset_limit         150.0

# A scheduled endpoint must sit within this much of its stated offset, a
# quarter of the skew allowed in a level.
set offset_tolerance     20.0

# Clock entry, at SS and FF as marked
set lane_lead_low        0.0
set lane_lead_high       20.0
set top_latest_limit     12.0
set lane_port_spread     10.0
set llr_capture_limit    10.0

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

proc give_up {text} {
  puts "CLOCK_TREE FAIL $text"
  exit 1
}

# -----------------------------------------------------------------------------
# Skew schedule
# -----------------------------------------------------------------------------
# The schedule's table has a column of endpoints, each a name pattern in
# double back quotes, and a column of offsets in ps (early is positive).
# Continuation lines leave the offset column empty.
if {![file exists $schedule_file]} {
  give_up "no skew schedule $schedule_file"
}
set stream [open $schedule_file]
set lines [split [read $stream] \n]
close $stream

proc columns {rule} {
  set spans {}
  set start -1
  for {set index 0} {$index <= [string length $rule]} {incr index} {
    set char [string index $rule $index]
    if {$char eq "=" && $start < 0} {
      set start $index
    } elseif {$char ne "=" && $start >= 0} {
      lappend spans [list $start [expr {$index - 1}]]
      set start -1
    }
  }
  return $spans
}

proc cell {line span} {
  string trim [string range $line {*}$span]
}

set schedule {}
set tables 0
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
  set rule [lindex $lines $index]
  if {![regexp {^=+(\s+=+)+\s*$} $rule]} continue
  set spans [columns $rule]
  set header [lindex $lines [expr {$index + 1}]]
  set endpoint_column -1
  set offset_column -1
  for {set column 0} {$column < [llength $spans]} {incr column} {
    set title [string tolower [cell $header [lindex $spans $column]]]
    if {[string match *endpoint* $title]} { set endpoint_column $column }
    if {[string match *offset* $title]} { set offset_column $column }
  }
  if {$endpoint_column < 0 || $offset_column < 0} continue
  incr tables

  # Rows run from the rule under the header to the closing rule.
  set row_start [expr {$index + 3}]
  set row {}
  for {set index $row_start} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^=+(\s+=+)+\s*$} $line]} break
    if {[string trim $line] eq ""} continue
    set endpoints [cell $line [lindex $spans $endpoint_column]]
    set offset [cell $line [lindex $spans $offset_column]]
    if {$offset ne ""} {
      if {[dict size $row]} { lappend schedule $row }
      if {![regexp {^([-+]?\d+(?:\.\d+)?)(?:\s*ps)?$} $offset -> offset]} {
        give_up "offset '$offset' in $schedule_file is not a number of ps"
      }
      set row [dict create offset $offset patterns {}]
    } elseif {![dict size $row]} {
      give_up "row without an offset in $schedule_file: $line"
    }
    foreach {all pattern} [regexp -all -inline {``([^`]+)``} $endpoints] {
      dict lappend row patterns $pattern
    }
  }
  if {[dict size $row]} { lappend schedule $row }
}
# A schedule without offsets has no such table.
if {$tables > 1} {
  give_up "$tables tables with endpoint and offset columns in $schedule_file (one expected)"
}
# A row of no endpoint stands for an empty schedule, and must offset nothing.
set listed {}
foreach row $schedule {
  if {[llength [dict get $row patterns]] == 0} {
    if {[dict get $row offset] != 0} {
      give_up "an offset of [dict get $row offset] ps with no endpoint in $schedule_file"
    }
    continue
  }
  lappend listed $row
}
set schedule $listed

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# A line without the kind column is a clk_core register or SRAM clock pin.
proc read_arrivals {file} {
  if {![file exists $file]} {
    give_up "no clock arrivals $file"
  }
  set stream [open $file]
  set header [gets $stream]
  if {[string match "*ideal clocks*" $header]} {
    close $stream
    give_up "clocks are ideal in $file: no tree to measure"
  }
  set registers {}
  set entry {}
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] ni {4 5} || ![string is double -strict [lindex $fields 2]]} {
      close $stream
      give_up "unreadable line in $file: $line"
    }
    lassign $fields pin master late early kind
    if {$kind eq ""} {
      set kind register
    }
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set sink [dict create instance $instance master $master late $late offset 0.0]
    switch -- $kind {
      register {
        dict set registers $pin $sink
      }
      clk_core_port - clk_dem_port - llr_capture {
        dict set entry $kind $pin $sink
      }
      default {
        close $stream
        give_up "unknown kind '$kind' in $file: $line"
      }
    }
  }
  close $stream
  if {[dict size $registers] == 0} {
    give_up "no register arrivals in $file"
  }
  list $registers $entry
}

lassign [read_arrivals $arrivals_file] sinks entry_pins
lassign [read_arrivals $ff_arrivals_file] ff_sinks ff_entry_pins

# -----------------------------------------------------------------------------
# Scheduled offsets
# -----------------------------------------------------------------------------
# Offsets are allowed only at the page-buffer SRAM clock pins and at the
# registers of the prefetch scheduler's issue loop.
proc allowed {sink} {
  expr {[dict get $sink master] eq "fakeram_256x128" || [string match u_datapath.u_prefetch_sched.* [dict get $sink instance]]}
}

set scheduled {}
foreach row $schedule {
  set offset [dict get $row offset]
  verdict [expr {abs($offset) <= $offset_limit}] [format "offset %.1f ps within %.0f ps" $offset $offset_limit]
  foreach pattern [dict get $row patterns] {
    # Brackets in the names are literal, only * and ? are wildcards.
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched 0
    set refused {}
    dict for {pin sink} $sinks {
      if {![string match $glob [dict get $sink instance]]} continue
      incr matched
      if {![allowed $sink]} {
        lappend refused [dict get $sink instance]
        continue
      }
      dict set sinks $pin offset $offset
      dict set scheduled $pin $offset
    }
    verdict [expr {$matched > 0}] "$pattern matches $matched clock pins"
    verdict [expr {[llength $refused] == 0}] \
      "$pattern only at SRAM and issue-loop endpoints ([llength $refused] others[expr {[llength $refused] ? ", such as [lindex $refused 0]" : ""}])"
  }
}

# -----------------------------------------------------------------------------
# Insertion and skew, net of offsets
# -----------------------------------------------------------------------------
set top_flops {}
set top_sinks {}
set lane_flops {}
set reference {}
dict for {pin sink} $sinks {
  set net [expr {[dict get $sink late] + [dict get $sink offset]}]
  if {[regexp {^(u_lane\d+)/} $pin -> lane]} {
    dict lappend lane_flops $lane $net
    continue
  }
  lappend top_sinks $net
  if {![string match fake* [dict get $sink master]]} {
    lappend top_flops $net
    if {![dict exists $scheduled $pin]} {
      lappend reference [dict get $sink late]
    }
  }
}
if {[llength $top_flops] == 0 || [dict size $lane_flops] != 8} {
  give_up "[llength $top_flops] top flip-flops and [dict size $lane_flops] lanes in $arrivals_file (8 expected)"
}

proc maximum {values} { tcl::mathfunc::max {*}$values }
proc minimum {values} { tcl::mathfunc::min {*}$values }

set top_insertion [maximum $top_flops]
set top_skew [expr {[maximum $top_sinks] - [minimum $top_sinks]}]
verdict [expr {$top_insertion <= $top_insertion_limit}] \
  [format "top flip-flop insertion %.1f ps (limit %.0f)" $top_insertion $top_insertion_limit]
verdict [expr {$top_skew <= $skew_limit}] \
  [format "top skew %.1f ps over %d flip-flops and SRAM clock pins (limit %.0f)" $top_skew [llength $top_sinks] $skew_limit]

set lane_all {}
set lane_skew 0.0
set lane_insertion 0.0
dict for {lane values} $lane_flops {
  set skew [expr {[maximum $values] - [minimum $values]}]
  set lane_skew [expr {max($lane_skew, $skew)}]
  set lane_insertion [expr {max($lane_insertion, [maximum $values])}]
  lappend lane_all {*}$values
  puts [format "        %-8s %6d flip-flops, insertion %6.1f to %6.1f ps, skew %5.1f ps" $lane [llength $values] \
    [minimum $values] [maximum $values] $skew]
}
verdict [expr {$lane_insertion <= $lane_insertion_limit}] \
  [format "lane flip-flop insertion %.1f ps (limit %.0f)" $lane_insertion $lane_insertion_limit]
verdict [expr {$lane_skew <= $skew_limit}] [format "worst skew within a lane %.1f ps (limit %.0f)" $lane_skew $skew_limit]

set lane_to_top [expr {max([maximum $lane_all] - [minimum $top_flops], [maximum $top_flops] - [minimum $lane_all])}]
verdict [expr {$lane_to_top <= $lane_to_top_limit}] \
  [format "lane flip-flops to top flip-flops at most %.1f ps apart (limit %.0f)" $lane_to_top $lane_to_top_limit]

# -----------------------------------------------------------------------------
# Schedule against the tree
# -----------------------------------------------------------------------------
# The measured offset of an endpoint is how much earlier than the mean of
# the top's unscheduled flip-flops its clock arrives.
set mean [expr {[tcl::mathop::+ {*}$reference] / double([llength $reference])}]
set worst_mismatch 0.0
set worst_pin ""
dict for {pin offset} $scheduled {
  set measured [expr {$mean - [dict get $sinks $pin late]}]
  set mismatch [expr {abs($measured - $offset)}]
  if {$mismatch >= $worst_mismatch} {
    set worst_mismatch $mismatch
    set worst_pin [format "%s measured %.1f ps, scheduled %.1f ps" $pin $measured $offset]
  }
}
if {[dict size $scheduled]} {
  verdict [expr {$worst_mismatch <= $offset_tolerance}] \
    [format "%d scheduled endpoints within %.0f ps of their offsets (worst: %s)" [dict size $scheduled] $offset_tolerance $worst_pin]
} else {
  puts "  ok    no offset scheduled"
}

# A page-buffer SRAM that the schedule leaves out must have no offset either.
set worst_mismatch 0.0
set worst_pin ""
set unscheduled 0
dict for {pin sink} $sinks {
  if {[dict get $sink master] ne "fakeram_256x128" || [dict exists $scheduled $pin]} continue
  incr unscheduled
  set measured [expr {$mean - [dict get $sink late]}]
  if {abs($measured) >= $worst_mismatch} {
    set worst_mismatch [expr {abs($measured)}]
    set worst_pin [format "%s measured %.1f ps" $pin $measured]
  }
}
if {$unscheduled} {
  verdict [expr {$worst_mismatch <= $offset_tolerance}] \
    [format "%d unscheduled page-buffer SRAM clock pins within %.0f ps of the top's mean (worst: %s)" $unscheduled $offset_tolerance $worst_pin]
}

# -----------------------------------------------------------------------------
# Clock entry
# -----------------------------------------------------------------------------
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc lane_of {pin} {
  if {[regexp {^(u_lane\d+)/} $pin -> lane]} {
    return $lane
  }
  return ""
}

# The lanes lead the top by the difference of the two means, since flat
# timing counts the port budgets from the mean of all registers. The top's
# latest flip-flop is taken net of its scheduled offset.
set means {}
foreach corner {SS FF} corner_sinks [list $sinks $ff_sinks] {
  set lane_values {}
  set top_values {}
  set top_reference {}
  dict for {pin sink} $corner_sinks {
    if {[string match fake* [dict get $sink master]]} continue
    set late [dict get $sink late]
    if {[lane_of $pin] ne ""} {
      lappend lane_values $late
      continue
    }
    if {[dict exists $scheduled $pin]} {
      lappend top_values [expr {$late + [dict get $scheduled $pin]}]
    } else {
      lappend top_values $late
      lappend top_reference $late
    }
  }
  if {[llength $lane_values] == 0 || [llength $top_reference] == 0} {
    verdict 0 "$corner: [llength $lane_values] lane and [llength $top_reference] unscheduled top flip-flops"
    continue
  }
  set lane_mean [mean $lane_values]
  set top_mean [mean $top_reference]
  set lead [expr {$top_mean - $lane_mean}]
  dict set means $corner [format "lanes %.1f, top %.1f ps" $lane_mean $top_mean]
  verdict [expr {$lead >= $lane_lead_low && $lead <= $lane_lead_high}] \
    [format "%s lane flip-flops ahead of the top's by %.1f ps (means: lanes %.1f over %d, top %.1f over %d; window %.0f to %.0f)" \
      $corner $lead $lane_mean [llength $lane_values] $top_mean [llength $top_reference] $lane_lead_low $lane_lead_high]
  set latest [expr {[maximum $top_values] - $top_mean}]
  verdict [expr {$latest <= $top_latest_limit}] \
    [format "%s latest top flip-flop %.1f ps after the top's mean (%.1f ps; limit %.0f)" \
      $corner $latest [maximum $top_values] $top_latest_limit]
}

# Lane clock ports at SS. The lane's own tree from its port to its latest
# flip-flop, and the clk_dem port, are given for reference.
set port_values {}
if {[dict exists $entry_pins clk_core_port]} {
  dict for {pin sink} [dict get $entry_pins clk_core_port] {
    set lane [lane_of $pin]
    set late [dict get $sink late]
    lappend port_values $late
    set text [format "        %-8s clk_core port %6.1f ps" $lane $late]
    if {[dict exists $lane_flops $lane]} {
      append text [format ", to its latest flip-flop %6.1f ps" [expr {[maximum [dict get $lane_flops $lane]] - $late}]]
    }
    if {[dict exists $entry_pins clk_dem_port $lane/clk_dem]} {
      append text [format ", clk_dem port %6.1f ps" [dict get $entry_pins clk_dem_port $lane/clk_dem late]]
    }
    puts $text
  }
}
if {[llength $port_values] == 8} {
  set spread [expr {[maximum $port_values] - [minimum $port_values]}]
  verdict [expr {$spread <= $lane_port_spread}] \
    [format "SS lane clk_core ports within %.1f ps (%.1f to %.1f ps; limit %.0f)" \
      $spread [minimum $port_values] [maximum $port_values] $lane_port_spread]
} else {
  set spread ""
  verdict 0 "SS lane clk_core ports: [llength $port_values] in $arrivals_file (8 expected)"
}

# LLR capture registers at FF, against their mean over all lanes
set capture_values {}
set capture_lanes {}
if {[dict exists $ff_entry_pins llr_capture]} {
  dict for {pin sink} [dict get $ff_entry_pins llr_capture] {
    lappend capture_values [dict get $sink late]
    dict lappend capture_lanes [lane_of $pin] [dict get $sink late]
  }
}
if {[dict size $capture_lanes] == 8 && ![dict exists $capture_lanes ""]} {
  set capture_mean [mean $capture_values]
  set capture_worst [expr {max([maximum $capture_values] - $capture_mean, $capture_mean - [minimum $capture_values])}]
  foreach lane [lsort -dictionary [dict keys $capture_lanes]] {
    set values [dict get $capture_lanes $lane]
    puts [format "        %-8s %6d llr capture registers at FF, clk_dem %6.1f to %6.1f ps" $lane [llength $values] \
      [minimum $values] [maximum $values]]
  }
  verdict [expr {$capture_worst <= $llr_capture_limit}] \
    [format "FF llr capture registers within %.1f ps of their mean %.1f ps (%d registers, %.1f to %.1f ps; limit %.0f)" \
      $capture_worst $capture_mean [llength $capture_values] [minimum $capture_values] [maximum $capture_values] $llr_capture_limit]
} else {
  set capture_worst ""
  verdict 0 "FF llr capture registers: [llength $capture_values] in $ff_arrivals_file, in [dict size $capture_lanes] lanes (8 expected)"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set figure [format "top insertion %.1f ps, lane insertion %.1f ps, skew top %.1f and lane %.1f ps, lane to top %.1f ps, %d scheduled endpoints" \
  $top_insertion $lane_insertion $top_skew $lane_skew $lane_to_top [dict size $scheduled]]
foreach corner {SS FF} {
  if {[dict exists $means $corner]} {
    append figure ", $corner means [dict get $means $corner]"
  }
}
append figure [expr {$spread eq "" ? ", lane ports not read" : [format ", lane ports %.1f ps apart" $spread]}]
append figure [expr {$capture_worst eq "" ? ", llr captures not read" : [format ", llr captures %.1f ps off their mean" $capture_worst]}]
if {$failures} {
  puts "CLOCK_TREE FAIL $figure ($failures items failed)"
  exit 1
}
puts "CLOCK_TREE PASS $figure"
exit 0
