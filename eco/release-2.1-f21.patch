--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -294,7 +294,7 @@
    * - 0x00
      - ID
      - RO
-     - [31:16] 0x534B, [15:8] block revision (0x20), [7:0] FIFO depth
+     - [31:16] 0x534B, [15:8] block revision (0x21), [7:0] FIFO depth
    * - 0x01
      - STATUS
      - RO
@@ -329,7 +329,7 @@
 
 *ID.* Bits [15:8] hold the block revision, with the major number in [15:12] and the minor number in [11:8].
 The major number is the speed grade, 1 for the 83.3 MHz grade and 2 for the 100 MHz grade, and the minor number counts the layout revisions of that grade.
-The 100 MHz grade of release 2.0 reads 0x20 there, and ID reads 0x534B20xx, where xx is the FIFO depth. The 83.3 MHz grade of release 1.4 reads 0x14.
+The 100 MHz grade reads 0x21 there from release 2.1, which lays it out again (0x20 in release 2.0), and ID reads 0x534B21xx, where xx is the FIFO depth. The 83.3 MHz grade reads 0x14 in release 1.4 and 0x15 from release 2.1.
 A later metal-only change of either grade moves only its minor number, so the host can always tell the grades apart.
 Each revision bit is driven by a tie cell of its own, which lets a metal-only change flip any bit of the revision.
 
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -11,7 +11,7 @@
 A stop point that a domain takes by its dead declaration is now withdrawn by a toggle seen before the dump starts (see *Request, settling and dead domains*). The sequencer model's finding 5 and the testbench run ``dead_race`` showed that a beat at the real stop point of a domain whose clock returned during the four quiet cycles could be left in the FIFO while the domain was taken as never run.
 For release 1.1 the core-domain registers that load under an enable are clocked through clock gates (see *Core clock gates*). The power report of release 1.0 showed that the core registers, which had no gate below the root mux, drew 26.4 mW of the 62.65 mW of standard-cell power on the workload, and that 4,328 of them were scan flops with an enable, each of 36.3 um2 against 26.3 um2 for a scan flop without one.
 For release 1.4 bits [15:8] of ID read the block revision, which comes from eight tie cells (``skb_revision``), one for each bit. Releases 1.0 to 1.3 all read 0x01 there, a constant that synthesis folded into the read multiplexer, so no change of the metal alone could set it, although the pins moved in releases 1.2 and 1.3. The release 1.4 review in *Design review* calls for the change.
-For release 2.0, the 100 MHz grade, ID[15:8] reads 0x20. The major number of the revision now names the grade (1 for 83.3 MHz, 2 for 100 MHz), because a metal-only revision 0x15 of the 83.3 MHz grade would otherwise read like the new grade.
+For release 2.0, the 100 MHz grade, ID[15:8] reads 0x20. The major number of the revision now names the grade (1 for 83.3 MHz, 2 for 100 MHz), because a metal-only revision 0x15 of the 83.3 MHz grade would otherwise read like the new grade. Release 2.1 lays the grade out again with no other change to the RTL, and ID[15:8] reads 0x21.
 Apart from ID[15:8], every output is unchanged cycle by cycle, and no register changes its reset or width.
 
 Two invariants hold:
--- a/rtl/skb_cmd.sv
+++ b/rtl/skb_cmd.sv
@@ -693,7 +693,7 @@
   // the speed grade (1 for 83.3 MHz, 2 for 100 MHz) and the minor number
   // counts that grade's layout revisions
   skb_revision #(
-    .VALUE (8'h20)
+    .VALUE (8'h21)
   ) u_revision (
     .revision (revision)
   );
--- a/tb/kowloon_skb_tb.sv
+++ b/tb/kowloon_skb_tb.sv
@@ -21,7 +21,7 @@
   localparam bit [7:0] REG_STOPS0    = 8'h08;
 
   // block revision in ID[15:8], major in the high nibble
-  localparam bit [7:0] REVISION = 8'h20;
+  localparam bit [7:0] REVISION = 8'h21;
 
   localparam int LINK_IDLE   = 0;
   localparam int LINK_FULL   = 1;
