// Link tap

`default_nettype none

module skb_tap (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_valid,
  input  wire         link_ready,
  input  wire  [63:0] link_data,
  input  wire  [7:0]  link_side,
  input  wire  [23:0] ts_gray,
  input  wire         stopping,
  input  wire         full,
  output logic        push,
  output logic [97:0] entry,
  output logic        overflow
);

  logic accept;
  logic write;
  logic overflow_q;

  // accept and push
  assign accept = link_valid & link_ready;
  assign write = accept | stopping;
  assign push = rst_n & write & ~full;

  // entry straight from the pins
  assign entry = {stopping, accept, ts_gray, link_side, link_data};

  // overflow toggle
  // Each dropped entry toggles the flag, so the core sees every new overflow
  // as a change and its sticky bit can be cleared and set again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else if (write & full) begin
      overflow_q <= ~overflow_q;
    end
  end

  assign overflow = overflow_q;

endmodule

`default_nettype wire
