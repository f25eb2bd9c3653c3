# =============================================================================
# setup.tcl : libraries, level settings and wire values
# =============================================================================

set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]

# -----------------------------------------------------------------------------
# Technology and cells
# -----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# One corner a session, the slow one unless named, or several named corners
# (slow first) for the stages that repair hold. RVT comes first and sets the
# time unit; the macro views in ns follow.
set corners SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corners $::env(FLOW_CORNER)
}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}

proc corner_option {name} {
  if {[llength $::corners] > 1} {
    return [list -corner [string tolower $name]]
  }
  return {}
}

set lib_dir $platform/lib/NLDM
foreach name $corners {
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}[corner_option $name] $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      read_liberty {*}[corner_option $name] $lib_dir/asap7sc7p5t_[format $group $vt $name].lib.gz
    }
  }
}

source $flow_dir/$level.cfg.tcl

# A macro view's file name holds CORNER where each corner has its own view.
foreach macro $macro_views {
  lassign $macro lef lib
  read_lef $lef
  foreach name $corners {
    read_liberty {*}[corner_option $name] [string map [list CORNER [string tolower $name]] $lib]
  }
}

# -----------------------------------------------------------------------------
# Cell use
# -----------------------------------------------------------------------------
# As in synthesis, but for the rising-edge scan flip-flops, which repair may
# size once the swap has put them in.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Each stage after the floorplan starts from the last stage's database. Once
# the tree is built, the constraints are read again with clock_tree_built set,
# so that the port budgets count from the tree's mean arrival.
set clock_tree_built 0

proc read_constraints {} {
  global level flow_dir
  read_sdc $flow_dir/../constraints/$level.func.sdc
  source $::platform/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set_dont_use $::dont_use_cells
}

proc open_stage {database} {
  read_db $database
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# After the tree, scan enable is left free in the layout's own timing, so that
# the shift paths get hold repair too. Sign-off holds it in each mode.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc clock_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  release_scan_enable
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  if {[info commands ::layout_exceptions] ne ""} {
    layout_exceptions
  }
}

# The way from a clock pin's net back to its clock port: the clock gates
# passed, then the port. Buffers are skipped, and an inverter is listed as
# INV, so that two nets with equal ways carry the same clock in phase.
proc clock_source {net} {
  set way {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend way [$net getName]
      return $way
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend way [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      lappend way INV
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$net getName] comes from $master [$inst getName]"
    }
  }
  error "clock of [$net getName] is too deep"
}

# The upper levels of a clock's tree: the nets from its port down to the
# last buffers before the registers, clock gates and SRAMs. Nets that reach
# a hardened block's clock pin count as upper levels too.
proc clock_trunk_nets {clock} {
  set nets {}
  set pending [list [[ord::get_db_block] findNet $clock]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    set upper 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend below [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![$master isBlock] || [lsearch -exact $::cts_detached_macros [$master getName]] >= 0} {
        set upper 0
      }
    }
    if {!$upper} continue
    lappend nets [$net getName]
    lappend pending {*}$below
  }
  return $nets
}

# Parasitics of the routed metal, handed to the timer through a SPEF file.
proc routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# -----------------------------------------------------------------------------
# Tool hooks
# -----------------------------------------------------------------------------
# A stage calls flow_hook at fixed points. The hooks of the tool in use, if
# any, are named in FLOW_HOOKS.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc flow_hook {name args} {
  if {[info commands ::hook_$name] ne ""} {
    return [::hook_$name {*}$args]
  }
  return {}
}
