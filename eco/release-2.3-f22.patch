--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -347,7 +347,7 @@
    * - 0x00
      - ID
      - RO
-     - [31:16] 0x534B, [15:8] block revision (0x20), [7:0] FIFO depth
+     - [31:16] 0x534B, [15:8] block revision (0x22), [7:0] FIFO depth
    * - 0x01
      - STATUS
      - RO
@@ -384,7 +384,7 @@
 
 *ID.* Bits [15:8] hold the block revision, with the major number in [15:12] and the minor number in [11:8].
 The major number is the speed grade, 1 for the 83.3 MHz grade and 2 for the 100 MHz grade, and the minor number counts the layout revisions of that grade.
-The 100 MHz grade of release 2.0 reads 0x20 there, and ID reads 0x534B20xx, where xx is the FIFO depth. The 83.3 MHz grade of release 1.4 reads 0x14.
+In release 2.3 the 100 MHz grade reads 0x22 there, and ID reads 0x534B22xx, where xx is the FIFO depth. The 83.3 MHz grade reads 0x16.
 A later metal-only change of either grade moves only its minor number, so the host can always tell the grades apart.
 Each revision bit is driven by a tie cell of its own, which lets a metal-only change flip any bit of the revision.
 
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -7,12 +7,12 @@
 The block is one flat level, ``kowloon_skb``, on sky130hd. This is its 100 MHz grade, which runs core_clk at 10.0 ns at the ss corner (1.60 V, 100 C). The 83.3 MHz grade (12.0 ns) has the same RTL apart from the revision, and the two grades share the die, the pins and the pin order.
 The ports, commands, registers and the dump format are given in *Kowloon-SKB interface*, and the outline, bands, pins, power grid and clock trees in *Kowloon-SKB floorplan and clocks*.
 The RTL is frozen at the commit that re-armed the overflow bit after CLEAR (see the README). Any later RTL change names the report, review finding or failing test that calls for it.
-Four changes have been made since.
+Five changes have been made since.
 A stop point that a domain takes by its dead declaration is now withdrawn by a toggle seen before the dump starts (see *Request, settling and dead domains*). The sequencer model's finding 5 and the testbench run ``dead_race`` showed that a beat at the real stop point of a domain whose clock returned during the four quiet cycles could be left in the FIFO while the domain was taken as never run.
 For release 1.1 the core-domain registers that load under an enable are clocked through clock gates (see *Core clock gates*). The power report of release 1.0 showed that the core registers, which had no gate below the root mux, drew 26.4 mW of the 62.65 mW of standard-cell power on the workload, and that 4,328 of them were scan flops with an enable, each of 36.3 um2 against 26.3 um2 for a scan flop without one.
 For release 1.4 bits [15:8] of ID read the block revision, which comes from eight tie cells (``skb_revision``), one for each bit. Releases 1.0 to 1.3 all read 0x01 there, a constant that synthesis folded into the read multiplexer, so no change of the metal alone could set it, although the pins moved in releases 1.2 and 1.3. The release 1.4 review in *Design review* calls for the change.
-For release 2.0, the 100 MHz grade, ID[15:8] reads 0x20. The major number of the revision now names the grade (1 for 83.3 MHz, 2 for 100 MHz), because a metal-only revision 0x15 of the 83.3 MHz grade would otherwise read like the new grade.
-Apart from ID[15:8], every output is unchanged cycle by cycle, and no register changes its reset or width.
+For release 2.0, the 100 MHz grade, ID[15:8] reads 0x20. The major number of the revision now names the grade (1 for 83.3 MHz, 2 for 100 MHz), because a metal-only revision 0x15 of the 83.3 MHz grade would otherwise read like the new grade. In release 2.3, ID[15:8] reads 0x22.
+Release 2.3 mends four faults of release 2.0 that its testbench runs ``held_reset`` and ``power_up_held``, ``pass_reset``, ``wrap`` and ``preset_rules`` show: a domain held in reset since the core reset took a stop point (see *Stop controller*), the core reset cleared the pass-through valid (see *Resets*), times were compared as plain numbers across the wrap of the count (see *Time order*), and a preset moved the Gray copy of the count by many bits while the taps could sample it (see *Capture*).
 
 Two invariants hold:
 
--- a/rtl/skb_cmd.sv
+++ b/rtl/skb_cmd.sv
@@ -709,7 +709,7 @@
   // the speed grade (1 for 83.3 MHz, 2 for 100 MHz) and the minor number
   // counts that grade's layout revisions
   skb_revision #(
-    .VALUE (8'h20)
+    .VALUE (8'h22)
   ) u_revision (
     .revision (revision)
   );
--- a/tb/kowloon_skb_tb.sv
+++ b/tb/kowloon_skb_tb.sv
@@ -21,7 +21,7 @@
   localparam bit [7:0] REG_STOPS0    = 8'h08;
 
   // block revision in ID[15:8], major in the high nibble
-  localparam bit [7:0] REVISION = 8'h20;
+  localparam bit [7:0] REVISION = 8'h22;
 
   localparam int LINK_IDLE   = 0;
   localparam int LINK_FULL   = 1;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,9 +96,9 @@
      - none (top ``skb_scan_gates_tb``)
      - every clock gate of the block passes every edge of its clock while ``scan_en`` is high: in core and domain reset, with the links running, and with every domain stopped after a trigger
 
-The sign-off accepts at most twelve runs, so the design description chains tests in four of them: ``+test=time +then=preset_back,test_mode``, ``+test=power_up +then=gaps``, ``+test=overrate +then=newer_ring`` and ``+test=overflow_again +then=response_stall,fast_return``.
+The sign-off accepts at most twelve runs, so the design description chains tests in seven of them: ``+test=random +seed=1 +then=held_reset,pass_reset``, ``+test=random +seed=2 +then=wrap``, ``+test=random +seed=3 +then=preset_rules``, ``+test=time +then=preset_back,test_mode``, ``+test=power_up +then=gaps``, ``+test=overrate +then=newer_ring`` and ``+test=power_up_held +then=overflow_again,response_stall,fast_return``.
 ``+then`` takes a comma-separated list of tests that run one after the other once the first has ended, each from its own start and core reset, with the dump and read accounting of a run after each.
-``tests/run_bench.sh`` runs all eighteen tests one by one, then the FIFO and clock gate benches.
+``tests/run_bench.sh`` runs all twenty-three tests one by one, power_up_held also from four random starts, then the FIFO and clock gate benches.
 
 The four fast edges of the fast_return run are faster than the interface allows for a dclk, as in the overrate run.
 They are placed so that the activity toggle changes back before every core sample, and the core sees the change count and the FIFO entries of those edges but no toggle.
