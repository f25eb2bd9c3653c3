# =============================================================================
# harq_top.cfg.tcl : harq_top floorplan and placement settings
# =============================================================================

set platform_lef $::env(PLATFORM_DIR)/lef
set platform_lib $::env(PLATFORM_DIR)/lib/NLDM
set lane_dir     [file join [file dirname $results] harq_lane]

set macro_views [list \
  [list $lane_dir/harq_lane.lef $lane_dir/harq_lane_CORNER.lib] \
  [list $platform_lef/fakeram_256x128.lef    $platform_lib/fakeram_256x128.lib] \
  [list $platform_lef/fakeram_256x64.lef     $platform_lib/fakeram_256x64.lib] \
  [list $platform_lef/fakeregfile_128x64.lef $platform_lib/fakeregfile_128x64.lib]]

# -----------------------------------------------------------------------------
# Die from the lane outline
# -----------------------------------------------------------------------------
# Four lanes and three channels make a row. The south row starts at the west
# edge and the keep-out (5% of the die) stands beside it at the south-east
# corner, one lane high. The die is 3:2, so its width solves
#   (width - south row - channel) * keep-out height = 0.05 * width^2 / 1.5.
# The north row is pushed east, which frees the north-west corner for the
# staging and descriptor macros.
set channel       8.0
set edge_gap      4.32
set core_margin   1.08
set keepout_share 0.05

set lane_lef_file [open $lane_dir/harq_lane.lef]
set lane_lef [read $lane_lef_file]
close $lane_lef_file
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $lane_lef -> lane_width lane_height

set row_length     [expr {4 * $lane_width + 3 * $channel}]
set keepout_height [expr {$edge_gap + $lane_height + 4.0}]
set beside_row     [expr {$edge_gap + $row_length + $channel}]
set quadratic      [expr {$keepout_share / 1.5}]
set root           [expr {sqrt($keepout_height ** 2 - 4 * $quadratic * $beside_row * $keepout_height)}]
set die_size_x     [expr {round(($keepout_height - $root) / (2 * $quadratic) / 0.216 + 0.5) * 0.216}]
set die_size_y     [expr {round($die_size_x / 1.5 / 0.54 + 0.5) * 0.54}]
set keepout_width  [expr {$die_size_x - $beside_row}]

puts "OUTLINE lane                 [format %.2f $lane_width] x [format %.2f $lane_height] um"
puts "OUTLINE row of four lanes    [format %.2f $row_length] um"
puts "OUTLINE keep-out             [format %.2f $keepout_width] x [format %.2f $keepout_height] um"
puts "OUTLINE die                  [format %.2f $die_size_x] x [format %.2f $die_size_y] um"

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# Lanes 0 to 3 north, west to east, pushed to the east edge. Lanes 4 to 7
# south from the west edge, mirrored about the x axis so that their outer
# edge faces the die's south edge.
set lane_step  [expr {$lane_width + $channel}]
set north_x0   [expr {$die_size_x - $edge_gap - $row_length}]
set north_y    [expr {$die_size_y - $edge_gap - $lane_height}]
set south_x0   $edge_gap
set south_y    $edge_gap

proc on_grid {value step} {
  expr {round($value / $step) * $step}
}

set macro_placements {}
set lane_spans {}
for {set index 0} {$index < 8} {incr index} {
  if {$index < 4} {
    set x [on_grid [expr {$north_x0 + $index * $lane_step}] 0.216]
    lappend macro_placements [list u_lane$index $x [on_grid $north_y 0.54] R0]
  } else {
    set x [on_grid [expr {$south_x0 + ($index - 4) * $lane_step}] 0.216]
    lappend macro_placements [list u_lane$index $x [on_grid $south_y 0.54] MX]
  }
  dict set lane_spans $index [list $x [expr {$x + $lane_width}]]
}

# -----------------------------------------------------------------------------
# Page buffer on the spine
# -----------------------------------------------------------------------------
# Pairs 0 to 7 west to east. The two SRAMs of a pair face each other across
# a channel that holds the pair's command and select logic: the west one is
# mirrored about the y axis, so that its pins (all on one edge, M4) turn east.
set sram_width   16.72
set sram_height  84.0
set pair_channel 10.8
set pair_pitch   [expr {($die_size_x - 2 * $edge_gap) / 8.0}]
set spine_y      [on_grid [expr {$die_size_y / 2.0 - $sram_height / 2.0}] 0.54]

