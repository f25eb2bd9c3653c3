# =============================================================================
# check_flat_timing.tcl : every lane's netlist and parasitics under the top
# =============================================================================

set corner       $::env(CHECK_CORNER)
set mode         $::env(CHECK_MODE)
set lane_netlist $::env(CHECK_LANE_NETLIST)
set top_netlist  $::env(CHECK_TOP_NETLIST)
set lane_spef    $::env(CHECK_LANE_SPEF)
set top_spef     $::env(CHECK_TOP_SPEF)
set sdc_file     $::env(CHECK_SDC)
set clocks       $::env(CHECK_CLOCKS)
set platform     $::env(PLATFORM_DIR)

set label "$mode $corner"
foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc_file] {
  if {![file exists $file]} {
    puts "FLAT_TIMING FAIL $label: no file $file"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
# The SRAM views are typical only and serve every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner].lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier harq_top

set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(u_lane\d+)/} [$inst getName] -> lane]} {
    dict set lanes $lane 1
  }
}
if {[dict size $lanes] != 8} {
  puts "FLAT_TIMING FAIL $label: [dict size $lanes] lanes linked from $lane_netlist (8 expected)"
  exit 1
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------
# The port budgets of the constraints follow the clock tree, so the wires are
# read before them, and the top's again after them for its port loads.
proc read_parasitics {} {
  foreach lane [dict keys $::lanes] {
    read_spef -path $lane $::lane_spef
  }
  read_spef $::top_spef
}
read_parasitics

if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The lanes' own crossings between clk_dem and clk_core are bounded as the
# lane's constraints bound them. The top's constraints cannot name them,
# since at the top the lane is a macro whose view has no such path.
set crossing_bound [expr {min([get_property [get_clocks clk_core] period], [get_property [get_clocks clk_dem] period])}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_dem] -to [get_clocks clk_core]
# Hold has no meaning between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk_dem] -to [get_clocks clk_core]

read_spef $top_spef

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 3 -format end > $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

# Slack on the llr ports of all lanes, which the top's sign-off times
# against the ideal clk_dem edge only
set stream [open $report a]
foreach {name ports kind} {
  "llr inputs"  {llr*_valid llr*_data[*]} from
  "llr_ready"   {llr*_ready}              to
} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -$kind [get_ports $ports] -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $stream "llr port slack: $name $check $slack ps"
  }
}
close $stream

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set failures 0
foreach {kind slack} [list setup $setup hold $hold] {
  set value [sta::time_sta_ui $slack]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "FLAT_TIMING FAIL $label: no $kind path timed"
    incr failures
    continue
  }
  dict set figures $kind $value
}
if {$failures} {
  exit 1
}

set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set figure [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
  $label [dict get $figures setup] $setup_tns [dict get $figures hold] $hold_tns]

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------
# For the tree check: every clk_core register and SRAM clock pin of both
# levels, each lane's two clock ports, and the clk_dem registers that the
# llr inputs reach first. The last column gives the kind of pin.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    puts "FLAT_TIMING FAIL $::label: no $clock arrival at [get_full_name $pin]"
    exit 1
  }
  list $late $early
}

if {[info exists ::env(CHECK_ARRIVALS)]} {
  set stream [open $::env(CHECK_ARRIVALS) w]
  puts $stream "# clock arrivals at $label ($clocks clocks), ps: pin, master, late rise, early rise, kind"
  foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    lassign [clock_arrival $pin clk_core] late early
    puts $stream "[get_full_name $pin]\t[get_property [$pin instance] ref_name]\t$late\t$early\tregister"
  }

  # Lane ports
  foreach lane [lsort -dictionary [dict keys $lanes]] {
    foreach clock {clk_core clk_dem} {
      lassign [clock_arrival [get_pins $lane/$clock] $clock] late early
      puts $stream "$lane/$clock\tharq_lane\t$late\t$early\t${clock}_port"
    }
  }

  # LLR capture registers
  set dem_clock_pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk_dem] {
    dict set dem_clock_pins [get_full_name [$pin instance]] $pin
  }
  set captures {}
  set others {}
  set paths [find_timing_paths -path_delay min -from [get_ports {llr*_valid llr*_data[*]}] \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set instance [get_full_name [[get_property $path endpoint] instance]]
    if {[dict exists $dem_clock_pins $instance]} {
      dict set captures $instance [dict get $dem_clock_pins $instance]
    } else {
      lappend others [get_full_name [get_property $path endpoint]]
    }
  }
  if {[dict size $captures] == 0} {
    puts "FLAT_TIMING FAIL $label: no clk_dem register reached from the llr inputs"
    exit 1
  }
  puts $stream "# [dict size $captures] llr capture registers, [llength $others] other endpoints of the llr inputs[expr {[llength $others] ? " (such as [lindex $others 0])" : ""}]"
  dict for {instance pin} $captures {
    lassign [clock_arrival $pin clk_dem] late early
    puts $stream "[get_full_name $pin]\t[get_property [$pin instance] ref_name]\t$late\t$early\tllr_capture"
  }
  close $stream
}

if {[dict get $figures setup] < 0.0 || [dict get $figures hold] < 0.0} {
  puts "FLAT_TIMING FAIL $figure"
  exit 1
}
puts "FLAT_TIMING PASS $figure"
exit 0
