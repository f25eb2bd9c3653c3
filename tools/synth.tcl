# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================
set top        $env(SYNTH_TOP)
set file_list  $env(SYNTH_FILE_LIST)
set sdc_file   $env(SYNTH_SDC)
set out_dir    $env(SYNTH_OUT)
set platform   $env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT comes first, so flip-flops, clock buffers and the time unit (ps) are RVT.
# Macro views are in ns and must be read last.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro_lib [split [string trim $env(SYNTH_MACRO_LIBS)]] {
  read_liberty $macro_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef [split [string trim $env(SYNTH_MACRO_LEFS)]] {
  read_lef $macro_lef
}

# Small and fractional drive strengths crowd the pins, as in the platform.
# Scan, clock-gate and latch cells are left to the layout's own steps, and
# DFFHQx4 has no scan twin, so every register maps to DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $channel

set boxes [split [string trim $env(SYNTH_BLACKBOXES)]]
set box_options {}
foreach box $boxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$sources

set_thread_count $env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Register and gate policy
# -----------------------------------------------------------------------------
# Registers keep their names and are neither joined nor dropped, so the
# register-by-register checks of sign-off can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_results                 > $out_dir/synth_results.txt
report_cell_usage              > $out_dir/synth_cells.txt
report_estimate -path_count 4  > $out_dir/synth_estimate.txt
report_checks -path_count 20   > $out_dir/synth_paths.txt
write_register_record          $out_dir/synth_registers.tsv
write_netlist                  $out_dir/synth.v