for {set pair 0} {$pair < 8} {incr pair} {
  set centre [expr {$edge_gap + ($pair + 0.5) * $pair_pitch}]
  set west   [on_grid [expr {$centre - $pair_channel / 2.0 - $sram_width}] 0.216]
  set east   [on_grid [expr {$centre + $pair_channel / 2.0}] 0.216]
  lappend macro_placements [list "u_datapath.g_pair\\\[$pair\\\].u_bank_pair.u_ram_even.u_ram" $west $spine_y MY]
  lappend macro_placements [list "u_datapath.g_pair\\\[$pair\\\].u_bank_pair.u_ram_odd.u_ram" $east $spine_y R0]
}

# -----------------------------------------------------------------------------
# Descriptors and staging in the north-west corner
# -----------------------------------------------------------------------------
# All are mirrored about the y axis, so their pins face east, toward the logic.
set corner_top   [expr {$die_size_y - $edge_gap}]
set desc_height  42.0
set file_width   8.36
set file_height  33.6
set desc_x       $edge_gap
set spill_x      [on_grid [expr {$desc_x + $sram_width + 12.0}] 0.216]
set fetch_x      [on_grid [expr {$spill_x + $file_width + 12.0}] 0.216]

lappend macro_placements \
  [list u_desc_table.u_desc_even.u_ram $desc_x [on_grid [expr {$corner_top - $desc_height}] 0.54] MY] \
  [list u_desc_table.u_desc_odd.u_ram  $desc_x [on_grid [expr {$corner_top - 2 * $desc_height - 1.08}] 0.54] MY]
foreach {column x} [list g_spill_ram $spill_x g_prefetch_ram $fetch_x] {
  for {set half 0} {$half < 2} {incr half} {
    set y [on_grid [expr {$corner_top - ($half + 1) * $file_height - $half * 1.08}] 0.54]
    lappend macro_placements [list "u_datapath.u_staging.$column\\\[$half\\\].u_ram.u_ram" $x $y MY]
  }
}

set macro_halo 2.0

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
# The voltage monitor's area: no cells, and no routing below M6.
set keepouts [list [list [expr {$die_size_x - $keepout_width}] 0.0 $die_size_x $keepout_height]]
set keepout_layers {M1 M2 M3 M4 M5}

# -----------------------------------------------------------------------------
# Clock entry
# -----------------------------------------------------------------------------
# clk_core and clk_dem enter on the north edge where the longest way to the
# eight lanes' clock pins is shortest. The lane's pins sit at the middle of
# its inner edge, the north row's facing south and the south row's, mirrored,
# facing north.
proc lane_pin_offset {lef pin} {
  set number {([0-9.]+)}
  if {![regexp "PIN $pin\\s.*?RECT\\s+$number\\s+$number\\s+$number\\s+$number\\s*;" $lef -> x0 y0 x1 y1]} {
    error "no pin $pin in the lane's abstract"
  }
  expr {($x0 + $x1) / 2.0}
}
set core_pin_offset [lane_pin_offset $lane_lef clk_core]
set dem_pin_offset  [lane_pin_offset $lane_lef clk_dem]

set lane_clock_pins {}
dict for {index span} $lane_spans {
  set y [expr {$index < 4 ? $north_y : $south_y + $lane_height}]
  lappend lane_clock_pins [list [expr {[lindex $span 0] + $core_pin_offset}] $y]
}
set clock_port_x  0.0
set longest_way   1e9
set pin_xs        [lmap pin $lane_clock_pins { lindex $pin 0 }]
for {set x [tcl::mathfunc::min {*}$pin_xs]} {$x <= [tcl::mathfunc::max {*}$pin_xs]} {set x [expr {$x + 0.048}]} {
  set way 0.0
  foreach pin $lane_clock_pins {
    lassign $pin pin_x pin_y
    set way [expr {max($way, abs($x - $pin_x) + $die_size_y - $pin_y)}]
  }
  if {$way < $longest_way} {
    set longest_way $way
    set clock_port_x $x
  }
}
set clock_pins [list \
  [list clk_core top $clock_port_x] \
  [list clk_dem  top [expr {$clock_port_x + $dem_pin_offset - $core_pin_offset}]]]
