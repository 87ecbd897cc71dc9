// Unit bench for the frame units, driving the lane stream directly
`timescale 1ns/1ps

module dsrx_mgmt_tb;

  localparam int          LATENCY   = 7;
  localparam logic [14:0] MGMT      = 15'h7FFD;
  localparam logic [14:0] BROADCAST = 15'h7FFE;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   lane_valid = 2'b00;
  logic [127:0] lane_data = {16{8'h07}};
  logic [15:0]  lane_ctrl = 16'hFFFF;
  logic         lane_corrected = 1'b0;
  logic         lane_uncorrectable = 1'b0;
  logic         event_corrected = 1'b0;
  logic         event_uncorrectable = 1'b0;
  logic [7:0]   cfg_cwsync;
  logic         walk_done;
  logic [63:0]  mac_data0;
  logic [7:0]   mac_ctrl0;
  logic         mac_valid0;
  logic [63:0]  mac_data1;
  logic [7:0]   mac_ctrl1;
  logic         mac_valid1;
  logic [14:0]  mac_llid;
  logic         mac_accept;
  logic         mac_llid_valid;
  logic         mac_fec_corrected;
  logic         mac_fec_uncorrectable;
  logic [31:0]  mac_mpcp_time;

  dsrx_mgmt dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .lane_valid            (lane_valid),
    .lane_data             (lane_data),
    .lane_ctrl             (lane_ctrl),
    .lane_corrected        (lane_corrected),
    .lane_uncorrectable    (lane_uncorrectable),
    .status_block_lock     (1'b1),
    .status_cw_lock        (1'b1),
    .status_los            (1'b0),
    .event_corrected       (event_corrected),
    .event_uncorrectable   (event_uncorrectable),
    .cfg_cwsync            (cfg_cwsync),
    .walk_done             (walk_done),
    .mac_data0             (mac_data0),
    .mac_ctrl0             (mac_ctrl0),
    .mac_valid0            (mac_valid0),
    .mac_data1             (mac_data1),
    .mac_ctrl1             (mac_ctrl1),
    .mac_valid1            (mac_valid1),
    .mac_llid              (mac_llid),
    .mac_accept            (mac_accept),
    .mac_llid_valid        (mac_llid_valid),
    .mac_fec_corrected     (mac_fec_corrected),
    .mac_fec_uncorrectable (mac_fec_uncorrectable),
    .mac_mpcp_time         (mac_mpcp_time)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // CRC helpers
  function automatic logic [31:0] crc32_raw(input logic [31:0] state, input byte unsigned octets[$]);
    logic [31:0] crc = state;
    foreach (octets[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (crc[0] ^ octets[i][b]) crc = (crc >> 1) ^ 32'hEDB88320;
        else crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic byte unsigned crc8(input byte unsigned octets[$]);
    logic [7:0] crc = 8'd0;
    foreach (octets[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (crc[7] ^ octets[i][b]) crc = {crc[6:0], 1'b0} ^ 8'h07;
        else crc = {crc[6:0], 1'b0};
      end
    end
    return {<<{crc}};
  endfunction

  function automatic bit fcs_ok(input byte unsigned octets[$]);
    return crc32_raw(32'hFFFFFFFF, octets) == 32'hDEBB20E3;
  endfunction

  // Block stream with the expected output beside each input block
  typedef struct {
    logic [63:0] data;
    logic [7:0]  ctrl;
    logic [63:0] expect_data;
    bit          octet0;
    logic [14:0] expect_llid;
    bit          expect_accept;
    bit          load;
    logic [31:0] load_value;
    int          cycle;
  } block_t;

  block_t tx_queue[$];
  block_t out_queue[$];

  // Gearbox pattern: 75 bits a cycle into a 132-bit word; 27 data and 4 parity blocks a codeword.
  int gear = 0;
  int codeword_position = 0;
  bit fec_history[int];
  bit unc_history[int];
  bit valid_history[int];

  task automatic idle_block(output block_t block);
    block.data          = {8{8'h07}};
    block.ctrl          = 8'hFF;
    block.expect_data   = block.data;
    block.octet0        = 1'b0;
    block.expect_llid   = '0;
    block.expect_accept = 1'b0;
    block.load          = 1'b0;
    block.load_value    = '0;
  endtask

  always @(negedge clk) begin
    block_t block;
    lane_valid         <= 2'b00;
    lane_data          <= {16{8'h07}};
    lane_ctrl          <= 16'hFFFF;
    lane_corrected     <= $urandom_range(1);
    lane_uncorrectable <= $urandom_range(1);
    if (rst_n) begin
      gear = gear + 75;
      if (gear >= 132) begin
        gear = gear - 132;
        for (int lane = 0; lane < 2; lane++) begin
          if (codeword_position < 27) begin
            if (tx_queue.size() > 0) block = tx_queue.pop_front();
            else idle_block(block);
            block.cycle = cycle;
            lane_valid[lane] <= 1'b1;
            lane_data[64*lane +: 64] <= block.data;
            lane_ctrl[8*lane +: 8] <= block.ctrl;
            out_queue.push_back(block);
          end
          codeword_position = (codeword_position + 1) % 31;
        end
      end
    end
  end

  // Input history for the FEC bits, sampled as the DUT takes them
  always @(posedge clk) begin
    fec_history[cycle]   = lane_corrected;
    unc_history[cycle]   = lane_uncorrectable;
    valid_history[cycle] = lane_valid != 2'b00;
  end

  // MPCP reference
  logic [31:0] model_time;
  logic [3:0]  model_phase;
  logic [15:0] elapsed_time;
  logic [3:0]  elapsed_phase;
  bit          running = 1'b0;
  int          llid_events = 0;
  int          accepted_events = 0;
  int          loads = 0;
  int          tick_loads = 0;

  function automatic void advance(ref logic [31:0] time_value, ref logic [3:0] phase);
    phase = phase + 4'd5;
    if (phase >= 4'd11) begin
      phase = phase - 4'd11;
      time_value = time_value + 1;
    end
  endfunction

  // Output monitor
  always @(negedge clk) begin
    bit          octet0_seen;
    bit          load_seen;
    logic [31:0] load_value;
    logic [14:0] llid;
    bit          accept;
    logic [31:0] elapsed_long;
    block_t      expected;

    octet0_seen = 0;
    load_seen   = 0;
    for (int lane = 0; lane < 2; lane++) begin
      logic        valid;
      logic [63:0] data;
      logic [7:0]  ctrl;
      valid = lane == 0 ? mac_valid0 : mac_valid1;
      data  = lane == 0 ? mac_data0 : mac_data1;
      ctrl  = lane == 0 ? mac_ctrl0 : mac_ctrl1;
      if (!valid) begin
        if (data != {8{8'h07}} || ctrl != 8'hFF) fail("invalid lane does not carry idle");
      end else if (out_queue.size() == 0) begin
        fail("output block with nothing expected");
      end else begin
        expected = out_queue.pop_front();
        checks++;
        if (data != expected.expect_data || ctrl != expected.ctrl)
          fail($sformatf("lane %0d data %h ctrl %h, expected %h %h", lane, data, ctrl, expected.expect_data, expected.ctrl));
        if (cycle - expected.cycle != LATENCY)
          fail($sformatf("latency %0d", cycle - expected.cycle));
        if (expected.octet0) begin
          octet0_seen = 1;
          llid        = expected.expect_llid;
          accept      = expected.expect_accept;
        end
        if (expected.load) begin
          load_seen  = 1;
          load_value = expected.load_value;
        end
      end
    end

    if (mac_llid_valid != octet0_seen) fail("mac_llid_valid not with octet 0");
    if (octet0_seen) begin
      llid_events++;
      if (mac_accept) accepted_events++;
      if (mac_llid != llid || mac_accept != accept)
        fail($sformatf("llid %h accept %0d, expected %h %0d", mac_llid, mac_accept, llid, accept));
    end

    if (valid_history.exists(cycle - LATENCY)) begin
      if (mac_fec_corrected != (valid_history[cycle - LATENCY] && fec_history[cycle - LATENCY]) ||
          mac_fec_uncorrectable != (valid_history[cycle - LATENCY] && unc_history[cycle - LATENCY]))
        fail("FEC status out of step with the lanes");
    end

    // Time model: elapsed is zero in the octet 0 cycle, a load shows with the last lane.
    if (!rst_n) begin
      model_time    = 0;
      model_phase   = 0;
      elapsed_time  = 0;
      elapsed_phase = 0;
      running       = 0;
    end else begin
      if (running) advance(model_time, model_phase);
      running = 1;
      if (octet0_seen) begin
        elapsed_time  = 0;
        elapsed_phase = 0;
      end else begin
        elapsed_long = {16'd0, elapsed_time};
        advance(elapsed_long, elapsed_phase);
        elapsed_time = elapsed_long[15:0];
      end
      if (load_seen) begin
        loads++;
        if (model_phase < 4'd5) tick_loads++;
        model_time  = load_value + {16'd0, elapsed_time};
        model_phase = elapsed_phase;
      end
      if (mac_mpcp_time != model_time)
        fail($sformatf("mpcp time %h, expected %h", mac_mpcp_time, model_time));
    end
  end

  // Register model
  logic [7:0]  reg_cwsync = 8'h42;
  logic [14:0] reg_mgmt_llid = MGMT;
  logic [31:0] reg_offset = 0;
  logic [15:0] reg_unicast [8] = '{default: 16'd0};
  logic [31:0] reg_corrected = 0;
  logic [31:0] reg_uncorrectable = 0;
  logic [31:0] reg_bitmap [logic [9:0]];

  function automatic logic [31:0] model_read(input logic [15:0] address);
    if (address == 16'h0000) return 32'h44535258;
    if (address == 16'h0001) return {24'd0, reg_cwsync};
    if (address == 16'h0002) return {17'd0, reg_mgmt_llid};
    if (address == 16'h0003) return reg_offset;
    if (address == 16'h0004) return {28'd0, !walk_done, 1'b0, 1'b1, 1'b1};
    if (address == 16'h0005) return reg_corrected;
    if (address == 16'h0006) return reg_uncorrectable;
    if (address >= 16'h0010 && address <= 16'h0017) return {16'd0, reg_unicast[address - 16'h0010]};
    if (address >= 16'h1000 && address <= 16'h13FF) return reg_bitmap.exists(address[9:0]) ? reg_bitmap[address[9:0]] : 32'd0;
    return 0;
  endfunction

  function automatic void model_write(input logic [15:0] address, input logic [31:0] value);
    if (address == 16'h0001) reg_cwsync = value[7:0];
    if (address == 16'h0002) reg_mgmt_llid = value[14:0];
    if (address == 16'h0003) reg_offset = value;
    if (address >= 16'h0010 && address <= 16'h0017) reg_unicast[address - 16'h0010] = value[15:0];
    if (address >= 16'h1000 && address <= 16'h13FF) reg_bitmap[address[9:0]] = value;
  endfunction

  function automatic bit model_accept(input logic [15:0] llid);
    logic [31:0] word;
    if (llid[15]) return 0;
    if (llid[14:0] == BROADCAST || llid[14:0] == reg_mgmt_llid) return 1;
    foreach (reg_unicast[i]) if (reg_unicast[i][15] && reg_unicast[i][14:0] == llid[14:0]) return 1;
    word = model_read({6'b000100, llid[14:5]});
    return word[llid[4:0]];
  endfunction

  // Frame building
  typedef struct {
    byte unsigned op;
    logic [15:0]  address;
    logic [31:0]  data;
  } command_t;

  typedef struct {
    logic [15:0] llid;
    bit          start4;
    bit          bad_crc8;
    bit          bad_fcs;
    bit          expect_accept;
    int          parity_after;
    int          idle_after;
    bit          cut_by_start;
  } frame_options_t;

  byte unsigned octet_stream[$];
  bit           control_stream[$];
  byte unsigned expect_stream[$];

  function automatic frame_options_t options(input logic [15:0] llid);
    frame_options_t o;
    o.llid          = llid;
    o.start4        = 0;
    o.bad_crc8      = 0;
    o.bad_fcs       = 0;
    o.expect_accept = model_accept(llid);
    o.parity_after  = -1;
    o.idle_after    = 2;
    o.cut_by_start  = 0;
    return o;
  endfunction

  function automatic void put(input byte unsigned octet, input bit control, input byte unsigned expect_octet);
    octet_stream.push_back(octet);
    control_stream.push_back(control);
    expect_stream.push_back(expect_octet);
  endfunction

  // Blocks of the stream go to the queue; octet0 marks the block with frame octet 0.
  task automatic flush(input int octet0_block, input logic [14:0] llid, input bit accept,
                       input int load_block, input logic [31:0] load_value);
    block_t block;
    while (octet_stream.size() % 8 != 0) put(8'h07, 1, 8'h07);
    for (int index = 0; index < octet_stream.size() / 8; index++) begin
      idle_block(block);
      for (int octet = 0; octet < 8; octet++) begin
        block.data[8*octet +: 8]        = octet_stream[8*index + octet];
        block.ctrl[octet]               = control_stream[8*index + octet];
        block.expect_data[8*octet +: 8] = expect_stream[8*index + octet];
      end
      block.octet0        = index == octet0_block;
      block.expect_llid   = llid;
      block.expect_accept = accept;
      block.load          = index == load_block;
      block.load_value    = load_value;
      tx_queue.push_back(block);
    end
    octet_stream.delete();
    control_stream.delete();
    expect_stream.delete();
  endtask

  // Frame octets from the destination address on, FCS included
  function automatic void frame_body(ref byte unsigned body[$], input logic [15:0] ethertype,
                                     input byte unsigned payload[$], input bit bad_fcs);
    logic [31:0] fcs;
    body.delete();
    for (int i = 0; i < 6; i++) body.push_back(8'h10 + i);
    for (int i = 0; i < 6; i++) body.push_back(8'h20 + i);
    body.push_back(ethertype[15:8]);
    body.push_back(ethertype[7:0]);
    foreach (payload[i]) body.push_back(payload[i]);
    while (body.size() < 60) body.push_back(8'h00);
    fcs = ~crc32_raw(32'hFFFFFFFF, body);
    if (bad_fcs) fcs = fcs ^ 32'h1;
    for (int i = 0; i < 4; i++) body.push_back(fcs[8*i +: 8]);
  endfunction

  // Puts a frame on the stream; expect is the answered copy of body.
  task automatic send(input byte unsigned body[$], input byte unsigned expect_body[$], input frame_options_t o,
                      input bit mpcp_load, input logic [31:0] mpcp_value, input int cut_at);
    byte unsigned preamble[$];
    int octet0_block;
    int load_block;
    int first_octet;

    while (tx_queue.size() > 0) @(negedge clk);
    if (o.parity_after >= 0) begin
      // The parity blocks follow the given number of blocks of this frame.
      while (tx_queue.size() > 0) @(negedge clk);
      codeword_position = 27 - o.parity_after;
    end

    if (o.start4) begin
      put(8'h07, 1, 8'h07);
      put(8'h07, 1, 8'h07);
      put(8'h07, 1, 8'h07);
      put(8'h07, 1, 8'h07);
    end
    put(8'hFB, 1, 8'hFB);
    preamble = '{8'hD5, 8'h55, 8'h55, o.llid[15:8], o.llid[7:0]};
    put(8'h55, 0, 8'h55);
    foreach (preamble[i]) put(preamble[i], 0, preamble[i]);
    put(crc8(preamble) ^ (o.bad_crc8 ? 8'h01 : 8'h00), 0, crc8(preamble) ^ (o.bad_crc8 ? 8'h01 : 8'h00));
    first_octet  = octet_stream.size();
    octet0_block = first_octet / 8;
    load_block   = -1;
    foreach (body[i]) begin
      if (i == cut_at) break;
      put(body[i], 0, expect_body[i]);
    end
    if (cut_at < 0) begin
      load_block = mpcp_load ? octet_stream.size() / 8 : -1;
      put(8'hFD, 1, 8'hFD);
    end else if (!o.cut_by_start) begin
      // Cut short by an error block
      while (octet_stream.size() % 8 != 0) put(8'hFE, 1, 8'hFE);
      for (int i = 0; i < 8; i++) put(8'hFE, 1, 8'hFE);
    end
    for (int i = 0; i < 8 * o.idle_after; i++) put(8'h07, 1, 8'h07);
    flush(octet0_block, o.llid[14:0], o.expect_accept, load_block, mpcp_value);
  endtask

  // Management frame with three slots; reads are answered from the model.
  task automatic mgmt_frame(input command_t commands[3], input frame_options_t o, input bit commit,
                            input int cut_at, input int answer_slots);
    byte unsigned payload[$];
    byte unsigned body[$];
    byte unsigned expect_body[$];
    byte unsigned difference[$];
    logic [31:0]  value;
    logic [31:0]  compensation;
    int           bitmap_writes;

    foreach (commands[s]) begin
      payload.push_back(commands[s].op);
      payload.push_back(8'h00);
      payload.push_back(commands[s].address[15:8]);
      payload.push_back(commands[s].address[7:0]);
      for (int i = 3; i >= 0; i--) payload.push_back(commands[s].data[8*i +: 8]);
      for (int i = 0; i < 4; i++) payload.push_back(8'hA0 + 8'(s));
    end
    frame_body(body, 16'h88B5, payload, o.bad_fcs);
    expect_body = body;

    // Answers from the values before this frame
    foreach (commands[s]) begin
      if (commands[s].op == 8'h01 && answer_slots[s]) begin
        value = model_read(commands[s].address);
        difference.delete();
        for (int i = 0; i < 4; i++) begin
          expect_body[18 + 12*s + i] = value[31 - 8*i -: 8];
          difference.push_back(body[18 + 12*s + i] ^ value[31 - 8*i -: 8]);
        end
        compensation = crc32_raw(32'd0, difference);
        for (int i = 0; i < 4; i++) expect_body[22 + 12*s + i] ^= compensation[8*i +: 8];
      end
    end

    send(body, expect_body, o, 0, 0, cut_at);

    if (answer_slots != 0 && cut_at < 0 && fcs_ok(expect_body) != !o.bad_fcs) fail("answered frame FCS changed");

    if (commit) begin
      bitmap_writes = 0;
      foreach (commands[s]) begin
        if (commands[s].op == 8'h02) begin
          if (commands[s].address >= 16'h1000 && commands[s].address <= 16'h13FF) begin
            if (bitmap_writes == 0) model_write(commands[s].address, commands[s].data);
            bitmap_writes++;
          end else begin
            model_write(commands[s].address, commands[s].data);
          end
        end
      end
    end
  endtask

  function automatic logic [15:0] bitmap_of(input logic [14:0] llid);
    return {6'b000100, llid[14:5]};
  endfunction

  function automatic command_t read(input logic [15:0] address);
    command_t c;
    c.op      = 8'h01;
    c.address = address;
    c.data    = 32'h5A5A5A5A;
    return c;
  endfunction

  function automatic command_t write(input logic [15:0] address, input logic [31:0] value);
    command_t c;
    c.op      = 8'h02;
    c.address = address;
    c.data    = value;
    return c;
  endfunction

  function automatic command_t nothing();
    command_t c;
    c.op      = 8'h00;
    c.address = 16'h0000;
    c.data    = 32'h0;
    return c;
  endfunction

  task automatic mgmt(input command_t c0, input command_t c1, input command_t c2);
    command_t commands[3];
    commands = '{c0, c1, c2};
    mgmt_frame(commands, options({1'b0, reg_mgmt_llid}), 1, -1, 3'b111);
  endtask

  task automatic data_frame(input logic [15:0] llid);
    byte unsigned body[$];
    byte unsigned payload[$];
    payload = '{8'h01, 8'h02, 8'h03};
    frame_body(body, 16'h0800, payload, 0);
    send(body, body, options(llid), 0, 0, -1);
  endtask

  // MPCPDU: timestamp in octets 16 to 19
  task automatic mpcpdu(input logic [31:0] stamp, input frame_options_t o);
    byte unsigned payload[$];
    byte unsigned body[$];
    payload = '{8'h00, 8'h02, stamp[31:24], stamp[23:16], stamp[15:8], stamp[7:0]};
    frame_body(body, 16'h8808, payload, o.bad_fcs);
    send(body, body, o, o.expect_accept && !o.bad_fcs, stamp + reg_offset, -1);
  endtask

  task automatic drain();
    // Idle blocks keep flowing, so wait for the last queued block to leave.
    while (tx_queue.size() > 0) @(negedge clk);
    repeat (LATENCY + 4) @(negedge clk);
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    tx_queue.delete();
    repeat (3) @(negedge clk);
    out_queue.delete();
    @(posedge clk);
    #1 rst_n = 1'b1;
    reg_cwsync    = 8'h42;
    reg_mgmt_llid = MGMT;
    reg_offset    = 0;
    foreach (reg_unicast[i]) reg_unicast[i] = 0;
    reg_bitmap.delete();
    reg_corrected     = 0;
    reg_uncorrectable = 0;
  endtask

  task automatic wait_walk();
    while (!walk_done) @(negedge clk);
  endtask

  // Tests
  task automatic test_filter();
    frame_options_t o;
    data_frame(16'h0123);
    data_frame({1'b0, BROADCAST});
    data_frame({1'b1, BROADCAST});
    data_frame({1'b0, MGMT});
    o = options({1'b0, BROADCAST});
    o.bad_crc8      = 1;
    o.expect_accept = 0;
    begin
      byte unsigned body[$];
      byte unsigned payload[$];
      payload = '{8'h01};
      frame_body(body, 16'h0800, payload, 0);
      send(body, body, o, 0, 0, -1);
    end
    mgmt(write(16'h0010, 32'h00008123), write(16'h0017, 32'h00000456), nothing());
    data_frame(16'h0123);
    data_frame(16'h0456);
    data_frame(16'h0124);
    mgmt(write(bitmap_of(16'h4123), 32'h00000008), nothing(), nothing());
    data_frame(16'h4123);
    data_frame(16'h4122);
    data_frame(16'h0123 | 16'h8000);
    o = options(16'h4123);
    o.start4 = 1;
    begin
      byte unsigned body[$];
      byte unsigned payload[$];
      payload = '{8'h01};
      frame_body(body, 16'h0800, payload, 0);
      send(body, body, o, 0, 0, -1);
    end
    drain();
    if (accepted_events < 6) fail("too few accepted frames");
  endtask

  task automatic test_registers();
    mgmt(read(16'h0000), read(16'h0001), read(16'h0002));
    mgmt(read(16'h0003), read(16'h0004), read(16'h0005));
    mgmt(read(16'h0006), read(16'h0010), read(16'h0017));
    mgmt(read(16'h0007), read(16'h0100), read(16'h1FFF));
    mgmt(write(16'h0001, 32'h000000A7), write(16'h0003, 32'h12345678), write(16'h0000, 32'hFFFFFFFF));
    mgmt(write(16'h0004, 32'hFFFFFFFF), write(16'h0011, 32'h0001ABCD), write(16'h0016, 32'h00008001));
    mgmt(write(16'h0005, 32'h12345678), write(16'h0006, 32'h12345678), write(16'h0100, 32'h12345678));
    mgmt(read(16'h0005), read(16'h0006), read(16'h0100));
    for (int i = 0; i < 8; i++) mgmt(write(16'h0010 + 16'(i), 32'h8000 + i), read(16'h0010 + 16'(i)), nothing());
    mgmt(read(16'h0000), read(16'h0001), read(16'h0003));
    mgmt(read(16'h0004), read(16'h0011), read(16'h0016));
    drain();
    if (cfg_cwsync != 8'hA7) fail("cfg_cwsync does not follow CWSYNC");
    mgmt(write(16'h0002, 32'h00001234), nothing(), nothing());
    mgmt(read(16'h0002), read(16'h0000), nothing());
    data_frame({1'b0, MGMT});
    drain();
  endtask

  task automatic test_counters();
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      event_corrected = 1;
      event_uncorrectable = i < 3;
      @(negedge clk);
      event_corrected = 0;
      event_uncorrectable = 0;
    end
    reg_corrected     = 5;
    reg_uncorrectable = 3;
    mgmt(read(16'h0005), read(16'h0006), nothing());
    drain();
  endtask

  task automatic test_bitmap();
    mgmt(read(16'h1000), read(16'h13FF), read(16'h1201));
    mgmt(write(16'h1001, 32'hDEADBEEF), nothing(), nothing());
    mgmt(read(16'h1000), read(16'h1001), nothing());
    mgmt(write(16'h1000, 32'h01234567), nothing(), nothing());
    mgmt(read(16'h1000), read(16'h1001), nothing());
    mgmt(write(16'h13FE, 32'h80000001), read(16'h13FE), nothing());
    mgmt(read(16'h13FE), read(16'h13FF), nothing());
    drain();
  endtask

  task automatic test_same_frame();
    // Read after write in one frame returns the old value, the next frame the new.
    mgmt(write(16'h0003, 32'hCAFE0001), read(16'h0003), nothing());
    mgmt(read(16'h0003), write(16'h1100, 32'h11111111), read(16'h1100));
    mgmt(read(16'h1100), nothing(), nothing());
    // Two writes to one register: the later slot wins.
    mgmt(write(16'h0001, 32'h00000011), write(16'h0001, 32'h00000022), read(16'h0001));
    mgmt(read(16'h0001), nothing(), nothing());
    // Two bitmap writes: the second is ignored.
    mgmt(write(16'h1200, 32'h00000AAA), write(16'h1201, 32'h00000BBB), write(16'h1200, 32'h00000CCC));
    mgmt(read(16'h1200), read(16'h1201), nothing());
    drain();
  endtask

  task automatic test_bad_frames();
    command_t commands[3];
    frame_options_t o;
    // Bad FCS: nothing commits, and the answered frame keeps a bad FCS.
    commands = '{write(16'h0003, 32'hBAD00001), read(16'h0001), write(16'h1300, 32'hBAD00002)};
    o = options({1'b0, reg_mgmt_llid});
    o.bad_fcs = 1;
    mgmt_frame(commands, o, 0, -1, 3'b111);
    // Truncated by an error block after the slots
    commands = '{write(16'h0003, 32'hBAD00003), read(16'h0000), write(16'h1300, 32'hBAD00004)};
    mgmt_frame(commands, options({1'b0, reg_mgmt_llid}), 0, 56, 3'b111);
    // Runt cut inside slot 0 by a new start: no answer
    commands = '{read(16'h0000), write(16'h0003, 32'hBAD00005), nothing()};
    o = options({1'b0, reg_mgmt_llid});
    o.idle_after   = 0;
    o.cut_by_start = 1;
    mgmt_frame(commands, o, 0, 24, 3'b000);
    mgmt(read(16'h0003), read(16'h1300), read(16'h0000));
    // A slot followed by exactly the FCS is answered, one octet shorter is not.
    short_frame(12, 1);
    short_frame(11, 0);
    mgmt(read(16'h0000), nothing(), nothing());
    drain();
  endtask

  // Management frame holding only the first slot_octets octets of one read slot
  task automatic short_frame(input int slot_octets, input bit answered);
    byte unsigned body[$];
    byte unsigned expect_body[$];
    byte unsigned difference[$];
    logic [31:0]  value;
    logic [31:0]  fcs;
    logic [31:0]  compensation;
    byte unsigned slot[$];
    slot = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88};
    for (int i = 0; i < 6; i++) body.push_back(8'h10 + i);
    for (int i = 0; i < 6; i++) body.push_back(8'h20 + i);
    body.push_back(8'h88);
    body.push_back(8'hB5);
    for (int i = 0; i < slot_octets; i++) body.push_back(slot[i]);
    fcs = ~crc32_raw(32'hFFFFFFFF, body);
    for (int i = 0; i < 4; i++) body.push_back(fcs[8*i +: 8]);
    expect_body = body;
    if (answered) begin
      value = model_read(16'h0000);
      for (int i = 0; i < 4; i++) begin
        expect_body[18 + i] = value[31 - 8*i -: 8];
        difference.push_back(body[18 + i] ^ value[31 - 8*i -: 8]);
      end
      compensation = crc32_raw(32'd0, difference);
      for (int i = 0; i < 4; i++) expect_body[22 + i] ^= compensation[8*i +: 8];
      if (!fcs_ok(expect_body)) fail("answered short frame FCS");
    end
    send(body, expect_body, options({1'b0, reg_mgmt_llid}), 0, 0, -1);
  endtask

  task automatic test_parity_gaps();
    command_t commands[3];
    frame_options_t o;
    // Slide the parity blocks and the gearbox phase across the frame.
    for (int gap = 0; gap < 11; gap++) begin
      for (int phase = 0; phase < 132; phase += 19) begin
        for (int start4 = 0; start4 < 2; start4++) begin
          commands = '{read(16'h0001), write(16'h0003, 32'h00100000 + 32'(gap)), read(16'h1001)};
          o = options({1'b0, reg_mgmt_llid});
          o.parity_after = gap;
          o.start4       = start4;
          o.idle_after   = 0;
          while (tx_queue.size() > 0) @(negedge clk);
          gear = phase;
          mgmt_frame(commands, o, 1, -1, 3'b111);
        end
      end
    end
    drain();
  endtask

  task automatic test_mpcp();
    frame_options_t o;
    mgmt(write(16'h0003, 32'h00000100), nothing(), nothing());
    for (int i = 0; i < 30; i++) begin
      o = options({1'b0, BROADCAST});
      o.start4       = i % 2;
      o.parity_after = i % 9;
      o.idle_after   = i % 4;
      mpcpdu(32'h10000000 + 32'(1000 * i), o);
    end
    // Wrap of the time and the offset sum
    mgmt(write(16'h0003, 32'hFFFFFF00), nothing(), nothing());
    mpcpdu(32'h00000080, options({1'b0, BROADCAST}));
    mpcpdu(32'hFFFFFFF0, options({1'b0, BROADCAST}));
    // Bad FCS and a frame that is not accepted load nothing.
    o = options({1'b0, BROADCAST});
    o.bad_fcs = 1;
    mpcpdu(32'h55555555, o);
    mpcpdu(32'h66666666, options(16'h0321));
    drain();
    if (loads != 32) fail($sformatf("%0d loads, expected 32", loads));
    if (tick_loads == 0) fail("no load fell on a tick of the local time");
  endtask

  task automatic test_walk();
    frame_options_t o;
    int start;
    start = cycle;
    // A frame during the walk: not a member, and STATUS shows the walk.
    o = options(16'h4123);
    o.expect_accept = 0;
    begin
      byte unsigned body[$];
      byte unsigned payload[$];
      payload = '{8'h01};
      frame_body(body, 16'h0800, payload, 0);
      send(body, body, o, 0, 0, -1);
    end
    mgmt(read(16'h0004), nothing(), nothing());
    drain();
    if (walk_done) fail("walk ended too early");
    wait_walk();
    if (cycle - start > 270) fail($sformatf("walk took %0d cycles", cycle - start));
    mgmt(read(16'h1000), read(16'h1155), read(16'h13FF));
    data_frame(16'h4123);
    drain();
  endtask

  // Read after write in one frame, across placements
  // A frame that writes the old value is followed, after a given number of
  // idle characters, by the frame under test. The first frame's length sets
  // where its terminate falls, so any idle count can be reached for either
  // start position of the second frame.
  int placements = 0;
  int failed_placements = 0;
  // Length of the frame under test with its FCS; 64 pads the slots as
  // frame_body does, a shorter one cuts the payload after slot 2's fields.
  int second_length = 64;
  int start_lane [2] = '{0, 0};
  int starts_ahead = 0;

  // Lane of the second frame's start
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int octet = 0; octet < 8; octet += 4) begin
        if (starts_ahead > 0 && lane_valid[lane] && lane_ctrl[8*lane + octet]
            && lane_data[64*lane + 8*octet +: 8] == 8'hFB) begin
          starts_ahead--;
          if (starts_ahead == 0) start_lane[lane]++;
        end
      end
    end
  end

  function automatic void slot_payload(ref byte unsigned payload[$], input command_t commands[3]);
    payload.delete();
    foreach (commands[s]) begin
      payload.push_back(commands[s].op);
      payload.push_back(8'h00);
      payload.push_back(commands[s].address[15:8]);
      payload.push_back(commands[s].address[7:0]);
      for (int i = 3; i >= 0; i--) payload.push_back(commands[s].data[8*i +: 8]);
      for (int i = 0; i < 4; i++) payload.push_back(8'hB0 + 8'(s));
    end
  endfunction

  // Answered copy of body, with every read taken from the model
  function automatic void answer_reads(ref byte unsigned expect_body[$], input byte unsigned body[$],
                                       input command_t commands[3]);
    byte unsigned difference[$];
    logic [31:0]  value;
    logic [31:0]  compensation;
    expect_body = body;
    foreach (commands[s]) begin
      if (commands[s].op == 8'h01) begin
        value = model_read(commands[s].address);
        difference.delete();
        for (int i = 0; i < 4; i++) begin
          expect_body[18 + 12*s + i] = value[31 - 8*i -: 8];
          difference.push_back(body[18 + 12*s + i] ^ value[31 - 8*i -: 8]);
        end
        compensation = crc32_raw(32'd0, difference);
        for (int i = 0; i < 4; i++) expect_body[22 + 12*s + i] ^= compensation[8*i +: 8];
      end
    end
  endfunction

  function automatic void commit_writes(input command_t commands[3]);
    int bitmap_writes = 0;
    foreach (commands[s]) begin
      if (commands[s].op == 8'h02) begin
        if (commands[s].address >= 16'h1000 && commands[s].address <= 16'h13FF) begin
          if (bitmap_writes == 0) model_write(commands[s].address, commands[s].data);
          bitmap_writes++;
        end else begin
          model_write(commands[s].address, commands[s].data);
        end
      end
    end
  endfunction

  // Management frame of the given length, FCS included, holding the slots'
  // payload cut or padded to fit
  function automatic void short_body(ref byte unsigned body[$], input byte unsigned payload[$], input int length);
    logic [31:0] fcs;
    body.delete();
    for (int i = 0; i < 6; i++) body.push_back(8'h10 + i);
    for (int i = 0; i < 6; i++) body.push_back(8'h20 + i);
    body.push_back(8'h88);
    body.push_back(8'hB5);
    foreach (payload[i]) if (body.size() < length - 4) body.push_back(payload[i]);
    while (body.size() < length - 4) body.push_back(8'h00);
    fcs = ~crc32_raw(32'hFFFFFFFF, body);
    for (int i = 0; i < 4; i++) body.push_back(fcs[8*i +: 8]);
  endfunction

  // Start, preamble, body and terminate of one frame, giving the block of octet 0
  function automatic int put_frame(input logic [15:0] llid, input byte unsigned body[$],
                                   input byte unsigned expect_body[$]);
    byte unsigned preamble[$];
    int octet0_block;
    put(8'hFB, 1, 8'hFB);
    put(8'h55, 0, 8'h55);
    preamble = '{8'hD5, 8'h55, 8'h55, llid[15:8], llid[7:0]};
    foreach (preamble[i]) put(preamble[i], 0, preamble[i]);
    put(crc8(preamble), 0, crc8(preamble));
    octet0_block = octet_stream.size() / 8;
    foreach (body[i]) put(body[i], 0, expect_body[i]);
    put(8'hFD, 1, 8'hFD);
    return octet0_block;
  endfunction

  task automatic write_then_frame(input command_t setup, input command_t commands[3], input int idles,
                                  input bit first_start4, input bit second_start4, input bit lead_block,
                                  input int gear_phase, input int parity_after);
    command_t     first[3];
    byte unsigned payload[$];
    byte unsigned first_body[$];
    byte unsigned body[$];
    byte unsigned expect_body[$];
    logic [15:0]  llid;
    int           before_idles;
    int           terminate_octet;
    int           extra;
    int           first_blocks;
    int           octet0_block;
    int           errors_before;

    // Terminate octet and whole idle blocks that give the idle count
    before_idles    = idles - 4 * second_start4;
    terminate_octet = (7 - before_idles % 8 + 8) % 8;
    extra           = (terminate_octet - 4 * first_start4 + 8) % 8;

    first[0] = setup;
    first[1] = nothing();
    first[2] = nothing();
    slot_payload(payload, first);
    for (int i = 0; i < 10 + extra; i++) payload.push_back(8'h00);
    frame_body(first_body, 16'h88B5, payload, 0);

    // Parity blocks fall after parity_after blocks of the second frame. An
    // idle block ahead of the first frame moves the second to the other lane.
    first_blocks = lead_block + (4 * first_start4 + 8 + first_body.size() + 8) / 8 + before_idles / 8;
    while (tx_queue.size() > 0) @(negedge clk);
    gear              = gear_phase;
    codeword_position = (27 - first_blocks - parity_after + 31) % 31;
    errors_before     = errors;

    llid = {1'b0, reg_mgmt_llid};
    repeat (8 * lead_block + 4 * first_start4) put(8'h07, 1, 8'h07);
    octet0_block = put_frame(llid, first_body, first_body);
    while (octet_stream.size() % 8 != 0) put(8'h07, 1, 8'h07);
    if (octet_stream.size() / 8 != first_blocks - before_idles / 8) fail("first frame length");
    flush(octet0_block, llid[14:0], 1'b1, -1, 0);
    starts_ahead = 2;
    commit_writes(first);

    llid = {1'b0, reg_mgmt_llid};
    slot_payload(payload, commands);
    if (second_length == 64) begin
      frame_body(body, 16'h88B5, payload, 0);
    end else begin
      short_body(body, payload, second_length);
    end
    answer_reads(expect_body, body, commands);
    if (!fcs_ok(expect_body)) fail("answered frame FCS changed");
    repeat (idles - (7 - terminate_octet)) put(8'h07, 1, 8'h07);
    octet0_block = put_frame(llid, body, expect_body);
    repeat (16) put(8'h07, 1, 8'h07);
    flush(octet0_block, llid[14:0], 1'b1, -1, 0);
    commit_writes(commands);

    // The bench checks the blocks as they leave, so wait for the last one.
    drain();
    placements++;
    if (errors != errors_before) begin
      failed_placements++;
      $display("placement failed: setup %h=%h slots %h/%h %h/%h %h/%h idles %0d starts %0d%0d lead %0d gear %0d parity %0d",
               setup.address, setup.data, commands[0].op, commands[0].address, commands[1].op, commands[1].address,
               commands[2].op, commands[2].address, idles, first_start4, second_start4, lead_block, gear_phase,
               parity_after);
    end
  endtask

  // Slot orders around one address: old and new value, a second new value
  task automatic slot_orders(input logic [15:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                             input logic [31:0] other_value, input int order, output command_t setup,
                             output command_t commands[3]);
    // Element by element, because Verilator 5.046 fills only the first
    // element of an array pattern made of function calls.
    setup       = write(address, old_value);
    commands[2] = read(address);
    case (order)
      0: begin
        commands[0] = read(16'h0000);
        commands[1] = write(address, new_value);
      end
      1: begin
        commands[0] = write(address, new_value);
        commands[1] = read(address);
      end
      2: begin
        commands[0] = write(address, new_value);
        commands[1] = read(16'h0000);
      end
      3: begin
        commands[0] = read(address);
        commands[1] = write(address, new_value);
      end
      default: begin
        commands[0] = write(address, new_value);
        commands[1] = write(address, other_value);
      end
    endcase
  endtask

  task automatic sweep(input logic [15:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                       input logic [31:0] other_value, input int order, input int count);
    command_t setup;
    command_t commands[3];
    slot_orders(address, old_value, new_value, other_value, order, setup, commands);
    for (int i = 0; i < count; i++) begin
      write_then_frame(setup, commands, $urandom_range(10, 5), 1'($urandom_range(1)), 1'($urandom_range(1)),
                       1'($urandom_range(1)), $urandom_range(131), $urandom_range(13));
    end
  endtask

  // Reads overtaken by their frame's commit, by the return stage they are in
  int stale_first = 0;
  int stale_later = 0;
  int stale_launched = 0;

  always @(posedge clk) begin
    if (dut.stale_step[0]) stale_first++;
    if (dut.stale_step[1]) stale_later++;
    if (dut.stale_launch) stale_launched++;
  end

  task automatic report_placements();
    $display("PLACEMENTS %0d failed %0d starts in lane 0 %0d lane 1 %0d", placements, failed_placements,
             start_lane[0], start_lane[1]);
    $display("STALE reads at their frame's commit: first return stage %0d, later stage %0d, launched then %0d",
             stale_first, stale_later, stale_launched);
    if (start_lane[0] == 0 || start_lane[1] == 0) fail("frame starts not seen in both lanes");
  endtask

  task automatic test_read_after_write();
    command_t setup;
    command_t commands[3];

    // Every placement of the reported frame
    slot_orders(16'h0003, 32'hC765CCE2, 32'h1AF2C33B, 32'h0, 0, setup, commands);
    for (int idles = 5; idles <= 10; idles++)
      for (int first_start4 = 0; first_start4 < 2; first_start4++)
        for (int second_start4 = 0; second_start4 < 2; second_start4++)
          for (int lead_block = 0; lead_block < 2; lead_block++)
            for (int phase = 0; phase < 132; phase++)
              for (int parity_after = 0; parity_after <= 13; parity_after++)
                write_then_frame(setup, commands, idles, 1'(first_start4), 1'(second_start4), 1'(lead_block),
                                 phase, parity_after);

    // Other registers and slot orders
    for (int order = 0; order < 5; order++) begin
      sweep(16'h0003, 32'hC765CCE2, 32'h1AF2C33B, 32'h9D0E4471, order, 120);
      sweep(16'h0001, 32'h0000005A, 32'h000000C3, 32'h00000071, order, 120);
      sweep(16'h0002, 32'h00001234, 32'h00002B6D, 32'h00000F0F, order, 120);
      sweep(16'h0010, 32'h00008123, 32'h00000456, 32'h00008789, order, 60);
      sweep(16'h0015, 32'h0000CAFE, 32'h00001357, 32'h00008642, order, 60);
      sweep(16'h0017, 32'h00008001, 32'h0000FFFF, 32'h00007FFF, order, 60);
    end
    report_placements();
  endtask

  // Frames of 55 to 60 octets that write a register in slot 0 or 1 and read
  // it in slot 2: the read is still in the first return stage at the commit.
  task automatic test_short_read_after_write();
    command_t     setup;
    command_t     commands[3];
    logic [15:0]  addresses [3];
    logic [31:0]  values [3];
    addresses[0] = 16'h0003;
    addresses[1] = 16'h0001;
    addresses[2] = 16'h0012;
    values[0]    = 32'hC765CCE2;
    values[1]    = 32'h0000005A;
    values[2]    = 32'h00008123;
    for (int length = 55; length <= 60; length++) begin
      second_length = length;
      for (int a = 0; a < 3; a++) begin
        for (int order = 1; order <= 2; order++) begin
          // order 1: write in slot 0, read in slots 1 and 2; order 2: write
          // in slot 0, read of address 0 in slot 1, read in slot 2
          slot_orders(addresses[a], values[a], values[a] ^ 32'h0000_7F3C, 32'h0, order, setup, commands);
          for (int i = 0; i < 40; i++) begin
            write_then_frame(setup, commands, $urandom_range(10, 5), 1'($urandom_range(1)),
                             1'($urandom_range(1)), 1'($urandom_range(1)), $urandom_range(131),
                             $urandom_range(13));
          end
        end
        // Write in slot 1, read in slot 2
        setup       = write(addresses[a], values[a]);
        commands[0] = read(16'h0000);
        commands[1] = write(addresses[a], values[a] ^ 32'h0000_1E5A);
        commands[2] = read(addresses[a]);
        for (int i = 0; i < 40; i++) begin
          write_then_frame(setup, commands, $urandom_range(10, 5), 1'($urandom_range(1)),
                           1'($urandom_range(1)), 1'($urandom_range(1)), $urandom_range(131),
                           $urandom_range(13));
        end
      end
    end
    second_length = 64;
    if (stale_first == 0) fail("no read was in the first return stage at its frame's commit");
    report_placements();
  endtask

  task automatic test_bitmap_read_after_write();
    for (int order = 0; order < 5; order++) begin
      sweep(16'h1155, 32'hC765CCE2, 32'h1AF2C33B, 32'h9D0E4471, order, 300);
      sweep(16'h1000, 32'h0F0F0F0F, 32'hF0F0F0F0, 32'h33333333, order, 150);
      sweep(16'h13FF, 32'h80000001, 32'h7FFFFFFE, 32'h00010000, order, 150);
    end
    report_placements();
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "filter";
    reset_dut();
    if (test_name != "walk") wait_walk();
    case (test_name)
      "filter":     test_filter();
      "registers":  test_registers();
      "counters":   test_counters();
      "bitmap":     test_bitmap();
      "same_frame": test_same_frame();
      "bad_frames": test_bad_frames();
      "parity":     test_parity_gaps();
      "mpcp":       test_mpcp();
      "walk":       test_walk();
      "read_after_write_same_frame":        test_read_after_write();
      "bitmap_read_after_write_same_frame": test_bitmap_read_after_write();
      "short_read_after_write_same_frame":  test_short_read_after_write();
      default:      fail("unknown test");
    endcase
    drain();
    if (checks == 0) fail("no blocks checked");
    $display("SUMMARY %s checks %0d llid %0d loads %0d on tick %0d errors %0d", test_name, checks, llid_events, loads, tick_loads, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
