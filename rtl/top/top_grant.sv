// ============================================================================
// top_grant.sv : grant queue, page expansion and time base
// ============================================================================
module top_grant
  import harq_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       init_busy,
  output logic [31:0]                time_now,

  // grant port
  input  logic                       grant_valid,
  output logic                       grant_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                grant_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // one descriptor operation per granted page
  output logic                       op_valid,
  input  logic                       op_ready,
  output logic [DESC_INDEX_BITS-1:0] op_index,
  output logic                       op_release,
  output logic [31:0]                op_deadline
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [31:0] deadline;
    logic [2:0]  lane;
    logic [3:0]  process;
    logic        release_kind;
    logic [1:0]  last_page;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant decode
  // ---------------------------------------------------------------------------
  logic [1:0] kind;
  logic [2:0] pages;
  logic       useful;
  entry_t     incoming;

  assign kind  = grant_data[24:23];
  assign pages = grant_data[22:20];

  // kinds 2 and 3 and a zero page count are accepted and dropped
  assign useful = (kind == GRANT_PREFETCH || kind == GRANT_RELEASE) && pages != 3'd0;

  always_comb begin
    incoming.deadline     = grant_data[63:32];
    incoming.lane         = grant_data[31:29];
    incoming.process      = grant_data[28:25];
    incoming.release_kind = kind == GRANT_RELEASE;
    incoming.last_page    = (pages > 3'd4) ? 2'd3 : 2'(pages - 3'd1);
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  entry_t [DEPTH-1:0] queue;
  logic   [1:0]       head;
  logic   [1:0]       tail;
  logic   [2:0]       count;
  logic   [2:0]       count_next;
  logic   [1:0]       page;
  logic               ready_q;
  logic               push;
  logic               pop;

  assign grant_ready = ready_q & rst_n;
  assign push        = grant_valid && grant_ready && useful;
  assign pop         = op_valid && op_ready && page == queue[head].last_page;
  assign count_next  = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue   <= '0;
      head    <= '0;
      tail    <= '0;
      count   <= '0;
      page    <= '0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        queue[tail] <= incoming;
        tail        <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
        page <= '0;
      end else if (op_valid && op_ready) begin
        page <= page + 2'd1;
      end
      count   <= count_next;
      ready_q <= !init_busy && count_next < 3'(DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Page operations
  // ---------------------------------------------------------------------------
  assign op_valid    = count != '0;
  assign op_index    = {queue[head].lane, queue[head].process, page};
  assign op_release  = queue[head].release_kind;
  assign op_deadline = queue[head].deadline;

endmodule
