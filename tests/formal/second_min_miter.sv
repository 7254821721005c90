// Aligner mutant miter

`default_nettype none

`ifndef MUTANT
`define MUTANT skb_aligner_second_min
`endif

module second_min_miter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire  [47:0] stop_point0,
  input  wire  [47:0] stop_point1,
  input  wire  [47:0] stop_point2,
  input  wire  [47:0] now,
  input  wire  [2:0]  hold,
  input  wire  [2:0]  fifo_empty,
  input  wire  [97:0] fifo_rdata0,
  input  wire  [97:0] fifo_rdata1,
  input  wire  [97:0] fifo_rdata2,
  input  wire  [7:0]  dump_number,
  input  wire  [2:0]  dead,
  input  wire  [2:0]  overflow,
  input  wire         resp_valid,
  input  wire  [7:0]  resp_addr,
  input  wire  [15:0] resp_tag,
  input  wire  [31:0] resp_data,
  input  wire         host_out_ready,
  input  wire         scan_en
);

  localparam logic [2:0] FIRST_MIN = 3'd1;
  localparam logic [2:0] SECOND_MIN = 3'd2;
  localparam logic [2:0] COUNT = 3'd3;
  localparam logic [2:0] MERGE = 3'd4;

  // ring outputs, shared by both aligners
  logic [2:0]  fifo_pop;
  logic [2:0]  drained;
  logic [47:0] stop_wide [3];
  logic [2:0]  stop_seen;
  logic [2:0]  rb_count_valid;
  logic [9:0]  rb_kept [3];
  logic [2:0]  rb_valid;
  logic [47:0] rb_wide [3];
  logic [7:0]  rb_side [3];
  logic [63:0] rb_data [3];
  logic [2:0]  rb_exhausted;
  logic [97:0] fifo_rdata [3];

  // aligner outputs, original and mutant
  logic [2:0]  rb_start [2];
  logic [47:0] csp [2];
  logic [2:0]  rb_pop [2];
  logic        hdr_valid [2];
  logic [9:0]  hdr_count0 [2];
  logic [9:0]  hdr_count1 [2];
  logic [9:0]  hdr_count2 [2];
  logic        ent_valid [2];
  logic [1:0]  ent_domain [2];
  logic [47:0] ent_wide [2];
  logic [7:0]  ent_side [2];
  logic [63:0] ent_data [2];
  logic        done_valid [2];
  logic [10:0] done_total [2];
  logic        busy [2];

  // framer outputs, original and mutant
  logic        hdr_ready [2];
  logic        ent_ready [2];
  logic        done_ready [2];
  logic        resp_ready [2];
  logic        host_out_valid [2];
  logic [63:0] host_out_data [2];
  logic        dump_active [2];

  assign fifo_rdata[0] = fifo_rdata0;
  assign fifo_rdata[1] = fifo_rdata1;
  assign fifo_rdata[2] = fifo_rdata2;

  // The rings take their commands from the original aligner. The mutant's
  // commands are asserted equal below, so one set of rings serves both.
  for (genvar ring = 0; ring < 3; ring++) begin : g_ring
    skb_ring u_ring (
      .clk            (clk),
      .rst_n          (rst_n),
      .fifo_empty     (fifo_empty[ring]),
      .fifo_rdata     (fifo_rdata[ring]),
      .fifo_pop       (fifo_pop[ring]),
      .now            (now),
      .hold           (hold[ring]),
      .drained        (drained[ring]),
      .stop_wide      (stop_wide[ring]),
      .stop_seen      (stop_seen[ring]),
      .rb_start       (rb_start[0][ring]),
      .rb_csp         (csp[0]),
      .rb_count_valid (rb_count_valid[ring]),
      .rb_kept        (rb_kept[ring]),
      .rb_valid       (rb_valid[ring]),
      .rb_wide        (rb_wide[ring]),
      .rb_side        (rb_side[ring]),
      .rb_data        (rb_data[ring]),
      .rb_pop         (rb_pop[0][ring]),
      .rb_exhausted   (rb_exhausted[ring]),
      .scan_en        (scan_en)
    );
  end

  skb_aligner u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .stop_point0    (stop_point0),
    .stop_point1    (stop_point1),
    .stop_point2    (stop_point2),
    .rb_start       (rb_start[0]),
    .csp            (csp[0]),
    .rb_count_valid (rb_count_valid),
    .rb_kept0       (rb_kept[0]),
    .rb_kept1       (rb_kept[1]),
    .rb_kept2       (rb_kept[2]),
    .rb_valid       (rb_valid),
    .rb_wide0       (rb_wide[0]),
    .rb_wide1       (rb_wide[1]),
    .rb_wide2       (rb_wide[2]),
    .rb_side0       (rb_side[0]),
    .rb_side1       (rb_side[1]),
    .rb_side2       (rb_side[2]),
    .rb_data0       (rb_data[0]),
    .rb_data1       (rb_data[1]),
    .rb_data2       (rb_data[2]),
    .rb_pop         (rb_pop[0]),
    .rb_exhausted   (rb_exhausted),
    .hdr_valid      (hdr_valid[0]),
    .hdr_count0     (hdr_count0[0]),
    .hdr_count1     (hdr_count1[0]),
    .hdr_count2     (hdr_count2[0]),
    .hdr_ready      (hdr_ready[0]),
    .ent_valid      (ent_valid[0]),
    .ent_domain     (ent_domain[0]),
    .ent_wide       (ent_wide[0]),
    .ent_side       (ent_side[0]),
    .ent_data       (ent_data[0]),
    .ent_ready      (ent_ready[0]),
    .done_valid     (done_valid[0]),
    .done_total     (done_total[0]),
    .done_ready     (done_ready[0]),
    .busy           (busy[0]),
    .scan_en        (scan_en)
  );

  `MUTANT u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .stop_point0    (stop_point0),
    .stop_point1    (stop_point1),
    .stop_point2    (stop_point2),
    .rb_start       (rb_start[1]),
    .csp            (csp[1]),
    .rb_count_valid (rb_count_valid),
    .rb_kept0       (rb_kept[0]),
    .rb_kept1       (rb_kept[1]),
    .rb_kept2       (rb_kept[2]),
    .rb_valid       (rb_valid),
    .rb_wide0       (rb_wide[0]),
    .rb_wide1       (rb_wide[1]),
    .rb_wide2       (rb_wide[2]),
    .rb_side0       (rb_side[0]),
    .rb_side1       (rb_side[1]),
    .rb_side2       (rb_side[2]),
    .rb_data0       (rb_data[0]),
    .rb_data1       (rb_data[1]),
    .rb_data2       (rb_data[2]),
    .rb_pop         (rb_pop[1]),
    .rb_exhausted   (rb_exhausted),
    .hdr_valid      (hdr_valid[1]),
    .hdr_count0     (hdr_count0[1]),
    .hdr_count1     (hdr_count1[1]),
    .hdr_count2     (hdr_count2[1]),
    .hdr_ready      (hdr_ready[1]),
    .ent_valid      (ent_valid[1]),
    .ent_domain     (ent_domain[1]),
    .ent_wide       (ent_wide[1]),
    .ent_side       (ent_side[1]),
    .ent_data       (ent_data[1]),
    .ent_ready      (ent_ready[1]),
    .done_valid     (done_valid[1]),
    .done_total     (done_total[1]),
    .done_ready     (done_ready[1]),
    .busy           (busy[1]),
    .scan_en        (scan_en)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_framer
    skb_framer u_framer (
      .clk            (clk),
      .rst_n          (rst_n),
      .hdr_valid      (hdr_valid[copy]),
      .hdr_count0     (hdr_count0[copy]),
      .hdr_count1     (hdr_count1[copy]),
      .hdr_count2     (hdr_count2[copy]),
      .hdr_ready      (hdr_ready[copy]),
      .ent_valid      (ent_valid[copy]),
      .ent_domain     (ent_domain[copy]),
      .ent_wide       (ent_wide[copy]),
      .ent_side       (ent_side[copy]),
      .ent_data       (ent_data[copy]),
      .ent_ready      (ent_ready[copy]),
      .done_valid     (done_valid[copy]),
      .done_total     (done_total[copy]),
      .done_ready     (done_ready[copy]),
      .dump_number    (dump_number),
      .dead           (dead),
      .overflow       (overflow),
      .csp            (csp[copy]),
      .resp_valid     (resp_valid),
      .resp_addr      (resp_addr),
      .resp_tag       (resp_tag),
      .resp_data      (resp_data),
      .resp_ready     (resp_ready[copy]),
      .host_out_valid (host_out_valid[copy]),
      .host_out_data  (host_out_data[copy]),
      .host_out_ready (host_out_ready),
      .dump_active    (dump_active[copy]),
      .scan_en        (scan_en)
    );
  end

  // start both copies from one state, in reset
  // Registers without a reset power up alike in both copies, because the
  // mutant is the same chip with one changed gate.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Scan is held off, as in functional operation.
  always_comb begin
    assume (!scan_en);
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_original.min_q == u_mutant.min_q);
      assume (u_original.csp_q == u_mutant.csp_q);
      assume (u_original.kept_q[0] == u_mutant.kept_q[0]);
      assume (u_original.kept_q[1] == u_mutant.kept_q[1]);
      assume (u_original.kept_q[2] == u_mutant.kept_q[2]);
      assume (u_original.ent_domain_q == u_mutant.ent_domain_q);
      assume (u_original.ent_wide_q == u_mutant.ent_wide_q);
      assume (u_original.ent_side_q == u_mutant.ent_side_q);
      assume (u_original.ent_data_q == u_mutant.ent_data_q);
      assume (g_framer[0].u_framer.out_data_q == g_framer[1].u_framer.out_data_q);
      assume (g_framer[0].u_framer.entry_domain_q == g_framer[1].u_framer.entry_domain_q);
      assume (g_framer[0].u_framer.entry_wide_q == g_framer[1].u_framer.entry_wide_q);
      assume (g_framer[0].u_framer.entry_side_q == g_framer[1].u_framer.entry_side_q);
      assume (g_framer[0].u_framer.entry_data_q == g_framer[1].u_framer.entry_data_q);
    end
  end

  // compare everything that leaves the aligner and the framer
  // done_total is left out on purpose. It differs while done_valid is low,
  // and the framer reads it only with done_valid.
  always_comb begin
    output_rb_start: assert (rb_start[0] == rb_start[1]);
    output_csp: assert (csp[0] == csp[1]);
    output_rb_pop: assert (rb_pop[0] == rb_pop[1]);
    output_busy: assert (busy[0] == busy[1]);
    output_hdr: assert (hdr_valid[0] == hdr_valid[1] && hdr_count0[0] == hdr_count0[1]
                        && hdr_count1[0] == hdr_count1[1] && hdr_count2[0] == hdr_count2[1]);
    output_ent: assert (ent_valid[0] == ent_valid[1] && ent_domain[0] == ent_domain[1]
                        && ent_wide[0] == ent_wide[1] && ent_side[0] == ent_side[1]
                        && ent_data[0] == ent_data[1]);
    output_done_valid: assert (done_valid[0] == done_valid[1]);
    output_handshakes: assert (hdr_ready[0] == hdr_ready[1] && ent_ready[0] == ent_ready[1]
                               && done_ready[0] == done_ready[1]);
    output_resp_ready: assert (resp_ready[0] == resp_ready[1]);
    output_host_out_valid: assert (host_out_valid[0] == host_out_valid[1]);
    output_host_out_data: assert (host_out_data[0] == host_out_data[1]);
    output_dump_active: assert (dump_active[0] == dump_active[1]);
  end

`ifdef PORT_TOTAL
  // done_total itself, which the mutant changes between dumps
  always_comb begin
    port_done_total: assert (done_total[0] == done_total[1]);
  end
