// Syndromes S_j = r(alpha^j), j = 0 to 31, at one 16-octet chunk per cycle,
// and dispatch to the two solvers in turn. Each chunk is a Horner step,
// S_j <= S_j * alpha^(16j) + sum over k of octet k times alpha^(j(15-k)).
// Every bit of a constant product is a parity of one octet's bits, so each
// octet's parities are built once from its two nibbles and shared by all 32
// syndromes.
module dsrx_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cw_valid,
  input  logic [65:0]  cw_blk0,
  input  logic [65:0]  cw_blk1,
  input  logic [1:0]   cw_framed,
  input  logic [1:0]   cw_first,
  input  logic [4:0]   cw_index0,
  input  logic [4:0]   cw_index1,
  input  logic [2:0]   cw_seq0,
  input  logic [2:0]   cw_seq1,
  input  logic         cw_short,

  input  logic [1:0]   solver_busy,
  output logic [1:0]   solver_start,
  output logic [255:0] syndrome,
  output logic [3:0]   solver_tag,

  output logic         undecoded_valid,
  output logic [3:0]   undecoded_tag
);

  // GF(2^8) with p(x) = x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    times_alpha = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent % 255; i++)
      value = times_alpha(value);
    return value;
  endfunction

  // Bit b of x * alpha^e is the parity of (x & row_mask(e, b))
  function automatic logic [7:0] row_mask(input int exponent, input logic [2:0] bit_index);
    logic [7:0] column;
    logic [7:0] mask;
    column = alpha_power(exponent);
    for (int i = 0; i < 8; i++) begin
      mask[i] = column[bit_index];
      column  = times_alpha(column);
    end
    return mask;
  endfunction

  // Gearbox
  logic         chunk_valid;
  logic [127:0] chunk_data;
  logic         chunk_first;
  logic         chunk_last;
  logic         chunk_ok;
  logic [3:0]   chunk_tag;
  logic         abort_valid;
  logic [3:0]   abort_tag;
  logic         gathering;

  dsrx_syndrome_gearbox u_gearbox (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cw_valid    (cw_valid),
    .cw_blk0     (cw_blk0),
    .cw_blk1     (cw_blk1),
    .cw_framed   (cw_framed),
    .cw_first    (cw_first),
    .cw_index0   (cw_index0),
    .cw_index1   (cw_index1),
    .cw_seq0     (cw_seq0),
    .cw_seq1     (cw_seq1),
    .cw_short    (cw_short),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .chunk_first (chunk_first),
    .chunk_last  (chunk_last),
    .chunk_ok    (chunk_ok),
    .chunk_tag   (chunk_tag),
    .abort_valid (abort_valid),
    .abort_tag   (abort_tag),
    .gathering   (gathering)
  );

  // Octet parities
  // Only the masks that some syndrome bit uses survive synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] octet_parity [16];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 16; k++) begin : g_octet
    logic [7:0]  octet;
    logic [15:0] low_parity;
    logic [15:0] high_parity;

    assign octet = chunk_data[8*k +: 8];

    for (genvar n = 0; n < 16; n++) begin : g_nibble
      assign low_parity[n]  = ^(octet[3:0] & 4'(n));
      assign high_parity[n] = ^(octet[7:4] & 4'(n));
    end

    for (genvar m = 0; m < 256; m++) begin : g_mask
      assign octet_parity[k][m] = low_parity[m % 16] ^ high_parity[m / 16];
    end
  end

  // Horner step
  logic [255:0] syndrome_next;

  for (genvar j = 0; j < 32; j++) begin : g_syndrome
    logic [7:0] feedback;

    assign feedback = chunk_first ? 8'd0 : syndrome[8*j +: 8];

    for (genvar b = 0; b < 8; b++) begin : g_bit
      localparam logic [7:0] FEEDBACK_MASK = row_mask(16 * j, 3'(b));
      logic [16:0] terms;

      for (genvar k = 0; k < 16; k++) begin : g_term
        localparam logic [7:0] MASK = row_mask(j * (15 - k), 3'(b));
        assign terms[k] = octet_parity[k][MASK];
      end

      assign terms[16]            = ^(feedback & FEEDBACK_MASK);
      assign syndrome_next[8*j+b] = ^terms;
    end
  end

  logic syndrome_clk;

  dsrx_cg u_syndrome_cg (
    .clk         (clk),
    .enable      (chunk_valid),
    .test_enable (scan_en),
    .gclk        (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome <= syndrome_next;
  end

  // Dispatch
  logic final_valid;
  logic final_ok;
  logic turn;
  logic dispatch;
  logic final_undecoded;
  logic abort_pending;
  logic [3:0] pending_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_ok    <= 1'b0;
      solver_tag  <= 4'd0;
    end else begin
      final_valid <= chunk_valid && chunk_last;
      final_ok    <= chunk_ok;
      if (chunk_valid && chunk_last)
        solver_tag <= chunk_tag;
    end
  end

  assign dispatch        = final_valid && final_ok && !solver_busy[turn];
  assign final_undecoded = final_valid && !dispatch;

  assign solver_start[0] = dispatch && (turn == 1'b0);
  assign solver_start[1] = dispatch && (turn == 1'b1);

  // A codeword abandoned early is reported in the next cycle with no final
  // result, so the two kinds of report never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn            <= 1'b0;
      abort_pending   <= 1'b0;
      pending_tag     <= 4'd0;
      undecoded_valid <= 1'b0;
      undecoded_tag   <= 4'd0;
    end else begin
      if (dispatch)
        turn <= !turn;

      undecoded_valid <= final_undecoded || abort_pending;
      undecoded_tag   <= final_undecoded ? solver_tag : pending_tag;

      if (abort_valid) begin
        abort_pending <= 1'b1;
        pending_tag   <= abort_tag;
      end else if (!final_undecoded) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // Syndromes are final within 2 cycles of a codeword's last word.
  logic [1:0] last_word_delay;
  logic       last_word;

  assign last_word = cw_valid && gathering && cw_framed[0]
                  && (cw_index0 == 5'd30 || (cw_framed[1] && cw_index1 == 5'd30));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_word_delay <= 2'b00;
    else
      last_word_delay <= {last_word_delay[0], last_word};
  end

  always_ff @(posedge clk) begin
    if (last_word_delay[1])
      assert (final_valid);
    if (abort_valid && abort_pending)
      assert (!final_undecoded);
  end

endmodule
