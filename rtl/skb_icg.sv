// Clock gate wrapper

`default_nettype none

module skb_icg (
  input  wire clk,
  input  wire en,
  input  wire se,
  output wire gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (se),
    .GCLK (gclk)
  );

endmodule

`default_nettype wire