`endif

`ifndef OUTPUTS_ONLY
  // every register but sent_q matches between the copies
  always_comb begin
    match_aligner: assert (u_original.state_q == u_mutant.state_q
                           && u_original.min_q == u_mutant.min_q
                           && u_original.csp_q == u_mutant.csp_q
                           && u_original.rb_start_q == u_mutant.rb_start_q
                           && u_original.count_known_q == u_mutant.count_known_q
                           && u_original.kept_q[0] == u_mutant.kept_q[0]
                           && u_original.kept_q[1] == u_mutant.kept_q[1]
                           && u_original.kept_q[2] == u_mutant.kept_q[2]
                           && u_original.remaining_q[0] == u_mutant.remaining_q[0]
                           && u_original.remaining_q[1] == u_mutant.remaining_q[1]
                           && u_original.remaining_q[2] == u_mutant.remaining_q[2]
                           && u_original.compared_q == u_mutant.compared_q
                           && u_original.pick_q == u_mutant.pick_q
                           && u_original.ent_valid_q == u_mutant.ent_valid_q
                           && u_original.ent_domain_q == u_mutant.ent_domain_q
                           && u_original.ent_wide_q == u_mutant.ent_wide_q
                           && u_original.ent_side_q == u_mutant.ent_side_q
                           && u_original.ent_data_q == u_mutant.ent_data_q
                           && u_original.hdr_valid_q == u_mutant.hdr_valid_q
                           && u_original.hdr_sent_q == u_mutant.hdr_sent_q
                           && u_original.done_valid_q == u_mutant.done_valid_q);
    match_framer: assert (g_framer[0].u_framer.state_q == g_framer[1].u_framer.state_q
                          && g_framer[0].u_framer.out_valid_q == g_framer[1].u_framer.out_valid_q
                          && g_framer[0].u_framer.out_data_q == g_framer[1].u_framer.out_data_q
                          && g_framer[0].u_framer.out_response_q == g_framer[1].u_framer.out_response_q
                          && g_framer[0].u_framer.entry_valid_q == g_framer[1].u_framer.entry_valid_q
                          && g_framer[0].u_framer.entry_first_sent_q
                             == g_framer[1].u_framer.entry_first_sent_q
                          && g_framer[0].u_framer.entry_domain_q == g_framer[1].u_framer.entry_domain_q
                          && g_framer[0].u_framer.entry_wide_q == g_framer[1].u_framer.entry_wide_q
                          && g_framer[0].u_framer.entry_side_q == g_framer[1].u_framer.entry_side_q
                          && g_framer[0].u_framer.entry_data_q == g_framer[1].u_framer.entry_data_q);
  end

