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

Global routing counts tracks in gcells of 6.9 um, 15 met2 tracks wide.
The macro is 683.10 um wide, exactly 99 gcells, and 416.54 um high, 60 gcells and 2.54 um.
Its LEF obstructs met1 and met2 from 0.62 um inside every edge, so an edge that lies 0.8 um outside a grid line puts only 0.18 um of obstruction into the gcell in front of it, and that gcell keeps its tracks.
Every edge with port-0 pins follows this rule: the west edges of columns 0 and 1 lie 0.8 um below a grid line, the east edge of column 2 0.8 um above one, row A's top edge 0.8 um above one and the bottom edges of rows B and C 0.8 um below one.
The two side edges of a macro share one grid phase, and so do its top and bottom, so the port-1 side of columns 0 and 1 puts 5.48 um into its gcell and the port-1 top edge of rows B and C 1.12 um.
Up to release 1.2 the west edge of column 1 put 4.90 um of obstruction into the gcell in front of its port-0 pins.
The floorplan check holds every macro at its place and every port-0 edge on the rule.

In front of each port-0 edge the rows are cut, so that no cell stands in the gcells that the pins' wires need.
The cut holds one routing track for each pin of the edge at the routing reserves, in whole gcells out to a grid line, and runs one gcell past the first and the last pin.
Side pins (addr0[8:2], clk0, csb0 and web0, 10 pins) leave sideways and turn onto vertical tracks, 15 in a gcell, so one gcell is cut, 6.10 um deep.
Data pins (din0, dout0, wmask0, addr0[1:0], and the port-1 pins addr1[8:7] that the macro puts on the same edge, 72 pins) turn onto horizontal tracks, 20 in a gcell, so four gcells are cut, 26.80 um deep.
The cut ends at the last port-0 data pin, so that the two tie cells of addr1[8:7] stand beside their pins, in the bus channel for row B and in the bands for rows A and C.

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
     - 1409.34 to 1440.36
     - 31.02
     - port 1 ties of rows A and B
   * - Row B
     - 992.80 to 1409.34
     - 416.54
     - slice 1, pins facing the bus channel
   * - Bus channel
     - 611.34 to 992.80
     - 381.46
     - pass-through stages and bus, ring logic
   * - Tie channel
     - 581.34 to 611.34
     - 30.00
     - port 1 ties of row C
   * - Row C
     - 164.80 to 581.34
     - 416.54
     - slice 2, pins facing the south band
   * - South band
     - 10.88 to 164.80
     - 153.92
     - command, aligner, framer and timestamp logic, host, test and reset pins

The columns leave strips of 375.48 um west of column 0, 372.60 um between columns 0 and 1 and 373.18 um east of column 2, and 63.70 um between columns 1 and 2.

.. list-table::
   :header-rows: 1

   * - Ring
     - West edge (um)
     - Row A
     - Rows B and C
     - Port 0 side pins face
   * - 0
     - 385.60
     - MX
     - R0
     - strip 0, west
   * - 1
     - 1441.30
     - MX
     - R0
     - strip 1, west
   * - 2
     - 2188.10
     - R180
     - MY
     - strip 2, east

Soft blockages keep cells out of the channels between macros during global placement.
Global placement aims at 50% density. In the bus channel it is held to 40% and in the strip between columns 0 and 1 to 30%, because the pass-through bus, the ring buses and the FIFO read sides meet where the two cross.
These caps are dropped before legalization.

The floorplan scripts also hold three structures that release 2.1 tried against the global-route overflow. They are off in every released layout and are switched on by the layout settings of the layout revisions ``r15`` and ``f21``.
``PLAN_ROW_C_NORTH`` lists the rings whose row C macro faces north (MX, 0.94 um lower, with its data edge on the grid), ``PLAN_STRUCTURES`` names the scripts that run after the keep-outs (``corner_zones`` cuts the rows in ``PLAN_CORNER_GCELLS`` gcells round each corner of ring 1's west edge, ``hub_region`` holds the aligner and the framer's entry east of ``PLAN_HUB_WEST_UM``), and ``make check-floorplan`` follows ``PLAN_ROW_C_NORTH``.
None of them reached 0 tracks, and the run record *Release 2.1 layout trials* gives their figures.

A taller bus channel at column 1
--------------------------------

