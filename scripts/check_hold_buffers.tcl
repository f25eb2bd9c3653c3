# =============================================================================
# check_hold_buffers.tcl : area of hold repair cells against the level limit
# =============================================================================

set level    $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set platform $::env(PLATFORM_DIR)

set limits {harq_lane 8.0 harq_top 10.0}
if {![dict exists $limits $level]} {
  puts "HOLD_BUFFERS FAIL unknown level $level"
  exit 1
}
set limit [dict get $limits $level]

if {![file exists $def_file]} {
  puts "HOLD_BUFFERS FAIL no database $def_file"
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
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cell area and hold cells
# -----------------------------------------------------------------------------
# Hold repair names every cell it inserts holdN. Sized cells keep their names
# and are not counted. Fill, decap, taps and macros are left out of the area.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr masters [$master getName]
  }
}

if {$cell_area <= 0.0} {
  puts "HOLD_BUFFERS FAIL no cells in $def_file"
  exit 1
}
dict for {name count} $masters {
  puts [format "  %-24s %6d" $name $count]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%s %.2f%% (%d hold cells, %.1f of %.1f um2; limit under %.0f%%)" \
  $level $share $hold_cells $hold_area $cell_area $limit]
if {$share < $limit} {
  puts "HOLD_BUFFERS PASS $figure"
  exit 0
}
puts "HOLD_BUFFERS FAIL $figure"
exit 1
