// Codeword sync. While hunting we look for parity headers 00,11,11,00 in four
// consecutive blocks and frame a candidate from the next block on, every 31
// blocks. A candidate is dropped on a wrong parity header or a bad decision,
// and gains lock after enough good decisions in a row. Decisions come back
// tagged with the codeword's sequence number and are taken in framing order.
module dsrx_cwsync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        aln_valid,
  input  logic [65:0] aln_blk0,
  input  logic [65:0] aln_blk1,
  input  logic        aln_short,
  input  logic        aln_mend_valid,
  input  logic        aln_lock,

  input  logic [7:0]  cfg_cwsync,
  input  logic        walk_done,

  // Tag bit 0, the codeword phase, is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        decision_valid,
  input  logic        decision_uncorrectable,
  input  logic [3:0]  decision_tag,
  input  logic        undecoded_valid,
  input  logic [3:0]  undecoded_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        cw_valid,
  output logic [65:0] cw_blk0,
  output logic [65:0] cw_blk1,
  output logic [1:0]  cw_framed,
  output logic [1:0]  cw_first,
  output logic [1:0]  cw_parity,
  output logic [4:0]  cw_index0,
  output logic [4:0]  cw_index1,
  output logic [2:0]  cw_seq0,
  output logic [2:0]  cw_seq1,
  output logic        cw_short,
  output logic        cw_mend,
  output logic        cw_lock
);

  localparam logic [1:0] HUNT      = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] LOCKED    = 2'd2;

  localparam logic [4:0] LAST_DATA_INDEX = 5'd26;
  localparam logic [4:0] LAST_INDEX      = 5'd30;

  logic [1:0] state;
  logic [1:0] state_next;
  logic [4:0] position;
  logic [4:0] position_next;
  logic [2:0] seq;
  logic [2:0] seq_next;
  logic [1:0] history [3];

  logic [7:0] pending;
  logic [7:0] known;
  logic [7:0] good;
  logic [2:0] oldest;
  logic [3:0] good_count;
  logic [3:0] bad_count;

  // Thresholds, zero acts as one
  logic [3:0] lock_threshold;
  logic [3:0] loss_threshold;

  assign lock_threshold = (cfg_cwsync[3:0] == 4'd0) ? 4'd1 : cfg_cwsync[3:0];
  assign loss_threshold = (cfg_cwsync[7:4] == 4'd0) ? 4'd1 : cfg_cwsync[7:4];

  // Header classes
  logic [1:0] header0;
  logic [1:0] header1;
  logic       match_at_blk0;
  logic       match_at_blk1;

  assign header0 = aln_blk0[1:0];
  assign header1 = aln_blk1[1:0];

  assign match_at_blk0 = (history[2] == 2'b00) && (history[1] == 2'b11) && (history[0] == 2'b11) && (header0 == 2'b00);
  assign match_at_blk1 = (history[1] == 2'b00) && (history[0] == 2'b11) && (header0 == 2'b11) && (header1 == 2'b00);

  // Block positions of this word
  logic [4:0] index0;
  logic [4:0] index1;
  logic       framing;

  assign framing = (state != HUNT);
  assign index0  = position;
  assign index1  = (position == LAST_INDEX) ? 5'd0 : position + 5'd1;

  function automatic logic [1:0] parity_header(input logic [4:0] index);
    parity_header = (index == 5'd28 || index == 5'd29) ? 2'b11 : 2'b00;
  endfunction

  logic bad_header0;
  logic bad_header1;

  assign bad_header0 = (index0 > LAST_DATA_INDEX) && (header0 != parity_header(index0));
  assign bad_header1 = (index1 > LAST_DATA_INDEX) && (header1 != parity_header(index1));

  // Framing of this word
  logic [1:0] framed;
  logic [1:0] first;
  logic       header_drop;
  logic       new_candidate;

  always_comb begin
    framed        = 2'b00;
    header_drop   = 1'b0;
    new_candidate = 1'b0;

    if (aln_valid && aln_lock) begin
      if (!framing) begin
        if (match_at_blk0) begin
          framed        = 2'b10;
          new_candidate = 1'b1;
        end else if (match_at_blk1) begin
          new_candidate = 1'b1;
        end
      end else if (state == CANDIDATE && bad_header0) begin
        framed      = 2'b01;
        header_drop = 1'b1;
      end else begin
        framed      = 2'b11;
        header_drop = (state == CANDIDATE) && bad_header1;
      end
    end
  end

  logic [4:0] word_index0;
  logic [4:0] word_index1;

  assign word_index0 = framed[0] ? index0 : 5'd0;
  assign word_index1 = !framed[1] ? 5'd0 : (framing ? index1 : 5'd0);

  assign first[0] = framed[0] && (word_index0 == 5'd0);
  assign first[1] = framed[1] && (word_index1 == 5'd0);

  logic [2:0] seq0;
  logic [2:0] seq1;

  assign seq0     = first[0] ? seq + 3'd1 : seq;
  assign seq1     = first[1] ? seq0 + 3'd1 : seq0;
  assign seq_next = seq1;

  // Results in framing order
  logic consume;
  logic consume_good;

  assign consume      = pending[oldest] && known[oldest];
  assign consume_good = good[oldest];

  logic drop;

  always_comb begin
    drop = !aln_lock || header_drop;
    if (consume && state == CANDIDATE && !consume_good)
      drop = 1'b1;
    if (consume && state == LOCKED && !consume_good && ({1'b0, bad_count} + 5'd1 >= {1'b0, loss_threshold}))
      drop = 1'b1;
  end

  always_comb begin
    state_next = state;
    if (drop)
      state_next = HUNT;
    else if (new_candidate)
      state_next = CANDIDATE;
    else if (state == CANDIDATE && good_count >= lock_threshold && walk_done)
      state_next = LOCKED;
  end

  always_comb begin
    position_next = position;
    if (aln_valid && aln_lock) begin
      if (!framing && match_at_blk0)
        position_next = 5'd1;
      else if (!framing)
        position_next = 5'd0;
      else
        position_next = (position >= 5'd29) ? position - 5'd29 : position + 5'd2;
    end
  end

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= HUNT;
      position   <= 5'd0;
      seq        <= 3'd0;
      history[0] <= 2'b01;
      history[1] <= 2'b01;
      history[2] <= 2'b01;
    end else begin
      state    <= state_next;
      position <= position_next;
      seq      <= seq_next;
      if (!aln_lock) begin
        history[0] <= 2'b01;
        history[1] <= 2'b01;
        history[2] <= 2'b01;
      end else if (aln_valid) begin
        history[0] <= header1;
        history[1] <= header0;
        history[2] <= history[0];
      end
    end
  end

  // Decision table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 8'd0;
      known   <= 8'd0;
      good    <= 8'd0;
      oldest  <= 3'd0;
    end else if (drop) begin
      pending <= 8'd0;
      known   <= 8'd0;
      oldest  <= seq_next + 3'd1;
    end else begin
      if (state == HUNT)
        oldest <= seq + 3'd1;
      if (consume) begin
        pending[oldest] <= 1'b0;
        oldest          <= oldest + 3'd1;
      end
      if (decision_valid && pending[decision_tag[3:1]]) begin
        known[decision_tag[3:1]] <= 1'b1;
        good[decision_tag[3:1]]  <= !decision_uncorrectable;
      end
      if (undecoded_valid && pending[undecoded_tag[3:1]]) begin
        known[undecoded_tag[3:1]] <= 1'b1;
        good[undecoded_tag[3:1]]  <= 1'b0;
      end
      if (first[0]) begin
        pending[seq0] <= 1'b1;
        known[seq0]   <= 1'b0;
      end
      if (first[1]) begin
        pending[seq1] <= 1'b1;
        known[seq1]   <= 1'b0;
      end
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_count <= 4'd0;
      bad_count  <= 4'd0;
    end else if (state_next != state) begin
      good_count <= 4'd0;
      bad_count  <= 4'd0;
    end else if (consume && consume_good) begin
      if (good_count != 4'hf)
        good_count <= good_count + 4'd1;
      bad_count <= 4'd0;
    end else if (consume) begin
      if (bad_count != 4'hf)
        bad_count <= bad_count + 4'd1;
    end
  end

  // Framed word
  // A mended block comes from the aligner in the cycle before the next word. When that word
  // holds parity blocks 27 and 28, we keep the mended block in place of block 28, so that it
  // reaches the descrambler's history in line order.
  logic data_clk;
  logic upper_clk;
  logic mend_held;
  logic keep_mend;

  assign keep_mend = mend_held && framed == 2'b11 && index0 == 5'd27;

  dsrx_cg u_data_cg (
    .clk         (clk),
    .enable      (aln_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  dsrx_cg u_upper_cg (
    .clk         (clk),
    .enable      ((aln_valid && !keep_mend) || aln_mend_valid),
    .test_enable (scan_en),
    .gclk        (upper_clk)
  );

  always_ff @(posedge data_clk) begin
    cw_blk0 <= aln_blk0;
  end

  always_ff @(posedge upper_clk) begin
    cw_blk1 <= aln_blk1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid      <= 1'b0;
      cw_framed     <= 2'b00;
      cw_first      <= 2'b00;
      cw_parity     <= 2'b00;
      cw_index0     <= 5'd0;
      cw_index1     <= 5'd0;
      cw_seq0       <= 3'd0;
      cw_seq1       <= 3'd0;
      cw_lock       <= 1'b0;
      cw_short      <= 1'b0;
      cw_mend       <= 1'b0;
      mend_held     <= 1'b0;
    end else begin
      cw_valid      <= aln_valid;
      cw_framed     <= framed;
      cw_first      <= first;
      cw_parity[0]  <= framed[0] && (word_index0 > LAST_DATA_INDEX);
      cw_parity[1]  <= framed[1] && (word_index1 > LAST_DATA_INDEX);
      cw_index0     <= word_index0;
      cw_index1     <= word_index1;
      cw_seq0       <= seq0;
      cw_seq1       <= seq1;
      cw_lock       <= (state_next == LOCKED);
      cw_short      <= aln_valid && aln_short;
      cw_mend       <= aln_valid && keep_mend;
      mend_held     <= aln_mend_valid;
    end
  end

  // A sequence number is reused only after its decision has been taken.
  always_ff @(posedge clk) begin
    if (!drop && first[0])
      assert (!pending[seq0]);
    if (!drop && first[1])
      assert (!pending[seq1]);
  end

endmodule
