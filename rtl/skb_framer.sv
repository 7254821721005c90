// Host data framer

`default_nettype none

module skb_framer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hdr_valid,
  input  wire  [9:0]  hdr_count0,
  input  wire  [9:0]  hdr_count1,
  input  wire  [9:0]  hdr_count2,
  output logic        hdr_ready,
  input  wire         ent_valid,
  input  wire  [1:0]  ent_domain,
  input  wire  [47:0] ent_wide,
  input  wire  [7:0]  ent_side,
  input  wire  [63:0] ent_data,
  output logic        ent_ready,
  input  wire         done_valid,
  input  wire  [10:0] done_total,
  output logic        done_ready,
  input  wire  [7:0]  dump_number,
  input  wire  [2:0]  dead,
  input  wire  [2:0]  overflow,
  input  wire  [47:0] csp,
  input  wire         resp_valid,
  input  wire  [7:0]  resp_addr,
  input  wire  [15:0] resp_tag,
  input  wire  [31:0] resp_data,
  output logic        resp_ready,
  output logic        host_out_valid,
  output logic [63:0] host_out_data,
  input  wire         host_out_ready,
  output logic        dump_active,
  input  wire         scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    SECOND_HEADER,
    BODY,
    TRAILER
  } state_t;

  state_t      state_q;

  // output register
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_response_q;
  logic        out_load;
  logic        response_waiting;
  logic        response_start;

  // entry being sent
  logic        entry_valid_q;
  logic        entry_first_sent_q;
  logic [1:0]  entry_domain_q;
  logic [47:0] entry_wide_q;
  logic [7:0]  entry_side_q;
  logic [63:0] entry_data_q;
  logic        entry_take;

  // next beat
  logic        beat_load;
  logic        beat_response;
  logic [63:0] beat;

  // gated clocks
  logic        output_clk;
  logic        entry_clk;

  // A beat moves on whenever the output register is empty or being taken.
  assign out_load = ~out_valid_q | host_out_ready;

  // resp_ready marks the cycle in which the response beat leaves, so the
  // command unit keeps its copy, and holds back further READs, until then.
  assign response_waiting = out_valid_q & out_response_q;
  assign response_start = (state_q == IDLE) & resp_valid & ~response_waiting;
  assign resp_ready = response_waiting & host_out_ready;

  // handshakes with the aligner
  assign hdr_ready = (state_q == IDLE) & out_load & ~response_start;
  assign ent_ready = (state_q == BODY) & ~entry_valid_q;
  assign entry_take = ent_valid & ent_ready;
  assign done_ready = (state_q == BODY) & ~entry_valid_q & ~ent_valid & out_load;

  // choose the next beat
  // The first beat of an entry goes straight from the aligner's register,
  // which keeps one beat per cycle without a second entry buffer.
  always_comb begin
    beat_load = 1'b0;
    beat_response = 1'b0;
    beat = '0;
    case (state_q)
      IDLE: begin
        if (response_start) begin
          beat_load = 1'b1;
          beat_response = 1'b1;
          beat = {8'hA0, resp_addr, resp_tag, resp_data};
        end else if (hdr_valid) begin
          beat_load = 1'b1;
          beat = {8'hD0, dump_number, dead, overflow, 12'd0, hdr_count2, hdr_count1, hdr_count0};
        end
      end
      SECOND_HEADER: begin
        beat_load = 1'b1;
        beat = {8'hD1, 8'd0, csp};
      end
      BODY: begin
        if (entry_valid_q && !entry_first_sent_q) begin
          beat_load = 1'b1;
          beat = {4'hE, 2'd0, entry_domain_q, entry_side_q, entry_wide_q};
        end else if (entry_valid_q) begin
          beat_load = 1'b1;
          beat = entry_data_q;
        end else if (ent_valid) begin
          beat_load = 1'b1;
          beat = {4'hE, 2'd0, ent_domain, ent_side, ent_wide};
        end else if (done_valid) begin
          beat_load = 1'b1;
          beat = {8'hDF, dump_number, 37'd0, done_total};
        end
      end
      default: begin
        beat_load = 1'b0;
      end
    endcase
  end

  // load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_response_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= beat_load;
      out_response_q <= beat_response;
    end
  end

  skb_icg u_gate_output (
    .clk  (clk),
    .en   (out_load & beat_load),
    .se   (scan_en),
    .gclk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data_q <= beat;
  end

  // packet sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (hdr_valid && hdr_ready) begin
            state_q <= SECOND_HEADER;
          end
        end
        SECOND_HEADER: begin
          if (out_load) begin
            state_q <= BODY;
          end
        end
        BODY: begin
          if (done_valid && done_ready) begin
            state_q <= TRAILER;
          end
        end
        default: begin
          if (host_out_ready) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // hold the entry for its two beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      entry_first_sent_q <= 1'b0;
    end else if (entry_take) begin
      entry_valid_q <= 1'b1;
      entry_first_sent_q <= out_load;
    end else if (entry_valid_q && out_load) begin
      if (entry_first_sent_q) begin
        entry_valid_q <= 1'b0;
      end else begin
        entry_first_sent_q <= 1'b1;
      end
    end
  end

  skb_icg u_gate_entry (
    .clk  (clk),
    .en   (entry_take),
    .se   (scan_en),
    .gclk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_domain_q <= ent_domain;
    entry_wide_q <= ent_wide;
    entry_side_q <= ent_side;
    entry_data_q <= ent_data;
  end

  assign host_out_valid = out_valid_q;
  assign host_out_data = out_data_q;
  assign dump_active = state_q != IDLE;

endmodule

`default_nettype wire
