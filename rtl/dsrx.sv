// 10G-EPON ONU downstream receiver with RS(255,223) FEC.
// The line goes west to east through block alignment, codeword framing and
// the codeword buffer, while the syndromes, two solvers and the search decide
// each codeword in parallel. The buffer is read a fixed time after the write,
// so every block leaves at the same latency whether it was corrected or not.
module dsrx #(
  parameter int P = 13
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_ref,
  input  logic          rst_ref_n,

  input  logic [131:0]  rx_data,
  input  logic          rx_valid,

  output logic [63:0]   mac_data0,
  output logic [7:0]    mac_ctrl0,
  output logic          mac_valid0,
  output logic [63:0]   mac_data1,
  output logic [7:0]    mac_ctrl1,
  output logic          mac_valid1,
  output logic [14:0]   mac_llid,
  output logic          mac_accept,
  output logic          mac_llid_valid,
  output logic [4:0]    mac_fec_status,
  output logic [31:0]   mac_mpcp_time,

  output logic          ref_los,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic ref_rst_n;

  dsrx_rstsync u_core_rstsync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dsrx_rstsync u_ref_rstsync (
    .clk       (clk_ref),
    .rst_n     (rst_ref_n),
    .test_mode (test_mode),
    .rst_n_out (ref_rst_n)
  );

  // block alignment
  logic          aln_valid;
  logic [65:0]   aln_blk0;
  logic [65:0]   aln_blk1;
  logic          aln_short;
  logic          aln_mend_valid;
  logic          aln_lock;

  dsrx_align u_align (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .aln_valid      (aln_valid),
    .aln_blk0       (aln_blk0),
    .aln_blk1       (aln_blk1),
    .aln_short      (aln_short),
    .aln_mend_valid (aln_mend_valid),
    .aln_lock       (aln_lock)
  );

  // loss-of-signal watchdog
  logic los_core;

  dsrx_los u_los (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .rx_valid   (rx_valid),
    .clk_ref    (clk_ref),
    .rst_ref_n  (ref_rst_n),
    .ref_los    (ref_los),
    .los_core   (los_core)
  );

  // codeword framing
  logic          cw_valid;
  logic [65:0]   cw_blk0;
  logic [65:0]   cw_blk1;
  logic [1:0]    cw_framed;
  logic [1:0]    cw_first;
  logic [1:0]    cw_parity;
  logic [4:0]    cw_index0;
  logic [4:0]    cw_index1;
  logic [2:0]    cw_seq0;
  logic [2:0]    cw_seq1;
  logic          cw_short;
  logic          cw_mend;
  logic          cw_lock;
  logic [7:0]    cfg_cwsync;
  logic          walk_done;

  logic          decision_valid;
  logic          decision_uncorrectable;
  logic          decision_corrected;
  logic [3:0]    decision_tag;
  logic          undecoded_valid;
  logic [3:0]    undecoded_tag;

  dsrx_cwsync u_cwsync (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .aln_valid              (aln_valid),
    .aln_blk0               (aln_blk0),
    .aln_blk1               (aln_blk1),
    .aln_short              (aln_short),
    .aln_mend_valid         (aln_mend_valid),
    .aln_lock               (aln_lock),
    .cfg_cwsync             (cfg_cwsync),
    .walk_done              (walk_done),
    .decision_valid         (decision_valid),
    .decision_uncorrectable (decision_uncorrectable),
    .decision_tag           (decision_tag),
    .undecoded_valid        (undecoded_valid),
    .undecoded_tag          (undecoded_tag),
    .cw_valid               (cw_valid),
    .cw_blk0                (cw_blk0),
    .cw_blk1                (cw_blk1),
    .cw_framed              (cw_framed),
    .cw_first               (cw_first),
    .cw_parity              (cw_parity),
    .cw_index0              (cw_index0),
    .cw_index1              (cw_index1),
    .cw_seq0                (cw_seq0),
    .cw_seq1                (cw_seq1),
    .cw_short               (cw_short),
    .cw_mend                (cw_mend),
    .cw_lock                (cw_lock)
  );

  // syndromes and solver dispatch
  logic [1:0]    solver_busy;
  logic [1:0]    solver_start;
  logic [255:0]  syndrome;
  logic [3:0]    solver_tag;

  dsrx_syndrome u_syndrome (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cw_valid        (cw_valid),
    .cw_blk0         (cw_blk0),
    .cw_blk1         (cw_blk1),
    .cw_framed       (cw_framed),
    .cw_first        (cw_first),
    .cw_index0       (cw_index0),
    .cw_index1       (cw_index1),
    .cw_seq0         (cw_seq0),
    .cw_seq1         (cw_seq1),
    .cw_short        (cw_short),
    .solver_busy     (solver_busy),
    .solver_start    (solver_start),
    .syndrome        (syndrome),
    .solver_tag      (solver_tag),
    .undecoded_valid (undecoded_valid),
    .undecoded_tag   (undecoded_tag)
  );

  // two solvers on alternate codewords
  logic [1:0]    lambda_valid;
  logic [135:0]  lambda [2];
  logic [5:0]    degree [2];
  logic [3:0]    lambda_tag [2];
  logic [1:0]    omega_valid;
  logic [127:0]  omega [2];

  for (genvar solver = 0; solver < 2; solver++) begin : g_solver
    dsrx_bm u_bm (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .start        (solver_start[solver]),
      .start_tag    (solver_tag),
      .syndrome     (syndrome),
      .busy         (solver_busy[solver]),
      .lambda_valid (lambda_valid[solver]),
      .lambda       (lambda[solver]),
      .degree       (degree[solver]),
      .tag          (lambda_tag[solver]),
      .omega_valid  (omega_valid[solver]),
      .omega        (omega[solver])
    );
  end

  // The two solvers never finish in the same cycle, because codewords
  // start at least 26 cycles apart, so each valid selects its own data.
  logic          search_lambda_valid;
  logic [135:0]  search_lambda;
  logic [5:0]    search_degree;
  logic [3:0]    search_tag;
  logic          search_omega_valid;
  logic [127:0]  search_omega;

  assign search_lambda_valid = |lambda_valid;
  assign search_lambda = lambda_valid[1] ? lambda[1] : lambda[0];
  assign search_degree = lambda_valid[1] ? degree[1] : degree[0];
  assign search_tag = lambda_valid[1] ? lambda_tag[1] : lambda_tag[0];
  assign search_omega_valid = |omega_valid;
  assign search_omega = omega_valid[1] ? omega[1] : omega[0];

  // root search and error patterns
  logic          pattern_valid;
  logic [131:0]  pattern;
  logic          pattern_last;
  logic          pattern_ready;

  dsrx_chien #(
    .P (P)
  ) u_chien (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lambda_valid   (search_lambda_valid),
    .lambda         (search_lambda),
    .degree         (search_degree),
    .tag            (search_tag),
    .omega_valid    (search_omega_valid),
    .omega          (search_omega),
    .decision_valid (decision_valid),
    .uncorrectable  (decision_uncorrectable),
    .corrected      (decision_corrected),
    .decision_tag   (decision_tag),
    .pattern_valid  (pattern_valid),
    .pattern        (pattern),
    .pattern_last   (pattern_last),
    .pattern_ready  (pattern_ready)
  );

  // codeword buffer
  logic          buf_valid;
  logic [65:0]   buf_blk0;
  logic [65:0]   buf_blk1;
  logic [1:0]    buf_data;
  logic [1:0]    buf_history;
  logic          buf_corrected;
  logic          buf_uncorrectable;
  logic          event_corrected;
  logic          event_uncorrectable;

  dsrx_cwbuf #(
    .P (P)
  ) u_cwbuf (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .cw_valid               (cw_valid),
    .cw_blk0                (cw_blk0),
    .cw_blk1                (cw_blk1),
    .cw_framed              (cw_framed),
    .cw_first               (cw_first),
    .cw_parity              (cw_parity),
    .cw_seq0                (cw_seq0),
    .cw_seq1                (cw_seq1),
    .cw_lock                (cw_lock),
    .cw_mend                (cw_mend),
    .decision_valid         (decision_valid),
    .decision_uncorrectable (decision_uncorrectable),
    .decision_corrected     (decision_corrected),
    .decision_tag           (decision_tag),
    .undecoded_valid        (undecoded_valid),
    .undecoded_tag          (undecoded_tag),
    .pattern_valid          (pattern_valid),
    .pattern                (pattern),
    .pattern_last           (pattern_last),
    .pattern_ready          (pattern_ready),
    .buf_valid              (buf_valid),
    .buf_blk0               (buf_blk0),
    .buf_blk1               (buf_blk1),
    .buf_data               (buf_data),
    .buf_history            (buf_history),
    .buf_corrected          (buf_corrected),
    .buf_uncorrectable      (buf_uncorrectable),
    .event_corrected        (event_corrected),
    .event_uncorrectable    (event_uncorrectable)
  );

  // descrambler and 64B/66B decoder
  logic          dsc_valid;
  logic [65:0]   dsc_blk0;
  logic [65:0]   dsc_blk1;
  logic [1:0]    dsc_data;
  logic          dsc_corrected;
  logic          dsc_uncorrectable;

  dsrx_descram u_descram (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .buf_valid         (buf_valid),
    .buf_blk0          (buf_blk0),
    .buf_blk1          (buf_blk1),
    .buf_data          (buf_data),
    .buf_history       (buf_history),
    .buf_corrected     (buf_corrected),
    .buf_uncorrectable (buf_uncorrectable),
    .dsc_valid         (dsc_valid),
    .dsc_blk0          (dsc_blk0),
    .dsc_blk1          (dsc_blk1),
    .dsc_data          (dsc_data),
    .dsc_corrected     (dsc_corrected),
    .dsc_uncorrectable (dsc_uncorrectable)
  );

  logic [1:0]    lane_valid;
  logic [127:0]  lane_data;
  logic [15:0]   lane_ctrl;
  logic          lane_corrected;
  logic          lane_uncorrectable;

  dsrx_dec66 u_dec66 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .dsc_valid          (dsc_valid),
    .dsc_blk0           (dsc_blk0),
    .dsc_blk1           (dsc_blk1),
    .dsc_data           (dsc_data),
    .dsc_corrected      (dsc_corrected),
    .dsc_uncorrectable  (dsc_uncorrectable),
    .lane_valid         (lane_valid),
    .lane_data          (lane_data),
    .lane_ctrl          (lane_ctrl),
    .lane_corrected     (lane_corrected),
    .lane_uncorrectable (lane_uncorrectable)
  );

  // LLID filter, management and MPCP time
  logic          mac_fec_corrected;
  logic          mac_fec_uncorrectable;

  dsrx_mgmt u_mgmt (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .lane_valid            (lane_valid),
    .lane_data             (lane_data),
    .lane_ctrl             (lane_ctrl),
    .lane_corrected        (lane_corrected),
    .lane_uncorrectable    (lane_uncorrectable),
    .status_block_lock     (aln_lock),
    .status_cw_lock        (cw_lock),
    .status_los            (los_core),
    .event_corrected       (event_corrected),
    .event_uncorrectable   (event_uncorrectable),
    .cfg_cwsync            (cfg_cwsync),
    .walk_done             (walk_done),
    .mac_data0             (mac_data0),
    .mac_ctrl0             (mac_ctrl0),
    .mac_valid0            (mac_valid0),
    .mac_data1             (mac_data1),
    .mac_ctrl1             (mac_ctrl1),
    .mac_valid1            (mac_valid1),
    .mac_llid              (mac_llid),
    .mac_accept            (mac_accept),
    .mac_llid_valid        (mac_llid_valid),
    .mac_fec_corrected     (mac_fec_corrected),
    .mac_fec_uncorrectable (mac_fec_uncorrectable),
    .mac_mpcp_time         (mac_mpcp_time)
  );

  // live status bits
  logic [2:0] status_live;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)
      status_live <= '0;
    else
      status_live <= {los_core, aln_lock, cw_lock};

  assign mac_fec_status = {status_live, mac_fec_uncorrectable, mac_fec_corrected};

  // scan chains are stitched in the netlist
  assign scan_out = '0;

endmodule
