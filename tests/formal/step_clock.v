// Clock of the guided runs

`default_nettype none

module step_clock (
  input wire clk
);

  reg clk_past = 1'b1;

  always @($global_clock) begin
    clk_past <= clk;
  end

  // Toggle the clock at every solver step, low first. This module is read
  // as Verilog, because the SystemVerilog reader has no global clock.
  always @* begin
    assume (clk != clk_past);
  end

endmodule

`default_nettype wire
