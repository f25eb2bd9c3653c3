# =============================================================================
# eco_hooks.tcl : laypnr commands for the functional ECO
# =============================================================================

# -----------------------------------------------------------------------------
# Functional patch
# -----------------------------------------------------------------------------
# The routed design takes on the new netlist: cells and wires that still
# serve stay, and only the logic that changes comes and goes. New cells get
# a place near their pins, which the flow then legalizes.
proc hook_functional_patch {netlist} {
  update_netlist $netlist
}