`ifdef KEPT_COUNT
  // sent_q always agrees, and a ring's count is taken only in COUNT: outside
  // it every count is known, or no ring has started a walk since reset
  always_comb begin
    sent_match: assert (u_original.sent_q == u_mutant.sent_q);
    counts_outside_count: assert (u_original.state_q == COUNT || u_original.count_known_q == 3'b111
                                  || (rb_count_valid == 3'b000
                                      && g_ring[0].u_ring.filter_left == 10'd0
                                      && g_ring[1].u_ring.filter_left == 10'd0
                                      && g_ring[2].u_ring.filter_left == 10'd0));
  end
`else
  // sent_q agrees from the first COUNT cycle to the end of the dump
  always_comb begin
    sent_original_count: assert (u_original.state_q != COUNT || u_original.sent_q == 11'd0);
    sent_mutant_cleared: assert (!(u_original.state_q inside {FIRST_MIN, SECOND_MIN, COUNT})
                                 || u_mutant.sent_q == 11'd0);
    sent_merge: assert (u_original.state_q != MERGE || u_original.sent_q == u_mutant.sent_q);
  end
`endif

  // aligner sequence
  always_comb begin
    state_legal: assert (u_original.state_q <= MERGE);
    start_in_count: assert (u_original.rb_start_q == 3'b000
                            || (u_original.rb_start_q == 3'b111 && u_original.state_q == COUNT));
    done_in_merge: assert (!u_original.done_valid_q || u_original.state_q == MERGE);
    compared_in_merge: assert (!u_original.compared_q || u_original.state_q == MERGE);
  end

  // Once the trailer is offered, no ring can bring a new head, so no compare
  // can start before the dump ends. An exhausted ring has nothing in flight.
  for (genvar ring = 0; ring < 3; ring++) begin : g_ring_check
    always_comb begin
      in_flight: assert ({1'b0, g_ring[ring].u_ring.filter_left}
                         == {1'b0, g_ring[ring].u_ring.issue_left}
                            + {10'd0, g_ring[ring].u_ring.read_request}
                            + {10'd0, g_ring[ring].u_ring.macro_valid}
                            + {10'd0, g_ring[ring].u_ring.dout_valid}
                            + {10'd0, g_ring[ring].u_ring.rebuilt_valid});
      trailer_ring_done: assert (!u_original.done_valid_q
                                 || u_original.remaining_q[ring] == 10'd0
                                 || (g_ring[ring].u_ring.count_valid
                                     && g_ring[ring].u_ring.filter_left == 10'd0
                                     && g_ring[ring].u_ring.queue_count == 3'd0));
    end
  end

  always_comb begin
    trailer_no_compare: assert (!u_original.done_valid_q || !u_original.compared_q);
  end
`endif

endmodule

`default_nettype wire
