Kowloon-SKB floorplan and clocks
================================

The block is laid out flat, with its nine SRAMs in three columns, one column for each ring, and three rows of macros between a north band, a bus channel and a south band.
Each design clock domain keeps its gated logic in its own third of the north band, under its link pins, and every clock tree starts at a pin on the north edge.
The scripts in ``flow/`` derive every coordinate below from the core outline and the macro's LEF, so the figures change with the measured area.
Figures of a layout name their run, which is described in ``runs/``.

Outline
-------

The outline is sized from the first synthesis at FIFO_DEPTH = 20, before the flip-flops are swapped for scan flip-flops.
That netlist has 24,180 cells with 381,700 um2 of cell area, and the nine macros of 683.10 x 416.54 um add 2,560,846 um2.
At 45% starting utilization the core needs 6,538,991 um2, which at 1.6:1 is 3,234.6 x 2,021.6 um.
Rounded to whole rows and sites the core is 3,234.26 x 2,018.24 um (742 rows of 7,031 sites), at 45.1%, and a margin of 10 um gives a die of 3,254.56 x 2,041.60 um (run ``d20-leaves``).

That outline is frozen from the RTL freeze on.
The flow sets the die and the core by their corners (``DIE_AREA`` and ``CORE_AREA``), so a later netlist keeps them, and the sign-off goal on the die area holds it within 1%.
At the FIFO_DEPTH of 11 that the size correction of the specification set, the netlist starts at 43.98% of the same core (floorplan check of run ``d11-ports``).

Bands and macros
----------------

