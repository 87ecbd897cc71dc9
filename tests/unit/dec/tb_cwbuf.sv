// Codeword buffer with a stand-in for the search unit, one case file per run
module tb_cwbuf #(
  parameter int P = 11
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic         cw_valid;
  logic [65:0]  cw_blk0;
  logic [65:0]  cw_blk1;
  logic [1:0]   cw_framed;
  logic [1:0]   cw_first;
  logic [1:0]   cw_parity;
  logic [2:0]   cw_seq0;
  logic [2:0]   cw_seq1;
  logic         cw_lock;
  logic         decision_valid;
  logic         decision_uncorrectable;
  logic         decision_corrected;
  logic [3:0]   decision_tag;
  logic         undecoded_valid;
  logic [3:0]   undecoded_tag;
  logic         pattern_valid;
  logic [131:0] pattern;
  logic         pattern_last;
  logic         pattern_ready;
  logic         buf_valid;
  logic [65:0]  buf_blk0;
  logic [65:0]  buf_blk1;
  logic [1:0]   buf_data;
  logic         buf_corrected;
  logic         buf_uncorrectable;
  logic         event_corrected;
  logic         event_uncorrectable;

  dsrx_cwbuf #(.P(P)) dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .cw_valid               (cw_valid),
    .cw_blk0                (cw_blk0),
    .cw_blk1                (cw_blk1),
    .cw_framed              (cw_framed),
    .cw_first               (cw_first),
    .cw_parity              (cw_parity),
    .cw_seq0                (cw_seq0),
    .cw_seq1                (cw_seq1),
    .cw_lock                (cw_lock),
    .cw_mend                (1'b0),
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
    .buf_history            (),
    .buf_corrected          (buf_corrected),
    .buf_uncorrectable      (buf_uncorrectable),
    .event_corrected        (event_corrected),
    .event_uncorrectable    (event_uncorrectable)
  );

  logic [159:0] stimulus [4096];
  logic [159:0] patterns [1024];
  logic [159:0] expected [4096];
  int           cycles;
  int           pattern_count;
  int           expected_count;
  int           cycle;
  int           next_pattern;
  int           next_word;
  int           errors;
  int           corrected_events;
  int           uncorrectable_events;
  logic         taken;
  string        name;

  function automatic void apply(input logic [159:0] line);
    undecoded_valid        = line[157];
    undecoded_tag          = line[156:153];
    decision_valid         = line[152];
    decision_uncorrectable = line[151];
    decision_corrected     = line[150];
    decision_tag           = line[149:146];
    cw_valid               = line[145];
    cw_lock                = line[144];
    cw_framed              = line[143:142];
    cw_parity              = line[141:140];
    cw_first               = line[139:138];
    cw_seq0                = line[137:135];
    cw_seq1                = line[134:132];
    cw_blk1                = line[131:66];
    cw_blk0                = line[65:0];
  endfunction

  task automatic check_output;
    logic [159:0] want;
    logic [137:0] got;
    if (next_word < expected_count && int'(expected[next_word][159:144]) < cycle) begin
      $display("FAIL %s: word %0d missing at cycle %0d", name, next_word, expected[next_word][159:144]);
      errors++;
      next_word++;
    end
    if (!buf_valid)
      return;
    if (next_word >= expected_count) begin
      $display("FAIL %s: unexpected word at cycle %0d", name, cycle);
      errors++;
      return;
    end
    want = expected[next_word];
    got  = {event_uncorrectable, event_corrected, buf_uncorrectable, buf_corrected, buf_data, buf_blk1, buf_blk0};
    if (int'(want[159:144]) != cycle || got != want[137:0]) begin
      $display("FAIL %s: word %0d at cycle %0d (expected %0d): got %h, expected %h",
               name, next_word, cycle, want[159:144], got, want[137:0]);
      errors++;
    end
    corrected_events     += int'(event_corrected);
    uncorrectable_events += int'(event_uncorrectable);
    next_word++;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $display("FAIL no +case given");
      $finish;
    end
    for (int i = 0; i < 4096; i++) begin
      stimulus[i] = {1'b1, 159'd0};
      expected[i] = {1'b1, 159'd0};
    end
    for (int i = 0; i < 1024; i++)
      patterns[i] = {1'b1, 159'd0};
    $readmemh({name, ".stim.hex"}, stimulus);
    $readmemh({name, ".pattern.hex"}, patterns);
    $readmemh({name, ".expect.hex"}, expected);
    cycles = 0;
    while (cycles < 4096 && !stimulus[cycles][159])
      cycles++;
    pattern_count = 0;
    while (pattern_count < 1024 && !patterns[pattern_count][159])
      pattern_count++;
    expected_count = 0;
    while (expected_count < 4096 && !expected[expected_count][159])
      expected_count++;

    errors               = 0;
    next_pattern         = 0;
    next_word            = 0;
    corrected_events     = 0;
    uncorrectable_events = 0;
    taken                = 1'b0;
    apply('0);
    pattern_valid = 1'b0;
    pattern       = '0;
    pattern_last  = 1'b0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Inputs change 1 after the edge, outputs are sampled 2 after it.
    for (cycle = 0; cycle < cycles; cycle++) begin
      #1;
      if (taken)
        next_pattern++;
      apply(stimulus[cycle]);
      pattern_valid = next_pattern < pattern_count && int'(patterns[next_pattern][147:133]) <= cycle;
      pattern       = pattern_valid ? patterns[next_pattern][131:0] : '0;
      pattern_last  = pattern_valid && patterns[next_pattern][132];
      #1;
      taken = pattern_valid && pattern_ready;
      check_output();
      @(posedge clk);
    end

    if (next_word != expected_count) begin
      $display("FAIL %s: %0d of %0d words seen", name, next_word, expected_count);
      errors++;
    end
    if (next_pattern != pattern_count) begin
      $display("FAIL %s: %0d of %0d patterns taken", name, next_pattern, pattern_count);
      errors++;
    end
    if (errors == 0)
      $display("PASS %s: %0d words, %0d corrected and %0d uncorrectable events",
               name, expected_count, corrected_events, uncorrectable_events);
    $finish;
  end

endmodule
