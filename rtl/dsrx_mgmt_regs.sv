// Management registers and FEC event counters
module dsrx_mgmt_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         status_block_lock,
  input  logic         status_cw_lock,
  input  logic         status_los,
  input  logic         walk_active,
  input  logic         event_corrected,
  input  logic         event_uncorrectable,

  input  logic [2:0]   write_valid,
  input  logic [47:0]  write_address,
  input  logic [95:0]  write_data,

  input  logic [3:0]   read_index,
  output logic [31:0]  read_data,
  input  logic [3:0]   hold_index,
  output logic [31:0]  hold_data,

  output logic [7:0]   cfg_cwsync,
  output logic [14:0]  mgmt_llid,
  output logic [31:0]  mpcp_offset,
  output logic [127:0] unicast
);

  localparam logic [15:0] ADDRESS_CWSYNC        = 16'h0001;
  localparam logic [15:0] ADDRESS_MGMT_LLID     = 16'h0002;
  localparam logic [15:0] ADDRESS_MPCP_OFFSET   = 16'h0003;
  localparam logic [15:0] ADDRESS_UNICAST       = 16'h0010;
  localparam logic [31:0] BLOCK_ID              = 32'h44535258;

  logic [31:0] corrected;
  logic [31:0] uncorrectable;

  // Writable registers
  // They change only in a cycle with a register write, so their clock is
  // gated on any slot's write valid. The gate is also open in reset, so that
  // the registers take their reset values at a clock edge in reset, as the
  // free-running ones do, in a simulation that starts with the reset low and
  // gives it no falling edge.
  logic write_clk;

  dsrx_cg u_write_cg (
    .clk         (clk),
    .enable      (!rst_n || write_valid != 3'b000),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // Slots are applied in order, so the later of two writes to one address wins.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cwsync  <= 8'h42;
      mgmt_llid   <= 15'h7FFD;
      mpcp_offset <= 32'd0;
      unicast     <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (write_valid[slot]) begin
          if (write_address[16*slot +: 16] == ADDRESS_CWSYNC) begin
            cfg_cwsync <= write_data[32*slot +: 8];
          end
          if (write_address[16*slot +: 16] == ADDRESS_MGMT_LLID) begin
            mgmt_llid <= write_data[32*slot +: 15];
          end
          if (write_address[16*slot +: 16] == ADDRESS_MPCP_OFFSET) begin
            mpcp_offset <= write_data[32*slot +: 32];
          end
          for (int entry = 0; entry < 8; entry++) begin
            if (write_address[16*slot +: 16] == ADDRESS_UNICAST + 16'(entry)) begin
              unicast[16*entry +: 16] <= write_data[32*slot +: 16];
            end
          end
        end
      end
    end
  end

  // Saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected     <= 32'd0;
      uncorrectable <= 32'd0;
    end else begin
      if (event_corrected && corrected != 32'hFFFFFFFF) begin
        corrected <= corrected + 32'd1;
      end
      if (event_uncorrectable && uncorrectable != 32'hFFFFFFFF) begin
        uncorrectable <= uncorrectable + 32'd1;
      end
    end
  end

  // Read ports, by register index: the low address bits, with bit 3 set for
  // the unicast table and 7 for an address that reads 0
  function automatic logic [31:0] register_value(input logic [3:0] index);
    case (index)
      4'd0:    return BLOCK_ID;
      4'd1:    return {24'd0, cfg_cwsync};
      4'd2:    return {17'd0, mgmt_llid};
      4'd3:    return mpcp_offset;
      4'd4:    return {28'd0, walk_active, status_los, status_cw_lock, status_block_lock};
      4'd5:    return corrected;
      4'd6:    return uncorrectable;
      4'd7:    return 32'd0;
      default: return {16'd0, unicast[16*index[2:0] +: 16]};
    endcase
  endfunction

  assign read_data = register_value(read_index);
  assign hold_data = register_value(hold_index);

endmodule