Each macro's top edge lies 0.8 um above a multiple of 6.9 um, where columns of these SRAMs route cleanly.
The bands are, north to south (y in um from the die's origin):

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - Band
     - y
     - Height
     - Contents
   * - North band
     - 1856.90 to 2029.12
     - 172.22
     - link, clock and reset pins, the three domain regions, the FIFO read multiplexers, slice 0 registers
   * - Row A
     - 1440.36 to 1856.90
     - 416.54
     - slice 0 of each ring, pins facing north
   * - Tie channel
     - 1408.40 to 1440.36
     - 31.96
     - port 1 ties of rows A and B
   * - Row B
     - 991.86 to 1408.40
     - 416.54
     - slice 1, pins facing the bus channel
   * - Bus channel
     - 610.40 to 991.86
     - 381.46
     - pass-through stages and bus, ring logic
   * - Tie channel
     - 580.40 to 610.40
     - 30.00
     - port 1 ties of row C
   * - Row C
     - 163.86 to 580.40
     - 416.54
     - slice 2, pins facing the south band
   * - South band
     - 10.88 to 163.86
     - 152.98
     - command, aligner, framer and timestamp logic, host, test and reset pins

The columns leave a strip of 374.90 um west of columns 0 and 1 and east of column 2, and 60 um between columns 1 and 2.

.. list-table::
   :header-rows: 1

   * - Ring
     - West edge (um)
     - Row A
     - Rows B and C
     - Port 0 side pins face
   * - 0
     - 385.02
     - MX
     - R0
     - strip 0, west
   * - 1
     - 1443.48
     - MX
     - R0
     - strip 1, west
   * - 2
     - 2186.84
     - R180
     - MY
     - strip 2, east

Soft blockages keep cells out of the channels between macros during global placement.
Global placement aims at 50% density. In the bus channel it is held to 40% and in the strip between columns 0 and 1 to 30%, because the pass-through bus, the ring buses and the FIFO read sides meet where the two cross.
These caps are dropped before legalization.

Design clock domains
--------------------

Every register and clock gate behind a dclk mux, the FIFO entries among them, is placed in an exclusive region in its domain's third of the north band.
The region spans the third less 20 um on each side, from 40 um above row A to two rows below the core's top edge, and is cut into three boxes of 13 rows with three free rows between them.
Tree, repair and port buffers, which join no region, are placed in those gaps.
A domain holds 2,053 registers and gates with 54,198 um2, so its region is filled to 49%.

The link pins of a domain are spread over its third in bit order, so the FIFO entries are placed in bit slices under their pins.
Each entry's 98 registers then spread over the whole width of the FIFO, about 1 mm.
Before the tree is built, each entry gate is copied once for every 200 um that its registers span, and each copy drives the registers of its own stretch.
A domain then has 100 to 108 entry gates in place of 20.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Ports
     - Edge
     - Place
   * - ``core_clk``, ``scan_clk``
     - north
     - centre of the die, scan_clk 20 um west of core_clk
   * - ``dclkn``, ``gclkn``
     - north
     - centre of third n (dclk1 40 um east of it), gclkn 10 um east of dclkn
   * - ``linkn_*``, ``drstn_n``
     - north
     - spread over third n, data bit 0 westmost
   * - host, ``trigger``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - south
     - spread over the middle third
   * - ``scan_in``, ``scan_out``
     - south
     - middle third, placed after the chains are stitched
   * - ``pass_in_*``
     - west
     - spread over 620.4 to 981.9 um, bit 0 lowest
   * - ``pass_out_*``
     - east
     - the height of the pass_in pin of the same bit

Signal pins are on met2 (north and south edges) and met3 (west and east edges).

Each edge spreads its pins between the pins already placed on that edge only.
The two ends of the pass-through bus therefore take the same slots, at 621.86 to 980.22 um on the met3 tracks, and each bit runs straight across.
The floorplan check fails if a pass_out pin lies more than one met3 track (0.68 um) above or below its pass_in pin.
Neighbouring bus pins are at least two tracks apart, so that tolerance cannot match a pin to the row of another bit.
Up to release 1.1 the spreader counted the pins of every edge as taken. The pass_in pins were then packed into the lower half of the stretch, and the pass_out pins were placed 178.16 um above them (*Integration notes*, *Pins and supplies*).

Power grid
----------

The standard cells take their supplies from met1 rails.
met4 straps of 1.6 um run north to south at a pitch of 27.14 um, and met5 straps of 1.6 um run east to west at a pitch of 27.2 um.
The met5 straps are the block's supply pins, VDD and VSS.
Over each SRAM only met5 runs, and it lands on the macro's own met4 supply bars (vccd1, vssd1).

Clock structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - Pin to mux
     - Mux and gate
     - Tree
   * - core_clk
     - mux under the pin
     - ``u_core_clk_mux``
     - a tree under each of twelve regions (four columns by three rows of the die) and one to the twelve; each SRAM has its own leaf beside its clock pin, a copy of the nearest register leaf on the same input
   * - dclkn
     - port wire of 240 to 440 um
     - mux and root gate side by side at the centre of the gate's loads
     - gated tree to the entry gate copies and the other gated registers, one leaf level behind each copy; a short free branch to the stop controller; ``gclkn`` driven by its own buffer beside the gate
   * - scan_clk
     - the core mux directly, and a clkbuf_16 under the pin that drives a buf_16 for each dclk mux (about 450 um for dclk1, 0.9 to 1.3 mm for dclk0 and dclk2)
     - the four muxes above
     - the functional trees

The tree builder balances each clock to within 0.2 ns and aims at a slew of 0.25 ns at the registers.
Its cells run at most 1,000 um apart and its leaf clusters span at most 200 um.
As one tree over the whole die the core tree took 3.4 ns before routing (run ``d20-rtl3``).
The flow therefore puts a buffer at the centre of the registers of each region before the tree is built, so that the builder makes a tree under each and one to the twelve.
Once the trees are built the region buffers are taken out, because each only repeated the upper tree's leaf in front of it.
The cells that drove them take size 16, and every other upper-tree cell of size 4 or less takes size 8, because the builder balances the regions with cells as small as size 1 to 4 whose delay grows once the long wires are routed.
Leaves of size 4 or less that drive more than four registers take size 8, and so does a leaf driver shared with an SRAM's leaf copy, so that every register clock pin stays under 150 ps at tt.
The tree builder's result moves by up to 0.9 ns on core_clk for a change of a few cells in the netlist (``runs/d11-ports.rst``), so every new netlist needs the clock report.
bufinv cells are kept out of the trees, because as a root one cost 0.5 ns at ss.
The scan_clk trunk buffers are not clocks of the functional constraints, so the flow builds and keeps them by hand.
In shift mode the paths between the functional domains get a hold check of their own. The flow repairs it after global routing with both modes timed together, so that the repair costs no functional setup.

Insertion budget
----------------

Every clock has at most 3.5 ns of insertion delay at ss, and the skew is at most 0.6 ns on core_clk and 0.5 ns on each dclk.
The table gives the latest path of each clock in run ``d11-ports``, at ss with the 5% late derate and extracted parasitics, in ns, as the clock report splits it.

.. list-table::
   :header-rows: 1

   * - Clock and path
     - Pin and trunk
     - Mux
     - Gate
     - Tree
     - Total
   * - core_clk, FIFO 0 write pointer synchronizer
     - 0.02
     - 0.39
     - -
     - 2.31 (8 cells)
     - 2.72
   * - dclk0, FIFO entry
     - 0.14
     - 0.75, with the gate
     -
     - 1.40 (entry gate copy 0.80)
     - 2.29
   * - dclk1, FIFO entry
     - 0.20
     - 0.80, with the gate
     -
     - 1.44 (entry gate copy 0.81)
     - 2.44
   * - dclk2, FIFO entry
     - 0.18
     - 0.78, with the gate
     -
     - 1.33 (entry gate copy 0.73)
     - 2.29
   * - scan_clk, core register
     - 0.07
     - 0.41
     - -
     - 2.31
     - 2.79
   * - scan_clk, FIFO 0 entry
     - 0.70
     - 0.77, with the gate
     -
     - 1.40
     - 2.86

On this path the core tree has 8 cells after the mux.
In shift mode the scan_clk trunks make the dclk paths 0.40 to 0.58 ns longer, and the core tree sees nearly the edge it has under core_clk.

Measured clocks
---------------

Insertion is the latest clock arrival at a register or SRAM clock pin, and skew is the spread of all arrivals of the clock, both in ns, in run ``d11-ports`` with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss insertion
     - ss skew
     - tt insertion
     - tt skew
     - ff insertion
     - ff skew
   * - core_clk
     - 2.724
     - 0.563
     - 1.583
     - 0.327
     - 1.123
     - 0.238
   * - dclk0
     - 2.287
     - 0.186
     - 1.219
     - 0.077
     - 0.815
     - 0.052
   * - dclk1
     - 2.442
     - 0.139
     - 1.310
     - 0.053
     - 0.877
     - 0.033
   * - dclk2
     - 2.288
     - 0.139
     - 1.229
     - 0.061
     - 0.829
     - 0.047
   * - scan_clk
     - 2.864
     - 0.638
     - 1.621
     - 0.327
     - 1.148
     - 0.238

The forwarded clocks reach ``gclk0`` to ``gclk2`` 1.22 to 1.35 ns after their dclk pins at ss, and 1.75 to 1.87 ns after scan_clk in shift mode.
At ss much of the core_clk skew is the derate, because the earliest arrival is taken 5% early and the latest 5% late over a tree of about 2.7 ns. The core_clk skew of 0.563 ns leaves 37 ps to its limit.
scan_clk has no skew limit, because no scan chain crosses a domain.
