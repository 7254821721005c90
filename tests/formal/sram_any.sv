// SRAM macro with free read data

`default_nettype none

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         clk0,
  input  wire         csb0,
  input  wire         web0,
  input  wire  [3:0]  wmask0,
  input  wire  [8:0]  addr0,
  input  wire  [31:0] din0,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] dout0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         clk1,
  input  wire         csb1,
  input  wire  [8:0]  addr1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] dout1
);

  // The solver picks both read ports in every cycle, so the proof holds for
  // any memory contents and any read timing.
  (* anyseq *) logic [31:0] any_dout0;
  (* anyseq *) logic [31:0] any_dout1;

  assign dout0 = any_dout0;
  assign dout1 = any_dout1;

endmodule

`default_nettype wire
