--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -294,7 +294,7 @@
    * - 0x00
      - ID
      - RO
-     - [31:16] 0x534B, [15:8] block revision (0x14), [7:0] FIFO depth
+     - [31:16] 0x534B, [15:8] block revision (0x15), [7:0] FIFO depth
    * - 0x01
      - STATUS
      - RO
@@ -328,7 +328,7 @@
 Bit n of *running* is 1 when the core last saw domain n running. *settled* is 1 when no change of domain n is in progress.
 
 *ID.* Bits [15:8] hold the block revision, with the major number in [15:12] and the minor number in [11:8].
-In release 1.4 these bits read 0x14 (revision 1.4), and ID reads 0x534B14xx, where xx is the FIFO depth.
+In release 1.4 these bits read 0x14 (revision 1.4). Release 2.1 lays the block out again as revision 0x15, which reads 0x15 there, and ID reads 0x534B15xx, where xx is the FIFO depth.
 Each revision bit is driven by a tie cell of its own, which lets a metal-only change flip any bit of the revision.
 
 *STOPS.* The change count of each domain is reset with its FIFO write side, by ``core_rst_n``, and leaves reset at the second ``dclkn`` edge after ``core_rst_n`` rises.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -10,7 +10,7 @@
 Three changes have been made since.
 A stop point that a domain takes by its dead declaration is now withdrawn by a toggle seen before the dump starts (see *Request, settling and dead domains*). The sequencer model's finding 5 and the testbench run ``dead_race`` showed that a beat at the real stop point of a domain whose clock returned during the four quiet cycles could be left in the FIFO while the domain was taken as never run.
 For release 1.1 the core-domain registers that load under an enable are clocked through clock gates (see *Core clock gates*). The power report of release 1.0 showed that the core registers, which had no gate below the root mux, drew 26.4 mW of the 62.65 mW of standard-cell power on the workload, and that 4,328 of them were scan flops with an enable, each of 36.3 um2 against 26.3 um2 for a scan flop without one.
-For release 1.4 bits [15:8] of ID read the block revision, which comes from eight tie cells (``skb_revision``), one for each bit. Releases 1.0 to 1.3 all read 0x01 there, a constant that synthesis folded into the read multiplexer, so no change of the metal alone could set it, although the pins moved in releases 1.2 and 1.3. The release 1.4 review in *Design review* calls for the change.
+For release 1.4 bits [15:8] of ID read the block revision, which comes from eight tie cells (``skb_revision``), one for each bit. Releases 1.0 to 1.3 all read 0x01 there, a constant that synthesis folded into the read multiplexer, so no change of the metal alone could set it, although the pins moved in releases 1.2 and 1.3. The release 1.4 review in *Design review* calls for the change. Release 2.1 lays the block out again with no other change to the RTL, and ID[15:8] reads 0x15.
 Apart from ID[15:8], every output is unchanged cycle by cycle, and no register changes its reset or width.
 
 Two invariants hold:
--- a/rtl/skb_cmd.sv
+++ b/rtl/skb_cmd.sv
@@ -691,7 +691,7 @@
 
   // block revision, major in [7:4] and minor in [3:0]
   skb_revision #(
-    .VALUE (8'h14)
+    .VALUE (8'h15)
   ) u_revision (
     .revision (revision)
   );
--- a/tb/kowloon_skb_tb.sv
+++ b/tb/kowloon_skb_tb.sv
@@ -21,7 +21,7 @@
   localparam bit [7:0] REG_STOPS0    = 8'h08;
 
   // block revision in ID[15:8], major in the high nibble
-  localparam bit [7:0] REVISION = 8'h14;
+  localparam bit [7:0] REVISION = 8'h15;
 
   localparam int LINK_IDLE   = 0;
   localparam int LINK_FULL   = 1;
