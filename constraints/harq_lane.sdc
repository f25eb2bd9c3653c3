# =============================================================================
# harq_lane.sdc : harq_lane clocks, port budgets and crossings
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
  set core_period  10000.0
  set dem_period   10000.0
  set core_setup   300.0
  set dem_setup    300.0
} else {
  set core_period  941.176
  set dem_period   1017.253
  set core_setup   28.24
  set dem_setup    30.52
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_dem  -period $dem_period  [get_ports clk_dem]

set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
set_clock_uncertainty -setup $dem_setup  [get_clocks clk_dem]
set_clock_uncertainty -hold  8.0         [all_clocks]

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
# Views for the top are written with no_driving_cell set, since the driver's
# delay would otherwise be counted into every arc of the view.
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

# -----------------------------------------------------------------------------
# clk_dem: demapper LLRs
# -----------------------------------------------------------------------------
# The top adds at most 5% of the period (port buffer and a short wire on the
# outer edge) to its own budgets of 45% in and 40% out.
set dem_outside [at_mean_arrival clk_dem]

set llr_inputs [get_ports {llr_valid llr_data[*]}]
set_input_delay  {*}$dem_outside -max [expr {0.50 * $dem_period}] $llr_inputs
set_input_delay  {*}$dem_outside -min 0.0                         $llr_inputs
set_output_delay {*}$dem_outside -max [expr {0.45 * $dem_period}] [get_ports llr_ready]
set_output_delay {*}$dem_outside -min 0.0                         [get_ports llr_ready]

# -----------------------------------------------------------------------------
# clk_core: decoder port
# -----------------------------------------------------------------------------
# The lane adds 5% for the top's wire and buffer to the top's 50% each way.
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports dec_ready]
set_input_delay  {*}$core_outside -min 0.0                          [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $dec_outputs
set_output_delay {*}$core_outside -min 0.0                          $dec_outputs

# -----------------------------------------------------------------------------
# clk_core: page, page-buffer and configuration ports
# -----------------------------------------------------------------------------
# These paths run register to register between the lane and the top. Each side
# gets half of the period, so the top keeps 50% for its wire along the spine.
set internal_inputs  [get_ports {pg_req_ready pg_rsp_* pb_wr_ready pb_rd_ready pb_rsp_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set internal_outputs [get_ports {pg_req_valid pg_req_op[*] pg_req_process[*] pg_req_page[*] pg_req_combine pg_req_bank pg_req_words[*] pg_req_last pb_wr_valid pb_wr_addr[*] pb_wr_data[*] pb_rd_valid pb_rd_addr[*] cfg_rdata[*]}]
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $internal_inputs
set_input_delay  {*}$core_outside -min 0.0                          $internal_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $internal_outputs
set_output_delay {*}$core_outside -min 0.0                          $internal_outputs

# The core reset comes from the last stage of the top's reset synchronizer and
# reaches all eight lanes through one buffer tree. It also gates the lane's
# output valids and readies, so a quarter of the period is left to the top.
set_input_delay  {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports rst_core_n]
set_input_delay  {*}$core_outside -min 0.0                          [get_ports rst_core_n]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Each chain holds the flip-flops of one clock. Chains 0 and 1 are on clk_dem
# and chains 2 to 7 on clk_core.
set scan_clocks {clk_dem clk_dem clk_core clk_core clk_core clk_core clk_core clk_core}
for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
  if {[lindex $scan_clocks $chain] eq "clk_dem"} {
    set outside $dem_outside
    set period  $dem_period
  } else {
    set outside $core_outside
    set period  $core_period
  }
  set_input_delay  {*}$outside -max [expr {0.40 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -min 0.0                     [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0                     [get_ports "scan_out\[$chain\]"]
}

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
set crossing_bound [expr {min($core_period, $dem_period)}]

# The ingress FIFO's Gray pointers and words cross between clk_dem and
# clk_core. They are bounded by the faster clock's period, whatever the clock
# latencies, and have no hold relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_dem] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dem]
# Hold has no meaning between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk_dem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dem]

# The raw demapper reset only clears the reset synchronizer of the ingress
# FIFO's clk_dem side, whose output reaches clk_core through a two-stage
# synchronizer. The port gets the same bound and no hold relation.
set_max_delay $dem_period -ignore_clock_latency -from [get_ports rst_dem_n]
set_false_path -hold -from [get_ports rst_dem_n]
