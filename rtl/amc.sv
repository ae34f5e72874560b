// Automatic modulation classifier: symbol stream in, decisions out.
module amc #(
  parameter int LANES = 2
) (
  input  logic        eq_clk,
  input  logic        eq_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESETS AND CROSSING
  logic        core_rst_sync_n;   // core reset alone, synchronous to core_clk
  logic        fifo_rst_sync_n;   // either reset, synchronous to core_clk
  logic        fifo_valid;
  logic [33:0] fifo_data;
  logic        fifo_pop;

  amc_ingress_cdc u_ingress (
    .eq_clk          (eq_clk),
    .eq_rst_n        (eq_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .core_rst_sync_n (core_rst_sync_n),
    .fifo_rst_sync_n (fifo_rst_sync_n),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop)
  );

  // PARSER
  logic        blk_ready;
  logic        blk_start;
  logic [15:0] blk_var;
  logic [7:0]  blk_tag;
  logic        sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic        blk_end;
  logic        blk_drop;
  logic        cfg_valid;
  logic [1:0]  cfg_opcode;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_ready;
  logic        framing_err;
  logic        cfg_err;

  amc_parser u_parser (
    .clk         (core_clk),
    .rst_n       (fifo_rst_sync_n),
    .test_mode   (scan_mode),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_pop    (fifo_pop),
    .blk_ready   (blk_ready),
    .blk_start   (blk_start),
    .blk_var     (blk_var),
    .blk_tag     (blk_tag),
    .sym_valid   (sym_valid),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .blk_end     (blk_end),
    .blk_drop    (blk_drop),
    .cfg_valid   (cfg_valid),
    .cfg_opcode  (cfg_opcode),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready),
    .framing_err (framing_err),
    .cfg_err     (cfg_err)
  );

  // BLOCK BUFFERS AND MOMENTS
  logic bank_free;
  logic acc_free;

  assign blk_ready = bank_free & acc_free;

  logic                  rd_en;
  logic [9:0]            rd_word;
  logic                  rd_pass;
  logic                  bank_release;
  logic [LANES-1:0]      lane_valid;
  logic [LANES*48-1:0]   lane_word;
  logic                  lane_pass;

  amc_buffer #(.LANES(LANES)) u_buf (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (scan_mode),
    .blk_start    (blk_start),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .blk_end      (blk_end),
    .blk_drop     (blk_drop),
    .bank_free    (bank_free),
    .rd_en        (rd_en),
    .rd_word      (rd_word),
    .rd_pass      (rd_pass),
    .bank_release (bank_release),
    .lane_valid   (lane_valid),
    .lane_word    (lane_word),
    .lane_pass    (lane_pass)
  );

  logic        sums_valid;
  logic        sums_take;
  logic [34:0] sum_p;
  logic [34:0] sum_a;
  logic [35:0] sum_b;
  logic [41:0] sum_x4;
  logic [41:0] sum_q4;
  logic [40:0] sum_q6;
  logic [15:0] sums_var;
  logic [7:0]  sums_tag;

  amc_moments u_mom (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (scan_mode),
    .blk_start  (blk_start),
    .blk_var    (blk_var),
    .blk_tag    (blk_tag),
    .sym_valid  (sym_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .blk_end    (blk_end),
    .blk_drop   (blk_drop),
    .acc_free   (acc_free),
    .sums_valid (sums_valid),
    .sums_take  (sums_take),
    .sum_p      (sum_p),
    .sum_a      (sum_a),
    .sum_b      (sum_b),
    .sum_x4     (sum_x4),
    .sum_q4     (sum_q4),
    .sum_q6     (sum_q6),
    .sums_var   (sums_var),
    .sums_tag   (sums_tag)
  );

  // PRUNING
  logic         prune_req;
  logic         prune_go;
  logic         prune_tbl_req;
  logic [7:0]   prune_tbl_addr;
  logic         prune_tbl_gnt;
  logic         prune_tbl_rvalid;
  logic [31:0]  tbl_rdata;
  logic [191:0] thr_flat;

  logic         job_valid;
  logic         job_take;
  logic [7:0]   job_tag;
  logic [4:0]   job_bin;
  logic         job_nosig;
  logic         job_two;
  logic [2:0]   job_order_a;
  logic [2:0]   job_order_b;
  logic [31:0]  job_dist_a;
  logic [15:0]  job_c40;
  logic [15:0]  job_c42;
  logic [15:0]  job_c63;

  amc_prune u_prune (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (scan_mode),
    .sums_valid (sums_valid),
    .sums_take  (sums_take),
    .sum_p      (sum_p),
    .sum_a      (sum_a),
    .sum_b      (sum_b),
    .sum_x4     (sum_x4),
    .sum_q4     (sum_q4),
    .sum_q6     (sum_q6),
    .sums_var   (sums_var),
    .sums_tag   (sums_tag),
    .prune_req  (prune_req),
    .prune_go   (prune_go),
    .tbl_req    (prune_tbl_req),
    .tbl_addr   (prune_tbl_addr),
    .tbl_gnt    (prune_tbl_gnt),
    .tbl_rvalid (prune_tbl_rvalid),
    .tbl_rdata  (tbl_rdata),
    .thr_flat   (thr_flat),
    .job_valid  (job_valid),
    .job_take   (job_take),
    .job_tag    (job_tag),
    .job_bin    (job_bin),
    .job_nosig  (job_nosig),
    .job_two    (job_two),
    .job_order_a(job_order_a),
    .job_order_b(job_order_b),
    .job_dist_a (job_dist_a),
    .job_c40    (job_c40),
    .job_c42    (job_c42),
    .job_c63    (job_c63)
  );

  // SCORING
  logic        score_tbl_req;
  logic [7:0]  score_tbl_addr;
  logic        score_tbl_gnt;
  logic        score_tbl_rvalid;
  logic        tbl_done;

  logic        res_valid;
  logic        res_ready;
  logic [7:0]  res_tag;
  logic [4:0]  res_bin;
  logic        res_nosig;
  logic        res_two;
  logic [2:0]  res_winner;
  logic [2:0]  res_order_a;
  logic [2:0]  res_order_b;
  logic [31:0] res_dist_a;
  logic [31:0] res_score_a;
  logic [31:0] res_score_b;
  logic [15:0] res_c40;
  logic [15:0] res_c42;
  logic [15:0] res_c63;

  amc_score_ctrl #(.LANES(LANES)) u_score (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (scan_mode),
    .job_valid    (job_valid),
    .job_take     (job_take),
    .job_tag      (job_tag),
    .job_bin      (job_bin),
    .job_nosig    (job_nosig),
    .job_two      (job_two),
    .job_order_a  (job_order_a),
    .job_order_b  (job_order_b),
    .job_dist_a   (job_dist_a),
    .job_c40      (job_c40),
    .job_c42      (job_c42),
    .job_c63      (job_c63),
    .tbl_req      (score_tbl_req),
    .tbl_addr     (score_tbl_addr),
    .tbl_gnt      (score_tbl_gnt),
    .tbl_rvalid   (score_tbl_rvalid),
    .tbl_rdata    (tbl_rdata),
    .tbl_done     (tbl_done),
    .rd_en        (rd_en),
    .rd_word      (rd_word),
    .rd_pass      (rd_pass),
    .bank_release (bank_release),
    .lane_valid   (lane_valid),
    .lane_word    (lane_word),
    .lane_pass    (lane_pass),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_tag      (res_tag),
    .res_bin      (res_bin),
    .res_nosig    (res_nosig),
    .res_two      (res_two),
    .res_winner   (res_winner),
    .res_order_a  (res_order_a),
    .res_order_b  (res_order_b),
    .res_dist_a   (res_dist_a),
    .res_score_a  (res_score_a),
    .res_score_b  (res_score_b),
    .res_c40      (res_c40),
    .res_c42      (res_c42),
    .res_c63      (res_c63)
  );

  // CONFIGURATION AND TABLE
  logic         stat_valid;
  logic         stat_take;
  logic [127:0] stat_data;

  amc_config u_cfg (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_mode        (scan_mode),
    .cfg_valid        (cfg_valid),
    .cfg_opcode       (cfg_opcode),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .blk_accepted     (blk_end),
    .framing_err      (framing_err),
    .cfg_err          (cfg_err),
    .prune_req        (prune_req),
    .prune_go         (prune_go),
    .tbl_done         (tbl_done),
    .prune_tbl_req    (prune_tbl_req),
    .prune_tbl_addr   (prune_tbl_addr),
    .prune_tbl_gnt    (prune_tbl_gnt),
    .prune_tbl_rvalid (prune_tbl_rvalid),
    .score_tbl_req    (score_tbl_req),
    .score_tbl_addr   (score_tbl_addr),
    .score_tbl_gnt    (score_tbl_gnt),
    .score_tbl_rvalid (score_tbl_rvalid),
    .tbl_rdata        (tbl_rdata),
    .thr_flat         (thr_flat),
    .res_push         (res_valid),
    .res_nosig        (res_nosig),
    .stat_valid       (stat_valid),
    .stat_take        (stat_take),
    .stat_data        (stat_data)
  );

  // RESULT PORT
  amc_decision u_dec (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (scan_mode),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_tag       (res_tag),
    .res_bin       (res_bin),
    .res_nosig     (res_nosig),
    .res_two       (res_two),
    .res_winner    (res_winner),
    .res_order_a   (res_order_a),
    .res_order_b   (res_order_b),
    .res_dist_a    (res_dist_a),
    .res_score_a   (res_score_a),
    .res_score_b   (res_score_b),
    .res_c40       (res_c40),
    .res_c42       (res_c42),
    .res_c63       (res_c63),
    .stat_valid    (stat_valid),
    .stat_take     (stat_take),
    .stat_data     (stat_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
