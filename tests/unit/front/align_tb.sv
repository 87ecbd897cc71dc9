// Unit test of dsrx_align
`timescale 1ns/1ps

module align_tb;

  localparam int ALIGN_CYCLES = 4;

  // Line kinds
  localparam int LINE_CODEWORDS = 0;
  localparam int LINE_RANDOM = 1;
  localparam int LINE_TWO_GRIDS = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [131:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         aln_valid;
  logic [65:0]  aln_blk0;
  logic [65:0]  aln_blk1;
  logic         aln_lock;

  dsrx_align dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .aln_valid      (aln_valid),
    .aln_blk0       (aln_blk0),
    .aln_blk1       (aln_blk1),
    .aln_short      (),
    .aln_mend_valid (),
    .aln_lock       (aln_lock)
  );

  always #3.63635 clk = ~clk;

  // Line model: every queued bit carries its index within its block, or -1
  bit         line_bit[$];
  int         line_tag[$];
  int         line_kind;
  int         grid_a;
  int         grid_b;
  int         block_index;
  int         bad_per_codeword;
  int         gear_acc;
  int         cycle;

  // Words in flight
  int         word_cycle[$];
  bit         word_known[$];
  bit [131:0] word_expect[$];

  // Results of the current test
  int         errors;
  int         words_in;
  int         words_out;
  int         checked;
  int         lock_rises;
  int         lock_falls;
  int         first_lock_word;
  bit         lock_last;
  bit         check_data;
  bit         wait_fall;
  bit         wait_rise;
  int         passed;
  int         failed;

  function automatic bit [65:0] random66();
    return {$urandom(), $urandom(), 2'($urandom())};
  endfunction

  task automatic push_bits(input bit [65:0] bits, input int first_tag);
    for (int i = 0; i < 66; i++) begin
      line_bit.push_back(bits[i]);
      line_tag.push_back(first_tag < 0 ? -1 : (first_tag + i) % 66);
    end
  endtask

  task automatic push_block();
    bit [65:0] block;
    int        low;
    block = random66();
    case (line_kind)
      LINE_RANDOM: begin
        push_bits(block, -1);
      end
      LINE_TWO_GRIDS: begin
        block[grid_a] = ~block[grid_a+1];
        block[grid_b] = ~block[grid_b+1];
        low = grid_a < grid_b ? grid_a : grid_b;
        push_bits(block, 66 - low);
      end
      default: begin
        if (block_index < bad_per_codeword) begin
          block[1:0] = block[0] ? 2'b11 : 2'b00;
        end else if (block_index < 27) begin
          block[1] = ~block[0];
        end else if (block_index == 27 || block_index == 30) begin
          block[1:0] = 2'b00;
        end else begin
          block[1:0] = 2'b11;
        end
        block_index = (block_index + 1) % 31;
        push_bits(block, 0);
      end
    endcase
  endtask

  // A word is known when two whole blocks start at one of its first 66 bits
  task automatic emit_word();
    bit [131:0] word;
    bit [131:0] expect_bits;
    bit         known;
    bit         intact;
    while (line_bit.size() < 264) begin
      push_block();
    end
    for (int i = 0; i < 132; i++) begin
      word[i] = line_bit[i];
    end
    known = 1'b0;
    expect_bits = '0;
    for (int o = 0; o < 66 && !known; o++) begin
      if (line_tag[o] == 0) begin
        intact = 1'b1;
        for (int i = 0; i < 132; i++) begin
          if (line_tag[o+i] != i % 66) begin
            intact = 1'b0;
          end
          expect_bits[i] = line_bit[o+i];
        end
        known = intact;
      end
    end
    repeat (132) begin
      void'(line_bit.pop_front());
      void'(line_tag.pop_front());
    end
    rx_data = word;
    rx_valid = 1'b1;
    word_cycle.push_back(cycle);
    word_known.push_back(known);
    word_expect.push_back(expect_bits);
    words_in++;
  endtask

  task automatic error(input string text);
    if (errors < 5) begin
      $display("  error at cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // One cycle: look at the outputs, then drive the next inputs
  task automatic step(input bit in_reset);
    bit [131:0] expect_bits;
    bit         known;
    int         sent;
    @(negedge clk);
    cycle++;
    if (!in_reset) begin
      if (aln_valid) begin
        if (word_cycle.size() == 0) begin
          error("aln_valid without a word");
        end else begin
          sent = word_cycle.pop_front();
          known = word_known.pop_front();
          expect_bits = word_expect.pop_front();
          words_out++;
          if (cycle - sent != ALIGN_CYCLES) begin
            error($sformatf("word left after %0d cycles", cycle - sent));
          end
          if (aln_lock && check_data && known) begin
            checked++;
            if ({aln_blk1, aln_blk0} != expect_bits) begin
              error($sformatf("blocks %h %h, expected %h", aln_blk1, aln_blk0, expect_bits));
            end
          end
        end
      end else if (word_cycle.size() > 0 && cycle - word_cycle[0] >= ALIGN_CYCLES) begin
        error("word did not leave");
        void'(word_cycle.pop_front());
        void'(word_known.pop_front());
        void'(word_expect.pop_front());
      end
      if (aln_lock && !lock_last) begin
        lock_rises++;
        if (first_lock_word < 0) begin
          first_lock_word = words_out;
        end
        if (wait_rise) begin
          check_data = 1'b1;
          wait_rise = 1'b0;
        end
      end
      if (!aln_lock && lock_last) begin
        lock_falls++;
        if (wait_fall) begin
          wait_fall = 1'b0;
          wait_rise = 1'b1;
        end
      end
      lock_last = aln_lock;
    end
    rst_n = !in_reset;
    gear_acc += 75;
    if (gear_acc >= 132) begin
      gear_acc -= 132;
      if (in_reset) begin
        rx_data = {random66(), random66()};
        rx_valid = 1'b1;
      end else begin
        emit_word();
      end
    end else begin
      rx_data = {random66(), random66()};
      rx_valid = 1'b0;
    end
  endtask

  task automatic start(input int kind, input int prefix);
    line_bit.delete();
    line_tag.delete();
    word_cycle.delete();
    word_known.delete();
    word_expect.delete();
    line_kind = kind;
    bad_per_codeword = 0;
    block_index = $urandom_range(30);
    gear_acc = $urandom_range(131);
    errors = 0;
    words_in = 0;
    words_out = 0;
    checked = 0;
    lock_rises = 0;
    lock_falls = 0;
    first_lock_word = -1;
    lock_last = 1'b0;
    check_data = 1'b1;
    wait_fall = 1'b0;
    wait_rise = 1'b0;
    for (int i = 0; i < prefix; i++) begin
      line_bit.push_back(1'($urandom()));
      line_tag.push_back(-1);
    end
    repeat (5) begin
      step(1'b1);
    end
  endtask

  task automatic run_words(input int count);
    int target;
    target = words_in + count;
    while (words_in < target) begin
      step(1'b0);
    end
  endtask

  task automatic finish(input string name, input bit ok);
    if (ok && errors == 0) begin
      passed++;
      $display("PASS %s (%0d words checked)", name, checked);
    end else begin
      failed++;
      $display("FAIL %s (errors %0d, rises %0d, falls %0d, first lock after word %0d, checked %0d)",
               name, errors, lock_rises, lock_falls, first_lock_word, checked);
    end
  endtask

  // Slip by one bit after lock, by dropping a bit or inserting one
  task automatic slip_test(input string name, input bit insert);
    start(LINE_CODEWORDS, $urandom_range(65));
    run_words(100);
    if (insert) begin
      line_bit.push_front(1'($urandom()));
      line_tag.push_front(-1);
    end else begin
      void'(line_bit.pop_front());
      void'(line_tag.pop_front());
    end
    check_data = 1'b0;
    wait_fall = 1'b1;
    checked = 0;
    run_words(160);
    finish(name, lock_rises == 2 && lock_falls == 1 && check_data && checked > 40);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;

    // Every offset locks within two windows, with the fixed latency
    for (int offset = 0; offset < 66; offset++) begin
      start(LINE_CODEWORDS, offset);
      run_words(100);
      finish($sformatf("lock_offset_%0d", offset),
             lock_rises == 1 && lock_falls == 0 && first_lock_word <= 62 && checked > 30);
    end

    slip_test("slip_drop_bit", 1'b0);
    slip_test("slip_insert_bit", 1'b1);

    // Random line never locks
    start(LINE_RANDOM, 0);
    run_words(31 * 60);
    finish("random_no_lock", lock_rises == 0 && words_out > 31 * 59);

    // Lock threshold: 50 locks, 48 does not
    start(LINE_CODEWORDS, $urandom_range(65));
    bad_per_codeword = 2;
    run_words(100);
    finish("lock_at_score_50", lock_rises == 1 && first_lock_word <= 62);

    start(LINE_CODEWORDS, $urandom_range(65));
    bad_per_codeword = 3;
    run_words(31 * 12);
    finish("no_lock_at_score_48", lock_rises == 0);

    // Unlock threshold: 40 holds, 38 lets go
    start(LINE_CODEWORDS, $urandom_range(65));
    run_words(70);
    bad_per_codeword = 7;
    run_words(31 * 12);
    finish("hold_lock_at_score_40", lock_rises == 1 && lock_falls == 0);

    start(LINE_CODEWORDS, $urandom_range(65));
    run_words(70);
    bad_per_codeword = 8;
    run_words(100);
    finish("lose_lock_at_score_38", lock_rises == 1 && lock_falls == 1);

    // Two offsets qualify and the lower one wins
    start(LINE_TWO_GRIDS, 0);
    grid_a = 41;
    grid_b = 7;
    run_words(100);
    finish("lowest_offset_wins", lock_rises == 1 && checked > 30);

    $display("align: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
