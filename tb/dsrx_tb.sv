`timescale 1ns/1ps

// Self-checking top-level testbench of dsrx
module dsrx_tb;
  import dsrx_bench_pkg::*;

  // Design under test
  logic          clk_core;
  logic          rst_core_n;
  logic          clk_ref;
  logic          rst_ref_n;
  logic [131:0]  rx_data;
  logic          rx_valid;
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
  logic          test_mode;
  logic          scan_en;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;

  dsrx dut (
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Decision of a codeword after its last word on the line: aligner, sync unit,
  // syndromes, solver and search at P = 13
  localparam int P = 13;
  localparam int DECISION_DELAY = 4 + 1 + 2 + 33 + (255 + P - 1) / P + 3;
  localparam int LOCK_MARGIN = 8;

  // Edges after a core reset release until the MPCP time reads 1: two in the
  // reset synchroniser and three of the 5 in 11 count
  localparam int MPCP_FIRST_EDGE = 5;

  // Reference edges after a reference reset release on a stopped line until
  // ref_los rises: two in the reset synchroniser and the 32-cycle timeout
  localparam int LOS_FIRST_EDGE = 34;

  // Run settings
  string       test_name;
  int          seed;
  real         period_ns;
  real         ref_phase_ns;
  longint      cycle_limit;
  dsrx_bench   bench;

  // Line into the design
  always @(posedge clk_core)
    if (bench != null) begin
      bit         valid;
      bit [131:0] word;
      bench.gear_step(valid, word);
      rx_data <= word;
      rx_valid <= valid;
      if (bench.cycle >= cycle_limit && !bench.finished) begin
        bench.fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_run();
      end
    end

  // A falling edge counts only after the clock's first rising edge: a netlist
  // simulation may start a clock at 1, and its fall at time 0 comes before
  // any register has seen a clock or a reset edge.
  bit core_clock_seen = 0;
  bit ref_clock_seen = 0;
  always @(posedge clk_core) core_clock_seen <= 1;
  always @(posedge clk_ref) ref_clock_seen <= 1;

  // Outputs against the reference, in the middle of the cycle
  always @(negedge clk_core)
    if (bench != null && !bench.finished && core_clock_seen) begin
      bench.mac_data0 = mac_data0;
      bench.mac_ctrl0 = mac_ctrl0;
      bench.mac_valid0 = mac_valid0;
      bench.mac_data1 = mac_data1;
      bench.mac_ctrl1 = mac_ctrl1;
      bench.mac_valid1 = mac_valid1;
      bench.mac_llid = mac_llid;
      bench.mac_accept = mac_accept;
      bench.mac_llid_valid = mac_llid_valid;
      bench.mac_fec_status = mac_fec_status;
      bench.mac_mpcp_time = mac_mpcp_time;
      bench.check_cycle();
      bench.mpcp_cycle();
    end

  always @(negedge clk_ref)
    if (bench != null && !bench.finished && ref_clock_seen) begin
      bench.ref_cycle++;
      if (!bench.ref_in_reset && !bench.los_allowed && bench.ref_cycle > 4)
        bench.expect_true(!ref_los, "ref_los high while traffic flows");
      if (bench.ref_in_reset)
        bench.expect_true(!ref_los, "ref_los high during reference reset");
    end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Asynchronous assertion and release away from the clock edges
  task automatic core_reset(int cycles_low, bit bypass = 0);
    test_mode = bypass;
    @(posedge clk_core);
    #(period_ns * (0.2 + 0.6 * bench.random_below(1000) / 1000.0));
    rst_core_n = 0;
    bench.core_in_reset = 1;
    bench.enter_settle("core reset");
    bench.model_reset();
    bench.mpcp_restart();
    bench.llid_seen = 0;
    wait_cycles(cycles_low);
    #(period_ns * (0.2 + 0.6 * bench.random_below(1000) / 1000.0));
    rst_core_n = 1;
    bench.core_in_reset = 0;
    bench.core_up_cycle = bench.cycle + 3;

    // traffic after the reset starts on a fresh codeword
    bench.xq.delete();
    bench.lane_position = 0;
    bench.xq_position = 0;
    bench.line_q.delete();
    check_release(bypass);
    test_mode = 0;
  endtask

  // The MPCP time counts from the first edge out of reset, which the synchroniser delays by two
  task automatic check_release(bit bypass);
    int edges;
    int expected;
    edges = 0;
    while (edges < 12) begin
      @(posedge clk_core);
      edges++;
      #(period_ns / 4.0);
      if (mac_mpcp_time != 0)
        break;
    end
    expected = bypass ? MPCP_FIRST_EDGE - 2 : MPCP_FIRST_EDGE;
    $display("NOTE MPCP time first stepped at edge %0d after the core reset release, test_mode %0d", edges, bypass);
    bench.expect_true(edges == expected && mac_mpcp_time == 1,
                      $sformatf("MPCP time %0d at edge %0d after the core reset release with test_mode %0d, expected 1 at edge %0d",
                                mac_mpcp_time, edges, bypass, expected));
  endtask

  realtime ref_release_edge;

  task automatic ref_reset(int ref_cycles_low, bit bypass = 0);
    test_mode = bypass;
    @(posedge clk_ref);
    #(40.0 * (0.2 + 0.6 * bench.random_below(1000) / 1000.0));
    rst_ref_n = 0;
    bench.ref_in_reset = 1;
    repeat (ref_cycles_low) @(posedge clk_ref);
    ref_release_edge = $realtime;
    #(40.0 * (0.2 + 0.6 * bench.random_below(1000) / 1000.0));
    rst_ref_n = 1;
    @(negedge clk_ref);
    bench.ref_in_reset = 0;

    // test_mode must stay high until the synchroniser has filled, or the domain falls back into reset
    if (bypass) begin
      repeat (3) @(posedge clk_ref);
      test_mode = 0;
    end
  endtask

  // Waiting

  task automatic wait_strict(int timeout, string what);
    int waited;
    waited = 0;
    while (bench.mode != MODE_STRICT && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    bench.expect_true(bench.mode == MODE_STRICT, $sformatf("%s: no clean output within %0d cycles", what, timeout));
  endtask

  // Until what has been pushed so far has left the design
  task automatic drain();
    longint target;
    int     last;
    bench.lane_close();
    target = bench.pushed_blocks;
    while (bench.built_blocks < target)
      @(posedge clk_core);
    last = bench.next_serial - 1;
    while (bench.sent_serial < last)
      @(posedge clk_core);
    wait_cycles(40 + (bench.latency > 0 ? bench.latency : 200));
  endtask

  // Until few blocks wait to be coded, so that tests can act on the line in time
  task automatic wait_queue(int blocks = 40);
    while (bench.xq.size() > blocks)
      @(posedge clk_core);
  endtask

  // Runs

  task automatic first_lock();
    bench.filler_frames = 1;
    wait_strict(5000, "first lock");
    bench.expect_locked = 1;
  endtask

  task automatic run_case(string name);
    first_lock();
    bench.send_case(name);
    bench.filler_frames = 1;
    drain();
  endtask

  task automatic run_workload();
    int     good;
    int     first;
    int     last;
    real    per_codeword;
    run_case("errors16");
    good = 0;
    first = -1;
    last = -1;
    for (int codeword = bench.case_first_codeword; codeword < bench.case_first_codeword + bench.case_codewords; codeword++)
      if (bench.codeword_good.exists(codeword) && bench.codeword_good[codeword] == DATA_BLOCKS && refs_corrected(codeword)) begin
        good++;
        if (first < 0)
          first = codeword;
        last = codeword;
      end
    bench.expect_true(good >= 40, $sformatf("only %0d fully corrected codewords at the output", good));
    if (good >= 2) begin
      per_codeword = real'(bench.codeword_first_out[last] - bench.codeword_first_out[first]) / (good - 1);
      $display("FIGURE cycles_per_codeword %0.3f", per_codeword);
    end
  endtask

  function automatic bit refs_corrected(int codeword);
    return bench.case_status[codeword - bench.case_first_codeword][0];
  endfunction

  task automatic run_broken();
    int target;
    first_lock();
    bench.send_case("clean");
    bench.filler_frames = 1;
    for (int n = 0; n < 2; n++) begin
      target = bench.case_first_codeword + 6 + 14 * n;
      while (!(bench.line_codeword == target && bench.line_index >= 8 + 12 * n))
        @(posedge clk_core);
      bench.break_pending = 1;
      while (bench.break_pending)
        @(posedge clk_core);
      $display("NOTE cycle %0d: valid pattern broken in codeword %0d", bench.break_cycle, target);
      mark_undecoded(target);
    end

    // two idles slipped in between valid words stretch a codeword past 27 cycles
    target = bench.case_first_codeword + 30;
    while (!(bench.line_codeword == target && bench.line_index >= 8))
      @(posedge clk_core);
    bench.stretch_pending = 2;
    while (bench.stretch_pending > 0)
      @(posedge clk_core);
    $display("NOTE cycle %0d: codeword %0d stretched by two idle cycles", bench.stretch_cycle, target);
    mark_undecoded(target);
    bench.management_read(16'h0005, 16'h0006, 16'h0004);
    drain();
  endtask

  // The codeword leaves unrepaired with error blocks
  task automatic mark_undecoded(int target);
    for (int i = 0; i < DATA_BLOCKS; i++)
      if (bench.refs.exists(bench.codeword_first[target] + i)) begin
        bench.refs[bench.codeword_first[target] + i].ctrl = 8'hFF;
        bench.refs[bench.codeword_first[target] + i].data = ERROR_DATA;
        bench.refs[bench.codeword_first[target] + i].corrected = 0;
        bench.refs[bench.codeword_first[target] + i].uncorrectable = 1;
        bench.refs[bench.codeword_first[target] + i].llid_event = 0;
      end else
        bench.fail("bench fault: broken codeword already checked");
    bench.model_uncorrectable++;
  endtask

  task automatic run_offsets();
    bit covered [66];
    int count;
    first_lock();
    for (int i = 0; i < 66; i++)
      covered[i] = 0;
    covered[bench.line_offset] = 1;
    for (int slip = 0; slip < 66; slip++) begin
      int first_affected;
      bench.expect_locked = 0;
      first_affected = bench.codeword_first[bench.line_codeword];
      if (bench.refs.exists(first_affected))
        bench.refs[first_affected].settle = 1;
      else
        bench.enter_settle("slip");
      // the last slip of 65 bits takes the offset back by one
      bench.insert_bits(slip == 65 ? 65 : 1);
      wait_cycles(200);
      wait_strict(3000, $sformatf("relock after slip %0d", slip));
      covered[bench.line_offset] = 1;
    end
    count = 0;
    for (int i = 0; i < 66; i++)
      count += covered[i];
    bench.expect_true(count == 66, $sformatf("block lock reached at %0d of 66 offsets", count));
    $display("NOTE block lock reached at %0d of 66 offsets", count);
    bench.expect_locked = 1;
    drain();
  endtask

  // Codeword lock lost to bad codewords, with the cycles of its fall and rise.
  // Without false candidates, the codewords that follow the bad ones carry broken
  // parity headers until one intact codeword, so the hunt must frame the codeword
  // after that one and the count of good decisions to lock can be checked exactly.
  // A candidate can then be dropped by broken parity headers (twice, once in each
  // lane) or by an uncorrectable first codeword.
  typedef enum int {
    DROP_NONE,
    DROP_HEADERS,
    DROP_DECISION
  } drop_t;

  task automatic lose_lock(int bad, output longint fall, output longint rise, input int false_candidates = 0,
                           input drop_t drop = DROP_NONE);
    int     last_bad;
    int     hunted;
    int     codeword;
    longint timeout;
    bench.expect_locked = 0;
    wait_queue(10);
    bench.push_codewords(bad, PLAN_OCTETS, 20);
    last_bad = bench.plans.size() - 1;
    hunted = -1;
    if (false_candidates > 0) begin
      bench.push_codewords(2);
      bench.push_codewords(false_candidates, PLAN_FALSE_HEADERS);
    end else begin
      bench.push_codewords(3, PLAN_PARITY_HEADERS);
      bench.push_codewords(1);
      hunted = bench.plans.size() - 1;
      if (drop == DROP_HEADERS) begin
        bench.push_codewords(1, PLAN_PARITY_HEADERS);
        bench.push_codewords(2);
        bench.push_codewords(1, PLAN_PARITY_HEADERS);
        bench.push_codewords(1);
        hunted = bench.plans.size() - 1;
      end else if (drop == DROP_DECISION) begin
        bench.push_codewords(1, PLAN_OCTETS, 20);
        bench.model_uncorrectable--;
      end
    end
    while (!bench.plan_codeword.exists(last_bad))
      @(posedge clk_core);
    codeword = bench.plan_codeword[last_bad];

    // lock may drop at the decision of the last bad codeword
    bench.refs[bench.codeword_first[codeword]].settle = 1;
    timeout = bench.cycle + 2500;
    while (mac_fec_status[2] && bench.cycle < timeout)
      @(posedge clk_core);
    fall = bench.cycle;
    while (!mac_fec_status[2] && bench.cycle < timeout)
      @(posedge clk_core);
    rise = bench.cycle;
    bench.expect_true(rise < timeout, "codeword lock not lost and regained");
    bench.expect_true(bench.codeword_last_in.exists(codeword) && fall > bench.codeword_last_in[codeword] &&
                      fall <= bench.codeword_last_in[codeword] + 110,
                      $sformatf("codeword lock fell at cycle %0d, not at the decision of the last bad codeword", fall));
    if (hunted >= 0)
      check_lock_count(bench.plan_codeword[hunted], drop == DROP_DECISION);
  endtask

  // Codeword lock rises at the decision of the candidate's last needed good codeword,
  // or later when the candidate was dropped
  task automatic check_lock_count(int hunted, bit dropped);
    int     needed;
    int     codeword;
    longint offset;
    needed = bench.model_cwsync[3:0] == 0 ? 1 : int'(bench.model_cwsync[3:0]);
    codeword = hunted + needed;
    offset = bench.codeword_last_in.exists(codeword) ? bench.lock_rise - bench.codeword_last_in[codeword] : -1000;
    $display("NOTE codeword lock with CWSYNC %h rose %0d cycles after the last word of candidate codeword %0d", bench.model_cwsync,
             offset, needed);
    if (dropped)
      bench.expect_true(offset > DECISION_DELAY + LOCK_MARGIN,
                        $sformatf("codeword lock rose %0d cycles after candidate codeword %0d, although the first was uncorrectable",
                                  offset, needed));
    else
      bench.expect_true(offset >= DECISION_DELAY && offset <= DECISION_DELAY + LOCK_MARGIN,
                        $sformatf("codeword lock rose %0d cycles after the last word of candidate codeword %0d, expected %0d to %0d",
                                  offset, needed, DECISION_DELAY, DECISION_DELAY + LOCK_MARGIN));
  endtask

  task automatic run_cwsync();
    longint fall;
    longint rise;
    longint relock [2];
    first_lock();

    // hysteresis through the register
    bench.management_write(16'h0001, 32'h00000023);
    bench.management_read(16'h0001);
    drain();

    // in lock one bad codeword and broken parity headers change nothing
    bench.push_codewords(1, PLAN_OCTETS, 20);
    bench.push_codewords(3);
    bench.push_codewords(2, PLAN_PARITY_HEADERS);
    bench.push_codewords(3);
    drain();
    bench.expect_true(bench.mode == MODE_STRICT, "codeword lock lost after one bad codeword with CWSYNC 0x23");

    // two in a row lose it, three good regain it
    lose_lock(2, fall, rise);
    relock[0] = rise - fall;
    wait_strict(3000, "relock with 3 good codewords");
    bench.expect_locked = 1;

    bench.management_write(16'h0001, 32'h00000026);
    bench.management_read(16'h0001);
    drain();
    lose_lock(2, fall, rise);
    relock[1] = rise - fall;
    wait_strict(3000, "relock with 6 good codewords");
    bench.expect_locked = 1;
    $display("NOTE relock took %0d cycles with 3 good codewords and %0d with 6", relock[0], relock[1]);
    bench.expect_true(relock[1] - relock[0] >= 3 * 26 - 4 && relock[1] - relock[0] <= 3 * 29 + 4,
                $sformatf("6 good codewords took %0d cycles more than 3", relock[1] - relock[0]));

    // three bad to lose lock: two keep it
    bench.management_write(16'h0001, 32'h00000031);
    drain();
    bench.push_codewords(2, PLAN_OCTETS, 20);
    bench.push_codewords(4);
    drain();
    bench.expect_true(bench.mode == MODE_STRICT, "codeword lock lost after two bad codewords with CWSYNC 0x31");

    // zero in either field acts as one
    bench.management_write(16'h0001, 32'h00000000);
    bench.management_read(16'h0001);
    drain();
    lose_lock(1, fall, rise);
    wait_strict(3000, "relock with CWSYNC 0");
    bench.expect_locked = 1;

    // false candidates in the data while hunting
    bench.management_write(16'h0001, 32'h00000033);
    drain();
    lose_lock(3, fall, rise);
    relock[0] = rise - fall;
    wait_strict(3000, "relock with CWSYNC 0x33");
    bench.expect_locked = 1;
    lose_lock(3, fall, rise, 6);
    relock[1] = rise - fall;
    wait_strict(3000, "relock past false candidates");
    bench.expect_locked = 1;
    $display("NOTE relock took %0d cycles on a clean line and %0d past false candidates", relock[0], relock[1]);

    // candidates dropped by broken parity headers, then by an uncorrectable first codeword
    lose_lock(3, fall, rise, 0, DROP_HEADERS);
    wait_strict(3000, "relock after candidates with broken parity headers");
    bench.expect_locked = 1;
    lose_lock(3, fall, rise, 0, DROP_DECISION);
    wait_strict(3000, "relock after an uncorrectable candidate");
    bench.expect_locked = 1;
    drain();
  endtask

  task automatic run_resets();
    int        frames [$];
    bit [15:0] words [$];
    bit [15:0] readable [$];
    int        delivered;
    first_lock();

    // configuration that a core reset must clear
    bench.management_write(16'h0003, 32'h00ABCDEF);
    bench.management_write(16'h0013, 32'h00008123);
    bench.management_write(16'h0001, 32'h00000032);
    bench.management_write(16'h1000 + (16'h4123 >> 5), 32'h1 << (16'h4123 & 31));
    bench.send_data_frame(16'h7FFE);
    bench.send_data_frame(16'h0123);
    bench.send_data_frame(16'h4123);
    bench.management_read(16'h0003, 16'h0013, 16'h0001);
    drain();

    // core reset alone in mid-traffic, then a bitmap write and a multicast frame at once
    bench.expect_locked = 0;
    core_reset(12);
    bench.model_hold_bitmap = 1;
    for (int k = 0; k < 70; k++) begin
      words.push_back(16'h1000 + 16'h0010 + k);
      bench.body_management();
      bench.body_slot(0, 8'h02, words[k], 32'h1 << (k % 32));
      bench.body_slot(1, 8'h01, 16'h0000);
      frames.push_back(bench.push_frame({1'b0, bench.model_mgmt_llid}, bench.body));
      bench.send_data_frame(16'h4123);
      bench.push_idle(2);
    end
    wait_strict(4000, "relock after core reset");
    drain();
    bench.expect_locked = 1;
    bench.model_hold_bitmap = 0;

    // writes of whole delivered frames survive the clearing walk, frames never seen wrote nothing
    delivered = 0;
    for (int k = 0; k < frames.size(); k++) begin
      bit seen;
      bit missed;
      seen = bench.frame_seen.exists(frames[k]);
      missed = bench.frame_missed.exists(frames[k]);
      if (seen && !missed) begin
        bench.model_bitmap[words[k] - 16'h1000] = 32'h1 << (k % 32);
        delivered++;
      end
      if (!(seen && missed))
        readable.push_back(words[k]);
    end
    $display("NOTE %0d of %0d management frames after the core reset were delivered whole", delivered, frames.size());
    bench.expect_true(delivered > 0, "no management frame delivered after the core reset");
    while (readable.size() > 0) begin
      bit [15:0] address [3];
      for (int i = 0; i < 3; i++)
        address[i] = readable.size() > 0 ? readable.pop_front() : 16'h0000;
      bench.management_read(address[0], address[1], address[2]);
    end
    bench.management_read(16'h1000 + (16'h4123 >> 5), 16'h1000 + 16'h0002);
    bench.management_read(16'h0003, 16'h0013, 16'h0001);
    bench.management_read(16'h0004, 16'h0000, 16'h0002);
    bench.send_data_frame(16'h0123);
    bench.send_data_frame(16'h4123);
    drain();

    // reference reset alone: the core runs on, and takes a read and a multicast frame at its release
    bench.send_data_frame(16'h7FFE);
    ref_reset(4);
    bench.management_read(16'h0004, 16'h0000);
    bench.send_data_frame(16'h4123);
    wait_cycles(300);
    bench.management_read(16'h0004);
    drain();

    // a core reset with test_mode high bypasses the reset synchroniser
    bench.expect_locked = 0;
    core_reset(8, 1);
    wait_strict(4000, "relock after the core reset in test mode");
    bench.expect_locked = 1;
    bench.management_read(16'h0004, 16'h0001);
    drain();

    // a long core reset stops the toggle, so ref_los rises and falls again
    begin
      realtime asserted;
      realtime raised;
      realtime released;
      realtime dropped;
      bit      status_seen;
      bench.los_allowed = 1;
      bench.expect_locked = 0;
      fork
        core_reset(420);
        begin
          asserted = $realtime;
          @(posedge ref_los);
          raised = $realtime;
        end
      join
      released = $realtime;
      status_seen = 0;
      while (ref_los && $realtime - released < 2000.0) begin
        @(negedge clk_core);
        if (mac_fec_status[4])
          status_seen = 1;
      end
      dropped = $realtime;
      $display("NOTE ref_los rose %0.0f ns after the core reset and fell %0.0f ns after its release", raised - asserted, dropped - released);
      bench.expect_true(raised - asserted >= 1000.0 && raised - asserted <= 1700.0, "ref_los did not rise about 1.28 us after the core reset");
      bench.expect_true(dropped - released <= 700.0, "ref_los did not fall after traffic resumed");
      bench.expect_true(status_seen, "loss of signal not seen in FEC status after the core reset");
      wait_cycles(20);
      bench.los_allowed = 0;
      wait_strict(4000, "relock after the long core reset");
      bench.expect_locked = 1;
      bench.management_read(16'h0004, 16'h0001);
      drain();
    end
  endtask

  task automatic run_management();
    int frame;
    first_lock();

    // registers at reset
    bench.management_read(16'h0000, 16'h0001, 16'h0002);
    bench.management_read(16'h0003, 16'h0004, 16'h0005);
    bench.management_read(16'h0006, 16'h0007, 16'h000F);
    bench.management_read(16'h0010, 16'h0017, 16'h0FFF);
    bench.management_read(16'h1000, 16'h13FF, 16'h1400);

    // writes and read-back, read-only and unused addresses ignored
    bench.management_write(16'h0010, 32'hFFFF8011);
    bench.management_write(16'h0003, 32'h12345678);
    bench.management_write(16'h0000, 32'h0);
    bench.management_write(16'h0004, 32'hFFFFFFFF);
    bench.management_write(16'h0020, 32'h5A5A5A5A);
    bench.management_write(16'h1000 + 16'h0155, 32'hA5A50001);
    bench.management_write(16'h1001, 32'h80000000);
    bench.management_write(16'h0001, 32'hFFFFFF42);
    bench.management_write(16'h0002, 32'hFFFF7FFD);
    bench.send_data_frame(16'h7FFE);
    bench.management_read(16'h0010, 16'h0003, 16'h0000);
    bench.management_read(16'h0001, 16'h0002);
    bench.management_read(16'h0004, 16'h0020, 16'h1155);
    bench.management_read(16'h1001, 16'h0001, 16'h0002);

    // other op codes do nothing, and a slot without op is left alone
    bench.body_management();
    bench.body_slot(0, 8'h03, 16'h0011, 32'h8022);
    bench.body_slot(1, 8'h00, 16'h0012, 32'h8033);
    bench.body_slot(2, 8'hFF, 16'h0001, 32'h11);
    void'(bench.send_management());
    bench.management_read(16'h0011, 16'h0012, 16'h0001);

    // a bad FCS answers reads but writes nothing
    bench.body_management();
    bench.body_slot(0, 8'h02, 16'h0011, 32'h8044);
    bench.body_slot(1, 8'h01, 16'h0010);
    bench.body_slot(2, 8'h02, 16'h1000 + 16'h0156, 32'hFFFF);
    void'(bench.send_management(0, 1));
    bench.management_read(16'h0011, 16'h1156);

    // truncated frames write nothing: cut by a start, with an error block, with error characters
    bench.body_management(56);
    bench.body_slot(0, 8'h02, 16'h0012, 32'h8055);
    void'(bench.push_frame({1'b0, bench.model_mgmt_llid}, bench.body, 0, 0, 0, 0, 1));
    bench.send_data_frame(16'h7FFE);
    bench.body_management();
    bench.body_slot(0, 8'h02, 16'h0012, 32'h8066);
    void'(bench.push_frame({1'b0, bench.model_mgmt_llid}, bench.body, 0, 0, 0, 0, 0, 40));
    bench.push_idle(2);
    bench.management_read(16'h0012);

    // runt frames followed at once by a frame start, the slot on either side of the FCS limit
    bench.management_write(16'h1000 + (16'h2345 >> 5), 32'h1 << (16'h2345 & 31));
    bench.send_data_frame(16'h7FFE);
    bench.body_management(26);
    bench.body_slot(0, 8'h01, 16'h1000 + (16'h2345 >> 5));
    void'(bench.push_frame({1'b0, bench.model_mgmt_llid}, bench.body));
    bench.send_data_frame(16'h2345);
    bench.body_management(25);
    bench.body_slot(0, 8'h01, 16'h1000 + (16'h2345 >> 5));
    void'(bench.push_frame({1'b0, bench.model_mgmt_llid}, bench.body, 4));
    bench.send_data_frame(16'h2345, 64, 4);

    // read and write of one word in one frame: the read returns the old value
    bench.body_management();
    bench.body_slot(0, 8'h02, 16'h1000 + 16'h0200, 32'h0000F00D);
    bench.body_slot(1, 8'h01, 16'h1000 + 16'h0200);
    bench.body_slot(2, 8'h02, 16'h0014, 32'h00008099);
    void'(bench.send_management());
    bench.body_management();
    bench.body_slot(0, 8'h01, 16'h1000 + 16'h0200);
    bench.body_slot(1, 8'h02, 16'h0014, 32'h000080AA);
    bench.body_slot(2, 8'h01, 16'h0014);
    void'(bench.send_management());
    bench.management_read(16'h0014, 16'h1200);

    // two writes to one address keep the later, a second bitmap write is ignored
    bench.body_management();
    bench.body_slot(0, 8'h02, 16'h0015, 32'h00008001);
    bench.body_slot(1, 8'h02, 16'h0015, 32'h00008002);
    void'(bench.send_management());
    bench.body_management();
    bench.body_slot(0, 8'h02, 16'h1000 + 16'h0300, 32'h11111111);
    bench.body_slot(1, 8'h02, 16'h1000 + 16'h0301, 32'h22222222);
    bench.body_slot(2, 8'h02, 16'h1000 + 16'h0300, 32'h33333333);
    void'(bench.send_management());
    bench.management_read(16'h0015, 16'h1300, 16'h1301);

    // a bitmap write commits from any slot, alone or behind a register write
    bench.body_management();
    bench.body_slot(0, 8'h02, 16'h0016, 32'h00000456);
    bench.body_slot(2, 8'h02, 16'h1000 + 16'h0102, 32'h0F0F0F0F);
    void'(bench.send_management());
    bench.body_management();
    bench.body_slot(1, 8'h02, 16'h1000 + 16'h0103, 32'hF0F0F0F0);
    void'(bench.send_management());
    bench.body_management();
    bench.body_slot(2, 8'h02, 16'h1000 + 16'h0104, 32'h00C0FFEE);
    void'(bench.send_management());
    bench.management_read(16'h1102, 16'h1103, 16'h1104);
    bench.management_read(16'h0016);

    // frames whose FCS or terminate block follows the parity blocks of a codeword
    for (int variant = 0; variant < 4; variant++) begin
      int lengths [4];
      lengths = '{50, 52, 48, 49};
      wait_queue(10);
      bench.align_codeword(19);
      bench.body_management(lengths[variant]);
      bench.body_slot(0, 8'h01, 16'h0001);
      bench.body_slot(1, 8'h01, 16'h0003);
      if (lengths[variant] >= 49)
        bench.body_slot(2, 8'h01, 16'h0000);
      void'(bench.push_frame({1'b0, bench.model_mgmt_llid}, bench.body, variant == 1 ? 0 : 4));
      bench.push_idle(3);
    end

    // management LLID moved, the old one is then an ordinary LLID
    bench.management_write(16'h0002, 32'h00000555);
    bench.management_read(16'h0002, 16'h0000);
    bench.send_data_frame(16'h7FFD);
    bench.management_write(16'h0002, 32'h00007FFD);
    bench.management_read(16'h0002);

    // counters
    bench.push_codewords(3, PLAN_OCTETS, 7);
    bench.push_codewords(1, PLAN_PAD_ROOT, 3);
    bench.push_codewords(1);
    bench.push_codewords(1, PLAN_OCTETS, 18);
    bench.push_codewords(2);
    bench.management_read(16'h0005, 16'h0006, 16'h0004);
    drain();
  endtask

  task automatic run_llid();
    first_lock();
    bench.management_write(16'h0010, 32'h00008001);
    bench.management_write(16'h0013, 32'h00007777);
    bench.management_write(16'h0017, 32'h0000FFFC);
    bench.management_write(16'h1000 + (16'h0041 >> 5), 32'h1 << (16'h0041 & 31));
    bench.management_write(16'h1000 + (16'h4FE0 >> 5), 32'h1 << (16'h4FE0 & 31));
    bench.management_write(16'h1000 + (16'h7FDF >> 5), 32'h1 << (16'h7FDF & 31));
    bench.send_data_frame(16'h7FFE);

    // broadcast, management, unicast entries and multicast members and their neighbours
    bench.send_data_frame(16'h7FFE);
    bench.send_data_frame(16'h7FFD);
    bench.send_data_frame(16'h0001);
    bench.send_data_frame(16'h0002);
    bench.send_data_frame(16'h7777);
    bench.send_data_frame(16'h7FFC, 64, 4);
    bench.send_data_frame(16'h0041);
    bench.send_data_frame(16'h0040);
    bench.send_data_frame(16'h0061);
    bench.send_data_frame(16'h4FE0, 72, 4);
    bench.send_data_frame(16'h4FE1);
    bench.send_data_frame(16'h7FDF);
    bench.send_data_frame(16'h3FDF);
    bench.send_data_frame(16'h4123);

    // bench.mode bit, bad CRC8, bad start-of-frame octet
    bench.send_data_frame(16'hFFFE);
    bench.send_data_frame(16'h8001);
    bench.body_start(16'h0800, 64);
    void'(bench.push_frame(16'h7FFE, bench.body, 0, 0, 1));
    bench.push_idle(1);
    void'(bench.push_frame(16'h0041, bench.body, 4, 0, 1));
    bench.push_idle(1);
    void'(bench.push_frame(16'h7FFE, bench.body, 0, 0, 0, 1));
    bench.push_idle(1);

    // start with an ordered set, back to back frames, decoder corners
    bench.body_start(16'h0800, 64);
    void'(bench.push_frame(16'h0001, bench.body, 4, 0, 0, 0, 0, -1, 1));
    bench.body_start(16'h0800, 67);
    void'(bench.push_frame(16'h7FFE, bench.body));
    void'(bench.push_frame(16'h0041, bench.body, 4));
    bench.push_ordered_sets();
    bench.push_control_codes();
    bench.push_cut_preamble();
    bench.push_unknown_type();
    bench.push_idle_errors();
    bench.send_data_frame(16'h7FFE);

    // the preamble split from its start character by the parity blocks
    for (int position = 0; position < 4; position++) begin
      wait_queue(10);
      bench.align_codeword(DATA_BLOCKS - 1 - position / 2);
      bench.body_start(16'h0800, 64);
      void'(bench.push_frame(position % 2 ? 16'h0041 : 16'h0001, bench.body, 4 * (position % 2)));
      bench.push_idle(1);
    end

    // an entry removed
    bench.management_write(16'h0010, 32'h00000001);
    bench.send_data_frame(16'h7FFE);
    bench.send_data_frame(16'h0001);
    drain();
  endtask

  task automatic run_mpcp();
    bit [31:0] timestamp;
    first_lock();
    bench.management_write(16'h0003, 32'h00000100);
    bench.send_data_frame(16'h7FFE);

    // loads until every phase of the 5 in 11 count has met one
    timestamp = 32'h10000000;
    for (int n = 0; n < 90 && phases_seen() < 11; n++) begin
      wait_queue(10);
      bench.body_start(16'h8808, 64);
      for (int k = 0; k < 4; k++)
        bench.body[16 + k] = timestamp[31 - 8 * k -: 8];
      void'(bench.push_frame(n % 3 == 2 ? 16'h7FFD : 16'h7FFE, bench.body, 4 * (n % 2)));
      bench.push_idle(44 + n % 29);
      timestamp += 32'h00100000 + bench.random_below(1000);
    end

    // timestamp split from octet 0 by the parity blocks, and not
    for (int n = 0; n < 2; n++) begin
      wait_queue(10);
      bench.align_codeword(n == 0 ? 25 : 10);
      bench.body_start(16'h8808, 64);
      for (int k = 0; k < 4; k++)
        bench.body[16 + k] = 8'h40 + k;
      void'(bench.push_frame(16'h7FFE, bench.body));
      bench.push_idle(60);
    end

    // wrap
    wait_queue(10);
    bench.body_start(16'h8808, 64);
    for (int k = 0; k < 4; k++)
      bench.body[16 + k] = 8'hFF;
    bench.body[19] = 8'hF0;
    void'(bench.push_frame(16'h7FFE, bench.body));
    bench.push_idle(70);

    // no load: bad FCS, not accepted, error block, offset changed
    bench.body_start(16'h8808, 64);
    bench.body[16] = 8'h77;
    void'(bench.push_frame(16'h7FFE, bench.body, 0, 1));
    bench.push_idle(40);
    void'(bench.push_frame(16'h0005, bench.body));
    bench.push_idle(40);
    void'(bench.push_frame(16'h7FFE, bench.body, 0, 0, 0, 0, 0, 16));
    bench.push_idle(40);
    bench.management_write(16'h0003, 32'hFFFFFF00);
    bench.body_start(16'h8808, 64);
    void'(bench.push_frame(16'h7FFE, bench.body, 4));
    bench.push_idle(70);
    drain();

    $display("NOTE %0d MPCP loads checked, %0d of 11 phases between frames", bench.mpcp_loads_checked, phases_seen());
    bench.expect_true(bench.mpcp_loads_checked >= 20, "too few MPCP loads checked");
    bench.expect_true(phases_seen() == 11, "MPCP loads did not meet every phase of the count");
  endtask

  function automatic int phases_seen();
    int phases;
    phases = 0;
    for (int i = 0; i < 11; i++)
      phases += bench.mpcp_phase_seen[i];
    return phases;
  endfunction

  task automatic run_los();
    realtime stopped;
    realtime raised;
    realtime resumed;
    realtime dropped;
    bit      status_seen;
    first_lock();
    wait_cycles(1500);
    bench.management_read(16'h0004);
    drain();

    // stop the line
    bench.expect_locked = 0;
    bench.los_allowed = 1;
    if (bench.refs.exists(bench.codeword_first[bench.line_codeword]))
      bench.refs[bench.codeword_first[bench.line_codeword]].settle = 1;
    bench.line_paused = 1;
    stopped = $realtime;
    @(posedge ref_los);
    raised = $realtime;
    status_seen = 0;
    repeat (10) begin
      @(negedge clk_core);
      status_seen = mac_fec_status[4];
    end
    bench.expect_true(status_seen, "loss of signal not in FEC status");

    // on the stopped line the watchdog times out again, counted from the reference reset release
    for (int bypass = 0; bypass < 2; bypass++) begin
      int edges;
      int expected;
      ref_reset(3, bypass);
      bench.expect_true(!ref_los, "ref_los high just after a reference reset");
      @(posedge ref_los);
      edges = int'(($realtime - ref_release_edge) / 40.0);
      expected = bypass ? LOS_FIRST_EDGE - 2 : LOS_FIRST_EDGE;
      $display("NOTE ref_los rose at reference edge %0d after the reset release, test_mode %0d", edges, bypass);
      // a core toggle that stopped high reaches the cleared watchdog as one more change
      bench.expect_true(edges == expected || edges == expected + 3,
                        $sformatf("ref_los rose at reference edge %0d after the reset release with test_mode %0d, expected %0d or %0d",
                                  edges, bypass, expected, expected + 3));
    end

    // resume
    bench.line_paused = 0;
    resumed = $realtime;
    while (ref_los && $realtime - resumed < 2000.0)
      @(negedge clk_core);
    dropped = $realtime;
    $display("NOTE ref_los rose %0.0f ns after the line stopped and fell %0.0f ns after it resumed", raised - stopped, dropped - resumed);
    bench.expect_true(raised - stopped >= 1000.0 && raised - stopped <= 1700.0, "ref_los did not rise about 1.28 us after the line stopped");
    bench.expect_true(dropped - resumed <= 700.0, "ref_los did not fall after the line resumed");
    wait_cycles(10);
    bench.expect_true(!mac_fec_status[4], "loss of signal still in FEC status");
    bench.los_allowed = 0;
    wait_strict(3000, "output after the line resumed");
    bench.expect_locked = 1;
    bench.management_read(16'h0004);
    drain();
  endtask

  // Main

  function automatic void finish_run();
    if (bench.finished)
      return;
    bench.finished = 1;
    if (bench.latency > 0)
      $display("FIGURE latency_cycles %0d", bench.latency);
    else
      bench.fail("no output block was matched, so the latency is unknown");
    $display("NOTE %0d checks, %0d errors, %0d cycles", bench.checks, bench.errors, bench.cycle);
    if (bench.errors == 0 && bench.checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    bit [7:0] message [MESSAGE_OCTETS];
    bit [7:0] parity [PARITY_OCTETS];

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.2727;
    cycle_limit = (test_name == "offsets") ? 80000 : 30000;

    rst_core_n = 0;
    rst_ref_n = 0;
    rx_valid = 0;
    rx_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    clk_core = 0;
    clk_ref = 0;

    gf_init();
    bench = new(test_name, seed);
    ref_phase_ns = (test_name == "los") ? 0.0 : bench.random_below(40000) / 1000.0;

    // the encoder must make codewords
    for (int m = 0; m < MESSAGE_OCTETS; m++)
      message[m] = bench.random_octet();
    rs_encode(message, parity);
    if (!rs_is_codeword(message, parity) || preamble_crc8(16'h7FFE) != 8'h1A)
      $fatal(1, "bench fault: encoder or CRC8 self-check failed");
    $display("NOTE run %s, seed %0d, core period %0.4f ns, reference phase %0.3f ns", test_name, seed, period_ns, ref_phase_ns);

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ref_phase_ns + 0.001);
        forever #(20.0) clk_ref = ~clk_ref;
      end
    join_none

    // reset both domains, then start the line
    #(period_ns * 5.3);
    rst_ref_n = 1;
    #(period_ns * 4.6);
    rst_core_n = 1;
    bench.core_in_reset = 0;
    @(posedge clk_core);
    bench.core_up_cycle = bench.cycle + 3;
    @(negedge clk_ref);
    bench.ref_in_reset = 0;
    bench.insert_bits(bench.random_below(66));
    bench.line_running = 1;

    case (test_name)
      "workload": run_workload();
      "random":   run_case("random");
      "burst":    run_case("burst");
      "syncbit":  run_case("syncbit");
      "broken":   run_broken();
      "offsets":  run_offsets();
      "cwsync":   run_cwsync();
      "resets":   run_resets();
      "mgmt":     run_management();
      "llid":     run_llid();
      "mpcp":     run_mpcp();
      "los":      run_los();
      default:    bench.fail({"unknown run ", test_name});
    endcase
    bench.expect_true(bench.strict_entries > 0, "the checker never reached strict comparison");
    finish_run();
  end

endmodule
