// Dual-clock capture FIFO

`default_nettype none

module skb_cdc_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 98
) (
  input  wire              wclk,
  input  wire              wrst_n,
  input  wire              push,
  input  wire  [WIDTH-1:0] wdata,
  output logic             full,
  input  wire              scan_en,
  input  wire              rclk,
  input  wire              rrst_n,
  input  wire              pop,
  output logic [WIDTH-1:0] rdata,
  output logic             empty
);

  logic [DEPTH-1:0] wptr_q;
  logic [DEPTH-1:0] wptr_sync;
  logic [DEPTH-1:0] wsel;
  logic [DEPTH-1:0] rptr_q;
  logic [DEPTH-1:0] rptr_sync;
  logic [DEPTH-1:0] rsel;
  logic [WIDTH-1:0] masked [DEPTH];

  // one-hot selects from the Johnson codes
  assign wsel = wptr_q ^ {wptr_q[DEPTH-2:0], ~wptr_q[DEPTH-1]};
  assign rsel = rptr_q ^ {rptr_q[DEPTH-2:0], ~rptr_q[DEPTH-1]};

  // write pointer
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wptr_q <= '0;
    end else if (push) begin
      wptr_q <= {wptr_q[DEPTH-2:0], ~wptr_q[DEPTH-1]};
    end
  end

  skb_sync #(.WIDTH(DEPTH)) u_rptr_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rptr_q),
    .q     (rptr_sync)
  );

  assign full = (wptr_q == ~rptr_sync);

  // entries, each behind its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_q;

    skb_icg u_gate (
      .clk  (wclk),
      .en   (push & wsel[i]),
      .se   (scan_en),
      .gclk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wdata;
    end

    assign masked[i] = entry_q & {WIDTH{rsel[i]}};
  end

  // read pointer
  skb_sync #(.WIDTH(DEPTH)) u_wptr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wptr_q),
    .q     (wptr_sync)
  );

  assign empty = (rptr_q == wptr_sync);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rptr_q <= '0;
    end else if (pop & ~empty) begin
      rptr_q <= {rptr_q[DEPTH-2:0], ~rptr_q[DEPTH-1]};
    end
  end

  // read mux
  always_comb begin
    rdata = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rdata = rdata | masked[i];
    end
  end

endmodule

`default_nettype wire
