// Self-synchronising descrambler (x^58 + x^39 + 1) over the payload of data blocks
module dsrx_descram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        buf_valid,
  input  logic [65:0] buf_blk0,
  input  logic [65:0] buf_blk1,
  input  logic [1:0]  buf_data,
  input  logic [1:0]  buf_history,
  input  logic        buf_corrected,
  input  logic        buf_uncorrectable,
  output logic        dsc_valid,
  output logic [65:0] dsc_blk0,
  output logic [65:0] dsc_blk1,
  output logic [1:0]  dsc_data,
  output logic        dsc_corrected,
  output logic        dsc_uncorrectable
);

  logic        data_clk;
  logic [1:0]  scrambled;
  logic [1:0]  history_load;
  logic [57:0] history;
  logic [57:0] history_blk1;
  logic [57:0] history_next;
  logic [63:0] payload0;
  logic [63:0] payload1;
  logic [63:0] plain0;
  logic [63:0] plain1;

  // Line bits of the history run oldest in bit 0 to newest in bit 57
  // The history takes every data block of a framed codeword, delivered or not,
  // so that the first block delivered after codeword lock finds it right.
  assign scrambled = buf_valid ? buf_data : 2'b00;
  assign history_load = buf_valid ? buf_history : 2'b00;
  assign payload0 = buf_blk0[65:2];
  assign payload1 = buf_blk1[65:2];
  assign history_blk1 = history_load[0] ? payload0[63:6] : history;

  always_comb begin
    history_next = history;
    if (history_load[1]) begin
      history_next = payload1[63:6];
    end else if (history_load[0]) begin
      history_next = payload0[63:6];
    end
  end

  // Descramble both blocks
  always_comb begin
    logic [121:0] line0;
    logic [121:0] line1;
    line0 = {payload0, history};
    line1 = {payload1, history_blk1};
    for (int i = 0; i < 64; i++) begin
      plain0[i] = line0[i+58] ^ line0[i+19] ^ line0[i];
      plain1[i] = line1[i+58] ^ line1[i+19] ^ line1[i];
    end
  end

  // Registers
  dsrx_cg u_cg_data (
    .clk         (clk),
    .enable      (buf_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // The history has a reset so the first block after a reset is never unknown in four-state
  // simulation. It resynchronises within 58 bits either way.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= history_next;
    end
  end

  always_ff @(posedge data_clk) begin
    dsc_blk0 <= {scrambled[0] ? plain0 : payload0, buf_blk0[1:0]};
    dsc_blk1 <= {scrambled[1] ? plain1 : payload1, buf_blk1[1:0]};
    dsc_corrected <= buf_corrected;
    dsc_uncorrectable <= buf_uncorrectable;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
      dsc_data <= 2'b00;
    end else begin
      dsc_valid <= buf_valid;
      dsc_data <= scrambled;
    end
  end

endmodule
