`timescale 1ns/1ps

// Whole receiver against a generated line, every lane and status bit checked
module rx_tb #(
  parameter int P = 13
);

  localparam int LATENCY = 86 + (255 + P - 1) / P;
  localparam int DRAIN = LATENCY + 80;
  localparam int MAX_REPORTS = 40;

  localparam int REQUIRED = 0;
  localparam int ACQUIRE = 1;
  localparam int LOSS = 2;
  localparam int END = 3;
  localparam int TAIL = 4;

  logic          clk_core = 1'b0;
  logic          clk_ref = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ref_n = 1'b0;
  logic [131:0]  rx_data = '0;
  logic          rx_valid = 1'b0;
  logic [63:0]   mac_data0;
  logic [7:0]    mac_ctrl0;
  logic          mac_valid0;
  logic [63:0]   mac_data1;
  logic [7:0]    mac_ctrl1;
  logic          mac_valid1;
  logic [14:0]   mac_llid;
  logic          mac_accept;
  logic          mac_llid_valid;
  logic [4:0]    mac_fec_status;
  logic [31:0]   mac_mpcp_time;
  logic          ref_los;
  logic [16:0]   scan_out;

  always #3.636 clk_core = !clk_core;
  always #20 clk_ref = !clk_ref;

  dsrx #(.P(P)) dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ref        (clk_ref),
    .rst_ref_n      (rst_ref_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .mac_data0      (mac_data0),
    .mac_ctrl0      (mac_ctrl0),
    .mac_valid0     (mac_valid0),
    .mac_data1      (mac_data1),
    .mac_ctrl1      (mac_ctrl1),
    .mac_valid1     (mac_valid1),
    .mac_llid       (mac_llid),
    .mac_accept     (mac_accept),
    .mac_llid_valid (mac_llid_valid),
    .mac_fec_status (mac_fec_status),
    .mac_mpcp_time  (mac_mpcp_time),
    .ref_los        (ref_los),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // Case files
  string          case_name;
  bit [132:0]     line [$];
  int             block_slot [$];
  int             block_zone [$];
  int             block_kind [$];
  int             block_codeword [$];
  bit [7:0]       block_ctrl [$];
  bit [63:0]      block_data [$];
  bit [1:0]       block_status [$];
  bit             block_seen [$];
  bit [7:0]       got_ctrl [$];
  bit [63:0]      got_data [$];
  bit [1:0]       got_status [$];
  int             slot_block [int];
  int             expected_losses;

  int             errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("FAIL: %s: %s", case_name, message);
  endfunction

  task automatic load_case();
    int        file;
    bit [132:0] entry;
    int        cycle, lane, zone, kind, codeword, status;
    bit [7:0]  ctrl;
    bit [63:0] data;

    file = $fopen({case_name, ".line.hex"}, "r");
    if (file == 0) begin
      $display("FAIL: %s: no line file", case_name);
      $finish;
    end
    while ($fscanf(file, "%h", entry) == 1)
      line.push_back(entry);
    $fclose(file);

    file = $fopen({case_name, ".expect.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: %s: no expect file", case_name);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d %d %h %h %d", cycle, lane, zone, kind, codeword, ctrl, data, status) == 8) begin
      slot_block[2 * (cycle + LATENCY) + lane] = block_slot.size();
      block_slot.push_back(2 * (cycle + LATENCY) + lane);
      block_zone.push_back(zone);
      block_kind.push_back(kind);
      block_codeword.push_back(codeword);
      block_ctrl.push_back(ctrl);
      block_data.push_back(data);
      block_status.push_back(status[1:0]);
      block_seen.push_back(0);
      got_ctrl.push_back(0);
      got_data.push_back(0);
      got_status.push_back(0);
    end
    $fclose(file);

    file = $fopen({case_name, ".info"}, "r");
    if (file == 0 || $fscanf(file, "%d", expected_losses) != 1) begin
      $display("FAIL: %s: no info file", case_name);
      $finish;
    end
    $fclose(file);

    if (line.size() == 0 || block_slot.size() == 0) begin
      $display("FAIL: %s: empty case", case_name);
      $finish;
    end
    $display("NOTE %s: %0d line cycles, %0d data blocks, latency %0d", case_name, line.size(),
             block_slot.size(), LATENCY);
  endtask

  // Line into the design
  int  cycle = -1;
  bit  running = 0;

  always @(posedge clk_core)
    if (running) begin
      cycle <= cycle + 1;
      if (cycle + 1 < line.size()) begin
        rx_valid <= line[cycle + 1][132];
        rx_data <= line[cycle + 1][131:0];
      end else begin
        rx_valid <= 1'b0;
        rx_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end

  // Lanes against the expected blocks
  int  delivered = 0;
  int  lock_falls = 0;
  bit  lock_last = 0;

  task automatic check_lane(int lane, bit valid, bit [7:0] ctrl, bit [63:0] data, bit [1:0] status_now,
                            inout bit [1:0] status, inout bit any);
    int slot;
    int index;
    slot = 2 * cycle + lane;
    if (!valid) begin
      if (ctrl != 8'hFF || data != 64'h0707070707070707)
        fail($sformatf("cycle %0d lane %0d: invalid lane carries %02x %016x, not idle", cycle, lane, ctrl, data));
      return;
    end
    if (!slot_block.exists(slot)) begin
      fail($sformatf("cycle %0d lane %0d: valid lane %02x %016x where no data block is due", cycle, lane, ctrl,
                     data));
      return;
    end
    index = slot_block[slot];
    block_seen[index] = 1;
    got_ctrl[index] = ctrl;
    got_data[index] = data;
    got_status[index] = status_now;
    delivered++;
    if (any && status != block_status[index])
      fail($sformatf("cycle %0d: two valid lanes from codewords of different status", cycle));
    status = block_status[index];
    any = 1;
  endtask

  always @(negedge clk_core)
    if (running && cycle >= 0) begin
      bit [1:0] status;
      bit       any;
      status = 2'b00;
      any = 0;
      check_lane(0, mac_valid0, mac_ctrl0, mac_data0, mac_fec_status[1:0], status, any);
      check_lane(1, mac_valid1, mac_ctrl1, mac_data1, mac_fec_status[1:0], status, any);
      if (!any && mac_fec_status[1:0] != 2'b00)
        fail($sformatf("cycle %0d: mac_fec_status[1:0] %b with no valid lane", cycle, mac_fec_status[1:0]));
      if (lock_last && !mac_fec_status[2])
        lock_falls++;
      lock_last = mac_fec_status[2];
    end

  function automatic bit block_right(int index);
    return got_ctrl[index] == block_ctrl[index] && got_data[index] == block_data[index]
           && got_status[index] == block_status[index];
  endfunction

  function automatic void report_block(int index);
    fail($sformatf("cycle %0d lane %0d: codeword %0d block %0d left as %02x %016x status %b, expected %02x %016x status %b",
                   block_slot[index] / 2, block_slot[index] % 2, block_codeword[index], index % 27, got_ctrl[index],
                   got_data[index], got_status[index], block_ctrl[index], block_data[index], block_status[index]));
  endfunction

  // Delivery pattern and contents of each zone
  // Codewords still in flight when lock falls can lose their framing, so in
  // the part of a loss zone before the gap a codeword may also leave whole as
  // error blocks with the uncorrectable mark.
  function automatic void check_zones();
    int first;
    int last;
    int rises;
    int falls;
    int missing;
    bit gap;
    bit undecoded;
    int judged;
    first = 0;
    while (first < block_slot.size()) begin
      last = first;
      while (last + 1 < block_slot.size() && block_zone[last + 1] == block_zone[first])
        last++;
      rises = 0;
      falls = 0;
      missing = 0;
      gap = 0;
      undecoded = 0;
      judged = -1;
      for (int i = first; i <= last; i++) begin
        missing += !block_seen[i];
        if (i > first && block_seen[i] && !block_seen[i - 1])
          rises++;
        if (i > first && !block_seen[i] && block_seen[i - 1])
          falls++;
        gap |= !block_seen[i];
        if (!block_seen[i] || block_kind[i] == TAIL)
          continue;
        if (block_codeword[i] != judged) begin
          judged = block_codeword[i];
          undecoded = block_kind[i] == LOSS && !gap && got_ctrl[i] == 8'hFF && got_data[i] == 64'hFEFEFEFEFEFEFEFE
                      && got_status[i] == 2'b10;
        end
        if (undecoded) begin
          if (got_ctrl[i] != 8'hFF || got_data[i] != 64'hFEFEFEFEFEFEFEFE || got_status[i] != 2'b10)
            report_block(i);
        end else if (!block_right(i))
          report_block(i);
      end
      case (block_kind[first])
        REQUIRED:
          if (missing != 0)
            fail($sformatf("zone %0d (codewords %0d to %0d): %0d data blocks left with lane valid low",
                           block_zone[first], block_codeword[first], block_codeword[last], missing));
        ACQUIRE:
          if (falls != 0)
            fail($sformatf("zone %0d: delivery stopped again after lock", block_zone[first]));
        END:
          if (rises != 0)
            fail($sformatf("zone %0d: gap in delivery at the end", block_zone[first]));
        LOSS:
          if (missing == 0 || rises > 1 || falls > 1 || (!block_seen[first] && falls != 0))
            fail($sformatf("zone %0d: not one loss and one acquisition (%0d missing, %0d rises, %0d falls)",
                           block_zone[first], missing, rises, falls));
        TAIL: ;
        default:
          fail($sformatf("zone %0d: unknown kind %0d", block_zone[first], block_kind[first]));
      endcase
      first = last + 1;
    end
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL: no +case=");
      $finish;
    end
    load_case();

    repeat (3) @(posedge clk_ref);
    #7 rst_ref_n = 1'b1;
    repeat (10) @(posedge clk_core);
    #2 rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    running = 1;

    wait (cycle == line.size() + DRAIN);
    @(negedge clk_core);
    running = 0;

    check_zones();
    if (lock_falls != expected_losses)
      fail($sformatf("codeword lock fell %0d times, expected %0d", lock_falls, expected_losses));
    if (mac_fec_status[3:2] != 2'b11)
      fail($sformatf("block and codeword lock %b at the end", mac_fec_status[3:2]));
    if (delivered == 0)
      fail("no data block delivered");

    if (errors == 0)
      $display("PASS %s: %0d data blocks delivered", case_name, delivered);
    else
      $display("FAIL %s: %0d errors, %0d data blocks delivered", case_name, errors, delivered);
    $finish;
  end

endmodule
