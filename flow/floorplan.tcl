# =============================================================================
# floorplan.tcl : outline, macros, keep-out, rows, taps and pins
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $results/synth.v
link_design $level
read_constraints

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Both outlines are fixed in the settings. The lane's placed netlist is
# reported against its outline as a first look at utilization.
set die_width   $die_size_x
set die_height  $die_size_y
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

if {$level eq "harq_lane"} {
  set netlist_area 0.0
  set scan_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set netlist_area [expr {$netlist_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
      set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
    }
  }
  set core_area [expr {$core_width * $core_height}]
  puts "OUTLINE netlist cell area         [format %9.1f $netlist_area] um2"
  puts "OUTLINE scan flip-flop increase   [format %9.1f $scan_area] um2"
  puts "OUTLINE core                      [format %.3f $core_width] x [format %.3f $core_height] um"
  puts "OUTLINE netlist with scan on core [format %9.1f%% [expr {100 * ($netlist_area + $scan_area) / $core_area}]]"
}
puts "OUTLINE die                       [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
foreach placement $macro_placements {
  lassign $placement pattern x y orientation
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  place_macro -macro_name [get_full_name $found] -location [list $x $y] -orientation $orientation
  [$block findInst [get_full_name $found]] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
# No cells and no routing below M6 inside the voltage monitor's area. Rows that
# reach into it are cut back, so that no rail or tap is drawn there either.
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  odb::dbBlockage_create $block {*}$box
  foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [lindex $box 3] || [$row_box yMax] <= [lindex $box 1]} continue
    if {[$row_box xMax] <= [lindex $box 0] || [$row_box xMin] >= [lindex $box 2]} continue
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set pitch  [$row getSpacing]
    set sites  [expr {([lindex $box 0] - [lindex $origin 0]) / $pitch}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $pitch
    }
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Clock pins go first, by coordinate on the nearest track, and the groups are
# placed around them.
if {[info exists clock_pins]} {
  set grid [$block findTrackGrid [$tech findLayer $pin_layer_vertical]]
  foreach entry $clock_pins {
    lassign $entry name edge x
    set track [lindex [lsort -integer -index 1 [lmap candidate [$grid getGridX] {
      list $candidate [expr {abs($candidate - round($x * $dbu))}]
    }]] 0 0]
    set y [expr {$edge eq "top" ? $die_height : 0.0}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {double($track) / $dbu}] $y] -force_to_die_boundary
    puts "PINS $name fixed at [format %.3f [expr {double($track) / $dbu}]] on the $edge edge"
  }
}

foreach {edge patterns} $pin_edges {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -pin_names $names -region $edge
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
