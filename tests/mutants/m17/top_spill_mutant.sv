// ============================================================================
// top_spill.sv : spill policy, descriptor scans and mover commands
// ============================================================================
module top_spill_mutant
  import harq_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,

  // settings and frame state
  input  logic                       spill_enable,
  input  logic [7:0]                 spill_low_water,
  input  logic [39:9]                ddr_base,
  input  logic [7:0]                 free_frames,
  input  logic                       above_reserve,

  // operations offered to the descriptor pipeline
  output logic                       spill_report_valid,
  input  logic                       spill_report_ready,
  output logic [DESC_INDEX_BITS-1:0] spill_report_index,
  output logic [1:0]                 spill_report_status,
  output logic                       fetch_report_valid,
  input  logic                       fetch_report_ready,
  output logic [DESC_INDEX_BITS-1:0] fetch_report_index,
  output logic [1:0]                 fetch_report_status,
  output logic                       scan_valid,
  input  logic                       scan_ready,
  output logic [DESC_INDEX_BITS-1:0] scan_index,
  output logic                       start_valid,
  input  logic                       start_ready,
  output logic [DESC_INDEX_BITS-1:0] start_index,
  output logic                       start_reserve,
  output logic                       spill_wanted,
  output logic                       spill_slot,
  output logic                       fetch_slot,

  // decisions of the descriptor pipeline
  input  logic                       spill_start,
  input  logic                       fetch_start,
  input  logic [DESC_INDEX_BITS-1:0] command_index,
  input  logic [FRAME_BITS-1:0]      command_frame,
  input  logic [31:0]                command_deadline,
  input  logic                       scan_result_valid,
  input  logic [DESC_INDEX_BITS-1:0] scan_result_index,
  input  logic                       scan_result_waiting,
  input  logic                       scan_result_victim,
  input  logic [31:0]                scan_result_deadline,
  input  logic                       waiting_created,
  input  logic                       start_again,
  input  logic [DESC_INDEX_BITS-1:0] start_again_index,

  // page movers
  output logic                       spill_cmd_valid,
  input  logic                       spill_cmd_ready,
  output logic [DESC_INDEX_BITS-1:0] spill_cmd_index,
  output logic [FRAME_BITS-1:0]      spill_cmd_frame,
  output logic [AXI_ADDR_WIDTH-1:0]  spill_cmd_addr,
  input  logic                       spill_done_valid,
  output logic                       spill_done_ready,
  input  logic [DESC_INDEX_BITS-1:0] spill_done_index,
  input  logic [1:0]                 spill_done_status,
  output logic                       fetch_cmd_valid,
  input  logic                       fetch_cmd_ready,
  output logic [DESC_INDEX_BITS-1:0] fetch_cmd_index,
  output logic [FRAME_BITS-1:0]      fetch_cmd_frame,
  output logic [AXI_ADDR_WIDTH-1:0]  fetch_cmd_addr,
  output logic [31:0]                fetch_cmd_deadline,
  input  logic                       fetch_done_valid,
  output logic                       fetch_done_ready,
  input  logic [DESC_INDEX_BITS-1:0] fetch_done_index,
  input  logic [1:0]                 fetch_done_status
);

  localparam int MAX_SPILLS = 4;

  // ---------------------------------------------------------------------------
  // Spill policy
  // ---------------------------------------------------------------------------
  logic       below_low_water;
  logic [2:0] spills_in_flight;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      below_low_water <= 1'b0;
    end else begin
      below_low_water <= free_frames < spill_low_water;
    end
  end

  assign spill_wanted = spill_enable && below_low_water;
  assign spill_slot   = spill_enable && spills_in_flight < 3'(MAX_SPILLS) && !spill_cmd_valid;
  assign fetch_slot   = !fetch_cmd_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spills_in_flight <= '0;
    end else begin
      spills_in_flight <= spills_in_flight + 3'(spill_start)
                          - 3'(spill_done_valid && spill_done_ready && spills_in_flight != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Mover commands
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spill_cmd_valid    <= 1'b0;
      spill_cmd_index    <= '0;
      spill_cmd_frame    <= '0;
      spill_cmd_addr     <= '0;
      fetch_cmd_valid    <= 1'b0;
      fetch_cmd_index    <= '0;
      fetch_cmd_frame    <= '0;
      fetch_cmd_addr     <= '0;
      fetch_cmd_deadline <= '0;
    end else begin
      if (spill_start) begin
        spill_cmd_valid <= 1'b1;
        spill_cmd_index <= command_index;
        spill_cmd_frame <= command_frame;
        spill_cmd_addr  <= {ddr_base + 31'(command_index), 9'd0};
      end else if (spill_cmd_ready) begin
        spill_cmd_valid <= 1'b0;
      end

      if (fetch_start) begin
        fetch_cmd_valid    <= 1'b1;
        fetch_cmd_index    <= command_index;
        fetch_cmd_frame    <= command_frame;
        fetch_cmd_addr     <= {ddr_base + 31'(command_index), 9'd0};
        fetch_cmd_deadline <= command_deadline;
      end else if (fetch_cmd_ready) begin
        fetch_cmd_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Done reports
  // ---------------------------------------------------------------------------
  assign spill_done_ready = !spill_report_valid;
  assign fetch_done_ready = !fetch_report_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spill_report_valid  <= 1'b0;
      spill_report_index  <= '0;
      spill_report_status <= '0;
      fetch_report_valid  <= 1'b0;
      fetch_report_index  <= '0;
      fetch_report_status <= '0;
    end else begin
      if (spill_done_valid && spill_done_ready) begin
        spill_report_valid  <= 1'b1;
        spill_report_index  <= spill_done_index;
        spill_report_status <= spill_done_status;
      end else if (spill_report_ready) begin
        spill_report_valid <= 1'b0;
      end

      if (fetch_done_valid && fetch_done_ready) begin
        fetch_report_valid  <= 1'b1;
        fetch_report_index  <= fetch_done_index;
        fetch_report_status <= fetch_done_status;
      end else if (fetch_report_ready) begin
        fetch_report_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor sweep
  // ---------------------------------------------------------------------------
  // A sweep reads all 512 descriptors in turn. Spills start inside the
  // pipeline as candidates pass, which makes the choice round-robin. The
  // sweep also finds the waiting granted page with the earliest deadline and
  // the granted on-chip page with the latest one, and its end starts one
  // prefetch or one reserve spill.
  logic                       sweep_active;
  logic [DESC_INDEX_BITS:0]   issued;
  logic [DESC_INDEX_BITS:0]   results;
  logic [DESC_INDEX_BITS-1:0] scan_pointer;
  logic                       fetch_wanted;
  logic                       created_in_sweep;
  logic                       wait_valid;
  logic [DESC_INDEX_BITS-1:0] wait_index;
  logic [31:0]                wait_deadline;
  logic                       victim_valid;
  logic [DESC_INDEX_BITS-1:0] victim_index;
  logic [31:0]                victim_deadline;
  logic                       wait_earlier;
  logic                       victim_later;
  logic                       sweep_end;
  logic                       swap_pays;
  logic                       sweep_start_valid;
  logic [DESC_INDEX_BITS-1:0] sweep_start_index;
  logic                       sweep_start_reserve;

  assign scan_valid = sweep_active && issued != 10'(DESCRIPTORS);
  assign scan_index = scan_pointer;
  assign sweep_end  = sweep_active && results == 10'(DESCRIPTORS);

  // signed differences, so that deadlines across the time-base wrap compare
  assign wait_earlier = !wait_valid || $signed(scan_result_deadline - wait_deadline) < 0;
  assign victim_later = !victim_valid || $signed(scan_result_deadline - victim_deadline) > 0;
  assign swap_pays    = $signed(victim_deadline - wait_deadline) > 0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sweep_active     <= 1'b0;
      issued           <= '0;
      results          <= '0;
      scan_pointer     <= '0;
      fetch_wanted     <= 1'b0;
      created_in_sweep <= 1'b0;
      wait_valid       <= 1'b0;
      wait_index       <= '0;
      wait_deadline    <= '0;
      victim_valid     <= 1'b0;
      victim_index     <= 9'd2;
      victim_deadline  <= '0;
      sweep_start_valid   <= 1'b0;
      sweep_start_index   <= '0;
      sweep_start_reserve <= 1'b0;
    end else begin
      if (sweep_start_valid && start_ready) begin
        sweep_start_valid <= 1'b0;
      end

      if (sweep_end) begin
        sweep_active <= 1'b0;
        fetch_wanted <= wait_valid || created_in_sweep || waiting_created;
        if (wait_valid && above_reserve && fetch_slot) begin
          sweep_start_valid   <= 1'b1;
          sweep_start_index   <= wait_index;
          sweep_start_reserve <= 1'b0;
        end else if (wait_valid && victim_valid && !above_reserve && spill_slot && swap_pays) begin
          sweep_start_valid   <= 1'b1;
          sweep_start_index   <= victim_index;
          sweep_start_reserve <= 1'b1;
        end
      end else if (!sweep_active) begin
        if (waiting_created) begin
          fetch_wanted <= 1'b1;
        end
        if (!sweep_start_valid && (spill_wanted || fetch_wanted)) begin
          sweep_active     <= 1'b1;
          issued           <= '0;
          results          <= '0;
          created_in_sweep <= 1'b0;
          wait_valid       <= 1'b0;
          victim_valid     <= 1'b0;
        end
      end else begin
        if (waiting_created) begin
          created_in_sweep <= 1'b1;
        end
        if (scan_valid && scan_ready) begin
          issued       <= issued + 10'd1;
          scan_pointer <= scan_pointer + 9'd1;
        end
        if (scan_result_valid) begin
          results <= results + 10'd1;
          if (scan_result_waiting && wait_earlier) begin
            wait_valid    <= 1'b1;
            wait_index    <= scan_result_index;
            wait_deadline <= scan_result_deadline;
          end
          if (scan_result_victim && victim_later) begin
            victim_valid    <= 1'b1;
            victim_index    <= scan_result_index;
            victim_deadline <= scan_result_deadline;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch start retries
  // ---------------------------------------------------------------------------
  // A grant that found a frame above the reserve but met the allocator or the
  // command register busy in that cycle is tried again from this queue within
  // a few cycles, instead of waiting a whole sweep. A full queue leaves the
  // page to the sweep, which starts one page a sweep, so the queue holds as
  // many pages as the scheduler has entries.
  localparam int AGAIN_DEPTH = 16;

  logic [AGAIN_DEPTH-1:0][DESC_INDEX_BITS-1:0] again_queue;
  logic [4:0]                                  again_count;
  logic                                        again_offer;
  logic                                        again_pop;
  logic                                        again_push;

  assign again_offer = again_count != '0 && fetch_slot && above_reserve;
  assign again_pop   = !sweep_start_valid && again_offer && start_ready;
  assign again_push  = start_again && again_count != 5'(AGAIN_DEPTH);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      again_queue <= '0;
      again_count <= '0;
    end else begin
      if (again_pop) begin
        for (int entry = 0; entry < AGAIN_DEPTH - 1; entry++) begin
          again_queue[entry] <= again_queue[entry + 1];
        end
      end
      if (again_push) begin
        again_queue[4'(again_count - 5'(again_pop))] <= start_again_index;
      end
      again_count <= again_count + 5'(again_push) - 5'(again_pop);
    end
  end

  // the sweep's own start goes first
  assign start_valid   = sweep_start_valid || again_offer;
  assign start_index   = sweep_start_valid ? sweep_start_index : again_queue[0];
  assign start_reserve = sweep_start_valid && sweep_start_reserve;

endmodule
