# =============================================================================
# check_floorplan_clock.cfg.tcl : top settings for the clock entry case
# =============================================================================
# Only what the floorplan check reads, without lane or SRAM views, so that
# the case needs no build.

set macro_views               {}
set macro_placements          {}
set pin_edges                 {}
set keepouts                  {}
set keepout_layers            {}
set signal_layers             M2-M7
set synchronizer_plain_stages {(^|\.)(meta|held)(\\?\[|\$)}
set clock_port_x              207.0
