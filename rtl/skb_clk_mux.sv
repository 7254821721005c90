// Clock mux wrapper

`default_nettype none

module skb_clk_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire sel,
  output wire clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (sel),
    .X  (clk_out)
  );

endmodule

`default_nettype wire
