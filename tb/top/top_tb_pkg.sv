// ============================================================================
// top_tb_pkg.sv : top testbench shared state and scoreboard
// ============================================================================
package top_tb_pkg;

  import harq_pkg::*;
  import harq_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Ingress words and grants
  // --------------------------------------------------------------------------
  typedef struct {
    logic [79:0] data;
    int          epoch;
    longint      serial;
  } ingress_word_t;

  typedef struct {
    logic [63:0] data;
  } grant_item_t;

  // --------------------------------------------------------------------------
  // Seeded draws
  // --------------------------------------------------------------------------
  // Each agent of the random run draws from a stream of its own, so that its
  // draws follow from +seed alone and not from the order in which the
  // simulator runs its processes.
  typedef longint unsigned draw_word_t;

  class draw_stream;

    draw_word_t state;

    function new(int seed, int stream);
      draw_word_t base;
      draw_word_t offset;
      base   = draw_word_t'(seed);
      offset = draw_word_t'(stream + 1);
      state  = 64'h9E37_79B9_7F4A_7C15 * base ^ 64'hD1B5_4A32_D192_ED03 * offset;
    endfunction

    function draw_word_t next();
      draw_word_t z;
      state += 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int range(int low, int high);
      draw_word_t span;
      span = draw_word_t'(high - low + 1);
      return low + int'(next() % span);
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Bench-wide settings and counters
  // --------------------------------------------------------------------------
  int          errors;
  bit          trace;
  longint      core_time;
  bit          core_in_reset;

  // DDR model knobs (clk_axi cycles)
  int          ddr_read_latency   = 80;
  int          ddr_write_latency  = 40;
  int          ddr_read_limit     = 8;
  int          ddr_write_limit    = 8;
  int          ddr_ready_gaps     = 0;
  int          ddr_inject_b       = 0;
  int          ddr_inject_r       = 0;

  // latency drawn per burst up to this many cycles above the knob
  int          ddr_read_spread    = 0;
  int          ddr_write_spread   = 0;
  draw_stream  ddr_draws;

  // held write responses, and read bursts held before their first beat
  bit          ddr_hold_b         = 0;
  bit          ddr_hold_r         = 0;

  bit          ddr_zero_strobe_ok = 0;
  logic [39:0] ddr_base;

  // DDR model observations, per descriptor index
  int          ddr_aw_count [DESCRIPTORS];
  int          ddr_b_count  [DESCRIPTORS];
  int          ddr_ar_count [DESCRIPTORS];
  int          ddr_r_count  [DESCRIPTORS];
  int          ddr_b_errors;
  int          ddr_r_errors;
  int          ddr_b_error_pages [$];
  int          ddr_writes_open;
  int          ddr_reads_open;
  int          ddr_aw_order [$];
  // core_time of each page's last read beat
  longint      ddr_r_done [DESCRIPTORS];

  // grant driver
  grant_item_t grant_queue [$];

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0t       %s", $realtime, message);
  endfunction

  function automatic void trace_event(string message);
    if (trace) begin
      $display("%0t trace %s", $realtime, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Field functions
  // --------------------------------------------------------------------------
  function automatic logic [63:0] grant_data(int deadline, int lane, int process_id,
                                             int kind, int pages);
    logic [63:0] data;
    data = {deadline[31:0], lane[2:0], process_id[3:0], kind[1:0], pages[2:0], 20'd0};
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Page model shared by all lanes
  // --------------------------------------------------------------------------
  harq_page_store store = new();

  // Pages whose loss depends on reset timing: the next open may find them
  // held or FREE, and the first differing decoder word decides.
  bit          maybe_lost [DESCRIPTORS];

  int          free_combines;
  int          free_combines_maybe;
  int          free_combines_cut;
  int          lost_min;
  int          lost_max;

  // --------------------------------------------------------------------------
  // Lane scoreboard
  // --------------------------------------------------------------------------
  typedef enum int {MODE_PRIOR, MODE_ZERO, MODE_UNDECIDED} prior_mode_t;

  class lane_board;

    int              lane;
    codebook_t       books [2];
    bit              active_bank;

    // traffic
    ingress_word_t   to_send [$];
    ingress_word_t   sent [$];
    int              epoch;
    longint          words_in;
    longint          queued;
    int              idle_percent;
    draw_stream      gaps;
    int              stall_cycles;
    bit              stall_watch;

    // reset recovery: 1 after rst_core_n, 2 after rst_dem_n
    int              recovery;
    bit              in_transmission;
    int              touched [$];

    // current page
    int              page_id;
    bit              page_combine;
    prior_mode_t     mode;

    // decoder side
    longint          words_out;
    int              aborts;
    int              transmissions;
    int              dec_ready_percent;
    int              dec_ready_every;
    realtime         mark_time [2];
    longint          mark_at [2];
    real             fit [5];

    function new(int lane);
      this.lane         = lane;
      dec_ready_percent = 100;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < CODEWORDS; k++) begin
          books[b][k] = '0;
        end
      end
      mark_at[0] = -1;
      mark_at[1] = -1;
    endfunction

    // One transmission of a process with fresh random LLRs.
    function void queue_transmission(int process_id, bit combine, int length);
      for (int w = 0; w < length; w++) begin
        ingress_word_t item;
        logic [63:0]   llrs;
        llrs       = {$urandom(), $urandom()};
        item.data  = make_llr_word(w == length - 1, combine, process_id, w / WORDS_PER_PAGE,
                                   w % WORDS_PER_PAGE, llrs);
        item.epoch = epoch;
        queued++;
        item.serial = queued;
        to_send.push_back(item);
      end
    endfunction

    function void clear_books();
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < CODEWORDS; k++) begin
          books[b][k] = '0;
        end
      end
      active_bank = 0;
    endfunction

    // Reset of the lane's clk_core side or of its clk_dem side.
    function void reset_begin(int kind);

      // A clk_dem reset before the first decoder word after a clk_core reset
      // cuts nothing that the lane discarded, so those words go first.
      if (kind == 2 && recovery == 1) begin
        while (sent.size() > 0 && (sent[0].epoch < epoch || llr_page(sent[0].data) != 0
                                   || llr_word(sent[0].data) != 0)) begin
          void'(sent.pop_front());
        end
      end
      epoch++;
      recovery = kind;
      if (kind == 1) begin
        clear_books();

        // the lane discards up to the next page 0 word 0, so no transmission is active
        in_transmission = 0;
        touched.delete();
      end
    endfunction

    function void lose_touched(bit definite);
      foreach (touched[i]) begin
        if (definite) begin
          store.lose_page(touched[i]);
          maybe_lost[touched[i]] = 0;
        end else begin
          maybe_lost[touched[i]] = 1;
        end
      end
      touched.delete();
    endfunction

    // Pages of dropped words may have been opened before the reset cut them,
    // and reported LOST after it.
    function void drop_stale();
      int dropped;
      dropped = 0;
      while (sent.size() > 0 && sent[0].epoch < epoch) begin
        if (llr_word(sent[0].data) == 0) begin
          int index;
          index = page_index(lane, llr_process(sent[0].data), llr_page(sent[0].data));
          maybe_lost[index] = 1;
          lost_max++;
          if (llr_combine(sent[0].data) && !store.holds_data(index)) begin
            free_combines_cut++;
          end
        end
        void'(sent.pop_front());
        dropped++;
      end
    endfunction

    function bit matches_head(logic [71:0] got);
      logic [79:0] data;
      data = sent[0].data;
      if (got[71:64] != {llr_last(data), 1'b0, 4'(llr_process(data)), 2'(llr_page(data))}) begin
        return 0;
      end
      return got[63:0] == expected_sums(data, 0) || got[63:0] == expected_sums(data, 1);
    endfunction

    function logic [63:0] expected_sums(logic [79:0] data, bit zero_prior);
      word_llrs_t prior;
      int         index;
      index = page_index(lane, llr_process(data), llr_page(data));
      prior = zero_prior ? '0 : store.prior_word(index, llr_word(data), books);
      return combine_word(data[63:0], prior);
    endfunction

    function void check(logic [71:0] got);
      ingress_word_t head;
      logic [71:0]   want;
      logic [63:0]   sums_prior;
      logic [63:0]   sums_zero;
      logic [63:0]   sums;
      int            index;
      int            word;

      words_out++;
      if (mark_at[0] == words_out) begin
        mark_time[0] = $realtime;
      end
      if (mark_at[1] == words_out) begin
        mark_time[1] = $realtime;
      end
      if (words_out >= mark_at[0] && words_out <= mark_at[1] && mark_at[0] >= 0) begin
        real x;
        real y;
        x = real'(words_out - mark_at[0]);
        y = $realtime - mark_time[0];
        fit[0] += 1.0;
        fit[1] += x;
        fit[2] += y;
        fit[3] += x * x;
        fit[4] += x * y;
      end

      // abort word after rst_dem_n
      if (got[70]) begin
        if (recovery != 2) begin
          fail($sformatf("lane %0d: abort word %h without a clk_dem reset", lane, got));
          return;
        end
        if (!got[71] || got[63:0] != '0) begin
          fail($sformatf("lane %0d: abort word %h lacks last or has nonzero sums", lane, got));
        end
        aborts++;
        if (touched.size() > 0) begin
          lost_min += touched.size();
          lost_max += touched.size();
        end else begin
          lost_min += 1;
        end
        lose_touched(1);
        drop_stale();
        in_transmission = 0;
        recovery        = 0;
        return;
      end

      // words cut off by a reset
      if (recovery == 2 && sent.size() > 0 && !(sent[0].epoch < epoch && matches_head(got))) begin
        if (in_transmission) begin
          fail($sformatf("lane %0d: decoder word %h after a clk_dem reset cut a transmission, no abort",
                         lane, got));
        end
        drop_stale();
        touched.delete();
        recovery = 0;
      end
      if (recovery == 1) begin
        while (sent.size() > 0) begin
          if (llr_page(sent[0].data) == 0 && llr_word(sent[0].data) == 0 && matches_head(got)) begin
            break;
          end
          void'(sent.pop_front());
        end
        in_transmission = 0;
        touched.delete();
        recovery = 0;
      end

      if (sent.size() == 0) begin
        fail($sformatf("lane %0d: decoder word %h with no word sent", lane, got));
        return;
      end
      head  = sent.pop_front();
      word  = llr_word(head.data);
      index = page_index(lane, llr_process(head.data), llr_page(head.data));

      // page open
      if (word == 0) begin
        page_id      = index;
        page_combine = llr_combine(head.data);
        if (llr_page(head.data) == 0) begin
          touched.delete();
        end

        // A first transmission ends the older block at its first open, so
        // pages 1 to 3 are released even if a reset cuts it before they come.
        if (llr_page(head.data) == 0 && !page_combine) begin
          for (int page = 1; page < 4; page++) begin
            store.release_page(page_index(lane, llr_process(head.data), page));
            maybe_lost[page_index(lane, llr_process(head.data), page)] = 0;
          end
        end
        touched.push_back(index);
        trace_event($sformatf("lane %0d open process %0d page %0d combine %0d stored %0d", lane,
                              llr_process(head.data), llr_page(head.data), page_combine,
                              store.stored_words(index)));
        if (page_combine && store.holds_data(index) && maybe_lost[index]) begin
          mode = MODE_UNDECIDED;
        end else begin
          if (page_combine && !store.holds_data(index)) begin
            free_combines++;
          end
          mode = store.open_page(index, page_combine, active_bank) ? MODE_PRIOR : MODE_ZERO;
          maybe_lost[index] = 0;
        end
      end else if (index != page_id) begin
        fail($sformatf("lane %0d: word %0d of page %0d without its page's word 0", lane, word, index));
        page_id = index;
        mode    = MODE_PRIOR;
      end

      // combine
      sums_prior = expected_sums(head.data, 0);
      sums_zero  = expected_sums(head.data, 1);
      if (mode == MODE_UNDECIDED && got[63:0] != sums_prior && got[63:0] == sums_zero) begin
        mode = MODE_ZERO;
        void'(store.open_page(index, 0, active_bank));
        maybe_lost[index] = 0;
        free_combines_maybe++;
      end else if (mode == MODE_UNDECIDED && got[63:0] == sums_prior && got[63:0] != sums_zero) begin
        mode = MODE_PRIOR;
        maybe_lost[index] = 0;
      end
      sums = (mode == MODE_ZERO) ? sums_zero : sums_prior;
      want = make_dec_word(llr_last(head.data), 0, llr_process(head.data), llr_page(head.data), sums);
      if (got !== want) begin
        fail($sformatf("lane %0d page %0d word %0d: decoder word %h, expected %h", lane, index, word,
                       got, want));
      end
      store.write_word(index, word, quantize_word(sums, books[store.page_bank(index)]));

      // page close
      if (word == WORDS_PER_PAGE - 1 || llr_last(head.data)) begin
        store.close_page(index, page_combine, word + 1, llr_last(head.data));
        if (llr_last(head.data) && !page_combine) begin
          for (int page = llr_page(head.data) + 1; page < 4; page++) begin
            maybe_lost[page_index(lane, llr_process(head.data), page)] = 0;
          end
        end
      end
      in_transmission = !llr_last(head.data);
      if (llr_last(head.data)) begin
        touched.delete();
        transmissions++;
      end
    endfunction

  endclass

  lane_board boards [LANES];

  // Least-squares slope of the decoder word times in the window. It shows a
  // backlog that grows inside the lane before llr_ready falls.
  function automatic real fitted_rate(lane_board board);
    real slope;
    slope = (board.fit[0] * board.fit[4] - board.fit[1] * board.fit[2])
            / (board.fit[0] * board.fit[3] - board.fit[1] * board.fit[1]);
    return WORD_LLRS / slope;
  endfunction

  // Only a release grant changes the stored data.
  function automatic void apply_grant(logic [63:0] data);
    int lane;
    int process_id;
    int pages;
    lane       = int'(data[31:29]);
    process_id = int'(data[28:25]);
    pages      = int'(data[22:20]);
    if (data[24:23] == GRANT_RELEASE) begin
      store.release_grant(lane, process_id, pages);
      for (int page = 0; page < 4 && page < pages; page++) begin
        maybe_lost[page_index(lane, process_id, page)] = 0;
      end
    end
  endfunction

  function automatic void make_boards();
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane] = new(lane);
    end
  endfunction

  // rst_core_n clears every descriptor and every lane register.
  function automatic void model_core_reset();
    store.clear();
    free_combines       = 0;
    free_combines_maybe = 0;
    free_combines_cut   = 0;
    lost_min            = 0;
    lost_max            = 0;
    ddr_b_errors        = 0;
    ddr_r_errors        = 0;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      maybe_lost[i] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      boards[lane].reset_begin(1);
    end
  endfunction

endpackage
