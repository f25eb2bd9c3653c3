# =============================================================================
# harq_top.sdc : harq_top clocks, port budgets and crossings
# =============================================================================
# Times are in ps and loads in fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set periods {clk_core 10000.0  clk_dem 10000.0   clk_axi 10000.0  clk_fab 10000.0}
  set setup   {clk_core 300.0    clk_dem 300.0     clk_axi 300.0    clk_fab 300.0}
} else {
  set periods {clk_core 941.176  clk_dem 1017.253  clk_axi 1250.0   clk_fab 2500.0}
  set setup   {clk_core 28.24    clk_dem 30.52     clk_axi 37.5     clk_fab 75.0}
}

dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup [dict get $setup $clock] [get_clocks $clock]
}
set_clock_uncertainty -hold 8.0 [all_clocks]

set core_period [dict get $periods clk_core]
set dem_period  [dict get $periods clk_dem]
set axi_period  [dict get $periods clk_axi]
set fab_period  [dict get $periods clk_fab]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan enable is a static mode pin, so it is held by case analysis and never
# timed. Its nets still meet the slew and fanout limits below.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

set_max_fanout 32 [current_design]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# -----------------------------------------------------------------------------
# clk_dem: demapper LLRs
# -----------------------------------------------------------------------------
set dem_outside [at_mean_arrival clk_dem]

set llr_inputs [get_ports {llr*_valid llr*_data[*]}]
set_input_delay  {*}$dem_outside -max [expr {0.45 * $dem_period}] $llr_inputs
set_input_delay  {*}$dem_outside -min 0.0                         $llr_inputs
set_output_delay {*}$dem_outside -max [expr {0.40 * $dem_period}] [get_ports llr*_ready]
set_output_delay {*}$dem_outside -min 0.0                         [get_ports llr*_ready]

# -----------------------------------------------------------------------------
# clk_core: decoder ports and grants
# -----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

set core_inputs  [get_ports {dec*_ready grant_valid grant_data[*]}]
set core_outputs [get_ports {dec*_valid dec*_data[*] grant_ready}]
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $core_inputs
set_input_delay  {*}$core_outside -min 0.0                          $core_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0                          $core_outputs

# -----------------------------------------------------------------------------
# clk_axi: AXI4 master
# -----------------------------------------------------------------------------
set axi_outside [at_mean_arrival clk_axi]

set axi_inputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay  {*}$axi_outside -max [expr {0.40 * $axi_period}] $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0                         $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0.0                         $axi_outputs

# -----------------------------------------------------------------------------
# clk_fab: AHB-Lite slave
# -----------------------------------------------------------------------------
set fab_outside [at_mean_arrival clk_fab]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$fab_outside -max [expr {0.50 * $fab_period}] $ahb_inputs
set_input_delay  {*}$fab_outside -min 0.0                         $ahb_inputs
set_output_delay {*}$fab_outside -max [expr {0.45 * $fab_period}] $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0                         $ahb_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Each chain holds the flip-flops of one clock. Each lane's first two chains
# are on clk_dem and its other six on clk_core. The top's own chains follow:
# one on clk_fab, one on clk_axi and eight on clk_core.
set scan_clocks {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend scan_clocks clk_dem clk_dem clk_core clk_core clk_core clk_core clk_core clk_core
}
lappend scan_clocks clk_fab clk_axi clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
set scan_outside [dict create clk_core $core_outside clk_dem $dem_outside clk_axi $axi_outside clk_fab $fab_outside]
for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
  set clock   [lindex $scan_clocks $chain]
  set outside [dict get $scan_outside $clock]
  set period  [dict get $periods $clock]
  set_input_delay  {*}$outside -max [expr {0.40 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -min 0.0                     [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0                     [get_ports "scan_out\[$chain\]"]
}

# Setup on the scan ports is timed in the shift mode only. Hold stays timed
# in both modes.
if {$sdc_mode eq "func"} {
  # With scan_en held at 0 every scan flip-flop takes its functional input.
  # The case analysis cannot reach through a lane's timing view, and there the
  # proof of the placed lane against its RTL, with scan_en at 0, shows that no
  # register takes scan_in.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # nothing outside samples a scan output while scan_en is 0
  set_false_path -setup -to   [get_ports {scan_out[*]}]
}

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# The staging queues cross between clk_core and clk_axi, and the register
# handshake between clk_core and clk_fab. Each crossing is bounded by the
# faster clock's period, whatever the clock latencies, with no hold relation.
foreach other {clk_axi clk_fab} {
  set bound [expr {min($core_period, [dict get $periods $other])}]
  # Each direction is bounded by the faster clock's period.
  set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $other]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $other] -to [get_clocks clk_core]
  # Hold has no meaning between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $other]
  set_false_path -hold -from [get_clocks $other] -to [get_clocks clk_core]
}

# The staging flush after a reset of one side is correct only if that side's
# request reaches the other side's synchronizer ahead of the write pointers
# that its flush clears a cycle later. Half the launch clock's period, with
# clock latency ignored, keeps the pointers at least half a period, less the
# skew between the two launch registers, behind the request.
foreach {register launch capture} {core_request_q clk_core clk_axi axi_request_q clk_axi clk_core} {
  set_max_delay [expr {0.5 * [dict get $periods $launch]}] -ignore_clock_latency \
    -from [get_cells u_datapath.u_staging.${register}*] -to [get_clocks $capture]
}

# The lanes' core reset also flushes the clk_dem side of each ingress FIFO,
# which the lane's view shows as a check against clk_dem at that pin. The
# crossing is bounded like the others.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dem]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dem]

# The raw resets clear reset synchronizers only (the demapper reset those in
# the lanes). Each is bounded by its own clock's period from the port, with no
# hold relation.
foreach {reset clock} {rst_core_n clk_core rst_dem_n clk_dem rst_axi_n clk_axi rst_fab_n clk_fab} {
  set_max_delay [dict get $periods $clock] -ignore_clock_latency -from [get_ports $reset]
  # Hold has no meaning for an asynchronous reset input.
  set_false_path -hold -from [get_ports $reset]
}

# The demapper reset runs on into each lane, which takes up to a quarter of
# clk_dem's period from its pin to its reset synchronizers, so the top's wire
# to the lanes' pins gets the rest of the period.
set_max_delay [expr {0.75 * [dict get $periods clk_dem]}] -ignore_clock_latency \
  -from [get_ports rst_dem_n] -to [get_pins {u_lane*/rst_dem_n}]
