// Block aligner. Every valid word is scored at all 66 bit offsets at once, over windows of 31
// words (62 sync headers). Out of lock we take the lowest offset that saw at least 50 valid
// headers (01 or 10) at a window end, and in lock we let go when the locked offset saw fewer
// than 40. Blocks are cut from a fixed-delay copy of the input, so every word leaves
// ALIGN_CYCLES after it arrived whatever the valid pattern.
module dsrx_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [131:0] rx_data,
  input  logic         rx_valid,
  output logic         aln_valid,
  output logic [65:0]  aln_blk0,
  output logic [65:0]  aln_blk1,
  output logic         aln_short,
  output logic         aln_mend_valid,
  output logic         aln_lock
);

  localparam int ALIGN_CYCLES = 4;
  localparam int OFFSETS = 66;
  localparam logic [4:0] WINDOW_LAST = 5'd30;
  localparam int GROUPS = 11;

  // We count bad headers, saturating at 31, since only up to 12 (lock) and from 23 (unlock)
  // matter in a window of 62.
  localparam logic [4:0] LOCK_ERRORS = 5'd12;
  localparam logic [4:0] UNLOCK_ERRORS = 5'd23;

  logic [ALIGN_CYCLES:1]   valid_stage;
  logic                    in_clk;
  logic                    score_clk;
  logic                    stage3_clk;
  logic                    out_clk;
  logic [131:0]            stage1_word;
  logic [131:0]            stage2_word;
  logic [131:0]            stage3_word;
  logic                    last_bit;
  logic [OFFSETS-1:0]      bad_first;
  logic [OFFSETS-1:0]      bad_second;
  logic [OFFSETS-1:0][4:0] errors;
  logic [OFFSETS-1:0][4:0] errors_next;
  logic [OFFSETS-1:0]      offset_good;
  logic [OFFSETS-1:0]      offset_bad;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0][2:0]  group_lowest;
  logic [4:0]              window_word;
  logic                    window_start;
  logic                    window_end;
  logic                    evaluate;
  logic [6:0]              lowest_good;
  logic                    locked;
  logic [6:0]              lock_offset;
  logic [64:0]             next_word;
  logic [196:0]            span;
  logic [131:0]            span_shifted;
  logic                    short;
  logic                    mend;

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[ALIGN_CYCLES-1:1], rx_valid};
    end
  end

  assign aln_valid = valid_stage[ALIGN_CYCLES];

  // Clock gates
  dsrx_cg u_cg_in (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  dsrx_cg u_cg_score (
    .clk         (clk),
    .enable      (valid_stage[1]),
    .test_enable (scan_en),
    .gclk        (score_clk)
  );

  dsrx_cg u_cg_stage3 (
    .clk         (clk),
    .enable      (valid_stage[2]),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  dsrx_cg u_cg_out (
    .clk         (clk),
    .enable      (valid_stage[3] || mend),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // Word delay line
  always_ff @(posedge in_clk) begin
    stage1_word <= rx_data;
  end

  always_ff @(posedge score_clk) begin
    stage2_word <= stage1_word;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_word <= stage2_word;
  end

  // Header scoring, with the last bit of the previous word reset so that the first count
  // after a reset is never unknown
  always_ff @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bit <= 1'b0;
    end else begin
      last_bit <= stage1_word[131];
    end
  end

  // Offset 65 takes its second header across the word boundary. We count the one that ends
  // in this word rather than wait for the next word, which is the same count per window.
  always_comb begin
    for (int o = 0; o < OFFSETS; o++) begin
      bad_first[o] = stage1_word[o] ~^ stage1_word[o+1];
    end
    for (int o = 0; o < OFFSETS - 1; o++) begin
      bad_second[o] = stage1_word[o+66] ~^ stage1_word[o+67];
    end
    bad_second[OFFSETS-1] = last_bit ~^ stage1_word[0];
  end

  assign window_start = window_word == 5'd0;
  assign window_end = window_word == WINDOW_LAST;

  always_comb begin
    logic [5:0] sum;
    for (int o = 0; o < OFFSETS; o++) begin
      sum = (window_start ? 6'd0 : {1'b0, errors[o]}) + {5'd0, bad_first[o]} + {5'd0, bad_second[o]};
      errors_next[o] = sum[5] ? 5'd31 : sum[4:0];
    end
  end

  always_ff @(posedge score_clk) begin
    errors <= errors_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_word <= '0;
      evaluate <= 1'b0;
    end else begin
      evaluate <= valid_stage[1] & window_end;
      if (valid_stage[1]) begin
        window_word <= window_end ? 5'd0 : window_word + 5'd1;
      end
    end
  end

  // Lock decision
  always_comb begin
    for (int o = 0; o < OFFSETS; o++) begin
      offset_good[o] = errors[o] <= LOCK_ERRORS;
      offset_bad[o] = errors[o] >= UNLOCK_ERRORS;
    end
  end

  // Lowest qualifying offset, found in groups of six to keep the priority chain short
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |offset_good[6*g +: 6];
      group_lowest[g] = '0;
      for (int i = 5; i >= 0; i--) begin
        if (offset_good[6*g+i]) begin
          group_lowest[g] = 3'(i);
        end
      end
    end
    lowest_good = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        lowest_good = 7'(6 * g) + 7'(group_lowest[g]);
      end
    end
  end

  // The counts still hold the last window in the cycle after its end, because a new window
  // can only begin with the next valid word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_offset <= '0;
    end else if (evaluate) begin
      if (!locked && |offset_good) begin
        locked <= 1'b1;
        lock_offset <= lowest_good;
      end else if (locked && offset_bad[lock_offset]) begin
        locked <= 1'b0;
      end
    end
  end

  // Block extraction. The word after the one in stage 3 sits in stage 2 when it came one
  // cycle later, and still in stage 1 when an idle cycle came between them.
  assign next_word = valid_stage[2] ? stage2_word[64:0] : stage1_word[64:0];
  assign span = {next_word, stage3_word};
  assign span_shifted = 132'(span >> lock_offset);

  always_ff @(posedge out_clk) begin
    aln_blk0 <= span_shifted[65:0];
    aln_blk1 <= span_shifted[131:66];
  end

  // Short upper blocks
  // After two idle cycles or more the next word is not there yet, so the upper block ends in
  // a copy of its own word's first bits, and we flag it on aln_short. When the next word
  // reaches stage 2, the short word is still in stage 3 and the output flops are free, so we
  // cut the block again from the line bits and show it on aln_blk1 with aln_mend_valid.
  assign short = valid_stage[3] && !valid_stage[2] && !valid_stage[1] && lock_offset != 7'd0;
  assign mend = aln_short && valid_stage[2] && !valid_stage[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aln_short <= 1'b0;
      aln_mend_valid <= 1'b0;
    end else begin
      if (valid_stage[3]) begin
        aln_short <= short;
      end
      aln_mend_valid <= mend;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aln_lock <= 1'b0;
    end else begin
      aln_lock <= locked;
    end
  end

endmodule
