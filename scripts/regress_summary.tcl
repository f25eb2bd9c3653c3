#!/usr/bin/env tclsh
# =============================================================================
# regress_summary.tcl : verdicts of the seed regression
# =============================================================================

if {[llength $argv] != 2} {
  puts "REGRESS FAIL usage: regress_summary.tcl RUN_LIST RESULTS"
  exit 1
}
lassign $argv list_file results

# -----------------------------------------------------------------------------
# Run list
# -----------------------------------------------------------------------------
set entries {}
set problems {}
if {[catch {open $list_file} channel]} {
  puts "REGRESS FAIL cannot read $list_file"
  exit 1
}
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3 || ![string is digit -strict [lindex $line 2]] || [lindex $line 2] < 1} {
    lappend problems "$list_file:$number: not 'bench run seeds': $line"
    continue
  }
  lassign $line bench run seeds
  if {[dict exists $entries "$bench $run"]} {
    lappend problems "$list_file:$number: $bench $run listed twice"
    continue
  }
  dict set entries "$bench $run" $seeds
}
close $channel
if {[dict size $entries] == 0} {
  lappend problems "$list_file names no run"
}

# -----------------------------------------------------------------------------
# Seed verdicts
# -----------------------------------------------------------------------------
# A seed passes only with a zero exit and BENCH PASS as its last line. A
# crash, a time-out or a log without a verdict fails it.
proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel]] "\n"]
  close $channel
  return $lines
}

proc seed_verdict {log status_file} {
  if {![file exists $log] || ![file exists $status_file]} {
    return [list 0 "did not run (no log or exit status)"]
  }
  set status [string trim [lindex [read_lines $status_file] 0]]
  set lines [read_lines $log]
  set first_error ""
  foreach line $lines {
    if {[regexp {\mERROR\M} $line]} {
      set first_error $line
      break
    }
  }
  if {$status eq "124"} {
    return [list 0 "timed out[expr {$first_error eq "" ? "" : ", first error: $first_error"}]"]
  }
  if {$status eq "0" && [lindex $lines end] eq "BENCH PASS" && $first_error eq ""} {
    return [list 1 ""]
  }
  if {$first_error ne ""} {
    return [list 0 $first_error]
  }
  if {[lsearch -exact $lines "BENCH FAIL"] >= 0} {
    return [list 0 "BENCH FAIL without an ERROR line"]
  }
  return [list 0 "exit $status without a verdict, last line: [lindex $lines end]"]
}

set report {}
lappend report [format "%-14s %-18s %6s %7s %7s" bench run seeds passed failed]
set total_seeds  0
set total_failed 0
dict for {key seeds} $entries {
  lassign $key bench run
  set passed 0
  set failures {}
  for {set seed 1} {$seed <= $seeds} {incr seed} {
    set base [file join $results $bench $run $seed]
    lassign [seed_verdict $base.log $base.status] ok text
    if {$ok} {
      incr passed
    } else {
      lappend failures "  seed $seed: $text"
    }
  }
  set failed [llength $failures]
  incr total_seeds $seeds
  incr total_failed $failed
  lappend report [format "%-14s %-18s %6d %7d %7d" $bench $run $seeds $passed $failed]
  foreach failure $failures {
    lappend report $failure
  }
}

foreach problem $problems {
  lappend report "  list: $problem"
}
if {$total_failed == 0 && [llength $problems] == 0} {
  lappend report "REGRESS PASS $total_seeds seeds in [dict size $entries] runs"
  set code 0
} else {
  lappend report "REGRESS FAIL $total_failed of $total_seeds seeds failed, [llength $problems] list errors"
  set code 1
}

set summary [open [file join $results summary.txt] w]
puts $summary [join $report "\n"]
close $summary
puts [join $report "\n"]
exit $code
