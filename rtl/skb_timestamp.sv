// Global timestamp

`default_nettype none

module skb_timestamp (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         preset,
  input  wire  [47:0] preset_value,
  output logic [47:0] count,
  output logic [23:0] gray
);

  logic [47:0] count_q;
  logic [23:0] gray_q;

  // cycle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (preset) begin
      count_q <= preset_value;
    end else begin
      count_q <= count_q + 48'd1;
    end
  end

  // registered Gray copy of the low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_q <= '0;
    end else begin
      gray_q <= count_q[23:0] ^ (count_q[23:0] >> 1);
    end
  end

  assign count = count_q;
  assign gray = gray_q;

endmodule

`default_nettype wire
