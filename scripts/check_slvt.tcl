# =============================================================================
# check_slvt.tcl : share of super-low-threshold cells in a level
# =============================================================================

set level    $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set platform $::env(PLATFORM_DIR)

set limit 35.0

if {![file exists $def_file]} {
  puts "SLVT FAIL no database $def_file"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(CHECK_LANE_LEF)]} {
  read_lef $::env(CHECK_LANE_LEF)
}
read_def $def_file

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells by threshold
# -----------------------------------------------------------------------------
# Fill, decap, taps and macros are left out. Every other cell must carry one of
# the kit's threshold suffixes.
set counts {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

if {[llength $unknown]} {
  puts "SLVT FAIL [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  exit 1
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "SLVT FAIL no cells in $def_file"
  exit 1
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set figure [format "%s %.1f%% (%d SLVT, %d LVT, %d RVT of %d cells; limit %.0f%%)" $level $share \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R] $cells $limit]
if {$share <= $limit} {
  puts "SLVT PASS $figure"
  exit 0
}
puts "SLVT FAIL $figure"
exit 1
