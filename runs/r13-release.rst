Release 1.3 layout runs (r13)
=============================

These runs keep the RTL, the netlist (FIFO_DEPTH = 11), the outline, the pins, the modes, the clock structure of release 1.2 and the global-route reserves (met1 0.45, met2 0.35, met3 and met4 0.10).
They change the macro places, the rows in front of the macros' pins and the rail via stacks of the power grid.
Overflow is the total of the final table of the first global route, before the flow's repairs, in tracks over the adjusted capacity.
Clock figures come from the own clock report at ss with the 5% late derate, on extracted wires of the routed layout.
Congestion by layer, place and net class comes from ``make congestion-report``, which routes the tree stage again exactly as the global route stage does and keeps the routes (it reproduced each table below to the track).

Diagnosis on ``r12-release``
----------------------------

The layout ``r12-release`` was rebuilt to the tree stage from commit f0353b1 and routed again by the congestion report: 172 tracks over on 160 gcell edges, 116 of them counted on met1, 13 on met2 and 43 on met3, as in the release.
The router reports each overflowed edge by direction only, so the report rebuilds each layer's capacity from the tracks, the macros' obstructions, the cells' met1 shapes and the power grid.
That model gives the router's own capacity on 149 of the 160 edges and its usage on 159, and it is one track off on the others.

.. list-table:: Overflow of ``r12-release`` by place
   :header-rows: 1
   :widths: 46 14 40

   * - Place
     - Tracks over
     - Layers over the model's capacity
   * - bus channel under column 1, west end (x 1,400 to 1,560 um)
     - 133 on 123 edges
     - met1 95, met3 38
   * - bus channel between columns 0 and 1
     - 14
     - met1 11, met2 2, met3 2
   * - port-0 side edges of ring 1 (rows A and C)
     - 6
     - met2 6
   * - port-0 data edges of ring 1 (rows A and B)
     - 5
     - met1 5
   * - port-1 data edges, tie channels and bands
     - 14
     - met1, met2

The 1,862 net crossings of the overflowed edges under column 1 are 27.4% pass-through bus, 19.7% ring 0 and ring 1 logic behind repair buffer chains, 6.4% ring 1 logic, and the rest ring 2, framer, command, aligner and unnamed logic; over all 160 overflowed edges SRAM pins take 4.9% of the 2,402 crossings, clock nets 2.2% and tie cells none.
The cells in the overflowed gcells fill 20% of them.

Across the whole height of the bus channel (gcell rows 85 to 142), the horizontal demand at x = 1,500 um was 439 of 432 met1 tracks and 382 of 385 met3 tracks, 100.5%, against 67% at x = 1,300 um and 94% at x = 1,700 um.
The met3 capacity across the channel is 522 tracks in a gcell column without a met4 strap and 383 to 385 in one with a strap: the met1 to met4 via stacks of the rails, one on every rail under every strap, take 137 met3 tracks in each strap column, and a strap stands every 27 um.
The vertical demand across the strip between columns 0 and 1 at the middle of row C was 325 of 419 met2 tracks and 128 of 277 met4 tracks, and the other strips used under a tenth of theirs.

Of the plan's three causes, the figures point at demand placed into the crossing: the horizontal cut where the strip meets the bus channel carries the pass-through bus, the traffic of rings 0 and 2 to the core logic and ring 1's own logic, and it is full across the whole channel.
The partly blocked gcells at the port-0 edges account for 11 tracks, and the strip's width for none (its vertical tracks were at most 78% used).
The capacity of that cut is set by the rail via stacks under the straps.

.. image:: images/r12-release_congestion.png
   :alt: congestion map of r12-release

The maps show the worse direction of each gcell against the model's capacity (orange over 90%, yellow over 80%, green over 60%) and the router's overflowed edges in red.
The top row of gcells, only 6.1 um high, reads orange in every map because the model gives a partial gcell its tracks in proportion; the router reported no overflow there.

Structures
----------

The plan's structures were judged at global route in its order, each on the one before it and kept only where it lowered the overflow.

