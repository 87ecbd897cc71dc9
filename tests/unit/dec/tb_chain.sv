// Sync unit, syndromes, both solvers, the search and the buffer together
module tb_chain #(
  parameter int P = 11
);

  // Aligned word to buffer output: sync unit, then the buffer's own delay
  localparam int OUTPUT_DELAY = 1 + 2 + 33 + (255 + P - 1) / P + 3 + 2 + 1 + 2 * 15 + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic         aln_valid;
  logic [65:0]  aln_blk0;
  logic [65:0]  aln_blk1;

  // Sync unit
  logic         cw_valid;
  logic [65:0]  cw_blk0;
  logic [65:0]  cw_blk1;
  logic [1:0]   cw_framed;
  logic [1:0]   cw_first;
  logic [1:0]   cw_parity;
  logic [4:0]   cw_index0;
  logic [4:0]   cw_index1;
  logic [2:0]   cw_seq0;
  logic [2:0]   cw_seq1;
  logic         cw_short;
  logic         cw_mend;
  logic         cw_lock;
  logic         decision_valid;
  logic         uncorrectable;
  logic         corrected;
  logic [3:0]   decision_tag;
  logic         undecoded_valid;
  logic [3:0]   undecoded_tag;

  dsrx_cwsync u_cwsync (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .aln_valid              (aln_valid),
    .aln_blk0               (aln_blk0),
    .aln_blk1               (aln_blk1),
    .aln_short              (1'b0),
    .aln_mend_valid         (1'b0),
    .aln_lock               (1'b1),
    .cfg_cwsync             (8'h42),
    .walk_done              (1'b1),
    .decision_valid         (decision_valid),
    .decision_uncorrectable (uncorrectable),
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

  // Syndromes
  logic [1:0]   solver_busy;
  logic [1:0]   solver_start;
  logic [255:0] syndrome;
  logic [3:0]   solver_tag;

  dsrx_syndrome u_syndrome (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  // Solvers, merged by valid as at the top
  logic [1:0]   lambda_valid;
  logic [135:0] lambda [2];
  logic [5:0]   degree [2];
  logic [3:0]   lambda_tag [2];
  logic [1:0]   omega_valid;
  logic [127:0] omega [2];

  for (genvar s = 0; s < 2; s++) begin : g_solver
    dsrx_bm u_bm (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .start        (solver_start[s]),
      .start_tag    (solver_tag),
      .syndrome     (syndrome),
      .busy         (solver_busy[s]),
      .lambda_valid (lambda_valid[s]),
      .lambda       (lambda[s]),
      .degree       (degree[s]),
      .tag          (lambda_tag[s]),
      .omega_valid  (omega_valid[s]),
      .omega        (omega[s])
    );
  end

  // Search
  logic         pattern_valid;
  logic [131:0] pattern;
  logic         pattern_last;
  logic         pattern_ready;

  dsrx_chien #(.P(P)) u_chien (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .lambda_valid   (|lambda_valid),
    .lambda         (lambda_valid[1] ? lambda[1] : lambda[0]),
    .degree         (lambda_valid[1] ? degree[1] : degree[0]),
    .tag            (lambda_valid[1] ? lambda_tag[1] : lambda_tag[0]),
    .omega_valid    (|omega_valid),
    .omega          (omega_valid[1] ? omega[1] : omega[0]),
    .decision_valid (decision_valid),
    .uncorrectable  (uncorrectable),
    .corrected      (corrected),
    .decision_tag   (decision_tag),
    .pattern_valid  (pattern_valid),
    .pattern        (pattern),
    .pattern_last   (pattern_last),
    .pattern_ready  (pattern_ready)
  );

  // Buffer
  logic         buf_valid;
  logic [65:0]  buf_blk0;
  logic [65:0]  buf_blk1;
  logic [1:0]   buf_data;
  logic [1:0]   buf_history;
  logic         buf_corrected;
  logic         buf_uncorrectable;
  logic         event_corrected;
  logic         event_uncorrectable;

  dsrx_cwbuf #(.P(P)) u_cwbuf (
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
    .cw_mend                (cw_mend),
    .decision_valid         (decision_valid),
    .decision_uncorrectable (uncorrectable),
    .decision_corrected     (corrected),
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

  logic [159:0] stimulus [4096];
  logic [159:0] expected [4096];
  logic         lock_at [4096];
  int           cycles;
  int           expected_count;
  int           cycle;
  int           next_word;
  int           errors;
  int           starts;
  int           undecoded;
  int           corrected_words;
  int           uncorrectable_words;
  int           reset_at;
  int           checked;
  string        name;

  // After a reset in mid-traffic a word either leaves as expected or, before
  // the new lock has framed its codeword, untouched and not delivered.
  task automatic check_output;
    logic [159:0] want;
    logic [135:0] got;
    logic [135:0] right;
    logic [135:0] untouched;
    logic [1:0]   data;
    int           due;
    int           written;
    while (next_word < expected_count) begin
      due     = int'(expected[next_word][159:144]);
      written = due - OUTPUT_DELAY;
      if (reset_at >= 0 && written < reset_at + 3 && due >= reset_at)
        next_word++;
      else if (due < cycle) begin
        $display("FAIL %s: word %0d missing at cycle %0d", name, next_word, due);
        errors++;
        next_word++;
      end else
        break;
    end
    if (!buf_valid)
      return;
    if (next_word >= expected_count) begin
      $display("FAIL %s: unexpected word at cycle %0d", name, cycle);
      errors++;
      return;
    end
    want      = expected[next_word];
    due       = int'(want[159:144]);
    written   = due - OUTPUT_DELAY;
    // The word was at the sync unit output one cycle after the aligned word.
    data      = want[133:132] & {2{lock_at[written + 1]}};
    got       = {buf_uncorrectable, buf_corrected, buf_data, buf_blk1, buf_blk0};
    right     = {want[135:134], data, want[131:0]};
    untouched = {4'b0000, stimulus[written][131:0]};
    if (due != cycle || (got != right && !(reset_at >= 0 && written > reset_at && got == untouched))) begin
      $display("FAIL %s: word %0d at cycle %0d (expected %0d): got %h, expected %h",
               name, next_word, cycle, due, got, right);
      errors++;
    end
    corrected_words     += int'(buf_corrected);
    uncorrectable_words += int'(buf_uncorrectable);
    checked++;
    next_word++;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $display("FAIL no +case given");
      $finish;
    end
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    for (int i = 0; i < 4096; i++) begin
      stimulus[i] = {1'b1, 159'd0};
      expected[i] = {1'b1, 159'd0};
      lock_at[i]  = 1'b0;
    end
    $readmemh({name, ".stim.hex"}, stimulus);
    $readmemh({name, ".expect.hex"}, expected);
    cycles = 0;
    while (cycles < 4096 && !stimulus[cycles][159])
      cycles++;
    expected_count = 0;
    while (expected_count < 4096 && !expected[expected_count][159])
      expected_count++;

    errors              = 0;
    checked             = 0;
    next_word           = 0;
    starts              = 0;
    undecoded           = 0;
    corrected_words     = 0;
    uncorrectable_words = 0;
    aln_valid           = 1'b0;
    aln_blk0            = '0;
    aln_blk1            = '0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Inputs change 1 after the edge, outputs are sampled 2 after it.
    for (cycle = 0; cycle < cycles; cycle++) begin
      #1;
      if (cycle == reset_at)
        rst_n = 1'b0;
      if (cycle == reset_at + 3)
        rst_n = 1'b1;
      aln_valid = stimulus[cycle][132];
      aln_blk1  = stimulus[cycle][131:66];
      aln_blk0  = stimulus[cycle][65:0];
      #1;
      lock_at[cycle] = cw_lock;
      starts    += int'(solver_start[0]) + int'(solver_start[1]);
      undecoded += int'(undecoded_valid);
      check_output();
      @(posedge clk);
    end

    if (next_word != expected_count) begin
      $display("FAIL %s: %0d of %0d words seen", name, next_word, expected_count);
      errors++;
    end
    // Only the unfinished codeword at the end goes undecoded.
    if (undecoded != 1) begin
      $display("FAIL %s: %0d codewords not decoded, expected 1", name, undecoded);
      errors++;
    end
    if (errors == 0)
      $display("PASS %s: %0d words out, %0d solver starts, %0d corrected and %0d uncorrectable words",
               name, checked, starts, corrected_words, uncorrectable_words);
    $finish;
  end

endmodule
