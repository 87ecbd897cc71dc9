// Codeword sync hunt and lock against a cycle model, with a stand-in decoder
module tb_cwsync;

  localparam int DECISION_LATENCY = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        aln_valid;
  logic [65:0] aln_blk0;
  logic [65:0] aln_blk1;
  logic        aln_lock;
  logic [7:0]  cfg_cwsync;
  logic        walk_done;
  logic        decision_valid;
  logic        decision_uncorrectable;
  logic [3:0]  decision_tag;
  logic        undecoded_valid;
  logic [3:0]  undecoded_tag;
  logic        cw_valid;
  logic [65:0] cw_blk0;
  logic [65:0] cw_blk1;
  logic [1:0]  cw_framed;
  logic [1:0]  cw_first;
  logic [1:0]  cw_parity;
  logic [4:0]  cw_index0;
  logic [4:0]  cw_index1;
  logic [2:0]  cw_seq0;
  logic [2:0]  cw_seq1;
  logic        cw_lock;

  dsrx_cwsync dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .aln_valid              (aln_valid),
    .aln_blk0               (aln_blk0),
    .aln_blk1               (aln_blk1),
    .aln_short              (1'b0),
    .aln_mend_valid         (1'b0),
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
    .cw_short               (),
    .cw_mend                (),
    .cw_lock                (cw_lock)
  );

  logic [159:0] stimulus [4096];
  logic [35:0]  expected [4096];
  logic [131:0] previous_word;
  int           cycles;
  int           cycle;
  int           errors;
  int           locked_cycles;
  int           lock_rises;
  int           want_rises;
  logic         lock_before;
  string        name;

  // Stand-in decoder, the same rules as the generator's
  logic         active;
  logic [3:0]   active_tag;
  int           active_next;
  logic         active_good;
  int           decide_at [256];
  logic [3:0]   decide_tag [256];
  logic [1:0]   decide_kind [256];
  int           decide_count;

  task automatic post(input int at, input logic [3:0] tag, input logic [1:0] kind);
    decide_at[decide_count]   = at;
    decide_tag[decide_count]  = tag;
    decide_kind[decide_count] = kind;
    decide_count++;
  endtask

  // kind: 1 good decision, 2 bad decision, 3 not decoded
  task automatic observe(input logic [35:0] truth);
    logic [4:0] index [2];
    logic [4:0] truth_index [2];
    logic       truth_good [2];
    logic [2:0] seq [2];
    index[0]       = cw_index0;
    index[1]       = cw_index1;
    seq[0]         = cw_seq0;
    seq[1]         = cw_seq1;
    truth_index[0] = truth[28:24];
    truth_index[1] = truth[33:29];
    truth_good[0]  = truth[34];
    truth_good[1]  = truth[35];
    if (!cw_valid)
      return;
    for (int k = 0; k < 2; k++) begin
      if (active && (!cw_framed[k] || int'(index[k]) != active_next)) begin
        post(cycle + 3, active_tag, 2'd3);
        active = 1'b0;
      end
      if (cw_framed[k] && index[k] == 5'd0) begin
        active      = 1'b1;
        active_tag  = {seq[k], 1'(k)};
        active_next = 0;
        active_good = truth_index[k] == 5'd0 && truth_good[k];
      end
      if (active && cw_framed[k] && int'(index[k]) == active_next) begin
        active_next++;
        if (index[k] == 5'd30) begin
          post(cycle + DECISION_LATENCY, active_tag, active_good ? 2'd1 : 2'd2);
          active = 1'b0;
        end
      end
    end
  endtask

  function automatic void apply(input logic [159:0] line);
    cfg_cwsync = line[154:147];
    walk_done  = line[146];
    aln_lock   = line[145];
    aln_valid  = line[144];
    aln_blk1   = line[131:66];
    aln_blk0   = line[65:0];
  endfunction

  task automatic drive_decisions;
    decision_valid         = 1'b0;
    decision_uncorrectable = 1'b0;
    decision_tag           = 4'd0;
    undecoded_valid        = 1'b0;
    undecoded_tag          = 4'd0;
    for (int i = 0; i < decide_count; i++) begin
      if (decide_at[i] != cycle)
        continue;
      if (decide_kind[i] == 2'd3) begin
        undecoded_valid = 1'b1;
        undecoded_tag   = decide_tag[i];
      end else begin
        decision_valid         = 1'b1;
        decision_uncorrectable = decide_kind[i] == 2'd2;
        decision_tag           = decide_tag[i];
      end
    end
  endtask

  task automatic check_outputs;
    logic [35:0] want;
    logic [23:0] got;
    want = expected[cycle];
    got  = {cw_lock, cw_seq1, cw_seq0, cw_index1, cw_index0, cw_parity, cw_first, cw_framed, cw_valid};
    if (got != want[23:0] || (cw_valid && {cw_blk1, cw_blk0} != previous_word)) begin
      $display("FAIL %s: cycle %0d got %h expected %h", name, cycle, got, want[23:0]);
      errors++;
    end
    if (cw_lock) begin
      locked_cycles++;
      // In lock every block of a sent codeword is framed where the line put it.
      if (cw_valid && want[28:24] != 5'd31 && (!cw_framed[0] || cw_index0 != want[28:24])
          || cw_valid && want[33:29] != 5'd31 && (!cw_framed[1] || cw_index1 != want[33:29])) begin
        $display("FAIL %s: cycle %0d framing in lock differs from the line", name, cycle);
        errors++;
      end
    end
    if (cw_lock && !lock_before)
      lock_rises++;
    lock_before = cw_lock;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $display("FAIL no +case given");
      $finish;
    end
    for (int i = 0; i < 4096; i++) begin
      stimulus[i] = {1'b1, 159'd0};
      expected[i] = {1'b1, 35'd0};
    end
    $readmemh({name, ".stim.hex"}, stimulus);
    $readmemh({name, ".expect.hex"}, expected);
    cycles = 0;
    while (cycles < 4096 && !stimulus[cycles][159])
      cycles++;

    errors        = 0;
    locked_cycles = 0;
    lock_rises    = 0;
    lock_before   = 1'b0;
    active        = 1'b0;
    active_tag    = 4'd0;
    active_next   = 0;
    active_good   = 1'b0;
    decide_count  = 0;
    previous_word = '0;
    cycle         = 0;
    apply('0);
    drive_decisions();

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Inputs change 1 after the edge, outputs are sampled 2 after it.
    for (cycle = 0; cycle < cycles; cycle++) begin
      #1;
      apply(stimulus[cycle]);
      drive_decisions();
      #1;
      check_outputs();
      observe(expected[cycle]);
      if (aln_valid)
        previous_word = {aln_blk1, aln_blk0};
      @(posedge clk);
    end

    if (!$value$plusargs("rises=%d", want_rises))
      want_rises = 1;
    if (lock_rises != want_rises) begin
      $display("FAIL %s: lock gained %0d times, expected %0d", name, lock_rises, want_rises);
      errors++;
    end
    if (errors == 0)
      $display("PASS %s: %0d cycles, %0d in lock, lock gained %0d times", name, cycles, locked_cycles, lock_rises);
    $finish;
  end

endmodule
