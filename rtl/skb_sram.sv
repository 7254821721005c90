// SRAM slice wrapper

`default_nettype none

module skb_sram (
  input  wire         clk,
  input  wire         csb,
  input  wire         web,
  input  wire  [8:0]  addr,
  input  wire  [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] sram_dout;
  logic [31:0] unused_dout1;
  logic [31:0] dout_q;

  // macro, port 1 unused
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (din),
    .dout0  (sram_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout1)
  );

  // read data register
  // It loads at every edge because dout0 holds its value until the next read.
  always_ff @(posedge clk) begin
    dout_q <= sram_dout;
  end

  assign dout = dout_q;

endmodule

`default_nettype wire
