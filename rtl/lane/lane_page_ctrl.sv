// ============================================================================
// lane_page_ctrl.sv : word admission, page requests and line reads
// ============================================================================
module lane_page_ctrl
  import harq_pkg::*;
#(
  parameter int PAIR_DEPTH   = 16,
  parameter int EGRESS_DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       head_valid,
  input  logic [INGRESS_WIDTH-1:0]   head_data,
  output logic                       head_pop,
  input  logic                       load_valid,
  input  logic [15:0]                load_tag,
  output logic                       load_hold,
  input  logic                       dem_flush,

  input  logic                       active_bank,
  output logic                       discarding,
  output logic                       event_word_in,
  output logic                       event_discard,
  output logic                       event_page_open,
  output logic                       event_abort,
  output logic                       event_stall,

  output logic                       pg_req_valid,
  input  logic                       pg_req_ready,
  output logic [1:0]                 pg_req_op,
  output logic [3:0]                 pg_req_process,
  output logic [1:0]                 pg_req_page,
  output logic                       pg_req_combine,
  output logic                       pg_req_bank,
  output logic [8:0]                 pg_req_words,
  output logic                       pg_req_last,
  input  logic                       pg_rsp_valid,
  input  logic [1:0]                 pg_rsp_status,
  input  logic [FRAME_BITS-1:0]      pg_rsp_frame,
  input  logic                       pg_rsp_bank,
  input  logic [8:0]                 pg_rsp_words,

  output logic                       pb_rd_valid,
  input  logic                       pb_rd_ready,
  output logic [LINE_ADDR_BITS-1:0]  pb_rd_addr,

  input  logic                       line_arrived,
  output logic                       fill_slot,
  output logic                       read_slot,
  output logic                       read_bypass,
  input  logic [15:0]                prior_indices,

  output logic                       merge_load,
  input  logic                       merge_done,
  input  logic                       page_written,
  input  logic [1:0]                 page_written_slot,
  output logic [3:0]                 page_frame_valid,
  output logic [3:0][FRAME_BITS-1:0] page_frame,

  input  logic                       egress_pop,
  input  logic [2:0]                 pair_pops,

  output logic                       s0_valid,
  output logic [63:0]                s0_llr,
  output logic                       s0_prior_enable,
  output logic [15:0]                s0_prior_indices,
  output logic                       s0_bank,
  output logic [7:0]                 s0_tag,
  output logic                       s0_quantize,
  output logic                       s0_line_end,
  output logic                       s0_page_end,
  output logic                       s0_merge
);

  localparam int PAGES_IN_FLIGHT = 4;
  localparam int MAX_REQUESTS    = 4;

  // --------------------------------------------------------------------------
  // Head word
  // --------------------------------------------------------------------------
  logic       head_last;
  logic       head_combine;
  logic [3:0] head_process;
  logic [1:0] head_page;
  logic [7:0] head_word;
  logic       head_page_end;
  logic       head_line_end;
  logic       head_start;

  assign head_last     = head_data[79];
  assign head_combine  = head_data[78];
  assign head_process  = head_data[77:74];
  assign head_page     = head_data[73:72];
  assign head_word     = head_data[71:64];
  assign head_page_end = head_last || (head_word == 8'hFF);
  assign head_line_end = head_page_end || (head_word[2:0] == 3'd7);
  assign head_start    = (head_word == 8'd0) && (head_page == 2'd0);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // transmission
  logic       tx_active;
  logic [3:0] tx_process;
  logic [3:0] tx_pages;
  logic [3:0] lost_pages;
  logic [3:0] lost_process;
  logic       abort_pending;
  logic       open_dropped;

  // page starts seen as words enter the head queue, oldest first
  logic                 queue_discarding;
  logic                 queue_in_page;
  logic                 queue_after_last;
  logic [1:0]           start_count;
  logic [1:0]           start_combine;
  logic [1:0]           start_new_tx;
  logic [1:0][3:0]      start_process;
  logic [1:0][1:0]      start_page;

  // next transmission's first page, opened before its first word is admitted
  logic                  early_valid;
  logic                  early_owed;
  logic                  early_to_slot;
  logic                  early_lost;
  logic [3:0]            early_process;
  logic [1:0]            early_page;
  logic                  early_answered;
  logic                  early_hit;
  logic [FRAME_BITS-1:0] early_frame;
  logic                  early_bank;
  logic [8:0]            early_stored;

  // page being admitted
  logic       front_open;
  logic [1:0] front_slot;
  logic [3:0] front_process;
  logic [1:0] front_page;
  logic       front_combine;
  logic       front_bank;
  logic       front_answered;
  logic       front_hit;
  logic [8:0] front_stored;
  logic [8:0] front_words;

  // pages in flight, oldest at page_head
  logic [PAGES_IN_FLIGHT-1:0]                 page_valid;
  logic [PAGES_IN_FLIGHT-1:0]                 page_closed;
  logic [PAGES_IN_FLIGHT-1:0]                 page_ended;
  logic [PAGES_IN_FLIGHT-1:0]                 page_done;
  logic [PAGES_IN_FLIGHT-1:0]                 page_last;
  logic [PAGES_IN_FLIGHT-1:0]                 page_combine;
  logic [PAGES_IN_FLIGHT-1:0][3:0]            page_process;
  logic [PAGES_IN_FLIGHT-1:0][1:0]            page_number;
  logic [PAGES_IN_FLIGHT-1:0][8:0]            page_words;
  logic [PAGES_IN_FLIGHT-1:0]                 page_has_frame;
  logic [PAGES_IN_FLIGHT-1:0][FRAME_BITS-1:0] page_frame_q;
  logic [1:0]                                 page_tail;
  logic [1:0]                                 page_head;
  logic [1:0]                                 close_slot;
  logic [1:0]                                 answer_slot;

  // requests and their order
  logic                              request_valid;
  logic [2:0]                        outstanding;
  logic [MAX_REQUESTS-1:0][1:0]      order_op;
  logic [MAX_REQUESTS-1:0]           order_early;
  logic [MAX_REQUESTS-1:0][5:0]      order_target;
  logic [1:0]                        order_write;
  logic [1:0]                        order_read;

  // registered responses
  logic                  response_valid;
  logic [1:0]            response_status;
  logic [FRAME_BITS-1:0] response_frame;
  logic                  response_bank;
  logic [8:0]            response_words;

  // look-ahead
  logic                  lookup_pending;
  logic [3:0]            lookup_process;
  logic [1:0]            lookup_page;
  logic                  hint_valid;
  logic [3:0]            hint_process;
  logic [1:0]            hint_page;
  logic [FRAME_BITS-1:0] hint_frame;
  logic                  hint_bank;
  logic [8:0]            hint_words;

  // line-read stream
  logic                  stream_active;
  logic                  stream_next;
  logic                  stream_follow;
  logic [FRAME_BITS-1:0] stream_frame;
  logic [5:0]            stream_line;
  logic [5:0]            stream_limit;

  // two line slots, in read order
  logic [1:0] slot_used;
  logic [1:0] slot_arrived;
  logic [1:0] slot_dropped;
  logic [1:0] slot_next;
  logic [1:0] slot_follow;
  logic       slot_head;
  logic       slot_tail;
  logic       slot_fill;

  // credits
  logic [$clog2(EGRESS_DEPTH+1)-1:0] egress_reserved;
  logic [$clog2(PAIR_DEPTH+1)-1:0]   pair_reserved;

  logic merge_busy;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------
  logic dem_cut;
  logic egress_credit;
  logic credit;
  logic request_free;
  logic open_conflict;
  logic open_now;
  logic prior_needed;
  logic slot_ready;
  logic merge_needed;
  logic admit_open;
  logic admit_first;
  logic admit;
  logic abort_now;
  logic fresh_cut;
  logic cut_now;
  logic discard_now;
  logic discard_end;
  logic consume;
  logic front_end;
  logic adopt;
  logic tx_end;

  // The abort word waits for credit, so a short clk_dem reset is held here.
  assign dem_cut = dem_flush || abort_pending;

  assign egress_credit = egress_reserved < ($bits(egress_reserved))'(EGRESS_DEPTH);
  assign credit        = egress_credit && (pair_reserved <= ($bits(pair_reserved))'(PAIR_DEPTH - 4));
  // A request is loaded only into an empty register, which keeps pg_req_ready
  // off the admission and request logic at the cost of one cycle between two
  // requests sent back to back.
  assign request_free  = !request_valid && (outstanding != 3'(MAX_REQUESTS));

  // An older use of the same page must have closed before it is opened again,
  // so that no line is read while the lane still owes a write to it.
  always_comb begin
    open_conflict = 1'b0;
    for (int i = 0; i < PAGES_IN_FLIGHT; i++) begin
      if (page_valid[i] && (page_process[i] == head_process) && (page_number[i] == head_page)) begin
        open_conflict = 1'b1;
      end
    end
  end

  assign open_now = head_valid && !discarding && !dem_cut && !front_open
                 && !page_valid[page_tail] && !open_conflict && (lost_pages == 4'd0) && !early_lost
                 && !open_dropped && request_free;

  assign prior_needed = front_combine && front_hit && ({1'b0, head_word} < front_stored);
  assign read_bypass  = line_arrived && (slot_fill == slot_head) && !slot_arrived[slot_head];
  assign slot_ready   = slot_used[slot_head] && (slot_arrived[slot_head] || read_bypass)
                     && !slot_dropped[slot_head] && !slot_next[slot_head] && !slot_follow[slot_head];
  assign merge_needed = prior_needed && head_page_end && (head_word[2:0] != 3'd7);

  assign admit_open = head_valid && !discarding && !dem_cut && front_open && credit
                   && (!front_combine || front_answered)
                   && (!prior_needed || slot_ready)
                   && (!merge_needed || !merge_busy);

  // A first transmission needs no prior, so its first word goes in with the open.
  assign admit_first = open_now && !head_combine && credit;
  assign admit       = admit_open || admit_first;
  assign abort_now   = dem_cut && tx_active && credit;

  // A transmission is active from its first admitted word. A front page
  // opened before that is given back at a clk_dem reset without an abort
  // word or a close: its slot is freed, an open answer still owed to it is
  // dropped, and the page is reported lost.
  assign fresh_cut   = dem_flush && front_open && !tx_active;
  assign cut_now     = abort_now || fresh_cut;
  assign discard_now = head_valid && !dem_flush && discarding && !head_start;
  assign discard_end = head_valid && !dem_flush && discarding && head_start;

  assign consume   = admit_open && prior_needed
                  && ((head_word[2:0] == 3'd7) || ({1'b0, head_word} + 9'd1 == front_stored) || head_page_end);
  assign front_end = admit_open && head_page_end;
  assign tx_end    = admit && head_last;

  // The page opened ahead becomes the front page as the last word before it
  // is admitted, so its first word follows without a gap.
  assign adopt = front_end && early_valid;

  assign head_pop   = admit || discard_now;
  assign merge_load = admit_open && merge_needed;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  logic early_open;

  assign event_word_in   = head_pop;
  assign event_discard   = discard_now;
  assign event_page_open = open_now || early_open;
  assign event_abort     = abort_now;
  assign event_stall     = head_valid && !discarding && !dem_flush && !head_pop && egress_credit;

  // --------------------------------------------------------------------------
  // Admitted word
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= admit || abort_now;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_now) begin
      s0_llr           <= '0;
      s0_prior_enable  <= 1'b0;
      s0_bank          <= front_bank;
      s0_tag           <= {1'b1, 1'b1, front_process, front_page};
      s0_quantize      <= front_open;
      s0_line_end      <= 1'b1;
      s0_page_end      <= 1'b1;
      s0_merge         <= 1'b0;
    end else if (admit) begin
      s0_llr           <= head_data[63:0];
      s0_prior_enable  <= admit_open && prior_needed;
      s0_bank          <= admit_first ? active_bank : front_bank;
      s0_tag           <= {head_last, 1'b0, head_process, head_page};
      s0_quantize      <= 1'b1;
      s0_line_end      <= head_line_end;
      s0_page_end      <= head_page_end;
      s0_merge         <= merge_load;
    end
    if (admit_open) begin
      s0_prior_indices <= prior_indices;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  logic quantize_now;

  assign quantize_now = admit || (abort_now && front_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_reserved <= '0;
      pair_reserved   <= '0;
      merge_busy      <= 1'b0;
    end else begin
      egress_reserved <= egress_reserved + ($bits(egress_reserved))'(admit || abort_now)
                                         - ($bits(egress_reserved))'(egress_pop);
      pair_reserved   <= pair_reserved + (quantize_now ? ($bits(pair_reserved))'(4) : '0)
                                       - ($bits(pair_reserved))'(pair_pops);
      merge_busy      <= merge_load || (merge_busy && !merge_done);
    end
  end

  // --------------------------------------------------------------------------
  // Transmission and discard state
  // --------------------------------------------------------------------------
  logic       new_tx;
  logic       lost_send;
  logic       early_lost_send;
  logic       early_merge;
  logic [3:0] early_lost_bit;

  assign new_tx = !tx_active || (head_page == 2'd0);

  // A page opened ahead for the same process as the cut transmission is
  // reported once, among that transmission's pages.
  assign early_merge    = (early_valid || early_lost) && (early_process == tx_process);
  assign early_lost_bit = early_merge ? (4'd1 << early_page) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding    <= 1'b1;
      tx_active     <= 1'b0;
      tx_process    <= '0;
      tx_pages      <= '0;
      lost_pages    <= '0;
      lost_process  <= '0;
      abort_pending <= 1'b0;
    end else begin
      if (dem_flush) begin
        discarding <= 1'b1;
      end else if (discard_end) begin
        discarding <= 1'b0;
      end

      abort_pending <= (abort_pending || dem_flush) && tx_active && !abort_now;

      if (cut_now) begin
        tx_active    <= 1'b0;
        lost_pages   <= tx_pages | early_lost_bit;
        lost_process <= tx_process;
      end else begin
        if (open_now) begin
          tx_process <= head_process;
          tx_pages   <= (new_tx ? 4'd0 : tx_pages) | (4'd1 << head_page);
        end else if (adopt) begin
          tx_process <= early_process;
          tx_pages   <= 4'd1 << early_page;
        end
        if (admit) begin
          tx_active <= !head_last;
        end
        if (lost_send) begin
          lost_pages <= lost_pages & (lost_pages - 4'd1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Page starts ahead of the head word
  // --------------------------------------------------------------------------
  // Every word entering the head queue is classed as the head word will be
  // later: discarded, first word of a page, or within a page. The first words
  // not yet reached are kept in order, at most two, and the queue stops
  // loading while both are held.
  logic       load_last;
  logic       load_combine;
  logic [3:0] load_process;
  logic [1:0] load_page;
  logic [7:0] load_word;
  logic       load_page_end;
  logic       load_kept;
  logic       load_start;
  logic       start_pop;
  logic [1:0] start_write;

  assign {load_last, load_combine, load_process, load_page, load_word} = load_tag;

  assign load_page_end = load_last || (load_word == 8'hFF);
  assign load_kept     = !queue_discarding || ((load_word == 8'd0) && (load_page == 2'd0));
  assign load_start    = load_valid && load_kept && !queue_in_page;
  assign start_pop     = open_now || adopt;
  assign start_write   = start_count - 2'(start_pop);
  assign load_hold     = (start_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || dem_flush) begin
      queue_discarding <= 1'b1;
      queue_in_page    <= 1'b0;
      queue_after_last <= 1'b1;
      start_count      <= '0;
    end else begin
      if (load_valid && load_kept) begin
        queue_discarding <= 1'b0;
        queue_in_page    <= !load_page_end;
        if (load_page_end) begin
          queue_after_last <= load_last;
        end
      end
      start_count <= start_write + 2'(load_start);
    end
  end

  always_ff @(posedge clk) begin
    if (start_pop) begin
      start_combine[0] <= start_combine[1];
      start_new_tx[0]  <= start_new_tx[1];
      start_process[0] <= start_process[1];
      start_page[0]    <= start_page[1];
    end
    if (load_start) begin
      start_combine[start_write[0]] <= load_combine;
      start_new_tx[start_write[0]]  <= queue_after_last;
      start_process[start_write[0]] <= load_process;
      start_page[start_write[0]]    <= load_page;
    end
  end

  // --------------------------------------------------------------------------
  // Page opened ahead
  // --------------------------------------------------------------------------
  // A retransmission that follows the front page's transmission is opened as
  // soon as its first word is in the head queue, so its open and first line
  // reads overlap the words still ahead of it. Such a page takes a slot only
  // when it becomes the front page, and a clk_dem reset before that makes it
  // lost.
  logic       next_is_new_tx;
  logic       early_conflict;
  logic       answer_open_any;
  logic       answer_to_early;
  logic       early_answer;
  logic       answer_hit;

  assign next_is_new_tx = front_open && (start_count != 2'd0) && start_new_tx[0];

  always_comb begin
    early_conflict = 1'b0;
    for (int i = 0; i < PAGES_IN_FLIGHT; i++) begin
      if (page_valid[i] && (page_process[i] == start_process[0]) && (page_number[i] == start_page[0])) begin
        early_conflict = 1'b1;
      end
    end
  end

  assign early_open = next_is_new_tx && start_combine[0] && !front_end && !dem_cut
                   && !early_valid && !early_owed && !early_lost && (lost_pages == 4'd0)
                   && !page_valid[page_tail] && !early_conflict && request_free;

  // Answers to an open made ahead go to its record until it is adopted, and
  // to its slot after that. One that a clk_dem reset cut is dropped.
  assign answer_open_any = response_valid && (order_op[order_read] == PG_OPEN);
  assign answer_to_early = answer_open_any && order_early[order_read];
  assign early_answer    = answer_to_early && early_valid;
  assign answer_hit      = (response_status == PG_HIT);

  logic                  adopt_answered;
  logic                  adopt_hit;
  logic [FRAME_BITS-1:0] adopt_frame;
  logic                  adopt_bank;
  logic [8:0]            adopt_stored;
  logic [5:0]            adopt_lines;
  logic [5:0]            early_lines;

  assign adopt_answered = early_answered || early_answer;
  assign adopt_hit      = early_answered ? early_hit    : answer_hit;
  assign adopt_frame    = early_answered ? early_frame  : response_frame;
  assign adopt_bank     = early_answered ? early_bank   : response_bank;
  assign adopt_stored   = early_answered ? early_stored : response_words;
  assign adopt_lines    = 6'((adopt_stored + 9'd7) >> 3);
  assign early_lines    = 6'((early_stored + 9'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid    <= 1'b0;
      early_owed     <= 1'b0;
      early_to_slot  <= 1'b0;
      early_lost     <= 1'b0;
      early_answered <= 1'b0;
    end else begin
      early_valid <= early_open || (early_valid && !adopt && !dem_flush);
      early_lost  <= (early_lost || (early_valid && dem_flush)) && !(cut_now && early_merge) && !early_lost_send;

      if (early_open) begin
        early_owed     <= 1'b1;
        early_answered <= 1'b0;
      end else begin
        if (answer_to_early) begin
          early_owed <= 1'b0;
        end
        if (early_answer) begin
          early_answered <= 1'b1;
        end
      end

      if (adopt) begin
        early_to_slot <= early_owed && !answer_to_early;
      end else if (answer_to_early) begin
        early_to_slot <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early_open) begin
      early_process <= start_process[0];
      early_page    <= start_page[0];
    end
    if (early_answer) begin
      early_hit    <= answer_hit;
      early_frame  <= response_frame;
      early_bank   <= response_bank;
      early_stored <= response_words;
    end
  end

  // --------------------------------------------------------------------------
  // Front page
  // --------------------------------------------------------------------------
  logic answer_mapped;
  logic answer_cut;
  logic answer_open;
  logic answer_lookup;
  logic answer_close;
  logic front_answer;
  logic hint_match;

  assign answer_mapped = answer_open_any && (!order_early[order_read] || early_to_slot);
  assign answer_cut    = answer_mapped && ((open_dropped && (answer_slot == page_tail))
                                        || (fresh_cut && (answer_slot == front_slot)));
  assign answer_open   = answer_mapped && !answer_cut;
  assign answer_lookup = response_valid && (order_op[order_read] == PG_LOOKUP);
  assign answer_close  = response_valid && (order_op[order_read] == PG_CLOSE);
  assign front_answer  = answer_open && front_open && (front_slot == answer_slot);
  assign hint_match    = hint_valid && answer_hit
                      && (hint_process == front_process) && (hint_page == front_page)
                      && (hint_frame == response_frame) && (hint_bank == response_bank)
                      && (hint_words == response_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_open     <= 1'b0;
      front_slot     <= '0;
      front_process  <= '0;
      front_page     <= '0;
      front_combine  <= 1'b0;
      front_bank     <= 1'b0;
      front_answered <= 1'b0;
      front_hit      <= 1'b0;
      front_stored   <= '0;
      front_words    <= '0;
    end else if (cut_now) begin
      front_open <= 1'b0;
    end else if (open_now) begin
      front_open     <= !(admit_first && head_page_end);
      front_slot     <= page_tail;
      front_process  <= head_process;
      front_page     <= head_page;
      front_combine  <= head_combine;
      front_bank     <= active_bank;
      front_answered <= 1'b0;
      front_hit      <= 1'b0;
      front_stored   <= '0;
      front_words    <= admit_first ? 9'd1 : 9'd0;
    end else if (adopt) begin
      front_open     <= 1'b1;
      front_slot     <= page_tail;
      front_process  <= early_process;
      front_page     <= early_page;
      front_combine  <= 1'b1;
      front_bank     <= adopt_bank;
      front_answered <= adopt_answered;
      front_hit      <= adopt_answered && adopt_hit;
      front_stored   <= (adopt_answered && adopt_hit) ? adopt_stored : 9'd0;
      front_words    <= '0;
    end else begin
      if (admit_open) begin
        front_words <= {1'b0, head_word} + 9'd1;
        if (head_page_end) begin
          front_open <= 1'b0;
        end
      end
      if (front_answer) begin
        front_answered <= 1'b1;
        front_hit      <= answer_hit;
        front_stored   <= answer_hit ? response_words : 9'd0;
        if (front_combine) begin
          front_bank <= response_bank;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pages in flight
  // --------------------------------------------------------------------------
  logic close_ready;
  logic close_send;
  logic lookup_send;
  logic lookup_conflict;
  logic all_closed;

  assign close_ready = page_valid[close_slot] && !page_closed[close_slot] && page_ended[close_slot]
                    && page_done[close_slot] && page_has_frame[close_slot];
  assign all_closed  = (page_valid & ~page_closed) == '0;

  always_comb begin
    lookup_conflict = 1'b0;
    for (int i = 0; i < PAGES_IN_FLIGHT; i++) begin
      if (page_valid[i] && (page_process[i] == lookup_process) && (page_number[i] == lookup_page)) begin
        lookup_conflict = 1'b1;
      end
    end
  end

  // Priority: open, close, lost, lookup. The top answers a lane's requests
  // in order, so a close or look-up sent just before the open of the next
  // transmission delays that open. Both therefore wait until the front page
  // has 32 words in, which a short last page never reaches. A close waits
  // only while the front page is answered and a slot is still free, and for
  // up to 7 cycles after a short last page, until the next page is opened.
  logic       front_settled;
  logic       short_end;
  logic [2:0] bridge_count;
  logic       close_hold;

  assign front_settled = front_words[8:5] != 4'd0;
  assign short_end     = (front_end && !adopt && (head_word < 8'd31))
                      || (admit_first && head_page_end && (head_word < 8'd31));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_count <= '0;
    end else if (short_end) begin
      bridge_count <= 3'd7;
    end else if (open_now || adopt || dem_cut) begin
      bridge_count <= '0;
    end else if (bridge_count != 3'd0) begin
      bridge_count <= bridge_count - 3'd1;
    end
  end

  assign close_hold = ((front_open && front_answered && !front_settled) || (bridge_count != 3'd0))
                   && !page_valid[page_tail];

  assign close_send      = request_free && !open_now && !early_open && close_ready && !close_hold;
  assign lost_send       = request_free && !open_now && !close_ready && (lost_pages != 4'd0) && all_closed;
  assign early_lost_send = request_free && !open_now && !close_ready && (lost_pages == 4'd0) && early_lost
                        && all_closed && !tx_active;
  assign lookup_send     = request_free && !open_now && !early_open && !close_ready && !lost_send
                        && !early_lost_send && lookup_pending && !lookup_conflict && !next_is_new_tx
                        && front_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid     <= '0;
      page_closed    <= '0;
      page_ended     <= '0;
      page_done      <= '0;
      page_has_frame <= '0;
      page_tail      <= '0;
      page_head      <= '0;
      close_slot     <= '0;
      answer_slot    <= '0;
      open_dropped   <= 1'b0;
    end else begin
      if (open_now || adopt) begin
        page_valid[page_tail]     <= 1'b1;
        page_closed[page_tail]    <= 1'b0;
        page_ended[page_tail]     <= admit_first && head_page_end;
        page_done[page_tail]      <= 1'b0;
        page_has_frame[page_tail] <= adopt && adopt_answered;
        page_tail                 <= page_tail + 2'd1;
      end
      if (front_end || (abort_now && front_open)) begin
        page_ended[front_slot] <= 1'b1;
      end
      if (answer_open) begin
        page_has_frame[answer_slot] <= 1'b1;
      end
      if (fresh_cut) begin
        page_valid[front_slot]     <= 1'b0;
        page_has_frame[front_slot] <= 1'b0;
        page_tail                  <= front_slot;
      end
      answer_slot  <= answer_slot + 2'(answer_open) + 2'(adopt && adopt_answered) - 2'(fresh_cut && front_answered);
      open_dropped <= (open_dropped || (fresh_cut && !front_answered)) && !answer_cut;
      if (page_written) begin
        page_done[page_written_slot] <= 1'b1;
      end
      if (close_send) begin
        page_closed[close_slot] <= 1'b1;
        close_slot              <= close_slot + 2'd1;
      end
      if (answer_close) begin
        page_valid[page_head] <= 1'b0;
        page_head             <= page_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      page_process[page_tail] <= head_process;
      page_number[page_tail]  <= head_page;
      page_combine[page_tail] <= head_combine;
      page_words[page_tail]   <= 9'd1;
      page_last[page_tail]    <= head_last;
    end else if (adopt) begin
      page_process[page_tail] <= early_process;
      page_number[page_tail]  <= early_page;
      page_combine[page_tail] <= 1'b1;
      page_words[page_tail]   <= 9'd1;
      page_last[page_tail]    <= 1'b0;
    end
    if (front_end) begin
      page_words[front_slot] <= {1'b0, head_word} + 9'd1;
      page_last[front_slot]  <= head_last;
    end else if (abort_now && front_open) begin
      page_words[front_slot] <= front_words + 9'd1;
      page_last[front_slot]  <= 1'b1;
    end
    if (answer_open) begin
      page_frame_q[answer_slot] <= response_frame;
    end else if (adopt) begin
      page_frame_q[page_tail] <= adopt_frame;
    end
  end

  assign page_frame_valid = page_has_frame;
  assign page_frame       = page_frame_q;

  // --------------------------------------------------------------------------
  // Page requests
  // --------------------------------------------------------------------------
  logic       request_load;
  logic [1:0] request_op;
  logic [1:0] lost_page;

  assign request_load = open_now || early_open || close_send || lost_send || early_lost_send || lookup_send;

  always_comb begin
    lost_page = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (lost_pages[i]) begin
        lost_page = 2'(i);
      end
    end
  end

  always_comb begin
    if (open_now || early_open) begin
      request_op = PG_OPEN;
    end else if (close_send) begin
      request_op = PG_CLOSE;
    end else if (lost_send || early_lost_send) begin
      request_op = PG_LOST;
    end else begin
      request_op = PG_LOOKUP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end else if (pg_req_ready) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      pg_req_op <= request_op;
      case (request_op)
        PG_OPEN: begin
          pg_req_process <= early_open ? start_process[0] : head_process;
          pg_req_page    <= early_open ? start_page[0] : head_page;
          pg_req_combine <= early_open || head_combine;
          pg_req_words   <= '0;
          pg_req_last    <= 1'b0;
        end
        PG_CLOSE: begin
          pg_req_process <= page_process[close_slot];
          pg_req_page    <= page_number[close_slot];
          pg_req_combine <= page_combine[close_slot];
          pg_req_words   <= page_words[close_slot];
          pg_req_last    <= page_last[close_slot];
        end
        PG_LOST: begin
          pg_req_process <= lost_send ? lost_process : early_process;
          pg_req_page    <= lost_send ? lost_page : early_page;
          pg_req_combine <= 1'b0;
          pg_req_words   <= '0;
          pg_req_last    <= 1'b0;
        end
        default: begin
          pg_req_process <= lookup_process;
          pg_req_page    <= lookup_page;
          pg_req_combine <= 1'b1;
          pg_req_words   <= '0;
          pg_req_last    <= 1'b0;
        end
      endcase
      pg_req_bank <= active_bank;
    end
  end

  assign pg_req_valid = request_valid & rst_n;

  // --------------------------------------------------------------------------
  // Request order and responses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding    <= '0;
      order_write    <= '0;
      order_read     <= '0;
      response_valid <= 1'b0;
    end else begin
      outstanding    <= outstanding + 3'(request_load) - 3'(response_valid);
      order_write    <= order_write + 2'(request_load);
      order_read     <= order_read + 2'(response_valid);
      response_valid <= pg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      order_op[order_write]     <= request_op;
      order_early[order_write]  <= early_open;
      order_target[order_write] <= {lookup_process, lookup_page};
    end
    response_status <= pg_rsp_status;
    response_frame  <= pg_rsp_frame;
    response_bank   <= pg_rsp_bank;
    response_words  <= pg_rsp_words;
  end

  // --------------------------------------------------------------------------
  // Look-ahead of the next page
  // --------------------------------------------------------------------------
  logic tx_stop;
  logic lookup_arm;

  assign tx_stop    = cut_now || tx_end;
  assign lookup_arm = (open_now && head_combine && (head_page != 2'd3) && !(admit_first && head_last))
                   || (adopt && (early_page != 2'd3));

  // The look-up is dropped once the next transmission is seen to follow this
  // page, because the process has no further page in it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      lookup_process <= '0;
      lookup_page    <= '0;
      hint_valid     <= 1'b0;
    end else begin
      if (lookup_arm) begin
        lookup_pending <= 1'b1;
        lookup_process <= open_now ? head_process : early_process;
        lookup_page    <= (open_now ? head_page : early_page) + 2'd1;
      end else if (tx_stop || lookup_send || (lookup_pending && lookup_conflict) || next_is_new_tx) begin
        lookup_pending <= 1'b0;
      end

      if (tx_stop) begin
        hint_valid <= 1'b0;
      end else if (answer_lookup) begin
        hint_valid <= answer_hit;
      end else if (front_answer && front_combine) begin
        hint_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_lookup) begin
      {hint_process, hint_page} <= order_target[order_read];
      hint_frame                <= response_frame;
      hint_bank                 <= response_bank;
      hint_words                <= response_words;
    end
  end

  // --------------------------------------------------------------------------
  // Line-read stream
  // --------------------------------------------------------------------------
  // Lines are read in page order into two slots, two lines ahead of the word
  // being admitted. Once the front page has no more stored lines to read, the
  // stream moves on to the next page, on the frame given by its lookup or by
  // its open made ahead. Lines read on a lookup are kept only if the open of
  // that page returns the same frame. Until the front page is answered, lines
  // read on a lookup are its own.
  logic [5:0] answer_lines;
  logic [5:0] hint_lines;
  logic       hint_for_next;
  logic       front_read;
  logic       hint_start;
  logic       hint_cancel;
  logic       follow_start;
  logic       follow_cut;
  logic       promote;
  logic       drop_all;
  logic       drop_front;
  logic       drop_next;
  logic       read_issue;
  logic       first_issue;
  logic       stream_event;
  logic       read_port_free;

  assign answer_lines  = 6'((response_words + 9'd7) >> 3);
  assign hint_lines    = 6'((hint_words + 9'd7) >> 3);
  assign hint_for_next = hint_valid && (hint_process == front_process) && (hint_page == front_page + 2'd1);
  assign front_read    = !stream_active || (!stream_next && !stream_follow && (stream_line >= stream_limit));

  assign hint_start = front_open && front_combine && front_answered && hint_for_next && !next_is_new_tx
                   && front_read;

  assign hint_cancel  = next_is_new_tx && front_answered && stream_active && stream_next && !front_end;
  assign follow_start = early_valid && early_answered && early_hit && (early_lines != 6'd0)
                     && front_open && !front_end && !dem_flush && front_read;
  assign follow_cut   = dem_flush && stream_follow;

  assign promote    = front_answer && front_combine && hint_match && stream_active && stream_next;
  assign drop_all   = cut_now || (admit_open && head_last && !early_valid);
  assign drop_front = front_end && !adopt;
  assign drop_next  = front_answer && front_combine && !promote;

  assign stream_event   = front_end || cut_now || front_answer || hint_start || hint_cancel
                       || follow_start || follow_cut;
  assign read_port_free = !pb_rd_valid || pb_rd_ready;

  // The first line of a page without a usable look-ahead is requested in the
  // cycle of its open response, to shorten the wait at a transmission start.
  assign first_issue = front_answer && front_combine && answer_hit && !promote && !cut_now
                    && (answer_lines != 6'd0) && !slot_used[slot_tail] && read_port_free;
  assign read_issue  = first_issue
                    || (stream_active && (stream_line < stream_limit) && !slot_used[slot_tail]
                        && read_port_free && !stream_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_next   <= 1'b0;
      stream_follow <= 1'b0;
      stream_frame  <= '0;
      stream_line   <= '0;
      stream_limit  <= '0;
    end else if (cut_now) begin
      stream_active <= 1'b0;
      stream_next   <= 1'b0;
      stream_follow <= 1'b0;
    end else if (adopt) begin
      stream_next   <= 1'b0;
      stream_follow <= 1'b0;
      if (!stream_follow) begin
        stream_active <= adopt_answered && adopt_hit && (adopt_lines != 6'd0);
        stream_frame  <= adopt_frame;
        stream_line   <= '0;
        stream_limit  <= adopt_lines;
      end
    end else if (drop_all) begin
      stream_active <= 1'b0;
      stream_next   <= 1'b0;
    end else if (front_end) begin
      if (!stream_next) begin
        if (hint_for_next) begin
          stream_active <= 1'b1;
          stream_next   <= 1'b1;
          stream_frame  <= hint_frame;
          stream_line   <= '0;
          stream_limit  <= hint_lines;
        end else begin
          stream_active <= 1'b0;
        end
      end
    end else if (front_answer && front_combine) begin
      if (promote) begin
        stream_next <= 1'b0;
      end else if (answer_hit) begin
        stream_active <= 1'b1;
        stream_next   <= 1'b0;
        stream_frame  <= response_frame;
        stream_line   <= first_issue ? 6'd1 : 6'd0;
        stream_limit  <= answer_lines;
      end else begin
        stream_active <= 1'b0;
        stream_next   <= 1'b0;
      end
    end else if (follow_cut) begin
      stream_active <= 1'b0;
      stream_follow <= 1'b0;
    end else if (hint_cancel) begin
      stream_active <= 1'b0;
      stream_next   <= 1'b0;
    end else if (follow_start) begin
      stream_active <= 1'b1;
      stream_follow <= 1'b1;
      stream_frame  <= early_frame;
      stream_line   <= '0;
      stream_limit  <= early_lines;
    end else if (hint_start) begin
      stream_active <= 1'b1;
      stream_next   <= 1'b1;
      stream_frame  <= hint_frame;
      stream_line   <= '0;
      stream_limit  <= hint_lines;
    end else if (read_issue) begin
      stream_line <= stream_line + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Line slots
  // --------------------------------------------------------------------------
  // A dropped slot is released only when its response has come back, because
  // responses arrive in request order and each needs a buffer.
  logic head_release;

  assign head_release = slot_used[slot_head]
                     && ((slot_dropped[slot_head] && slot_arrived[slot_head]) || consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used    <= '0;
      slot_arrived <= '0;
      slot_dropped <= '0;
      slot_next    <= '0;
      slot_follow  <= '0;
      slot_head    <= 1'b0;
      slot_tail    <= 1'b0;
      slot_fill    <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (slot_used[i]) begin
          if (drop_all || (adopt && !slot_follow[i]) || (drop_front && !slot_next[i] && !slot_follow[i])
              || ((drop_next || hint_cancel) && slot_next[i]) || (follow_cut && slot_follow[i])) begin
            slot_dropped[i] <= 1'b1;
          end
          if (promote) begin
            slot_next[i] <= 1'b0;
          end
          if (adopt) begin
            slot_follow[i] <= 1'b0;
          end
        end
      end
      if (line_arrived) begin
        slot_arrived[slot_fill] <= 1'b1;
        slot_fill               <= ~slot_fill;
      end
      if (head_release) begin
        slot_used[slot_head] <= 1'b0;
        slot_head            <= ~slot_head;
      end
      if (read_issue) begin
        slot_used[slot_tail]    <= 1'b1;
        slot_arrived[slot_tail] <= 1'b0;
        slot_dropped[slot_tail] <= 1'b0;
        slot_next[slot_tail]    <= stream_next && !first_issue;
        slot_follow[slot_tail]  <= stream_follow && !first_issue;
        slot_tail               <= ~slot_tail;
      end
    end
  end

  assign fill_slot = slot_fill;
  assign read_slot = slot_head;

  // --------------------------------------------------------------------------
  // Page-buffer read port
  // --------------------------------------------------------------------------
  logic read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_issue) begin
      read_valid <= 1'b1;
    end else if (pb_rd_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_issue) begin
      pb_rd_addr <= {response_frame, 5'd0};
    end else if (read_issue) begin
      pb_rd_addr <= {stream_frame, stream_line[4:0]};
    end
  end

  assign pb_rd_valid = read_valid & rst_n;

endmodule
