// Clock gate for the proofs

`default_nettype none

module skb_icg (
  input  wire clk,
  input  wire en,
  input  wire se,
  output wire gclk
);

  logic enable_latched;

  // open while the clock is low, as the kit's latch gate does
  always_latch begin
    if (!clk) begin
      enable_latched = en | se;
    end
  end

  assign gclk = clk & enable_latched;

endmodule

`default_nettype wire
