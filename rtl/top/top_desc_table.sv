// ============================================================================
// top_desc_table.sv : page descriptors and their read-modify-write pipeline
// ============================================================================
module top_desc_table
  import harq_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  output logic                              init_busy,
  input  logic [31:0]                       time_now,

  // lane page requests
  input  logic [LANES-1:0]                  pg_req_valid,
  output logic [LANES-1:0]                  pg_req_ready,
  input  logic [LANES-1:0][1:0]             pg_req_op,
  input  logic [LANES-1:0][3:0]             pg_req_process,
  input  logic [LANES-1:0][1:0]             pg_req_page,
  input  logic [LANES-1:0]                  pg_req_combine,
  input  logic [LANES-1:0]                  pg_req_bank,
  input  logic [LANES-1:0][WORD_COUNT_BITS-1:0] pg_req_words,
  // the older block's pages are released at the open of page 0, not at the close
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]                  pg_req_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0]                  pg_rsp_valid,
  output logic [1:0]                        pg_rsp_status,
  output logic [FRAME_BITS-1:0]             pg_rsp_frame,
  output logic                              pg_rsp_bank,
  output logic [WORD_COUNT_BITS-1:0]        pg_rsp_words,
  // OPEN answered HIT, for the line arbiter
  output logic [LANES-1:0]                  lane_opened,
  input  logic [LANES-1:0]                  lane_wr_pending,

  // grant page operations
  input  logic                              grant_op_valid,
  output logic                              grant_op_ready,
  input  logic [DESC_INDEX_BITS-1:0]        grant_op_index,
  input  logic                              grant_op_release,
  input  logic [31:0]                       grant_op_deadline,

  // spill engine operations
  input  logic                              spill_report_valid,
  output logic                              spill_report_ready,
  input  logic [DESC_INDEX_BITS-1:0]        spill_report_index,
  input  logic [1:0]                        spill_report_status,
  input  logic                              fetch_report_valid,
  output logic                              fetch_report_ready,
  input  logic [DESC_INDEX_BITS-1:0]        fetch_report_index,
  input  logic [1:0]                        fetch_report_status,
  input  logic                              scan_valid,
  output logic                              scan_ready,
  input  logic [DESC_INDEX_BITS-1:0]        scan_index,
  input  logic                              start_valid,
  output logic                              start_ready,
  input  logic [DESC_INDEX_BITS-1:0]        start_index,
  input  logic                              start_reserve,
  input  logic                              spill_wanted,
  input  logic                              spill_slot,
  input  logic                              fetch_slot,

  // frame allocator
  input  logic                              alloc_valid,
  input  logic [FRAME_BITS-1:0]             alloc_frame,
  input  logic                              above_reserve,
  output logic                              alloc_take,
  output logic                              frame_release,
  output logic [FRAME_BITS-1:0]             frame_release_index,

  // mover commands decided in the modify stage
  output logic                              spill_start,
  output logic                              fetch_start,
  output logic [DESC_INDEX_BITS-1:0]        command_index,
  output logic [FRAME_BITS-1:0]             command_frame,
  output logic [31:0]                       command_deadline,

  // scan results
  output logic                              scan_result_valid,
  output logic [DESC_INDEX_BITS-1:0]        scan_result_index,
  output logic                              scan_result_waiting,
  output logic                              scan_result_victim,
  output logic [31:0]                       scan_result_deadline,
  output logic                              waiting_created,
  output logic                              start_again,
  output logic [DESC_INDEX_BITS-1:0]        start_again_index,

  // counter events
  output logic                              event_late,
  output logic                              event_lost,
  output logic                              event_free_combine,
  output logic                              event_spill,
  output logic                              event_prefetch,
  output logic                              bank_page_inc,
  output logic                              bank_page_inc_bank,
  output logic                              bank_page_dec,
  output logic                              bank_page_dec_bank,
  output logic [2:0]                        bank_page_lane
);

  // ---------------------------------------------------------------------------
  // Descriptor and operation formats
  // ---------------------------------------------------------------------------
  // A FREE descriptor is all zero apart from write_outstanding, which a
  // release keeps so that the late spill response can still clear it.
  typedef struct packed {
    logic [31:0]                deadline;
    logic [7:0]                 spare;
    logic                       write_outstanding;
    logic                       release_pending;
    logic                       grant_pending;
    logic                       ddr_valid;
    logic [WORD_COUNT_BITS-1:0] words;
    logic                       bank;
    logic [FRAME_BITS-1:0]      frame;
    page_state_t                state;
  } desc_t;

  typedef enum logic [3:0] {
    OP_LOOKUP      = 4'd0,
    OP_OPEN        = 4'd1,
    OP_CLOSE       = 4'd2,
    OP_LOST        = 4'd3,
    OP_GRANT       = 4'd4,
    OP_RELEASE     = 4'd5,
    OP_SCAN        = 4'd6,
    OP_FETCH_START = 4'd7,
    OP_RESERVE     = 4'd8,
    OP_SPILL_DONE  = 4'd9,
    OP_FETCH_DONE  = 4'd10
  } op_code_t;

  typedef struct packed {
    op_code_t                   code;
    logic [DESC_INDEX_BITS-1:0] index;
    logic                       combine;
    logic                       bank;
    logic [WORD_COUNT_BITS-1:0] words;
    logic                       late_seen;
    logic [1:0]                 status;
    logic [31:0]                deadline;
  } op_t;

  localparam int RETRY_WAIT = 7;

  // ---------------------------------------------------------------------------
  // Descriptor clear after reset
  // ---------------------------------------------------------------------------
  logic [7:0] init_row;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row  <= '0;
    end else if (init_busy) begin
      init_row  <= init_row + 8'd1;
      init_busy <= init_row != 8'hFF;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane request queues
  // ---------------------------------------------------------------------------
  // Each lane has two entries, issued in order. When a request must wait, it
  // and any younger request of its lane already in the pipeline are squashed
  // and issued again later, so responses stay in request order.
  localparam int LANE_DEPTH = 2;

  op_t  [LANES-1:0][LANE_DEPTH-1:0] lane_entry;
  logic [LANES-1:0][LANE_DEPTH-1:0] lane_issued;
  logic [LANES-1:0]                 lane_head;
  logic [LANES-1:0][1:0]            lane_count;
  logic [LANES-1:0][1:0]            lane_count_next;
  logic [LANES-1:0][1:0]            lane_in_flight;
  logic [LANES-1:0][1:0]            lane_in_flight_next;
  logic [LANES-1:0]                 lane_squash;
  logic [LANES-1:0][2:0]            lane_wait;
  logic [LANES-1:0]                 lane_ready_q;
  logic [LANES-1:0]                 lane_accept;
  logic [LANES-1:0]                 lane_finish;
  logic [LANES-1:0]                 lane_retry;
  logic [LANES-1:0]                 lane_retried;
  logic [LANES-1:0]                 lane_leave;
  logic [LANES-1:0]                 lane_restart;
  logic [LANES-1:0]                 lane_mark_late;
  logic [LANES-1:0]                 lane_eligible;
  logic [LANES-1:0]                 lane_next_slot;
  logic [LANES-1:0]                 lane_grant;
  logic [LANES-1:0]                 lane_grant_slot;

  assign lane_accept  = pg_req_valid & pg_req_ready;
  assign pg_req_ready = lane_ready_q & {LANES{rst_n}};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count_next[lane]     = lane_count[lane] + 2'(lane_accept[lane]) - 2'(lane_finish[lane]);
      lane_in_flight_next[lane] = lane_in_flight[lane] + 2'(lane_grant[lane]) - 2'(lane_leave[lane]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        lane_entry[lane]     <= '0;
        lane_issued[lane]    <= '0;
        lane_head[lane]      <= 1'b0;
        lane_count[lane]     <= '0;
        lane_in_flight[lane] <= '0;
        lane_squash[lane]    <= 1'b0;
        lane_wait[lane]      <= '0;
        lane_ready_q[lane]   <= 1'b0;
        lane_retried[lane]   <= 1'b0;
      end else begin
        if (lane_accept[lane]) begin
          lane_entry[lane][lane_head[lane] ^ lane_count[lane][0]] <= '{
            code:      op_code_t'({2'b00, pg_req_op[lane]}),
            index:     {3'(lane), pg_req_process[lane], pg_req_page[lane]},
            combine:   pg_req_combine[lane],
            bank:      pg_req_bank[lane],
            words:     pg_req_words[lane],
            late_seen: 1'b0,
            status:    2'd0,
            deadline:  32'd0
          };
        end

        if (lane_mark_late[lane]) begin
          lane_entry[lane][lane_head[lane]].late_seen <= 1'b1;
        end

        // a restart takes back every issue of the lane, even one made now
        if (lane_restart[lane]) begin
          lane_issued[lane] <= '0;
        end else begin
          if (lane_grant[lane]) begin
            lane_issued[lane][lane_grant_slot[lane]] <= 1'b1;
          end
          if (lane_finish[lane]) begin
            lane_issued[lane][lane_head[lane]] <= 1'b0;
          end
        end

        if (lane_finish[lane]) begin
          lane_head[lane] <= !lane_head[lane];
        end

        lane_count[lane]     <= lane_count_next[lane];
        lane_in_flight[lane] <= lane_in_flight_next[lane];
        lane_squash[lane]    <= (lane_squash[lane] || lane_restart[lane]) && lane_in_flight_next[lane] != '0;

        // A waiting request steps back for a few cycles before it is tried
        // again, so that retries cannot crowd out the scans that free frames.
        if (lane_retry[lane]) begin
          lane_wait[lane] <= 3'(RETRY_WAIT);
        end else if (lane_wait[lane] != '0) begin
          lane_wait[lane] <= lane_wait[lane] - 3'd1;
        end

        lane_ready_q[lane] <= !init_busy && lane_count_next[lane] != 2'(LANE_DEPTH);

        if (lane_retry[lane]) begin
          lane_retried[lane] <= 1'b1;
        end else if (lane_finish[lane]) begin
          lane_retried[lane] <= 1'b0;
        end
      end
    end
  end

  // pipeline stage registers
  logic                       b_valid;
  op_t                        b_op;
  logic                       c_valid;
  op_t                        c_op;
  logic                       d_valid;
  op_t                        d_op;
  desc_t                      d_desc;
  logic                       e_write;
  logic [DESC_INDEX_BITS-1:0] e_index;
  desc_t                      e_desc;

  // ---------------------------------------------------------------------------
  // Release of an older block's pages
  // ---------------------------------------------------------------------------
  // A first transmission's open of page 0 queues the release of pages 1 to 3
  // of its process. Each lane has its own pending flag, so the open never
  // waits for another lane's release, and one release at a time is issued.
  // The lane takes no request until its release has been selected.
  logic                       self_valid;
  logic [DESC_INDEX_BITS-1:0] self_index;
  logic                       self_grant;
  logic                       self_load;
  logic [LANES-1:0]           self_lane;

  logic [LANES-1:0]           self_pending;
  logic [LANES-1:0][3:0]      self_process;
  logic [LANES-1:0]           self_pending_next;
  logic                       self_take;
  logic [2:0]                 self_take_lane;
  logic                       self_valid_next;
  logic [DESC_INDEX_BITS-1:0] self_index_next;

  always_comb begin
    self_take      = 1'b0;
    self_take_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (self_pending[lane]) begin
        self_take      = 1'b1;
        self_take_lane = 3'(lane);
      end
    end
    self_take = self_take && !self_valid;

    self_pending_next = self_pending;
    if (self_take) begin
      self_pending_next[self_take_lane] = 1'b0;
    end
    if (self_load) begin
      self_pending_next[d_op.index[8:6]] = 1'b1;
    end

    self_valid_next = self_valid;
    self_index_next = self_index;
    if (self_take) begin
      self_valid_next = 1'b1;
      self_index_next = {self_take_lane, self_process[self_take_lane], 2'd1};
    end else if (self_grant) begin
      self_valid_next      = self_index[1:0] != 2'd3;
      self_index_next[1:0] = self_index[1:0] + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      self_pending <= '0;
      self_process <= '0;
      self_valid   <= 1'b0;
      self_index   <= '0;
      self_lane    <= '0;
    end else begin
      if (self_load) begin
        self_process[d_op.index[8:6]] <= d_op.index[5:2];
      end
      self_pending <= self_pending_next;
      self_valid   <= self_valid_next;
      self_index   <= self_index_next;
      self_lane    <= self_pending_next | ({LANES{self_valid_next}} & (LANES'(1) << self_index_next[8:6]));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage A: select one operation
  // ---------------------------------------------------------------------------
  logic                       b_read_go;
  logic                       b_free;
  logic [2:0]                 lane_pointer;
  logic [2:0]                 lane_pick;
  logic                       lane_any;
  logic                       issue;
  op_t                        issue_op;

  function automatic logic busy_index(
    input logic [DESC_INDEX_BITS-1:0] index,
    input logic                       b_busy,
    input logic [DESC_INDEX_BITS-1:0] b_index,
    input logic                       c_busy,
    input logic [DESC_INDEX_BITS-1:0] c_index
  );
    return (b_busy && b_index == index) || (c_busy && c_index == index);
  endfunction

  logic                       self_clear;
  logic                       spill_report_clear;
  logic                       fetch_report_clear;
  logic                       grant_clear;
  logic                       start_clear;
  logic                       scan_clear;

  assign b_free = !b_valid || b_read_go;

  // A LOOKUP never writes its descriptor, so an op behind it on the same
  // index need not wait for it to leave the read stages.
  logic b_writer;
  logic c_writer;

  assign b_writer = b_valid && b_op.code != OP_LOOKUP;
  assign c_writer = c_valid && c_op.code != OP_LOOKUP;

  assign self_clear         = self_valid && !busy_index(self_index, b_writer, b_op.index, c_writer, c_op.index);
  assign spill_report_clear = spill_report_valid && !busy_index(spill_report_index, b_writer, b_op.index, c_writer, c_op.index);
  assign fetch_report_clear = fetch_report_valid && !busy_index(fetch_report_index, b_writer, b_op.index, c_writer, c_op.index);
  assign grant_clear        = grant_op_valid && !busy_index(grant_op_index, b_writer, b_op.index, c_writer, c_op.index);
  assign start_clear        = start_valid && !busy_index(start_index, b_writer, b_op.index, c_writer, c_op.index);
  assign scan_clear         = scan_valid && !busy_index(scan_index, b_writer, b_op.index, c_writer, c_op.index);

  function automatic logic macro_of(input logic [DESC_INDEX_BITS-1:0] index);
    return index[0] ^ index[7];
  endfunction

  // Lane candidate, picked a cycle ahead from registered state to keep the
  // round-robin search off the select path. A second pick assumes that the
  // present candidate is issued now, and the issue chooses between the two
  // at the edge, so lane requests can be issued on consecutive cycles.
  logic                       lane_candidate_valid;
  logic [2:0]                 lane_candidate;
  logic                       lane_candidate_slot;
  op_t                        lane_candidate_op;
  logic                       lane_clear;

  logic [LANES-1:0][LANE_DEPTH-1:0] lane_next_slot_if;
  logic [LANES-1:0][LANE_DEPTH-1:0] lane_eligible_if;
  logic [LANES-1:0]                 lane_next_slot_after;
  logic [LANES-1:0]                 lane_eligible_after;
  op_t  [LANES-1:0]                 lane_next_op;
  op_t  [LANES-1:0]                 lane_next_op_after;
  logic                             lane_any_after;
  logic [2:0]                       lane_pick_after;

  function automatic logic [3:0] round_robin(
    input logic [LANES-1:0] eligible,
    input logic [2:0]       pointer
  );
    logic       any;
    logic [2:0] pick;
    any  = 1'b0;
    pick = pointer;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (eligible[3'(pointer + 3'(step))]) begin
        any  = 1'b1;
        pick = 3'(pointer + 3'(step));
      end
    end
    return {any, pick};
  endfunction

  // The oldest request of each lane not yet in the pipeline. A lane op's code
  // is its pg_ op, so code bit 1 marks CLOSE and LOST, which both wait until
  // the lane's line writes have reached their pairs.
  // The state after the candidate's grant is worked out for both of its
  // slots from registers alone, and the candidate only selects, to keep the
  // grant's own lookups off the pick path.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANE_DEPTH-1:0] issued_if;

      lane_next_slot[lane] = lane_head[lane] ^ lane_issued[lane][lane_head[lane]];
      lane_eligible[lane]  = lane_count[lane] > 2'(lane_issued[lane][lane_head[lane]])
                             && !lane_issued[lane][lane_next_slot[lane]]
                             && !lane_squash[lane] && lane_wait[lane] == '0
                             && !(lane_entry[lane][lane_next_slot[lane]].code[1] && lane_wr_pending[lane])
                             && !self_lane[lane];

      for (int slot = 0; slot < LANE_DEPTH; slot++) begin
        issued_if       = lane_issued[lane];
        issued_if[slot] = 1'b1;
        lane_next_slot_if[lane][slot] = lane_head[lane] ^ issued_if[lane_head[lane]];
        lane_eligible_if[lane][slot]  = lane_count[lane] > 2'(issued_if[lane_head[lane]])
                                        && !issued_if[lane_next_slot_if[lane][slot]]
                                        && !lane_squash[lane] && lane_wait[lane] == '0
                                        && !(lane_entry[lane][lane_next_slot_if[lane][slot]].code[1]
                                             && lane_wr_pending[lane])
                                        && !self_lane[lane];
      end

      if (3'(lane) == lane_candidate) begin
        lane_next_slot_after[lane] = lane_next_slot_if[lane][lane_candidate_slot];
        lane_eligible_after[lane]  = lane_eligible_if[lane][lane_candidate_slot];
      end else begin
        lane_next_slot_after[lane] = lane_next_slot[lane];
        lane_eligible_after[lane]  = lane_eligible[lane];
      end

      lane_next_op[lane]       = lane_entry[lane][lane_next_slot[lane]];
      lane_next_op_after[lane] = lane_entry[lane][lane_next_slot_after[lane]];
    end
  end

  // A pick is issued in the next cycle and reads its macro in the cycle
  // after, while the op now in stage C writes back. Lanes whose request reads
  // that macro are passed over while another lane is eligible, so that eight
  // OPENs of one edge do not stop the pipeline on the write-back port. A lane
  // that was passed over goes ahead of the lanes that were not, so requests
  // that arrive later never take its turn, and one passed over at four grants
  // no longer clashes, so none waits without bound.
  logic [LANES-1:0]      lane_clash;
  logic [LANES-1:0]      lane_clash_after;
  logic [LANES-1:0]      lane_passed_q;
  logic [LANES-1:0]      lane_exempt;
  logic [LANES-1:0]      lane_owed;
  logic [LANES-1:0]      lane_owed_after;
  logic [LANES-1:0][2:0] lane_pass_count;
  logic                  lane_any_clear;
  logic [2:0]            lane_pick_clear;
  logic                  lane_any_clear_after;
  logic [2:0]            lane_pick_clear_after;
  logic [2:0]            lane_pick_any;
  logic [2:0]            lane_pick_any_after;

  // The macro compare is made a cycle ahead, against the op that moves from
  // stage B into stage C at the edge, to keep it off the pick path. A request
  // accepted at that edge is compared as it arrives, since its queue entry
  // still holds the old request.
  logic [LANES-1:0][LANE_DEPTH-1:0] lane_clash_q;

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < LANE_DEPTH; slot++) begin
        logic entry_macro;
        if (lane_accept[lane] && 1'(slot) == (lane_head[lane] ^ lane_count[lane][0])) begin
          entry_macro = macro_of({3'(lane), pg_req_process[lane], pg_req_page[lane]});
        end else begin
          entry_macro = macro_of(lane_entry[lane][slot].index);
        end
        if (!rst_n) begin
          lane_clash_q[lane][slot] <= 1'b0;
        end else begin
          lane_clash_q[lane][slot] <= b_writer && b_read_go && entry_macro == macro_of(b_op.index);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_exempt[lane]      = lane_pass_count[lane][2];
      lane_clash[lane]       = lane_clash_q[lane][lane_next_slot[lane]] && !lane_exempt[lane];
      lane_clash_after[lane] = lane_clash_q[lane][lane_next_slot_after[lane]] && !lane_exempt[lane];
    end
  end

  // Lanes passed over and not yet granted. After the candidate's grant the
  // lanes passed at its own pick are counted too, and the candidate is not.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_owed[lane]       = lane_pass_count[lane] != '0;
      lane_owed_after[lane] = (lane_owed[lane] || lane_passed_q[lane]) && 3'(lane) != lane_candidate;
    end
  end

  // owed lanes first
  logic [LANES-1:0] lane_owed_clear;
  logic [LANES-1:0] lane_owed_clear_after;
  logic [LANES-1:0] lane_preferred;
  logic [LANES-1:0] lane_preferred_after;

  assign lane_owed_clear       = lane_eligible & ~lane_clash & lane_owed;
  assign lane_owed_clear_after = lane_eligible_after & ~lane_clash_after & lane_owed_after;
  assign lane_preferred        = (lane_owed_clear != '0) ? lane_owed_clear : lane_eligible & ~lane_clash;
  assign lane_preferred_after  = (lane_owed_clear_after != '0) ? lane_owed_clear_after
                                                               : lane_eligible_after & ~lane_clash_after;

  assign {lane_any, lane_pick_any}                     = round_robin(lane_eligible, lane_pointer);
  assign {lane_any_clear, lane_pick_clear}             = round_robin(lane_preferred, lane_pointer);
  assign {lane_any_after, lane_pick_any_after}         = round_robin(lane_eligible_after, lane_candidate + 3'd1);
  assign {lane_any_clear_after, lane_pick_clear_after} = round_robin(lane_preferred_after, lane_candidate + 3'd1);

  assign lane_pick       = lane_any_clear ? lane_pick_clear : lane_pick_any;
  assign lane_pick_after = lane_any_clear_after ? lane_pick_clear_after : lane_pick_any_after;

  // pass-over counts
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_passed_q   <= '0;
      lane_pass_count <= '0;
    end else begin
      if (lane_grant != '0) begin
        lane_passed_q <= lane_eligible_after & lane_clash_after & {LANES{lane_any_clear_after}};
      end else begin
        lane_passed_q <= lane_eligible & lane_clash & {LANES{lane_any_clear}};
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_grant[lane]) begin
          lane_pass_count[lane] <= '0;
        end else if (lane_grant != '0 && lane_passed_q[lane] && !lane_exempt[lane]) begin
          lane_pass_count[lane] <= lane_pass_count[lane] + 3'd1;
        end
      end
    end
  end

  // A candidate held in stage A, mostly by an op on its own index in stage B
  // or C, steps aside for the next eligible lane.
  logic [LANES-1:0] lane_aside_clear;
  logic [LANES-1:0] lane_aside_preferred;
  logic             lane_any_aside;
  logic [2:0]       lane_pick_aside;
  logic             lane_blocked;

  assign lane_aside_clear     = lane_eligible & ~lane_clash & ~(LANES'(1) << lane_candidate);
  assign lane_aside_preferred = (lane_aside_clear != '0) ? lane_aside_clear
                                                         : lane_eligible & ~(LANES'(1) << lane_candidate);
  assign {lane_any_aside, lane_pick_aside} = round_robin(lane_aside_preferred, lane_candidate + 3'd1);
  assign lane_blocked = lane_candidate_valid && !lane_clear;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_candidate_valid <= 1'b0;
      lane_candidate       <= '0;
      lane_candidate_slot  <= 1'b0;
      lane_candidate_op    <= '0;
    end else if (lane_grant != '0) begin
      lane_candidate_valid <= lane_any_after;
      lane_candidate       <= lane_pick_after;
      lane_candidate_slot  <= lane_next_slot_after[lane_pick_after];
      lane_candidate_op    <= lane_next_op_after[lane_pick_after];
    end else if (lane_blocked && lane_any_aside) begin
      lane_candidate_valid <= 1'b1;
      lane_candidate       <= lane_pick_aside;
      lane_candidate_slot  <= lane_next_slot[lane_pick_aside];
      lane_candidate_op    <= lane_next_op[lane_pick_aside];
    end else begin
      lane_candidate_valid <= lane_any;
      lane_candidate       <= lane_pick;
      lane_candidate_slot  <= lane_next_slot[lane_pick];
      lane_candidate_op    <= lane_next_op[lane_pick];
    end
  end

  // The pick is a cycle old, so a restart or a retry wait that began at the
  // last edge is checked again here.
  assign lane_clear = lane_candidate_valid && !lane_squash[lane_candidate]
                      && lane_wait[lane_candidate] == '0
                      && (lane_candidate_slot == lane_head[lane_candidate]
                          || lane_issued[lane_candidate][lane_head[lane_candidate]])
                      && !(lane_candidate_op.code[1] && lane_wr_pending[lane_candidate])
                      && !self_lane[lane_candidate]
                      && !busy_index(lane_candidate_op.index, b_writer, b_op.index, c_writer, c_op.index);

  // Lane requests go ahead of the self releases, which the lane's own later
  // requests wait for anyway, so that one lane's answer never queues behind
  // the releases of other lanes' new blocks. A lane request on its first try
  // also goes ahead of the mover reports, so that eight OPENs of one edge
  // are answered back to back. A retried request stays behind the reports,
  // since the report it waits for would otherwise never enter.
  // priority: first lane tries, mover reports, lanes, self release, grants,
  // scan starts, scan. A report that has waited seven cycles goes first.
  logic       lane_go;
  logic       report_waiting;
  logic [2:0] report_wait;

  assign report_waiting = spill_report_clear || fetch_report_clear;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      report_wait <= '0;
    end else if (!report_waiting || spill_report_ready || fetch_report_ready) begin
      report_wait <= '0;
    end else if (report_wait != 3'd7) begin
      report_wait <= report_wait + 3'd1;
    end
  end

  // Retried lane requests step back for a self release, grant, scan start
  // or sweep step that has waited seven cycles. Seven or eight lanes that
  // retry take every slot otherwise, and the sweep that would free their
  // frames never steps.
  logic [2:0] self_age;
  logic [2:0] grant_age;
  logic [2:0] start_age;
  logic [2:0] scan_age;
  logic       other_due;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      self_age  <= '0;
      grant_age <= '0;
      start_age <= '0;
      scan_age  <= '0;
    end else begin
      self_age  <= (!self_valid || self_grant) ? 3'd0 : self_age + 3'(self_age != 3'd7);
      grant_age <= (!grant_op_valid || grant_op_ready) ? 3'd0 : grant_age + 3'(grant_age != 3'd7);
      start_age <= (!start_valid || start_ready) ? 3'd0 : start_age + 3'(start_age != 3'd7);
      scan_age  <= (!scan_valid || scan_ready) ? 3'd0 : scan_age + 3'(scan_age != 3'd7);
    end
  end

  assign other_due = self_age == 3'd7 || grant_age == 3'd7 || start_age == 3'd7 || scan_age == 3'd7;
  assign lane_go   = lane_clear
                     && !(report_waiting && (lane_retried[lane_candidate] || report_wait == 3'd7))
                     && !(other_due && lane_retried[lane_candidate]);

  always_comb begin
    issue_op           = '0;
    issue              = 1'b0;
    lane_grant         = '0;
    lane_grant_slot    = '0;
    self_grant         = 1'b0;
    spill_report_ready = 1'b0;
    fetch_report_ready = 1'b0;
    grant_op_ready     = 1'b0;
    start_ready        = 1'b0;
    scan_ready         = 1'b0;
    if (b_free && !init_busy) begin
      issue = 1'b1;
      if (lane_go) begin
        lane_grant[lane_candidate]      = 1'b1;
        lane_grant_slot[lane_candidate] = lane_candidate_slot;
        issue_op                        = lane_candidate_op;
      end else if (spill_report_clear) begin
        spill_report_ready = 1'b1;
        issue_op.code      = OP_SPILL_DONE;
        issue_op.index     = spill_report_index;
        issue_op.status    = spill_report_status;
      end else if (fetch_report_clear) begin
        fetch_report_ready = 1'b1;
        issue_op.code      = OP_FETCH_DONE;
        issue_op.index     = fetch_report_index;
        issue_op.status    = fetch_report_status;
      end else if (self_clear) begin
        self_grant     = 1'b1;
        issue_op.code  = OP_RELEASE;
        issue_op.index = self_index;
      end else if (grant_clear) begin
        grant_op_ready    = 1'b1;
        issue_op.code     = grant_op_release ? OP_RELEASE : OP_GRANT;
        issue_op.index    = grant_op_index;
        issue_op.deadline = grant_op_deadline;
      end else if (start_clear) begin
        start_ready    = 1'b1;
        issue_op.code  = start_reserve ? OP_RESERVE : OP_FETCH_START;
        issue_op.index = start_index;
      end else if (scan_clear) begin
        scan_ready     = 1'b1;
        issue_op.code  = OP_SCAN;
        issue_op.index = scan_index;
      end else begin
        issue = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_pointer <= '0;
    end else if (lane_grant != '0) begin
      lane_pointer <= lane_candidate + 3'd1;
    end else if (lane_clear) begin
      // a clear candidate that an older report or a stalled stage B kept out
      // keeps its turn
      lane_pointer <= lane_candidate;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B: descriptor read
  // ---------------------------------------------------------------------------
  // Index bit 0 XOR lane bit 1 selects the macro, so the pages of one grant
  // and the steps of a scan alternate between the macros. The write-back of
  // stage E has the port, and a read of the same macro waits one cycle, which
  // also keeps it behind the write to its own index. Matches against stages B
  // and C are held in A.
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][63:0] macro_wdata;
  logic [1:0][63:0] macro_rdata;

  assign b_read_go = b_valid && !(e_write && macro_of(e_index) == macro_of(b_op.index));

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (init_busy) begin
        macro_enable[macro] = 1'b1;
        macro_write[macro]  = 1'b1;
        macro_addr[macro]   = init_row;
        macro_wdata[macro]  = '0;
      end else if (e_write && macro_of(e_index) == macro[0]) begin
        macro_enable[macro] = 1'b1;
        macro_write[macro]  = 1'b1;
        macro_addr[macro]   = e_index[8:1];
        macro_wdata[macro]  = e_desc;
      end else begin
        macro_enable[macro] = b_read_go && macro_of(b_op.index) == macro[0];
        macro_write[macro]  = 1'b0;
        macro_addr[macro]   = b_op.index[8:1];
        macro_wdata[macro]  = e_desc;
      end
    end
  end

  mem_sp_256x64 u_desc_even (
    .clk    (clk_core),
    .enable (macro_enable[0]),
    .write  (macro_write[0]),
    .addr   (macro_addr[0]),
    .wdata  (macro_wdata[0]),
    .rdata  (macro_rdata[0])
  );

  mem_sp_256x64 u_desc_odd (
    .clk    (clk_core),
    .enable (macro_enable[1]),
    .write  (macro_write[1]),
    .addr   (macro_addr[1]),
    .wdata  (macro_wdata[1]),
    .rdata  (macro_rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Pipeline registers B, C and D
  // ---------------------------------------------------------------------------
  // The macro output is registered in D before any logic, so the modify stage
  // has a whole cycle after the 218 ps access of the macro.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      b_op    <= '0;
      c_op    <= '0;
      d_op    <= '0;
      d_desc  <= '0;
    end else begin
      if (b_free) begin
        b_valid <= issue;
        b_op    <= issue_op;
      end
      c_valid <= b_read_go;
      c_op    <= b_op;
      d_valid <= c_valid;
      d_op    <= c_op;
      d_desc  <= macro_rdata[macro_of(c_op.index)];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage D: page rules
  // ---------------------------------------------------------------------------
  desc_t                      next;
  logic                       write;
  logic                       respond;
  logic                       retry;
  logic                       late;
  logic [1:0]                 status;
  logic [FRAME_BITS-1:0]      rsp_frame;
  logic                       rsp_bank;
  logic [WORD_COUNT_BITS-1:0] rsp_words;
  logic                       lost;
  logic                       free_combine;
  logic                       spill_ok;
  logic                       prefetch_ok;
  logic                       waiting;
  logic                       retry_start;
  logic                       lane_op_d;
  logic                       d_live;
  logic                       lane_alloc_ok;
  logic                       fetch_alloc_ok;
  logic [WORD_COUNT_BITS-1:0] closed_words;
  desc_t                      freed;
  logic [LANES-1:0]           hint_held;
  logic [LANES-1:0][5:0]      hint_page;
  logic                       d_hinted;

  assign lane_op_d      = d_op.code inside {OP_LOOKUP, OP_OPEN, OP_CLOSE, OP_LOST};
  assign d_live         = d_valid && !(lane_op_d && lane_squash[d_op.index[8:6]]);
  assign lane_alloc_ok  = alloc_valid;
  assign fetch_alloc_ok = alloc_valid && above_reserve && fetch_slot;
  assign closed_words   = (d_op.combine && d_desc.words > d_op.words) ? d_desc.words : d_op.words;
  assign d_hinted       = hint_held[d_op.index[8:6]] && hint_page[d_op.index[8:6]] == d_op.index[5:0];

  always_comb begin
    freed                   = '0;
    freed.write_outstanding = d_desc.write_outstanding;
  end

  always_comb begin
    next             = d_desc;
    write            = 1'b0;
    respond          = 1'b0;
    retry            = 1'b0;
    late             = 1'b0;
    status           = PG_DONE;
    rsp_frame        = d_desc.frame;
    rsp_bank         = d_desc.bank;
    rsp_words        = d_desc.words;
    alloc_take       = 1'b0;
    frame_release    = 1'b0;
    spill_start      = 1'b0;
    fetch_start      = 1'b0;
    command_frame    = d_desc.frame;
    command_deadline = d_desc.deadline;
    self_load        = 1'b0;
    lost             = 1'b0;
    free_combine     = 1'b0;
    spill_ok         = 1'b0;
    prefetch_ok      = 1'b0;
    waiting          = 1'b0;
    retry_start      = 1'b0;

    if (d_live) begin
      unique case (d_op.code)

        // hint only, never allocates, waits or counts
        OP_LOOKUP: begin
          respond = 1'b1;
          status  = (d_desc.state inside {PAGE_OPEN, PAGE_ONCHIP}) ? PG_HIT : PG_MISS;
        end

        OP_OPEN: begin
          if (d_desc.release_pending) begin
            retry = 1'b1;
          end else if (d_desc.state == PAGE_FREE || (d_desc.state == PAGE_INDDR && !d_op.combine)) begin
            if (lane_alloc_ok) begin
              alloc_take   = 1'b1;
              next         = freed;
              next.state   = PAGE_OPEN;
              next.frame   = alloc_frame;
              next.bank    = d_op.bank;
              write        = 1'b1;
              respond      = 1'b1;
              status       = PG_NEW;
              rsp_frame    = alloc_frame;
              rsp_bank     = d_op.bank;
              rsp_words    = '0;
              free_combine = d_op.combine;
            end else begin
              retry = 1'b1;
            end
          end else if (d_desc.state == PAGE_PREFETCHING) begin
            retry = 1'b1;
            late  = d_op.combine && !d_op.late_seen;
          end else if (d_desc.state == PAGE_INDDR) begin
            // A retransmission of a page in DDR fetches it now at the most
            // urgent deadline, taking a reserved frame if need be.
            retry = 1'b1;
            late  = !d_op.late_seen;
            if (lane_alloc_ok && fetch_slot) begin
              alloc_take       = 1'b1;
              fetch_start      = 1'b1;
              next.state       = PAGE_PREFETCHING;
              next.frame       = alloc_frame;
              command_frame    = alloc_frame;
              command_deadline = time_now;
              write            = 1'b1;
            end
          end else begin
            next.state         = PAGE_OPEN;
            next.ddr_valid     = 1'b0;
            next.grant_pending = 1'b0;
            write              = 1'b1;
            respond            = 1'b1;
            if (d_op.combine) begin
              status = PG_HIT;
            end else begin
              status     = PG_NEW;
              next.words = '0;
              next.bank  = d_op.bank;
              rsp_words  = '0;
              rsp_bank   = d_op.bank;
            end
          end
          self_load = respond && !d_op.combine && d_op.index[1:0] == 2'd0;
        end

        OP_CLOSE: begin
          respond = 1'b1;
          if (d_desc.state == PAGE_OPEN) begin
            write = 1'b1;
            if (d_desc.release_pending) begin
              next          = freed;
              frame_release = 1'b1;
            end else begin
              next.state = PAGE_ONCHIP;
              next.words = closed_words;
            end
          end
        end

        OP_LOST: begin
          respond = 1'b1;
          lost    = 1'b1;
          write   = d_desc.state != PAGE_FREE;
          if (d_desc.state inside {PAGE_SPILLING, PAGE_PREFETCHING}) begin
            next.release_pending = 1'b1;
            next.grant_pending   = 1'b0;
          end else begin
            next          = freed;
            frame_release = d_desc.state inside {PAGE_OPEN, PAGE_ONCHIP};
          end
        end

        OP_GRANT: begin
          if (!d_desc.release_pending && d_desc.state != PAGE_FREE) begin
            write              = 1'b1;
            next.grant_pending = 1'b1;
            next.deadline      = d_op.deadline;
            command_deadline   = d_op.deadline;
            if (d_desc.state == PAGE_SPILLING) begin
              next.state = PAGE_ONCHIP;
            end else if (d_desc.state == PAGE_INDDR) begin
              if (fetch_alloc_ok) begin
                alloc_take    = 1'b1;
                fetch_start   = 1'b1;
                next.state    = PAGE_PREFETCHING;
                next.frame    = alloc_frame;
                command_frame = alloc_frame;
              end else begin
                waiting     = 1'b1;
                retry_start = above_reserve;
              end
            end
          end
        end

        OP_RELEASE: begin
          if (d_desc.state inside {PAGE_OPEN, PAGE_SPILLING, PAGE_PREFETCHING}) begin
            write                = 1'b1;
            next.release_pending = 1'b1;
            next.grant_pending   = 1'b0;
          end else if (d_desc.state != PAGE_FREE) begin
            write         = 1'b1;
            next          = freed;
            frame_release = d_desc.state == PAGE_ONCHIP;
          end
        end

        // Closed, ungranted pages are spilled. A page whose DDR copy is
        // still valid is dropped to INDDR without a write.
        OP_SCAN: begin
          if (d_desc.state == PAGE_ONCHIP && !d_desc.grant_pending && !d_desc.release_pending
              && !d_desc.write_outstanding && !d_hinted) begin
            if (d_desc.ddr_valid && spill_wanted) begin
              write         = 1'b1;
              frame_release = 1'b1;
              next.state    = PAGE_INDDR;
            end else if (!d_desc.ddr_valid && spill_wanted && spill_slot) begin
              write                  = 1'b1;
              spill_start            = 1'b1;
              next.state             = PAGE_SPILLING;
              next.ddr_valid         = 1'b1;
              next.write_outstanding = 1'b1;
            end
          end
        end

        OP_FETCH_START: begin
          if (d_desc.state == PAGE_INDDR && d_desc.grant_pending) begin
            if (fetch_alloc_ok) begin
              write         = 1'b1;
              alloc_take    = 1'b1;
              fetch_start   = 1'b1;
              next.state    = PAGE_PREFETCHING;
              next.frame    = alloc_frame;
              command_frame = alloc_frame;
            end else begin
              waiting     = 1'b1;
              retry_start = above_reserve;
            end
          end
        end

        // reserve rule, granted page with the latest deadline
        OP_RESERVE: begin
          if (d_desc.state == PAGE_ONCHIP && d_desc.grant_pending && !d_desc.release_pending
              && !d_desc.write_outstanding && !d_hinted && !above_reserve) begin
            if (d_desc.ddr_valid) begin
              write         = 1'b1;
              frame_release = 1'b1;
              next.state    = PAGE_INDDR;
              waiting       = 1'b1;
            end else if (spill_slot) begin
              write                  = 1'b1;
              spill_start            = 1'b1;
              next.state             = PAGE_SPILLING;
              next.ddr_valid         = 1'b1;
              next.write_outstanding = 1'b1;
            end
          end
        end

        OP_SPILL_DONE: begin
          write                  = 1'b1;
          next.write_outstanding = 1'b0;
          spill_ok               = d_op.status == DONE_OK;
          if (d_op.status == DONE_OK) begin
            if (d_desc.state == PAGE_SPILLING && d_desc.ddr_valid) begin
              frame_release = 1'b1;
              if (d_desc.release_pending) begin
                next = '0;
              end else begin
                next.state = PAGE_INDDR;
                waiting    = d_desc.grant_pending;
              end
            end
          end else begin
            next.ddr_valid = 1'b0;
            if (d_desc.state == PAGE_SPILLING) begin
              if (d_desc.release_pending) begin
                next          = '0;
                frame_release = 1'b1;
              end else begin
                next.state = PAGE_ONCHIP;
              end
            end
          end
        end

        OP_FETCH_DONE: begin
          if (d_desc.state == PAGE_PREFETCHING) begin
            write = 1'b1;
            if (d_op.status == DONE_OK) begin
              prefetch_ok = 1'b1;
              if (d_desc.release_pending) begin
                next          = freed;
                frame_release = 1'b1;
              end else begin
                next.state = PAGE_ONCHIP;
              end
            end else if (d_op.status == DONE_ERROR) begin
              lost          = 1'b1;
              next          = freed;
              frame_release = 1'b1;
            end else begin
              frame_release = 1'b1;
              if (d_desc.release_pending) begin
                next = freed;
              end else begin
                next.state = PAGE_INDDR;
                waiting    = d_desc.grant_pending;
              end
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign frame_release_index = d_desc.frame;
  assign command_index       = d_op.index;

  // lane bookkeeping
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_leave[lane]     = d_valid && lane_op_d && d_op.index[8:6] == 3'(lane);
      lane_finish[lane]    = lane_leave[lane] && d_live && respond;
      lane_retry[lane]     = lane_leave[lane] && d_live && retry;
      lane_mark_late[lane] = lane_retry[lane] && late;
      lane_restart[lane]   = lane_retry[lane] || (lane_finish[lane] && self_load);
    end
  end

  // Pages held on chip for a lane's look-up
  // A page that a LOOKUP found on chip is neither spilled nor dropped to DDR
  // until the lane's next OPEN or LOST is answered. The lane reads lines on
  // the looked-up frame before that OPEN and keeps them if it returns the
  // same frame, which a page that left the chip and came back into the same
  // frame would also do.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hint_held <= '0;
      hint_page <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_finish[lane] && d_op.code == OP_LOOKUP) begin
          hint_held[lane] <= status == PG_HIT;
          hint_page[lane] <= d_op.index[5:0];
        end else if (lane_finish[lane] && d_op.code inside {OP_OPEN, OP_LOST}) begin
          hint_held[lane] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage E: write-back, responses and events
  // ---------------------------------------------------------------------------
  logic stored_before;
  logic stored_after;
  logic bank_moved;

  assign stored_before = d_desc.state != PAGE_FREE;
  assign stored_after  = next.state != PAGE_FREE;
  assign bank_moved    = d_desc.bank != next.bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      e_write              <= 1'b0;
      e_index              <= '0;
      e_desc               <= '0;
      pg_rsp_valid         <= '0;
      pg_rsp_status        <= '0;
      pg_rsp_frame         <= '0;
      pg_rsp_bank          <= 1'b0;
      pg_rsp_words         <= '0;
      lane_opened          <= '0;
      scan_result_valid    <= 1'b0;
      scan_result_index    <= '0;
      scan_result_waiting  <= 1'b0;
      scan_result_victim   <= 1'b0;
      scan_result_deadline <= '0;
      waiting_created      <= 1'b0;
      start_again          <= 1'b0;
      start_again_index    <= '0;
      event_late           <= 1'b0;
      event_lost           <= 1'b0;
      event_free_combine   <= 1'b0;
      event_spill          <= 1'b0;
      event_prefetch       <= 1'b0;
      bank_page_inc        <= 1'b0;
      bank_page_inc_bank   <= 1'b0;
      bank_page_dec        <= 1'b0;
      bank_page_dec_bank   <= 1'b0;
      bank_page_lane       <= '0;
    end else begin
      e_write <= write;
      e_index <= d_op.index;
      e_desc  <= next;

      pg_rsp_valid  <= lane_finish;
      pg_rsp_status <= status;
      pg_rsp_frame  <= rsp_frame;
      pg_rsp_bank   <= rsp_bank;
      pg_rsp_words  <= rsp_words;
      lane_opened   <= lane_finish & {LANES{d_op.code == OP_OPEN && status == PG_HIT}};

      scan_result_valid    <= d_valid && d_op.code == OP_SCAN;
      scan_result_index    <= d_op.index;
      scan_result_waiting  <= d_desc.state == PAGE_INDDR && d_desc.grant_pending;
      scan_result_victim   <= d_desc.state == PAGE_ONCHIP && d_desc.grant_pending
                              && !d_desc.release_pending && !d_desc.write_outstanding && !d_hinted;
      scan_result_deadline <= d_desc.deadline;
      waiting_created      <= waiting;
      start_again          <= retry_start;
      start_again_index    <= d_op.index;

      event_late         <= late;
      event_lost         <= lost;
      event_free_combine <= free_combine;
      event_spill        <= spill_ok;
      event_prefetch     <= prefetch_ok;

      bank_page_inc      <= write && stored_after && (!stored_before || bank_moved);
      bank_page_inc_bank <= next.bank;
      bank_page_dec      <= write && stored_before && (!stored_after || bank_moved);
      bank_page_dec_bank <= d_desc.bank;
      bank_page_lane     <= d_op.index[8:6];
    end
  end

endmodule
