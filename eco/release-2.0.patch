--- a/design.json
+++ b/design.json
@@ -20,7 +20,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "core_clk", "period_ns": 12.0, "target_ns": 12.0},
+    {"port": "core_clk", "period_ns": 10.0, "target_ns": 10.0},
     {"port": "dclk0", "period_ns": 20.0, "target_ns": 20.0},
     {"port": "dclk1", "period_ns": 20.0, "target_ns": 20.0},
     {"port": "dclk2", "period_ns": 20.0, "target_ns": 20.0},
@@ -46,7 +46,7 @@
       "+test=resets",
       "+test=dead",
       "+test=dead_race",
-      "+test=time",
+      "+test=time +then=preset_back,test_mode",
       "+test=commands",
       "+test=power_up +then=gaps",
       "+test=overrate +then=newer_ring",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -23,7 +23,7 @@
    * - ``core_clk``
      - in
      - north
-     - clock, 12.0 ns
+     - clock, 10.0 ns
      - core clock, shared with the neighbour
    * - ``core_rst_n``
      - in
@@ -294,7 +294,7 @@
    * - 0x00
      - ID
      - RO
-     - [31:16] 0x534B, [15:8] block revision (0x14), [7:0] FIFO depth
+     - [31:16] 0x534B, [15:8] block revision (0x20), [7:0] FIFO depth
    * - 0x01
      - STATUS
      - RO
@@ -328,7 +328,9 @@
 Bit n of *running* is 1 when the core last saw domain n running. *settled* is 1 when no change of domain n is in progress.
 
 *ID.* Bits [15:8] hold the block revision, with the major number in [15:12] and the minor number in [11:8].
-In release 1.4 these bits read 0x14 (revision 1.4), and ID reads 0x534B14xx, where xx is the FIFO depth.
+The major number is the speed grade, 1 for the 83.3 MHz grade and 2 for the 100 MHz grade, and the minor number counts the layout revisions of that grade.
+The 100 MHz grade of release 2.0 reads 0x20 there, and ID reads 0x534B20xx, where xx is the FIFO depth. The 83.3 MHz grade of release 1.4 reads 0x14.
+A later metal-only change of either grade moves only its minor number, so the host can always tell the grades apart.
 Each revision bit is driven by a tie cell of its own, which lets a metal-only change flip any bit of the revision.
 
 *STOPS.* The change count of each domain is reset with its FIFO write side, by ``core_rst_n``, and leaves reset at the second ``dclkn`` edge after ``core_rst_n`` rises.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -4,13 +4,14 @@
 Kowloon-SKB is the clock-stop skid capture buffer of the FPGA prototyping bridge.
 It taps the three link streams of the bridge, each on its own recovered design clock, and keeps the last 512 beats of each link in a history ring.
 When the prototype's trigger fires, it stops the three design clocks, keeps every beat that was in flight, and sends the host one consistent snapshot.
-The block is one flat level, ``kowloon_skb``, on sky130hd at 83.3 MHz (12.0 ns) on core_clk at the ss corner (1.60 V, 100 C).
+The block is one flat level, ``kowloon_skb``, on sky130hd. This is its 100 MHz grade, which runs core_clk at 10.0 ns at the ss corner (1.60 V, 100 C). The 83.3 MHz grade (12.0 ns) has the same RTL apart from the revision, and the two grades share the die, the pins and the pin order.
 The ports, commands, registers and the dump format are given in *Kowloon-SKB interface*, and the outline, bands, pins, power grid and clock trees in *Kowloon-SKB floorplan and clocks*.
 The RTL is frozen at the commit that re-armed the overflow bit after CLEAR (see the README). Any later RTL change names the report, review finding or failing test that calls for it.
-Three changes have been made since.
+Four changes have been made since.
 A stop point that a domain takes by its dead declaration is now withdrawn by a toggle seen before the dump starts (see *Request, settling and dead domains*). The sequencer model's finding 5 and the testbench run ``dead_race`` showed that a beat at the real stop point of a domain whose clock returned during the four quiet cycles could be left in the FIFO while the domain was taken as never run.
 For release 1.1 the core-domain registers that load under an enable are clocked through clock gates (see *Core clock gates*). The power report of release 1.0 showed that the core registers, which had no gate below the root mux, drew 26.4 mW of the 62.65 mW of standard-cell power on the workload, and that 4,328 of them were scan flops with an enable, each of 36.3 um2 against 26.3 um2 for a scan flop without one.
 For release 1.4 bits [15:8] of ID read the block revision, which comes from eight tie cells (``skb_revision``), one for each bit. Releases 1.0 to 1.3 all read 0x01 there, a constant that synthesis folded into the read multiplexer, so no change of the metal alone could set it, although the pins moved in releases 1.2 and 1.3. The release 1.4 review in *Design review* calls for the change.
+For release 2.0, the 100 MHz grade, ID[15:8] reads 0x20. The major number of the revision now names the grade (1 for 83.3 MHz, 2 for 100 MHz), because a metal-only revision 0x15 of the 83.3 MHz grade would otherwise read like the new grade.
 Apart from ID[15:8], every output is unchanged cycle by cycle, and no register changes its reset or width.
 
 Two invariants hold:
@@ -28,7 +29,7 @@
      - Period
      - Reaches
    * - core_clk
-     - 12.0 ns
+     - 10.0 ns
      - FIFO read sides, rings, SRAMs, aligner, framer, command unit, timestamp, pass-through
    * - dclk0, dclk1, dclk2
      - 20.0 ns (50 MHz at most)
