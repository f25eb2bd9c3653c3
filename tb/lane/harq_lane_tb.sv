// ============================================================================
// harq_lane_tb.sv : self-checking testbench of harq_lane
// ============================================================================
module harq_lane_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import harq_pkg::*;
  import harq_ref_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam real DEM_PERIOD_NS = 1.017253;
  localparam int  LANE_ID       = 0;
  localparam int  PAGES         = 64;
  localparam int  MAX_ERRORS    = 20;
  localparam int  EGRESS_WORDS  = 4;

  real period_ns = 0.941176;

  logic clk_core = 1'b0;
  logic clk_dem  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dem_n  = 1'b0;

  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic [79:0]  llr_data  = '0;

  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [71:0]  dec_data;

  logic         pg_req_valid;
  logic         pg_req_ready  = 1'b0;
  logic [1:0]   pg_req_op;
  logic [3:0]   pg_req_process;
  logic [1:0]   pg_req_page;
  logic         pg_req_combine;
  logic         pg_req_bank;
  logic [8:0]   pg_req_words;
  logic         pg_req_last;
  logic         pg_rsp_valid  = 1'b0;
  logic [1:0]   pg_rsp_status = '0;
  logic [6:0]   pg_rsp_frame  = '0;
  logic         pg_rsp_bank   = 1'b0;
  logic [8:0]   pg_rsp_words  = '0;

  logic         pb_wr_valid;
  logic         pb_wr_ready  = 1'b0;
  logic [11:0]  pb_wr_addr;
  logic [127:0] pb_wr_data;
  logic         pb_rd_valid;
  logic         pb_rd_ready  = 1'b0;
  logic [11:0]  pb_rd_addr;
  logic         pb_rsp_valid = 1'b0;
  logic [127:0] pb_rsp_data  = '0;

  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr  = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;

  logic                        scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(DEM_PERIOD_NS / 2.0) clk_dem = ~clk_dem;
    end
  end

  harq_lane dut (
    .clk_core       (clk_core),
    .clk_dem        (clk_dem),
    .rst_core_n     (rst_core_n),
    .rst_dem_n      (rst_dem_n),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .pg_req_valid   (pg_req_valid),
    .pg_req_ready   (pg_req_ready),
    .pg_req_op      (pg_req_op),
    .pg_req_process (pg_req_process),
    .pg_req_page    (pg_req_page),
    .pg_req_combine (pg_req_combine),
    .pg_req_bank    (pg_req_bank),
    .pg_req_words   (pg_req_words),
    .pg_req_last    (pg_req_last),
    .pg_rsp_valid   (pg_rsp_valid),
    .pg_rsp_status  (pg_rsp_status),
    .pg_rsp_frame   (pg_rsp_frame),
    .pg_rsp_bank    (pg_rsp_bank),
    .pg_rsp_words   (pg_rsp_words),
    .pb_wr_valid    (pb_wr_valid),
    .pb_wr_ready    (pb_wr_ready),
    .pb_wr_addr     (pb_wr_addr),
    .pb_wr_data     (pb_wr_data),
    .pb_rd_valid    (pb_rd_valid),
    .pb_rd_ready    (pb_rd_ready),
    .pb_rd_addr     (pb_rd_addr),
    .pb_rsp_valid   (pb_rsp_valid),
    .pb_rsp_data    (pb_rsp_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name = "workload";
  string then_name = "";
  int    seed      = 0;
  bit    trace     = 1'b0;

  // top side behaviour, in percent and clk_core cycles
  int pg_ready_percent;
  int pg_latency;
  bit pg_one_at_a_time;
  int pg_extra_percent;
  int pg_extra_max;
  int pb_wr_ready_percent;
  int pb_rd_ready_percent;
  int pb_extra_percent;
  int pb_extra_max;
  int dec_ready_percent;
  int llr_valid_percent;
  int spill_percent;
  bit lookahead_required;
  int late_min;
  int late_max;
  int reuse_percent;
  int init_cycles;

  function automatic void default_settings();
    pg_ready_percent    = 100;
    pg_latency          = 5;
    pg_one_at_a_time    = 1'b1;
    pg_extra_percent    = 0;
    pg_extra_max        = 0;
    pb_wr_ready_percent = 100;
    pb_rd_ready_percent = 100;
    pb_extra_percent    = 0;
    pb_extra_max        = 0;
    dec_ready_percent   = 100;
    llr_valid_percent   = 100;
    spill_percent       = 0;
    lookahead_required  = 1'b0;
    late_min            = 40;
    late_max            = 200;
    reuse_percent       = 50;
    init_cycles         = 256;
  endfunction

  // Own generator, so that both simulators draw the same sequence.
  logic [31:0] rng_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int below(int n);
    return (n <= 1) ? 0 : int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic logic [127:0] random_line();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // ==========================================================================
  // Errors and watchdog
  // ==========================================================================

  int errors   = 0;
  bit finished = 1'b0;

  // The verdict must stay the last line, so nothing prints after it.
  task automatic finish_fail();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (!finished) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  always @(posedge clk_core) begin
    if (errors >= MAX_ERRORS && !finished) begin
      $display("too many errors, run stopped");
      finish_fail();
    end
  end

  initial begin
    #400us;
    fail("watchdog: run did not end within 400 us");
    finish_fail();
  end

  // ==========================================================================
  // Reference model and bench state
  // ==========================================================================

  harq_page_store reference;
  harq_lane_model model;

  longint cycle = 0;
  int     epoch = 0;
  bit     enabled = 1'b0;
  bit     active_bank = 1'b0;

  typedef struct {
    logic [79:0] data;
    int          epoch;
  } expected_word_t;

  typedef struct {
    int op;
    int process_id;
    int page;
    bit combine;
    bit bank;
    int words;
    bit last;
    int epoch;
    int start;
  } page_request_t;

  expected_word_t expected_words [$];
  page_request_t  expected_opens [$];
  page_request_t  expected_closes [$];

  // ingress accounting
  int words_accepted    = 0;
  int words_discarded   = 0;
  int words_decoded     = 0;
  int aborts_seen       = 0;
  int opens_seen        = 0;
  int last_open_process = -1;
  int last_open_page    = -1;
  bit last_open_combine = 1'b0;
  int last_open_start   = -1;
  int matched_start     = -1;
  int pages_held        = 0;
  int lookups_seen      = 0;
  longint close_answers [$];
  int lookahead_pages   = 0;
  int lookahead_missed  = 0;
  int late_opens        = 0;
  int spills_done       = 0;

  // ingress tracker for the expected page requests
  bit track_active  = 1'b0;
  bit track_closed  = 1'b0;
  int track_process = 0;
  int track_page    = 0;
  int track_words   = 0;
  bit track_combine = 1'b0;
  int track_start   = 0;

  // last pages and their followers at the LLR port, by page start
  longint dem_cycle         = 0;
  longint last_accept_dem   = -1;
  bit     last_accept_last  = 1'b0;
  int     last_words [int];
  int     follower_page [int];
  int     tail_words        = 0;

  // clk_dem reset handling
  bit dem_reset_pending = 1'b0;
  bit abort_seen        = 1'b0;
  int pending_lost [$];

  // throughput window
  real first_decode_ns = 0.0;
  real last_decode_ns  = 0.0;
  int  window_words    = 0;
  bit  measuring       = 1'b0;
  int  ready_drops     = 0;
  bit  watch_ready     = 1'b0;

  // ==========================================================================
  // Ingress driver and tracker
  // ==========================================================================

  logic [79:0] ingress [$];
  bit          ingress_swap  = 1'b0;

  function automatic void push_expected_request(int op, int process_id, int page, bit combine, int words,
                                                bit last);
    page_request_t request;
    request.op         = op;
    request.process_id = process_id;
    request.page       = page;
    request.combine    = combine;
    request.bank       = 1'b0;
    request.words      = words;
    request.last       = last;
    request.epoch      = epoch;
    request.start      = track_start;
    if (op == PG_OPEN) begin
      expected_opens.push_back(request);
    end else begin
      expected_closes.push_back(request);
    end
  endfunction

  function automatic void track_word(logic [79:0] data);
    if (track_active && (llr_process(data) != track_process || llr_page(data) != track_page)) begin
      if (!track_closed) begin
        push_expected_request(PG_CLOSE, track_process, track_page, track_combine, track_words, 1'b0);
      end
      if (llr_process(data) != track_process) begin
        track_active = 1'b0;
      end
    end
    if (!track_active) begin
      if (last_accept_last && last_accept_dem == dem_cycle - 1) begin
        follower_page[track_start] = page_of(llr_process(data), llr_page(data));
      end
      track_active  = 1'b1;
      track_process = llr_process(data);
      track_combine = llr_combine(data);
      track_page    = -1;
    end
    if (llr_page(data) != track_page) begin
      track_page   = llr_page(data);
      track_closed = 1'b0;
      track_start++;
      push_expected_request(PG_OPEN, track_process, track_page, llr_combine(data), 0, 1'b0);
    end
    track_words = llr_word(data) + 1;
    last_accept_dem   = dem_cycle;
    last_accept_last  = llr_last(data);
    if (llr_last(data)) begin
      last_words[track_start] = track_words;
      tail_words              = track_words;
    end

    // The lane may close a full page before the next word arrives, so its
    // CLOSE is expected from its last word on.
    if (llr_last(data)) begin
      push_expected_request(PG_CLOSE, track_process, track_page, track_combine, track_words, 1'b1);
      track_active = 1'b0;
    end else if (track_words == WORDS_PER_PAGE) begin
      push_expected_request(PG_CLOSE, track_process, track_page, track_combine, track_words, 1'b0);
      track_closed = 1'b1;
    end
  endfunction

  // A clk_core reset flushes words accepted around it until the lane is
  // enabled again.
  bit core_flush = 1'b0;
  int words_after_core_reset = 0;

  function automatic void accept_word(logic [79:0] data);
    expected_word_t entry;
    if (!rst_core_n || core_flush) begin
      return;
    end
    words_accepted++;
    if (trace && (dem_reset_pending || words_after_core_reset < 3)) begin
      $display("%0.3f ns: llr_ accepted process %0d page %0d word %0d last %0d%s", $realtime, llr_process(data),
               llr_page(data), llr_word(data), llr_last(data), model.discarding ? " while discarding" : "");
    end
    words_after_core_reset++;
    if (!model.accept(data)) begin
      words_discarded++;
      return;
    end
    entry.data  = data;
    entry.epoch = epoch;
    expected_words.push_back(entry);
    track_word(data);
  endfunction

  always @(posedge clk_dem) begin
    dem_cycle++;
    if (llr_valid && llr_ready) begin
      if (!rst_dem_n || !rst_core_n) begin
        fail("llr_ transfer while a reset is asserted");
      end
      accept_word(llr_data);
    end
    // A demapper in reset may drop the word it was holding.
    if (!(llr_valid && !llr_ready) || (ingress_swap && !rst_dem_n)) begin
      ingress_swap = 1'b0;
      if (ingress.size() > 0 && chance(llr_valid_percent)) begin
        llr_valid <= 1'b1;
        llr_data  <= ingress.pop_front();
      end else begin
        llr_valid <= 1'b0;
        llr_data  <= {rand32(), rand32(), rand32()};
      end
    end
  end

  // llr_ready under reset and disable
  int dem_cycles_disabled = 0;

  always @(posedge clk_dem) begin
    dem_cycles_disabled = enabled ? 0 : dem_cycles_disabled + 1;
    if ($isunknown(llr_ready)) begin
      fail("llr_ready is unknown");
    end
    if (llr_ready && !rst_dem_n) begin
      fail("llr_ready high while rst_dem_n is asserted");
    end
    if (llr_ready && !rst_core_n) begin
      fail("llr_ready high while rst_core_n is asserted");
    end
    if (llr_ready && dem_cycles_disabled > 8) begin
      fail("llr_ready high while CTRL.ENABLE is 0");
    end
    if (watch_ready && !llr_ready) begin
      ready_drops++;
    end
  end

  always @(negedge rst_dem_n) begin
    #1ps;
    if (llr_ready !== 1'b0) begin
      fail("llr_ready not low at once when rst_dem_n asserts");
    end
  end

  always @(negedge rst_core_n) begin
    #1ps;
    if (dec_valid !== 1'b0 || pg_req_valid !== 1'b0 || pb_wr_valid !== 1'b0 || pb_rd_valid !== 1'b0 ||
        llr_ready !== 1'b0) begin
      fail("a valid or llr_ready is not low at once when rst_core_n asserts");
    end
  end

  // ==========================================================================
  // Top side: descriptors, frames and the page buffer
  // ==========================================================================

  localparam int STATE_FREE   = 0;
  localparam int STATE_OPEN   = 1;
  localparam int STATE_ONCHIP = 2;
  localparam int STATE_INDDR  = 3;

  int           page_state   [PAGES];
  int           page_frame   [PAGES];
  bit           page_bank    [PAGES];
  int           page_words   [PAGES];
  bit           page_closing [PAGES];
  bit           page_release [PAGES];
  logic [31:0]  page_written [PAGES];
  longint       page_spill_at [PAGES];
  logic [127:0] page_saved   [PAGES][LINES_PER_PAGE];
  int           frame_owner  [FRAMES];
  int           free_frames  [$];
  logic [127:0] buffer       [FRAMES*LINES_PER_PAGE];

  page_request_t page_queue [$];
  longint        page_due [$];
  int            page_outstanding = 0;
  longint        fetch_ready_at = -1;
  int            page_transmission [PAGES];
  int            opened_epoch [PAGES];
  bit            looked_up [PAGES];
  int            raised_epoch = 0;
  longint        raised_cycle = 0;
  longint        open_answered_at [PAGES];
  longint        open_taken_at [PAGES];
  longint        page_written_at [PAGES];
  bit            log_requests = 1'b0;
  page_request_t requests_log [$];
  bit            request_waiting = 1'b0;
  int            transmission_serial = 0;
  int            init_remaining = 0;

  typedef struct {
    logic [127:0] data;
    longint       due;
  } read_response_t;

  read_response_t read_queue [$];
  longint         last_read_due = 0;

  // lines read ahead on a lookup's frame
  longint         line_read_at [FRAMES*LINES_PER_PAGE];
  bit             lookup_hit [PAGES];
  int             lookup_frame [PAGES];
  longint         lookup_answered_at [PAGES];
  int             read_ahead_pages = 0;
  int             read_ahead_missed = 0;

  // A closing last page that arrives while a clk_dem reset is pending may be
  // the end of the transmission or the abort's close of the same length, so
  // its transmission is settled only when the reset is. Only a deferred
  // transmission with a LOST must lose every page, since one that ended just
  // before the reset closes its last page normally while it is pending.
  int deferred_transmissions [$];
  int lost_deferred [$];

  function automatic void finish_transmission(int serial);
    for (int page = 0; page < PAGES; page++) begin
      if (page_transmission[page] == serial) begin
        page_transmission[page] = -1;
      end
    end
  endfunction

  function automatic void settle_dem_reset();
    foreach (deferred_transmissions[i]) begin
      bit lost;
      lost = 1'b0;
      foreach (lost_deferred[j]) begin
        if (lost_deferred[j] == deferred_transmissions[i]) lost = 1'b1;
      end
      for (int page = 0; page < PAGES; page++) begin
        if (lost && page_transmission[page] == deferred_transmissions[i]) begin
          fail($sformatf("process %0d page %0d of the cut transmission was not reported LOST", page / 4,
                         page % 4));
        end
      end
      finish_transmission(deferred_transmissions[i]);
    end
    deferred_transmissions.delete();
    lost_deferred.delete();
    dem_reset_pending = 1'b0;
  endfunction

  function automatic int page_of(int process_id, int page);
    return process_id * 4 + page;
  endfunction

  function automatic void free_frame(int frame);
    frame_owner[frame] = -1;
    for (int line = 0; line < LINES_PER_PAGE; line++) begin
      buffer[frame*LINES_PER_PAGE + line] = random_line();
    end
    free_frames.push_back(frame);
  endfunction

  function automatic int allocate_frame(int page, int avoid = -1);
    int position;
    int frame;
    if (free_frames.size() < 2) begin
      fail("bench ran out of frames");
      return 0;
    end
    position = below(free_frames.size());
    if (free_frames[position] == avoid) begin
      position = (position + 1) % free_frames.size();
    end
    frame    = free_frames[position];
    free_frames.delete(position);
    frame_owner[frame] = page;
    return frame;
  endfunction

  function automatic void clear_top();
    free_frames.delete();
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_owner[frame] = -1;
      free_frames.push_back(frame);
    end
    for (int page = 0; page < PAGES; page++) begin
      page_state[page]    = STATE_FREE;
      page_frame[page]    = 0;
      page_bank[page]     = 1'b0;
      page_words[page]    = 0;
      page_closing[page]  = 1'b0;
      page_release[page]  = 1'b0;
      page_written[page]  = '0;
      page_spill_at[page] = -1;
      page_transmission[page] = -1;
      opened_epoch[page]      = epoch;
      looked_up[page]         = 1'b0;
    end
    page_queue.delete();
    page_due.delete();
    page_outstanding = 0;
    pages_held       = 0;
    close_answers.delete();
    fetch_ready_at   = -1;
    request_waiting  = 1'b0;
    read_queue.delete();
    last_read_due    = 0;
  endfunction

  function automatic void release_page(int page);
    if (page_state[page] == STATE_ONCHIP || page_state[page] == STATE_OPEN) begin
      free_frame(page_frame[page]);
    end
    page_state[page]    = STATE_FREE;
    page_words[page]    = 0;
    page_spill_at[page] = -1;
    page_release[page]  = 1'b0;
  endfunction

  // A release of an open page waits for its CLOSE or LOST.
  function automatic void release_older_page(int page);
    if (page_state[page] == STATE_OPEN) begin
      page_release[page] = 1'b1;
    end else begin
      release_page(page);
    end
  endfunction

  // Spill and later prefetch: the lines leave the frame, which is scrambled
  // and freed, so a lane that kept using it reads wrong priors.
  function automatic void spill_page(int page);
    int frame;
    frame = page_frame[page];
    for (int line = 0; line < LINES_PER_PAGE; line++) begin
      page_saved[page][line] = buffer[frame*LINES_PER_PAGE + line];
    end
    free_frame(frame);
    if (trace) $display("%0.3f ns: process %0d page %0d spilled from frame %0d", $realtime, page / 4, page % 4, frame);
    page_state[page]    = STATE_INDDR;
    page_spill_at[page] = -1;
    spills_done++;
  endfunction

  // The fetch takes another frame than the one the page left. Coming back
  // to the same frame would need that frame to be reused and freed again
  // within one page, and would let a lookup's early reads look valid.
  function automatic void fetch_page(int page);
    int frame;
    frame = allocate_frame(page, page_frame[page]);
    for (int line = 0; line < LINES_PER_PAGE; line++) begin
      buffer[frame*LINES_PER_PAGE + line] = page_saved[page][line];
    end
    page_frame[page] = frame;
    page_state[page] = STATE_ONCHIP;
    if (trace) $display("%0.3f ns: process %0d page %0d fetched into frame %0d", $realtime, page / 4, page % 4, frame);
  endfunction

  function automatic bit same_request(page_request_t expected, int op, int process_id, int page, bit combine,
                                      int words, bit last);
    if (expected.op != op || expected.process_id != process_id || expected.page != page) return 0;
    if (expected.combine != combine) return 0;
    if (op == PG_CLOSE && (expected.words != words || expected.last != last)) return 0;
    return 1;
  endfunction

  // A request is matched within the epoch in which it was raised (an OPEN)
  // or in which its page was opened (a CLOSE). Entries for words that a
  // clk_dem reset flushed from the FIFO stay behind in their old epoch.
  function automatic int first_of_epoch(ref page_request_t queue [$], input int request_epoch);
    foreach (queue[i]) begin
      if (queue[i].epoch == request_epoch) return i;
    end
    return -1;
  endfunction

  function automatic void match_request(ref page_request_t queue [$], input int request_epoch, int op,
                                        int process_id, int page, bit combine, int words, bit last);
    string name;
    int    position;
    name     = (op == PG_OPEN) ? "OPEN" : "CLOSE";
    position = first_of_epoch(queue, request_epoch);
    while (queue.size() > 0 && queue[0].epoch != epoch && position != 0) begin
      void'(queue.pop_front());
      position--;
    end
    matched_start = -1;
    if (position < 0 || queue.size() == 0) begin
      fail($sformatf("unexpected %s process %0d page %0d combine %0d words %0d last %0d", name, process_id,
                     page, combine, words, last));
      return;
    end
    matched_start = queue[position].start;
    if (!same_request(queue[position], op, process_id, page, combine, words, last)) begin
      fail($sformatf("%s process %0d page %0d combine %0d words %0d last %0d, expected process %0d page %0d combine %0d words %0d last %0d",
                     name, process_id, page, combine, words, last, queue[position].process_id, queue[position].page,
                     queue[position].combine, queue[position].words, queue[position].last));
    end
    queue.delete(position);
  endfunction

  // A CLOSE waits until the page being admitted has 32 words in, while a
  // page slot is free. A CLOSE answered in the last four cycles may not have
  // freed its slot in the lane yet, so its page still counts as held. Only
  // clear cases are judged: the page last opened is answered, is the page
  // whose words the LLR port is still taking, and at most two pages are
  // held. A later transmission of the same page can be arriving while the
  // lane still admits or closes the earlier one, so the page is told apart
  // by its start at the port.
  function automatic void check_close_wait();
    int page;
    if (last_open_page < 0 || (last_open_page == 0 && last_open_combine)) return;
    page = page_of(last_open_process, last_open_page);
    if (page == page_of(int'(pg_req_process), int'(pg_req_page))) return;
    if (page_state[page] != STATE_OPEN || page_closing[page] || cycle - open_answered_at[page] < 4) return;
    while (close_answers.size() > 0 && cycle - close_answers[0] > 4) begin
      void'(close_answers.pop_front());
    end
    if (pages_held + close_answers.size() > 2 || !track_active || track_closed) return;
    if (track_start != last_open_start) return;
    if (track_words < 32) begin
      fail($sformatf("CLOSE of process %0d page %0d raised with %0d words of process %0d page %0d in, a slot free",
                     pg_req_process, pg_req_page, track_words, last_open_process, last_open_page));
    end
  endfunction

  // No CLOSE may be raised between a short last page (under 32 words) and
  // the OPEN of a transmission that follows it at once, because the 32-word
  // hold runs on for up to seven cycles after such a page ends. The span
  // starts at the page's OPEN where a one-word first transmission ends with
  // it, and otherwise four cycles after the OPEN is answered, as for the
  // 32-word rule. It is judged only where the next transmission's first word
  // came at the clk_dem edge after the page's last, the decoder never held
  // the lane, a slot was free and the next page waited for no CLOSE of its
  // own.
  int             short_start      = -1;
  int             short_page       = -1;
  longint         short_from       = -1;
  bit             short_stalled    = 1'b0;
  longint         close_ahead_at   = -1;
  int             close_ahead_page = -1;
  bit [PAGES-1:0] held_at_close;
  int             short_judged     = 0;
  int             closes_ahead     = 0;
  int             closes_lifted    = 0;

  // A transmission sent alone bounds the hold from above. Its last decoder
  // word comes after its last word was admitted, so a CLOSE may follow the
  // later of that word and its page's last line write by at most seven
  // cycles after a short last page, plus four for the request register.
  localparam int CLOSE_SLACK = 4;

  bit     judge_close_delay  = 1'b0;
  longint tail_decoded_at    = -1;
  int     longest_close_wait = 0;

  function automatic void check_short_close();
    int page;
    page = page_of(int'(pg_req_process), int'(pg_req_page));
    while (close_answers.size() > 0 && cycle - close_answers[0] > 4) begin
      void'(close_answers.pop_front());
    end

    // bound on the wait
    if (judge_close_delay && tail_decoded_at >= 0) begin
      int waited;
      int allowed;
      waited  = int'(cycle - ((page_written_at[page] > tail_decoded_at) ? page_written_at[page] : tail_decoded_at));
      allowed = CLOSE_SLACK + ((tail_words < 32) ? 7 : 0);
      if (waited > longest_close_wait) longest_close_wait = waited;
      if (waited > allowed) begin
        fail($sformatf("CLOSE of process %0d page %0d raised %0d cycles after its last line write and the last decoder word of a last page of %0d words, more than %0d",
                       pg_req_process, pg_req_page, waited, tail_words, allowed));
      end
    end

    // candidate ahead of the next OPEN
    if (short_start < 0 || short_from < 0 || cycle < short_from || short_stalled || close_ahead_page >= 0) return;
    if (dem_reset_pending || raised_epoch != epoch) return;
    if (pages_held + close_answers.size() > 3) return;
    close_ahead_at   = cycle;
    close_ahead_page = page;
    for (int held = 0; held < PAGES; held++) begin
      held_at_close[held] = (page_state[held] == STATE_OPEN);
    end
  endfunction

  // Called at each OPEN once it is matched to its page start. The page may
  // still be arriving at the LLR port, so whether it is a short last page is
  // settled at the next OPEN.
  function automatic void follow_short_page(int page, bit combine);
    bit judged;
    judged = short_start >= 0 && matched_start == short_start + 1 && last_words.exists(short_start) &&
             follower_page.exists(short_start) && short_from >= 0 && short_from <= raised_cycle &&
             !short_stalled && !dem_reset_pending && raised_epoch == epoch;
    if (judged && last_words[short_start] >= 32) begin
      closes_lifted += (close_ahead_page >= 0);
    end
    if (judged && last_words[short_start] < 32) begin
      short_judged++;
      if (close_ahead_page >= 0 && !held_at_close[follower_page[short_start]]) begin
        closes_ahead++;
        fail($sformatf("CLOSE of process %0d page %0d raised %0d cycles ahead of the OPEN of process %0d page %0d, which followed a last page of %0d words at once",
                       close_ahead_page / 4, close_ahead_page % 4, raised_cycle - close_ahead_at, page / 4,
                       page % 4, last_words[short_start]));
      end
    end
    short_start      = (raised_epoch == epoch) ? matched_start : -1;
    short_page       = page;
    short_from       = -1;
    short_stalled    = 1'b0;
    close_ahead_page = -1;
    if (!combine && last_words.exists(matched_start) && last_words[matched_start] == 1) begin
      short_from = raised_cycle;
    end
  endfunction

  // ==========================================================================
  // Page port requests
  // ==========================================================================

  function automatic void take_page_request();
    page_request_t request;
    int            page;
    int            frame;
    bit            abort_close;
    int            position;
    abort_close        = 1'b0;
    request.op         = int'(pg_req_op);
    request.process_id = int'(pg_req_process);
    request.page       = int'(pg_req_page);
    request.combine    = pg_req_combine;
    request.bank       = pg_req_bank;
    request.words      = int'(pg_req_words);
    request.last       = pg_req_last;
    request.epoch      = epoch;
    page  = page_of(request.process_id, request.page);
    frame = page_frame[page];
    if (trace) begin
      $display("%0.3f ns: pg_ op %0d process %0d page %0d combine %0d bank %0d words %0d last %0d", $realtime,
               request.op, request.process_id, request.page, request.combine, request.bank, request.words,
               request.last);
    end

    page_outstanding++;
    if (page_outstanding > 4) begin
      fail($sformatf("%0d pg_ requests outstanding", page_outstanding));
    end

    case (request.op)
      PG_LOOKUP: begin
        lookups_seen++;
        looked_up[page] = 1'b1;
      end
      PG_OPEN: begin
        opens_seen++;
        open_taken_at[page] = cycle;
        last_open_process = request.process_id;
        last_open_page    = request.page;
        last_open_combine = request.combine;
        pages_held++;
        match_request(expected_opens, raised_epoch, PG_OPEN, request.process_id, request.page, request.combine, 0,
                      1'b0);
        last_open_start = matched_start;
        follow_short_page(page, request.combine);
        opened_epoch[page] = raised_epoch;
        if (request.bank != active_bank) begin
          fail($sformatf("OPEN with bank %0d, active bank is %0d", request.bank, active_bank));
        end
        if (page_state[page] == STATE_OPEN && !page_closing[page]) begin
          fail($sformatf("OPEN of process %0d page %0d, which is already open", request.process_id, request.page));
        end
        // Look-ahead of a retransmission. Only the workload needs it for its
        // rate, so elsewhere a missing lookup is counted and not failed.
        if (request.combine && request.page > 0 && page_transmission[page - 1] == transmission_serial &&
            raised_epoch == epoch) begin
          lookahead_pages++;
          if (!looked_up[page]) begin
            lookahead_missed++;
            if (lookahead_required) begin
              fail($sformatf("OPEN of process %0d page %0d of a retransmission without a LOOKUP of it",
                             request.process_id, request.page));
            end
          end

          // The first line of a page that the lookup found on chip, on the
          // same frame still, must be read before the page's OPEN is raised.
          if (looked_up[page] && lookup_hit[page] && page_state[page] == STATE_ONCHIP &&
              page_frame[page] == lookup_frame[page]) begin
            longint first_read;
            first_read = line_read_at[lookup_frame[page]*LINES_PER_PAGE];
            read_ahead_pages++;
            if (first_read <= lookup_answered_at[page] || first_read >= raised_cycle) begin
              read_ahead_missed++;
              if (lookahead_required) begin
                fail($sformatf("OPEN of process %0d page %0d raised before line 0 of looked-up frame %0d was read",
                               request.process_id, request.page, lookup_frame[page]));
              end
            end
          end
        end
        looked_up[page] = 1'b0;
        if (request.page == 0) begin
          transmission_serial++;
        end else if (page_transmission[page] == transmission_serial) begin
          fail($sformatf("OPEN of process %0d page %0d twice in one transmission", request.process_id,
                         request.page));
        end
        page_transmission[page] = transmission_serial;
      end
      PG_CLOSE: begin
        // After a clk_dem reset the page being written is closed with the
        // abort word counted and last set, before its LOST.
        position = first_of_epoch(expected_closes, opened_epoch[page]);
        if (dem_reset_pending && request.last && page_transmission[page] >= 0 && opened_epoch[page] != epoch &&
            !(position >= 0 &&
              same_request(expected_closes[position], PG_CLOSE, request.process_id, request.page, request.combine,
                           request.words, request.last))) begin
          abort_close = 1'b1;
        end else begin
          match_request(expected_closes, opened_epoch[page], PG_CLOSE, request.process_id, request.page,
                        request.combine, request.words, request.last);
        end
        if (request.words < 1 || request.words > WORDS_PER_PAGE) begin
          fail($sformatf("CLOSE with %0d words", request.words));
        end else if (page_state[page] != STATE_OPEN || page_closing[page]) begin
          fail($sformatf("CLOSE of process %0d page %0d, which is not open", request.process_id, request.page));
        end else begin
          for (int line = 0; line <= (request.words - 1) / WORDS_PER_LINE; line++) begin
            if (!page_written[page][line]) begin
              fail($sformatf("CLOSE of process %0d page %0d before line %0d was written", request.process_id,
                             request.page, line));
            end
          end
          if (pb_wr_valid && int'(pb_wr_addr[11:5]) == frame) begin
            fail($sformatf("CLOSE of process %0d page %0d with a write to its frame still waiting",
                           request.process_id, request.page));
          end
        end
        page_closing[page] = 1'b1;
        if (request.last && !abort_close && page_transmission[page] >= 0) begin
          if (dem_reset_pending) begin
            deferred_transmissions.push_back(page_transmission[page]);
          end else begin
            finish_transmission(page_transmission[page]);
          end
        end
      end
      default: begin
        foreach (deferred_transmissions[i]) begin
          if (deferred_transmissions[i] == page_transmission[page]) lost_deferred.push_back(page_transmission[page]);
        end
        if (page_transmission[page] < 0) begin
          fail($sformatf("LOST of process %0d page %0d, which no unfinished transmission opened",
                         request.process_id, request.page));
        end
        page_transmission[page] = -1;
        if (!dem_reset_pending) begin
          fail("LOST without a clk_dem reset");
        end
        page_closing[page] = 1'b1;
        if (abort_seen) begin
          reference.lose_page(page_index(LANE_ID, request.process_id, request.page));
        end else begin
          pending_lost.push_back(page);
        end
      end
    endcase

    if (log_requests) begin
      requests_log.push_back(request);
    end
    page_queue.push_back(request);
    page_due.push_back(cycle + pg_latency + (chance(pg_extra_percent) ? below(pg_extra_max + 1) : 0));
  endfunction

  // Returns 1 when a response is sent this cycle.
  function automatic bit answer_page_request();
    page_request_t request;
    int            page;
    if (page_queue.size() == 0 || page_due[0] > cycle) begin
      return 0;
    end
    request = page_queue[0];
    page    = page_of(request.process_id, request.page);

    // A page in DDR is fetched first, which is a late page.
    if (request.op == PG_OPEN && request.combine && page_state[page] == STATE_INDDR) begin
      if (fetch_ready_at < 0) begin
        fetch_ready_at = cycle + between(late_min, late_max);
        late_opens++;
      end
      if (cycle < fetch_ready_at) begin
        return 0;
      end
      fetch_ready_at = -1;
      fetch_page(page);
    end

    pg_rsp_frame  <= 7'(rand32());
    pg_rsp_bank   <= 1'(rand32());
    pg_rsp_words  <= 9'(rand32());
    case (request.op)
      PG_LOOKUP: begin
        lookup_hit[page] = 1'b0;
        if (page_state[page] == STATE_ONCHIP || page_state[page] == STATE_OPEN) begin
          pg_rsp_status <= PG_HIT;
          pg_rsp_frame  <= 7'(page_frame[page]);
          pg_rsp_bank   <= page_bank[page];
          pg_rsp_words  <= 9'(page_words[page]);
          lookup_hit[page]         = (page_state[page] == STATE_ONCHIP);
          lookup_frame[page]       = page_frame[page];
          lookup_answered_at[page] = cycle;
          if (page_state[page] == STATE_ONCHIP && chance(spill_percent)) begin
            page_spill_at[page] = cycle + below(24);
          end
        end else begin
          pg_rsp_status <= PG_MISS;
        end
      end
      PG_OPEN: begin
        if (page_release[page]) begin
          release_page(page);
        end
        if (request.combine && page_state[page] == STATE_ONCHIP) begin
          pg_rsp_status <= PG_HIT;
        end else begin
          if (page_state[page] == STATE_ONCHIP && !chance(reuse_percent)) begin
            free_frame(page_frame[page]);
            page_frame[page] = allocate_frame(page);
          end else if (page_state[page] != STATE_ONCHIP) begin
            page_frame[page] = allocate_frame(page);
          end
          page_words[page] = 0;
          page_bank[page]  = request.bank;
          pg_rsp_status <= PG_NEW;
        end
        page_state[page]       = STATE_OPEN;
        page_closing[page]     = 1'b0;
        page_written[page]     = '0;
        page_spill_at[page]    = -1;
        open_answered_at[page] = cycle;
        if (page == short_page && short_start >= 0 && short_from < 0) begin
          short_from = cycle + 4;
        end

        // A new block releases the older block's pages 1 to 3 when its page
        // 0 opens, not at its last CLOSE, which a clk_dem reset can cut short.
        if (!request.combine && request.page == 0) begin
          for (int above = 1; above < 4; above++) begin
            release_older_page(page_of(request.process_id, above));
          end
        end
        pg_rsp_frame <= 7'(page_frame[page]);
        pg_rsp_bank  <= page_bank[page];
        pg_rsp_words <= 9'(page_words[page]);
      end
      PG_CLOSE: begin
        pg_rsp_status <= PG_DONE;
        pages_held--;
        close_answers.push_back(cycle);
        if (page_state[page] == STATE_OPEN && page_release[page]) begin
          release_page(page);
        end else if (page_state[page] == STATE_OPEN) begin
          page_state[page] = STATE_ONCHIP;
          if (request.combine) begin
            page_words[page] = (request.words > page_words[page]) ? request.words : page_words[page];
          end else begin
            page_words[page] = request.words;
          end
        end
      end
      default: begin
        pg_rsp_status <= PG_DONE;
        release_page(page);
      end
    endcase
    if (trace) begin
      $display("%0.3f ns: pg_ answer op %0d process %0d page %0d: state %0d frame %0d bank %0d words %0d",
               $realtime, request.op, request.process_id, request.page, page_state[page], page_frame[page],
               page_bank[page], page_words[page]);
    end
    void'(page_queue.pop_front());
    void'(page_due.pop_front());
    return 1;
  endfunction

  // ==========================================================================
  // Page-buffer port
  // ==========================================================================

  function automatic bit write_to_open_page();
    int owner;
    owner = frame_owner[pb_wr_addr[11:5]];
    return owner >= 0 && page_state[owner] == STATE_OPEN && !page_closing[owner];
  endfunction

  function automatic void take_line_write();
    int frame;
    int line;
    int owner;
    frame = int'(pb_wr_addr[11:5]);
    line  = int'(pb_wr_addr[4:0]);
    owner = frame_owner[frame];
    if (!write_to_open_page()) begin
      fail($sformatf("line write to frame %0d line %0d, which belongs to no open page", frame, line));
    end else begin
      page_written[owner][line] = 1'b1;
      page_written_at[owner]    = cycle;
    end
    buffer[pb_wr_addr] = pb_wr_data;
  endfunction

  function automatic void take_line_read();
    read_response_t response;
    if (pb_wr_valid && pb_wr_addr == pb_rd_addr) begin
      fail($sformatf("read of line %03h while a write to it is waiting", pb_rd_addr));
    end
    line_read_at[pb_rd_addr] = cycle;
    response.data = buffer[pb_rd_addr];
    response.due  = cycle + 3 + (chance(pb_extra_percent) ? below(pb_extra_max + 1) : 0);
    if (response.due <= last_read_due) begin
      response.due = last_read_due + 1;
    end
    last_read_due = response.due;
    read_queue.push_back(response);
  endfunction

  // ==========================================================================
  // Protocol stability
  // ==========================================================================

  logic         held_pg_valid = 1'b0;
  logic [18:0]  held_pg_request;
  logic         held_wr_valid = 1'b0;
  logic [139:0] held_write;
  logic         held_rd_valid = 1'b0;
  logic [11:0]  held_read;

  function automatic void check_stability();
    logic [18:0] pg_request;
    pg_request = {pg_req_op, pg_req_process, pg_req_page, pg_req_combine, pg_req_bank, pg_req_words, pg_req_last};
    if (held_pg_valid && (!pg_req_valid || pg_request != held_pg_request)) begin
      fail("pg_ request withdrawn or changed before it was taken");
    end
    if (held_wr_valid && (!pb_wr_valid || {pb_wr_addr, pb_wr_data} != held_write)) begin
      fail("pb_wr_ request withdrawn or changed before it was taken");
    end
    if (held_rd_valid && (!pb_rd_valid || pb_rd_addr != held_read)) begin
      fail("pb_rd_ request withdrawn or changed before it was taken");
    end

    // A write is valid only with the frame of an open page, taken or not.
    if (pb_wr_valid && !write_to_open_page()) begin
      fail($sformatf("pb_wr_valid with frame %0d line %0d, which belongs to no open page", pb_wr_addr[11:5],
                     pb_wr_addr[4:0]));
    end
    held_pg_valid   = pg_req_valid && !pg_req_ready;
    held_pg_request = pg_request;
    held_wr_valid   = pb_wr_valid && !pb_wr_ready;
    held_write      = {pb_wr_addr, pb_wr_data};
    held_rd_valid   = pb_rd_valid && !pb_rd_ready;
    held_read       = pb_rd_addr;
  endfunction

  // ==========================================================================
  // Decoder port checker
  // ==========================================================================

  function automatic string word_text(logic [71:0] word);
    return $sformatf("last %0d abort %0d process %0d page %0d sums %016h", word[71], word[70], word[69:66],
                     word[65:64], word[63:0]);
  endfunction

  function automatic void check_decoder_word(logic [71:0] word);
    expected_word_t entry;
    logic [71:0]    expected;
    logic [71:0]    unused;

    words_decoded++;
    if (trace && (word[71] || word[70] || expected_words.size() == 0 || llr_word(expected_words[0].data) == 0)) begin
      $display("%0.3f ns: dec_ %s", $realtime, word_text(word));
    end
    if (measuring) begin
      if (window_words == 0) first_decode_ns = $realtime;
      last_decode_ns = $realtime;
      window_words++;
    end

    // abort word
    if (word[70]) begin
      aborts_seen++;
      if (!dem_reset_pending || abort_seen) begin
        fail($sformatf("abort word without a clk_dem reset: %s", word_text(word)));
      end
      if (!word[71] || word[63:0] != '0) begin
        fail($sformatf("abort word needs last = 1 and zero sums: %s", word_text(word)));
      end
      if (model.in_progress && int'(word[69:66]) != model.process_id) begin
        fail($sformatf("abort word of process %0d, transmission in progress is process %0d", word[69:66],
                       model.process_id));
      end

      // Every admitted word is decoded ahead of the abort word, so the model
      // has taken them all and knows whether a transmission was active.
      if (!model.abort(unused)) begin
        fail($sformatf("abort word with no transmission active: %s", word_text(word)));
      end
      foreach (pending_lost[i]) begin
        reference.lose_page(page_index(LANE_ID, pending_lost[i] / 4, pending_lost[i] % 4));
      end
      pending_lost.delete();
      abort_seen = 1'b1;
      while (expected_words.size() > 0 && expected_words[0].epoch != epoch) begin
        void'(expected_words.pop_front());
      end
      return;
    end

    // words from before a clk_dem reset that the lane flushed
    while (expected_words.size() > 0 && expected_words[0].epoch != epoch && !model.in_progress) begin
      if (model.peek_word(expected_words[0].data) == word) break;
      void'(expected_words.pop_front());
    end

    if (expected_words.size() == 0) begin
      fail($sformatf("unexpected decoder word: %s", word_text(word)));
      return;
    end
    entry = expected_words.pop_front();
    if (entry.epoch == epoch && dem_reset_pending) begin
      if (model.in_progress) begin
        fail("transmission cut by the clk_dem reset ended without an abort word");
        void'(model.abort(unused));
      end
      foreach (pending_lost[i]) begin
        reference.lose_page(page_index(LANE_ID, pending_lost[i] / 4, pending_lost[i] % 4));
      end
      pending_lost.delete();
      settle_dem_reset();
    end
    if (llr_word(entry.data) == 0 && llr_page(entry.data) == 0 && model.in_progress) begin
      fail($sformatf("process %0d started before process %0d ended", llr_process(entry.data), model.process_id));
    end
    expected = model.process_word(entry.data);
    if (word !== expected) begin
      fail($sformatf("decoder word %0d (word %0d): %s, expected %s", words_decoded, llr_word(entry.data),
                     word_text(word), word_text(expected)));
    end
  endfunction

  // ==========================================================================
  // clk_core side of the top
  // ==========================================================================

  bit page_answered = 1'b0;
  bit page_busy     = 1'b0;
  int epoch_at_last_edge = 0;

  // The lane's clk_core side takes rst_dem_n only at its second clk_core
  // edge, so a request loaded up to that edge still answers to the words
  // from before the reset. The epoch is therefore seen two edges late here.
  int epoch_staged [2] = '{0, 0};

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      page_busy = 1'b0;
      pg_req_ready  <= 1'b0;
      pg_rsp_valid  <= 1'b0;
      pb_wr_ready   <= 1'b0;
      pb_rd_ready   <= 1'b0;
      pb_rsp_valid  <= 1'b0;
      held_pg_valid = 1'b0;
      held_wr_valid = 1'b0;
      held_rd_valid = 1'b0;
    end else begin
      if ($isunknown({dec_valid, pg_req_valid, pb_wr_valid, pb_rd_valid})) begin
        fail("a clk_core valid is unknown after reset");
      end
      check_stability();

      // responses seen by the lane at this edge
      if (pg_rsp_valid) begin
        page_outstanding--;
      end

      // epoch and edge at which the waiting page request was raised
      if (pg_req_valid && !request_waiting) begin
        raised_epoch = epoch_at_last_edge;
        raised_cycle = cycle;
        if (pg_req_op == PG_CLOSE) begin
          check_close_wait();
          check_short_close();
        end
      end
      request_waiting = pg_req_valid && !pg_req_ready;

      // transfers at this edge
      if (dec_valid && dec_ready) begin
        check_decoder_word(dec_data);
        if (dec_data[71] && !dec_data[70] && ingress.size() == 0 && words_owed() == 0) begin
          tail_decoded_at = cycle;
        end
      end
      if (short_start >= 0 && dec_valid && !dec_ready) begin
        short_stalled = 1'b1;
      end
      if (pb_wr_valid && pb_wr_ready) begin
        take_line_write();
      end
      if (pb_rd_valid && pb_rd_ready) begin
        take_line_read();
      end
      if (pg_req_valid && pg_req_ready) begin
        take_page_request();
      end

      // spills of pages that are on chip and closed
      if (spill_percent > 0 && below(4000) < spill_percent) begin
        int victim;
        victim = below(PAGES);
        if (page_state[victim] == STATE_ONCHIP && page_spill_at[victim] < 0) begin
          page_spill_at[victim] = cycle;
        end
      end
      for (int page = 0; page < PAGES; page++) begin
        if (page_spill_at[page] >= 0 && page_spill_at[page] <= cycle) begin
          if (page_state[page] == STATE_ONCHIP) begin
            spill_page(page);
          end
          page_spill_at[page] = -1;
        end
      end

      // responses and readies
      page_answered = answer_page_request();
      pg_rsp_valid <= page_answered;
      if (read_queue.size() > 0 && read_queue[0].due <= cycle) begin
        pb_rsp_valid <= 1'b1;
        pb_rsp_data  <= read_queue[0].data;
        void'(read_queue.pop_front());
      end else begin
        pb_rsp_valid <= 1'b0;
        pb_rsp_data  <= random_line();
      end
      // The top takes one page request at a time and raises ready again with
      // the response. A line access holds its ready low for at least a cycle.
      if (pg_req_valid && pg_req_ready) begin
        page_busy = pg_one_at_a_time;
      end
      if (page_answered) begin
        page_busy = 1'b0;
      end
      if (init_remaining > 0) begin
        init_remaining--;
        pg_req_ready <= 1'b0;
      end else begin
        pg_req_ready <= !page_busy && chance(pg_ready_percent);
      end
      pb_wr_ready <= !(pb_wr_valid && pb_wr_ready) && chance(pb_wr_ready_percent);
      pb_rd_ready <= !(pb_rd_valid && pb_rd_ready) && chance(pb_rd_ready_percent);
    end
    epoch_at_last_edge = epoch_staged[1];
    epoch_staged[1]    = epoch_staged[0];
    epoch_staged[0]    = epoch;
    dec_ready <= chance(dec_ready_percent);
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  localparam int REG_CTRL            = 6'h00;
  localparam int REG_STATUS          = 6'h01;
  localparam int REG_WORDS_IN        = 6'h02;
  localparam int REG_WORDS_OUT       = 6'h03;
  localparam int REG_PAGES_OPENED    = 6'h04;
  localparam int REG_WORDS_DISCARDED = 6'h05;
  localparam int REG_ABORTS          = 6'h06;
  localparam int REG_STALL_CYCLES    = 6'h07;
  localparam int REG_BANK0           = 6'h20;
  localparam int REG_BANK1           = 6'h30;

  // Register tasks drive a fifth of a cycle after the edge. Verilator lets a
  // clocked block see a nonblocking assignment made by a task resumed at the
  // same edge, so driving at the edge would move the access by one cycle.
  task automatic drive_delay();
    #(period_ns * 0.2);
  endtask

  task automatic cfg_write_register(int address, logic [31:0] data);
    @(posedge clk_core);
    drive_delay();
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 6'(address);
    cfg_wdata = data;
    @(posedge clk_core);
    if (address == REG_CTRL) begin
      enabled           = data[0];
      active_bank       = data[4];
      model.active_bank = data[4];
    end else if (address >= REG_BANK0) begin
      model.set_codeword((address >= REG_BANK1) ? 1 : 0, address % 16, data[15:0]);
    end
    drive_delay();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = rand32();
  endtask

  task automatic cfg_read_register(int address, output logic [31:0] data);
    @(posedge clk_core);
    drive_delay();
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = 6'(address);
    cfg_wdata = rand32();
    @(posedge clk_core);
    drive_delay();
    cfg_valid = 1'b0;
    @(posedge clk_core);
    data = cfg_rdata;
  endtask

  task automatic expect_register(int address, logic [31:0] expected, string name);
    logic [31:0] data;
    cfg_read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic word_llrs_t random_llrs();
    word_llrs_t llrs;
    for (int n = 0; n < WORD_LLRS; n++) begin
      case (below(10))
        0:       llrs[8*n +: 8] = 8'h7f;
        1:       llrs[8*n +: 8] = 8'h80;
        2, 3:    llrs[8*n +: 8] = 8'(between(-12, 12));
        default: llrs[8*n +: 8] = 8'(rand32());
      endcase
    end
    return llrs;
  endfunction

  function automatic void send_transmission(int process_id, bit combine, int words);
    for (int n = 0; n < words; n++) begin
      ingress.push_back(make_llr_word(n == words - 1, combine, process_id, n / WORDS_PER_PAGE,
                                      n % WORDS_PER_PAGE, random_llrs()));
    end
  endfunction

  // a transmission cut before its end, for the reset runs
  function automatic void send_part(int process_id, bit combine, int first, int words);
    for (int n = first; n < first + words; n++) begin
      ingress.push_back(make_llr_word(1'b0, combine, process_id, n / WORDS_PER_PAGE, n % WORDS_PER_PAGE,
                                      random_llrs()));
    end
  endfunction

  // Codebook styles: a 4 x 4 grid, random points, and a coarse set full of
  // duplicates and equal distances to exercise the tie rule.
  task automatic program_bank(int bank, int style);
    logic [15:0] codeword;
    for (int k = 0; k < CODEWORDS; k++) begin
      case (style)
        0: codeword = {8'(-90 + 60 * (k / 4)), 8'(-90 + 60 * (k % 4))};
        1: codeword = 16'(rand32());
        default: codeword = {8'(64 * between(-1, 1)), 8'(64 * between(-1, 1))};
      endcase
      cfg_write_register(((bank == 0) ? REG_BANK0 : REG_BANK1) + k, {16'(rand32()), codeword});
    end
  endtask

  function automatic bit bank_in_use(int bank);
    for (int process_id = 0; process_id < 16; process_id++) begin
      for (int page = 0; page < 4; page++) begin
        int index;
        index = page_index(LANE_ID, process_id, page);
        if (reference.holds_data(index) && reference.page_bank(index) == bank) return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Words taken before a clk_dem reset may have been flushed, so only the
  // current epoch's words are owed.
  function automatic int words_owed();
    int count;
    count = 0;
    foreach (expected_words[i]) begin
      count += (expected_words[i].epoch == epoch);
    end
    return count;
  endfunction

  function automatic bit lane_idle();
    return ingress.size() == 0 && !llr_valid && words_owed() == 0 && page_queue.size() == 0 &&
           !pg_req_valid && read_queue.size() == 0 && !pb_wr_valid && !pb_rd_valid && !dec_valid;
  endfunction

  task automatic wait_idle(int limit = 60000);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      waited++;
      quiet = lane_idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("lane not idle after %0d cycles: %0d words to send, %0d decoder words owed, %0d pg_ requests open",
                       limit, ingress.size(), words_owed(), page_queue.size()));
        finish_fail();
      end
    end
  endtask

  task automatic start_lane(int style0 = 0, int style1 = 1);
    program_bank(0, style0);
    program_bank(1, style1);
    cfg_write_register(REG_CTRL, 32'h1);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void forget_core_state();
    expected_words.delete();
    expected_opens.delete();
    expected_closes.delete();
    pending_lost.delete();
    deferred_transmissions.delete();
    lost_deferred.delete();
    clear_top();
    reference.clear();
    model.reset_core();
    model.restart_ingress();
    track_active      = 1'b0;
    short_start       = -1;
    dem_reset_pending = 1'b0;
    abort_seen        = 1'b0;
    enabled           = 1'b0;
    active_bank       = 1'b0;
    epoch++;
  endfunction

  // Asserts at an arbitrary point of the cycle and releases just after an
  // edge, as the top's registered reset does.
  task automatic pulse_core_reset(int cycles);
    #(period_ns * (0.1 + 0.8 * below(100) / 100.0));
    rst_core_n   = 1'b0;
    words_after_core_reset = 0;
    pg_req_ready = 1'b0;
    pg_rsp_valid = 1'b0;
    pb_wr_ready  = 1'b0;
    pb_rd_ready  = 1'b0;
    pb_rsp_valid = 1'b0;
    core_flush   = 1'b1;
    forget_core_state();
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.1);
    rst_core_n     = 1'b1;
    init_remaining = init_cycles;
  endtask

  // A restarted demapper drops what it was sending while in reset. With a
  // resend it presents page 0 word 0 from the first cycle after the reset.
  task automatic pulse_dem_reset(real width_ns, bit restart = 1'b0, int resend_process = -1,
                                 bit resend_combine = 1'b0, int resend_words = 0);
    #(DEM_PERIOD_NS * (0.1 + 0.8 * below(100) / 100.0));
    rst_dem_n = 1'b0;
    if (trace) $display("%0.3f ns: rst_dem_n asserted", $realtime);
    epoch++;
    dem_reset_pending = 1'b1;
    abort_seen        = 1'b0;
    model.restart_ingress();
    track_active      = 1'b0;
    if (restart) begin
      ingress.delete();
      if (resend_process >= 0) begin
        send_transmission(resend_process, resend_combine, resend_words);
      end
      ingress_swap = 1'b1;
    end
    #(width_ns);
    rst_dem_n = 1'b1;
    if (trace) $display("%0.3f ns: rst_dem_n released, dec_ready %0d", $realtime, dec_ready);
  endtask

  task automatic power_up();
    model.restart_ingress();
    clear_top();
    rst_core_n = 1'b0;
    rst_dem_n  = 1'b0;
    repeat (8) @(posedge clk_core);
    rst_dem_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #(period_ns * 0.1);
    rst_core_n     = 1'b1;
    init_remaining = init_cycles;
    wait_cycles(4);
  endtask

  // Both domains are reset together and the bench returns to its power-up
  // state, so that a second test can follow in the same run.
  task automatic restart();
    @(posedge clk_core);
    drive_delay();
    rst_core_n   = 1'b0;
    rst_dem_n    = 1'b0;
    pg_req_ready = 1'b0;
    pg_rsp_valid = 1'b0;
    pb_wr_ready  = 1'b0;
    pb_rd_ready  = 1'b0;
    pb_rsp_valid = 1'b0;
    forget_core_state();
    default_settings();
    ingress.delete();
    words_accepted         = 0;
    words_discarded        = 0;
    words_decoded          = 0;
    aborts_seen            = 0;
    opens_seen             = 0;
    lookups_seen           = 0;
    last_open_process      = -1;
    last_open_page         = -1;
    last_open_start        = -1;
    lookahead_pages        = 0;
    lookahead_missed       = 0;
    read_ahead_pages       = 0;
    read_ahead_missed      = 0;
    late_opens             = 0;
    spills_done            = 0;
    window_words           = 0;
    measuring              = 1'b0;
    ready_drops            = 0;
    watch_ready            = 1'b0;
    core_flush             = 1'b0;
    words_after_core_reset = 0;
    log_requests           = 1'b0;
    short_judged           = 0;
    closes_ahead           = 0;
    closes_lifted          = 0;
    longest_close_wait     = 0;
    judge_close_delay      = 1'b0;
    requests_log.delete();
    repeat (8) @(posedge clk_core);
    rst_dem_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #(period_ns * 0.1);
    rst_core_n     = 1'b1;
    init_remaining = init_cycles;
    wait_cycles(4);
  endtask

  // ==========================================================================
  // End of run checks
  // ==========================================================================

  // Every stored page must match the reference in count, bank and the lines
  // that hold stored words.
  function automatic void check_store();
    int stored;
    stored = 0;
    for (int page = 0; page < PAGES; page++) begin
      int index;
      index = page_index(LANE_ID, page / 4, page % 4);
      if (page_state[page] == STATE_OPEN) begin
        fail($sformatf("process %0d page %0d still open at the end", page / 4, page % 4));
      end
      if (page_transmission[page] >= 0) begin
        fail($sformatf("process %0d page %0d belongs to a transmission neither closed nor lost", page / 4,
                       page % 4));
      end
      if (reference.holds_data(index) != (page_state[page] != STATE_FREE)) begin
        fail($sformatf("process %0d page %0d holds data %0d, expected %0d", page / 4, page % 4,
                       page_state[page] != STATE_FREE, reference.holds_data(index)));
        continue;
      end
      if (!reference.holds_data(index)) continue;
      stored++;
      if (page_words[page] != reference.stored_words(index)) begin
        fail($sformatf("process %0d page %0d stores %0d words, expected %0d", page / 4, page % 4, page_words[page],
                       reference.stored_words(index)));
      end
      if (page_bank[page] != reference.page_bank(index)) begin
        fail($sformatf("process %0d page %0d in bank %0d, expected %0d", page / 4, page % 4, page_bank[page],
                       reference.page_bank(index)));
      end
      for (int word = 0; word < reference.stored_words(index) && word < page_words[page]; word++) begin
        logic [127:0] line;
        line = (page_state[page] == STATE_INDDR) ? page_saved[page][word / WORDS_PER_LINE]
                                                 : buffer[page_frame[page]*LINES_PER_PAGE + word / WORDS_PER_LINE];
        if (line_word(line, word) != reference.stored_indices(index, word)) begin
          fail($sformatf("process %0d page %0d word %0d stores indices %04h, expected %04h", page / 4, page % 4, word,
                         line_word(line, word), reference.stored_indices(index, word)));
          break;
        end
      end
    end
    if (free_frames.size() + stored - spilled_pages() != FRAMES) begin
      fail($sformatf("%0d frames free with %0d pages stored on chip", free_frames.size(), stored - spilled_pages()));
    end
  endfunction

  function automatic int spilled_pages();
    int count;
    count = 0;
    for (int page = 0; page < PAGES; page++) begin
      count += (page_state[page] == STATE_INDDR);
    end
    return count;
  endfunction

  task automatic check_counters(int discarded_expected = -1);
    expect_register(REG_WORDS_IN, words_accepted, "WORDS_IN");
    expect_register(REG_WORDS_OUT, words_decoded, "WORDS_OUT");
    expect_register(REG_PAGES_OPENED, opens_seen, "PAGES_OPENED");
    expect_register(REG_WORDS_DISCARDED, (discarded_expected < 0) ? words_discarded : discarded_expected,
                    "WORDS_DISCARDED");
    expect_register(REG_ABORTS, aborts_seen, "ABORTS");
  endtask

  task automatic check_run();
    wait_idle();
    expected_words.delete();

    // A LOST that no abort word or later word handed to the reference model
    // is handed over here, since every admitted word has been decoded.
    foreach (pending_lost[i]) begin
      reference.lose_page(page_index(LANE_ID, pending_lost[i] / 4, pending_lost[i] % 4));
    end
    pending_lost.delete();
    if (dem_reset_pending) begin
      settle_dem_reset();
    end
    check_store();
    if (expected_opens.size() > 0 && expected_opens[$].epoch == epoch) begin
      fail($sformatf("%0d page opens never requested", expected_opens.size()));
    end
    if (expected_closes.size() > 0 && expected_closes[$].epoch == epoch) begin
      fail($sformatf("%0d page closes never requested", expected_closes.size()));
    end
    $display("run %s: %0d words in, %0d decoded, %0d discarded, %0d opens, %0d lookups, %0d late, %0d spills, %0d aborts",
             test_name, words_accepted, words_decoded, words_discarded, opens_seen, lookups_seen, late_opens,
             spills_done, aborts_seen);
    $display("retransmission pages opened without a lookup: %0d of %0d", lookahead_missed, lookahead_pages);
    $display("looked-up pages opened before their first line was read: %0d of %0d", read_ahead_missed,
             read_ahead_pages);
  endtask

  task automatic end_run();
    check_run();
    if (errors == 0) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
    finish_fail();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Peak ingress with combining. The rate is taken between the first and the
  // last decoder word, so the pipeline's fill and drain latency stays out of it.
  task automatic run_workload();
    real gsps;
    wait (init_remaining == 0);
    lookahead_required = 1'b1;
    start_lane(0, 1);
    for (int process_id = 0; process_id < 6; process_id++) begin
      send_transmission(process_id, 1'b0, (process_id % 2) ? 1024 : 900 + 13 * process_id);
    end
    for (int process_id = 0; process_id < 6; process_id++) begin
      send_transmission(process_id, 1'b1, (process_id % 3) ? 1024 : 1000 - 7 * process_id);
    end
    for (int process_id = 0; process_id < 6; process_id++) begin
      send_transmission(process_id, 1'b1, 1024);
    end
    measuring = 1'b1;
    wait (words_accepted > 16);
    watch_ready = 1'b1;
    wait (ingress.size() == 0);
    watch_ready = 1'b0;
    wait_idle();
    measuring = 1'b0;
    gsps = 8.0 * (window_words - 1) / (last_decode_ns - first_decode_ns);
    $display("steady window %0.1f ns, %0d decoder words, llr_ready low in %0d clk_dem cycles",
             last_decode_ns - first_decode_ns, window_words, ready_drops);
    $display("FIGURE llr_gsps %0.4f", gsps);
    if (gsps < 7.86) begin
      fail($sformatf("llr_gsps %0.4f below 7.86", gsps));
    end
    if (ready_drops > 0) begin
      fail($sformatf("llr_ready fell in %0d clk_dem cycles at the ingress peak", ready_drops));
    end
    check_counters();
  endtask

  // Longer, shorter and partial-line retransmissions, and first
  // transmissions that end mid-page.
  task automatic run_lengths();
    int lengths [] = '{700, 1024, 300, 517, 1, 9, 255, 256, 257, 777, 1023, 130, 1024, 64, 100, 333};
    llr_valid_percent = 90;
    dec_ready_percent = 90;
    start_lane(0, 2);
    send_transmission(0, 1'b0, lengths[0]);
    for (int n = 1; n < lengths.size(); n++) begin
      send_transmission(0, (n % 5) != 0, lengths[n]);
    end
    send_transmission(1, 1'b0, 1024);
    send_transmission(1, 1'b1, 263);
    send_transmission(1, 1'b0, 519);
    send_transmission(1, 1'b1, 1024);
    send_transmission(2, 1'b1, 600);
    send_transmission(2, 1'b1, 7);
    send_transmission(2, 1'b1, 780);
    wait_idle();
    check_counters();
  endtask

  // One-page transmissions: the look-ahead must not allocate, so the free
  // frames come back to the start.
  task automatic run_one_page();
    start_lane(0, 1);
    for (int process_id = 0; process_id < 16; process_id++) begin
      send_transmission(process_id, 1'b0, between(1, 256));
    end
    for (int process_id = 0; process_id < 16; process_id++) begin
      send_transmission(process_id, 1'b1, between(1, 256));
    end
    wait_idle();
    if (free_frames.size() != FRAMES - 16) begin
      fail($sformatf("%0d frames free after 16 one-page processes", free_frames.size()));
    end
    for (int process_id = 0; process_id < 16; process_id += 2) begin
      send_transmission(process_id, 1'b1, 256);
    end
    send_transmission(3, 1'b1, 300);
    send_transmission(3, 1'b1, 200);
    wait_idle();
    check_open_ahead();
    check_counters();
  endtask

  // A retransmission behind a first transmission of another process. The
  // decoder holds the lane while the last two or three words of the first one
  // wait at the head, and the retransmission's OPEN must still go out.
  task automatic check_open_ahead();
    int hold_at;
    int opens_before;
    send_transmission(9, 1'b0, 100);
    wait_idle();
    hold_at = words_decoded + 300 - EGRESS_WORDS - 3;
    send_transmission(10, 1'b0, 300);
    send_transmission(9, 1'b1, 100);
    wait (words_decoded >= hold_at);
    dec_ready_percent = 0;
    opens_before      = opens_seen;
    wait_cycles(80);
    if (opens_seen != opens_before + 1 || last_open_process != 9 || last_open_page != 0) begin
      fail($sformatf("%0d OPEN requests while the decoder held the lane, expected the one of process 9 page 0",
                     opens_seen - opens_before));
    end
    dec_ready_percent = 100;
    wait_idle();
  endtask

  task automatic run_stalls();
    pg_ready_percent    = 60;
    pg_extra_percent    = 40;
    pg_extra_max        = 30;
    pb_wr_ready_percent = 70;
    pb_rd_ready_percent = 70;
    pb_extra_percent    = 30;
    pb_extra_max        = 12;
    dec_ready_percent   = 70;
    spill_percent       = 30;
    late_min            = 20;
    late_max            = 150;
    start_lane(0, 1);
    for (int round = 0; round < 3; round++) begin
      for (int process_id = 0; process_id < 4; process_id++) begin
        send_transmission(process_id, round > 0, between(200, 1024));
      end
      wait_idle();

      // bank switch while idle, and a new codebook for the bank not in use
      cfg_write_register(REG_CTRL, {27'd0, !active_bank, 4'h1});
      if (!bank_in_use(!active_bank)) begin
        program_bank(!active_bank, 2);
      end
    end
    for (int process_id = 4; process_id < 8; process_id++) begin
      send_transmission(process_id, 1'b0, 1024);
      send_transmission(process_id, 1'b1, 1024);
    end
    wait_idle();

    // Slow page answers and a slow write port, so that the first line of a
    // page waits for its frame behind the last line of the page before.
    pg_latency          = 40;
    pg_extra_percent    = 0;
    pb_wr_ready_percent = 15;
    spill_percent       = 0;
    send_transmission(8, 1'b0, 700);
    wait_idle();
    pg_latency          = 5;
    pb_wr_ready_percent = 70;
    begin
      logic [31:0] stalls;
      cfg_read_register(REG_STALL_CYCLES, stalls);
      $display("STALL_CYCLES %0d over %0d cycles", stalls, cycle);
      if (stalls == 0 || stalls > cycle) begin
        fail($sformatf("STALL_CYCLES %0d after a run with page port stalls", stalls));
      end
    end
    check_counters();
  endtask

  // rst_dem_n alone mid-page, with llr_valid high through it, then the
  // resend at once.
  task automatic run_reset_dem();
    logic [31:0] status;
    start_lane(0, 1);
    send_transmission(0, 1'b0, 1024);
    send_transmission(1, 1'b0, 800);
    wait_idle();

    // cut a retransmission in page 1
    send_transmission(0, 1'b1, 1024);
    wait (words_accepted > 1024 + 800 + 300);
    pulse_dem_reset(5.3, 1'b1, 0, 1'b1, 1024);
    cfg_read_register(REG_STATUS, status);
    wait_idle();
    if (aborts_seen != 1) begin
      fail($sformatf("%0d abort words after one clk_dem reset in a transmission", aborts_seen));
    end

    // cut a first transmission in page 0; the demapper goes on with the tail
    send_transmission(2, 1'b0, 700);
    wait (words_accepted > 1024 + 800 + 300 + 1024 + 100);
    pulse_dem_reset(12.0);
    cfg_read_register(REG_STATUS, status);
    wait_cycles(20);
    cfg_read_register(REG_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS %08h, DISCARDING should be set after a clk_dem reset", status));
    end
    send_transmission(2, 1'b1, 700);
    wait_idle();

    // reset between transmissions and while discarding
    send_transmission(1, 1'b1, 800);
    wait_idle();
    pulse_dem_reset(3.0);
    send_part(3, 1'b0, 40, 30);
    pulse_dem_reset(2.0);
    send_part(3, 1'b0, 80, 20);
    send_transmission(3, 1'b0, 256);
    send_transmission(1, 1'b1, 1024);
    wait_idle();
    cfg_read_register(REG_STATUS, status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("STATUS %08h after the resend", status));
    end
    expect_register(REG_ABORTS, aborts_seen, "ABORTS");
    expect_register(REG_PAGES_OPENED, opens_seen, "PAGES_OPENED");
    expect_register(REG_WORDS_OUT, words_decoded, "WORDS_OUT");
    expect_register(REG_WORDS_DISCARDED, words_discarded, "WORDS_DISCARDED");

    // a short reset while the decoder holds dec_ready low
    send_transmission(4, 1'b0, 900);
    wait (words_decoded > 1024 + 800 + 300 + 1024 + 100 + 700 + 800 + 256 + 1024 + 500);
    dec_ready_percent = 0;
    wait_cycles(8);
    pulse_dem_reset(3.0, 1'b1);
    wait_cycles(40);
    dec_ready_percent = 100;
    send_transmission(4, 1'b1, 900);
    wait_idle();
    if (aborts_seen != 3) begin
      fail($sformatf("%0d abort words after three clk_dem resets in a transmission", aborts_seen));
    end
    expect_register(REG_ABORTS, aborts_seen, "ABORTS");

    // reset while a new block waits between two pages, so the abort word has
    // no open page to go into and the last CLOSE has last = 0. The block
    // replaces a four-page one, whose pages 1 to 3 a longer retransmission
    // must not combine with.
    send_transmission(5, 1'b0, 1024);
    wait_idle();
    send_part(5, 1'b0, 0, WORDS_PER_PAGE);
    wait_idle();
    pulse_dem_reset(3.0);
    wait_idle();
    if (aborts_seen != 4) begin
      fail($sformatf("%0d abort words after a clk_dem reset between two pages", aborts_seen - 3));
    end
    expect_register(REG_ABORTS, aborts_seen, "ABORTS");
    send_transmission(5, 1'b1, 1024);
    wait_idle();
  endtask

  // rst_dem_n while no transmission is active, with the first page of the
  // next retransmission already opened. Only that page's LOST may follow,
  // with no abort word and no CLOSE. In the first eight steps a short first
  // transmission is in front, and the decoder holds it until the page has
  // been opened ahead of it. In the last four the page is opened at the head.
  // Line reads are held off, so the retransmission's first word cannot be
  // admitted, and the reset comes before or after the OPEN is answered.
  task automatic run_reset_dem_idle();
    int delays [12] = '{0, 3, 6, 9, 20, 28, 38, 50, 0, 8, 30, 45};
    int before_answer;
    int after_answer;
    start_lane(0, 1);
    for (int process_id = 0; process_id < 8; process_id++) begin
      send_transmission(process_id, 1'b0, between(300, 1024));
    end
    wait_idle();
    before_answer = 0;
    after_answer  = 0;

    foreach (delays[step]) begin
      bit     in_front;
      int     next_process;
      int     front_process;
      int     front_words;
      int     page;
      int     decoded;
      int     opened;
      int     lost;
      bit     answered;
      string  after;
      longint started;
      in_front      = step < 8;
      next_process  = step % 8;
      front_process = 8 + step % 8;
      front_words   = between(6, 14);
      page          = page_of(next_process, 0);
      decoded       = words_decoded;
      started       = cycle;

      // the retransmission's page 0 opened, its first word held
      pg_latency          = 24;
      pb_rd_ready_percent = 0;
      if (in_front) begin
        dec_ready_percent = 0;
        send_transmission(front_process, 1'b0, front_words);
      end
      send_transmission(next_process, 1'b1, 400);
      while (open_taken_at[page] <= started) begin
        @(posedge clk_core);
        if (cycle - started > 2000) begin
          fail($sformatf("OPEN of process %0d page 0 not seen within 2000 cycles", next_process));
          finish_fail();
        end
      end
      if (in_front) begin
        if (words_decoded != decoded) begin
          fail($sformatf("process %0d page 0 opened after %0d words of process %0d were decoded, not ahead",
                         next_process, words_decoded - decoded, front_process));
        end
        dec_ready_percent = 100;
        started = cycle;
        while (words_decoded < decoded + front_words) begin
          @(posedge clk_core);
          if (cycle - started > 2000) begin
            fail($sformatf("last word of process %0d not decoded within 2000 cycles", front_process));
            finish_fail();
          end
        end
        if (model.in_progress) begin
          fail($sformatf("process %0d still in progress after its last word", front_process));
        end
      end
      wait_cycles(delays[step]);
      if (words_decoded != decoded + (in_front ? front_words : 0)) begin
        fail($sformatf("a word of process %0d was decoded before the reset", next_process));
      end
      answered = open_answered_at[page] >= open_taken_at[page];
      before_answer += !answered;
      after_answer  += answered;
      after = "the OPEN";
      if (in_front) begin
        after = $sformatf("the last word of %0d-word process %0d", front_words, front_process);
      end
      $display("reset %0d: %0d cycles after %s, OPEN of process %0d page 0 answered %0d", step, delays[step],
               after, next_process, answered);

      // two clk_dem cycles, then the demapper starts the retransmission again
      requests_log.delete();
      log_requests = 1'b1;
      pulse_dem_reset(2 * DEM_PERIOD_NS, 1'b1, next_process, 1'b1, 400);
      pb_rd_ready_percent = 100;
      pg_latency          = 5;
      wait_idle();
      log_requests = 1'b0;

      opened = 0;
      lost   = 0;
      foreach (requests_log[i]) begin
        page_request_t request;
        request = requests_log[i];
        if (page_of(request.process_id, request.page) == page && request.op == PG_OPEN) begin
          opened++;
        end else if (request.op == PG_LOST) begin
          lost++;
          if (page_of(request.process_id, request.page) != page || opened > 0) begin
            fail($sformatf("LOST of process %0d page %0d after reset %0d, expected one of process %0d page 0 before its next OPEN",
                           request.process_id, request.page, step, next_process));
          end
        end else if (page_of(request.process_id, request.page) == page && request.op == PG_CLOSE && opened == 0) begin
          fail($sformatf("CLOSE of process %0d page 0 with %0d words after reset %0d, which cut no transmission",
                         next_process, request.words, step));
        end
      end
      if (lost != 1) begin
        fail($sformatf("%0d LOST requests after reset %0d, expected the one of process %0d page 0", lost, step,
                       next_process));
      end
      if (opened == 0) begin
        fail($sformatf("process %0d was not opened again after reset %0d", next_process, step));
      end
    end

    if (before_answer == 0 || after_answer == 0) begin
      fail($sformatf("%0d resets before the OPEN's answer and %0d after it, both are needed", before_answer,
                     after_answer));
    end
    // Words flushed by the resets never left the head queue, so WORDS_IN
    // counts only the admitted and discarded ones.
    expect_register(REG_ABORTS, 32'h0, "ABORTS");
    expect_register(REG_WORDS_IN, words_decoded - aborts_seen + words_discarded, "WORDS_IN");
    expect_register(REG_WORDS_OUT, words_decoded, "WORDS_OUT");
    expect_register(REG_PAGES_OPENED, opens_seen, "PAGES_OPENED");
    expect_register(REG_WORDS_DISCARDED, words_discarded, "WORDS_DISCARDED");
  endtask

  // rst_core_n alone while page 1 of a first transmission arrives. The
  // demapper goes on, and the tail must be discarded and counted.
  task automatic run_reset_core();
    logic [31:0] status;
    start_lane(0, 1);
    send_transmission(0, 1'b0, 1024);
    send_transmission(1, 1'b0, 900);
    wait (words_accepted > 1024 + 400);
    pulse_core_reset(6);
    core_flush = 1'b1;

    // first cycle after the reset: a register write
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 6'(REG_BANK0);
    cfg_wdata = 32'h0000_1234;
    @(posedge clk_core);
    model.set_codeword(0, 0, 16'h1234);
    drive_delay();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    expect_register(REG_BANK0, 32'h0000_1234, "bank 0 codeword 0 after reset");
    expect_register(REG_CTRL, 32'h0, "CTRL after reset");
    expect_register(REG_WORDS_IN, 32'h0, "WORDS_IN after reset");
    expect_register(REG_WORDS_OUT, 32'h0, "WORDS_OUT after reset");
    cfg_read_register(REG_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS %08h, DISCARDING should be set after a clk_core reset", status));
    end

    // the demapper continues with what it had; the lane discards to page 0 word 0
    words_accepted  = 0;
    words_discarded = 0;
    words_decoded   = 0;
    opens_seen      = 0;
    aborts_seen     = 0;
    wait_cycles(init_cycles);
    core_flush = 1'b0;
    start_lane(0, 1);
    send_transmission(1, 1'b1, 900);
    send_transmission(0, 1'b1, 1024);
    wait_idle();
    if (words_discarded == 0) begin
      fail("no word was discarded after the clk_core reset");
    end
    check_counters();

    // reset in the middle of a retransmission with dec_ held off
    dec_ready_percent = 30;
    send_transmission(0, 1'b1, 1024);
    wait (words_decoded > 300);
    pulse_core_reset(3);
    dec_ready_percent = 100;
    words_accepted  = 0;
    words_discarded = 0;
    words_decoded   = 0;
    opens_seen      = 0;
    wait_cycles(init_cycles / 2);
    core_flush = 1'b0;
    start_lane(2, 1);
    send_transmission(0, 1'b1, 1024);
    wait_idle();
    check_counters();
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] held;

    // reset values
    expect_register(REG_CTRL, 32'h0, "CTRL");
    for (int address = REG_WORDS_IN; address <= REG_STALL_CYCLES; address++) begin
      expect_register(address, 32'h0, $sformatf("counter %02h", address));
    end
    for (int address = REG_BANK0; address < REG_BANK1 + 16; address++) begin
      expect_register(address, 32'h0, $sformatf("codeword %02h", address));
    end
    cfg_read_register(REG_STATUS, data);
    if (data != 32'h2) begin
      fail($sformatf("STATUS %08h after power-up, expected DISCARDING only", data));
    end

    // read and write masks
    cfg_write_register(REG_CTRL, 32'hffff_ffee);
    expect_register(REG_CTRL, 32'h0000_0000, "CTRL with ENABLE and ACTIVE_BANK clear");
    cfg_write_register(REG_CTRL, 32'hffff_ffff);
    expect_register(REG_CTRL, 32'h0000_0011, "CTRL");
    cfg_write_register(REG_CTRL, 32'h0000_0000);
    for (int address = 0; address < 64; address++) begin
      if (address == REG_CTRL || address >= REG_BANK0) continue;
      cfg_write_register(address, 32'hffff_ffff);
    end
    for (int address = 0; address < 64; address++) begin
      if (address == REG_CTRL || address == REG_STATUS || address >= REG_BANK0) continue;
      expect_register(address, 32'h0, $sformatf("address %02h after a write", address));
    end
    for (int address = REG_BANK0; address < REG_BANK1 + 16; address++) begin
      cfg_write_register(address, {16'hdead, 16'(address * 16'h0407 + 16'h9a1)});
    end
    for (int address = REG_BANK0; address < REG_BANK1 + 16; address++) begin
      expect_register(address, {16'h0, 16'(address * 16'h0407 + 16'h9a1)}, $sformatf("codeword %02h", address));
    end

    // traffic, starting with words that must be discarded
    start_lane(1, 2);
    send_part(5, 1'b0, 300, 5);
    send_transmission(5, 1'b0, 1000);
    wait (words_accepted > 400);

    // read data holds until the next access, while the counter moves on
    cfg_read_register(REG_WORDS_IN, held);
    repeat (12) begin
      @(posedge clk_core);
      if (cfg_rdata !== held) begin
        fail($sformatf("cfg_rdata changed from %08h to %08h without an access", held, cfg_rdata));
        break;
      end
    end

    // disable pauses the ingress and the transmission goes on after it
    cfg_write_register(REG_CTRL, 32'h0);
    wait_cycles(200);
    if (ingress.size() == 0) begin
      fail("ingress ran dry before the disable could be checked");
    end
    cfg_write_register(REG_CTRL, 32'h1);
    send_transmission(5, 1'b1, 1000);
    send_transmission(6, 1'b1, 77);
    wait_idle();
    check_counters(5);
    cfg_read_register(REG_STALL_CYCLES, data);
    if (data > cycle) begin
      fail($sformatf("STALL_CYCLES %0d beyond the %0d cycles run", data, cycle));
    end
    cfg_read_register(REG_STATUS, data);
    if (data != 32'h0) begin
      fail($sformatf("STATUS %08h in traffic, expected 0", data));
    end
  endtask

  // The next word goes out at a clk_dem edge that lies in the given 24th of
  // the clk_core period, so that a sweep puts the end of a page at every
  // point of the pattern in which the ingress FIFO's words reach clk_core.
  task automatic align_dem_phase(int step);
    real phase;
    do begin
      @(posedge clk_dem);
      phase = ($realtime - period_ns / 2.0) / period_ns;
      phase = phase - $floor(phase);
    end while (int'($floor(phase * 24.0)) != step);
    #(DEM_PERIOD_NS / 4.0);
  endtask

  // Short last pages at the ingress peak, each followed at once by a first
  // transmission or a retransmission of another process, while the CLOSE of
  // the 40-word page ahead waits, then the same pages with nothing behind
  // them. A last page of exactly 32 words lifts the hold at its last word.
  task automatic run_close_hold();
    int lengths [] = '{20, 31, 0, 1, 32};
    pg_one_at_a_time = 1'b0;
    start_lane(0, 1);
    lengths[2] = between(14, 30);

    // stored pages for the retransmissions
    for (int stored = 12; stored < 16; stored++) begin
      send_transmission(stored, 1'b0, 40);
    end
    send_transmission(1, 1'b0, 32);
    wait_idle();

    // followed at once, over 24 clk_dem phases
    for (int step = 0; step < 24; step++) begin
      foreach (lengths[n]) begin
        for (int follower = 0; follower < 2; follower++) begin
          align_dem_phase(step);
          send_transmission(0, 1'b0, 40);
          if (lengths[n] == 1) begin
            send_transmission(1, 1'b0, 20);
            send_transmission(2, 1'b0, 1);
          end else begin
            send_transmission(1, 1'b0, lengths[n]);
          end
          if (follower == 1) begin
            send_transmission(12 + (step + n) % 4, 1'b1, 40);
          end else begin
            send_transmission(3, 1'b0, 40);
          end
          wait_idle();
        end
      end

      // a short retransmission
      align_dem_phase(step);
      send_transmission(0, 1'b0, 40);
      send_transmission(1, 1'b1, lengths[step % 3]);
      send_transmission(3, 1'b0, 40);
      wait_idle();
    end

    // nothing behind
    judge_close_delay = 1'b1;
    foreach (lengths[n]) begin
      tail_decoded_at = -1;
      send_transmission(0, 1'b0, 256 + lengths[n]);
      wait_idle();
      tail_decoded_at = -1;
      send_transmission(0, 1'b0, 40);
      send_transmission(1, 1'b0, lengths[n]);
      wait_idle();
    end
    judge_close_delay = 1'b0;

    $display("short last pages followed at once: %0d judged, %0d CLOSEs ahead of the next OPEN", short_judged,
             closes_ahead);
    $display("32-word last pages followed at once: %0d CLOSEs ahead of the next OPEN", closes_lifted);
    $display("longest CLOSE wait after the last line write and the last decoder word: %0d cycles",
             longest_close_wait);
    if (short_judged < 24 * 11) begin
      fail($sformatf("%0d short last pages judged, expected %0d", short_judged, 24 * 11));
    end
    if (closes_lifted == 0) begin
      fail("no CLOSE went ahead of the next OPEN after a 32-word last page");
    end
    check_counters();
  endtask

  // Random traffic, stalls, spills, bank switches and resets.
  task automatic run_random();
    pg_one_at_a_time    = chance(50);
    pg_ready_percent    = between(50, 100);
    pg_extra_percent    = between(0, 50);
    pg_extra_max        = between(0, 40);
    pb_wr_ready_percent = between(50, 100);
    pb_rd_ready_percent = between(50, 100);
    pb_extra_percent    = between(0, 40);
    pb_extra_max        = between(0, 10);
    dec_ready_percent   = between(40, 100);
    llr_valid_percent   = between(60, 100);
    spill_percent       = between(0, 40);
    reuse_percent       = between(0, 100);
    start_lane(below(3), below(3));
    for (int step = 0; step < 100; step++) begin
      int process_id;
      process_id = below(8);
      if (below(40) == 0) begin
        pulse_core_reset(between(2, 10));
        wait_cycles(between(1, init_cycles + 20));
        core_flush = 1'b0;
        start_lane(below(3), below(3));
        continue;
      end
      case (below(12))
        0: begin
          wait_idle();
          cfg_write_register(REG_CTRL, {27'd0, !active_bank, 4'h1});
          if (!bank_in_use(!active_bank)) begin
            program_bank(!active_bank, below(3));
          end
        end
        1: begin
          int length;
          int threshold;
          length    = between(1, 1024);
          threshold = below(length);
          send_transmission(process_id, 1'b1, length);
          wait (ingress.size() <= threshold);
          pulse_dem_reset(between(1, 20) * 1.0, chance(50));
        end
        2, 3, 4: begin
          send_transmission(process_id, 1'b0, between(1, 1024));
        end
        default: begin
          send_transmission(process_id, 1'b1, between(1, 1024));
        end
      endcase
    end
    wait_idle();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":       run_workload();
      "lengths":        run_lengths();
      "one_page":       run_one_page();
      "stalls":         run_stalls();
      "reset_dem":      run_reset_dem();
      "reset_dem_idle": run_reset_dem_idle();
      "reset_core":     run_reset_core();
      "regs":           run_regs();
      "random":         run_random();
      "close_hold":     run_close_hold();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_fail();
      end
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    default_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 32'h1;
    reference = new();
    model     = new(LANE_ID, reference);
    $display("run %s seed %0d, clk_core %0.6f ns, clk_dem %0.6f ns", test_name, seed, period_ns, DEM_PERIOD_NS);

    power_up();
    run_test();

    // further tests in the same run, each from a reset of both domains
    if ($value$plusargs("then=%s", then_name)) begin
      string names [$];
      int    from;
      from = 0;
      for (int index = 0; index <= then_name.len(); index++) begin
        if (index == then_name.len() || then_name[index] == ",") begin
          names.push_back(then_name.substr(from, index - 1));
          from = index + 1;
        end
      end
      foreach (names[n]) begin
        check_run();
        restart();
        test_name = names[n];
        $display("then run %s", test_name);
        run_test();
      end
    end
    end_run();
  end

endmodule
