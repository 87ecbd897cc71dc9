// Gearbox from framed words to the 16 chunks of 128 bits of each codeword,
// counting 8 zero bits put in front so that the 2,040 code bits and the 29 pad
// bits fill the chunks exactly. Each word gives one chunk in its own cycle,
// except that a codeword starting in lane 1 gives none for its first word and
// two for word 13, the second one a cycle later. The block index of lane 0
// alone picks the layout.
module dsrx_syndrome_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cw_valid,
  // Sync bit 0 is outside the code.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [65:0]  cw_blk0,
  input  logic [65:0]  cw_blk1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   cw_framed,
  input  logic [1:0]   cw_first,
  input  logic [4:0]   cw_index0,
  input  logic [4:0]   cw_index1,
  input  logic [2:0]   cw_seq0,
  input  logic [2:0]   cw_seq1,
  input  logic         cw_short,

  output logic         chunk_valid,
  output logic [127:0] chunk_data,
  output logic         chunk_first,
  output logic         chunk_last,
  output logic         chunk_ok,
  output logic [3:0]   chunk_tag,
  output logic         abort_valid,
  output logic [3:0]   abort_tag,
  output logic         gathering
);

  // Spans of 15 word intervals on the gearbox pattern
  localparam logic [4:0] SPAN_MIN = 5'd26;
  localparam logic [4:0] SPAN_MAX = 5'd27;

  logic         active;
  logic [3:0]   tag;
  logic [4:0]   expected;
  logic         idle_before;
  logic [4:0]   span;
  logic         held;
  logic [127:0] carry;

  assign gathering = active;

  // Word classes
  // A codeword is abandoned at a framing change or at two idle cycles in a
  // row. One with a wrong span, whose held chunk 14 is still waiting at its
  // last word, or whose last block was cut before the next word came, is
  // marked not ok on its last chunk.
  logic [4:0] index0;
  logic       continues;
  logic       starting0;
  logic       starting1;
  logic       starting;
  logic       continuing;
  logic       taken;
  logic       abort;
  logic       last;
  logic [3:0] new_tag;

  assign index0 = cw_index0;

  assign continues = active && cw_framed[0] && (index0 == expected)
                  && (index0 == 5'd30 || (cw_framed[1] && cw_index1 == index0 + 5'd1));

  assign starting0 = cw_valid && cw_first[0];
  assign starting1 = cw_valid && cw_first[1];
  assign starting  = starting0 || starting1;
  assign continuing = cw_valid && continues;
  assign taken      = continuing || starting0;
  assign abort     = active && (cw_valid ? !continues : idle_before);
  assign last      = (index0 == 5'd29) || (index0 == 5'd30);
  assign new_tag   = starting0 ? {cw_seq0, 1'b0} : {cw_seq1, 1'b1};

  // Window for words that hold data blocks
  // fill = 8 + index0 for lane-0 codewords and 72 + index0 for lane-1 ones,
  // so the word is shifted by 2 * (index0 / 2), then by 8 or 73.
  logic [129:0] code_bits;
  logic [155:0] shifted;
  logic [226:0] placed;
  logic [226:0] window;
  logic [127:0] carry_in;

  assign code_bits = {(index0 == 5'd26) ? 65'd0 : cw_blk1[65:1], cw_blk0[65:1]};
  assign shifted   = {26'd0, code_bits} << {index0[4:1], 1'b0};
  assign placed    = index0[0] ? {shifted[153:0], 73'd0} : {63'd0, shifted, 8'd0};
  assign carry_in  = starting0 ? 128'd0 : carry;
  assign window    = placed | {99'd0, carry_in};

  // Chunk selection
  logic [63:0]  payload0;
  logic [63:0]  payload1;
  logic         span_ok;

  assign payload0 = cw_blk0[65:2];
  assign payload1 = cw_blk1[65:2];
  assign span_ok  = (span >= SPAN_MIN) && (span <= SPAN_MAX);

  logic         issue;
  logic [127:0] issue_data;
  logic         issue_first;
  logic         issue_last;
  logic         issue_ok;
  logic         carry_load;
  logic [127:0] carry_next;
  logic         held_next;

  always_comb begin
    issue       = held;
    issue_data  = carry;
    issue_first = 1'b0;
    issue_last  = 1'b0;
    issue_ok    = 1'b1;
    carry_load  = 1'b0;
    carry_next  = {29'd0, window[226:128]};
    held_next   = 1'b0;

    if (taken) begin
      if (index0 <= 5'd26) begin
        issue       = 1'b1;
        issue_data  = window[127:0];
        issue_first = (index0 <= 5'd1);
        carry_load  = 1'b1;
        if (index0 == 5'd26)
          carry_next = {64'd0, payload1};
        held_next   = (index0 == 5'd25);
      end else if (index0 == 5'd27) begin
        issue = 1'b1;
        if (held) begin
          carry_load = 1'b1;
          carry_next = {payload1, payload0};
          held_next  = 1'b1;
        end else begin
          issue_data = {payload1, payload0};
        end
      end else if (index0 == 5'd28) begin
        issue      = 1'b1;
        issue_data = {payload0, carry[63:0]};
        carry_load = 1'b1;
        carry_next = {64'd0, payload1};
      end else if (index0 == 5'd29) begin
        issue      = 1'b1;
        issue_data = {payload1, payload0};
        issue_last = 1'b1;
        issue_ok   = !held && span_ok && !cw_short;
      end else begin
        issue      = 1'b1;
        issue_data = {payload0, carry[63:0]};
        issue_last = 1'b1;
        issue_ok   = !held && span_ok;
      end
    end

    if (starting1) begin
      carry_load = 1'b1;
      carry_next = {55'd0, cw_blk1[65:1], 8'd0};
    end
  end

  // Codeword tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      tag         <= 4'd0;
      expected    <= 5'd0;
      idle_before <= 1'b0;
      span        <= 5'd0;
      held        <= 1'b0;
    end else begin
      if (starting)
        active <= 1'b1;
      else if (abort || (continuing && last))
        active <= 1'b0;

      if (starting)
        tag <= new_tag;

      if (starting0)
        expected <= 5'd2;
      else if (starting1)
        expected <= 5'd1;
      else if (continuing)
        expected <= (index0 >= 5'd29) ? index0 - 5'd29 : index0 + 5'd2;

      idle_before <= active && !cw_valid;

      if (starting)
        span <= 5'd1;
      else if (span != 5'd31)
        span <= span + 5'd1;

      held <= held_next && !abort;
    end
  end

  logic carry_clk;

  dsrx_cg u_carry_cg (
    .clk         (clk),
    .enable      (carry_load),
    .test_enable (scan_en),
    .gclk        (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= carry_next;
  end

  // Chunk register
  logic chunk_clk;

  dsrx_cg u_chunk_cg (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_data <= issue_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_first <= 1'b0;
      chunk_last  <= 1'b0;
      chunk_ok    <= 1'b0;
      chunk_tag   <= 4'd0;
      abort_valid <= 1'b0;
      abort_tag   <= 4'd0;
    end else begin
      chunk_valid <= issue;
      chunk_first <= issue && issue_first;
      chunk_last  <= issue && issue_last;
      chunk_ok    <= issue_ok;
      chunk_tag   <= starting0 ? new_tag : tag;
      abort_valid <= abort;
      abort_tag   <= tag;
    end
  end

endmodule
