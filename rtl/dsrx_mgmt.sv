// Frame units: LLID filter, management frames and registers, MPCP time.
// The lanes pass through a fixed 7-stage pipeline to the mac_* flops. The
// frame is parsed as it enters, and a read answer is written into its slot as
// the slot leaves the sixth stage, by which time the bitmap has been read and
// the four octets after the slot have been seen. Writes are staged and
// committed 2 cycles after the frame's last lane enters, once its FCS is known.
module dsrx_mgmt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   lane_valid,
  input  logic [127:0] lane_data,
  input  logic [15:0]  lane_ctrl,
  input  logic         lane_corrected,
  input  logic         lane_uncorrectable,

  input  logic         status_block_lock,
  input  logic         status_cw_lock,
  input  logic         status_los,
  input  logic         event_corrected,
  input  logic         event_uncorrectable,

  output logic [7:0]   cfg_cwsync,
  output logic         walk_done,

  output logic [63:0]  mac_data0,
  output logic [7:0]   mac_ctrl0,
  output logic         mac_valid0,
  output logic [63:0]  mac_data1,
  output logic [7:0]   mac_ctrl1,
  output logic         mac_valid1,
  output logic [14:0]  mac_llid,
  output logic         mac_accept,
  output logic         mac_llid_valid,
  output logic         mac_fec_corrected,
  output logic         mac_fec_uncorrectable,
  output logic [31:0]  mac_mpcp_time
);

  localparam int          STAGES    = 6;
  localparam int          ETHERTYPE = 12;
  localparam int          TIMESTAMP = 16;
  localparam logic [15:0] TYPE_MGMT = 16'h88B5;
  localparam logic [15:0] TYPE_MPCP = 16'h8808;
  localparam logic [7:0]  OP_READ   = 8'h01;
  localparam logic [7:0]  OP_WRITE  = 8'h02;
  localparam logic [63:0] IDLE_DATA = 64'h0707070707070707;

  // Frame octet numbers of the slot fields. A slot counts only when the
  // octets up to its decision octet (four after its end) are all data.
  function automatic int slot_op(input int slot);
    return 14 + 12 * slot;
  endfunction

  function automatic int slot_address(input int slot);
    return 16 + 12 * slot;
  endfunction

  function automatic int slot_data(input int slot);
    return 18 + 12 * slot;
  endfunction

  function automatic int slot_decision(input int slot);
    return 29 + 12 * slot;
  endfunction

  function automatic logic bitmap_address(input logic [5:0] page);
    return page == 6'b000100;
  endfunction

  // Register index: 0 to 6 for addresses 0x0000 to 0x0006, 8 to 15 for the
  // unicast table at 0x0010, and 7 for every address that reads 0
  function automatic logic [3:0] register_index(input logic [15:0] number);
    if (number[15:3] == 13'd0 && number[2:0] != 3'd7)
      return {1'b0, number[2:0]};
    else if (number[15:3] == 13'd2)
      return {1'b1, number[2:0]};
    else
      return 4'd7;
  endfunction

  // Block and lane octet that carry a given frame octet
  function automatic logic [3:0] field_block(input int number, input int offset4);
    return 4'((number + 8 + 4 * offset4) / 8);
  endfunction

  function automatic int field_octet(input int number, input int offset4);
    return (number + 8 + 4 * offset4) % 8;
  endfunction

  // Frame tracker
  logic [1:0]  tag_frame;
  logic [7:0]  tag_block;
  logic [1:0]  tag_offset4;
  logic [5:0]  tag_seq;
  logic        start_valid;
  logic [2:0]  start_seq;
  logic        end_valid;
  logic [2:0]  end_seq;
  logic        end_terminate;
  logic        end_long;
  logic        lookup_valid;
  logic [2:0]  lookup_seq;
  logic [47:0] lookup_preamble;
  logic        frame_open;
  logic [3:0]  frame_block;
  logic        frame_offset4;
  logic [2:0]  frame_seq;

  dsrx_mgmt_frame u_frame (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_ctrl         (lane_ctrl),
    .tag_frame         (tag_frame),
    .tag_block         (tag_block),
    .tag_offset4       (tag_offset4),
    .tag_seq           (tag_seq),
    .start_valid       (start_valid),
    .start_seq         (start_seq),
    .end_valid         (end_valid),
    .end_seq           (end_seq),
    .end_terminate     (end_terminate),
    .end_long          (end_long),
    .lookup_valid      (lookup_valid),
    .lookup_seq        (lookup_seq),
    .lookup_preamble   (lookup_preamble),
    .frame_open        (frame_open),
    .frame_block       (frame_block),
    .frame_offset4     (frame_offset4),
    .frame_seq         (frame_seq)
  );

  // FCS check
  logic fcs_good;

  dsrx_crc32_fcs u_fcs (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_ctrl         (lane_ctrl),
    .frame_open        (frame_open),
    .frame_block       (frame_block),
    .frame_offset4     (frame_offset4),
    .fcs_good          (fcs_good)
  );

  // Field capture as the lanes enter
  logic        type_mgmt;
  logic        type_mpcp;
  logic [7:0]  op [3];
  logic [15:0] address [3];
  logic [31:0] data [3];
  logic [2:0]  address_seq [3];
  logic [2:0]  address_seen;
  logic [31:0] timestamp;

  logic        type_seen;
  logic [15:0] type_value;
  logic [2:0]  op_seen;
  logic [7:0]  op_value [3];
  logic [2:0]  address_here;
  logic [15:0] address_value [3];
  logic [2:0]  address_lane_seq [3];
  logic [3:0]  data_seen [3];
  logic [31:0] data_value [3];
  logic        timestamp_seen;
  logic [31:0] timestamp_value;
  logic [2:0]  slot_good;
  logic [2:0]  decision_seq [3];

  // Each field sits at a fixed block and octet for either octet 0 offset.
  always_comb begin
    logic [63:0] bytes;
    logic [3:0]  block;
    logic [2:0]  seq;
    logic        active;
    int          octet;

    bytes           = 64'd0;
    block           = 4'd0;
    seq             = 3'd0;
    active          = 1'b0;
    octet           = 0;
    type_seen       = 1'b0;
    type_value      = 16'd0;
    op_seen         = 3'd0;
    address_here    = 3'd0;
    timestamp_seen  = 1'b0;
    timestamp_value = 32'd0;
    for (int slot = 0; slot < 3; slot++) begin
      op_value[slot]         = 8'd0;
      address_value[slot]    = 16'd0;
      address_lane_seq[slot] = 3'd0;
      data_seen[slot]        = 4'd0;
      data_value[slot]       = 32'd0;
    end

    for (int lane = 0; lane < 2; lane++) begin
      bytes   = lane_data[64*lane +: 64];
      block   = tag_block[4*lane +: 4];
      seq     = tag_seq[3*lane +: 3];
      for (int offset4 = 0; offset4 < 2; offset4++) begin
        active = lane_valid[lane] && tag_frame[lane] && tag_offset4[lane] == offset4[0];

        // Two-octet and four-octet fields never cross a block.
        if (active && block == field_block(ETHERTYPE, offset4)) begin
          octet      = field_octet(ETHERTYPE, offset4);
          type_seen  = 1'b1;
          type_value = {bytes[8*octet +: 8], bytes[8*octet+8 +: 8]};
        end
        if (active && block == field_block(TIMESTAMP, offset4)) begin
          octet           = field_octet(TIMESTAMP, offset4);
          timestamp_seen  = 1'b1;
          timestamp_value = {bytes[8*octet +: 8], bytes[8*octet+8 +: 8], bytes[8*octet+16 +: 8], bytes[8*octet+24 +: 8]};
        end

        for (int slot = 0; slot < 3; slot++) begin
          if (active && block == field_block(slot_op(slot), offset4)) begin
            op_seen[slot]  = 1'b1;
            op_value[slot] = bytes[8*field_octet(slot_op(slot), offset4) +: 8];
          end
          if (active && block == field_block(slot_address(slot), offset4)) begin
            octet                  = field_octet(slot_address(slot), offset4);
            address_here[slot]     = 1'b1;
            address_value[slot]    = {bytes[8*octet +: 8], bytes[8*octet+8 +: 8]};
            address_lane_seq[slot] = seq;
          end
          for (int index = 0; index < 4; index++) begin
            if (active && block == field_block(slot_data(slot) + index, offset4)) begin
              data_seen[slot][index]            = 1'b1;
              data_value[slot][31-8*index -: 8] = bytes[8*field_octet(slot_data(slot) + index, offset4) +: 8];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_seen <= 3'd0;
      type_mgmt    <= 1'b0;
      type_mpcp    <= 1'b0;
    end else begin
      address_seen <= address_here;
      if (type_seen) begin
        type_mgmt <= type_value == TYPE_MGMT;
        type_mpcp <= type_value == TYPE_MPCP;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (op_seen[slot]) begin
        op[slot] <= op_value[slot];
      end
      if (address_here[slot]) begin
        address[slot]     <= address_value[slot];
        address_seq[slot] <= address_lane_seq[slot];
      end
      for (int octet = 0; octet < 4; octet++) begin
        if (data_seen[slot][octet]) begin
          data[slot][31-8*octet -: 8] <= data_value[slot][31-8*octet -: 8];
        end
      end
    end
    if (timestamp_seen) begin
      timestamp <= timestamp_value;
    end
  end

  // Slot decisions
  // A slot is good when its decision octet arrives with no control character
  // at or before it in the lane. This is taken from the tracker's registered
  // state, because the answer path in the last stage depends on it. Lane 1
  // continues the open frame only behind an empty or all-data lane 0, and a
  // start shows as control flags, so neither needs the start decode.
  always_comb begin
    logic [3:0] lane1_block;
    logic       lane1_open;

    lane1_block = lane_valid[0] ? frame_block + 4'd1 : frame_block;
    lane1_open  = frame_open && (!lane_valid[0] || lane_ctrl[7:0] == 8'd0);
    for (int slot = 0; slot < 3; slot++) begin
      decision_seq[slot] = frame_seq;
      slot_good[slot]    = 1'b0;
      for (int offset4 = 0; offset4 < 2; offset4++) begin
        if (frame_offset4 == offset4[0]) begin
          if (lane_valid[0] && frame_open && frame_block == field_block(slot_decision(slot), offset4)
              && (lane_ctrl[7:0] & 8'((16'd2 << field_octet(slot_decision(slot), offset4)) - 16'd1)) == 8'd0) begin
            slot_good[slot] = 1'b1;
          end
          if (lane_valid[1] && lane1_open && lane1_block == field_block(slot_decision(slot), offset4)
              && (lane_ctrl[15:8] & 8'((16'd2 << field_octet(slot_decision(slot), offset4)) - 16'd1)) == 8'd0) begin
            slot_good[slot] = 1'b1;
          end
        end
      end
    end
  end

  // The op octet always enters in an earlier cycle than the decision octet,
  // so the registered op is valid here.
  logic [2:0] read_now;
  logic [2:0] write_now;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      read_now[slot]  = slot_good[slot] && type_mgmt && op[slot] == OP_READ;
      write_now[slot] = slot_good[slot] && type_mgmt && op[slot] == OP_WRITE;
    end
  end

  // Frame contexts by frame number
  logic       match_valid;
  logic [2:0] match_seq;
  logic       match_mgmt;
  logic       accept_valid;
  logic [2:0] accept_seq;
  logic       accept;
  logic [7:0] context_mgmt;
  logic [7:0] context_accept;
  logic [2:0] context_read [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_mgmt   <= 8'd0;
      context_accept <= 8'd0;
      for (int entry = 0; entry < 8; entry++) begin
        context_read[entry] <= 3'd0;
      end
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (start_valid && start_seq == 3'(entry)) begin
          context_mgmt[entry]   <= 1'b0;
          context_accept[entry] <= 1'b0;
          context_read[entry]   <= 3'd0;
        end
        if (match_valid && match_seq == 3'(entry)) begin
          context_mgmt[entry] <= match_mgmt;
        end
        if (accept_valid && accept_seq == 3'(entry)) begin
          context_accept[entry] <= accept;
        end
        for (int slot = 0; slot < 3; slot++) begin
          if (read_now[slot] && decision_seq[slot] == 3'(entry)) begin
            context_read[entry][slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Read launch, one a cycle in slot order
  logic [2:0]  read_pending;
  logic [2:0]  read_want;
  logic        launch_valid;
  logic [1:0]  launch_slot;
  logic        launch_bitmap;
  logic        bitmap_request;
  logic        bitmap_grant;
  logic [31:0] bitmap_data;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      read_want[slot] = read_pending[slot] || (address_seen[slot] && type_mgmt && op[slot] == OP_READ);
    end

    launch_slot = 2'd0;
    if (read_want[0]) begin
      launch_slot = 2'd0;
    end else if (read_want[1]) begin
      launch_slot = 2'd1;
    end else if (read_want[2]) begin
      launch_slot = 2'd2;
    end

  end

  assign launch_bitmap   = bitmap_address(address[launch_slot][15:10]);
  assign bitmap_request = read_want != 3'd0 && launch_bitmap;
  assign launch_valid    = read_want != 3'd0 && (!launch_bitmap || bitmap_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 3'd0;
    end else begin
      read_pending <= read_want;
      if (launch_valid) begin
        read_pending[launch_slot] <= 1'b0;
      end
    end
  end

  // Read return, 3 cycles after the launch
  logic        return_valid [3];
  logic [1:0]  return_slot [3];
  logic [2:0]  return_seq [3];
  logic        return_bitmap [3];
  logic [3:0]  return_index [3];
  logic [2:0]  return_stale;
  logic [3:0]  launch_index;
  logic        stale_launch;
  logic [1:0]  stale_step;
  logic [31:0] held_value;
  logic [31:0] register_data;
  logic [31:0] answer_value [3];
  logic [2:0]  answer_seq [3];
  logic [2:0]  answer_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int step = 0; step < 3; step++) begin
        return_valid[step] <= 1'b0;
      end
      return_stale <= 3'd0;
    end else begin
      return_valid[0] <= launch_valid;
      for (int step = 1; step < 3; step++) begin
        return_valid[step] <= return_valid[step-1];
      end
      return_stale <= {return_stale[1] || stale_step[1], return_stale[0] || stale_step[0], stale_launch};
    end
  end

  always_ff @(posedge clk) begin
    return_slot[0]   <= launch_slot;
    return_seq[0]    <= address_seq[launch_slot];
    return_bitmap[0] <= launch_bitmap;
    return_index[0]  <= launch_index;
    for (int step = 1; step < 3; step++) begin
      return_slot[step]   <= return_slot[step-1];
      return_seq[step]    <= return_seq[step-1];
      return_bitmap[step] <= return_bitmap[step-1];
      return_index[step]  <= return_index[step-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 3'd0;
    end else if (return_valid[2]) begin
      answer_valid[return_slot[2]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      answer_value[return_slot[2]] <= return_bitmap[2] ? bitmap_data : return_stale[2] ? held_value : register_data;
      answer_seq[return_slot[2]]   <= return_seq[2];
    end
  end

  // Staged writes
  logic [2:0] staged;
  logic [2:0] staged_seq [3];

  // Frame end pipeline
  // The FCS result arrives in step 2, and an MPCP load shows in step 7
  // together with the frame's last lane.
  logic       end_step_valid [1:2];
  logic [2:0] end_step_seq [1:3];
  logic       end_step_terminate [1:2];
  logic       end_step_long;
  logic       mpcp_step [2:5];
  logic       commit;
  logic       mpcp_candidate;
  logic [2:0] register_write;
  logic       bitmap_write;
  logic [1:0] bitmap_slot;

  // The type and timestamp registers still hold this frame's values one
  // cycle after its end, because the next frame's fields enter later.
  assign mpcp_candidate = end_step_valid[1] && end_step_terminate[1] && end_step_long && type_mpcp;

  always_comb begin
    commit         = end_step_valid[2] && end_step_terminate[2] && fcs_good && context_mgmt[end_step_seq[2]];
    register_write = 3'd0;
    bitmap_write   = 1'b0;
    bitmap_slot    = 2'd0;
    for (int slot = 0; slot < 3; slot++) begin
      if (commit && staged[slot] && staged_seq[slot] == end_step_seq[2]) begin
        if (!bitmap_address(address[slot][15:10])) begin
          register_write[slot] = 1'b1;
        end else if (!bitmap_write) begin
          bitmap_write = 1'b1;
          bitmap_slot  = 2'(slot);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 3'd0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (write_now[slot]) begin
          staged[slot] <= 1'b1;
        end else if (end_step_valid[2] && staged_seq[slot] == end_step_seq[2]) begin
          staged[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (write_now[slot]) begin
        staged_seq[slot] <= decision_seq[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (commit && read_want[slot] && address_seq[slot] == end_step_seq[2])
        assert (launch_valid && launch_slot == 2'(slot))
          else $error("read still waiting at its own frame's commit");
    end
  end

  // Reads overtaken by their own frame's commit
  // A register read returns 3 cycles after its launch, so the commit of its own
  // frame can come first. A read in flight whose register that commit writes
  // takes the value from before the commit, held here. Three slots give at most
  // one such register a frame: one slot writes it and another slot of the same
  // frame addresses it. That register is found from the frame's slot fields,
  // which stay in place until the commit, and not from the read launch. It is
  // held whenever the commit writes it, whether or not the read is still in
  // flight; the stale flags of the return stages decide which answer takes it.
  logic [15:0] written;
  logic        hold;
  logic [3:0]  hold_index;
  logic [31:0] hold_data;
  logic        hold_clk;

  assign launch_index = register_index(address[launch_slot]);

  always_comb begin
    written    = 16'd0;
    hold       = 1'b0;
    hold_index = 4'd0;
    for (int slot = 0; slot < 3; slot++) begin
      if (register_write[slot]) begin
        written[register_index(address[slot])] = 1'b1;
      end
    end
    for (int write_slot = 0; write_slot < 3; write_slot++) begin
      for (int read_slot = 0; read_slot < 3; read_slot++) begin
        if (read_slot != write_slot && register_write[write_slot]
            && address_seq[read_slot] == end_step_seq[2]
            && !bitmap_address(address[read_slot][15:10])
            && register_index(address[read_slot]) == register_index(address[write_slot])) begin
          hold       = 1'b1;
          hold_index = register_index(address[write_slot]);
        end
      end
    end
    stale_launch = commit && launch_valid && !launch_bitmap && address_seq[launch_slot] == end_step_seq[2]
                   && written[launch_index];
    for (int step = 0; step < 2; step++) begin
      stale_step[step] = commit && return_valid[step] && !return_bitmap[step]
                         && return_seq[step] == end_step_seq[2] && written[return_index[step]];
    end
  end

  always_ff @(posedge clk) begin
    if (stale_launch || stale_step != 2'd0)
      assert (hold && (stale_launch ? launch_index : stale_step[0] ? return_index[0] : return_index[1]) == hold_index)
        else $error("stale read of a register that the commit does not hold");
  end

  dsrx_cg u_hold_cg (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_value <= hold_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_step_valid[1]     <= 1'b0;
      end_step_valid[2]     <= 1'b0;
      end_step_terminate[1] <= 1'b0;
      end_step_terminate[2] <= 1'b0;
      end_step_long         <= 1'b0;
      for (int step = 2; step <= 5; step++) begin
        mpcp_step[step] <= 1'b0;
      end
    end else begin
      end_step_valid[1]     <= end_valid;
      end_step_terminate[1] <= end_terminate;
      end_step_long         <= end_long;
      end_step_valid[2]     <= end_step_valid[1];
      end_step_terminate[2] <= end_step_terminate[1];
      mpcp_step[2]          <= mpcp_candidate;
      mpcp_step[3] <= mpcp_step[2] && fcs_good;
      mpcp_step[4] <= mpcp_step[3] && context_accept[end_step_seq[3]];
      mpcp_step[5] <= mpcp_step[4];
    end
  end

  always_ff @(posedge clk) begin
    end_step_seq[1] <= end_seq;
    end_step_seq[2] <= end_step_seq[1];
    end_step_seq[3] <= end_step_seq[2];
  end

  // MPCP load value
  logic [31:0] mpcp_timestamp;
  logic [31:0] mpcp_base;
  logic [31:0] mpcp_offset;

  always_ff @(posedge clk) begin
    if (mpcp_candidate) begin
      mpcp_timestamp <= timestamp;
    end
    if (mpcp_step[3]) begin
      mpcp_base <= mpcp_timestamp + mpcp_offset;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(mpcp_step[3] && (mpcp_step[4] || mpcp_step[5])))
    else $error("MPCP load decided while another is in flight");

  // LLID filter and bitmap
  logic [14:0]  mgmt_llid;
  logic [127:0] unicast;
  logic         result_valid;
  logic [14:0]  result_llid;
  logic         result_accept;
  logic         walk_active;

  dsrx_llid u_llid (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_seq      (lookup_seq),
    .lookup_preamble (lookup_preamble),
    .mgmt_llid       (mgmt_llid),
    .unicast         (unicast),
    .read_request    (bitmap_request),
    .read_address    (address[launch_slot][9:0]),
    .read_grant      (bitmap_grant),
    .read_data       (bitmap_data),
    .write_commit    (bitmap_write),
    .write_address   (address[bitmap_slot][9:0]),
    .write_data      (data[bitmap_slot]),
    .match_valid     (match_valid),
    .match_seq       (match_seq),
    .match_mgmt      (match_mgmt),
    .accept_valid    (accept_valid),
    .accept_seq      (accept_seq),
    .accept          (accept),
    .result_valid    (result_valid),
    .result_llid     (result_llid),
    .result_accept   (result_accept),
    .walk_active     (walk_active),
    .walk_done       (walk_done)
  );

  // Registers
  logic [47:0] register_address;
  logic [95:0] register_value;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      register_address[16*slot +: 16] = address[slot];
      register_value[32*slot +: 32]   = data[slot];
    end
  end

  dsrx_mgmt_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .status_block_lock   (status_block_lock),
    .status_cw_lock      (status_cw_lock),
    .status_los          (status_los),
    .walk_active         (walk_active),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .write_valid         (register_write),
    .write_address       (register_address),
    .write_data          (register_value),
    .read_index          (return_index[2]),
    .read_data           (register_data),
    .hold_index          (hold_index),
    .hold_data           (hold_data),
    .cfg_cwsync          (cfg_cwsync),
    .mgmt_llid           (mgmt_llid),
    .mpcp_offset         (mpcp_offset),
    .unicast             (unicast)
  );

  // Lane pipeline
  // A stage word holds the lane's data, control flags and frame tags.
  localparam int WORD = 81;

  logic [1:0]      stage_valid [1:STAGES];
  logic [1:0]      stage_enable [1:STAGES];
  logic [1:0]      stage_fec [1:STAGES];
  logic [WORD-1:0] stage_word [0:STAGES][2];
  logic [63:0]     last_data [2];
  logic [7:0]      last_ctrl [2];
  logic            last_frame [2];
  logic [3:0]      last_block [2];
  logic            last_offset4 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_valid[stage] <= 2'b00;
        stage_fec[stage]   <= 2'b00;
      end
    end else begin
      stage_valid[1] <= lane_valid;
      stage_fec[1]   <= {lane_uncorrectable, lane_corrected};
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_fec[stage]   <= stage_fec[stage-1];
      end
    end
  end

  always_comb begin
    stage_enable[1] = lane_valid;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_enable[stage] = stage_valid[stage-1];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign stage_word[0][lane] = {tag_seq[3*lane +: 3], tag_offset4[lane], tag_block[4*lane +: 4], tag_frame[lane],
                                  lane_ctrl[8*lane +: 8], lane_data[64*lane +: 64]};

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
      dsrx_mgmt_stage #(
        .WIDTH (WORD)
      ) u_stage (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage_enable[stage][lane]),
        .d       (stage_word[stage-1][lane]),
        .q       (stage_word[stage][lane])
      );
    end

    assign last_data[lane]    = stage_word[STAGES][lane][63:0];
    assign last_ctrl[lane]    = stage_word[STAGES][lane][71:64];
    assign last_frame[lane]   = stage_word[STAGES][lane][72];
    assign last_block[lane]   = stage_word[STAGES][lane][76:73];
    assign last_offset4[lane] = stage_word[STAGES][lane][77];
  end

  // Slot octets a cycle ahead
  // The old slot octets and the first-octet flags are decoded from stage 5
  // into flops, to keep the block compares out of the compensation and insert
  // paths. Stage 6 loads exactly the valid stage-5 lanes, so these flops equal
  // what the last stage alone would give.
  logic [31:0] old_now [3];
  logic [31:0] old_next [3];
  logic [2:0]  first_here;
  logic [2:0]  first_next;
  logic [2:0][2:0] first_seq;
  logic [2:0][2:0] first_seq_next;

  always_comb begin
    logic        active;
    logic [63:0] bytes;
    logic [3:0]  block;
    int          octet;

    active     = 1'b0;
    bytes      = 64'd0;
    block      = 4'd0;
    octet      = 0;
    first_next = 3'd0;
    for (int slot = 0; slot < 3; slot++) begin
      old_next[slot]       = old_now[slot];
      first_seq_next[slot] = 3'd0;
    end

    for (int lane = 0; lane < 2; lane++) begin
      bytes = stage_word[STAGES-1][lane][63:0];
      block = stage_word[STAGES-1][lane][76:73];
      for (int offset4 = 0; offset4 < 2; offset4++) begin
        active = stage_valid[STAGES-1][lane] && stage_word[STAGES-1][lane][72]
                 && stage_word[STAGES-1][lane][77] == offset4[0];
        for (int slot = 0; slot < 3; slot++) begin
          for (int index = 0; index < 4; index++) begin
            if (active && block == field_block(slot_data(slot) + index, offset4)) begin
              octet                        = field_octet(slot_data(slot) + index, offset4);
              old_next[slot][8*index +: 8] = bytes[8*octet +: 8];
            end
          end
          if (active && block == field_block(slot_data(slot), offset4)) begin
            first_next[slot]     = 1'b1;
            first_seq_next[slot] = stage_word[STAGES-1][lane][80:78];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_here <= 3'd0;
    end else begin
      first_here <= first_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      old_now[slot]   <= old_next[slot];
      first_seq[slot] <= first_seq_next[slot];
    end
  end

  // Slot octets in the last stage
  logic [2:0]  insert;
  logic [2:0]  insert_now;
  logic [2:0]  insert_keep;
  logic [2:0]  answer_ready;
  logic [2:0]  read_before;
  logic [2:0]  read_here;
  logic [2:0]  insert_early;
  logic [31:0] difference [3];
  logic [31:0] compensation [3];

  always_comb begin
    insert_now = 3'd0;
    insert     = 3'd0;
    for (int slot = 0; slot < 3; slot++) begin
      difference[slot] = 32'd0;
    end

    // A slot is answered only if its read returned in time for its first
    // data octet, and then the whole slot is changed. The read decided in
    // this cycle comes straight from the lane flags, so it is kept to the
    // last AND-OR and every other term is taken from flops.
    for (int slot = 0; slot < 3; slot++) begin
      answer_ready[slot] = context_mgmt[first_seq[slot]]
                           && answer_valid[slot]
                           && answer_seq[slot] == first_seq[slot];
      read_before[slot]  = answer_ready[slot] && context_read[first_seq[slot]][slot];
      read_here[slot]    = answer_ready[slot] && decision_seq[slot] == first_seq[slot];
      insert_early[slot] = first_here[slot] ? read_before[slot] : insert_keep[slot];
      insert_now[slot]   = read_before[slot] || (read_here[slot] && read_now[slot]);
      insert[slot]       = insert_early[slot] || (first_here[slot] && read_here[slot] && read_now[slot]);
      for (int index = 0; index < 4; index++) begin
        difference[slot][8*index +: 8] = old_now[slot][8*index +: 8] ^ answer_value[slot][31-8*index -: 8];
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_compensation
    dsrx_crc32_comp u_comp (
      .difference   (difference[slot]),
      .compensation (compensation[slot])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_keep <= 3'd0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (first_here[slot]) begin
          insert_keep[slot] <= insert_now[slot];
        end
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_late
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(first_here[slot] && context_mgmt[first_seq[slot]] && context_read[first_seq[slot]][slot] && !insert_now[slot]))
      else $error("read answer came too late for its slot");
  end

  // Answer insertion
  // Each lane octet is either one slot octet or none, so the octet's slot and
  // new value are found from the last stage alone and insert only picks.
  logic [2:0]  octet_slot [2][8];
  logic [7:0]  octet_value [2][8];
  logic [63:0] answered [2];

  always_comb begin
    logic active;
    int   octet;

    active = 1'b0;
    octet  = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int position = 0; position < 8; position++) begin
        octet_slot[lane][position]  = 3'd0;
        octet_value[lane][position] = last_data[lane][8*position +: 8];
      end

      for (int offset4 = 0; offset4 < 2; offset4++) begin
        active = last_frame[lane] && last_offset4[lane] == offset4[0];
        for (int slot = 0; slot < 3; slot++) begin
          for (int index = 0; index < 4; index++) begin
            if (active && last_block[lane] == field_block(slot_data(slot) + index, offset4)) begin
              octet                           = field_octet(slot_data(slot) + index, offset4);
              octet_slot[lane][octet][slot]   = 1'b1;
              octet_value[lane][octet]        = answer_value[slot][31-8*index -: 8];
            end
            if (active && last_block[lane] == field_block(slot_data(slot) + 4 + index, offset4)) begin
              octet                           = field_octet(slot_data(slot) + 4 + index, offset4);
              octet_slot[lane][octet][slot]   = 1'b1;
              octet_value[lane][octet]        = last_data[lane][8*octet +: 8] ^ compensation[slot][8*index +: 8];
            end
          end
        end
      end

      for (int position = 0; position < 8; position++) begin
        if ((octet_slot[lane][position] & insert) != 3'd0) begin
          answered[lane][8*position +: 8] = octet_value[lane][position];
        end else begin
          answered[lane][8*position +: 8] = last_data[lane][8*position +: 8];
        end
      end
    end
  end

  // Outputs
  logic octet0_next;

  assign octet0_next = (stage_valid[STAGES][0] && last_frame[0] && last_block[0] == 4'd1)
                    || (stage_valid[STAGES][1] && last_frame[1] && last_block[1] == 4'd1);

  assert property (@(posedge clk) disable iff (!rst_n) octet0_next == result_valid)
    else $error("LLID result out of step with octet 0");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid0            <= 1'b0;
      mac_valid1            <= 1'b0;
      mac_ctrl0             <= 8'hFF;
      mac_ctrl1             <= 8'hFF;
      mac_data0             <= IDLE_DATA;
      mac_data1             <= IDLE_DATA;
      mac_llid_valid        <= 1'b0;
      mac_llid              <= 15'd0;
      mac_accept            <= 1'b0;
      mac_fec_corrected     <= 1'b0;
      mac_fec_uncorrectable <= 1'b0;
    end else begin
      mac_valid0            <= stage_valid[STAGES][0];
      mac_valid1            <= stage_valid[STAGES][1];
      mac_ctrl0             <= stage_valid[STAGES][0] ? last_ctrl[0] : 8'hFF;
      mac_ctrl1             <= stage_valid[STAGES][1] ? last_ctrl[1] : 8'hFF;
      mac_data0             <= stage_valid[STAGES][0] ? answered[0] : IDLE_DATA;
      mac_data1             <= stage_valid[STAGES][1] ? answered[1] : IDLE_DATA;
      mac_llid_valid        <= octet0_next;
      mac_fec_corrected     <= stage_valid[STAGES] != 2'b00 && stage_fec[STAGES][0];
      mac_fec_uncorrectable <= stage_valid[STAGES] != 2'b00 && stage_fec[STAGES][1];
      if (octet0_next) begin
        mac_llid   <= result_llid;
        mac_accept <= result_accept;
      end
    end
  end

  // MPCP time
  dsrx_mpcp u_mpcp (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (octet0_next),
    .prepare     (mpcp_step[5]),
    .load_base   (mpcp_base),
    .mpcp_time   (mac_mpcp_time)
  );

endmodule
