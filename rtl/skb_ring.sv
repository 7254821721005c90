// History ring

`default_nettype none

module skb_ring (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fifo_empty,
  input  wire  [97:0] fifo_rdata,
  output logic        fifo_pop,
  input  wire  [47:0] now,
  input  wire         hold,
  output logic        drained,
  output logic [47:0] stop_wide,
  output logic        stop_seen,
  input  wire         rb_start,
  input  wire  [47:0] rb_csp,
  output logic        rb_count_valid,
  output logic [9:0]  rb_kept,
  output logic        rb_valid,
  output logic [47:0] rb_wide,
  output logic [7:0]  rb_side,
  output logic [63:0] rb_data,
  input  wire         rb_pop,
  output logic        rb_exhausted,
  input  wire         scan_en
);

  localparam int GAPS = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [47:0] LONG_GAP = 48'h80_0000;

  // popped entry
  logic        drain_valid;
  logic        drain_last;
  logic        drain_beat;
  logic [23:0] drain_gray;
  logic [7:0]  drain_side;
  logic [63:0] drain_data;
  logic [23:0] drain_timestamp;
  logic        drain_wraps;
  logic [47:0] drain_wide;

  // entry with its wide time
  logic        store_valid;
  logic        store_last;
  logic        store_beat;
  logic [47:0] store_wide;
  logic [7:0]  store_side;
  logic [63:0] store_data;
  logic        store_write;

  // ring state
  logic [8:0]  wptr;
  logic [9:0]  entry_count;
  logic [47:0] newest_wide;
  logic        gap_long;
  logic [GAPS-1:0] gap_valid;
  logic [GAPS-1:0] gap_kept;
  logic [8:0]  gap_address [GAPS];
  logic [47:0] gap_wide [GAPS];

  // SRAM port
  logic        ram_csb;
  logic        ram_web;
  logic [8:0]  ram_address;
  logic [31:0] slice0_dout;
  logic [31:0] slice1_dout;
  logic [31:0] slice2_dout;

  // read-back walk
  logic [47:0] walk_csp;
  logic [9:0]  issue_left;
  logic        issue_first;
  logic [3:0]  reserved;
  logic        issue;
  logic        read_request;
  logic [8:0]  read_address;
  logic        macro_valid;
  logic        macro_first;
  logic [8:0]  macro_address;
  logic        dout_valid;
  logic        dout_first;
  logic [8:0]  dout_address;
  logic [23:0] dout_timestamp;
  logic        dout_wraps;
  logic [23:0] rebuilt_high_less;
  logic [47:0] dout_wide;
  logic [GAPS-1:0] gap_match;
  logic        dout_gap_hit;
  logic [47:0] dout_gap_wide;
  logic        rebuilt_valid;
  logic [47:0] rebuilt_wide;
  logic [7:0]  rebuilt_side;
  logic [63:0] rebuilt_data;
  logic        rebuilt_gap_hit;
  logic [47:0] rebuilt_gap_wide;
  logic        rebuilt_in_range;
  logic        found;
  logic        keep;
  logic [9:0]  filter_left;
  logic        count_valid;

  // gated clocks
  logic        drain_clk;
  logic [2:0]  store_clk;
  logic        write_clk;
  logic        newest_clk;
  logic        count_clk;
  logic        stop_clk;
  logic        gap_clk;
  logic        walk_clk;
  logic        issue_clk;
  logic        read_clk;
  logic [2:0]  rebuilt_clk;
  logic        rebuilt_high_load;
  logic        rebuilt_high_clk;
  logic        filter_clk;
  logic        kept_clk;
  logic        kept_load;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [QUEUE_DEPTH-1:0] queue_fill;

  // prefetch queue
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  queue_slot;
  logic [47:0] queue_wide [QUEUE_DEPTH];
  logic [7:0]  queue_side [QUEUE_DEPTH];
  logic [63:0] queue_data [QUEUE_DEPTH];

  // pop one entry per cycle
  assign fifo_pop = ~hold & ~fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= fifo_pop;
    end
  end

  skb_icg u_gate_drain (
    .clk  (clk),
    .en   (fifo_pop),
    .se   (scan_en),
    .gclk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_last <= fifo_rdata[97];
    drain_beat <= fifo_rdata[96];
    drain_gray <= fifo_rdata[95:72];
    drain_side <= fifo_rdata[71:64];
    drain_data <= fifo_rdata[63:0];
  end

  // convert Gray to binary
  always_comb begin
    drain_timestamp = drain_gray;
    for (int shift = 1; shift < 24; shift = shift * 2) begin
      drain_timestamp = drain_timestamp ^ (drain_timestamp >> shift);
    end
  end

  // extend to wide time
  assign drain_wraps = drain_timestamp > now[23:0];
  assign drain_wide = {now[47:24] - {23'd0, drain_wraps}, drain_timestamp};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= drain_valid;
    end
  end

  // One gate for each SRAM slice that the store registers feed, because the
  // slices lie far apart. The third also clocks the flags and the high time.
  skb_icg u_gate_store_slice0 (
    .clk  (clk),
    .en   (drain_valid),
    .se   (scan_en),
    .gclk (store_clk[0])
  );

  skb_icg u_gate_store_slice1 (
    .clk  (clk),
    .en   (drain_valid),
    .se   (scan_en),
    .gclk (store_clk[1])
  );

  skb_icg u_gate_store_slice2 (
    .clk  (clk),
    .en   (drain_valid),
    .se   (scan_en),
    .gclk (store_clk[2])
  );

  always_ff @(posedge store_clk[0]) begin
    store_data[31:0] <= drain_data[31:0];
  end

  always_ff @(posedge store_clk[1]) begin
    store_data[63:32] <= drain_data[63:32];
  end

  always_ff @(posedge store_clk[2]) begin
    store_last <= drain_last;
    store_beat <= drain_beat;
    store_wide <= drain_wide;
    store_side <= drain_side;
  end

  assign store_write = store_valid & store_beat;
  assign drained = fifo_empty & ~drain_valid & ~store_valid;

  // advance pointer and gap flags
  // Every gate in front of registers with a reset also opens while the reset
  // is asserted. A two-state simulator sees no reset edge at time zero, and
  // those registers take their reset values only at a clock edge.
  skb_icg u_gate_write (
    .clk  (clk),
    .en   (store_write | ~rst_n),
    .se   (scan_en),
    .gclk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr <= '0;
    end else begin
      wptr <= wptr + 9'd1;
    end
  end

  // keep the newest wide time
  skb_icg u_gate_newest (
    .clk  (clk),
    .en   (store_write),
    .se   (scan_en),
    .gclk (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest_wide <= store_wide;
  end

  // count entries up to 512
  skb_icg u_gate_count (
    .clk  (clk),
    .en   ((store_write & ~entry_count[9]) | ~rst_n),
    .se   (scan_en),
    .gclk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_count + 10'd1;
    end
  end

  // keep the latest stop point
  skb_icg u_gate_stop (
    .clk  (clk),
    .en   ((store_valid & store_last) | ~rst_n),
    .se   (scan_en),
    .gclk (stop_clk)
  );

  always_ff @(posedge stop_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_wide <= '0;
      stop_seen <= 1'b0;
    end else begin
      stop_wide <= store_wide;
      stop_seen <= 1'b1;
    end
  end

  // detect long gap
  assign gap_long = (entry_count != 10'd0) & ((store_wide - newest_wide) >= LONG_GAP);

  // drop records at the written address
  always_comb begin
    for (int index = 0; index < GAPS; index++) begin
      gap_kept[index] = gap_valid[index] & (gap_address[index] != wptr);
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_valid <= '0;
    end else if (gap_long) begin
      gap_valid <= {gap_kept[GAPS-2:0], 1'b1};
    end else begin
      gap_valid <= gap_kept;
    end
  end

  // record newest gap first
  skb_icg u_gate_gap (
    .clk  (clk),
    .en   (store_write & gap_long),
    .se   (scan_en),
    .gclk (gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    gap_address[0] <= wptr;
    gap_wide[0] <= newest_wide;
    for (int index = 1; index < GAPS; index++) begin
      gap_address[index] <= gap_address[index-1];
      gap_wide[index] <= gap_wide[index-1];
    end
  end

  // share the port between drain and walk
  assign ram_csb = ~(store_write | read_request);
  assign ram_web = ~store_write;
  assign ram_address = store_write ? wptr : read_address;

  skb_sram u_slice0 (
    .clk  (clk),
    .csb  (ram_csb),
    .web  (ram_web),
    .addr (ram_address),
    .din  (store_data[31:0]),
    .dout (slice0_dout)
  );

  skb_sram u_slice1 (
    .clk  (clk),
    .csb  (ram_csb),
    .web  (ram_web),
    .addr (ram_address),
    .din  (store_data[63:32]),
    .dout (slice1_dout)
  );

  skb_sram u_slice2 (
    .clk  (clk),
    .csb  (ram_csb),
    .web  (ram_web),
    .addr (ram_address),
    .din  ({store_side, store_wide[23:0]}),
    .dout (slice2_dout)
  );

  // rb_start must come while hold is set and the ring is drained, because
  // a store would take the SRAM port and move the pointer under the walk.
  skb_icg u_gate_walk (
    .clk  (clk),
    .en   (rb_start),
    .se   (scan_en),
    .gclk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_csp <= rb_csp;
  end

  // A read is issued only while the queue has room for it and for every
  // read still in flight, because the SRAM data register cannot stall.
  assign reserved = {1'b0, queue_count} + {3'd0, read_request} + {3'd0, macro_valid}
                  + {3'd0, dout_valid} + {3'd0, rebuilt_valid};
  assign issue = (issue_left != 10'd0) & (reserved < 4'(QUEUE_DEPTH)) & ~rb_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_first <= 1'b0;
      read_request <= 1'b0;
    end else begin
      read_request <= issue;
      if (rb_start) begin
        issue_first <= 1'b1;
      end else if (read_request) begin
        issue_first <= 1'b0;
      end
    end
  end

  // count reads left to issue
  skb_icg u_gate_issue (
    .clk  (clk),
    .en   (rb_start | issue | ~rst_n),
    .se   (scan_en),
    .gclk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_left <= '0;
    end else if (rb_start) begin
      issue_left <= entry_count;
    end else begin
      issue_left <= issue_left - 10'd1;
    end
  end

  // step back one address per read
  skb_icg u_gate_read (
    .clk  (clk),
    .en   (rb_start | read_request),
    .se   (scan_en),
    .gclk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rb_start) begin
      read_address <= wptr - 9'd1;
    end else begin
      read_address <= read_address - 9'd1;
    end
  end

  // track reads through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      dout_valid <= 1'b0;
      rebuilt_valid <= 1'b0;
    end else begin
      macro_valid <= read_request & ~rb_start;
      dout_valid <= macro_valid & ~rb_start;
      rebuilt_valid <= dout_valid & ~rb_start;
    end
  end

  always_ff @(posedge clk) begin
    macro_first <= issue_first;
    macro_address <= read_address;
    dout_first <= macro_first;
    dout_address <= macro_address;
  end

  // look up the gap table
  always_comb begin
    dout_gap_hit = 1'b0;
    dout_gap_wide = '0;
    for (int index = 0; index < GAPS; index++) begin
      gap_match[index] = gap_valid[index] & (gap_address[index] == dout_address);
      dout_gap_hit = dout_gap_hit | gap_match[index];
      dout_gap_wide = dout_gap_wide | ({48{gap_match[index]}} & gap_wide[index]);
    end
  end

  // Stepping back by (newer - older) mod 2^24 only replaces the low 24 bits,
  // which hold the timestamp, and borrows from the high bits on a wrap.
  assign dout_timestamp = slice2_dout[23:0];
  assign dout_wraps = dout_timestamp > rebuilt_wide[23:0];
  assign rebuilt_high_less = rebuilt_wide[47:24] - 24'd1;

  // rebuild the older wide time
  // The high half changes only at the first read, a gap hit or a wrap, and
  // its own gate holds it otherwise. A hold in its data would let synthesis
  // infer a gate there, with the test enable tied off.
  assign rebuilt_high_load = dout_valid & (dout_first | rebuilt_gap_hit | dout_wraps);

  always_comb begin
    if (dout_first) begin
      dout_wide = newest_wide;
    end else if (rebuilt_gap_hit) begin
      dout_wide = rebuilt_gap_wide;
    end else begin
      dout_wide = {rebuilt_high_less, dout_timestamp};
    end
  end

  // take the read data, one gate beside each slice
  skb_icg u_gate_rebuilt_slice0 (
    .clk  (clk),
    .en   (dout_valid),
    .se   (scan_en),
    .gclk (rebuilt_clk[0])
  );

  skb_icg u_gate_rebuilt_slice1 (
    .clk  (clk),
    .en   (dout_valid),
    .se   (scan_en),
    .gclk (rebuilt_clk[1])
  );

  skb_icg u_gate_rebuilt_slice2 (
    .clk  (clk),
    .en   (dout_valid),
    .se   (scan_en),
    .gclk (rebuilt_clk[2])
  );

  always_ff @(posedge rebuilt_clk[0]) begin
    rebuilt_data[31:0] <= slice0_dout;
  end

  always_ff @(posedge rebuilt_clk[1]) begin
    rebuilt_data[63:32] <= slice1_dout;
  end

  skb_icg u_gate_rebuilt_high (
    .clk  (clk),
    .en   (rebuilt_high_load),
    .se   (scan_en),
    .gclk (rebuilt_high_clk)
  );

  always_ff @(posedge rebuilt_high_clk) begin
    rebuilt_wide[47:24] <= dout_wide[47:24];
  end

  always_ff @(posedge rebuilt_clk[2]) begin
    rebuilt_wide[23:0] <= dout_wide[23:0];
    rebuilt_side <= slice2_dout[31:24];
    rebuilt_gap_hit <= dout_gap_hit;
    rebuilt_gap_wide <= dout_gap_wide;
  end

  // skip beats after the stop point
  assign rebuilt_in_range = rebuilt_wide <= walk_csp;
  assign keep = rebuilt_valid & (found | rebuilt_in_range);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      count_valid <= 1'b0;
    end else if (rb_start) begin
      found <= 1'b0;
      count_valid <= (entry_count == 10'd0);
    end else if (rebuilt_valid) begin
      if (rebuilt_in_range) begin
        found <= 1'b1;
      end
      if (rebuilt_in_range || filter_left == 10'd1) begin
        count_valid <= 1'b1;
      end
    end
  end

  // count beats left to filter
  skb_icg u_gate_filter (
    .clk  (clk),
    .en   (rb_start | rebuilt_valid | ~rst_n),
    .se   (scan_en),
    .gclk (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_left <= '0;
    end else if (rb_start) begin
      filter_left <= entry_count;
    end else begin
      filter_left <= filter_left - 10'd1;
    end
  end

  // count kept beats from the first
  assign kept_load = rb_start | (rebuilt_valid & ~found & rebuilt_in_range);

  skb_icg u_gate_kept (
    .clk  (clk),
    .en   (kept_load),
    .se   (scan_en),
    .gclk (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    if (rb_start) begin
      rb_kept <= '0;
    end else begin
      rb_kept <= filter_left;
    end
  end

  // fill and shift the queue
  assign queue_pop = rb_pop & rb_valid;
  assign queue_slot = queue_pop ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (rb_start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, keep} - {2'd0, queue_pop};
    end
  end

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      queue_fill[index] = keep & (queue_slot == 3'(index));
    end
  end

  // one gate per slot; the last slot only fills
  skb_icg u_gate_queue0 (
    .clk  (clk),
    .en   (queue_fill[0] | queue_pop),
    .se   (scan_en),
    .gclk (queue_clk[0])
  );

  skb_icg u_gate_queue1 (
    .clk  (clk),
    .en   (queue_fill[1] | queue_pop),
    .se   (scan_en),
    .gclk (queue_clk[1])
  );

  skb_icg u_gate_queue2 (
    .clk  (clk),
    .en   (queue_fill[2] | queue_pop),
    .se   (scan_en),
    .gclk (queue_clk[2])
  );

  skb_icg u_gate_queue3 (
    .clk  (clk),
    .en   (queue_fill[3]),
    .se   (scan_en),
    .gclk (queue_clk[3])
  );

  for (genvar index = 0; index < QUEUE_DEPTH - 1; index++) begin : gen_queue_shift
    always_ff @(posedge queue_clk[index]) begin
      if (queue_fill[index]) begin
        queue_wide[index] <= rebuilt_wide;
        queue_side[index] <= rebuilt_side;
        queue_data[index] <= rebuilt_data;
      end else begin
        queue_wide[index] <= queue_wide[index+1];
        queue_side[index] <= queue_side[index+1];
        queue_data[index] <= queue_data[index+1];
      end
    end
  end

  always_ff @(posedge queue_clk[QUEUE_DEPTH-1]) begin
    queue_wide[QUEUE_DEPTH-1] <= rebuilt_wide;
    queue_side[QUEUE_DEPTH-1] <= rebuilt_side;
    queue_data[QUEUE_DEPTH-1] <= rebuilt_data;
  end

  assign rb_count_valid = count_valid;
  assign rb_valid = queue_count != 3'd0;
  assign rb_wide = queue_wide[0];
  assign rb_side = queue_side[0];
  assign rb_data = queue_data[0];
  assign rb_exhausted = count_valid & (filter_left == 10'd0) & ~rb_valid;

endmodule

`default_nettype wire
