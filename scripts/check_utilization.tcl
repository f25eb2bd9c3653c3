# =============================================================================
# check_utilization.tcl : lane utilization against the outline target
# =============================================================================

set def_file $::env(CHECK_DEF)
set platform $::env(PLATFORM_DIR)

# The lane outline is fixed from one routed run, and later repair moves the
# final cell area by a few percent, so 2 points either side are accepted.
set target    58.0
set tolerance 2.0

if {![file exists $def_file]} {
  puts "UTILIZATION FAIL no database $def_file"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# -----------------------------------------------------------------------------
# Cell area
# -----------------------------------------------------------------------------
# Taps count, fill and decap (both spacers in the kit's LEF) do not.
set cell_area 0.0
set cells 0
set taps  0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$master isBlock]} {
    puts "UTILIZATION FAIL macro [$inst getName] in a lane database"
    exit 1
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {$cells == 0 || $core_area <= 0.0} {
  puts "UTILIZATION FAIL no cells or no core in $def_file"
  exit 1
}
if {$unplaced} {
  puts "UTILIZATION FAIL $unplaced cells unplaced in $def_file"
  exit 1
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set utilization [expr {100.0 * $cell_area / $core_area}]
set figure [format "%.1f%% (%.1f um2 of cells and taps over a core of %.2f x %.2f um, %d cells, %d taps; target %.0f%% +- %.0f)" \
  $utilization $cell_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $cells $taps $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
  puts "UTILIZATION PASS $figure"
  exit 0
}
puts "UTILIZATION FAIL $figure"
exit 1
