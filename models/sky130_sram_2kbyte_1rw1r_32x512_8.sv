// SRAM macro simulation model

`default_nettype none

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire         clk0,
  input  wire         csb0,
  input  wire         web0,
  input  wire  [3:0]  wmask0,
  input  wire  [8:0]  addr0,
  input  wire  [31:0] din0,
  output logic [31:0] dout0,
  input  wire         clk1,
  input  wire         csb1,
  input  wire  [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [512];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // register port 0 inputs
  always_ff @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  // write bytes at the falling edge
  always_ff @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_q[b]) begin
          mem[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
        end
      end
    end
  end

  // read at the falling edge, hold until the next read
  always_ff @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  // register port 1 inputs
  always_ff @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // read port 1
  always_ff @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= mem[addr1_q];
    end
  end

endmodule

`default_nettype wire
