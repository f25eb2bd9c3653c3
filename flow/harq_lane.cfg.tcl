# =============================================================================
# harq_lane.cfg.tcl : harq_lane floorplan and placement settings
# =============================================================================

set macro_views {}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline fixed at RTL freeze, 58% of the routed lane's cell area
set target_utilization 0.58
set die_size_x         95.256
set die_size_y         95.040
set core_margin        0.54

set macro_placements {}
set macro_halo        2.0
set keepouts          {}
set keepout_layers    {}

# Outer edge (north in the lane's own frame) and inner edge (south), so that
# one abstract serves the north row and, mirrored, the south row.
set pin_edges {
  top:*    {llr_* dec_*}
  bottom:* {pb_* pg_* cfg_* rst_* scan_*}
}

# Both clocks enter at the middle of the inner edge, where the lane's trees
# are shortest, and the top's trunks end under the same point of every lane.
set clock_pins [list \
  [list clk_core bottom [expr {$die_size_x / 2.0 - 1.2}]] \
  [list clk_dem  bottom [expr {$die_size_x / 2.0 + 1.2}]]]
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# -----------------------------------------------------------------------------
# Routing and grid
# -----------------------------------------------------------------------------
set signal_layers M2-M5
set clock_layers  M4-M5

# Rails on M1 and M2, upright M5 straps that are also the lane's supply pins.
# The top reaches them from its own M6 straps.
set rail_pitch      0.54
set grid_pin_layers {M5}
set grid_straps {
  {M5 0.12 0.072 5.4 1.5}
}
set grid_connects {
  {M2 M5 {}}
}
set macro_grids {}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.66
set tap_distance  25

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Registers named meta are the first stages of the synchronizer wrapper, as
# a bus (meta[0]) or, for a single bit, as the register alone (meta$...).
set synchronizer_plain_stages {(^|\.)meta(\\?\[|\$)}

# The scan ports lie on the inner (south) edge, so the chains run north from
# it and back. The two clk_dem chains take the first ports, as the
# constraints expect.
set scan_chains      {clk_dem 2 clk_core 6}
set scan_first_port  0
set scan_slab_axis   x

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 (19 ohm/um), so clock wires are estimated as M5. Super-low-Vt
# buffers take about 15 ps off the insertion of low-Vt ones. They are about
# 2% of the lane's cells.
set clock_wire_layer      M5
set cts_root_buffer       BUFx24_ASAP7_75t_SL
set cts_buffers           {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_max_skew          40.0
set cts_cluster_size      32
set cts_cluster_diameter  40
set cts_options           {-max_slew 40}
set cts_detached_macros   {}
set cts_macro_clock_pin_names {}
set cts_macro_buffer      BUFx12f_ASAP7_75t_SL
set clock_gate_cell       ICGx4_ASAP7_75t_SL
set clock_trunk_clocks    {}
set cts_pin_driven_clocks {clk_core clk_dem}

# -----------------------------------------------------------------------------
# Repair margins
# -----------------------------------------------------------------------------
# Hold inside the lane reads a few ps worse in flat timing than alone, and a
# lane whose clock pin the top reaches late sees its decoder inputs' hold
# budget shrink by as much. With 10 ps here lane 7 missed by 0.6 ps at FF,
# and 20 ps filled the core to 60.1%, so the lane keeps 15 ps.
set setup_margin 10.0
set hold_margin  15.0

# The llr inputs keep 25 ps, because the top cannot repair them (eight
# copies of one abstract) and a lane whose clk_dem pin comes late loses
# their hold first.
set llr_hold_margin 25.0

# The top times llr_ready from its own clk_dem port, and the trunk reaches
# the lane pin 190 to 215 ps after it at SS, so the layout holds the output
# to the top's budget less that.
set llr_ready_trunk 215.0

proc layout_exceptions {} {
  set extra [expr {$::hold_margin - $::llr_hold_margin}]
  set_input_delay {*}[at_mean_arrival clk_dem] -min $extra [get_ports {llr_valid llr_data[*]}]
  set period [get_property [get_clocks clk_dem] period]
  set_output_delay -clock clk_dem -max [expr {0.40 * $period + $::llr_ready_trunk}] [get_ports llr_ready]
}

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------
set route_repair_design 1
set route_adjustments {M2-M5 0.25}
# Each threshold needs its own fillers, since a filler must match the implant
# of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
    DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
