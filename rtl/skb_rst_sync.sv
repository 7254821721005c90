// Reset synchronizer

`default_nettype none

module skb_rst_sync (
  input  wire  clk,
  input  wire  rst_in_n,
  input  wire  test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan bypass
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule

`default_nettype wire
