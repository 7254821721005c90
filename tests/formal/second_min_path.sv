// One-entry dump for the negative controls

`default_nettype none

module second_min_path (
  input wire         clk,
  input wire         rst_n,
  input wire         start,
  input wire  [47:0] stop_point0,
  input wire  [47:0] stop_point1,
  input wire  [47:0] stop_point2,
  input wire  [47:0] now,
  input wire  [2:0]  hold,
  input wire  [2:0]  fifo_empty,
  input wire  [97:0] fifo_rdata0,
  input wire  [7:0]  dump_number,
  input wire  [2:0]  dead,
  input wire  [2:0]  overflow,
  input wire         resp_valid,
  input wire         host_out_ready
);

  logic [5:0] cycle = '0;

  step_clock u_clock (
    .clk (clk)
  );

  // count core cycles from the reset cycle
  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 6'd1;
    end
  end

  // assert reset in cycle 0 only
  always_comb begin
    assume (rst_n == (cycle != 6'd0));
  end

  // Ring 0 takes a single beat in cycle 1, and the dump starts in the same
  // cycle. Its count is sampled in cycle 4, one cycle after the beat is
  // written, so the ring keeps exactly one entry.
  always_comb begin
    assume (start == (cycle == 6'd1));
    assume (fifo_empty == {2'b11, cycle != 6'd1});
    assume (hold == 3'b110);
    assume (fifo_rdata0 == {2'b11, 96'd0});
    assume (now == 48'd0);
  end

  // keep every entry and never stall the host
  always_comb begin
    assume (stop_point0 == '1);
    assume (stop_point1 == '1);
    assume (stop_point2 == '1);
    assume (resp_valid == 1'b0);
    assume (host_out_ready == 1'b1);
    assume (dump_number == 8'd0);
    assume (dead == 3'd0);
    assume (overflow == 3'd0);
  end

endmodule

bind second_min_miter second_min_path u_path (.*);

`default_nettype wire