@@ -467,7 +468,7 @@
 ----
 
 The FIFO must hold every entry that a domain writes while the core cannot yet see or drain it.
-At 50 MHz a slot stays busy, as seen from the domain, for the write pointer's crossing (three core cycles at most), the drain (one cycle) and the read pointer's crossing back (three dclk cycles at most), about 110 ns or six entries.
+At 50 MHz a slot stays busy, as seen from the domain, for the write pointer's crossing (three core cycles at most), the drain (one cycle) and the read pointer's crossing back (three dclk cycles at most), about 100 ns or five entries at the 10.0 ns core period (110 ns or six entries at 12.0 ns).
 While a dump holds the ring, a returning dead domain writes at most three beats and its last-flagged entry before its stop register closes the gate.
 Any depth in the allowed range covers both with margin, so the depth is chosen for size alone.
 
--- a/rtl/skb_cmd.sv
+++ b/rtl/skb_cmd.sv
@@ -689,9 +689,11 @@
 
   assign overflow_sync = overflow_q;
 
-  // block revision, major in [7:4] and minor in [3:0]
+  // block revision, major in [7:4] and minor in [3:0]; the major number is
+  // the speed grade (1 for 83.3 MHz, 2 for 100 MHz) and the minor number
+  // counts that grade's layout revisions
   skb_revision #(
