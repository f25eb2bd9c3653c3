// ============================================================================
// harq_ref_pkg.sv : reference model of compression, combining and pages
// ============================================================================
package harq_ref_pkg;

  import harq_pkg::*;

  typedef logic [CODEWORD_WIDTH-1:0] codeword_t;
  typedef codeword_t                 codebook_t [CODEWORDS];
  typedef logic [LINE_WIDTH-1:0]     line_t;
  typedef logic [15:0]               word_indices_t;
  typedef logic [63:0]               word_llrs_t;

  // ==========================================================================
  // Word formats
  // ==========================================================================

  function automatic logic [79:0] make_llr_word(bit last, bit combine, int process_id, int page, int word,
                                                word_llrs_t llrs);
    return {last, combine, 4'(process_id), 2'(page), 8'(word), llrs};
  endfunction

  function automatic logic [71:0] make_dec_word(bit last, bit abort, int process_id, int page, word_llrs_t sums);
    return {last, abort, 4'(process_id), 2'(page), sums};
  endfunction

  function automatic bit llr_last(logic [79:0] data);
    return data[79];
  endfunction

  function automatic bit llr_combine(logic [79:0] data);
    return data[78];
  endfunction

  function automatic int llr_process(logic [79:0] data);
    return int'(data[77:74]);
  endfunction

  function automatic int llr_page(logic [79:0] data);
    return int'(data[73:72]);
  endfunction

  function automatic int llr_word(logic [79:0] data);
    return int'(data[71:64]);
  endfunction

  function automatic int page_index(int lane, int process_id, int page);
    return (lane << 6) | (process_id << 2) | page;
  endfunction

  // ==========================================================================
  // Quantizer, decompressor and combiner
  // ==========================================================================

  function automatic int distance(logic signed [7:0] a, logic signed [7:0] b, codeword_t codeword);
    logic signed [7:0] x;
    logic signed [7:0] y;
    int                dx;
    int                dy;
    x  = codeword[7:0];
    y  = codeword[15:8];
    dx = int'(a) - int'(x);
    dy = int'(b) - int'(y);
    if (dx < 0) dx = -dx;
    if (dy < 0) dy = -dy;
    return dx + dy;
  endfunction

  // Strict compare keeps the lowest index on a tie.
  function automatic logic [3:0] quantize_pair(logic [7:0] a, logic [7:0] b, codebook_t book);
    int best;
    int best_distance;
    best          = 0;
    best_distance = distance(a, b, book[0]);
    for (int k = 1; k < CODEWORDS; k++) begin
      int d;
      d = distance(a, b, book[k]);
      if (d < best_distance) begin
        best          = k;
        best_distance = d;
      end
    end
    return 4'(best);
  endfunction

  function automatic word_indices_t quantize_word(word_llrs_t llrs, codebook_t book);
    word_indices_t indices;
    for (int p = 0; p < 4; p++) begin
      indices[4*p +: 4] = quantize_pair(llrs[16*p +: 8], llrs[16*p+8 +: 8], book);
    end
    return indices;
  endfunction

  function automatic codeword_t decompress_pair(logic [3:0] index, codebook_t book);
    return book[index];
  endfunction

  // Pair p of the word is (llr[2p], llr[2p+1]) = (x, y), which is the codeword's own bit order.
  function automatic word_llrs_t decompress_word(word_indices_t indices, codebook_t book);
    word_llrs_t llrs;
    for (int p = 0; p < 4; p++) begin
      llrs[16*p +: 16] = decompress_pair(indices[4*p +: 4], book);
    end
    return llrs;
  endfunction

  function automatic logic [7:0] saturate_add(logic [7:0] a, logic [7:0] b);
    int sum;
    sum = int'($signed(a)) + int'($signed(b));
    if (sum > 127) sum = 127;
    if (sum < -128) sum = -128;
    return 8'(sum);
  endfunction

  function automatic word_llrs_t combine_word(word_llrs_t llrs, word_llrs_t prior);
    word_llrs_t sums;
    for (int n = 0; n < WORD_LLRS; n++) begin
      sums[8*n +: 8] = saturate_add(llrs[8*n +: 8], prior[8*n +: 8]);
    end
    return sums;
  endfunction

  // ==========================================================================
  // Lines
  // ==========================================================================

  function automatic logic [3:0] line_index(line_t line, int i);
    return line[4*i +: 4];
  endfunction

  function automatic line_t set_line_index(line_t line, int i, logic [3:0] index);
    line[4*i +: 4] = index;
    return line;
  endfunction

  // Word w of a line holds pairs 4w..4w+3, so its indices are one 16-bit slice.
  function automatic word_indices_t line_word(line_t line, int word);
    return line[16*(word % WORDS_PER_LINE) +: 16];
  endfunction

  function automatic line_t set_line_word(line_t line, int word, word_indices_t indices);
    line[16*(word % WORDS_PER_LINE) +: 16] = indices;
    return line;
  endfunction

  function automatic line_t pack_line(word_indices_t words [WORDS_PER_LINE]);
    line_t line;
    for (int w = 0; w < WORDS_PER_LINE; w++) begin
      line[16*w +: 16] = words[w];
    end
    return line;
  endfunction

  function automatic void unpack_line(line_t line, output word_indices_t words [WORDS_PER_LINE]);
    for (int w = 0; w < WORDS_PER_LINE; w++) begin
      words[w] = line[16*w +: 16];
    end
  endfunction

  // ==========================================================================
  // Page store
  // ==========================================================================

  class harq_page_store;

    word_indices_t indices [DESCRIPTORS][WORDS_PER_PAGE];
    bit            holds   [DESCRIPTORS];
    int            words   [DESCRIPTORS];
    bit            bank    [DESCRIPTORS];

    function new();
      clear();
    endfunction

    // every page FREE, as after a clk_core reset of the top
    function void clear();
      for (int i = 0; i < DESCRIPTORS; i++) begin
        release_page(i);
      end
    endfunction

    function void release_page(int index);
      holds[index] = 0;
      words[index] = 0;
      bank[index]  = 0;
    endfunction

    function void lose_page(int index);
      release_page(index);
    endfunction

    // Grant of kind release: pages 0..pages-1, with 5..7 taken as 4.
    function void release_grant(int lane, int process_id, int pages);
      int count;
      count = (pages > 4) ? 4 : pages;
      for (int page = 0; page < count; page++) begin
        release_page(page_index(lane, process_id, page));
      end
    endfunction

    function bit holds_data(int index);
      return holds[index];
    endfunction

    function int stored_words(int index);
      return words[index];
    endfunction

    function bit page_bank(int index);
      return bank[index];
    endfunction

    function word_indices_t stored_indices(int index, int word);
      return indices[index][word];
    endfunction

    // Returns 1 for a combining open (HIT). A first transmission or a FREE page
    // starts empty and takes the active bank.
    function bit open_page(int index, bit combine, bit active_bank);
      if (combine && holds[index]) begin
        return 1;
      end
      holds[index] = 1;
      words[index] = 0;
      bank[index]  = active_bank;
      return 0;
    endfunction

    function word_llrs_t prior_word(int index, int word, codebook_t books [2]);
      if (!holds[index] || word >= words[index]) begin
        return '0;
      end
      return decompress_word(indices[index][word], books[bank[index]]);
    endfunction

    function void write_word(int index, int word, word_indices_t word_indices);
      indices[index][word] = word_indices;
    endfunction

    // A first transmission replaces the count and clears the process's pages
    // above its last page, so a later retransmission never meets an older block.
    function void close_page(int index, bit combine, int words_written, bit last);
      if (combine) begin
        words[index] = (words_written > words[index]) ? words_written : words[index];
      end else begin
        words[index] = words_written;
      end
      if (last && !combine) begin
        for (int page = (index & 3) + 1; page < 4; page++) begin
          release_page((index & ~3) | page);
        end
      end
    endfunction

    function line_t stored_line(int index, int line);
      line_t result;
      for (int w = 0; w < WORDS_PER_LINE; w++) begin
        result[16*w +: 16] = indices[index][line*WORDS_PER_LINE + w];
      end
      return result;
    endfunction

    function int stored_pages();
      int count;
      count = 0;
      for (int i = 0; i < DESCRIPTORS; i++) begin
        count += holds[i];
      end
      return count;
    endfunction

  endclass

  // ==========================================================================
  // Lane model
  // ==========================================================================

  // Words go in the order in which the lane decodes them. Timing is not
  // modelled, so the caller feeds a word when its decoder word is checked.
  class harq_lane_model;

    int              lane;
    harq_page_store  store;
    codebook_t       books [2];
    bit              active_bank;
    bit              discarding;

    bit              in_progress;
    bit              combine;
    int              process_id;
    int              page;
    int              page_words;
    int              opened [$];

    function new(int lane, harq_page_store store);
      this.lane   = lane;
      this.store  = store;
      active_bank = 0;
      discarding  = 1;
      in_progress = 0;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < CODEWORDS; k++) begin
          books[b][k] = '0;
        end
      end
    endfunction

    function void set_codeword(int bank, int index, codeword_t codeword);
      books[bank][index] = codeword;
    endfunction

    // Discard until page 0 word 0, from the moment either reset asserts.
    function void restart_ingress();
      discarding = 1;
    endfunction

    // Ingress filter: returns 0 for a word that the lane discards after a reset.
    function bit accept(logic [79:0] data);
      if (discarding) begin
        if (llr_page(data) != 0 || llr_word(data) != 0) begin
          return 0;
        end
        discarding = 0;
      end
      return 1;
    endfunction

    function int current_index();
      return page_index(lane, process_id, page);
    endfunction

    // Decode one accepted word and return the decoder word it must give.
    function logic [71:0] process_word(logic [79:0] data);
      int            index;
      word_llrs_t    llrs;
      word_llrs_t    sums;
      bit            last;

      // page boundary
      if (in_progress && (llr_process(data) != process_id || llr_page(data) != page)) begin
        store.close_page(current_index(), combine, page_words, 0);
        page_words = 0;
        if (llr_process(data) != process_id) begin
          in_progress = 0;
        end
      end
      if (!in_progress) begin
        in_progress = 1;
        opened.delete();
        combine    = llr_combine(data);
        process_id = llr_process(data);
        page       = -1;
        page_words = 0;
      end
      if (llr_page(data) != page) begin
        page       = llr_page(data);
        page_words = 0;
        void'(store.open_page(current_index(), llr_combine(data), active_bank));
        opened.push_back(current_index());
      end

      // combine and store
      index = current_index();
      llrs  = data[63:0];
      sums  = combine_word(llrs, store.prior_word(index, llr_word(data), books));
      store.write_word(index, llr_word(data), quantize_word(sums, books[store.page_bank(index)]));
      page_words = llr_word(data) + 1;

      last = llr_last(data);
      if (last) begin
        store.close_page(index, combine, page_words, 1);
        in_progress = 0;
      end
      return make_dec_word(last, 0, process_id, page, sums);
    endfunction

    // Expected decoder word of the next word without any change to the model.
    function logic [71:0] peek_word(logic [79:0] data);
      int         index;
      bit         same_page;
      word_llrs_t prior;
      index     = page_index(lane, llr_process(data), llr_page(data));
      same_page = in_progress && llr_process(data) == process_id && llr_page(data) == page;
      prior     = '0;
      if (same_page || (llr_combine(data) && store.holds_data(index))) begin
        prior = store.prior_word(index, llr_word(data), books);
      end
      return make_dec_word(llr_last(data), 0, llr_process(data), llr_page(data), combine_word(data[63:0], prior));
    endfunction

    // clk_dem reset: the lane ends the transmission with an abort word and
    // every page it opened is lost. A cut first transmission still ends the
    // older block, so the process's pages above it are emptied as at a
    // normal end. Returns 0 when none was in progress.
    function bit abort(output logic [71:0] dec_word);
      bit was_in_progress;
      was_in_progress = in_progress;
      dec_word        = make_dec_word(1, 1, process_id, (page < 0) ? 0 : page, '0);
      if (in_progress) begin
        if (!combine && page >= 0) begin
          store.close_page(current_index(), 0, page_words, 1);
        end
        foreach (opened[i]) begin
          store.lose_page(opened[i]);
        end
      end
      opened.delete();
      in_progress = 0;
      return was_in_progress;
    endfunction

    // clk_core reset: the lane forgets the transmission without a word on the
    // decoder port, and its codebooks return to zero. The top's descriptors
    // are cleared separately with store.clear().
    function void reset_core();
      opened.delete();
      in_progress = 0;
      active_bank = 0;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < CODEWORDS; k++) begin
          books[b][k] = '0;
        end
      end
    endfunction

  endclass

endpackage
