d20-caps: global routing at the middle of the die
=================================================

``d20-copies`` met its clock targets with estimated wires, but its global route overflowed by 950 tracks, nearly all horizontal, in the bus channel below the west corner of column 1:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand (tracks)
     - Capacity after the adjustments
     - Overflow
   * - met1
     - 156,715
     - 639,625
     - 559
   * - met2
     - 165,523
     - 657,705
     - 130
   * - met3
     - 188,559
     - 705,472
     - 261
   * - met4
     - 70,853
     - 659,114
     - 0

Cause
-----

At a target density of 0.5 the placer packed the three rings, the command, aligner and framer logic and both pass-through stages into one cluster where the bus channel crosses the strip between columns 0 and 1.
The 257 wires of the pass-through bus run east to west through the same gcells, and the read sides of FIFOs 0 and 1 come down the strip into them.
Ring 0's logic sat east of its column there too, on the side away from its macros' pins.

Fix
---

``flow/macro_place.tcl`` holds the bus channel to 40% and the strip between columns 0 and 1 to 30% during global placement.
The pass-through stages then moved to their edges, ring 0 and ring 2 to their own columns, and the core logic into the strip and the south band.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - core_clk, ss
     - scan_clk, ss
     - WNS after the tree
   * - ``d20-copies``
     - 950
     - 2.46 ns
     - 3.26 ns
     - +0.08 ns
   * - ``d20-caps``
     - 33
     - 3.36 ns
     - 3.81 ns
     - +2.36 ns

The overflow of ``d20-caps`` is that of a global route that kept 65% of met1 for routing (an adjustment of 0.35), and what is left sits at the corners of the macros, one track at a time.
Lowering the reserves further (0.3, 0.3 and 0.05 on met1 to met3) brought it down to 30, never to 0.
The flow therefore keeps its adjustments of 0.45, 0.35, 0.1 and 0.1, with which the final placement reports 184 and routes clean (``d20-route``).

Cost in clock insertion
-----------------------

With the cells spread over the whole die, the core clock tree had to reach the pass-through stages at both side edges, 2.8 mm from its pin, and core_clk rose to 3.36 ns.
The tree builder bridged the way from the pin with a chain of eight inverters, each driving only the next.
A trunk of strong buffers from the pin to a mux at the centre of the registers gave 3.9 ns and was dropped: the builder's tree below the mux kept its depth.
Two changes brought the clocks back:

- the tree builder's cells may stand up to 500 um apart (``-distance_between_buffers``), which brought core_clk to 3.06 ns with estimated wires;
- scan_clk drives only cells within a few microns of its pin: the core mux, a buffer for the dclk1 mux, and one strong buffer for each of the long wires to the dclk0 and dclk2 muxes, which cut 0.3 ns that the port's slow edge had cost, to 3.25 ns.

These settings went into ``d20-route``.
