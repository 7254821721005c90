// Stop point alignment and merge

`default_nettype none

module skb_aligner (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire  [47:0] stop_point0,
  input  wire  [47:0] stop_point1,
  input  wire  [47:0] stop_point2,
  output logic [2:0]  rb_start,
  output logic [47:0] csp,
  input  wire  [2:0]  rb_count_valid,
  input  wire  [9:0]  rb_kept0,
  input  wire  [9:0]  rb_kept1,
  input  wire  [9:0]  rb_kept2,
  input  wire  [2:0]  rb_valid,
  input  wire  [47:0] rb_wide0,
  input  wire  [47:0] rb_wide1,
  input  wire  [47:0] rb_wide2,
  input  wire  [7:0]  rb_side0,
  input  wire  [7:0]  rb_side1,
  input  wire  [7:0]  rb_side2,
  input  wire  [63:0] rb_data0,
  input  wire  [63:0] rb_data1,
  input  wire  [63:0] rb_data2,
  output logic [2:0]  rb_pop,
  input  wire  [2:0]  rb_exhausted,
  output logic        hdr_valid,
  output logic [9:0]  hdr_count0,
  output logic [9:0]  hdr_count1,
  output logic [9:0]  hdr_count2,
  input  wire         hdr_ready,
  output logic        ent_valid,
  output logic [1:0]  ent_domain,
  output logic [47:0] ent_wide,
  output logic [7:0]  ent_side,
  output logic [63:0] ent_data,
  input  wire         ent_ready,
  output logic        done_valid,
  output logic [10:0] done_total,
  input  wire         done_ready,
  output logic        busy,
  input  wire         scan_en
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST_MIN,
    SECOND_MIN,
    COUNT,
    MERGE
  } state_t;

  state_t      state_q;
  logic [47:0] min_q;
  logic [47:0] csp_q;
  logic [2:0]  rb_start_q;

  // ring counts
  logic [9:0]  rb_kept [3];
  logic [2:0]  count_known_q;
  logic [9:0]  kept_q [3];
  logic [9:0]  remaining_q [3];

  // merge
  logic [2:0]  finished;
  logic [2:0]  candidate;
  logic        heads_ready;
  logic        wide0_ge_wide1;
  logic        wide0_ge_wide2;
  logic        wide1_ge_wide2;
  logic [2:0]  pick;
  logic        compare;
  logic        compared_q;
  logic [2:0]  pick_q;
  logic        slot_free;
  logic        take;
  logic        ent_valid_q;
  logic [1:0]  ent_domain_q;
  logic [47:0] ent_wide_q;
  logic [7:0]  ent_side_q;
  logic [63:0] ent_data_q;
  logic [10:0] sent_q;
  logic        sent_clear;

  // gated clocks
  logic        minimum_clk;
  logic        csp_clk;
  logic [2:0]  kept_load;
  logic [2:0]  kept_clk;
  logic [2:0]  remaining_clk;
  logic        sent_clk;
  logic        entry_clk;

  // header and trailer
  logic        hdr_valid_q;
  logic        hdr_sent_q;
  logic        done_valid_q;

  assign rb_kept[0] = rb_kept0;
  assign rb_kept[1] = rb_kept1;
  assign rb_kept[2] = rb_kept2;

  // common stop point over two cycles
  skb_icg u_gate_minimum (
    .clk  (clk),
    .en   (state_q == FIRST_MIN),
    .se   (scan_en),
    .gclk (minimum_clk)
  );

  skb_icg u_gate_csp (
    .clk  (clk),
    .en   (state_q == SECOND_MIN),
    .se   (scan_en),
    .gclk (csp_clk)
  );

  always_ff @(posedge minimum_clk) begin
    min_q <= (stop_point1 < stop_point0) ? stop_point1 : stop_point0;
  end

  always_ff @(posedge csp_clk) begin
    csp_q <= (stop_point2 < min_q) ? stop_point2 : min_q;
  end

  // A ring keeps the count of the last dump valid until it sees rb_start,
  // so counts are sampled only after the start pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      rb_start_q <= '0;
      count_known_q <= '0;
    end else begin
      rb_start_q <= '0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= FIRST_MIN;
          end
        end
        FIRST_MIN: begin
          state_q <= SECOND_MIN;
        end
        SECOND_MIN: begin
          state_q <= COUNT;
          rb_start_q <= '1;
          count_known_q <= '0;
        end
        COUNT: begin
          if (rb_start_q == '0) begin
            count_known_q <= count_known_q | rb_count_valid;
          end
          if (&count_known_q) begin
            state_q <= MERGE;
          end
        end
        default: begin
          if (done_valid_q && done_ready) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // latch each ring's kept count
  always_comb begin
    for (int ring = 0; ring < 3; ring++) begin
      kept_load[ring] = (state_q == COUNT) & (rb_start_q == '0) & ~count_known_q[ring]
                      & rb_count_valid[ring];
    end
  end

  for (genvar ring = 0; ring < 3; ring++) begin : gen_ring_count
    skb_icg u_gate_kept (
      .clk  (clk),
      .en   (kept_load[ring]),
      .se   (scan_en),
      .gclk (kept_clk[ring])
    );

    always_ff @(posedge kept_clk[ring]) begin
      kept_q[ring] <= rb_kept[ring];
    end

    // entries still to take from the ring
    skb_icg u_gate_remaining (
      .clk  (clk),
      .en   (kept_load[ring] | (take & pick_q[ring]) | ~rst_n),
      .se   (scan_en),
      .gclk (remaining_clk[ring])
    );

    always_ff @(posedge remaining_clk[ring] or negedge rst_n) begin
      if (!rst_n) begin
        remaining_q[ring] <= '0;
      end else if (kept_load[ring]) begin
        remaining_q[ring] <= rb_kept[ring];
      end else begin
        remaining_q[ring] <= remaining_q[ring] - 10'd1;
      end
    end
  end

  // A ring is finished when every kept entry was taken. Its own exhausted
  // flag is believed only while it shows no head.
  always_comb begin
    for (int ring = 0; ring < 3; ring++) begin
      finished[ring] = (remaining_q[ring] == 10'd0) | (rb_exhausted[ring] & ~rb_valid[ring]);
    end
  end

  assign candidate = ~finished;
  assign heads_ready = &(finished | rb_valid);

  // pick the newest head, ties to the lower domain
  assign wide0_ge_wide1 = rb_wide0 >= rb_wide1;
  assign wide0_ge_wide2 = rb_wide0 >= rb_wide2;
  assign wide1_ge_wide2 = rb_wide1 >= rb_wide2;

  assign pick[0] = candidate[0] & (~candidate[1] | wide0_ge_wide1)
                 & (~candidate[2] | wide0_ge_wide2);
  assign pick[1] = candidate[1] & (~candidate[0] | ~wide0_ge_wide1)
                 & (~candidate[2] | wide1_ge_wide2);
  assign pick[2] = candidate[2] & ~pick[0] & ~pick[1];

  // The choice takes two cycles, so that neither half has a 48-bit compare
  // behind the long wires from the rings. The first cycle compares the
  // heads and registers the pick. The second pops that ring and takes its
  // head, which stays put until the pop edge, and the popped ring shows its
  // next head in the cycle after.
  assign compare = (state_q == MERGE) & ~compared_q & heads_ready & (|candidate);
  assign slot_free = ~ent_valid_q | ent_ready;
  assign take = compared_q & slot_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared_q <= 1'b0;
      pick_q <= '0;
      ent_valid_q <= 1'b0;
    end else begin
      if (compare) begin
        compared_q <= 1'b1;
        pick_q <= pick;
      end else if (take) begin
        compared_q <= 1'b0;
      end
      if (take) begin
        ent_valid_q <= 1'b1;
      end else if (ent_ready) begin
        ent_valid_q <= 1'b0;
      end
    end
  end

  // count the entries sent
  assign sent_clear = state_q == SECOND_MIN;

  skb_icg u_gate_sent (
    .clk  (clk),
    .en   (sent_clear | take | ~rst_n),
    .se   (scan_en),
    .gclk (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= '0;
    end else if (sent_clear) begin
      sent_q <= '0;
    end else begin
      sent_q <= sent_q + 11'd1;
    end
  end

  // take the picked head
  skb_icg u_gate_entry (
    .clk  (clk),
    .en   (take),
    .se   (scan_en),
    .gclk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    ent_domain_q <= {pick_q[2], pick_q[1]};
    if (pick_q[0]) begin
      ent_wide_q <= rb_wide0;
      ent_side_q <= rb_side0;
      ent_data_q <= rb_data0;
    end else if (pick_q[1]) begin
      ent_wide_q <= rb_wide1;
      ent_side_q <= rb_side1;
      ent_data_q <= rb_data1;
    end else begin
      ent_wide_q <= rb_wide2;
      ent_side_q <= rb_side2;
      ent_data_q <= rb_data2;
    end
  end

  // The header waits for the first entry, so the framer can send the whole
  // dump at one beat per cycle once it has started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid_q <= 1'b0;
      hdr_sent_q <= 1'b0;
      done_valid_q <= 1'b0;
    end else begin
      if (state_q == SECOND_MIN) begin
        hdr_sent_q <= 1'b0;
      end else if (hdr_valid_q && hdr_ready) begin
        hdr_sent_q <= 1'b1;
      end
      if (hdr_valid_q && hdr_ready) begin
        hdr_valid_q <= 1'b0;
      end else if (state_q == MERGE && !hdr_sent_q && (ent_valid_q || (&finished))) begin
        hdr_valid_q <= 1'b1;
      end
      if (done_valid_q && done_ready) begin
        done_valid_q <= 1'b0;
      end else if (state_q == MERGE && hdr_sent_q && !compared_q && (&finished) && slot_free) begin
        done_valid_q <= 1'b1;
      end
    end
  end

  assign rb_start = rb_start_q;
  assign csp = csp_q;
  assign rb_pop = pick_q & {3{take}};
  assign hdr_valid = hdr_valid_q;
  assign hdr_count0 = kept_q[0];
  assign hdr_count1 = kept_q[1];
  assign hdr_count2 = kept_q[2];
  assign ent_valid = ent_valid_q;
  assign ent_domain = ent_domain_q;
  assign ent_wide = ent_wide_q;
  assign ent_side = ent_side_q;
  assign ent_data = ent_data_q;
  assign done_valid = done_valid_q;
  assign done_total = sent_q;
  assign busy = state_q != IDLE;

endmodule

`default_nettype wire
