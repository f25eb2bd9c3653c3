--- a/rtl/top/top_desc_table.sv
+++ b/rtl/top/top_desc_table.sv
@@ -175,6 +175,7 @@
   logic [LANES-1:0]                 lane_accept;
   logic [LANES-1:0]                 lane_finish;
   logic [LANES-1:0]                 lane_retry;
+  logic [LANES-1:0]                 lane_retried;
   logic [LANES-1:0]                 lane_leave;
   logic [LANES-1:0]                 lane_restart;
   logic [LANES-1:0]                 lane_mark_late;
@@ -204,6 +205,7 @@
         lane_squash[lane]    <= 1'b0;
         lane_wait[lane]      <= '0;
         lane_ready_q[lane]   <= 1'b0;
+        lane_retried[lane]   <= 1'b0;
       end else begin
         if (lane_accept[lane]) begin
           lane_entry[lane][lane_head[lane] ^ lane_count[lane][0]] <= '{
@@ -251,6 +253,12 @@
         end
 
         lane_ready_q[lane] <= !init_busy && lane_count_next[lane] != 2'(LANE_DEPTH);
+
+        if (lane_retry[lane]) begin
+          lane_retried[lane] <= 1'b1;
+        end else if (lane_finish[lane]) begin
+          lane_retried[lane] <= 1'b0;
+        end
       end
     end
   end
@@ -381,6 +389,10 @@
   assign start_clear        = start_valid && !busy_index(start_index, b_writer, b_op.index, c_writer, c_op.index);
   assign scan_clear         = scan_valid && !busy_index(scan_index, b_writer, b_op.index, c_writer, c_op.index);
 
+  function automatic logic macro_of(input logic [DESC_INDEX_BITS-1:0] index);
+    return index[0] ^ index[7];
+  endfunction
+
   // Lane candidate, picked a cycle ahead from registered state to keep the
   // round-robin search off the select path. A second pick assumes that the
   // present candidate is issued now, and the issue chooses between the two
@@ -391,9 +403,12 @@
   op_t                        lane_candidate_op;
   logic                       lane_clear;
 
-  logic [LANES-1:0][LANE_DEPTH-1:0] lane_issued_after;
+  logic [LANES-1:0][LANE_DEPTH-1:0] lane_next_slot_if;
+  logic [LANES-1:0][LANE_DEPTH-1:0] lane_eligible_if;
   logic [LANES-1:0]                 lane_next_slot_after;
   logic [LANES-1:0]                 lane_eligible_after;
+  op_t  [LANES-1:0]                 lane_next_op;
+  op_t  [LANES-1:0]                 lane_next_op_after;
   logic                             lane_any_after;
   logic [2:0]                       lane_pick_after;
 
@@ -417,12 +432,12 @@
   // The oldest request of each lane not yet in the pipeline. A lane op's code
   // is its pg_ op, so code bit 1 marks CLOSE and LOST, which both wait until
   // the lane's line writes have reached their pairs.
