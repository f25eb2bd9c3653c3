module probe_spill
  import harq_pkg::*;
(
  input  logic  clk_core,
  input  logic  rst_n,
  input  logic  spill_enable,
  input  logic [7:0] spill_low_water,
  input  logic [39:9] ddr_base,
  input  logic [7:0] free_frames,
  input  logic  above_reserve,
  input  logic  spill_report_ready,
  input  logic  fetch_report_ready,
  input  logic  scan_ready,
  input  logic  start_ready,
  input  logic  spill_start,
  input  logic  fetch_start,
  input  logic [DESC_INDEX_BITS-1:0] command_index,
  input  logic [FRAME_BITS-1:0] command_frame,
  input  logic [31:0] command_deadline,
  input  logic  scan_result_valid,
  input  logic [DESC_INDEX_BITS-1:0] scan_result_index,
  input  logic  scan_result_waiting,
  input  logic  scan_result_victim,
  input  logic [31:0] scan_result_deadline,
  input  logic  waiting_created,
  input  logic  start_again,
  input  logic [DESC_INDEX_BITS-1:0] start_again_index,
  input  logic  spill_cmd_ready,
  input  logic  spill_done_valid,
  input  logic [DESC_INDEX_BITS-1:0] spill_done_index,
  input  logic [1:0] spill_done_status,
  input  logic  fetch_cmd_ready,
  input  logic  fetch_done_valid,
  input  logic [DESC_INDEX_BITS-1:0] fetch_done_index,
  input  logic [1:0] fetch_done_status
);
  logic  spill_report_valid_gold, spill_report_valid_mutant;
  logic [DESC_INDEX_BITS-1:0] spill_report_index_gold, spill_report_index_mutant;
  logic [1:0] spill_report_status_gold, spill_report_status_mutant;
  logic  fetch_report_valid_gold, fetch_report_valid_mutant;
  logic [DESC_INDEX_BITS-1:0] fetch_report_index_gold, fetch_report_index_mutant;
  logic [1:0] fetch_report_status_gold, fetch_report_status_mutant;
  logic  scan_valid_gold, scan_valid_mutant;
  logic [DESC_INDEX_BITS-1:0] scan_index_gold, scan_index_mutant;
  logic  start_valid_gold, start_valid_mutant;
  logic [DESC_INDEX_BITS-1:0] start_index_gold, start_index_mutant;
  logic  start_reserve_gold, start_reserve_mutant;
  logic  spill_wanted_gold, spill_wanted_mutant;
  logic  spill_slot_gold, spill_slot_mutant;
  logic  fetch_slot_gold, fetch_slot_mutant;
  logic  spill_cmd_valid_gold, spill_cmd_valid_mutant;
  logic [DESC_INDEX_BITS-1:0] spill_cmd_index_gold, spill_cmd_index_mutant;
  logic [FRAME_BITS-1:0] spill_cmd_frame_gold, spill_cmd_frame_mutant;
  logic [AXI_ADDR_WIDTH-1:0] spill_cmd_addr_gold, spill_cmd_addr_mutant;
  logic  spill_done_ready_gold, spill_done_ready_mutant;
  logic  fetch_cmd_valid_gold, fetch_cmd_valid_mutant;
  logic [DESC_INDEX_BITS-1:0] fetch_cmd_index_gold, fetch_cmd_index_mutant;
  logic [FRAME_BITS-1:0] fetch_cmd_frame_gold, fetch_cmd_frame_mutant;
  logic [AXI_ADDR_WIDTH-1:0] fetch_cmd_addr_gold, fetch_cmd_addr_mutant;
  logic [31:0] fetch_cmd_deadline_gold, fetch_cmd_deadline_mutant;
  logic  fetch_done_ready_gold, fetch_done_ready_mutant;
  top_spill u_gold (
    .clk_core (clk_core),
    .rst_n (rst_n),
    .spill_enable (spill_enable),
    .spill_low_water (spill_low_water),
    .ddr_base (ddr_base),
    .free_frames (free_frames),
    .above_reserve (above_reserve),
    .spill_report_valid (spill_report_valid_gold),
    .spill_report_ready (spill_report_ready),
    .spill_report_index (spill_report_index_gold),
    .spill_report_status (spill_report_status_gold),
    .fetch_report_valid (fetch_report_valid_gold),
    .fetch_report_ready (fetch_report_ready),
    .fetch_report_index (fetch_report_index_gold),
    .fetch_report_status (fetch_report_status_gold),
    .scan_valid (scan_valid_gold),
    .scan_ready (scan_ready),
    .scan_index (scan_index_gold),
    .start_valid (start_valid_gold),
    .start_ready (start_ready),
    .start_index (start_index_gold),
    .start_reserve (start_reserve_gold),
    .spill_wanted (spill_wanted_gold),
    .spill_slot (spill_slot_gold),
    .fetch_slot (fetch_slot_gold),
    .spill_start (spill_start),
    .fetch_start (fetch_start),
    .command_index (command_index),
    .command_frame (command_frame),
    .command_deadline (command_deadline),
    .scan_result_valid (scan_result_valid),
    .scan_result_index (scan_result_index),
    .scan_result_waiting (scan_result_waiting),
    .scan_result_victim (scan_result_victim),
    .scan_result_deadline (scan_result_deadline),
    .waiting_created (waiting_created),
    .start_again (start_again),
    .start_again_index (start_again_index),
    .spill_cmd_valid (spill_cmd_valid_gold),
    .spill_cmd_ready (spill_cmd_ready),
    .spill_cmd_index (spill_cmd_index_gold),
    .spill_cmd_frame (spill_cmd_frame_gold),
    .spill_cmd_addr (spill_cmd_addr_gold),
    .spill_done_valid (spill_done_valid),
    .spill_done_ready (spill_done_ready_gold),
    .spill_done_index (spill_done_index),
    .spill_done_status (spill_done_status),
    .fetch_cmd_valid (fetch_cmd_valid_gold),
    .fetch_cmd_ready (fetch_cmd_ready),
    .fetch_cmd_index (fetch_cmd_index_gold),
    .fetch_cmd_frame (fetch_cmd_frame_gold),
    .fetch_cmd_addr (fetch_cmd_addr_gold),
    .fetch_cmd_deadline (fetch_cmd_deadline_gold),
    .fetch_done_valid (fetch_done_valid),
    .fetch_done_ready (fetch_done_ready_gold),
    .fetch_done_index (fetch_done_index),
    .fetch_done_status (fetch_done_status)
  );
  top_spill_mutant u_mutant (
    .clk_core (clk_core),
    .rst_n (rst_n),
    .spill_enable (spill_enable),
    .spill_low_water (spill_low_water),
    .ddr_base (ddr_base),
    .free_frames (free_frames),
    .above_reserve (above_reserve),
    .spill_report_valid (spill_report_valid_mutant),
    .spill_report_ready (spill_report_ready),
    .spill_report_index (spill_report_index_mutant),
    .spill_report_status (spill_report_status_mutant),
    .fetch_report_valid (fetch_report_valid_mutant),
    .fetch_report_ready (fetch_report_ready),
    .fetch_report_index (fetch_report_index_mutant),
    .fetch_report_status (fetch_report_status_mutant),
    .scan_valid (scan_valid_mutant),
    .scan_ready (scan_ready),
    .scan_index (scan_index_mutant),
    .start_valid (start_valid_mutant),
    .start_ready (start_ready),
    .start_index (start_index_mutant),
    .start_reserve (start_reserve_mutant),
    .spill_wanted (spill_wanted_mutant),
    .spill_slot (spill_slot_mutant),
    .fetch_slot (fetch_slot_mutant),
    .spill_start (spill_start),
    .fetch_start (fetch_start),
    .command_index (command_index),
    .command_frame (command_frame),
    .command_deadline (command_deadline),
    .scan_result_valid (scan_result_valid),
    .scan_result_index (scan_result_index),
    .scan_result_waiting (scan_result_waiting),
    .scan_result_victim (scan_result_victim),
    .scan_result_deadline (scan_result_deadline),
    .waiting_created (waiting_created),
    .start_again (start_again),
    .start_again_index (start_again_index),
    .spill_cmd_valid (spill_cmd_valid_mutant),
    .spill_cmd_ready (spill_cmd_ready),
    .spill_cmd_index (spill_cmd_index_mutant),
    .spill_cmd_frame (spill_cmd_frame_mutant),
    .spill_cmd_addr (spill_cmd_addr_mutant),
    .spill_done_valid (spill_done_valid),
    .spill_done_ready (spill_done_ready_mutant),
    .spill_done_index (spill_done_index),
    .spill_done_status (spill_done_status),
    .fetch_cmd_valid (fetch_cmd_valid_mutant),
    .fetch_cmd_ready (fetch_cmd_ready),
    .fetch_cmd_index (fetch_cmd_index_mutant),
    .fetch_cmd_frame (fetch_cmd_frame_mutant),
    .fetch_cmd_addr (fetch_cmd_addr_mutant),
    .fetch_cmd_deadline (fetch_cmd_deadline_mutant),
    .fetch_done_valid (fetch_done_valid),
    .fetch_done_ready (fetch_done_ready_mutant),
    .fetch_done_index (fetch_done_index),
    .fetch_done_status (fetch_done_status)
  );
  always @* assert (!((spill_report_valid_gold !== spill_report_valid_mutant) || (spill_report_index_gold !== spill_report_index_mutant) || (spill_report_status_gold !== spill_report_status_mutant) || (fetch_report_valid_gold !== fetch_report_valid_mutant) || (fetch_report_index_gold !== fetch_report_index_mutant) || (fetch_report_status_gold !== fetch_report_status_mutant) || (scan_valid_gold !== scan_valid_mutant) || (scan_index_gold !== scan_index_mutant) || (start_valid_gold !== start_valid_mutant) || (start_index_gold !== start_index_mutant) || (start_reserve_gold !== start_reserve_mutant) || (spill_wanted_gold !== spill_wanted_mutant) || (spill_slot_gold !== spill_slot_mutant) || (fetch_slot_gold !== fetch_slot_mutant) || (spill_cmd_valid_gold !== spill_cmd_valid_mutant) || (spill_cmd_index_gold !== spill_cmd_index_mutant) || (spill_cmd_frame_gold !== spill_cmd_frame_mutant) || (spill_cmd_addr_gold !== spill_cmd_addr_mutant) || (spill_done_ready_gold !== spill_done_ready_mutant) || (fetch_cmd_valid_gold !== fetch_cmd_valid_mutant) || (fetch_cmd_index_gold !== fetch_cmd_index_mutant) || (fetch_cmd_frame_gold !== fetch_cmd_frame_mutant) || (fetch_cmd_addr_gold !== fetch_cmd_addr_mutant) || (fetch_cmd_deadline_gold !== fetch_cmd_deadline_mutant) || (fetch_done_ready_gold !== fetch_done_ready_mutant)));
endmodule