set clock_span [list [expr {$clock_port_x - 10.0}] [expr {$clock_port_x + $dem_pin_offset - $core_pin_offset + 10.0}]]
puts "OUTLINE clock ports at x      [format %.2f $clock_port_x] um, longest way to a lane pin [format %.1f $longest_way] um"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Each lane's LLR and decoder ports stand beside it on the outer edge. Where
# the clock ports fall over a lane, that lane's ports keep to the longer side
# of them.
set pin_edges {}
dict for {index span} $lane_spans {
  lassign $span x0 x1
  lassign $clock_span clock_x0 clock_x1
  if {$index < 4 && $clock_x0 < $x1 && $clock_x1 > $x0} {
    if {$clock_x0 - $x0 > $x1 - $clock_x1} {
      set x1 $clock_x0
    } else {
      set x0 $clock_x1
    }
  }
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  lappend pin_edges $edge:[format %.2f $x0]-[format %.2f $x1] [list llr${index}_* dec${index}_*]
}
lappend pin_edges \
  left:* {axi_* ahb_* scan_* rst_*} \
  right:[format %.2f [expr {$keepout_height + 2.0}]]-[format %.2f [expr {$die_size_y - 2.0}]] {grant_*}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# -----------------------------------------------------------------------------
# Routing and grid
# -----------------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7