+  // The state after the candidate's grant is worked out for both of its
+  // slots from registers alone, and the candidate only selects, to keep the
+  // grant's own lookups off the pick path.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      lane_issued_after[lane] = lane_issued[lane];
-      if (3'(lane) == lane_candidate) begin
-        lane_issued_after[lane][lane_candidate_slot] = 1'b1;
-      end
+      logic [LANE_DEPTH-1:0] issued_if;
 
       lane_next_slot[lane] = lane_head[lane] ^ lane_issued[lane][lane_head[lane]];
       lane_eligible[lane]  = lane_count[lane] > 2'(lane_issued[lane][lane_head[lane]])
@@ -431,17 +446,103 @@
                              && !(lane_entry[lane][lane_next_slot[lane]].code[1] && lane_wr_pending[lane])
                              && !self_lane[lane];
 
-      lane_next_slot_after[lane] = lane_head[lane] ^ lane_issued_after[lane][lane_head[lane]];
-      lane_eligible_after[lane]  = lane_count[lane] > 2'(lane_issued_after[lane][lane_head[lane]])
-                                   && !lane_issued_after[lane][lane_next_slot_after[lane]]
-                                   && !lane_squash[lane] && lane_wait[lane] == '0
-                                   && !(lane_entry[lane][lane_next_slot_after[lane]].code[1] && lane_wr_pending[lane])
-                                   && !self_lane[lane];
+      for (int slot = 0; slot < LANE_DEPTH; slot++) begin
+        issued_if       = lane_issued[lane];
+        issued_if[slot] = 1'b1;
+        lane_next_slot_if[lane][slot] = lane_head[lane] ^ issued_if[lane_head[lane]];
+        lane_eligible_if[lane][slot]  = lane_count[lane] > 2'(issued_if[lane_head[lane]])
+                                        && !issued_if[lane_next_slot_if[lane][slot]]
+                                        && !lane_squash[lane] && lane_wait[lane] == '0
+                                        && !(lane_entry[lane][lane_next_slot_if[lane][slot]].code[1]
+                                             && lane_wr_pending[lane])
+                                        && !self_lane[lane];
+      end
+
+      if (3'(lane) == lane_candidate) begin
+        lane_next_slot_after[lane] = lane_next_slot_if[lane][lane_candidate_slot];
+        lane_eligible_after[lane]  = lane_eligible_if[lane][lane_candidate_slot];
+      end else begin
+        lane_next_slot_after[lane] = lane_next_slot[lane];
+        lane_eligible_after[lane]  = lane_eligible[lane];
+      end
+
+      lane_next_op[lane]       = lane_entry[lane][lane_next_slot[lane]];
+      lane_next_op_after[lane] = lane_entry[lane][lane_next_slot_after[lane]];
     end
   end
 
-  assign {lane_any, lane_pick}             = round_robin(lane_eligible, lane_pointer);
-  assign {lane_any_after, lane_pick_after} = round_robin(lane_eligible_after, lane_candidate + 3'd1);
+  // A pick is issued in the next cycle and reads its macro in the cycle
+  // after, while the op now in stage C writes back. Lanes whose request reads
+  // that macro are passed over while another lane is eligible, so that eight
+  // OPENs of one edge do not stop the pipeline on the write-back port. A lane
+  // passed over at four grants is picked in turn again, so none waits without
+  // bound.
+  logic [LANES-1:0]      lane_clash;
+  logic [LANES-1:0]      lane_clash_after;
+  logic [LANES-1:0]      lane_passed_q;
+  logic [LANES-1:0]      lane_exempt;
+  logic [LANES-1:0][2:0] lane_pass_count;
+  logic                  lane_any_clear;
+  logic [2:0]            lane_pick_clear;
+  logic                  lane_any_clear_after;
+  logic [2:0]            lane_pick_clear_after;
+  logic [2:0]            lane_pick_any;
+  logic [2:0]            lane_pick_any_after;
+
+  // The macro compare is made a cycle ahead, against the op that moves from
+  // stage B into stage C at the edge, to keep it off the pick path.
+  logic [LANES-1:0][LANE_DEPTH-1:0] lane_clash_q;
+
+  always_ff @(posedge clk_core) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int slot = 0; slot < LANE_DEPTH; slot++) begin
+        if (!rst_n) begin
+          lane_clash_q[lane][slot] <= 1'b0;
+        end else begin
+          lane_clash_q[lane][slot] <= b_writer && b_read_go
+                                      && macro_of(lane_entry[lane][slot].index) == macro_of(b_op.index);
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_exempt[lane]      = lane_pass_count[lane][2];
+      lane_clash[lane]       = lane_clash_q[lane][lane_next_slot[lane]] && !lane_exempt[lane];
+      lane_clash_after[lane] = lane_clash_q[lane][lane_next_slot_after[lane]] && !lane_exempt[lane];
+    end
+  end
+
+  assign {lane_any, lane_pick_any}                     = round_robin(lane_eligible, lane_pointer);
+  assign {lane_any_clear, lane_pick_clear}             = round_robin(lane_eligible & ~lane_clash, lane_pointer);
+  assign {lane_any_after, lane_pick_any_after}         = round_robin(lane_eligible_after, lane_candidate + 3'd1);
+  assign {lane_any_clear_after, lane_pick_clear_after} = round_robin(lane_eligible_after & ~lane_clash_after,
+                                                                     lane_candidate + 3'd1);
+
+  assign lane_pick       = lane_any_clear ? lane_pick_clear : lane_pick_any;
+  assign lane_pick_after = lane_any_clear_after ? lane_pick_clear_after : lane_pick_any_after;
+
+  // pass-over counts
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      lane_passed_q   <= '0;
+      lane_pass_count <= '0;
+    end else begin
+      if (lane_grant != '0) begin
+        lane_passed_q <= lane_eligible_after & lane_clash_after & {LANES{lane_any_clear_after}};
+      end else begin
+        lane_passed_q <= lane_eligible & lane_clash & {LANES{lane_any_clear}};
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (lane_grant[lane]) begin
+          lane_pass_count[lane] <= '0;
+        end else if (lane_grant != '0 && lane_passed_q[lane] && !lane_exempt[lane]) begin
+          lane_pass_count[lane] <= lane_pass_count[lane] + 3'd1;
+        end
+      end
+    end
+  end
 
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
@@ -453,12 +554,12 @@
       lane_candidate_valid <= lane_any_after;
       lane_candidate       <= lane_pick_after;
       lane_candidate_slot  <= lane_next_slot_after[lane_pick_after];
-      lane_candidate_op    <= lane_entry[lane_pick_after][lane_next_slot_after[lane_pick_after]];
+      lane_candidate_op    <= lane_next_op_after[lane_pick_after];
     end else begin
       lane_candidate_valid <= lane_any;
       lane_candidate       <= lane_pick;
       lane_candidate_slot  <= lane_next_slot[lane_pick];
-      lane_candidate_op    <= lane_entry[lane_pick][lane_next_slot[lane_pick]];
+      lane_candidate_op    <= lane_next_op[lane_pick];
     end
   end
 
@@ -474,8 +575,29 @@
 
   // Lane requests go ahead of the self releases, which the lane's own later
   // requests wait for anyway, so that one lane's answer never queues behind
-  // the releases of other lanes' new blocks.
-  // priority: mover reports, lanes, self release, grants, scan starts, scan
+  // the releases of other lanes' new blocks. A lane request on its first try
+  // also goes ahead of the mover reports, so that eight OPENs of one edge
+  // are answered back to back. A retried request stays behind the reports,
+  // since the report it waits for would otherwise never enter.
+  // priority: first lane tries, mover reports, lanes, self release, grants,
+  // scan starts, scan. A report that has waited seven cycles goes first.
+  logic       lane_go;
+  logic       report_waiting;
+  logic [2:0] report_wait;
+
+  assign report_waiting = spill_report_clear || fetch_report_clear;
+  assign lane_go        = lane_clear && !(report_waiting && (lane_retried[lane_candidate] || report_wait == 3'd7));
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      report_wait <= '0;
+    end else if (!report_waiting || spill_report_ready || fetch_report_ready) begin
+      report_wait <= '0;
+    end else if (report_wait != 3'd7) begin
+      report_wait <= report_wait + 3'd1;
+    end
+  end
+
   always_comb begin
     issue_op           = '0;
     issue              = 1'b0;
@@ -489,7 +611,11 @@
     scan_ready         = 1'b0;
     if (b_free && !init_busy) begin
       issue = 1'b1;
-      if (spill_report_clear) begin
+      if (lane_go) begin
+        lane_grant[lane_candidate]      = 1'b1;
+        lane_grant_slot[lane_candidate] = lane_candidate_slot;
+        issue_op                        = lane_candidate_op;
+      end else if (spill_report_clear) begin
         spill_report_ready = 1'b1;
         issue_op.code      = OP_SPILL_DONE;
         issue_op.index     = spill_report_index;
@@ -499,10 +625,6 @@
         issue_op.code      = OP_FETCH_DONE;
         issue_op.index     = fetch_report_index;
         issue_op.status    = fetch_report_status;
-      end else if (lane_clear) begin
-        lane_grant[lane_candidate]      = 1'b1;
-        lane_grant_slot[lane_candidate] = lane_candidate_slot;
-        issue_op                        = lane_candidate_op;
       end else if (self_clear) begin
         self_grant     = 1'b1;
         issue_op.code  = OP_RELEASE;
@@ -537,12 +659,10 @@
   // ---------------------------------------------------------------------------
   // Stage B: descriptor read
   // ---------------------------------------------------------------------------
-  // Index bit 0 XOR lane bit 1 selects the macro. The pages of one grant and
-  // the steps of a scan alternate between the macros, and lane requests taken
-  // in turn use them in pairs of lanes, so that a read in stage B seldom meets
-  // the write-back of the request issued two cycles before it. The write-back
-  // of stage E has the port, and a read of the same macro waits one cycle,
-  // which also keeps it behind the write to its own index. Matches against stages B
+  // Index bit 0 XOR lane bit 1 selects the macro, so the pages of one grant
+  // and the steps of a scan alternate between the macros. The write-back of
+  // stage E has the port, and a read of the same macro waits one cycle, which
+  // also keeps it behind the write to its own index. Matches against stages B
   // and C are held in A.
   logic [1:0]       macro_enable;
   logic [1:0]       macro_write;
@@ -550,10 +670,6 @@
   logic [1:0][63:0] macro_wdata;
   logic [1:0][63:0] macro_rdata;
 
-  function automatic logic macro_of(input logic [DESC_INDEX_BITS-1:0] index);
-    return index[0] ^ index[7];
-  endfunction
-
   assign b_read_go = b_valid && !(e_write && macro_of(e_index) == macro_of(b_op.index));
 
   always_comb begin
--- a/rtl/top/top_staging.sv
+++ b/rtl/top/top_staging.sv
@@ -138,8 +138,11 @@
     end
   end
 
-  assign flush_core = core_flush_q;
-  assign flush_axi  = axi_flush_q;
+  // The synchronized request flushes at once, not a register later, because
+  // a pointer cleared by the other side's reset can pass its synchronizer
+  // at the same edge as the request.
+  assign flush_core = core_flush_q || axi_seen_by_core[1];
+  assign flush_axi  = axi_flush_q || core_seen_by_axi[1];
   assign clear_axi  = axi_flush_q && drained_axi;
 
   // --------------------------------------------------------------------------
--- a/tb/top/harq_top_tb.sv
+++ b/tb/top/harq_top_tb.sv
@@ -3290,6 +3290,456 @@
     release_all_and_check();
   endtask
 
+  // --------------------------------------------------------------------------
+  // aligned_retx: eight retransmissions started on one clk_dem edge
+  // --------------------------------------------------------------------------
+  // Every lane sends the same 768-word blocks. After blocks 0 to 2, round b
+  // sends new block b + 3 and directly behind it the retransmission of block
+  // b, so the eight retransmissions offer their first word on one clk_dem
+  // edge at the peak while the new blocks ahead of them are still being
+  // admitted, and their pages 1 and 2 also start on one edge. A round is
+  // queued once every lane has at most one word of the previous round left,
+  // so a lane that lost cycles to llr_ready is waited for and the next round
+  // starts aligned again. Lane L grants the next retransmission's pages at
+  // word 96 L - 256 of the current one, so prefetch bursts run through its
+  // three page starts, and the block after the last retransmission is
+  // granted too. SPILL_LOW_WATER is raised to 64 to keep spills going. The
+  // run fails if a page start has no spill or no prefetch burst open, or if
+  // the traffic leaves the DDR bound.
+  localparam int ALIGNED_LENGTH = 768;
+  localparam int ALIGNED_PAGES  = ALIGNED_LENGTH / WORDS_PER_PAGE;
+  localparam int ALIGNED_HOLD   = 3;
+  localparam int ALIGNED_ROUNDS = 4;
+  localparam int ALIGNED_WATER  = 64;
+  localparam int ALIGNED_AHEAD  = 256;
+  localparam int ALIGNED_STEP   = 96;
+  localparam int ALIGNED_WINDOW = 64;
+
+  string  earlier_test;
+  bit     aligned_watch;
+  int     aligned_now;
+  longint dem_edges;
+  int     window_round;
+  int     window_page;
+  longint window_end;
+
+  // per aligned start
+  longint offered_edge [ALIGNED_ROUNDS][ALIGNED_PAGES][LANES];
+  int     spills_open  [ALIGNED_ROUNDS][ALIGNED_PAGES];
+  int     fetches_open [ALIGNED_ROUNDS][ALIGNED_PAGES];
+  int     low_cycles   [ALIGNED_ROUNDS][LANES];
+
+  // First words of the retransmissions' pages, DDR bursts open in the first
+  // ALIGNED_WINDOW edges of each page, and llr_ready low while valid.
+  always @(posedge clk_dem) begin
+    if (aligned_watch) begin
+      dem_edges++;
+      for (int lane = 0; lane < LANES; lane++) begin
+        int round;
+        int page;
+        round = llr_process(llr_data[lane]);
+        page  = llr_page(llr_data[lane]);
+        if (llr_valid[lane] && llr_combine(llr_data[lane]) && llr_word(llr_data[lane]) == 0
+            && round < ALIGNED_ROUNDS && page < ALIGNED_PAGES && offered_edge[round][page][lane] == 0) begin
+          offered_edge[round][page][lane] = dem_edges;
+          if (page == 0 && round > aligned_now) begin
+            aligned_now = round;
+          end
+          if (spills_open[round][page] < 0) begin
+            window_round = round;
+            window_page  = page;
+            window_end   = dem_edges + ALIGNED_WINDOW;
+            spills_open[round][page]  = 0;
+            fetches_open[round][page] = 0;
+          end
+        end
+        if (aligned_now >= 0 && llr_valid[lane] && !llr_ready[lane]) begin
+          low_cycles[aligned_now][lane]++;
+        end
+      end
+      if (window_round >= 0 && dem_edges < window_end) begin
+        if (ddr_writes_open > spills_open[window_round][window_page]) begin
+          spills_open[window_round][window_page] = ddr_writes_open;
+        end
+        if (ddr_reads_open > fetches_open[window_round][window_page]) begin
+          fetches_open[window_round][window_page] = ddr_reads_open;
+        end
+      end
+    end
+  end
+
+`ifdef LANE_PROBES
+  // An OPEN's answer time shows at no port of the top, so this build reads
+  // the lanes' page ports, head queues and the line arbiter's read port
+  // registers by hierarchical reference, read-only. The port register takes
+  // a line read at once and holds it until its bus and pair are granted, so
+  // a read's wait is counted there and not at the lane's handshake. Sign-off's build leaves it out, because its bench
+  // must not reach inside the design, and a netlist has no head queue count.
+  typedef struct packed {
+    logic       req_valid;
+    logic       req_ready;
+    logic [1:0] req_op;
+    logic [3:0] req_process;
+    logic [1:0] req_page;
+    logic       req_combine;
+    logic       rsp_valid;
+    logic       rd_held;
+    logic       rd_grant;
+    logic [4:0] rd_line;
+    logic [4:0] head_count;
+  } lane_probe_t;
+
+  typedef struct {
+    pg_op_t op;
+    int     process_id;
+    int     page;
+    bit     combine;
+    longint sent;
+  } page_request_t;
+
+  lane_probe_t lane_probe [LANES];
+
+`define LANE_PROBE(n) \
+  assign lane_probe[n] = {dut.u_lane``n``.pg_req_valid, dut.u_lane``n``.pg_req_ready, \
+                          dut.u_lane``n``.pg_req_op, dut.u_lane``n``.pg_req_process, \
+                          dut.u_lane``n``.pg_req_page, dut.u_lane``n``.pg_req_combine, \
+                          dut.u_lane``n``.pg_rsp_valid, dut.u_datapath.u_line_arb.rd_held[n], \
+                          dut.u_datapath.u_line_arb.rd_grant[n], \
+                          dut.u_datapath.u_line_arb.rd_addr_q[n][4:0], \
+                          dut.u_lane``n``.u_ingress.head_count};
+  `LANE_PROBE(0)
+  `LANE_PROBE(1)
+  `LANE_PROBE(2)
+  `LANE_PROBE(3)
+  `LANE_PROBE(4)
+  `LANE_PROBE(5)
+  `LANE_PROBE(6)
+  `LANE_PROBE(7)
+`undef LANE_PROBE
+
+  localparam int REQUEST_SLOTS = 8;
+  localparam int READS_KEPT    = 4;
+
+  page_request_t page_requests [LANES][REQUEST_SLOTS];
+  int            request_first [LANES];
+  int            request_count [LANES];
+  int            open_longest;
+  int            read_waiting  [LANES];
+  int            answers       [ALIGNED_ROUNDS][ALIGNED_PAGES];
+  int            answer_lane   [ALIGNED_ROUNDS][ALIGNED_PAGES][LANES];
+  int            answer_cycles [ALIGNED_ROUNDS][ALIGNED_PAGES][LANES];
+  int            line_reads    [ALIGNED_ROUNDS][LANES];
+  int            read_waits    [ALIGNED_ROUNDS][LANES][READS_KEPT];
+  int            read_longest  [ALIGNED_ROUNDS][LANES];
+  int            head_peak     [ALIGNED_ROUNDS][LANES];
+
+  // OPEN answers in request order, waits of line 0 reads, head-queue fill
+  always @(posedge clk_core) begin
+    if (aligned_watch) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        lane_probe_t probe;
+        probe = lane_probe[lane];
+        if (probe.rsp_valid) begin
+          if (request_count[lane] == 0) begin
+            fail($sformatf("lane %0d: page response with no request outstanding", lane));
+          end else begin
+            page_request_t request;
+            request              = page_requests[lane][request_first[lane]];
+            request_first[lane]  = (request_first[lane] + 1) % REQUEST_SLOTS;
+            request_count[lane] -= 1;
+            if (request.op == PG_OPEN) begin
+              int taken;
+              int round;
+              int page;
+              taken = int'(core_time - request.sent);
+              round = request.process_id;
+              page  = request.page;
+              if (taken > open_longest) begin
+                open_longest = taken;
+              end
+              if (request.combine && round < ALIGNED_ROUNDS && page < ALIGNED_PAGES
+                  && answers[round][page] < LANES) begin
+                answer_lane[round][page][answers[round][page]]   = lane;
+                answer_cycles[round][page][answers[round][page]] = taken;
+                answers[round][page]++;
+              end
+            end
+          end
+        end
+        if (probe.req_valid && probe.req_ready) begin
+          if (request_count[lane] == REQUEST_SLOTS) begin
+            fail($sformatf("lane %0d: more than %0d page requests outstanding", lane, REQUEST_SLOTS));
+          end else begin
+            page_requests[lane][(request_first[lane] + request_count[lane]) % REQUEST_SLOTS] =
+                '{pg_op_t'(probe.req_op), int'(probe.req_process), int'(probe.req_page), probe.req_combine, core_time};
+            request_count[lane] += 1;
+          end
+        end
+        if (aligned_now >= 0) begin
+          if (int'(probe.head_count) > head_peak[aligned_now][lane]) begin
+            head_peak[aligned_now][lane] = int'(probe.head_count);
+          end
+          if (probe.rd_held && probe.rd_line == 0) begin
+            if (probe.rd_grant) begin
+              if (line_reads[aligned_now][lane] < READS_KEPT) begin
+                read_waits[aligned_now][lane][line_reads[aligned_now][lane]] = read_waiting[lane];
+              end
+              if (read_waiting[lane] > read_longest[aligned_now][lane]) begin
+                read_longest[aligned_now][lane] = read_waiting[lane];
+              end
+              line_reads[aligned_now][lane]++;
+              read_waiting[lane] = 0;
+            end else begin
+              read_waiting[lane]++;
+            end
+          end
+        end
+      end
+    end
+  end
+
+  task automatic clear_lane_probes();
+    open_longest = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      request_first[lane] = 0;
+      request_count[lane] = 0;
+      read_waiting[lane]  = 0;
+    end
+    for (int round = 0; round < ALIGNED_ROUNDS; round++) begin
+      for (int page = 0; page < ALIGNED_PAGES; page++) begin
+        answers[round][page] = 0;
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        line_reads[round][lane]   = 0;
+        read_longest[round][lane] = 0;
+        head_peak[round][lane]    = 0;
+      end
+    end
+  endtask
+
+  task automatic print_lane_probes(int round);
+    for (int page = 0; page < ALIGNED_PAGES; page++) begin
+      string order;
+      order = "";
+      for (int i = 0; i < answers[round][page]; i++) begin
+        order = {order, $sformatf(" %0d:%0d", answer_lane[round][page][i], answer_cycles[round][page][i])};
+      end
+      note($sformatf("  page %0d OPENs answered, lane:cycles in order:%s", page, order));
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      string waits;
+      waits = "";
+      for (int i = 0; i < line_reads[round][lane] && i < READS_KEPT; i++) begin
+        waits = {waits, $sformatf(" %0d", read_waits[round][lane][i])};
+      end
+      note($sformatf("  lane %0d: llr_ready low %0d, line 0 reads waited%s (longest %0d), head queue up to %0d",
+                     lane, low_cycles[round][lane], waits, read_longest[round][lane], head_peak[round][lane]));
+    end
+  endtask
+`endif
+
+  // Block b is process b, so retransmission k is process k.
+  task automatic aligned_feed();
+    for (int round = 0; round < ALIGNED_ROUNDS; round++) begin
+      int waited;
+      bit drained;
+      waited = 0;
+      do begin
+        @(negedge clk_dem);
+        waited++;
+        drained = 1;
+        for (int lane = 0; lane < LANES; lane++) begin
+          drained &= boards[lane].to_send.size() <= 1;
+        end
+      end while (!drained && waited < 20000);
+      if (!drained) begin
+        fail($sformatf("round %0d: the lanes never drained", round));
+        return;
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        transmit(lane, round + ALIGNED_HOLD, 0, ALIGNED_LENGTH);
+        transmit(lane, round, 1, ALIGNED_LENGTH);
+      end
+    end
+  endtask
+
+  // Prefetch grants ahead of each retransmission, releases after it
+  task automatic aligned_grants();
+    int base [LANES];
+    int fetched [LANES];
+    int released [LANES];
+    int waited;
+    bit done;
+    for (int lane = 0; lane < LANES; lane++) begin
+      base[lane]     = boards[lane].transmissions;
+      fetched[lane]  = 0;
+      released[lane] = 0;
+    end
+    waited = 0;
+    do begin
+      @(posedge clk_core);
+      waited++;
+      done = 1;
+      for (int lane = 0; lane < LANES; lane++) begin
+        longint start;
+        start = longint'(ALIGNED_HOLD + 2 * fetched[lane] + 1) * ALIGNED_LENGTH;
+        if (fetched[lane] <= ALIGNED_ROUNDS
+            && boards[lane].words_in >= start - 2 * ALIGNED_LENGTH - ALIGNED_AHEAD + ALIGNED_STEP * lane) begin
+          longint lead;
+          lead = longint'(real'(start - boards[lane].words_in) * core_per_word);
+          if (lead < LEAD_CYCLES) begin
+            fail($sformatf("lane %0d: prefetch grant %0d cycles ahead, under the DDR bound's lead", lane, lead));
+          end
+          grant(lane, fetched[lane], GRANT_PREFETCH, ALIGNED_PAGES, deadline_in(lead));
+          fetched[lane]++;
+        end
+        if (released[lane] < ALIGNED_ROUNDS
+            && boards[lane].transmissions >= base[lane] + ALIGNED_HOLD + 2 * released[lane] + 2) begin
+          grant(lane, released[lane], GRANT_RELEASE, 4, deadline_in(0));
+          released[lane]++;
+        end
+        done &= fetched[lane] > ALIGNED_ROUNDS && released[lane] == ALIGNED_ROUNDS;
+      end
+    end while (!done && waited < 40000);
+    if (!done) begin
+      fail("grants of the aligned rounds not all sent");
+    end
+  endtask
+
+  task automatic run_aligned_retx();
+    int     value;
+    int     fewest_frames;
+    int     written;
+    int     low_sum;
+    bit     fed;
+    longint polled_until;
+
+    setup(ALIGNED_WATER);
+    ddr_read_latency  = 120;
+    ddr_write_latency = 60;
+    aligned_now  = -1;
+    window_round = -1;
+    dem_edges    = 0;
+    for (int round = 0; round < ALIGNED_ROUNDS; round++) begin
+      for (int page = 0; page < ALIGNED_PAGES; page++) begin
+        spills_open[round][page]  = -1;
+        fetches_open[round][page] = -1;
+        for (int lane = 0; lane < LANES; lane++) begin
+          offered_edge[round][page][lane] = 0;
+        end
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        low_cycles[round][lane] = 0;
+      end
+    end
+`ifdef LANE_PROBES
+    clear_lane_probes();
+`endif
+    for (int lane = 0; lane < LANES; lane++) begin
+      boards[lane].stall_watch = 1;
+    end
+    aligned_watch = 1;
+
+    // first transmissions, then the rounds
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int block = 0; block < ALIGNED_HOLD; block++) begin
+        transmit(lane, block, 0, ALIGNED_LENGTH);
+      end
+    end
+    fewest_frames = FRAMES;
+    fed           = 0;
+    polled_until  = core_time + 40000;
+    fork
+      begin
+        aligned_feed();
+        fed = 1;
+      end
+      aligned_grants();
+      while (!(fed && lanes_idle()) && core_time < polled_until) begin
+        int frames;
+        free_frames(frames);
+        if (frames < fewest_frames) begin
+          fewest_frames = frames;
+        end
+      end
+    join
+    wait_idle(10000, "aligned_retx");
+    aligned_watch = 0;
+
+    // each aligned start
+    for (int round = 0; round < ALIGNED_ROUNDS; round++) begin
+      string spread;
+      string in_flight;
+      spread    = "";
+      in_flight = "";
+      for (int page = 0; page < ALIGNED_PAGES; page++) begin
+        longint first;
+        longint last;
+        first = offered_edge[round][page][0];
+        last  = first;
+        for (int lane = 1; lane < LANES; lane++) begin
+          first = (offered_edge[round][page][lane] < first) ? offered_edge[round][page][lane] : first;
+          last  = (offered_edge[round][page][lane] > last) ? offered_edge[round][page][lane] : last;
+        end
+        spread    = {spread, $sformatf(" %0d", last - first)};
+        in_flight = {in_flight, $sformatf(" %0d/%0d", spills_open[round][page], fetches_open[round][page])};
+        if (page == 0 && (first == 0 || last != first)) begin
+          fail($sformatf("aligned start %0d: first words offered from edge %0d to %0d", round, first, last));
+        end
+        if (spills_open[round][page] <= 0 || fetches_open[round][page] <= 0) begin
+          fail($sformatf("aligned start %0d page %0d: %0d spills and %0d prefetch bursts in flight", round, page,
+                         spills_open[round][page], fetches_open[round][page]));
+        end
+      end
+      note($sformatf("aligned start %0d at clk_dem edge %0d: pages 0 to 2 spread over edges%s, spill/prefetch bursts%s",
+                     round, offered_edge[round][0][0], spread, in_flight));
+`ifdef LANE_PROBES
+      print_lane_probes(round);
+`else
+      for (int lane = 0; lane < LANES; lane++) begin
+        note($sformatf("  lane %0d: llr_ready low %0d", lane, low_cycles[round][lane]));
+      end
+`endif
+    end
+
+    low_sum = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      boards[lane].stall_watch = 0;
+      low_sum += boards[lane].stall_cycles;
+      note($sformatf("lane %0d: llr_ready low for %0d cycles", lane, boards[lane].stall_cycles));
+      if (boards[lane].stall_cycles > 0) begin
+        fail($sformatf("lane %0d: llr_ready low for %0d cycles around the aligned starts", lane,
+                       boards[lane].stall_cycles));
+      end
+    end
+    // Behind another test the figure takes that test's name, so that every
+    // start state has a figure of its own.
+    if (earlier_test == "") begin
+      $display("FIGURE aligned_llr_low_cycles %0d", low_sum);
+    end else begin
+      $display("FIGURE aligned_llr_low_cycles_after_%s %0d", earlier_test, low_sum);
+    end
+`ifdef LANE_PROBES
+    $display("FIGURE aligned_open_answer_cycles %0d", open_longest);
+`else
+    note("OPEN answers not measured: built without LANE_PROBES");
+`endif
+
+    // inside the DDR bound
+    report_counters();
+    counter(REG_LATE_PAGES, value);
+    if (value != 0) begin
+      fail($sformatf("LATE_PAGES %0d inside the DDR bound", value));
+    end
+    written = LANES * (ALIGNED_HOLD + 2 * ALIGNED_ROUNDS) * ALIGNED_PAGES;
+    counter(REG_SPILLS, value);
+    note($sformatf("%0d of %0d written pages spilled, FREE_FRAMES at least %0d", value, written, fewest_frames));
+    if (value * 100 > written * 81 || fewest_frames <= RESERVED_FRAMES) begin
+      fail("traffic beyond the DDR bound");
+    end
+    release_all_and_check();
+  endtask
+
   initial begin
     real watchdog_ns;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -3315,6 +3765,7 @@
     run_test();
 
     // a second test in the same run, from a reset of every domain
+    earlier_test = test_name;
     if ($value$plusargs("then=%s", test_name)) begin
       restart();
       $display("harq_top_tb: then test %s", test_name);
@@ -3367,6 +3818,7 @@
     axi_errors_base = 0;
     race_stress     = 0;
     grant_watch     = 0;
+    aligned_watch   = 0;
     foreach (race_hits[i]) begin
       race_hits[i] = 0;
     end
@@ -3399,6 +3851,7 @@
       "reserve_recheck": run_reserve_recheck();
       "grant_deadlines": run_grant_deadlines();
       "release_peak":    run_release_peak();
+      "aligned_retx":    run_aligned_retx();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
