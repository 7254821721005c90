// Framer read-response flag

`default_nettype none

`ifndef FRAMER
`define FRAMER skb_framer
`endif

module response_flag (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hdr_valid,
  input  wire  [9:0]  hdr_count0,
  input  wire  [9:0]  hdr_count1,
  input  wire  [9:0]  hdr_count2,
  input  wire         ent_valid,
  input  wire  [1:0]  ent_domain,
  input  wire  [47:0] ent_wide,
  input  wire  [7:0]  ent_side,
  input  wire  [63:0] ent_data,
  input  wire         done_valid,
  input  wire  [10:0] done_total,
  input  wire  [7:0]  dump_number,
  input  wire  [2:0]  dead,
  input  wire  [2:0]  overflow,
  input  wire  [47:0] csp,
  input  wire         resp_valid,
  input  wire  [7:0]  resp_addr,
  input  wire  [15:0] resp_tag,
  input  wire  [31:0] resp_data,
  input  wire         host_out_ready,
  input  wire         scan_en
);

  localparam logic [1:0] IDLE = 2'd0;

  logic        hdr_ready;
  logic        ent_ready;
  logic        done_ready;
  logic        resp_ready;
  logic        host_out_valid;
  logic [63:0] host_out_data;
  logic        dump_active;

  `FRAMER u_framer (
    .clk            (clk),
    .rst_n          (rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_count0     (hdr_count0),
    .hdr_count1     (hdr_count1),
    .hdr_count2     (hdr_count2),
    .hdr_ready      (hdr_ready),
    .ent_valid      (ent_valid),
    .ent_domain     (ent_domain),
    .ent_wide       (ent_wide),
    .ent_side       (ent_side),
    .ent_data       (ent_data),
    .ent_ready      (ent_ready),
    .done_valid     (done_valid),
    .done_total     (done_total),
    .done_ready     (done_ready),
    .dump_number    (dump_number),
    .dead           (dead),
    .overflow       (overflow),
    .csp            (csp),
    .resp_valid     (resp_valid),
    .resp_addr      (resp_addr),
    .resp_tag       (resp_tag),
    .resp_data      (resp_data),
    .resp_ready     (resp_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .dump_active    (dump_active),
    .scan_en        (scan_en)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Scan is held off, as in functional operation. With scan_en high the
  // output register loads in every cycle, whatever the flag says.
  always_comb begin
    assume (!scan_en);
  end

  // The flag is set only while the output register holds a read response,
  // and resp_ready rises only in the cycle in which such a beat leaves.
  always_comb begin
    flag_holds_response: assert (!u_framer.out_response_q
                                 || (u_framer.out_valid_q && u_framer.state_q == IDLE
                                     && u_framer.out_data_q[63:56] == 8'hA0));
    ready_with_response: assert (!resp_ready
                                 || (host_out_valid && host_out_ready && host_out_data[63:56] == 8'hA0));
  end

endmodule

`default_nettype wire