# Rails on M1 and M2, upright M5 straps between the macros, M6 across and
# M7 upright over everything. M6 and M7 are dense enough to carry a lane's
# or an SRAM's whole current, which the drop analysis takes at one point of
# the block, within the top's 2%. The lanes' M5 supply pins and the SRAMs' M4
# pins are reached from above by their own macro grids. An SRAM draws its
# current through its thin M4 supply stripes, so its own M5 straps stand
# every 1.08 um, to keep the way along a stripe to the next via short.
# ASAP7 allows M7 wires no wider than 0.64 um, so its straps are 0.544 um
# wide at half the pitch that 1.088 um straps had.
set rail_pitch      0.54
set grid_pin_layers {M7}
set grid_straps {
  {M5 0.12  0.072 5.4   1.5}
  {M6 0.288 0.096 5.4   2.0}
  {M7 0.544 0.128 5.4   4.0}
}
set grid_connects {
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 {0.34 0.08}}
}
set macro_grids {
  {lane_grid harq_lane {} {{M5 M6 {}}}}
  {sram_grid {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {{M5 0.12 0.072 1.08 0.3}} {{M4 M5 {}} {M5 M6 {}}}}
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The top's logic gathers in the north band west of the centre, where the
# lanes' write and read buses meet the arbiter. At 0.60 global routing there
# ended 1,710 tracks over; 0.45 spreads it along the band and into the south.
set place_density 0.45
set tap_distance  25

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Registers named meta and held are the two stages of the synchronizer
# wrapper, as a bus (meta[0]) or, for a single bit, as the register alone
# (meta$...). Both stay plain at the top, so that no chain runs between the
# two stages of a synchronizer. No other register of the top is named meta
# or held.
set synchronizer_plain_stages {(^|\.)(meta|held)(\\?\[|\$)}

# The top's own chains take the last ten ports, on the west edge, so they
# run east from it and back, in the order that the constraints expect. The
# lanes' chains reach their ports directly.
set scan_chains      {clk_fab 1 clk_axi 1 clk_core 8}
set scan_first_port  64
set scan_slab_axis   y

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------
# Electrical repair on the global routes buffers every net into or over the
# lanes and SRAMs for sharper edges than any limit asks (20,858 buffers on
# the first routed top), so the top leaves it to the repair on the routed
# database, which runs it only where a limit is broken.
set route_repair_design 0

# The horizontal layers of the bands between the spine and the lane rows carry
# the buses. M6 and M7 hold only the trunk and the grid, which the router
# already counts, so they keep less in reserve than the lower layers.
set route_adjustments {M2 0.20 M3 0.25 M4 0.20 M5 0.25 M6-M7 0.10}

# Nets whose pins lie 50 um or more apart in x are held to M6 and M7 while
# they are globally routed and repaired. Most of them are buffered buses
# along the bands beside the spine, which are full on M2, M4 and M6 (the
# busiest cut, at x = 207.5 um, is crossed by 957 nets, 668 of them bus
# segments of 50 to 100 um), while M6 over the lanes and the SRAMs is
# little used. After the repair on global routes the top is routed once more.
set long_net_span   50.0
set long_net_layers M6-M7
set route_second_pass 1
# Each threshold needs its own fillers, since a filler must match the implant
# of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
    DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The lanes' clock pins are taken off before the tree builder runs, and the
# builder serves the top's own registers. Its buffers down to the last level
# before the registers are routed on M6 and M7, clear of the lanes' own
# wiring, and are SLVT, as in the lane. The SRAMs are taken off the tree
# while it is built, and each clock pin then gets a buffer of its own beside
# a leaf buffer of its clock. A limit of 15 ps on the builder's skew made its
# tree 30 ps later and its latest registers no nearer their mean, and ICGx4
# gates widened the tree by 5 ps, so the top keeps 40 ps and its gates.
set clock_wire_layer      M5
set cts_root_buffer       BUFx24_ASAP7_75t_SL
set cts_buffers           {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_max_skew          40.0
set cts_cluster_size      32
set cts_cluster_diameter  40
set cts_options           {}
set cts_detached_macros   {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set cts_macro_clock_pin_names {clk wclk rclk}
set cts_macro_buffer      BUFx12f_ASAP7_75t_SL
set clock_trunk_clocks    {clk_core clk_dem}
set cts_pin_driven_clocks {}
set clock_trunk_layers    M6-M7

# Late leaf groups
# After the tree is built, leaf groups of clk_core later than 5 ps after the
# level's mean, at SS or FF by the placement's estimate, are mended from
# their clock paths (clock_tail.tcl). The estimate reads the routed tree's
# late groups 2 ps apart on average, so the aim stands well inside the
# 12 ps that the top allows. Only buffers with 6 loads or more are split.
set cts_tail_clock        clk_core
set cts_tail_aim          5.0
set cts_tail_rounds       40
set cts_tail_split_loads  6
set cts_tail_mean_shift   1.5

# Lane trunks
# Both clocks reach the eight lane pins through a balanced trunk of SLVT
# BUFx12f (clock_trunk.tcl), on M6 and M7 at twice the width and spacing.
# BUFx16f and BUFx24 stages were 5 to 15 ps slower by the global routes'
# estimate. The branches stand 12 um off the pins, in the bands beside the
# spine.
set lane_trunk_clocks      {clk_core clk_dem}
set lane_trunk_root_buffer BUFx16f_ASAP7_75t_SL
set lane_trunk_buffer      BUFx12f_ASAP7_75t_SL
set lane_trunk_tap_buffer  BUFx16f_ASAP7_75t_SL
set lane_trunk_tap_inset   12.0
set lane_trunk_root_inset  2.0
set lane_trunk_rule        {-width {M6:M7 *2} -spacing {M6:M7 *2}}
set lane_trunk_split_lift  15.0
set lane_trunk_feed_lift   38.0

# On the routed wires, the lane pins of each trunk are brought closer by a
# slower threshold on the tap buffer of an early pair (trunk_balance.tcl), in
# steps that narrow the slow corner's spread by 0.3 ps at least and leave the
# fast corner's within 8 ps or its start.
set trunk_balance_clocks {clk_core clk_dem}
set trunk_balance_step   0.3
set trunk_balance_aim    8.0

# An SRAM clock pin of clk_core more than 12 ps before the top's mean at SS
# or FF, on the routed wires, gets a slower threshold on its own buffer.
set sram_pin_aim 12.0

# -----------------------------------------------------------------------------
# Repair margins and cells
# -----------------------------------------------------------------------------
# The SRAM inputs need 50 ps of hold at every corner, which plain buffers
# reach only in long strings, so hold repair may use the delay cells too.
# The tree and route stages read the port budgets before any wire delay is
# known, which left the AXI inputs' hold 22 to 28 ps better than sign-off's,
# so the top keeps 25 ps in hand there. The stages on the routed database
# count from the routed tree.
set setup_margin 10.0
set hold_margin  25.0
set hold_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The llr ports are referred to the ideal clk_dem edge, because the top has
# no clk_dem register of its own, while the lanes capture and launch some
# 350 ps later. Padding 648 inputs for hold by that much would take more area
# than the top has. The llr_ready outputs then miss setup by about 80 ps
# whatever repair does, and with them as its worst ends the routed repair
# stopped before mending the clk_core paths. The layout's own repair leaves
# both to the port budget, which sign-off times as written.
proc layout_exceptions {} {
  set_false_path -hold -from [get_ports {llr*_valid llr*_data[*]}]
  set_false_path -setup -to [get_ports llr*_ready]
}