Release 2.2 moves ring 1's row C macro south into the south band by whole gcell rows (``PLAN_ROW_C_SOUTH`` takes a ring and its move in rows).
Inside column 1 the free height is the same wherever the macros stand (2,018.24 um of core less three macros), so no macro place adds tracks across that column.
The move shifts capacity instead: the south band under column 1 is lightly used, while every overflowed edge left at column 1 lies in the lowest rows of the bus channel, just above row C.
The macro keeps its edges on the grid, its keep-outs, its halos and its tie-channel blockage, and the channel rows that it gives up take the channel's 40% density cap.
The spare clusters keep off the channel's foot over the moved macro too, and ``make check-floorplan`` holds the macro at its moved place.

The move k is derived from the rows that hold the overflow, not from the whole line.
The whole line's spare does not predict the overflow: across x = 1,459 um ``r13-release`` has 100 tracks free and ``f20-release`` 127, and both overflow.
``make congestion-report`` derives k from the first global route of a placement:

1. It takes the gcell rows of the bus channel at column 1 that hold an overflowed edge of the router, from x = 1,393 um (the corner, seven gcells into the strip) to 1,636 um (28 gcells into the column).
2. For each of the 28 edge lines inside the column it sums the spare tracks of those rows on met1 and met3 (capacity at the reserves less demand), and takes the worst line.
3. The rows must gain the tracks over at the corner and column 1, the worst line's shortfall, and 30 tracks kept free, because the first global route moves by 20 to 30 tracks on small placement changes.
4. One gcell row of the channel holds 16.4 to 16.6 horizontal tracks after the reserves and the straps (the channel's capacity at each line over its rows), so k is the tracks short over that figure, rounded up.
5. The south band under column 1 keeps the rows below the moved macro. At the same line they must hold all of the band's horizontal demand and 30 tracks more, since the host pins' logic and, with row C facing south, its port-0 data pins' keep-out stay in the band.

A placement is predicted to overflow when the tracks short are above 0.
The rule applied to the four layouts that overflow (reports on their first global routes):

.. list-table:: The derivation on the layouts that overflow
   :header-rows: 1

   * - Layout
     - Rows held, tracks over
     - Spare at the worst line
     - Tracks short
     - Prediction, k
     - South band after the move (capacity / demand + 30)
   * - ``r13-release``
     - 11 rows, 37
     - 0 (x = 1,449.0 um)
     - 67
     - overflow, 5
     - 264 / 276, short
   * - ``f20-release``
     - 13 rows, 34
     - -2 (x = 1,449.0 um)
     - 66
     - overflow, 5
     - 266 / 343, short
   * - ``r15-zones``
     - 9 rows, 16
     - -4 (x = 1,462.8 um)
     - 50
     - overflow, 4
     - 284 / 162, holds
   * - ``f21-zones``
     - 14 rows, 20
     - -8 (x = 1,462.8 um)
     - 58
     - overflow, 4
     - 283 / 162, holds

Every one of them is flagged.
The layout revisions take k from the placement that the move applies to, with each grade's orientation of row C:

- ``r15`` (83.3 MHz) keeps row C facing north and the corner zones, because ``r15-flip`` without the zones still overflowed at the corners of ring 1's west edge (rows B and C and the north band, 5 to 7 tracks each) that the zones cleared. From ``r15-zones``, k = 4 (27.6 um), and the south band holds.
- ``f21`` (100 MHz) keeps row C facing south without the zones, because facing north raised its tree estimate over the limit. From ``f21-base`` (39 tracks over in 15 rows, -3 at x = 1,449.0 um, 72 short), k = 5 (34.5 um), and the south band's rows keep 270 tracks against its 226 and 30 more.

The south band of ``r13-release`` and ``f20-release`` would not hold their own demand after the move; neither is laid out again.
Rows A and B of ring 1 stay, since the 31.02 um tie channel between them leaves no gcell to give, and any move north would take rows from domain 1's region in the north band.
Column 2's west edge carries 63% of the channel at x = 2,205 um on ``r15-zones``, so column 2 keeps its row C.

The rule did not hold on the placements that it sized (``runs/r15-f21-release-2.2.rst``).
The channel gained the tracks that it counted, but the demand of the rows above row C kept its height above the macro and moved down with it, because it belongs to the macro's top-west corner, where its pins' wires and the strip's meet.
``r15-south`` came to 26 tracks and ``f21-south`` to 41, so neither layout revision was routed, and the settings of ``flow/config_r15.mk`` and ``flow/config_f21.mk`` are those of these last attempts.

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

Each rail meets a met4 strap of its own net every 217 um, at one strap in eight of that net, and the rail of the same net one row up meets the next strap, so that the via stacks of neighbouring rails do not line up.
A full grid puts a stack of met1 to met4 vias on every rail under every strap, and global routing counts the met2 and met3 pads of each stack against its whole gcell.
With a stack on every rail each strap took about a quarter of the met3 tracks across the bus channel, and the straps every 27 um set the channel's horizontal capacity (run ``r13-vias`` in ``runs/r13-release.rst``).
With a feed every 217 um the worst static drop of the sign-off run rose from 0.45 mV (0.025%) in ``r12-release`` to 3.36 mV (0.187%), against the limit of 3%.
A rail piece that would meet no strap by that rule keeps its middle stack.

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
     - the builder's tree to the last level, whose cells are the 99 gates with their copies on the gated side and free last-level cells on the free side; each SRAM shares a free last-level cell with registers of its own slice
   * - dclkn
     - port wire of 240 to 440 um
     - mux and root gate side by side at the centre of the gate's loads
     - gated tree to the entry gate copies and the other gated registers, one leaf level behind each copy; a short free branch to the stop controller; ``gclkn`` driven by its own buffer beside the gate
   * - scan_clk
     - the core mux directly, and a clkbuf_16 under the pin that drives a buf_16 for each dclk mux (about 450 um for dclk1, 0.9 to 1.3 mm for dclk0 and dclk2)
     - the four muxes above
     - the functional trees

The last level of the core tree is built by script before the tree builder runs (``flow/core_leaves.tcl``).
Each gate is copied once for every group of its registers, and the free registers get free last-level cells, under one rule: a cell drives at most 12 registers and 34 fF of estimated load.
The estimate is the pins plus 0.2 fF/um of the larger of the group's half perimeter and a Steiner length over points spread in its box.
At 34 fF an sdlclkp_4 edge is 0.20 ns at ss and about 0.12 ns at tt, which keeps the registers under 140 ps at tt once the leaf wire is routed.
Groups fill from the sink farthest from the centre of those left, and a set's groups are filled again to their mean load, so that a gate's groups come out nearly equal.
An SRAM takes the free registers of its own slice nearest its clock pin into its group, so it is clocked with them and never behind a gate.

A copy drives its registers directly, because a copy that drives a few leaves adds a stage of about 0.3 ns to every gated register and needs a matching free stage.
Driving the registers directly takes 910 gate cells in place of release 1.1's 579, and removes the 1,216 tree cells that the builder put below and around them, so the core clock takes 3,821 um2 less (``runs/r12-release.rst``).

Each cell of the level is then chosen by its Liberty delay at its load, with a 0.25 ns edge at its input, to come nearest the mean delay of the copies as sdlclkp_4 (0.440 ns at ss).
Its output slew may be no worse than an sdlclkp_4's at the load limit.
The gated side chooses between sdlclkp_4 and sdlclkp_2, and 101 light groups take the sdlclkp_2.
The free side chooses between clkbuf_4, clkbuf_8, clkdlybuf4s15_2, clkdlybuf4s18_2 and bufbuf_8.
A clkbuf_4 is about 50 ps faster than an sdlclkp_4 at the same load, so heavy free groups take it and light ones a clkdlybuf4s cell.
Each gated register thus sees the same number of stages as a free one, and on the nets of the level above the last the free registers come 0.017 to 0.065 ns before the gated ones at ss.
At tt and ff the two sides come within 0.03 ns of each other, in either order, and the hold repair covers it.

The level and its nets are dont_touch, so neither the tree builder nor any later repair resizes or buffers them.
The builder then builds the core tree in a run of its own, to the inputs of the level, without counting the time behind them, from clkinv_16, inv_16, inv_12 and clkbuf_16 only, with at most 0.35 ns of skew.
Its tree is kept, and the flow's own run builds the design clocks afterwards with the time behind their root and entry gates counted, which their free registers need.
Counting that time for the core tree gave eleven levels and 4.5 ns, and weak cells (clkinv_8, clkinvlp_2) on its latest paths took up to 0.45 ns each.
After the trees the flow sets upper-tree cells of size 6 or less to size 8, and builder leaves of size 4 or less to size 8 where they drive more than four loads, but never a cell of the last level.
It also sets the core clock mux and the three dclk muxes, which the RTL instantiates as mux2_4, to mux2_8. On the same tree that takes 0.06 ns off the mux's arc into the first tree cell and about 0.1 ns off every core_clk and scan_clk path, which brought scan_clk from 3.227 to 3.134 ns in release 1.2. On the dclk0 mux it took 0.075 ns off scan_clk's arc in release 1.3.
The clock report gives the free-minus-gated difference of mean arrivals on each net of the level above the last.

The tree builder aims at a slew of 0.25 ns at its sinks, its cells run at most 1,000 um apart and its leaf clusters span at most 200 um.
Its result moves by up to 0.6 ns on core_clk for small changes of its sinks (``runs/r12-release.rst``), so every new netlist or last level needs the clock report.
bufinv cells are kept out of the trees, because as a root one cost 0.5 ns at ss.
The scan_clk trunk buffers are not clocks of the functional constraints, so the flow builds and keeps them by hand.
In shift mode the paths between the functional domains get a hold check of their own. The flow repairs it after global routing with both modes timed together, so that the repair costs no functional setup.

Insertion budget
----------------

Every clock has at most 3.5 ns of insertion delay at ss, and the skew is at most 0.6 ns on core_clk and 0.5 ns on each dclk.
The release aims at 3.2 ns of insertion and 0.5 ns of core_clk skew.
The budget below is set by time at ss with the 5% late derate.
The last level's row comes from the sdlclkp_4 table: 0.40 ns at 15 fF and 0.47 ns at 35 fF with a 0.25 ns input edge, 0.49 ns derated at the load limit.
The tree's row takes release 1.0 as its reference, which reached its leaf inputs about 1.9 ns after the mux through nine cells of 0.21 ns.

.. list-table::
   :header-rows: 1

   * - Path and stage
     - Budget
     - Release 1.3, latest core_clk register
   * - pin and root mux
     - 0.45
     - 0.39
   * - tree from the mux to the last level's input
     - 2.15
     - 2.00 (8 cells)
   * - last-level cell and its registers
     - 0.52
     - 0.60
   * - core_clk total
     - 3.12, aim 3.2, limit 3.5
     - 2.983
   * - scan_clk to the core registers
     - 0.48 to the mux output, then the core tree, aim 3.2
     - 0.46, total 3.055
   * - scan_clk through a dclk mux
     - trunk 0.70, mux and root gate 0.77, tree 1.73
     - dclk0 0.82, 0.89, 1.55 (3.254); dclk1 2.778; dclk2 2.833

Skew is the latest minus the earliest late arrival, so the derate adds only 5% of the real spread.
The 0.5 ns aim thus allows about 0.47 ns of real spread, shared by the upper tree, the load spread of the last level, the gated-to-free match and the SRAM branches.
Unevened, the last level's loads would spread from 5 to 43 fF and its delay by 0.14 ns, so the groups are filled to their mean and light groups take a slower cell.

Measured clocks
---------------

Insertion is the latest clock arrival at a register or SRAM clock pin, and skew is the spread of all arrivals of the clock, both in ns, in run ``r13-release`` with extracted parasitics.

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
     - 2.983
     - 0.380
     - 1.752
     - 0.239
     - 1.245
     - 0.185
   * - dclk0
     - 2.448
     - 0.221
     - 1.344
     - 0.100
     - 0.915
     - 0.067
   * - dclk1
     - 2.380
     - 0.061
     - 1.334
     - 0.059
     - 0.913
     - 0.054
   * - dclk2
     - 2.313
     - 0.050
     - 1.306
     - 0.064
     - 0.893
     - 0.054
   * - scan_clk
     - 3.254
     - 0.579
     - 1.843
     - 0.335
     - 1.273
     - 0.251

scan_clk reaches the domain 0 registers through the dclk0 mux 54 ps past the release's 3.2 ns aim, within the 3.5 ns limit (``runs/r13-release.rst``).

The worst clock pin slew at tt is 133.9 ps, read with the extraction rules that sign-off uses, against the limit of 150 ps and the aim of 140 ps.
