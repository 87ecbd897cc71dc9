// Unit test of dsrx_descram against a bit-serial Clause 49 scrambler
`timescale 1ns/1ps

module descram_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        buf_valid = 1'b0;
  logic [65:0] buf_blk0 = '0;
  logic [65:0] buf_blk1 = '0;
  logic [1:0]  buf_data = '0;
  logic        buf_corrected = 1'b0;
  logic        buf_uncorrectable = 1'b0;
  logic        dsc_valid;
  logic [65:0] dsc_blk0;
  logic [65:0] dsc_blk1;
  logic [1:0]  dsc_data;
  logic        dsc_corrected;
  logic        dsc_uncorrectable;

  dsrx_descram dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .buf_valid         (buf_valid),
    .buf_blk0          (buf_blk0),
    .buf_blk1          (buf_blk1),
    .buf_data          (buf_data),
    .buf_history       (buf_data),
    .buf_corrected     (buf_corrected),
    .buf_uncorrectable (buf_uncorrectable),
    .dsc_valid         (dsc_valid),
    .dsc_blk0          (dsc_blk0),
    .dsc_blk1          (dsc_blk1),
    .dsc_data          (dsc_data),
    .dsc_corrected     (dsc_corrected),
    .dsc_uncorrectable (dsc_uncorrectable)
  );

  always #3.63635 clk = ~clk;

  // Scrambler state, most recent line bit in bit 0
  bit [57:0]   state;
  int          passed;
  int          failed;
  int          errors;
  int          blocks_checked;
  int          plain_bits_seen;

  // What the outputs must show one cycle later
  bit          expect_valid;
  bit [1:0]    expect_data;
  bit [65:0]   expect_blk0;
  bit [65:0]   expect_blk1;
  bit          expect_corrected;
  bit          expect_uncorrectable;
  bit [1:0]    expect_known;

  function automatic bit [65:0] random66();
    return {$urandom(), $urandom(), 2'($urandom())};
  endfunction

  function automatic bit [63:0] scramble(input bit [63:0] plain);
    bit [63:0] line;
    for (int i = 0; i < 64; i++) begin
      line[i] = plain[i] ^ state[38] ^ state[57];
      state = {state[56:0], line[i]};
    end
    return line;
  endfunction

  task automatic error(input string text);
    if (errors < 5) begin
      $display("  error: %s", text);
    end
    errors++;
  endtask

  task automatic check_outputs();
    if (dsc_valid !== expect_valid) begin
      error($sformatf("dsc_valid %b, expected %b", dsc_valid, expect_valid));
    end
    if (expect_valid) begin
      if (dsc_data !== expect_data) begin
        error($sformatf("dsc_data %b, expected %b", dsc_data, expect_data));
      end
      if (dsc_corrected !== expect_corrected || dsc_uncorrectable !== expect_uncorrectable) begin
        error("status flags");
      end
      if (expect_known[0]) begin
        blocks_checked++;
        if (dsc_blk0 !== expect_blk0) begin
          error($sformatf("blk0 %h, expected %h", dsc_blk0, expect_blk0));
        end
      end
      if (expect_known[1]) begin
        blocks_checked++;
        if (dsc_blk1 !== expect_blk1) begin
          error($sformatf("blk1 %h, expected %h", dsc_blk1, expect_blk1));
        end
      end
    end
  endtask

  // A data block is only checked once 58 plain bits have passed since the scrambler was
  // started from a state the descrambler does not know.
  task automatic drive(input int valid_percent, input int data_percent);
    bit [65:0] plain0;
    bit [65:0] plain1;
    bit [65:0] line0;
    bit [65:0] line1;
    bit [1:0]  data;
    @(negedge clk);
    check_outputs();
    plain0 = random66();
    plain1 = random66();
    line0 = plain0;
    line1 = plain1;
    data[0] = $urandom_range(99) < data_percent;
    data[1] = $urandom_range(99) < data_percent;
    buf_valid = $urandom_range(99) < valid_percent;
    expect_known = 2'b00;
    if (buf_valid) begin
      if (data[0]) begin
        line0[65:2] = scramble(plain0[65:2]);
        expect_known[0] = plain_bits_seen >= 58;
        plain_bits_seen += 64;
      end else begin
        expect_known[0] = 1'b1;
      end
      if (data[1]) begin
        line1[65:2] = scramble(plain1[65:2]);
        expect_known[1] = plain_bits_seen >= 58;
        plain_bits_seen += 64;
      end else begin
        expect_known[1] = 1'b1;
      end
    end
    buf_blk0 = line0;
    buf_blk1 = line1;
    buf_data = data;
    buf_corrected = 1'($urandom());
    buf_uncorrectable = 1'($urandom());
    expect_valid = buf_valid;
    expect_data = buf_valid ? data : 2'b00;
    expect_blk0 = plain0;
    expect_blk1 = plain1;
    expect_corrected = buf_corrected;
    expect_uncorrectable = buf_uncorrectable;
  endtask

  task automatic start(input bit known_state);
    errors = 0;
    blocks_checked = 0;
    @(negedge clk);
    rst_n = 1'b0;
    buf_valid = 1'b0;
    expect_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    state = known_state ? '0 : {$urandom(), 26'($urandom())};
    plain_bits_seen = known_state ? 58 : 0;
  endtask

  task automatic finish(input string name);
    if (errors == 0 && blocks_checked > 100) begin
      passed++;
      $display("PASS %s (%0d blocks checked)", name, blocks_checked);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors, %0d blocks checked)", name, errors, blocks_checked);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;

    // From reset the descrambler starts at zero, like this scrambler
    start(1'b1);
    repeat (2000) begin
      drive(57, 100);
    end
    finish("all_data_from_reset");

    start(1'b1);
    repeat (2000) begin
      drive(57, 80);
    end
    finish("parity_and_idle_slots_hold_state");

    start(1'b1);
    repeat (2000) begin
      drive(100, 30);
    end
    finish("sparse_data");

    // Unknown start state: right after 58 bits
    start(1'b0);
    repeat (2000) begin
      drive(57, 70);
    end
    finish("self_synchronises");

    $display("descram: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
