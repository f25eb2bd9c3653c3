# =============================================================================
# handoff.tcl : netlists, parasitics and constraints for hand-off
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set handoff $::env(FLOW_HANDOFF)
read_db $results/final.odb

switch $::env(FLOW_VIEW) {
  netlist {
    # Fillers and decaps are the LEF's spacers, taps its well taps.
    set physical_cells {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical_cells [$master getName]
        }
      }
    }
    write_verilog $handoff/${level}_physical.v
    write_verilog -remove_cells $physical_cells $handoff/$level.v
  }

  spef {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/${level}_[string tolower $corner].spef
  }

  sdc {
    # The mode's constraints as sign-off reads them, after the tree: no layout
    # exceptions, scan enable held, and each port budget referred to a
    # register near the mean arrival over the corners loaded. The kit has one
    # set of extraction rules, so the slow corner's parasitics serve all.
    set mode $::env(FLOW_MODE)
    read_spef $handoff/${level}_ss.spef
    set clock_tree_built 1
    read_sdc $flow_dir/../constraints/$level.$mode.sdc
    write_sdc $handoff/${level}_$mode.sdc
  }

  default {
    error "unknown hand-off view $::env(FLOW_VIEW)"
  }
}
