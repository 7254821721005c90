// Four-state reset test

`timescale 1ns/1ps
`default_nettype none

module xprop_tb;

`ifndef XPROP_CORE_PERIOD
`define XPROP_CORE_PERIOD 12.0
`endif

  localparam real CORE_PERIOD = `XPROP_CORE_PERIOD;
  localparam real DCLK0_PERIOD = 20.0;
  localparam real DCLK1_PERIOD = 21.0;
  localparam real DCLK2_PERIOD = 23.0;
  localparam real SCAN_PERIOD = 40.0;

  localparam int RESET_CYCLES = 4;
  localparam int BEATS_PER_LINK = 60;
  localparam int TRIGGER_CYCLE = 1200;

  // clocks and resets
  logic core_clk = 1'b0;
  logic dclk0 = 1'b0;
  logic dclk1 = 1'b0;
  logic dclk2 = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic drstn_0 = 1'bx;
  logic drstn_1 = 1'bx;
  logic drstn_2 = 1'bx;

  // links
  logic        link0_valid;
  logic        link0_ready;
  logic [63:0] link0_data;
  logic [7:0]  link0_side;
  logic        link1_valid;
  logic        link1_ready;
  logic [63:0] link1_data;
  logic [7:0]  link1_side;
  logic        link2_valid;
  logic        link2_ready;
  logic [63:0] link2_data;
  logic [7:0]  link2_side;

  // host and neighbour
  logic         host_cmd_valid;
  logic [31:0]  host_cmd_data;
  logic         host_out_ready;
  logic         trigger;
  logic         pass_in_valid;
  logic [255:0] pass_in_data;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;

  wire          gclk0;
  wire          gclk1;
  wire          gclk2;
  wire          host_cmd_ready;
  wire          host_out_valid;
  wire [63:0]   host_out_data;
  wire          pass_out_valid;
  wire [255:0]  pass_out_data;
  wire [15:0]   scan_out;

  kowloon_skb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dclk0          (dclk0),
    .dclk1          (dclk1),
    .dclk2          (dclk2),
    .drstn_0        (drstn_0),
    .drstn_1        (drstn_1),
    .drstn_2        (drstn_2),
    .gclk0          (gclk0),
    .gclk1          (gclk1),
    .gclk2          (gclk2),
    .link0_valid    (link0_valid),
    .link0_ready    (link0_ready),
    .link0_data     (link0_data),
    .link0_side     (link0_side),
    .link1_valid    (link1_valid),
    .link1_ready    (link1_ready),
    .link1_data     (link1_data),
    .link1_side     (link1_side),
    .link2_valid    (link2_valid),
    .link2_ready    (link2_ready),
    .link2_data     (link2_data),
    .link2_side     (link2_side),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_data  (host_cmd_data),
    .host_cmd_ready (host_cmd_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .trigger        (trigger),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Start the design clocks on phases away from core_clk so that no two edges coincide.
  initial begin
    #3.1;
    forever #(DCLK0_PERIOD / 2) dclk0 = ~dclk0;
  end

  initial begin
    #7.7;
    forever #(DCLK1_PERIOD / 2) dclk1 = ~dclk1;
  end

  initial begin
    #9.3;
    forever #(DCLK2_PERIOD / 2) dclk2 = ~dclk2;
  end

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  int window_cycles = 4000;
  int errors = 0;
  int checked_cycles = 0;
  int gclk_samples = 0;
  int responses = 0;
  int dump_beats = 0;
  bit trailer_seen = 1'b0;
  bit checking = 1'b0;

  task automatic report_unknown(input string signal_name, input logic [63:0] value);
    errors++;
    if (errors <= 20)
      $display("%t unknown %s = %h", $realtime, signal_name, value);
  endtask

  // Sample outputs 1 ns ahead of each rising core_clk edge, since the bench drives its inputs on the falling one.
  event sample_point;

  always @(negedge core_clk) begin
    #(CORE_PERIOD / 2 - 1);
    -> sample_point;
  end

  // control outputs, once a cycle
  always @(sample_point) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(host_cmd_ready)) report_unknown("host_cmd_ready", 64'(host_cmd_ready));
      if ($isunknown(host_out_valid)) report_unknown("host_out_valid", 64'(host_out_valid));
      if ($isunknown(pass_out_valid)) report_unknown("pass_out_valid", 64'(pass_out_valid));
      if (host_out_valid === 1'b1 && $isunknown(host_out_data))
        report_unknown("host_out_data", host_out_data);
    end
  end

  // Sample each forwarded clock just after both edges of its dclk, where a latch left unknown would show.
  task automatic check_gclk(input int domain, input logic value);
    if (checking) begin
      gclk_samples++;
      if ($isunknown(value)) report_unknown($sformatf("gclk%0d", domain), 64'(value));
    end
  endtask

  always @(dclk0) #1 check_gclk(0, gclk0);
  always @(dclk1) #1 check_gclk(1, gclk1);
  always @(dclk2) #1 check_gclk(2, gclk2);

  // host data stream
  int packet_beats_left = 0;
  int dump_entries = 0;

  always @(sample_point) begin
    if (checking && host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
      if (packet_beats_left > 0) begin
        packet_beats_left--;
        dump_beats++;
        if (packet_beats_left == 0) begin
          if (host_out_data[63:56] == 8'hDF) begin
            trailer_seen = 1'b1;
            $display("%t dump trailer, %0d entries", $realtime, host_out_data[10:0]);
          end else begin
            errors++;
            $display("%t dump ends with %h, not a trailer", $realtime, host_out_data);
          end
        end
      end else begin
        case (host_out_data[63:56])
          8'hA0: begin
            responses++;
            $display("%t read response %h", $realtime, host_out_data);
          end
          8'hD0: begin
            dump_entries = host_out_data[29:20] + host_out_data[19:10] + host_out_data[9:0];
            packet_beats_left = 2 * dump_entries + 2;
            dump_beats++;
            $display("%t dump header, %0d entries", $realtime, dump_entries);
          end
          default: begin
            errors++;
            $display("%t beat %h outside a packet", $realtime, host_out_data);
          end
        endcase
      end
    end
  end

  // accepted beats
  int accepted[3] = '{0, 0, 0};

  always @(posedge gclk0) if (link0_valid === 1'b1 && link0_ready === 1'b1) accepted[0]++;
  always @(posedge gclk1) if (link1_valid === 1'b1 && link1_ready === 1'b1) accepted[1]++;
  always @(posedge gclk2) if (link2_valid === 1'b1 && link2_ready === 1'b1) accepted[2]++;

  // Each link drives its beat only while valid is 1, and X otherwise, so that unqualified data is caught.
  task automatic run_link(input int domain, input int beats);
    while (accepted[domain] < beats) begin
      logic valid;
      logic ready;
      logic [63:0] data;
      logic [7:0] side;
      valid = ($urandom_range(3) != 0);
      ready = ($urandom_range(3) != 0);
      data = {$urandom, $urandom};
      side = 8'($urandom);
      case (domain)
        0: begin
          @(negedge dclk0);
          link0_valid = valid;
          link0_ready = ready;
          link0_data = valid ? data : 'x;
          link0_side = valid ? side : 'x;
        end
        1: begin
          @(negedge dclk1);
          link1_valid = valid;
          link1_ready = ready;
          link1_data = valid ? data : 'x;
          link1_side = valid ? side : 'x;
        end
        default: begin
          @(negedge dclk2);
          link2_valid = valid;
          link2_ready = ready;
          link2_data = valid ? data : 'x;
          link2_side = valid ? side : 'x;
        end
      endcase
    end
    case (domain)
      0: begin @(negedge dclk0); link0_valid = 1'b0; link0_data = 'x; link0_side = 'x; end
      1: begin @(negedge dclk1); link1_valid = 1'b0; link1_data = 'x; link1_side = 'x; end
      default: begin @(negedge dclk2); link2_valid = 1'b0; link2_data = 'x; link2_side = 'x; end
    endcase
  endtask

  task automatic send_command(input logic [31:0] word);
    @(negedge core_clk);
    host_cmd_valid = 1'b1;
    host_cmd_data = word;
    #1;
    while (host_cmd_ready !== 1'b1) begin
      @(negedge core_clk);
      #1;
    end
    @(negedge core_clk);
    host_cmd_valid = 1'b0;
    host_cmd_data = 'x;
  endtask

  function automatic logic [31:0] read_command(input logic [7:0] address, input logic [15:0] tag);
    return {4'h2, 4'h0, address, tag};
  endfunction

  // neighbour bus and host ready
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      pass_in_valid = ($urandom_range(1) == 1);
      pass_in_data = pass_in_valid ? {8{$urandom}} : 'x;
      host_out_ready = ($urandom_range(3) != 0);
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if ($value$plusargs("window=%d", window_cycles))
      $display("window of %0d core_clk cycles", window_cycles);

    link0_valid = 1'b0;
    link0_ready = 1'b0;
    link0_data = 'x;
    link0_side = 'x;
    link1_valid = 1'b0;
    link1_ready = 1'b0;
    link1_data = 'x;
    link1_side = 'x;
    link2_valid = 1'b0;
    link2_ready = 1'b0;
    link2_data = 'x;
    link2_side = 'x;
    host_cmd_valid = 1'b0;
    host_cmd_data = 'x;
    host_out_ready = 1'b1;
    trigger = 1'b0;
    pass_in_valid = 1'b0;
    pass_in_data = 'x;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // assert every reset from the unknown start
    #1;
    core_rst_n = 1'b0;
    drstn_0 = 1'b0;
    drstn_1 = 1'b0;
    drstn_2 = 1'b0;
    $display("%t resets asserted", $realtime);

    // Release each reset after its minimum low time, counted in edges of the clocks that it must meet.
    fork
      begin
        repeat (RESET_CYCLES) @(posedge dclk0);
        drstn_0 = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge dclk1);
        drstn_1 = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge dclk2);
        drstn_2 = 1'b1;
      end
      begin
        fork
          repeat (RESET_CYCLES) @(posedge core_clk);
          repeat (RESET_CYCLES) @(posedge dclk0);
          repeat (RESET_CYCLES) @(posedge dclk1);
          repeat (RESET_CYCLES) @(posedge dclk2);
        join
        #2;
        core_rst_n = 1'b1;
      end
    join
    $display("%t resets released, checking for %0d cycles", $realtime, window_cycles);
    checking = 1'b1;

    fork
      begin
        fork
          run_link(0, BEATS_PER_LINK);
          run_link(1, BEATS_PER_LINK);
          run_link(2, BEATS_PER_LINK);
        join
        $display("%t %0d, %0d and %0d beats accepted", $realtime, accepted[0], accepted[1], accepted[2]);
      end
      begin
        repeat (10) @(posedge core_clk);
        send_command(read_command(8'h00, 16'h0001));
        send_command(read_command(8'h01, 16'h0002));
        send_command({4'h1, 4'h0, 8'h03, 16'h0000});
        send_command(32'd100);
        send_command(read_command(8'h03, 16'h0003));
        $display("%t commands sent", $realtime);
      end
      begin
        repeat (TRIGGER_CYCLE) @(posedge core_clk);
        @(negedge core_clk);
        trigger = 1'b1;
        $display("%t trigger", $realtime);
        repeat (4) @(negedge core_clk);
        trigger = 1'b0;
      end
    join_none

    while (checked_cycles < window_cycles) @(sample_point);
    checking = 1'b0;

    $display("%0d cycles checked, %0d gclk samples, %0d responses, %0d dump beats",
             checked_cycles, gclk_samples, responses, dump_beats);
    if (!trailer_seen) begin
      errors++;
      $display("no dump trailer within the window");
    end
    if (responses < 3) begin
      errors++;
      $display("only %0d of 3 read responses within the window", responses);
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("%0d unknown samples or missing events", errors);
      $display("XPROP FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #((window_cycles + TRIGGER_CYCLE + 10000) * CORE_PERIOD);
    $error("watchdog expired");
    $display("XPROP FAIL");
    $finish;
  end

endmodule

`default_nettype wire
