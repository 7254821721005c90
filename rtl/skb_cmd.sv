// Command unit

`default_nettype none

module skb_cmd (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         host_cmd_valid,
  input  wire  [31:0] host_cmd_data,
  output logic        host_cmd_ready,
  input  wire         trigger,
  output logic [2:0]  req_stop,
  input  wire  [1:0]  count_gray0,
  input  wire  [1:0]  count_gray1,
  input  wire  [1:0]  count_gray2,
  input  wire  [2:0]  activity,
  input  wire  [2:0]  overflow,
  input  wire  [2:0]  drained,
  input  wire  [2:0]  stop_seen,
  input  wire  [47:0] stop_wide0,
  input  wire  [47:0] stop_wide1,
  input  wire  [47:0] stop_wide2,
  input  wire  [47:0] now,
  output logic        ts_preset,
  output logic [47:0] ts_preset_value,
  output logic [2:0]  ring_hold,
  output logic        dump_start,
  output logic [47:0] stop_point0,
  output logic [47:0] stop_point1,
  output logic [47:0] stop_point2,
  input  wire         dump_busy,
  output logic [7:0]  dump_number,
  output logic [2:0]  dead,
  output logic [2:0]  overflow_sync,
  output logic        resp_valid,
  output logic [7:0]  resp_addr,
  output logic [15:0] resp_tag,
  output logic [31:0] resp_data,
  input  wire         resp_ready,
  input  wire  [7:0]  fifo_depth,
  input  wire         scan_en
);

  localparam logic [3:0] OP_WRITE   = 4'h1;
  localparam logic [3:0] OP_READ    = 4'h2;
  localparam logic [3:0] OP_STOP    = 4'h3;
  localparam logic [3:0] OP_RESTART = 4'h4;
  localparam logic [3:0] OP_TRIGGER = 4'h5;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h01;
  localparam logic [7:0] ADDR_CONTROL   = 8'h02;
  localparam logic [7:0] ADDR_DEAD_TIME = 8'h03;
  localparam logic [7:0] ADDR_TS_LO     = 8'h04;
  localparam logic [7:0] ADDR_TS_HI     = 8'h05;
  localparam logic [7:0] ADDR_CLEAR     = 8'h06;
  localparam logic [7:0] ADDR_STOPS0    = 8'h08;
  localparam logic [7:0] ADDR_STOPS1    = 8'h09;
  localparam logic [7:0] ADDR_STOPS2    = 8'h0A;

  localparam logic [23:0] DEAD_TIME_RESET = 24'd4096;
  localparam logic [23:0] DEAD_TIME_MIN   = 24'd64;

  function automatic logic known(input logic [7:0] register_address);
    case (register_address)
      ADDR_ID, ADDR_STATUS, ADDR_CONTROL, ADDR_DEAD_TIME, ADDR_TS_LO, ADDR_TS_HI,
      ADDR_CLEAR, ADDR_STOPS0, ADDR_STOPS1, ADDR_STOPS2: known = 1'b1;
      default: known = 1'b0;
    endcase
  endfunction

  typedef enum logic [1:0] {
    CAPTURE,
    SETTLE,
    DUMP
  } sequence_t;

  // domain inputs
  logic [1:0]  count_sync [3];
  logic [2:0]  activity_sync;
  logic [2:0]  overflow_raw;
  logic [47:0] stop_wide [3];

  // stop state
  logic [1:0]  count_seen_q [3];
  logic [15:0] stops_q [3];
  logic [2:0]  running;

  // activity monitor
  logic [2:0]  activity_seen_q;
  logic [2:0]  toggle;
  logic [3:0]  toggle_count_q [3];
  logic [23:0] idle_cycles_q [3];
  logic [2:0]  toggled_q;
  logic [2:0]  dead_quiet_q [3];
  logic [47:0] last_toggle_q [3];
  logic [23:0] dead_limit;
  logic [2:0]  idle_expired;
  logic [2:0]  dead_q;
  logic [2:0]  settled;

  // requests
  logic [2:0]  request_q;
  logic [2:0]  request_change;
  logic        trigger_q;
  logic        pin_fire;
  logic        pin_fired_q;
  logic        snapshot_fire;

  // sequencer
  sequence_t   state_q;
  logic        capture;
  logic [2:0]  point_valid_q;
  logic [2:0]  point_dead_q;
  logic [2:0]  by_declaration;
  logic [2:0]  withdraw;
  logic [2:0]  take;
  logic [47:0] point_q [3];
  logic        dump_ready;
  logic        dump_start_q;
  logic [2:0]  hold_q;
  logic [7:0]  dump_number_q;

  // command words
  logic        ready_q;
  logic        accept;
  logic        data_next_q;
  logic [7:0]  write_address_q;
  logic        word_valid_q;
  logic        word_fresh_q;
  logic        word_is_data_q;
  logic [31:0] word_q;
  logic [3:0]  opcode;
  logic [2:0]  mask;
  logic [7:0]  address;
  logic        command;
  logic        stop_exec;
  logic        restart_exec;
  logic        trigger_merged;
  logic        trigger_exec;
  logic        read_exec;
  logic        plain_exec;
  logic        word_done;
  logic        conditional_done;
  logic        quiet;
  logic        base_ok;
  logic [3:0]  port_opcode;
  logic [2:0]  port_mask;
  logic        port_conditional;
  logic        port_ok;
  logic        ready_next;

  // registers
  logic        trigger_enable_q;
  logic [23:0] dead_time_q;
  logic [15:0] ts_high_q;
  logic [2:0]  overflow_seen_q;
  logic [2:0]  overflow_q;
  logic        cmd_error_q;
  logic        data_write;
  logic        clear_write;
  logic        error_set;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        resp_valid_q;
  logic [7:0]  resp_addr_q;
  logic [15:0] resp_tag_q;
  logic [31:0] resp_data_q;

  // gated clocks
  logic [2:0]  stops_clk;
  logic [2:0]  toggle_count_clk;
  logic [2:0]  idle_clk;
  logic [2:0]  last_toggle_clk;
  logic [2:0]  point_clk;
  logic        dump_number_clk;
  logic        word_clk;
  logic        write_address_clk;
  logic        dead_time_clk;
  logic        ts_high_clk;
  logic        response_clk;

  // synchronize domain state
  skb_sync #(.WIDTH(2)) u_count_sync0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray0),
    .q     (count_sync[0])
  );

  skb_sync #(.WIDTH(2)) u_count_sync1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray1),
    .q     (count_sync[1])
  );

  skb_sync #(.WIDTH(2)) u_count_sync2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray2),
    .q     (count_sync[2])
  );

  skb_sync #(.WIDTH(3)) u_activity_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (activity),
    .q     (activity_sync)
  );

  skb_sync #(.WIDTH(3)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow),
    .q     (overflow_raw)
  );

  assign stop_wide[0] = stop_wide0;
  assign stop_wide[1] = stop_wide1;
  assign stop_wide[2] = stop_wide2;

  // stop state and change counters
  // A Gray count can move two steps between samples only when a metastable
  // first stage resolved late, so both bits changing counts as two changes.
  always_comb begin
    for (int domain = 0; domain < 3; domain++) begin
      running[domain] = count_sync[domain][1] ^ count_sync[domain][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int domain = 0; domain < 3; domain++) begin
        count_seen_q[domain] <= 2'b00;
      end
    end else begin
      for (int domain = 0; domain < 3; domain++) begin
        count_seen_q[domain] <= count_sync[domain];
      end
    end
  end

  for (genvar domain = 0; domain < 3; domain++) begin : gen_stops
    skb_icg u_gate_stops (
      .clk  (clk),
      .en   ((count_sync[domain] != count_seen_q[domain]) | ~rst_n),
      .se   (scan_en),
      .gclk (stops_clk[domain])
    );

    always_ff @(posedge stops_clk[domain] or negedge rst_n) begin
      if (!rst_n) begin
        stops_q[domain] <= '0;
      end else if (count_sync[domain] == ~count_seen_q[domain]) begin
        stops_q[domain] <= stops_q[domain] + 16'd2;
      end else begin
        stops_q[domain] <= stops_q[domain] + 16'd1;
      end
    end
  end

  // activity monitor
  assign toggle = activity_sync ^ activity_seen_q;

  // apply the floor of 64 cycles
  assign dead_limit = (dead_time_q < DEAD_TIME_MIN) ? DEAD_TIME_MIN : dead_time_q;

  always_comb begin
    for (int domain = 0; domain < 3; domain++) begin
      idle_expired[domain] = idle_cycles_q[domain] >= dead_limit;
      settled[domain] = toggle_count_q[domain][3] | (dead_q[domain] & dead_quiet_q[domain][2]);
    end
  end

  // A domain counts as settled after reset, because any later request
  // change restarts its count of eight toggles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_seen_q <= '0;
      toggled_q <= '0;
      dead_q <= '0;
      for (int domain = 0; domain < 3; domain++) begin
        dead_quiet_q[domain] <= '0;
      end
    end else begin
      activity_seen_q <= activity_sync;
      toggled_q <= toggled_q | toggle;
      for (int domain = 0; domain < 3; domain++) begin
        if (request_change[domain] || toggle[domain]) begin
          dead_q[domain] <= 1'b0;
        end else if (!toggle_count_q[domain][3] && idle_expired[domain]) begin
          dead_q[domain] <= 1'b1;
        end

        // A toggle still in its synchronizer at the declaration withdraws it
        // within four cycles, so the declaration only counts after four quiet
        // cycles. A beat from such an edge may still be crossing in the FIFO.
        if (!dead_q[domain] || toggle[domain]) begin
          dead_quiet_q[domain] <= 3'd0;
        end else if (!dead_quiet_q[domain][2]) begin
          dead_quiet_q[domain] <= dead_quiet_q[domain] + 3'd1;
        end
      end
    end
  end

  for (genvar domain = 0; domain < 3; domain++) begin : gen_activity
    // count toggles up to eight
    skb_icg u_gate_toggle_count (
      .clk  (clk),
      .en   (request_change[domain] | (toggle[domain] & ~toggle_count_q[domain][3]) | ~rst_n),
      .se   (scan_en),
      .gclk (toggle_count_clk[domain])
    );

    always_ff @(posedge toggle_count_clk[domain] or negedge rst_n) begin
      if (!rst_n) begin
        toggle_count_q[domain] <= 4'd8;
      end else if (request_change[domain]) begin
        toggle_count_q[domain] <= 4'd0;
      end else begin
        toggle_count_q[domain] <= toggle_count_q[domain] + 4'd1;
      end
    end

    // count idle cycles, holding at all ones
    skb_icg u_gate_idle (
      .clk  (clk),
      .en   (toggle[domain] | (idle_cycles_q[domain] != '1) | ~rst_n),
      .se   (scan_en),
      .gclk (idle_clk[domain])
    );

    always_ff @(posedge idle_clk[domain] or negedge rst_n) begin
      if (!rst_n) begin
        idle_cycles_q[domain] <= '0;
      end else if (toggle[domain]) begin
        idle_cycles_q[domain] <= '0;
      end else begin
        idle_cycles_q[domain] <= idle_cycles_q[domain] + 24'd1;
      end
    end

    // record the time of each toggle
    skb_icg u_gate_last_toggle (
      .clk  (clk),
      .en   (toggle[domain]),
      .se   (scan_en),
      .gclk (last_toggle_clk[domain])
    );

    always_ff @(posedge last_toggle_clk[domain]) begin
      last_toggle_q[domain] <= now;
    end
  end

  // trigger pin
  assign capture = state_q == CAPTURE;
  assign pin_fire = trigger & ~trigger_q & trigger_enable_q & capture;
  assign snapshot_fire = pin_fire | trigger_exec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_q <= 1'b0;
      pin_fired_q <= 1'b0;
    end else begin
      trigger_q <= trigger;
      pin_fired_q <= pin_fire;
    end
  end

  // stop requests
  // A trigger restarts the count of eight even where the request already
  // says stop. STOP and RESTART restart it only where the request changes.
  always_comb begin
    for (int domain = 0; domain < 3; domain++) begin
      request_change[domain] = snapshot_fire
                             | (stop_exec & mask[domain] & ~request_q[domain])
                             | (restart_exec & mask[domain] & request_q[domain]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      for (int domain = 0; domain < 3; domain++) begin
        if (snapshot_fire) begin
          request_q[domain] <= 1'b1;
        end else if (stop_exec && mask[domain]) begin
          request_q[domain] <= 1'b1;
        end else if (restart_exec && mask[domain]) begin
          request_q[domain] <= 1'b0;
        end
      end
    end
  end

  assign req_stop = request_q;

  // snapshot sequencer
  // A domain settled by its dead declaration may have a returning edge that
  // the core can't see yet. Any toggle seen before the dump starts withdraws
  // its stop point, and neither a point nor the dump is taken in that cycle.
  always_comb begin
    for (int domain = 0; domain < 3; domain++) begin
      by_declaration[domain] = ~toggle_count_q[domain][3];
      withdraw[domain] = point_valid_q[domain] & point_dead_q[domain] & toggle[domain];
      take[domain] = ~point_valid_q[domain] & settled[domain] & drained[domain]
                   & ~(by_declaration[domain] & toggle[domain]);
    end
  end

  assign dump_ready = (&point_valid_q) & (&drained) & ~(|(point_dead_q & toggle));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CAPTURE;
      point_valid_q <= '0;
      point_dead_q <= '0;
      dump_start_q <= 1'b0;
      hold_q <= '0;
    end else begin
      dump_start_q <= 1'b0;
      case (state_q)
        CAPTURE: begin
          if (snapshot_fire) begin
            state_q <= SETTLE;
            point_valid_q <= '0;
          end
        end
        SETTLE: begin
          for (int domain = 0; domain < 3; domain++) begin
            if (withdraw[domain]) begin
              point_valid_q[domain] <= 1'b0;
            end else if (take[domain]) begin
              point_valid_q[domain] <= 1'b1;
              point_dead_q[domain] <= by_declaration[domain];
            end
          end
          if (dump_ready) begin
            state_q <= DUMP;
            dump_start_q <= 1'b1;
            hold_q <= '1;
          end
        end
        default: begin
          if (!dump_start_q && !dump_busy) begin
            state_q <= CAPTURE;
            hold_q <= '0;
          end
        end
      endcase
    end
  end

  // number the dumps
  skb_icg u_gate_dump_number (
    .clk  (clk),
    .en   (((state_q == SETTLE) & dump_ready) | ~rst_n),
    .se   (scan_en),
    .gclk (dump_number_clk)
  );

  always_ff @(posedge dump_number_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_number_q <= '0;
    end else begin
      dump_number_q <= dump_number_q + 8'd1;
    end
  end

  // take each stop point once settled and drained
  // A dead domain that is still running gets the time of its last toggle,
  // and it is taken at once so that beats from a returning clock stay out.
  // A domain whose ring has seen no stop since the core reset has not run, so
  // it has no stop point. It takes the largest time and never sets the minimum.
  for (genvar domain = 0; domain < 3; domain++) begin : gen_point
    skb_icg u_gate_point (
      .clk  (clk),
      .en   ((state_q == SETTLE) & take[domain]),
      .se   (scan_en),
      .gclk (point_clk[domain])
    );

    always_ff @(posedge point_clk[domain]) begin
      if (running[domain] && toggled_q[domain]) begin
        point_q[domain] <= last_toggle_q[domain];
      end else if (stop_seen[domain]) begin
        point_q[domain] <= stop_wide[domain];
      end else begin
        point_q[domain] <= '1;
      end
    end
  end

  assign dump_start = dump_start_q;
  assign ring_hold = hold_q;
  assign stop_point0 = point_q[0];
  assign stop_point1 = point_q[1];
  assign stop_point2 = point_q[2];
  assign dump_number = dump_number_q;
  assign dead = dead_q;

  // decode the held word
  assign opcode = word_q[31:28];
  assign mask = word_q[26:24];
  assign address = word_q[23:16];
  assign command = word_valid_q & ~word_is_data_q;

  // execute or keep waiting
  // A trigger sampled at the edge that accepted a TRIGGER word has already
  // started the snapshot that the word asks for, so the word is dropped.
  assign stop_exec = command & (opcode == OP_STOP) & capture & ~pin_fire
                   & (&(settled | ~mask));
  assign restart_exec = command & (opcode == OP_RESTART) & capture & ~pin_fire
                      & (&(settled | ~mask));
  assign trigger_merged = command & (opcode == OP_TRIGGER) & word_fresh_q & pin_fired_q;
  assign trigger_exec = command & (opcode == OP_TRIGGER) & ~trigger_merged & capture;
  assign read_exec = command & (opcode == OP_READ) & ~resp_valid_q & (state_q != DUMP);
  assign plain_exec = word_valid_q
                    & (word_is_data_q
                    | ((opcode != OP_STOP) & (opcode != OP_RESTART)
                    & (opcode != OP_TRIGGER) & (opcode != OP_READ)));
  assign word_done = stop_exec | restart_exec | trigger_merged | trigger_exec | read_exec
                   | plain_exec;
  assign conditional_done = stop_exec | restart_exec | trigger_exec | read_exec;

  // command ready
  // The ready flop cannot see the word on the port in time, so it is set
  // only where every command could run at its execute edge, or where the
  // word still offered from the cycle before can. A word that finds its
  // condition gone (a trigger in between) waits in word_q.
  assign base_ok = capture & (&settled) & ~resp_valid_q;
  assign quiet = ~conditional_done & ~pin_fire;
  assign accept = host_cmd_valid & ready_q;
  assign port_opcode = host_cmd_data[31:28];
  assign port_mask = host_cmd_data[26:24];
  assign port_conditional = (port_opcode == OP_READ) | (port_opcode == OP_STOP)
                          | (port_opcode == OP_RESTART) | (port_opcode == OP_TRIGGER);

  always_comb begin
    case (port_opcode)
      OP_STOP: port_ok = capture & (&(settled | ~port_mask));
      OP_RESTART: port_ok = capture & (&(settled | ~port_mask));
      OP_TRIGGER: port_ok = capture;
      OP_READ: port_ok = ~resp_valid_q & (state_q != DUMP);
      default: port_ok = 1'b1;
    endcase
  end

  always_comb begin
    if (accept) begin
      if (data_next_q) begin
        ready_next = base_ok & quiet;
      end else if (port_opcode == OP_WRITE) begin
        ready_next = 1'b1;
      end else if (port_conditional) begin
        ready_next = 1'b0;
      end else begin
        ready_next = base_ok & quiet;
      end
    end else if (word_valid_q && !word_done) begin
      ready_next = 1'b0;
    end else if (data_next_q) begin
      ready_next = 1'b1;
    end else begin
      ready_next = quiet & (base_ok | (host_cmd_valid & port_ok));
    end
  end

  assign host_cmd_ready = ready_q;

  // take words from the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      data_next_q <= 1'b0;
      word_valid_q <= 1'b0;
      word_fresh_q <= 1'b0;
      word_is_data_q <= 1'b0;
      ts_preset <= 1'b0;
    end else begin
      ready_q <= ready_next;
      word_valid_q <= accept | (word_valid_q & ~word_done);
      word_fresh_q <= accept;
      ts_preset <= accept & data_next_q & (write_address_q == ADDR_TS_LO);
      if (accept) begin
        word_is_data_q <= data_next_q;
        data_next_q <= ~data_next_q & (port_opcode == OP_WRITE);
      end
    end
  end

  skb_icg u_gate_word (
    .clk  (clk),
    .en   (accept),
    .se   (scan_en),
    .gclk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= host_cmd_data;
  end

  skb_icg u_gate_write_address (
    .clk  (clk),
    .en   (accept & ~data_next_q),
    .se   (scan_en),
    .gclk (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address_q <= host_cmd_data[23:16];
  end

  assign ts_preset_value = {ts_high_q, word_q};

  // register writes
  assign data_write = word_valid_q & word_is_data_q;
  assign clear_write = data_write & (write_address_q == ADDR_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_enable_q <= 1'b1;
    end else if (data_write && write_address_q == ADDR_CONTROL) begin
      trigger_enable_q <= word_q[0];
    end
  end

  skb_icg u_gate_dead_time (
    .clk  (clk),
    .en   ((data_write & (write_address_q == ADDR_DEAD_TIME)) | ~rst_n),
    .se   (scan_en),
    .gclk (dead_time_clk)
  );

  always_ff @(posedge dead_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_time_q <= DEAD_TIME_RESET;
    end else begin
      dead_time_q <= word_q[23:0];
    end
  end

  skb_icg u_gate_ts_high (
    .clk  (clk),
    .en   ((data_write & (write_address_q == ADDR_TS_HI)) | ~rst_n),
    .se   (scan_en),
    .gclk (ts_high_clk)
  );

  always_ff @(posedge ts_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_high_q <= '0;
    end else begin
      ts_high_q <= word_q[15:0];
    end
  end

  // sticky status bits
  assign error_set = (command & (opcode > OP_TRIGGER))
                   | (read_exec & ~known(address))
                   | (data_write & ~known(write_address_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen_q <= '0;
      overflow_q <= '0;
      cmd_error_q <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_raw;
      for (int domain = 0; domain < 3; domain++) begin
        if (overflow_raw[domain] != overflow_seen_q[domain]) begin
          overflow_q[domain] <= 1'b1;
        end else if (clear_write && word_q[8 + domain]) begin
          overflow_q[domain] <= 1'b0;
        end
      end
      if (error_set) begin
        cmd_error_q <= 1'b1;
      end else if (clear_write && word_q[17]) begin
        cmd_error_q <= 1'b0;
      end
    end
  end

  assign overflow_sync = overflow_q;

  // register reads
  assign status = {14'd0, cmd_error_q, ~capture, 1'b0, settled, 1'b0, overflow_q,
                   1'b0, dead_q, 1'b0, running};

  always_comb begin
    case (address)
      ADDR_ID: read_value = {16'h534B, 8'h01, fifo_depth};
      ADDR_STATUS: read_value = status;
      ADDR_CONTROL: read_value = {31'd0, trigger_enable_q};
      ADDR_DEAD_TIME: read_value = {8'd0, dead_time_q};
      ADDR_TS_LO: read_value = now[31:0];
      ADDR_TS_HI: read_value = {16'd0, now[47:32]};
      ADDR_STOPS0: read_value = {16'd0, stops_q[0]};
      ADDR_STOPS1: read_value = {16'd0, stops_q[1]};
      ADDR_STOPS2: read_value = {16'd0, stops_q[2]};
      default: read_value = '0;
    endcase
  end

  // read response
  // The framer raises resp_ready in the cycle that the response beat leaves
  // on the host stream, so resp_valid covers the whole wait for the host.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid_q <= 1'b0;
    end else if (read_exec) begin
      resp_valid_q <= 1'b1;
    end else if (resp_ready) begin
      resp_valid_q <= 1'b0;
    end
  end

  skb_icg u_gate_response (
    .clk  (clk),
    .en   (read_exec),
    .se   (scan_en),
    .gclk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_addr_q <= address;
    resp_tag_q <= word_q[15:0];
    resp_data_q <= read_value;
  end

  assign resp_valid = resp_valid_q;
  assign resp_addr = resp_addr_q;
  assign resp_tag = resp_tag_q;
  assign resp_data = resp_data_q;

endmodule

`default_nettype wire
