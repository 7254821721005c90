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
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en
  /* verilator lint_on UNUSEDSIGNAL */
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

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      drain_last <= fifo_rdata[97];
      drain_beat <= fifo_rdata[96];
      drain_gray <= fifo_rdata[95:72];
      drain_side <= fifo_rdata[71:64];
      drain_data <= fifo_rdata[63:0];
    end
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

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      store_last <= drain_last;
      store_beat <= drain_beat;
      store_wide <= drain_wide;
      store_side <= drain_side;
      store_data <= drain_data;
    end
  end

  assign store_write = store_valid & store_beat;
  assign drained = fifo_empty & ~drain_valid & ~store_valid;

  // advance pointer and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr <= '0;
      entry_count <= '0;
    end else if (store_write) begin
      wptr <= wptr + 9'd1;
      if (!entry_count[9]) begin
        entry_count <= entry_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      newest_wide <= store_wide;
    end
  end

  // keep the latest stop point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_wide <= '0;
      stop_seen <= 1'b0;
    end else if (store_valid && store_last) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_valid <= '0;
    end else if (store_write) begin
      if (gap_long) begin
        gap_valid <= {gap_kept[GAPS-2:0], 1'b1};
      end else begin
        gap_valid <= gap_kept;
      end
    end
  end

  // record newest gap first
  always_ff @(posedge clk) begin
    if (store_write && gap_long) begin
      gap_address[0] <= wptr;
      gap_wide[0] <= newest_wide;
      for (int index = 1; index < GAPS; index++) begin
        gap_address[index] <= gap_address[index-1];
        gap_wide[index] <= gap_wide[index-1];
      end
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
  always_ff @(posedge clk) begin
    if (rb_start) begin
      walk_csp <= rb_csp;
    end
  end

  // A read is issued only while the queue has room for it and for every
  // read still in flight, because the SRAM data register cannot stall.
  assign reserved = {1'b0, queue_count} + {3'd0, read_request} + {3'd0, macro_valid}
                  + {3'd0, dout_valid} + {3'd0, rebuilt_valid};
  assign issue = (issue_left != 10'd0) & (reserved < 4'(QUEUE_DEPTH)) & ~rb_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_left <= '0;
      issue_first <= 1'b0;
      read_request <= 1'b0;
    end else begin
      read_request <= issue;
      if (rb_start) begin
        issue_left <= entry_count;
        issue_first <= 1'b1;
      end else begin
        if (issue) begin
          issue_left <= issue_left - 10'd1;
        end
        if (read_request) begin
          issue_first <= 1'b0;
        end
      end
    end
  end

  // step back one address per read
  always_ff @(posedge clk) begin
    if (rb_start) begin
      read_address <= wptr - 9'd1;
    end else if (read_request) begin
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
  always_comb begin
    if (dout_first) begin
      dout_wide = newest_wide;
    end else if (rebuilt_gap_hit) begin
      dout_wide = rebuilt_gap_wide;
    end else if (dout_wraps) begin
      dout_wide = {rebuilt_high_less, dout_timestamp};
    end else begin
      dout_wide = {rebuilt_wide[47:24], dout_timestamp};
    end
  end

  always_ff @(posedge clk) begin
    if (dout_valid) begin
      rebuilt_wide <= dout_wide;
      rebuilt_side <= slice2_dout[31:24];
      rebuilt_data <= {slice1_dout, slice0_dout};
      rebuilt_gap_hit <= dout_gap_hit;
      rebuilt_gap_wide <= dout_gap_wide;
    end
  end

  // skip beats after the stop point
  assign rebuilt_in_range = rebuilt_wide <= walk_csp;
  assign keep = rebuilt_valid & (found | rebuilt_in_range);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      count_valid <= 1'b0;
      filter_left <= '0;
    end else if (rb_start) begin
      found <= 1'b0;
      count_valid <= (entry_count == 10'd0);
      filter_left <= entry_count;
    end else if (rebuilt_valid) begin
      filter_left <= filter_left - 10'd1;
      if (rebuilt_in_range) begin
        found <= 1'b1;
      end
      if (rebuilt_in_range || filter_left == 10'd1) begin
        count_valid <= 1'b1;
      end
    end
  end

  // count kept beats from the first
  always_ff @(posedge clk) begin
    if (rb_start) begin
      rb_kept <= '0;
    end else if (rebuilt_valid && !found && rebuilt_in_range) begin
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

  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
      if (keep && queue_slot == 3'(index)) begin
        queue_wide[index] <= rebuilt_wide;
        queue_side[index] <= rebuilt_side;
        queue_data[index] <= rebuilt_data;
      end else if (queue_pop) begin
        queue_wide[index] <= queue_wide[index+1];
        queue_side[index] <= queue_side[index+1];
        queue_data[index] <= queue_data[index+1];
      end
    end
    if (keep && queue_slot == 3'(QUEUE_DEPTH - 1)) begin
      queue_wide[QUEUE_DEPTH-1] <= rebuilt_wide;
      queue_side[QUEUE_DEPTH-1] <= rebuilt_side;
      queue_data[QUEUE_DEPTH-1] <= rebuilt_data;
    end
  end

  assign rb_count_valid = count_valid;
  assign rb_valid = queue_count != 3'd0;
  assign rb_wide = queue_wide[0];
  assign rb_side = queue_side[0];
  assign rb_data = queue_data[0];
  assign rb_exhausted = count_valid & (filter_left == 10'd0) & ~rb_valid;

endmodule

`default_nettype wire