1. Pin edges on the grid (``r13-grid``): every port-0 edge 0.8 um outside a gcell line, rows B and C moved up 0.94 um, and the rows cut in front of each port-0 edge (``doc/floorplan.rst``, *Bands and macros*). 143 tracks; the port-0 side and data edges of ring 1 went from 11 tracks to 5.
2. Demand at the pin edge (``r13-band``): the cells that drive or take ring 1's port-0 pins in 20 um bands just beyond the cut rows, and the density caps of the bus channel and the strip held again through an incremental placement after the repair buffers were added. 165 tracks, so it was not kept. Ring 1's address and control drivers and its read-data registers already stood beside their pins. Its write-data registers stood in the north band, and in a band they only move the long wire from their inputs to their outputs: the strip carries the same 64 wires of slices 1 and 2 either way.
3. Strip widths from demand (``r13-strips``): column 0 moved 69.00 um (10 gcells) west, widening the strip between columns 0 and 1 to 441.60 um. 198 tracks, with the horizontal edges of the bus channel worse (met1 111, met3 59 against 86 and 41), as finding S4 foresaw, so it was not kept.

All three missed 0 tracks.
The diagnosis names a fourth cause, the capacity that the rail via stacks take from the cut, and the structure that removes it was tried next:

4. Rail via stacks (``r13-vias``): each rail meets one met4 strap in eight of its net, staggered from rail to rail (``flow/rail_vias.tcl``; ``doc/floorplan.rst``, *Power grid*). 67 tracks, and 42 with the routed layout's final tree (``r13-release``). The met3 capacity of the whole layout rose from 643,170 to 751,735 tracks and that of met2 from 659,897 to 741,815.

Two changes followed that keep the placement: the pass-through repeaters that the cut rows pushed along their rows drive pieces of up to 653 um, and after global routing those over 300 um become inv_4 (36 cells), and the three dclk muxes take the mux2_8 after the tree, as the core mux did in release 1.2.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Run
     - Change
     - Result
   * - ``r13-diagnosis``
     - ``r12-release`` rebuilt to the tree stage from f0353b1
     - 172 (met1 116, met2 13, met3 43), as released
   * - ``r13-keepout``
     - structure 1 with the keep-outs as hard placement blockages
     - failed at detailed placement: 1,691 tap cells and pass-through registers lay under the blockages; the keep-outs became cut rows
   * - ``r13-grid``
     - structure 1
     - 143 (met1 86, met2 16, met3 41); bus channel 111, port-0 edges 5
   * - ``r13-band-try``
     - structure 2, with the core clock mux (the driver of clk0) among the band's cells
     - failed at detailed placement: the mux, placed under its pin, lay outside its band; clock pins were then left out
   * - ``r13-band``
     - structures 1 and 2
     - 165 (met1 94, met2 27, met3 44); not kept
   * - ``r13-strips-try``
     - structure 3 with a script that moved all three columns west
     - 452, with the gap between columns 1 and 2 over by 105 on met2; not the structure, the script was corrected
   * - ``r13-strips``
     - structures 1 and 3
     - 198 (met1 111, met2 28, met3 59); not kept
   * - scratch trials
     - structure 1 with the rail vias thinned in a scratch copy of the flow that was not committed: every second stack in the bus channel with the pads left in place, then without them, one in four in the channel, one in four everywhere, one in eight, one in sixteen; also the placer's routability mode, a 20% cap over the crossing, a 10% cap at the corner above ring 1's row C
     - 162, 108, 74, 70 (met1 54, met2 6, met3 9, met4 1), 44 (met1 37, met2 6, met3 1), 48; 65, 64, 18; the thinning was kept at one in eight, where the gain stopped
   * - ``r13-vias``
     - structures 1 and 4 (the first committed form)
     - 67; routed; sign-off slew failed on 8 pass-through pins at ss (0.827 ns against 0.75), setup +0.907 ns, hold +0.093 ns, core_clk 2.980 ns
   * - ``r13-corner``
     - ``r13-vias``, the repeaters kept within 20 um of their points by moving them to nearby rows, and the 10% corner cap
     - 61; core_clk 3.235 ns, over the 3.2 ns aim; not kept
   * - ``r13-rows``
     - ``r13-vias`` with the repeaters moved to nearby rows
     - 65; core_clk 3.162 ns, scan_clk 3.224 ns; electrical and slack passed
   * - ``r13-stripcap``
     - ``r13-rows`` and a 20% cap over the strip's east 120 um, where ring 1's cells gather
     - 32; core_clk 3.338 ns, scan_clk 3.412 ns; not kept
   * - ``r13-stripcap12`` and ``r13-rows12``
     - the two above with the core tree's leaf clusters held to 12 sinks
     - 53 and 51; core_clk 3.239 and 3.247 ns; not kept
   * - ``r13-sized``
     - ``r13-vias`` and the repeaters over 300 um sized up after global routing
     - 67; core_clk 2.976 ns, scan_clk 3.367 ns through the dclk0 mux; electrical and slack passed
   * - ``r13-release``
     - ``r13-sized`` and the dclk muxes as mux2_8
     - 42 (met1 35, met2 5, met3 1, met4 1); the release layout

