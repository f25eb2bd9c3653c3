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

# One corner a session, the slow one unless named. RVT comes first and sets
# the time unit; the macro views in ns follow.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
  }
}

source $flow_dir/$level.cfg.tcl

foreach macro $macro_views {
  lassign $macro lef lib
  read_lef $lef
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Cell use
# -----------------------------------------------------------------------------
# As in synthesis, but for the rising-edge scan flip-flops, which repair may
# size once the swap has put them in.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Each stage after the floorplan starts from the last stage's database.
proc read_constraints {} {
  global level flow_dir
  read_sdc $flow_dir/../constraints/$level.func.sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc open_stage {database} {
  read_db $database
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
