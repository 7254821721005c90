d20-columns: design clock trees and the FIFO entries
====================================================

With the FIFOs held in the north band (``d20-regions``), the tree builder still gave each design clock 2.9 to 3.4 ns of insertion and about 80 mm of wire, for 2,034 registers in a strip of 1 mm by 0.11 mm.
dclk0 reached its last register 2.5 ns after its first clock gate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at ss, tree builder
     - Skew
     - Tree wire
   * - dclk0
     - 3.30 to 3.36 ns
     - 0.065 ns
     - 83.0 mm
   * - dclk1
     - 2.85 to 2.90 ns
     - 0.050 ns
     - 80.4 mm
   * - dclk2
     - 3.35 to 3.40 ns
     - 0.056 ns
     - 79.7 mm

Cause
-----

The link pins of a domain spread over its third in bit order, and the registers of bit n of all twenty entries sit under the pin of bit n.
So the 98 registers behind one entry gate spread over the whole millimetre, and each of the twenty entry gates needed a tree of its own across it.
The root mux stood at the centre of its own loads, which the free branch to the stop controller, placed at the core end of the region, pulled 250 um away from the gate.

Experiment: entries in columns
------------------------------

``d20-columns`` placed the entries before global placement, entry k in the k-th of twenty columns of 52 um, with bit n of every entry in the same row.
Each entry gate then drove one compact block, and the trees shrank. The range of insertion covers the trials with and without the later tree settings:

.. list-table::
   :header-rows: 1

   * - Run
     - dclk tree wire
     - dclk insertion, tree builder
     - Global route overflow
   * - ``d20-regions``
     - 80 to 83 mm
     - 2.85 to 3.40 ns
     - -
   * - ``d20-columns``
     - 19 to 21 mm
     - 2.15 to 2.65 ns
     - 17,732

Global routing then overflowed over all three thirds of the north band, almost all of it horizontal: each link bit and each read multiplexer input now crossed the whole FIFO along its row, 98 nets and more across every third.
The columns were dropped.

Fix
---

The entries stay in bit slices, where their data nets are short, and ``flow/cts_pre.tcl`` gives the clock the short leaves instead:

- each entry gate is copied once for every 200 um that its registers span, and each copy drives the registers of its own stretch (247 copies in ``d20-route``, 100 to 107 entry gates for each domain);
- the root mux and gate stand side by side at the centre of the gate's loads;
- each ``gclkn`` port gets its own buffer beside the gate, joined only after the tree is built, because the tree builder balanced it with the registers and delayed the port from 1.2 to 2.9 ns;
- bufinv cells are kept out of the trees, because as a root one cost 0.5 ns at ss;
- the tree builder's leaf clusters span up to 200 um.

The equivalence job takes the copies as copies of their gate (``tools/README.rst``).
With these ``d20-copies`` had, at ss with estimated wires, dclk insertion of 2.42 to 2.61 ns, skew under 0.12 ns, and 3.26 ns on scan_clk.
Its global route overflowed by 950 tracks where the bus channel crosses the strip between columns 0 and 1, which ``d20-caps.rst`` takes up.