The overflow of the first global route moves by 20 to 30 tracks with small changes of the placement or of the tree, as the pairs ``r13-vias`` and ``r13-sized`` (the same 67) and the scratch trials show, so single differences of that size were not read as gains.
The core tree moves in the same way: the runs above spread core_clk insertion over 2.976 to 3.338 ns with no change to the tree stage, and the dclk0 tree behind its root gate over 1.42 to 1.55 ns.
The placements with the lowest overflow (``r13-stripcap``, 32 tracks) came with the latest trees, so the release keeps ``r13-vias``'s placement, whose tree was the earliest.

Release layout
--------------

.. image:: images/r13-release_congestion.png
   :alt: congestion map of r13-release

.. list-table:: ``r12-release`` and ``r13-release``
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``r12-release``
     - ``r13-release``
   * - overflow of the first global route (met1 / met2 / met3 / met4)
     - 172 (116 / 13 / 43 / 0)
     - 42 (35 / 5 / 1 / 1)
   * - overflow under column 1 and between columns 0 and 1, bus channel
     - 133 and 14
     - 8 and 25
   * - horizontal demand across the bus channel at x = 1,500 um
     - 100.5%
     - 84.1%
   * - met3 tracks across the channel in a strap column
     - 383 to 385 of 522
     - 504 to 506 of 522
   * - core_clk at ss, earliest to latest
     - 2.666 to 3.062 (skew 0.396)
     - 2.603 to 2.983 (skew 0.380)
   * - core_clk split: pin, mux, trunk, tree with the last level
     - 0.037, 0.356, 0.619, 2.051
     - 0.037, 0.353, 0.467, 2.126 (0.599 in the last level)
   * - scan_clk through the core / dclk0 / dclk1 / dclk2 mux
     - 3.134 / 3.013 / 2.959 / 3.009
     - 3.057 / 3.263 / 2.770 / 2.800
   * - dclk0 / dclk1 / dclk2, skew
     - 2.241 / 2.503 / 2.508, 0.112 / 0.142 / 0.151
     - 2.441 / 2.380 / 2.313, 0.220 / 0.063 / 0.052
   * - dclk0 tree behind the root gate
     - 1.204
     - 1.542
   * - core_clk at tt and ff (skew)
     - 1.811 (0.244), 1.287 (0.197)
     - 1.750 (0.234), 1.244 (0.178)

Of the remaining 42 tracks, 33 lie in the corner where the strip between columns 0 and 1 meets the bus channel above ring 1's row C, on met1 (the model's met1 capacity is exceeded by 30 there, met3 by 1).
Row C's top edge is a port-1 data edge, which the grid rule leaves 1.74 um above a gcell line, so its obstruction takes 1.12 um of the gcell row along it.
The 313 crossings of the overflowed edges in the bus channel between columns 0 and 1 are 28.7% ring 1 logic, 12.1% framer logic and 10.2% pass-through bus; ring 1's write data for row C (din0 of slice 2) comes from registers in the north band and passes the corner on its way to the south band.

scan_clk misses the release's 3.2 ns aim through the dclk0 mux by 63 ps, with the 3.5 ns limit met.
Its tree behind the root gate is the builder's, as in release 1.2, and took 1.542 ns here against 1.204 ns in ``r12-release``: leaf clkbuf_16 0.353 ns with 14 loads, the FIFO entry gate copy 0.483 ns, and the two levels that the builder puts behind every FIFO 0 gate copy 0.372 ns.
The mux2_8 took 0.075 ns off the mux arc.
No trial of this release changed the dclk trees themselves.

What was not run: the routed layouts of ``r13-grid``, ``r13-band`` and ``r13-strips`` (judged at global route only), the layer split of the runs whose table was not kept (``r13-vias``, ``r13-corner``, ``r13-rows`` and the runs with caps), and a detailed route of the scratch trials.
