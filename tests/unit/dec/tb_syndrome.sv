// Syndrome unit against the reference model, one case file per run
module tb_syndrome;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic         cw_valid;
  logic [65:0]  cw_blk0;
  logic [65:0]  cw_blk1;
  logic [1:0]   cw_framed;
  logic [1:0]   cw_first;
  logic [4:0]   cw_index0;
  logic [4:0]   cw_index1;
  logic [2:0]   cw_seq0;
  logic [2:0]   cw_seq1;
  logic [1:0]   solver_busy;
  logic [1:0]   solver_start;
  logic [255:0] syndrome;
  logic [3:0]   solver_tag;
  logic         undecoded_valid;
  logic [3:0]   undecoded_tag;

  dsrx_syndrome dut (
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
    .cw_short        (1'b0),
    .solver_busy     (solver_busy),
    .solver_start    (solver_start),
    .syndrome        (syndrome),
    .solver_tag      (solver_tag),
    .undecoded_valid (undecoded_valid),
    .undecoded_tag   (undecoded_tag)
  );

  logic [159:0] stimulus [8192];
  logic [279:0] expected [512];
  int           cycles;
  int           events;
  int           cycle;
  int           seen;
  int           errors;
  int           busy_count [2];
  logic [1:0]   force_busy;
  logic [1:0]   last_start;
  string        name;

  function automatic void apply(input logic [159:0] line);
    force_busy = line[154:153];
    cw_valid   = line[152];
    cw_framed  = line[151:150];
    cw_first   = line[149:148];
    cw_index0  = line[147:143];
    cw_index1  = line[142:138];
    cw_seq0    = line[137:135];
    cw_seq1    = line[134:132];
    cw_blk1    = line[131:66];
    cw_blk0    = line[65:0];
  endfunction

  assign solver_busy = force_busy | {busy_count[1] != 0, busy_count[0] != 0};

  task automatic check_event(input int kind, input int solver, input logic [3:0] tag);
    logic [279:0] want;
    if (seen >= events) begin
      $display("FAIL %s: unexpected event at cycle %0d", name, cycle);
      errors++;
      return;
    end
    want = expected[seen];
    if (int'(want[279:264]) != cycle || int'(want[261]) != kind || want[259:256] != tag
        || (kind == 0 && (int'(want[260]) != solver || want[255:0] != syndrome))) begin
      $display("FAIL %s: event %0d at cycle %0d kind %0d solver %0d tag %h, expected cycle %0d kind %0d solver %0d tag %h%s",
               name, seen, cycle, kind, solver, tag, want[279:264], want[261], want[260], want[259:256],
               (kind == 0 && want[255:0] != syndrome) ? " (syndromes differ)" : "");
      errors++;
    end
    seen++;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $display("FAIL no +case given");
      $finish;
    end
    for (int i = 0; i < 8192; i++)
      stimulus[i] = {1'b1, 159'd0};
    for (int i = 0; i < 512; i++)
      expected[i] = '1;
    $readmemh({name, ".stim.hex"}, stimulus);
    $readmemh({name, ".expect.hex"}, expected);
    cycles = 0;
    while (cycles < 8192 && !stimulus[cycles][159])
      cycles++;
    events = 0;
    while (events < 512 && expected[events] !== '1)
      events++;
    errors        = 0;
    seen          = 0;
    busy_count[0] = 0;
    busy_count[1] = 0;
    apply('0);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    last_start = 2'b00;

    // Inputs change 1 after the edge, outputs are sampled 2 after it.
    for (cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int s = 0; s < 2; s++) begin
        if (last_start[s])
          busy_count[s] = 41;
        else if (busy_count[s] != 0)
          busy_count[s]--;
      end
      apply(stimulus[cycle]);
      #1;
      last_start = solver_start;
      if (solver_start[0])
        check_event(0, 0, solver_tag);
      if (solver_start[1])
        check_event(0, 1, solver_tag);
      if (undecoded_valid)
        check_event(1, 0, undecoded_tag);
      if (solver_start == 2'b11) begin
        $display("FAIL %s: both solvers started at cycle %0d", name, cycle);
        errors++;
      end
      @(posedge clk);
    end

    if (seen != events) begin
      $display("FAIL %s: %0d of %0d events seen", name, seen, events);
      errors++;
    end
    if (errors == 0)
      $display("PASS %s: %0d codewords over %0d cycles", name, events, cycles);
    $finish;
  end

endmodule
