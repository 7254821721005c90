Release 1.1 layout runs (g11)
=============================

These runs took the gated RTL of release 1.1 (FIFO_DEPTH = 11, 19,214 cells after synthesis) through the flow, except ``g11-pass``, which ran the pass-through placement on the RTL of release 1.0.
Figures marked "estimate" rest on placement or global-route wires; the others come from sign-off runs on the routed layout, or from the own clock report on extracted wires.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Change
     - Result
   * - ``g11-pass``
     - stages against the west and east pins, twelve inv_2 per bit (ten in a first try), release 1.0 RTL
     - antenna and electrical pass (ten per bit: slew 0.7523 ns); shift hold pass_in to stage 1 -0.043 ns at ff; repeater power 12.55 mW against 12.61 before
   * - ``g11-regions``
     - gated RTL, twelve core region buffers as in release 1.0
     - core_clk latest 4.45 ns at ss (estimate); overflow 862; 2,371 shift hold cells
   * - ``g11-one``
     - one core region buffer
     - core_clk 3.44 ns (estimate); overflow 740; shift hold pass_in -0.039 ns at ff (sign-off)
   * - ``g11-spread``
     - stage-1 registers of a row 50 um apart, 0.15 ns more shift hold margin on data inputs, weak cells above the leaves to size 8
     - overflow 324; core_clk 3.52 ns, skew 0.531 ns at ss
   * - ``g11-nocg``
     - synthesis without gate inference
     - overflow 281; 40.82 mW, 444,983 um2, setup +0.617 ns; clock slew 160 ps at tt (fail)
   * - ``g11-leaves``
     - leaves of size 1 or 2 to size 4
     - overflow 245; core_clk 3.66 ns, skew 0.553 ns; electrical, clocks, slack and power pass
   * - ``g11-met1``
     - met1 reserve 35%
     - overflow 46; data slew 0.7535 ns and clock slew 151.7 ps (fail)
   * - ``g11-met2``
     - met1 35%, met2 25% (whole run)
     - overflow 25; SIGNOFF FAIL: clock slew 172.5 ps on 31 pins, data slew 0.770 ns, cell area 450,400 um2
   * - ``g11-slew``
     - tree slew aim 0.2 ns, size-8 leaves to 16, ECO with the slow-corner rules
     - 473,370 um2, 45.6 mW, scan_clk port skew 1.43 ns (fail)
   * - ``g11-spend``
     - the router's option to give slack beyond the target for area
     - setup +0.346 ns at global route, 35,743 cells; dropped
   * - ``g11-recover``
     - the flow's power recovery after global routing
     - the step stops: its power report needs one corner in a two-corner session; not run
   * - ``g11-release``
     - ``g11-leaves`` rebuilt at 56b9e0d, whole run with ``--record``
     - SIGNOFF PASS, 29 passed; the figures below

Clock trees
-----------

The gates add a stage of about 0.4 ns at ss to each gated register, and the tree builder balances the free registers to them.
Under twelve region buffers it also padded the tree above the buffers, with chains of single-load cells, and the latest register came at 4.45 ns.
One region gave 3.44 ns at placement and 3.52 ns routed, with 0.531 ns of skew.
Sizing weak cells, a slew aim of 0.2 ns and the router's own tree repair (4.18 ns at placement) did not bring the tree under 3.2 ns, and the attempts that sharpened the edges cost area, power or the scan_clk port skew.
Every SRAM clock hangs on the leaf of its slice's read data registers (finding P1), and every gate's registers lie within 200 um (finding P2, ``core_gate_spans.rpt``).

Global routing
--------------

The first gated layouts overflowed at the west edge, where the stage-1 registers, their port buffers, hold cells and first repeaters stood in the first 60 um.
With the registers of a row 50 um apart the overflow fell from 740 to 324.
What is left lies beside the port-0 pins of the column-1 SRAMs and where the channel between the first two columns meets the logic band, in gcells of about 20% cell density, mostly on met1.
Lower pin-access reserves there took it to 46 and 25, but the new routes broke the clock slew at tt and the data slew at ss, so the release keeps the reserves of release 1.0.

Buffers by cause
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``d11-ports``
     - ``g11-release``
   * - timing-driven placement
     - 8,493
     - 6,063
   * - setup repair
     - 2,162
     - 1,235
   * - pass-through middle repeaters
     - (in timing-driven placement)
     - 3,084
   * - slew, load and wire repair
     - 506
     - 537
   * - synthesis netlist
     - 787
     - 859
   * - port buffers
     - 603
     - 826
   * - clock trees, core_clk / dclk0 / dclk1 / dclk2 / scan_clk
     - 519 / 166 / 167 / 171 / 4
     - 1,273 / 167 / 157 / 179 / 4
   * - hold repair, functional / shift
     - 327 / 242
     - 322 / 930
   * - scan enable tree / antenna repair
     - 85 / 118
     - 206 / 111
   * - all buffers, inverters and delay cells
     - 14,350
     - 15,953

Timing-driven placement and setup repair fell with the enable multiplexers and the inv_8 chains that the stages at the west pins needed.
The middle repeaters are the cost of finding P4's slew and antenna rule: twelve inv_2 a bit where release 1.0 had about six inv_8.
The core tree grew with the 99 gates and their copies below which the builder puts its own leaves.
Port buffers rose with the pass-through registers at the edges, and the shift hold cells with the gated registers' later clocks and the extra margin on data inputs.
No class was found whose buffering no path needs: the router's slack-for-area option cost 0.7 ns of setup, and the flow's power recovery step does not run in a two-corner session.

Sign-off figures of ``g11-release``
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard-cell power, SRAM estimate
     - 41.52 mW, 47.88 mW
   * - cell area, placed cells
     - 446,762 um2, 35,133 (without taps, fill and SRAMs)
   * - setup at ss, hold
     - +1.075 ns, +0.048 ns
   * - clock slew at tt
     - 149.7 ps
   * - mutants, coverage
     - 27/30 and 18/20, lines 99.7%, branches 98.8%
   * - own clock report at ss
     - core_clk 3.104 to 3.657 ns (skew 0.553), scan_clk 3.724 ns, dclk0..2 2.68 / 2.40 / 2.30 ns
   * - global-route overflow
     - 245 tracks
