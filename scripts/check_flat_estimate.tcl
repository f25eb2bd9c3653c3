# =============================================================================
# check_flat_estimate.tcl : placement parasitics of one level as SPEF
# =============================================================================

set database $::env(CHECK_DATABASE)
set spef     $::env(CHECK_SPEF)
set platform $::env(PLATFORM_DIR)

# Only a placed database without routes needs this. Routed levels are timed
# on their extracted parasitics.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(CHECK_LANE_LEF)]} {
  read_lef $::env(CHECK_LANE_LEF)
  read_liberty $::env(CHECK_LANE_LIB)
}

read_db $database
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $spef
