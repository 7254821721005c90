// Kowloon-SKB top

`default_nettype none

module kowloon_skb #(
  parameter int FIFO_DEPTH = 11
) (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          dclk0,
  input  wire          dclk1,
  input  wire          dclk2,
  input  wire          drstn_0,
  input  wire          drstn_1,
  input  wire          drstn_2,
  output wire          gclk0,
  output wire          gclk1,
  output wire          gclk2,
  input  wire          link0_valid,
  input  wire          link0_ready,
  input  wire  [63:0]  link0_data,
  input  wire  [7:0]   link0_side,
  input  wire          link1_valid,
  input  wire          link1_ready,
  input  wire  [63:0]  link1_data,
  input  wire  [7:0]   link1_side,
  input  wire          link2_valid,
  input  wire          link2_ready,
  input  wire  [63:0]  link2_data,
  input  wire  [7:0]   link2_side,
  input  wire          host_cmd_valid,
  input  wire  [31:0]  host_cmd_data,
  output wire          host_cmd_ready,
  output wire          host_out_valid,
  output wire  [63:0]  host_out_data,
  input  wire          host_out_ready,
  input  wire          trigger,
  input  wire          pass_in_valid,
  input  wire  [255:0] pass_in_data,
  output wire          pass_out_valid,
  output wire  [255:0] pass_out_data,
  input  wire          scan_clk,
  input  wire          test_mode,
  input  wire          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire  [15:0]  scan_out
);

  // core clock and reset
  wire clk_core;
  wire rst_core_n;

  skb_clk_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .sel      (test_mode),
    .clk_out  (clk_core)
  );

  skb_rst_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // timestamp
  wire        ts_preset;
  wire [47:0] ts_preset_value;
  wire [47:0] now;
  wire [23:0] ts_gray;

  skb_timestamp u_timestamp (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .preset       (ts_preset),
    .preset_value (ts_preset_value),
    .count        (now),
    .gray         (ts_gray)
  );

  // control between the units
  wire [2:0]  req_stop;
  wire [2:0]  activity;
  wire [2:0]  overflow;
  wire [2:0]  ring_hold;
  wire [2:0]  drained;
  wire [2:0]  rb_start;
  wire [47:0] csp;
  wire [2:0]  rb_count_valid;
  wire [2:0]  rb_valid;
  wire [2:0]  rb_pop;
  wire [2:0]  rb_exhausted;

  // domain 0
  wire        unused_clk_free0;
  wire        dom0_rst_n;
  wire        dom0_clk_gated;
  wire        dom0_stopping;
  wire [1:0]  count_gray0;
  wire        tap0_push;
  wire [97:0] tap0_entry;
  wire        fifo0_full;
  wire        fifo0_pop;
  wire [97:0] fifo0_rdata;
  wire        fifo0_empty;

  skb_stop_ctrl u_stop0 (
    .dclk       (dclk0),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .drstn_n    (drstn_0),
    .core_rst_n (core_rst_n),
    .req_stop   (req_stop[0]),
    .clk_free   (unused_clk_free0),
    .clk_gated  (dom0_clk_gated),
    .dom_rst_n  (dom0_rst_n),
    .stopping   (dom0_stopping),
    .count_gray (count_gray0),
    .activity   (activity[0])
  );

  assign gclk0 = dom0_clk_gated;

  skb_tap u_tap0 (
    .clk        (dom0_clk_gated),
    .rst_n      (dom0_rst_n),
    .link_valid (link0_valid),
    .link_ready (link0_ready),
    .link_data  (link0_data),
    .link_side  (link0_side),
    .ts_gray    (ts_gray),
    .stopping   (dom0_stopping),
    .full       (fifo0_full),
    .push       (tap0_push),
    .entry      (tap0_entry),
    .overflow   (overflow[0])
  );

  skb_cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (98)
  ) u_fifo0 (
    .wclk    (dom0_clk_gated),
    .wrst_n  (dom0_rst_n),
    .push    (tap0_push),
    .wdata   (tap0_entry),
    .full    (fifo0_full),
    .scan_en (scan_en),
    .rclk    (clk_core),
    .rrst_n  (rst_core_n),
    .pop     (fifo0_pop),
    .rdata   (fifo0_rdata),
    .empty   (fifo0_empty)
  );

  // domain 1
  wire        unused_clk_free1;
  wire        dom1_rst_n;
  wire        dom1_clk_gated;
  wire        dom1_stopping;
  wire [1:0]  count_gray1;
  wire        tap1_push;
  wire [97:0] tap1_entry;
  wire        fifo1_full;
  wire        fifo1_pop;
  wire [97:0] fifo1_rdata;
  wire        fifo1_empty;

  skb_stop_ctrl u_stop1 (
    .dclk       (dclk1),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .drstn_n    (drstn_1),
    .core_rst_n (core_rst_n),
    .req_stop   (req_stop[1]),
    .clk_free   (unused_clk_free1),
    .clk_gated  (dom1_clk_gated),
    .dom_rst_n  (dom1_rst_n),
    .stopping   (dom1_stopping),
    .count_gray (count_gray1),
    .activity   (activity[1])
  );

  assign gclk1 = dom1_clk_gated;

  skb_tap u_tap1 (
    .clk        (dom1_clk_gated),
    .rst_n      (dom1_rst_n),
    .link_valid (link1_valid),
    .link_ready (link1_ready),
    .link_data  (link1_data),
    .link_side  (link1_side),
    .ts_gray    (ts_gray),
    .stopping   (dom1_stopping),
    .full       (fifo1_full),
    .push       (tap1_push),
    .entry      (tap1_entry),
    .overflow   (overflow[1])
  );

  skb_cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (98)
  ) u_fifo1 (
    .wclk    (dom1_clk_gated),
    .wrst_n  (dom1_rst_n),
    .push    (tap1_push),
    .wdata   (tap1_entry),
    .full    (fifo1_full),
    .scan_en (scan_en),
    .rclk    (clk_core),
    .rrst_n  (rst_core_n),
    .pop     (fifo1_pop),
    .rdata   (fifo1_rdata),
    .empty   (fifo1_empty)
  );

  // domain 2
  wire        unused_clk_free2;
  wire        dom2_rst_n;
  wire        dom2_clk_gated;
  wire        dom2_stopping;
  wire [1:0]  count_gray2;
  wire        tap2_push;
  wire [97:0] tap2_entry;
  wire        fifo2_full;
  wire        fifo2_pop;
  wire [97:0] fifo2_rdata;
  wire        fifo2_empty;

  skb_stop_ctrl u_stop2 (
    .dclk       (dclk2),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .drstn_n    (drstn_2),
    .core_rst_n (core_rst_n),
    .req_stop   (req_stop[2]),
    .clk_free   (unused_clk_free2),
    .clk_gated  (dom2_clk_gated),
    .dom_rst_n  (dom2_rst_n),
    .stopping   (dom2_stopping),
    .count_gray (count_gray2),
    .activity   (activity[2])
  );

  assign gclk2 = dom2_clk_gated;

  skb_tap u_tap2 (
    .clk        (dom2_clk_gated),
    .rst_n      (dom2_rst_n),
    .link_valid (link2_valid),
    .link_ready (link2_ready),
    .link_data  (link2_data),
    .link_side  (link2_side),
    .ts_gray    (ts_gray),
    .stopping   (dom2_stopping),
    .full       (fifo2_full),
    .push       (tap2_push),
    .entry      (tap2_entry),
    .overflow   (overflow[2])
  );

  skb_cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (98)
  ) u_fifo2 (
    .wclk    (dom2_clk_gated),
    .wrst_n  (dom2_rst_n),
    .push    (tap2_push),
    .wdata   (tap2_entry),
    .full    (fifo2_full),
    .scan_en (scan_en),
    .rclk    (clk_core),
    .rrst_n  (rst_core_n),
    .pop     (fifo2_pop),
    .rdata   (fifo2_rdata),
    .empty   (fifo2_empty)
  );

  // stop points seen by the rings
  wire [2:0]  stop_seen;

  // history ring 0
  wire [47:0] stop_wide0;
  wire [9:0]  rb_kept0;
  wire [47:0] rb_wide0;
  wire [7:0]  rb_side0;
  wire [63:0] rb_data0;

  skb_ring u_ring0 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .fifo_empty     (fifo0_empty),
    .fifo_rdata     (fifo0_rdata),
    .fifo_pop       (fifo0_pop),
    .now            (now),
    .hold           (ring_hold[0]),
    .drained        (drained[0]),
    .stop_wide      (stop_wide0),
    .stop_seen      (stop_seen[0]),
    .rb_start       (rb_start[0]),
    .rb_csp         (csp),
    .rb_count_valid (rb_count_valid[0]),
    .rb_kept        (rb_kept0),
    .rb_valid       (rb_valid[0]),
    .rb_wide        (rb_wide0),
    .rb_side        (rb_side0),
    .rb_data        (rb_data0),
    .rb_pop         (rb_pop[0]),
    .rb_exhausted   (rb_exhausted[0]),
    .scan_en        (scan_en)
  );

  // history ring 1
  wire [47:0] stop_wide1;
  wire [9:0]  rb_kept1;
  wire [47:0] rb_wide1;
  wire [7:0]  rb_side1;
  wire [63:0] rb_data1;

  skb_ring u_ring1 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .fifo_empty     (fifo1_empty),
    .fifo_rdata     (fifo1_rdata),
    .fifo_pop       (fifo1_pop),
    .now            (now),
    .hold           (ring_hold[1]),
    .drained        (drained[1]),
    .stop_wide      (stop_wide1),
    .stop_seen      (stop_seen[1]),
    .rb_start       (rb_start[1]),
    .rb_csp         (csp),
    .rb_count_valid (rb_count_valid[1]),
    .rb_kept        (rb_kept1),
    .rb_valid       (rb_valid[1]),
    .rb_wide        (rb_wide1),
    .rb_side        (rb_side1),
    .rb_data        (rb_data1),
    .rb_pop         (rb_pop[1]),
    .rb_exhausted   (rb_exhausted[1]),
    .scan_en        (scan_en)
  );

  // history ring 2
  wire [47:0] stop_wide2;
  wire [9:0]  rb_kept2;
  wire [47:0] rb_wide2;
  wire [7:0]  rb_side2;
  wire [63:0] rb_data2;

  skb_ring u_ring2 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .fifo_empty     (fifo2_empty),
    .fifo_rdata     (fifo2_rdata),
    .fifo_pop       (fifo2_pop),
    .now            (now),
    .hold           (ring_hold[2]),
    .drained        (drained[2]),
    .stop_wide      (stop_wide2),
    .stop_seen      (stop_seen[2]),
    .rb_start       (rb_start[2]),
    .rb_csp         (csp),
    .rb_count_valid (rb_count_valid[2]),
    .rb_kept        (rb_kept2),
    .rb_valid       (rb_valid[2]),
    .rb_wide        (rb_wide2),
    .rb_side        (rb_side2),
    .rb_data        (rb_data2),
    .rb_pop         (rb_pop[2]),
    .rb_exhausted   (rb_exhausted[2]),
    .scan_en        (scan_en)
  );

  // aligner
  wire        dump_start;
  wire [47:0] stop_point0;
  wire [47:0] stop_point1;
  wire [47:0] stop_point2;
  wire        hdr_valid;
  wire [9:0]  hdr_count0;
  wire [9:0]  hdr_count1;
  wire [9:0]  hdr_count2;
  wire        hdr_ready;
  wire        ent_valid;
  wire [1:0]  ent_domain;
  wire [47:0] ent_wide;
  wire [7:0]  ent_side;
  wire [63:0] ent_data;
  wire        ent_ready;
  wire        done_valid;
  wire [10:0] done_total;
  wire        done_ready;
  wire        aligner_busy;

  skb_aligner u_aligner (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .start          (dump_start),
    .stop_point0    (stop_point0),
    .stop_point1    (stop_point1),
    .stop_point2    (stop_point2),
    .rb_start       (rb_start),
    .csp            (csp),
    .rb_count_valid (rb_count_valid),
    .rb_kept0       (rb_kept0),
    .rb_kept1       (rb_kept1),
    .rb_kept2       (rb_kept2),
    .rb_valid       (rb_valid),
    .rb_wide0       (rb_wide0),
    .rb_wide1       (rb_wide1),
    .rb_wide2       (rb_wide2),
    .rb_side0       (rb_side0),
    .rb_side1       (rb_side1),
    .rb_side2       (rb_side2),
    .rb_data0       (rb_data0),
    .rb_data1       (rb_data1),
    .rb_data2       (rb_data2),
    .rb_pop         (rb_pop),
    .rb_exhausted   (rb_exhausted),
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
    .busy           (aligner_busy),
    .scan_en        (scan_en)
  );

  // framer
  wire [7:0]  dump_number;
  wire [2:0]  dead;
  wire [2:0]  overflow_sync;
  wire        resp_valid;
  wire [7:0]  resp_addr;
  wire [15:0] resp_tag;
  wire [31:0] resp_data;
  wire        resp_ready;
  wire        dump_active;

  skb_framer u_framer (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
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
    .overflow       (overflow_sync),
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

  // command unit
  skb_cmd u_cmd (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .host_cmd_valid  (host_cmd_valid),
    .host_cmd_data   (host_cmd_data),
    .host_cmd_ready  (host_cmd_ready),
    .trigger         (trigger),
    .req_stop        (req_stop),
    .count_gray0     (count_gray0),
    .count_gray1     (count_gray1),
    .count_gray2     (count_gray2),
    .activity        (activity),
    .overflow        (overflow),
    .drained         (drained),
    .stop_wide0      (stop_wide0),
    .stop_wide1      (stop_wide1),
    .stop_wide2      (stop_wide2),
    .stop_seen       (stop_seen),
    .now             (now),
    .ts_preset       (ts_preset),
    .ts_preset_value (ts_preset_value),
    .ring_hold       (ring_hold),
    .dump_start      (dump_start),
    .stop_point0     (stop_point0),
    .stop_point1     (stop_point1),
    .stop_point2     (stop_point2),
    .dump_busy       (aligner_busy | dump_active),
    .dump_number     (dump_number),
    .dead            (dead),
    .overflow_sync   (overflow_sync),
    .resp_valid      (resp_valid),
    .resp_addr       (resp_addr),
    .resp_tag        (resp_tag),
    .resp_data       (resp_data),
    .resp_ready      (resp_ready),
    .fifo_depth      (8'(FIFO_DEPTH)),
    .scan_en         (scan_en)
  );

  // pass-through
  skb_pass u_pass (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .in_valid  (pass_in_valid),
    .in_data   (pass_in_data),
    .out_valid (pass_out_valid),
    .out_data  (pass_out_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule

`default_nettype wire
