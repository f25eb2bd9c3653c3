// ============================================================================
// harq_lane.sv : HARQ lane partition
// ============================================================================
module harq_lane
  import harq_pkg::*;
#(
  parameter int QUANTIZERS = 5
) (
  input  logic                        clk_core,
  input  logic                        clk_dem,
  input  logic                        rst_core_n,
  input  logic                        rst_dem_n,

  input  logic                        llr_valid,
  output logic                        llr_ready,
  input  logic [79:0]                 llr_data,

  output logic                        dec_valid,
  input  logic                        dec_ready,
  output logic [71:0]                 dec_data,

  output logic                        pg_req_valid,
  input  logic                        pg_req_ready,
  output logic [1:0]                  pg_req_op,
  output logic [3:0]                  pg_req_process,
  output logic [1:0]                  pg_req_page,
  output logic                        pg_req_combine,
  output logic                        pg_req_bank,
  output logic [8:0]                  pg_req_words,
  output logic                        pg_req_last,
  input  logic                        pg_rsp_valid,
  input  logic [1:0]                  pg_rsp_status,
  input  logic [6:0]                  pg_rsp_frame,
  input  logic                        pg_rsp_bank,
  input  logic [8:0]                  pg_rsp_words,

  output logic                        pb_wr_valid,
  input  logic                        pb_wr_ready,
  output logic [11:0]                 pb_wr_addr,
  output logic [127:0]                pb_wr_data,
  output logic                        pb_rd_valid,
  input  logic                        pb_rd_ready,
  output logic [11:0]                 pb_rd_addr,
  input  logic                        pb_rsp_valid,
  input  logic [127:0]                pb_rsp_data,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [5:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int PAIR_DEPTH   = 16;
  localparam int EGRESS_DEPTH = 4;
  localparam int HEAD_DEPTH   = 12;

  // Chains are stitched in layout.
  logic unused_scan_in;

  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

  // --------------------------------------------------------------------------
  // Registers and codebooks
  // --------------------------------------------------------------------------
  logic                                enable;
  logic                                active_bank;
  logic                                codebook_write;
  logic [4:0]                          codebook_addr;
  logic [CODEWORD_WIDTH-1:0]           codebook_wdata;
  logic [CODEWORD_WIDTH-1:0]           codebook_rdata;
  logic [CODEWORDS*CODEWORD_WIDTH-1:0] bank0;
  logic [CODEWORDS*CODEWORD_WIDTH-1:0] bank1;
  logic                                dem_flush;
  logic                                discarding;
  logic                                event_word_in;
  logic                                event_discard;
  logic                                event_page_open;
  logic                                event_abort;
  logic                                event_stall;
  logic                                egress_pop;

  lane_regs u_regs (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .enable          (enable),
    .active_bank     (active_bank),
    .codebook_write  (codebook_write),
    .codebook_addr   (codebook_addr),
    .codebook_wdata  (codebook_wdata),
    .codebook_rdata  (codebook_rdata),
    .dem_reset       (dem_flush),
    .discarding      (discarding),
    .event_word_in   (event_word_in),
    .event_word_out  (egress_pop),
    .event_page_open (event_page_open),
    .event_discard   (event_discard),
    .event_abort     (event_abort),
    .event_stall     (event_stall)
  );

  lane_codebook u_codebook (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .write      (codebook_write),
    .write_addr (codebook_addr),
    .write_data (codebook_wdata),
    .read_addr  (cfg_addr[4:0]),
    .read_data  (codebook_rdata),
    .bank0      (bank0),
    .bank1      (bank1)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  logic                     head_valid;
  logic [INGRESS_WIDTH-1:0] head_data;
  logic                     head_pop;
  logic                     load_valid;
  logic [15:0]              load_tag;
  logic                     load_hold;

  lane_ingress_fifo #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_ingress (
    .clk_dem    (clk_dem),
    .clk_core   (clk_core),
    .rst_dem_n  (rst_dem_n),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .load_valid (load_valid),
    .load_tag   (load_tag),
    .load_hold  (load_hold),
    .dem_flush  (dem_flush)
  );

  // --------------------------------------------------------------------------
  // Page control
  // --------------------------------------------------------------------------
  logic                       line_arrived;
  logic                       fill_slot;
  logic                       read_slot;
  logic                       read_bypass;
  logic [15:0]                prior_indices;
  logic [LINE_WIDTH-1:0]      head_line;
  logic                       merge_load;
  logic                       merge_done;
  logic                       page_written;
  logic [1:0]                 page_written_slot;
  logic [3:0]                 page_frame_valid;
  logic [3:0][FRAME_BITS-1:0] page_frame;
  logic [2:0]                 pair_pops;

  logic        s0_valid;
  logic [63:0] s0_llr;
  logic        s0_prior_enable;
  logic [15:0] s0_prior_indices;
  logic        s0_bank;
  logic [7:0]  s0_tag;
  logic        s0_quantize;
  logic        s0_line_end;
  logic        s0_page_end;
  logic        s0_merge;

  lane_page_ctrl #(
    .PAIR_DEPTH   (PAIR_DEPTH),
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_page_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .load_valid        (load_valid),
    .load_tag          (load_tag),
    .load_hold         (load_hold),
    .dem_flush         (dem_flush),
    .active_bank       (active_bank),
    .discarding        (discarding),
    .event_word_in     (event_word_in),
    .event_discard     (event_discard),
    .event_page_open   (event_page_open),
    .event_abort       (event_abort),
    .event_stall       (event_stall),
    .pg_req_valid      (pg_req_valid),
    .pg_req_ready      (pg_req_ready),
    .pg_req_op         (pg_req_op),
    .pg_req_process    (pg_req_process),
    .pg_req_page       (pg_req_page),
    .pg_req_combine    (pg_req_combine),
    .pg_req_bank       (pg_req_bank),
    .pg_req_words      (pg_req_words),
    .pg_req_last       (pg_req_last),
    .pg_rsp_valid      (pg_rsp_valid),
    .pg_rsp_status     (pg_rsp_status),
    .pg_rsp_frame      (pg_rsp_frame),
    .pg_rsp_bank       (pg_rsp_bank),
    .pg_rsp_words      (pg_rsp_words),
    .pb_rd_valid       (pb_rd_valid),
    .pb_rd_ready       (pb_rd_ready),
    .pb_rd_addr        (pb_rd_addr),
    .line_arrived      (line_arrived),
    .fill_slot         (fill_slot),
    .read_slot         (read_slot),
    .read_bypass       (read_bypass),
    .prior_indices     (prior_indices),
    .merge_load        (merge_load),
    .merge_done        (merge_done),
    .page_written      (page_written),
    .page_written_slot (page_written_slot),
    .page_frame_valid  (page_frame_valid),
    .page_frame        (page_frame),
    .egress_pop        (egress_pop),
    .pair_pops         (pair_pops),
    .s0_valid          (s0_valid),
    .s0_llr            (s0_llr),
    .s0_prior_enable   (s0_prior_enable),
    .s0_prior_indices  (s0_prior_indices),
    .s0_bank           (s0_bank),
    .s0_tag            (s0_tag),
    .s0_quantize       (s0_quantize),
    .s0_line_end       (s0_line_end),
    .s0_page_end       (s0_page_end),
    .s0_merge          (s0_merge)
  );

  lane_unpacker u_unpacker (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .pb_rsp_valid  (pb_rsp_valid),
    .pb_rsp_data   (pb_rsp_data),
    .line_arrived  (line_arrived),
    .fill_slot     (fill_slot),
    .read_slot     (read_slot),
    .read_bypass   (read_bypass),
    .word_select   (head_data[66:64]),
    .prior_indices (prior_indices),
    .head_line     (head_line)
  );

  // --------------------------------------------------------------------------
  // Decompress and combine
  // --------------------------------------------------------------------------
  logic        s1_valid;
  logic [63:0] s1_llr;
  logic [63:0] s1_prior;
  logic        s1_bank;
  logic [7:0]  s1_tag;
  logic        s1_quantize;
  logic        s1_line_end;
  logic        s1_page_end;
  logic        s1_merge;
  logic [63:0] sums;

  lane_decompress u_decompress (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .in_valid         (s0_valid),
    .in_llr           (s0_llr),
    .in_prior_enable  (s0_prior_enable),
    .in_prior_indices (s0_prior_indices),
    .in_bank          (s0_bank),
    .in_tag           (s0_tag),
    .in_quantize      (s0_quantize),
    .in_line_end      (s0_line_end),
    .in_page_end      (s0_page_end),
    .in_merge         (s0_merge),
    .bank0            (bank0),
    .bank1            (bank1),
    .out_valid        (s1_valid),
    .out_llr          (s1_llr),
    .out_prior        (s1_prior),
    .out_bank         (s1_bank),
    .out_tag          (s1_tag),
    .out_quantize     (s1_quantize),
    .out_line_end     (s1_line_end),
    .out_page_end     (s1_page_end),
    .out_merge        (s1_merge)
  );

  lane_combiner u_combiner (
    .llr   (s1_llr),
    .prior (s1_prior),
    .sum   (sums)
  );

  // --------------------------------------------------------------------------
  // Decoder output
  // --------------------------------------------------------------------------
  lane_egress #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .in_valid  (s1_valid),
    .in_data   ({s1_tag, sums}),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .pop       (egress_pop)
  );

  // --------------------------------------------------------------------------
  // Quantize and pack
  // --------------------------------------------------------------------------
  logic                       group_valid;
  logic [2:0]                 group_count;
  logic [QUANTIZERS-1:0][3:0] group_indices;
  logic                       group_line_end;
  logic                       group_page_end;
  logic                       group_merge;
  logic                       token_return;

  lane_quant_array #(
    .QUANTIZERS (QUANTIZERS)
  ) u_quant_array (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .in_valid       (s1_valid && s1_quantize),
    .in_sums        (sums),
    .in_bank        (s1_bank),
    .in_line_end    (s1_line_end),
    .in_page_end    (s1_page_end),
    .in_merge       (s1_merge),
    .bank0          (bank0),
    .bank1          (bank1),
    .token_return   (token_return),
    .pair_pops      (pair_pops),
    .group_valid    (group_valid),
    .group_count    (group_count),
    .group_indices  (group_indices),
    .group_line_end (group_line_end),
    .group_page_end (group_page_end),
    .group_merge    (group_merge)
  );

  lane_packer #(
    .QUANTIZERS (QUANTIZERS)
  ) u_packer (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .group_valid       (group_valid),
    .group_count       (group_count),
    .group_indices     (group_indices),
    .group_line_end    (group_line_end),
    .group_page_end    (group_page_end),
    .group_merge       (group_merge),
    .merge_load        (merge_load),
    .merge_line        (head_line),
    .merge_done        (merge_done),
    .page_frame_valid  (page_frame_valid),
    .page_frame        (page_frame),
    .token_return      (token_return),
    .page_written      (page_written),
    .page_written_slot (page_written_slot),
    .pb_wr_valid       (pb_wr_valid),
    .pb_wr_ready       (pb_wr_ready),
    .pb_wr_addr        (pb_wr_addr),
    .pb_wr_data        (pb_wr_data)
  );

endmodule
