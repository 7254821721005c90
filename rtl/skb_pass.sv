// Pass-through pipeline

`default_nettype none

module skb_pass (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          in_valid,
  input  wire  [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         stage1_valid_q;
  logic [255:0] stage1_data_q;
  logic         stage2_valid_q;
  logic [255:0] stage2_data_q;

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // data, west stage then east stage
  always_ff @(posedge clk) begin
    stage1_data_q <= in_data;
    stage2_data_q <= stage1_data_q;
  end

  assign out_valid = stage2_valid_q;
  assign out_data = stage2_data_q;

endmodule

`default_nettype wire