-    .VALUE (8'h14)
+    .VALUE (8'h20)
   ) u_revision (
     .revision (revision)
   );
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,7 +10,7 @@
 The other domains, the header (overflow bits included), the merge order and the trailer are still compared exactly.
 
 You run all runs with ``tests/run_bench.sh`` from the repository root.
-It builds the three benches under ``build/bench/`` (or the folder that ``BENCH_BUILD`` names), runs each run of the top-level bench with ``+period_ns=12``, and ends with a count of passed and failed runs.
+It builds the three benches under ``build/bench/`` (or the folder that ``BENCH_BUILD`` names), runs each run of the top-level bench with ``+period_ns=10``, and ends with a count of passed and failed runs.
 A run passes when its last line is ``BENCH PASS``.
 A failed check prints ``CHECK FAILED`` at once, and the run then ends with ``BENCH FAIL`` and ``$error``.
 A run stops after 20 failed checks. When you want every failing case of a broken RTL, add ``+max_failures=N``.
@@ -51,7 +51,7 @@
      - four long gaps in every ring, with presets that set every Gray timestamp bit both ways and cross 2^32 and 2^47, a dump whose newest beats lie just below 2^47, then a ring wrapped past the addresses of its two oldest gaps, then two more gaps, a dump after each step; then, each from a core reset, a gap of more than 2^24 cycles after exactly 1, 2, 4 and so on up to 256 beats of every ring
    * - overrate
      - ``+test=overrate``
-     - every STOPS count taken past 32, then drstn pulses that one edge of a 4 ns dclk samples, so the change count steps twice between two core samples, then FIFO overflow of domain 2 alone and of domains 0 and 1 with CLEAR of each bit
+     - every STOPS count taken past 32, then drstn pulses that one edge of a 5 ns dclk samples, so the change count steps twice between two core samples, then FIFO overflow of domain 2 alone and of domains 0 and 1 with CLEAR of each bit
    * - overflow_again
      - ``+test=overflow_again``
      - domain 2 overflows a second time after a CLEAR, and the overflow bit must be set again
@@ -63,10 +63,16 @@
      - a read response held by ``host_out_ready`` for exactly 1 to 8 cycles, each answered once with its value, then a response held for 1 to 4 cycles with a dump triggered behind it
    * - fast_return
      - ``+test=fast_return``
-     - in the settle model's exact mode, for each domain: its clock stops before the trigger and the domain is declared dead, then, 0, 3 or 6 cycles after its point is taken, it returns for four edges at 4 ns, placed so that two edges fall between each pair of core edges; the other two domains run at 40 ns or are held in drstn; the dump and the next snapshot are compared
+     - in the settle model's exact mode, for each domain: its clock stops before the trigger and the domain is declared dead, then, 0, 3 or 6 cycles after its point is taken, it returns for four edges at 5 ns, placed so that two edges fall between each pair of core edges; the other two domains run at 40 ns or are held in drstn; the dump and the next snapshot are compared
    * - newer_ring
      - ``+test=newer_ring``
      - for each ring, from a core reset: 24 beats on the other two links, a STOP of the next domain, which sets the common stop point, then none, one or 600 beats on the ring's own link (an empty ring, one entry, a full ring) and 24 more on the third link, and a dump in which the ring keeps no entry; the header counts are checked as soon as the header is taken (0 for the ring, 24 for the other two), and every beat of the ring must be newer than the common stop point
+   * - preset_back
+     - ``+test=preset_back``
+     - every ring takes 40 beats at a count of 2^30, the count is preset back to 4096 and every ring takes 30 more, so the older beats have the later times; the dump must keep all 70 beats of each ring by position and match the model, and 40 beats must be newer than the common stop point. The step back is more than 2^23, which the ring records as a long gap, so the RTL rebuilds the older times exactly, although the interface allows wrong times after a backward preset
+   * - test_mode
+     - ``+test=test_mode``
+     - the block in capture mode on ``scan_clk`` with the monitors off: ID is read, ``core_rst_n`` pulses for 10 ns between two ``scan_clk`` edges while every link runs at full rate, and a dump follows, whose entry counts, trailer and times are checked for each domain (times never increase, the oldest at 0); the run then leaves test mode with every reset held and starts normally
    * - fifo_depths
      - none (top ``skb_cdc_fifo_tb``)
      - ``skb_cdc_fifo`` at every depth from 10 to 20: exactly FIFO_DEPTH entries fit, order and data over many pointer wraps, both sides reset together in traffic
@@ -74,9 +80,9 @@
      - none (top ``skb_scan_gates_tb``)
      - every clock gate of the block passes every edge of its clock while ``scan_en`` is high: in core and domain reset, with the links running, and with every domain stopped after a trigger
 
-The sign-off accepts at most twelve runs, so the design description chains tests in three of them: ``+test=power_up +then=gaps``, ``+test=overrate +then=newer_ring`` and ``+test=overflow_again +then=response_stall,fast_return``.
+The sign-off accepts at most twelve runs, so the design description chains tests in four of them: ``+test=time +then=preset_back,test_mode``, ``+test=power_up +then=gaps``, ``+test=overrate +then=newer_ring`` and ``+test=overflow_again +then=response_stall,fast_return``.
 ``+then`` takes a comma-separated list of tests that run one after the other once the first has ended, each from its own start and core reset, with the dump and read accounting of a run after each.
-``tests/run_bench.sh`` runs all sixteen tests one by one, then the FIFO and clock gate benches.
+``tests/run_bench.sh`` runs all eighteen tests one by one, then the FIFO and clock gate benches.
 
 The four fast edges of the fast_return run are faster than the interface allows for a dclk, as in the overrate run.
 They are placed so that the activity toggle changes back before every core sample, and the core sees the change count and the FIFO entries of those edges but no toggle.
@@ -95,7 +101,7 @@
 A two-state simulator sees no falling edge on a reset that is low from time zero.
 The domain copies of the core reset come from synchronizer stages that may start low, so they would get no edge either, and while a dclk is stopped its domain's registers with an asynchronous reset (the change count, the activity and overflow toggles, the FIFO write side) would keep their start values.
 ``test_mode`` selects the bypass of every reset synchronizer, which carries the edge of ``core_rst_n`` to every domain.
-No clock edge comes before 2 ns, and ``test_mode`` is 0 at every clock edge of a run.
+No clock edge comes before 1.25 ns, and ``test_mode`` is 0 at every clock edge of a run.
 In the silicon the reset holds these registers by level, so the edge only makes a simulation do the same.
 With the resets given edges but without the bypass, power_up still failed from seven of eight two-state random starts in the simulator (``STATUS after power-up with every dclk stopped: register 01 reads 00007200``).
 
@@ -105,7 +111,7 @@
 A dclk that runs through a core reset of the minimum length closes its gate for those edges, so no STOPS figure of the other runs changed.
 
 The table gives the STOPS checks of each run from a zero start in Verilator, as the sign-off runs the RTL, with the last values read for STOPS0 to STOPS2.
-The release 1.2 bench and this one check the same values in every run.
+The values are those of release 1.4 at 12 ns, where the release 1.2 bench and this one check the same values in every run.
 The random runs of the project's simulator draw other stops and give other values, which also agree between the two benches.
 
 .. list-table::
@@ -137,6 +143,8 @@
      - 0
      - 
 
+At 10 ns the checks are the same, and the last values change in five runs: 372, 334, 340; 344, 354, 328; 344, 342, 352 in the random runs, 23, 23, 25 in commands and 40, 40, 40 in overrate.
+
 .. list-table::
    :header-rows: 1
    :widths: 44 28 28
@@ -230,16 +238,20 @@
 Timing rules
 ------------
 
-Rising core_clk edges lie on multiples of 4 ns, and every dclk runs at a multiple of 4 ns with its rising edges at 2 ns modulo 4 ns.
-No dclk edge then comes within 1 ns of a core edge, so every timestamp has exactly one correct value.
-Resets change at 1 ns modulo 4 ns, away from every clock edge, except for their first fall at 2 ps.
+The bench places its clock edges on a grid of half the core period, 5 ns at the default ``+period_ns=10``.
+Both edges of core_clk lie on grid points, and every dclk runs at a multiple of the grid with its rising edges 1.25 ns (a quarter step) after a grid point, so its falling edges also lie a quarter step from one.
+No dclk edge, rising or falling, then comes within 1.25 ns of a core_clk edge, so every timestamp has exactly one correct value.
+A check in every run, from time zero, fails the run when a dclk edge comes within 1 ns of a core_clk edge.
+The random run draws its dclk periods from 20, 25, 30, 35 and 40 ns, and the runs faster than the interface allows use 5 ns, because an 8 ns or a 4 ns dclk cannot keep this distance from core edges 5 ns apart.
+Resets change halfway between grid points, away from every clock edge, except for their first fall at 2 ps.
 A dclk changes its period only while it is held, so every pulse keeps its length.
 
 The tap records nothing at the first two free edges of a domain after ``core_rst_n`` rises, whether or not the gate passes them.
 After a preset the links stay idle until edge P + 1, because a beat accepted before it carries the old count but drains after the high bits have moved.
 
-On this clock grid the run request of a restart cancelled by a trigger is low for one core cycle, so its two changes of the stop register are at least 8 ns apart and a core edge always lies between them.
-The overrate run therefore makes its double steps with drstn pulses 4 ns long at a 4 ns dclk.
+On this clock grid the run request of a restart cancelled by a trigger is low for one core cycle, so its two changes of the stop register are at least one core cycle apart and a core edge always lies between them.
+The overrate run therefore makes its double steps with drstn pulses 5 ns long at a 5 ns dclk.
+A pulse that starts 7.5 ns after a core edge puts both steps between two core samples, and one that starts 2.5 ns after it puts a core edge between them.
 A pulse that short may be ignored, so STOPS is compared with the changes of gating that the bench sees on ``gclkn``.
 
 A dead domain's stop point must lie between the timestamp of its last dclk edge and six core cycles later.
@@ -317,7 +329,9 @@
 The sign-off mutant check was run on the RTL with the fix for finding 5 at FIFO_DEPTH = 20, with its default draw and with seeds 1, 2 and 3.
 Every draw meets both bars.
 At FIFO_DEPTH = 11 the default draw also holds a mutant that leaves bit 2 of ``overflow_seen_q`` in ``skb_cmd`` at 0, so that the overflow bit follows the level of the synchronized overflow toggle instead of its changes.
-It survived while every overflow of domain 2 dropped an even number of beats, which at 4 ns happens at this depth, and the overflow_again run now also overflows domain 2 at 8 ns for runs of four lengths, so that the toggle is odd after one CLEAR, and catches it.
+It survived while every overflow of domain 2 dropped an even number of beats, which at a 4 ns dclk and a 12 ns core_clk happens at this depth, and the overflow_again run then also overflowed domain 2 at 8 ns for runs of four lengths, so that the toggle is odd after one CLEAR, and caught it.
+At 10 ns those four rounds run dclk2 at 5 ns like the first two, where every core cycle adds one drop, and the toggle is odd after the CLEARs of rounds 4 and 5.
+A copy of that mutant at 10 ns fails the overflow_again run in the project's simulator at those two CLEARs (``after CLEAR 4 of overflow bit 2: register 01 reads 00007407, expected 00007007``).
 With that run the default draw at FIFO_DEPTH = 11 catches 29 of 30 and 20 of 20, and its only survivor is number 15 below.
 
 The paragraph above and the two tables of release 1.0 at the end of this section describe the RTL of release 1.0.
@@ -334,7 +348,13 @@
 On the RTL of release 1.4, with the revision tie cells, the newer_ring run is chained behind overrate.
 The default draw catches 28 of 30 (93.3%) and 18 of 20 (90%), with the same four survivors, and seed 3 catches 26 of 30 (86.7%) and 19 of 20 (95%), because newer_ring catches its number 92 (see below).
 Neither draw holds a mutant of the tie cells.
-Seeds 1 and 2 were not run again on this RTL, so their rows below are those of release 1.3.
+Seeds 1 and 2 were then run on this RTL with the release 1.4 runs. Each catches 27 of 30 (90%) and 18 of 20 (90%), with the survivors of release 1.3 (seed 1: 5, 11, 22, 90 and 91; seed 2: 4, 5, 9, 99 and 100).
+Four of them are shown at a port by the two runs that the 100 MHz grade adds, chained behind the time run: test_mode catches seed 1 number 11 (``the oldest beat of domain 2 is at time 1, not 0``), seed 2 number 9 (the core clock stuck in test mode) and seed 2 number 99 (``domain 1 entry at time 50 follows one at 0``), and preset_back catches seed 2 number 4 (the dump hangs).
+With them, on the release 1.4 RTL, seed 1 catches 28 of 30 and 18 of 20, and seed 2 29 of 30 and 19 of 20. The bench of release 1.4 is locked, so these runs stand in the grade's bench only, and release 1.4 keeps the survivors.
+Seed 1 number 5 (the SECOND_MIN case match in ``count_known_q``) and number 91 (``~rst_n`` stuck at 0 in the enable of ``u_aligner.u_gate_sent``) were proved to change no output by k-induction on the aligner and framer with free ring data and inputs (19 s and 22 s), each with a negative control that fails as it should.
+Numbers 22, 90, 100 and seed 2 number 5 rest on reasoning alone: the extra ring reads of 22 only fill the prefetch queue, the idle reads of 90 are never used, everything that 100 feeds is loaded again at the rebuild's start, and 5 acts only with ``scan_en`` high, where the scan_gates bench catches it.
+The reason that the table below gives for seed 2 number 4 was wrong: the rebuilt times never increase along the walk, so a beat newer than the stop point after the first kept one arises only after a backward preset, which preset_back makes.
+On the grade's RTL at 10 ns with the grade's runs, the default draw catches 28 of 30 and 18 of 20, with the four survivors of release 1.4.
 
 .. list-table::
    :header-rows: 1
--- a/tb/kowloon_skb_tb.sv
+++ b/tb/kowloon_skb_tb.sv
@@ -21,7 +21,7 @@
   localparam bit [7:0] REG_STOPS0    = 8'h08;
 
   // block revision in ID[15:8], major in the high nibble
-  localparam bit [7:0] REVISION = 8'h14;
+  localparam bit [7:0] REVISION = 8'h20;
 
   localparam int LINK_IDLE   = 0;
   localparam int LINK_FULL   = 1;
@@ -120,8 +120,12 @@
 
   // reporting
 
+  // Take $realtime into a variable first. Verilator drops its fraction of a
+  // nanosecond when it stands in the product itself.
   function automatic longint now_ps();
-    return longint'($realtime * 1000.0);
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
   endfunction
 
   function automatic string stamp_text();
@@ -161,6 +165,7 @@
 
   real     core_period;
   longint  core_period_ps;
+  longint  grid_ps;
   event    core_sample_ev;
 
   longint  dclk_period_ps [3];
@@ -176,8 +181,10 @@
   longint  dclk_resume_ps [3];
   bit      edges_hidden [3];
 
-  // Core rising edges lie on multiples of 4 ns and dclk rising edges on 2 mod 4 ns,
-  // so no dclk edge comes within 1 ns of a core edge and every timestamp is exact.
+  // The edge grid is half a core period, so both core edges lie on it. Every
+  // dclk runs at a multiple of the grid with its rising edges a quarter step
+  // after a grid point, which keeps each dclk edge a quarter step from the
+  // nearest core edge, and every timestamp is exact.
   initial begin
     core_clk = 0;
     wait (core_period > 0.0);
@@ -197,12 +204,12 @@
     forever #20.0 scan_clk = ~scan_clk;
   end
 
-  // next time at or after a given one that lies on 2 mod 4 ns
+  // next time at or after a given one that lies a quarter step after a grid point
   function automatic longint align_rise(longint earliest);
     longint result;
-    result = earliest - (earliest % 4000) + 2000;
+    result = earliest - (earliest % grid_ps) + grid_ps / 4;
     if (result < earliest)
-      result += 4000;
+      result += grid_ps;
     return result;
   endfunction
 
@@ -217,8 +224,10 @@
       half = dclk_period_ps[d] / 2;
       resuming = 0;
       if (!dclk_enable[d]) begin
+        // Poll every quarter step, the shortest lead that resume_dclk_at is
+        // given, so that a return is never taken late.
         while (!dclk_enable[d] && dclk_resume_ps[d] < 0)
-          #4.0;
+          #(real'(grid_ps / 4) / 1000.0);
         half = dclk_period_ps[d] / 2;
         next_rise = align_rise(now_ps() + half);
         if (dclk_resume_ps[d] >= 0) begin
@@ -262,6 +271,34 @@
     join_none
   end
 
+  // dclk edges against core edges, both ways, from time zero in every run
+  localparam longint EDGE_GAP_MIN_PS = 1000;
+  longint  core_change_ps = -1;
+  longint  dclk_change_ps [3] = '{-1, -1, -1};
+
+  function automatic void core_clk_change();
+    core_change_ps = now_ps();
+    for (int d = 0; d < 3; d++)
+      if (dclk_change_ps[d] >= 0 && core_change_ps - dclk_change_ps[d] < EDGE_GAP_MIN_PS)
+        fail($sformatf("core_clk edge %0d ps after a dclk%0d edge", core_change_ps - dclk_change_ps[d], d));
+  endfunction
+
+  function automatic void dclk_change(int d);
+    dclk_change_ps[d] = now_ps();
+    if (core_change_ps >= 0 && dclk_change_ps[d] - core_change_ps < EDGE_GAP_MIN_PS)
+      fail($sformatf("dclk%0d edge %0d ps after a core_clk edge", d, dclk_change_ps[d] - core_change_ps));
+  endfunction
+
+  always @(core_clk)
+    if (now_ps() > 0)
+      core_clk_change();
+
+  for (genvar d = 0; d < 3; d++) begin : g_edge_gap
+    always @(dclk[d])
+      if (now_ps() > 0)
+        dclk_change(d);
+  end
+
   task automatic kill_dclk(int d);
     dclk_enable[d] = 0;
     trig_bound_on[d] = 0;
@@ -1260,12 +1297,12 @@
     end
   endfunction
 
-  // next time at 1 mod 4 ns, where no clock edge lies
+  // next time halfway between grid points, where no clock edge lies
   task automatic to_quiet_time();
     longint target;
-    target = now_ps() - (now_ps() % 4000) + 1000;
+    target = now_ps() - (now_ps() % grid_ps) + grid_ps / 2;
     if (target <= now_ps())
-      target += 4000;
+      target += grid_ps;
     #(real'(target - now_ps()) / 1000.0);
   endtask
 
@@ -1545,8 +1582,9 @@
     finished = 0;
     monitors_on = 0;
     if (!$value$plusargs("period_ns=%f", core_period))
-      core_period = 12.0;
+      core_period = 10.0;
     core_period_ps = longint'(core_period * 1000.0);
+    grid_ps = core_period_ps / 2;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -1554,7 +1592,7 @@
     void'($urandom(seed));
     for (int d = 0; d < 3; d++) begin
       dclk_period_ps[d] = 20000;
-      dclk_start_ps[d] = 2000 + 4000 * d;
+      dclk_start_ps[d] = grid_ps * d + grid_ps / 4;
       dclk_enable[d] = 1;
       dclk_resume_ps[d] = -1;
       edges_hidden[d] = 0;
@@ -1616,7 +1654,7 @@
     // and the domain copies of the core reset come from synchronizer stages
     // that may start low. test_mode is therefore high across the fall, so the
     // scan bypass carries core_rst_n's edge to every domain. It is low again
-    // long before the first clock edge at 2 ns.
+    // long before the first clock edge, a quarter grid step after time zero.
     #0.001;
     test_mode = 1;
     #0.001;
@@ -1626,8 +1664,8 @@
     #0.001;
     test_mode = 0;
     core_reset_fall();
-    if (core_period_ps % 4000 != 0)
-      note("core_clk period is not a multiple of 4 ns, so timestamps near dclk edges may differ by one");
+    if (20000 % grid_ps != 0 || grid_ps % 4 != 0)
+      note($sformatf("a 20 ns dclk does not fit a grid of %0d ps, so its edges will come near core edges", grid_ps));
     note($sformatf("test %s, seed %0d", test_name, seed));
     run_named(test_name);
     cycles(50);
@@ -1678,6 +1716,8 @@
       "response_stall": run_response_stall();
       "fast_return": run_fast_return();
       "newer_ring": run_newer_ring();
+      "preset_back": run_preset_back();
+      "test_mode": run_test_mode();
       default:    fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -1759,7 +1799,7 @@
     int     by_pin;
     int     by_command;
     for (int i = 0; i < 3; i++)
-      periods[i] = 20000 + 4000 * longint'($urandom_range(5));
+      periods[i] = 20000 + grid_ps * longint'($urandom_range(20000 / grid_ps));
     bench_start(periods[0], periods[1], periods[2]);
     for (int i = 0; i < 3; i++) begin
       stops[i] = 0;
@@ -2892,9 +2932,11 @@
 
   // run: dclks faster than specified (FIFO overflow, double steps of the change count)
 
-  // run the masked links at 4 ns until their FIFOs have dropped beats, then idle them at 20 ns
-  task automatic overrun_domains(bit [2:0] mask, int run_cycles, int period_ps = 4000);
+  // run the masked links at one grid step until their FIFOs have dropped beats, then idle them at 20 ns
+  task automatic overrun_domains(bit [2:0] mask, int run_cycles);
+    longint period_ps;
     longint start [3];
+    period_ps = grid_ps;
     quiesce();
     for (int d = 0; d < 3; d++) begin
       if (mask[d]) begin
@@ -2924,7 +2966,7 @@
         set_dclk_period(d, 20000);
   endtask
 
-  // drstn low across exactly one free edge of a 4 ns dclk, at an offset from a core edge
+  // drstn low across exactly one free edge of a dclk at one grid step, at an offset from a core edge
   task automatic drstn_glitch(int d, longint offset_ps);
     longint target;
     target = now_ps() - (now_ps() % core_period_ps) + offset_ps;
@@ -2932,7 +2974,7 @@
       target += core_period_ps;
     #(real'(target - now_ps()) / 1000.0);
     drstn[d] = 0;
-    #4.0;
+    #(real'(grid_ps) / 1000.0);
     drstn[d] = 1;
   endtask
 
@@ -2950,26 +2992,28 @@
     settle();
     check_stops("after 16 STOP and RESTART pairs");
 
-    // A drstn pulse that one edge of a 4 ns dclk samples stops the domain for
-    // one edge, so its change count steps twice 4 ns apart. Placed 5 or 9 ns
-    // after a core edge, both steps fall between two core samples.
+    // A drstn pulse that one edge of a dclk at one grid step samples stops the
+    // domain for one edge, so its change count steps twice, one step apart.
+    // Placed half a step before a core edge, both steps fall between two core
+    // samples.
     quiesce();
     for (int d = 0; d < 3; d++)
-      set_dclk_period(d, 4000);
+      set_dclk_period(d, grid_ps);
     for (int d = 0; d < 3; d++) begin
-      for (int offset = 1; offset <= 9; offset += 4) begin
-        note($sformatf("overrate: drstn_%0d low for 4 ns at %0d ns after a core edge, dclk%0d at 4 ns", d, offset, d));
-        drstn_glitch(d, 1000 * longint'(offset));
+      for (longint offset = grid_ps / 2; offset < core_period_ps; offset += grid_ps) begin
+        note($sformatf("overrate: drstn_%0d low for %0.2f ns at %0.2f ns after a core edge, dclk%0d at %0.2f ns",
+                       d, real'(grid_ps) / 1000.0, real'(offset) / 1000.0, d, real'(grid_ps) / 1000.0));
+        drstn_glitch(d, offset);
         cycles(10);
       end
     end
     settle();
-    check_stops("after drstn pulses of one edge at 4 ns");
+    check_stops("after drstn pulses of one edge at one grid step");
     for (int d = 0; d < 3; d++)
       set_dclk_period(d, 20000);
 
     // overflow domain 2 alone, then CLEAR the other bits before its own
-    note("overrate: link 2 at 4 ns fills its FIFO");
+    note($sformatf("overrate: link 2 at %0.2f ns fills its FIFO", real'(grid_ps) / 1000.0));
     overrun_domains(3'b100, 100);
     set_links(LINK_FULL);
     cycles(200);
@@ -2984,7 +3028,7 @@
     restart_domains(3'b111);
 
     // overflow domains 0 and 1, with domain 2's dropped beats still in its ring
-    note("overrate: links 0 and 1 at 4 ns fill their FIFOs");
+    note($sformatf("overrate: links 0 and 1 at %0.2f ns fill their FIFOs", real'(grid_ps) / 1000.0));
     overrun_domains(3'b011, 100);
     set_links(LINK_FULL);
     cycles(100);
@@ -3006,8 +3050,8 @@
     bench_start(20000, 20000, 20000);
     set_links(LINK_FULL);
     cycles(100);
-    // At 4 ns every core cycle adds two drops, so the rounds from the third
-    // run link 2 at 8 ns for one more cycle each. One of them leaves the
+    // At one grid step every core cycle adds one drop, so the rounds from the
+    // third run link 2 for one more cycle each. One of them leaves the
     // overflow toggle odd after its CLEAR, where a bit that followed the
     // toggle's level instead of its changes would stay set.
     for (int round = 1; round <= 6; round++) begin
@@ -3015,7 +3059,7 @@
       if (round <= 2)
         overrun_domains(3'b100, 100);
       else
-        overrun_domains(3'b100, 97 + round, 8000);
+        overrun_domains(3'b100, 97 + round);
       check_status(3'b111, 3'b000, $sformatf("after overflow %0d of domain 2", round));
       write_reg(REG_CLEAR, 32'h0000_0400);
       check_status(3'b111, 3'b000, $sformatf("after CLEAR %0d of overflow bit 2", round));
@@ -3161,9 +3205,9 @@
 
   // One snapshot from a core reset. dclk r stops long before the trigger, so
   // the domain is declared dead and its stop point is taken from its last
-  // toggle. After that it returns for four edges at 4 ns, two between each
-  // pair of core edges, so that its activity toggle changes back before every
-  // sample and no toggle withdraws the point. The core still sees the change
+  // toggle. After that it returns for four edges at one grid step, two
+  // between each pair of core edges, so that its activity toggle changes back
+  // before every sample and no toggle withdraws the point. The core still sees the change
   // count and the FIFO entries of those edges, and the dump waits for them.
   task automatic fast_return_case(int r, bit others_held, int delay);
     bit [2:0] held;
@@ -3176,8 +3220,8 @@
     others = "running";
     if (others_held)
       others = "held in drstn";
-    what = $sformatf("fast return: dclk%0d back for 4 edges at 4 ns, %0d cycles after its point was taken, others %s",
-                     r, delay, others);
+    what = $sformatf("fast return: dclk%0d back for 4 edges at %0.2f ns, %0d cycles after its point was taken, others %s",
+                     r, real'(grid_ps) / 1000.0, delay, others);
     note(what);
 
     // start fresh, with the other domains at 40 ns so that they settle last
@@ -3222,12 +3266,12 @@
       fail($sformatf("%s: domain %0d settled by toggles, not by its declaration", what, r));
     cycles(delay);
 
-    // bring the clock back 6 ns after a core edge for four edges, then stop it
-    dclk_period_ps[r] = 4000;
+    // bring the clock back a quarter step after a core edge for four edges, then stop it
+    dclk_period_ps[r] = grid_ps;
     edges_hidden[r] = 1;
     @(posedge core_clk);
     seen_edge = core_edge_index + 4;
-    resume_dclk_at(r, now_ps() + 6000);
+    resume_dclk_at(r, now_ps() + grid_ps / 4);
     repeat (4) wait_dclk_rise(r);
     #1.0;
     kill_dclk(r);
@@ -3352,4 +3396,230 @@
     end
   endtask
 
+  // run: a preset that moves the count backward
+
+  // Every ring takes 40 beats at 2^30, the count is preset back to 4096 and
+  // every ring takes 30 more. The older beats then have the later times, and
+  // the walk must keep them by position after its first kept beat. The step
+  // back is more than 2^23 modulo 2^48, so the ring records it as a long gap
+  // and rebuilds the older times exactly, which the model expects although
+  // the interface allows wrong times after a backward preset.
+  task automatic run_preset_back();
+    int shown;
+    int newer;
+    bench_start(20000, 20000, 20000);
+
+    // fill every ring above the count it returns to
+    preset_count(48'h0000_4000_0000);
+    for (int d = 0; d < 3; d++)
+      link_budget[d] = 40;
+    set_links(LINK_FULL);
+    for (int d = 0; d < 3; d++)
+      wait_accepted(d, 40);
+    quiesce();
+
+    // step back and add newer beats with earlier times
+    preset_count(48'h0000_0000_1000);
+    for (int d = 0; d < 3; d++)
+      link_budget[d] = 70;
+    set_links(LINK_FULL);
+    for (int d = 0; d < 3; d++)
+      wait_accepted(d, 70);
+    quiesce();
+    for (int d = 0; d < 3; d++)
+      link_budget[d] = -1;
+    snapshot_by_pin("preset back: 40 beats at 2^30, then 30 after a preset to 4096");
+
+    // check that every beat is kept and that the case was made
+    for (int d = 0; d < 3; d++) begin
+      shown = int'(last_dump_header[10 * d +: 10]);
+      if (shown != 70)
+        fail($sformatf("preset back: header count of ring %0d is %0d, expected 70", d, shown));
+      newer = 0;
+      foreach (model.frozen_ring[d].beats[i])
+        if (model.frozen_ring[d].beats[i].stamp > dump_csp)
+          newer++;
+      if (model.frozen_ring[d].size() != 70 || newer != 40)
+        fail($sformatf("preset back: ring %0d has %0d beats, %0d of them after the common stop point %0d, not 70 and 40",
+                       d, model.frozen_ring[d].size(), newer, dump_csp));
+    end
+    settle();
+    check_status(3'b000, 3'b000, "preset back, after the dump");
+    restart_domains(3'b111);
+    settle();
+  endtask
+
+  // run: capture mode, every clock root on scan_clk
+
+  // The monitors follow dclk and core_clk, so this run turns them off. It
+  // changes the host inputs between scan_clk edges and samples the outputs
+  // at the falling edge, while host_out_ready stays high.
+  bit [63:0] scan_beats [$];
+
+  task automatic scan_next_beat(output bit [63:0] beat, input string what);
+    int waited;
+    waited = 0;
+    forever begin
+      @(negedge scan_clk);
+      if (host_out_valid === 1'b1 && host_out_ready === 1'b1)
+        break;
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("test mode: no host beat for %s", what));
+        end_run();
+      end
+    end
+    beat = host_out_data;
+  endtask
+
+  task automatic scan_send_word(bit [31:0] word);
+    int waited;
+    @(negedge scan_clk);
+    #5.0;
+    host_cmd_valid = 1;
+    host_cmd_data = word;
+    waited = 0;
+    while (host_cmd_ready !== 1'b1) begin
+      @(negedge scan_clk);
+      #5.0;
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("test mode: command word %08h not accepted", word));
+        end_run();
+      end
+    end
+    @(posedge scan_clk);
+    #1.0;
+    host_cmd_valid = 0;
+  endtask
+
+  task automatic scan_check_id(string what);
+    bit [63:0] beat;
+    bit [15:0] tag;
+    tag = next_tag;
+    next_tag = next_tag + 16'h1357;
+    scan_send_word({OP_READ, 4'h0, REG_ID, tag});
+    scan_next_beat(beat, what);
+    if (beat[63:56] != 8'hA0 || beat[55:48] != REG_ID || beat[47:32] != tag || beat[31:16] != 16'h534B)
+      fail($sformatf("test mode: %s: %016h is no ID response with tag %04h", what, beat, tag));
+  endtask
+
+  task automatic scan_take_dump();
+    bit [63:0] beat;
+    int        total;
+    scan_beats.delete();
+    scan_next_beat(beat, "the dump header");
+    if (beat[63:56] != 8'hD0)
+      fail($sformatf("test mode: %016h where the dump header was due", beat));
+    scan_beats.push_back(beat);
+    total = int'(beat[9:0]) + int'(beat[19:10]) + int'(beat[29:20]);
+    for (int i = 0; i < 2 * total + 2; i++) begin
+      scan_next_beat(beat, "the dump");
+      scan_beats.push_back(beat);
+    end
+    if (scan_beats[scan_beats.size() - 1][63:56] != 8'hDF || scan_beats[scan_beats.size() - 1][10:0] != 11'(total))
+      fail($sformatf("test mode: dump ends with %016h, expected a trailer of %0d entries",
+                     scan_beats[scan_beats.size() - 1], total));
+  endtask
+
+  // With test_mode at 1 the reset pins act on the registers at once. A core
+  // reset pulse that no scan_clk edge samples resets the count, the rings,
+  // the FIFOs and the taps, but leaves the stop registers and the gates open,
+  // so every tap records from the first edge after the pulse, whose beats
+  // carry time 0.
+  task automatic run_test_mode();
+    int              count [3];
+    int              seen [3];
+    longint unsigned csp;
+    longint unsigned last [3];
+    longint unsigned stamp;
+    int              d;
+    bench_start(20000, 20000, 20000);
+
+    // switch to scan_clk with every reset held and every gate closed
+    note("test mode: every reset low, test_mode set");
+    to_quiet_time();
+    core_rst_n = 0;
+    drstn = 3'b000;
+    core_reset_fall();
+    #(real'(core_reset_min_ps()) / 1000.0);
+    monitors_on = 0;
+    set_links(LINK_FULL);
+    @(negedge scan_clk);
+    #5.0;
+    test_mode = 1;
+    repeat (4) @(negedge scan_clk);
+
+    // release the core first, then the domains, which open after three edges
+    #5.0;
+    core_rst_n = 1;
+    repeat (4) @(negedge scan_clk);
+    #5.0;
+    drstn = 3'b111;
+    repeat (8) @(negedge scan_clk);
+    scan_check_id("after the release");
+    repeat (40) @(negedge scan_clk);
+
+    // pulse core_rst_n inside the low phase of scan_clk
+    note("test mode: core_rst_n low for 10 ns between two scan_clk edges");
+    #5.0;
+    core_rst_n = 0;
+    #10.0;
+    core_rst_n = 1;
+    repeat (30) @(negedge scan_clk);
+    scan_check_id("after the reset pulse");
+
+    // trigger by pin and take the dump
+    note("test mode: trigger");
+    @(negedge scan_clk);
+    #5.0;
+    trigger = 1;
+    repeat (2) @(negedge scan_clk);
+    #5.0;
+    trigger = 0;
+    scan_take_dump();
+
+    // check each record against the pulse
+    csp = scan_beats[1][47:0];
+    for (d = 0; d < 3; d++) begin
+      count[d] = int'(scan_beats[0][10 * d +: 10]);
+      seen[d] = 0;
+      last[d] = csp;
+    end
+    for (int i = 2; i + 1 < scan_beats.size() - 1; i += 2) begin
+      d = int'(scan_beats[i][57:56]);
+      stamp = scan_beats[i][47:0];
+      if (d > 2 || scan_beats[i][63:60] != 4'hE) begin
+        fail($sformatf("test mode: dump beat %0d is %016h", i, scan_beats[i]));
+        continue;
+      end
+      if (stamp > last[d])
+        fail($sformatf("test mode: domain %0d entry at time %0d follows one at %0d", d, stamp, last[d]));
+      last[d] = stamp;
+      seen[d]++;
+    end
+    for (d = 0; d < 3; d++) begin
+      note($sformatf("test mode: domain %0d shows %0d beats, the oldest at time %0d", d, seen[d], last[d]));
+      if (seen[d] != count[d])
+        fail($sformatf("test mode: domain %0d shows %0d entries, its header count is %0d", d, seen[d], count[d]));
+      if (seen[d] < 30)
+        fail($sformatf("test mode: domain %0d shows %0d entries, fewer than the 30 cycles after the pulse", d, seen[d]));
+      else if (last[d] != 0)
+        fail($sformatf("test mode: the oldest beat of domain %0d is at time %0d, not 0 at the first edge after the reset pulse",
+                       d, last[d]));
+    end
+
+    // Leave test mode with every reset held. The trigger has closed every
+    // gate, and the synchronized core reset keeps them closed.
+    #5.0;
+    core_rst_n = 0;
+    drstn = 3'b000;
+    repeat (4) @(negedge scan_clk);
+    #5.0;
+    test_mode = 0;
+    set_links(LINK_IDLE);
+    note("test mode: test_mode cleared, functional start");
+    bench_start(20000, 20000, 20000);
+  endtask
+
 endmodule
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -27,8 +27,10 @@
   "+test=response_stall"
   "+test=fast_return"
   "+test=newer_ring"
+  "+test=preset_back"
+  "+test=test_mode"
 )
-period="+period_ns=12"
+period="+period_ns=10"
 
 passed=0
 failed=0
