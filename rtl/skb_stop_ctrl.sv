// Domain stop controller

`default_nettype none

module skb_stop_ctrl (
  input  wire        dclk,
  input  wire        scan_clk,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        drstn_n,
  input  wire        core_rst_n,
  input  wire        req_stop,
  output wire        clk_free,
  output wire        clk_gated,
  output wire        dom_rst_n,
  output logic       stopping,
  output logic [1:0] count_gray,
  output logic       activity
);

  logic request_sync;
  logic drstn_sync;
  logic core_rst_sync;
  logic stop_next;
  logic stop_q;
  logic count_stopped;
  logic [1:0] count_gray_q;
  logic activity_q;

  // clock root
  skb_clk_mux u_clk_mux (
    .clk_func (dclk),
    .clk_test (scan_clk),
    .sel      (test_mode),
    .clk_out  (clk_free)
  );

  // root gate
  skb_icg u_gate (
    .clk  (clk_free),
    .en   (~stop_q),
    .se   (scan_en),
    .gclk (clk_gated)
  );

  // stop sources
  skb_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_free),
    .rst_n (1'b1),
    .d     (req_stop),
    .q     (request_sync)
  );

  skb_sync #(.WIDTH(1)) u_drstn_sync (
    .clk   (clk_free),
    .rst_n (1'b1),
    .d     (~drstn_n),
    .q     (drstn_sync)
  );

  skb_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk   (clk_free),
    .rst_n (1'b1),
    .d     (~core_rst_n),
    .q     (core_rst_sync)
  );

  // stop register
  // It has no reset, so the gate enable only ever changes at a free edge and
  // the latch in the gate never sees it move while the clock is low.
  assign stop_next = request_sync | drstn_sync | core_rst_sync;

  always_ff @(posedge clk_free) begin
    stop_q <= stop_next;
  end

  assign stopping = stop_next & ~stop_q;

  // domain reset
  skb_rst_sync u_rst_sync (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dom_rst_n)
  );

  // change count
  // The count steps when its parity disagrees with the next stop state, which
  // is every change of the stop register. A core reset that comes and goes
  // while dclk is stopped clears the count without setting the stop register,
  // and this realigns the parity at the first edge after the release.
  assign count_stopped = ~(count_gray_q[1] ^ count_gray_q[0]);

  always_ff @(posedge clk_free or negedge dom_rst_n) begin
    if (!dom_rst_n) begin
      count_gray_q <= 2'b00;
    end else if (stop_next != count_stopped) begin
      count_gray_q <= {count_gray_q[0], ~count_gray_q[1]};
    end
  end

  assign count_gray = count_gray_q;

  // activity toggle
  always_ff @(posedge clk_free or negedge dom_rst_n) begin
    if (!dom_rst_n) begin
      activity_q <= 1'b0;
    end else begin
      activity_q <= ~activity_q;
    end
  end

  assign activity = activity_q;

endmodule

`default_nettype wire
