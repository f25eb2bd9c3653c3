# =============================================================================
# harq_lane.cfg.tcl : harq_lane floorplan and placement settings
# =============================================================================

set macro_views {}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline holds the final cell area at 58%. Clock tree, scan and repair add
# about 15% to the area of the scan netlist.
set target_utilization 0.58
set layout_growth      1.15
set core_margin        0.54

set macro_placements {}
set macro_halo        2.0
set keepouts          {}
set keepout_layers    {}

# Outer edge (north in the lane's own frame) and inner edge (south), so that
# one abstract serves the north row and, mirrored, the south row.
set pin_edges {
  top:*    {llr_* dec_*}
  bottom:* {pb_* pg_* cfg_* clk_core clk_dem rst_* scan_*}
}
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
# Registers named meta are the first stages of the synchronizer wrapper.
set synchronizer_first_stage {(^|\.)meta\\?\[}
