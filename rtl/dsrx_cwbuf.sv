// Codeword buffer. Every valid word is written with its block tags into
// nine slices and read back a fixed number of cycles later, so the output
// valid pattern is the input one delayed. By then the codeword's decision is
// in a small record indexed by its sequence number and the search unit has
// queued one error pattern per data-bearing word. We XOR the pattern into the
// words of a corrected codeword and rebuild each data block's sync bit 0 from
// sync bit 1, or force header 11 on every data block of a codeword that was
// not corrected.
module dsrx_cwbuf #(
  parameter int P = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cw_valid,
  input  logic [65:0]  cw_blk0,
  input  logic [65:0]  cw_blk1,
  input  logic [1:0]   cw_framed,
  input  logic [1:0]   cw_first,
  input  logic [1:0]   cw_parity,
  input  logic [2:0]   cw_seq0,
  input  logic [2:0]   cw_seq1,
  input  logic         cw_lock,
  input  logic         cw_mend,

  // Tag bit 0, the codeword phase, is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         decision_valid,
  input  logic         decision_uncorrectable,
  input  logic         decision_corrected,
  input  logic [3:0]   decision_tag,
  input  logic         undecoded_valid,
  input  logic [3:0]   undecoded_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         pattern_valid,
  input  logic [131:0] pattern,
  input  logic         pattern_last,
  output logic         pattern_ready,

  output logic         buf_valid,
  output logic [65:0]  buf_blk0,
  output logic [65:0]  buf_blk1,
  output logic [1:0]   buf_data,
  output logic [1:0]   buf_history,
  output logic         buf_corrected,
  output logic         buf_uncorrectable,
  output logic         event_corrected,
  output logic         event_uncorrectable
);

  // Delays from a word's cycle at the sync unit output
  // Word k of a codeword comes at most 2 (15 - k) cycles before the last word,
  // and its pattern is in the queue by the decision plus 3 + 2k, so every word
  // can be corrected 33 cycles after the decision's delay from the last word.
  // The record then holds the decision 5 cycles before word 0 is corrected.
  localparam int SEARCH_CYCLES       = (255 + P - 1) / P;
  localparam int DECISION_AFTER_LAST = 2 + 33 + SEARCH_CYCLES + 3;
  localparam int CORRECT_DELAY       = DECISION_AFTER_LAST + 2 + 1 + 2 * 15;
  localparam int READ_DELAY          = CORRECT_DELAY - 3;

  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] UNKNOWN       = 2'd0;
  localparam logic [1:0] UNDECODED     = 2'd1;
  localparam logic [1:0] UNCORRECTABLE = 2'd2;
  localparam logic [1:0] GOOD          = 2'd3;

  // Block tags: {seq, first, deliver, data}
  // A mended block 26 in the place of block 28 is tagged with deliver set and
  // data clear, so that it reaches the descrambler's history and nothing else.
  logic [1:0]   data_block;
  logic [1:0]   deliver;
  logic [11:0]  write_tags;
  logic [143:0] write_word;

  assign data_block = cw_framed & ~cw_parity;
  assign deliver    = {(data_block[1] && cw_lock) || cw_mend, data_block[0] && cw_lock};
  assign write_tags = {cw_seq1, cw_first[1], deliver[1], data_block[1],
                       cw_seq0, cw_first[0], deliver[0], data_block[0]};
  assign write_word = {write_tags, cw_blk1, cw_blk0};

  // Pointers and read timing
  logic [7:0]            write_pointer;
  logic [7:0]            read_pointer;
  logic [READ_DELAY-1:0] read_line;
  logic                  read_enable;
  logic [2:0]            read_stage;
  logic                  correct_valid;

  assign read_enable   = read_line[READ_DELAY-1];
  assign correct_valid = read_stage[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      read_line     <= '0;
      read_stage    <= 3'd0;
    end else begin
      if (cw_valid)
        write_pointer <= write_pointer + 8'd1;
      if (read_enable)
        read_pointer <= read_pointer + 8'd1;
      read_line  <= {read_line[READ_DELAY-2:0], cw_valid};
      read_stage <= {read_stage[1:0], read_enable};
    end
  end

  // Slices
  logic [143:0] read_word;

  for (genvar i = 0; i < 9; i++) begin : g_slice
    dsrx_sram2p u_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (cw_valid),
      .write_address (write_pointer),
      .write_data    (write_word[16*i +: 16]),
      .write_mask    (16'hffff),
      .read_enable   (read_enable),
      .read_address  (read_pointer),
      .read_data     (read_word[16*i +: 16])
    );
  end

  // Decision record
  logic [1:0] record_state [8];
  logic [7:0] record_corrected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++)
        record_state[s] <= UNKNOWN;
      record_corrected <= 8'd0;
    end else begin
      if (cw_valid && cw_first[0])
        record_state[cw_seq0] <= UNKNOWN;
      if (cw_valid && cw_first[1])
        record_state[cw_seq1] <= UNKNOWN;
      if (decision_valid) begin
        record_state[decision_tag[3:1]]     <= decision_uncorrectable ? UNCORRECTABLE : GOOD;
        record_corrected[decision_tag[3:1]] <= decision_corrected;
      end
      if (undecoded_valid)
        record_state[undecoded_tag[3:1]] <= UNDECODED;
    end
  end

  // Pattern queue
  logic [132:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic         push;
  logic         pop;

  assign pattern_ready = (queue_count < 3'(QUEUE_DEPTH));
  assign push          = pattern_valid && pattern_ready;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [132:0] entry;

    dsrx_cg u_entry_cg (
      .clk         (clk),
      .enable      (push && queue_write == 2'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {pattern_last, pattern};
    end

    assign queue_entry[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      if (push && !pop)
        queue_count <= queue_count + 3'd1;
      else if (pop && !push)
        queue_count <= queue_count - 3'd1;
    end
  end

  // Correction of the captured word
  logic [65:0]  read_blk0;
  logic [65:0]  read_blk1;
  logic [5:0]   read_tag0;
  logic [5:0]   read_tag1;
  logic [1:0]   read_data_block;
  logic [1:0]   read_deliver;
  logic [1:0]   read_history;
  logic         read_first;
  logic [2:0]   word_seq;
  logic [1:0]   status;
  logic         good;
  logic         decided;
  logic         has_data;
  logic [131:0] head_pattern;

  assign read_blk0       = read_word[65:0];
  assign read_blk1       = read_word[131:66];
  assign read_tag0       = read_word[137:132];
  assign read_tag1       = read_word[143:138];
  assign read_data_block = {read_tag1[0], read_tag0[0]};
  assign read_deliver    = {read_tag1[1], read_tag0[1]} & read_data_block;
  assign read_history    = {read_tag1[1], read_tag0[1]} | read_data_block;
  assign read_first      = (read_tag0[2] && read_tag0[0]) || (read_tag1[2] && read_tag1[0]);
  assign word_seq        = read_tag0[0] ? read_tag0[5:3] : read_tag1[5:3];
  assign status          = record_state[word_seq];
  assign good            = (status == GOOD);
  assign decided         = (status == GOOD) || (status == UNCORRECTABLE);
  assign has_data        = |read_data_block;
  assign head_pattern    = queue_entry[queue_read][131:0];

  assign pop = correct_valid && has_data && decided;

  function automatic logic [65:0] rebuild(input logic [65:0] block, input logic [65:0] error,
                                          input logic data, input logic corrected);
    logic [65:0] result;
    result = block;
    if (data && corrected) begin
      result    = block ^ error;
      result[0] = !result[1];
    end else if (data) begin
      result[1:0] = 2'b11;
    end
    return result;
  endfunction

  logic [65:0] fixed_blk0;
  logic [65:0] fixed_blk1;

  assign fixed_blk0 = rebuild(read_blk0, head_pattern[65:0], read_data_block[0], good);
  assign fixed_blk1 = rebuild(read_blk1, head_pattern[131:66], read_data_block[1], good);

  // Output
  logic output_clk;

  dsrx_cg u_output_cg (
    .clk         (clk),
    .enable      (correct_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    buf_blk0 <= fixed_blk0;
    buf_blk1 <= fixed_blk1;
  end

  logic word_corrected;
  logic first_delivered;

  assign word_corrected  = good && record_corrected[word_seq];
  assign first_delivered = read_first && (read_tag0[2] ? read_deliver[0] : read_deliver[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_valid           <= 1'b0;
      buf_data            <= 2'b00;
      buf_history         <= 2'b00;
      buf_corrected       <= 1'b0;
      buf_uncorrectable   <= 1'b0;
      event_corrected     <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      buf_valid           <= correct_valid;
      buf_data            <= correct_valid ? read_deliver : 2'b00;
      buf_history         <= correct_valid ? read_history : 2'b00;
      buf_corrected       <= correct_valid && has_data && word_corrected;
      buf_uncorrectable   <= correct_valid && has_data && !good;
      event_corrected     <= correct_valid && first_delivered && word_corrected;
      event_uncorrectable <= correct_valid && first_delivered && !good;
    end
  end

  // The decision is known when any word of its codeword is corrected, and
  // the word's pattern is in the queue, right after the last pattern of the
  // codeword before.
  logic after_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      after_last <= 1'b1;
    else if (pop)
      after_last <= queue_entry[queue_read][132];
  end

  always_ff @(posedge clk) begin
    if (correct_valid && has_data)
      assert (status != UNKNOWN);
    if (pop)
      assert (queue_count != 3'd0);
    if (pop && read_first)
      assert (after_last);
  end

endmodule
