# =============================================================================
# layout_hooks.tcl : laypnr commands at the flow's hook points
# =============================================================================

# -----------------------------------------------------------------------------
# Design settings
# -----------------------------------------------------------------------------
# Every port keeps a buffer of its own through the later repairs, which
# would otherwise take out a lone buffer behind an input.
proc hook_design_settings {} {
  set_opt_config -keep_port_buffers 1
}

# -----------------------------------------------------------------------------
# Clock trunk
# -----------------------------------------------------------------------------
# The trunk's nets are held to the given layers by the router and repairs.
proc hook_clock_trunk {layers nets} {
  set_net_routing -layers $layers $nets
}

# -----------------------------------------------------------------------------
# Net layers
# -----------------------------------------------------------------------------
# Signal nets held to a range of layers by the router and repairs, or let go
# again with an empty range.
proc hook_net_layers {layers nets} {
  if {$layers eq ""} {
    set_net_routing -reset $nets
  } else {
    set_net_routing -layers $layers $nets
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Markers that the router left are mended in place, and the wiring is traced
# for opens and dead ends.
proc hook_post_route {} {
  set left [finish_route]
  puts "HOOK markers left after finish_route: $left"
  set faults [check_wiring]
  puts "HOOK wiring faults: $faults"
}

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------
# Repairs on extracted wires, routes and extracts again, and takes back a
# round that made things worse. The hold scope leaves slew and load alone:
# on the routed top, the design repair's buffers cost some 90 ps of setup,
# so every round that held them was taken back, hold buffers and all.
proc hook_repair_routed {setup_margin hold_margin {scope all}} {
  set options {}
  if {$scope eq "hold"} {
    lappend options -skip_design
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -design_args {-case_ports -slew_margin 10 -cap_margin 10} {*}$options
}
