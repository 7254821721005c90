Layout runs
===========

Each run below is a layout of ``kowloon_skb`` at FIFO_DEPTH = 20 unless its row says otherwise, made with ``make`` from the scripts in ``flow/``.
The runs from ``fix-d20`` on take the RTL after the sequencer change of the specification's freeze note, and their hold column is the worst hold at ff of the functional mode alone where the shift mode was not timed.
``d20-rtl`` and ``d20-slew`` take a revised RTL, whose synthesis has 24,281 cells in place of 24,463, and ``d20-rtl3``, ``d20-split`` and ``d20-leaves`` a later one with 24,180 cells.
Runs that decided something have a record of their own in this folder.
The layouts before ``d20-split`` were not committed when they were made, so their rows read "uncommitted". ``d20-split`` is the layout of commit a6b11b5, whose whole sign-off run is excerpted in ``signoff/reports/``. ``d20-leaves`` was not committed when it was made.

The figures are the flow's own. Before routing they rest on estimated wires, and up to the clock tree on ideal clocks.

- WNS and TNS: setup at ss_100C_1v60, in ns.
- Hold: the worst hold slack at ff_n40C_1v95, in ns, from ``d20-route`` on over both modes.
- Overflow: tracks over the adjusted capacity in the final table of global routing.
- DRC: violations left by the router.
- Area: cells, taps and macros, in um2, and their share of the core.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 8 7 7 10 6 24

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``h16-place``
     - uncommitted
     - placement, FIFO_DEPTH = 16
     - +0.68
     - 0
     - +0.10
     - 18 (trial)
     - -
     - die 3,236.57 x 2,030.36 um, 45.1% at the start
   * - ``d20-place``
     - uncommitted
     - placement
     - -
     - -
     - -
     - 101 (trial)
     - -
     - 3,173,668 (49%)
   * - ``d20-regions``
     - uncommitted
     - clock tree
     - -0.33
     - -
     - +0.15
     - -
     - -
     - 3,193,184 (49%)
   * - ``d20-columns``
     - uncommitted
     - global route
     - -0.48
     - -
     - +0.15
     - 17,732
     - -
     - 3,198,116 (49%)
   * - ``d20-copies``
     - uncommitted
     - global route
     - +0.08
     - 0
     - +0.15
     - 950
     - -
     - 3,194,349 (49%)
   * - ``d20-caps``
     - uncommitted
     - global route
     - +2.36
     - 0
     - +0.15
     - 33
     - -
     - 3,227,840 (49%)
   * - ``d20-route``
     - uncommitted
     - GDS and hand-off views
     - +2.016
     - 0
     - +0.120
     - 184
     - 0
     - 3,224,243 (49.3%)
   * - ``d20-rtl``
     - uncommitted
     - GDS and hand-off views
     - +0.353
     - 0
     - +0.116
     - 820
     - 0
     - 3,232,702 (49.5%)
   * - ``d20-slew``
     - uncommitted
     - GDS and hand-off views
     - +1.521
     - 0
     - +0.105
     - 887
     - 0
     - 3,219,004 (49.3%)
   * - ``d20-rtl3``
     - uncommitted
     - GDS
     - -0.092
     - -0.094
     - +0.085
     - 957
     - 0
     - 3,224,344 (49.4%)
   * - ``d20-split``
     - a6b11b5
     - GDS and hand-off views
     - +1.677
     - 0
     - +0.058
     - 965
     - 0
     - 3,221,902 (49.4%)
   * - ``d20-leaves``
     - 668d32d
     - GDS and hand-off views
     - +1.762
     - 0
     - +0.076
     - 957
     - 0
     - 3,227,234 (49.4%)
   * - ``d20-insertion``
     - uncommitted
     - GDS, frozen RTL
     - +1.556
     - 0
     - +0.054
     - 931
     - 0
     - -
   * - ``fix-d20``
     - uncommitted
     - GDS, fixed RTL
     - +1.207
     - 0
     - +0.085
     - -
     - -
     - -
   * - ``fix-insertion``
     - uncommitted
     - GDS, fixed RTL
     - +1.212
     - 0
     - -
     - -
     - -
     - -
   * - ``fix-upper16``
     - uncommitted
     - GDS, fixed RTL
     - +1.492
     - 0
     - +0.061
     - -
     - -
     - -
   * - ``fix-trunk``
     - uncommitted
     - GDS, fixed RTL
     - +0.661
     - 0
     - +0.059
     - -
     - -
     - -
   * - ``fix-trunk2``
     - uncommitted
     - GDS, fixed RTL
     - +0.630
     - 0
     - +0.058
     - -
     - -
     - -
   * - ``fix-drivers``
     - uncommitted
     - GDS, fixed RTL
     - +1.233
     - 0
     - -0.016
     - -
     - -
     - -
   * - ``fix-noins``
     - uncommitted
     - GDS, fixed RTL
     - +1.959
     - 0
     - +0.127
     - -
     - -
     - -
   * - ``fix-util``
     - uncommitted
     - GDS, fixed RTL
     - +0.837
     - 0
     - +0.056
     - -
     - -
     - die 3,255.16 x 2,041.98 um
   * - ``size-d10`` to ``size-d16``
     - uncommitted
     - GDS, FIFO_DEPTH = 10 to 16
     - -
     - -
     - -
     - -
     - -
     - placed cells in the specification's Size section
   * - ``d11-drivers``
     - uncommitted
     - GDS, FIFO_DEPTH = 11
     - +1.559
     - 0
     - +0.126
     - -
     - -
     - -
   * - ``d11-upper``
     - uncommitted
     - GDS, FIFO_DEPTH = 11
     - +1.400
     - 0
     - +0.048
     - -
     - -
     - -
   * - ``d11-ports``
     - see the README
     - GDS and hand-off views, FIFO_DEPTH = 11
     - +1.389
     - 0
     - +0.119
     - 310
     - 0
     - 33,509 cells and 9 SRAMs
   * - ``r12-clknets``
     - uncommitted
     - GDS, FIFO_DEPTH = 11
     - -
     - -
     - -
     - 236
     - 0
     - 3,069,986 (47%)
   * - ``r12-kept``
     - uncommitted
     - GDS, FIFO_DEPTH = 11
     - -
     - -
     - -
     - 234
     - 0
     - 3,077,578 (47%)
   * - ``r12-even``
     - uncommitted
     - GDS, FIFO_DEPTH = 11
     - -
     - -
     - -
     - 145
     - 0
     - 3,074,187 (47%)
   * - ``r12-strong``
     - uncommitted
     - GDS, FIFO_DEPTH = 11
     - -
     - -
     - -
     - 185
     - 0
     - 3,069,585 (47%)
   * - ``r12-lib``
     - 3d1174d
     - GDS, FIFO_DEPTH = 11
     - -
     - -
     - -
     - 157
     - 0
     - 3,074,881 (47%)
   * - ``r12-tight``
     - 4e6fb78
     - GDS, FIFO_DEPTH = 11
     - -
     - -
     - -
     - 157
     - 0
     - 3,075,804 (47%)
   * - ``r12-steiner``
     - efcf415
     - GDS, FIFO_DEPTH = 11
     - +0.544 (sign-off)
     - 0
     - -
     - 214
     - 0
     - 3,068,214 (47%)
   * - ``r12-setup``
     - 85e4e7d
     - GDS and hand-off views, FIFO_DEPTH = 11
     - +0.653 (sign-off)
     - 0
     - +0.121 (sign-off)
     - 214
     - 0
     - 3,068,248 (47%)
   * - ``r12-release``
     - see the README
     - GDS and hand-off views, FIFO_DEPTH = 11
     - +0.662 (sign-off)
     - 0
     - +0.125 (sign-off)
     - 172
     - 0
     - 3,070,285 (47%)
   * - ``r13-diagnosis``
     - f0353b1
     - tree stage, routed again by the congestion report
     - -
     - -
     - -
     - 172
     - -
     - -
   * - ``r13-keepout``
     - uncommitted
     - failed at detailed placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r13-grid``
     - uncommitted
     - global route
     - -
     - -
     - -
     - 143
     - -
     - -
   * - ``r13-band-try``
     - uncommitted
     - failed at detailed placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r13-band``
     - uncommitted
     - global route
     - -
     - -
     - -
     - 165
     - -
     - -
   * - ``r13-strips-try``
     - uncommitted
     - global route
     - -
     - -
     - -
     - 452
     - -
     - -
   * - ``r13-strips``
     - uncommitted
     - global route
     - -
     - -
     - -
     - 198
     - -
     - -
   * - ``r13-vias``
     - uncommitted
     - GDS
     - +0.907 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 67
     - -
     - -
   * - ``r13-corner``
     - uncommitted
     - GDS
     - +0.802 (sign-off)
     - 0
     - +0.102 (sign-off)
     - 61
     - -
     - -
   * - ``r13-rows``
     - uncommitted
     - GDS
     - +1.123 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 65
     - -
     - -
   * - ``r13-stripcap``
     - uncommitted
     - GDS
     - -
     - -
     - -
     - 32
     - -
     - -
   * - ``r13-stripcap12``
     - uncommitted
     - GDS
     - -
     - -
     - -
     - 53
     - -
     - -
   * - ``r13-rows12``
     - uncommitted
     - GDS
     - -
     - -
     - -
     - 51
     - -
     - -
   * - ``r13-sized``
     - uncommitted
     - GDS
     - +0.909 (sign-off)
     - 0
     - +0.096 (sign-off)
     - 67
     - -
     - -
   * - ``r13-release``
     - see the README
     - GDS and hand-off views, FIFO_DEPTH = 11
     - +0.997 (sign-off)
     - 0
     - +0.114 (sign-off)
     - 42
     - 0
     - cells 448,302 (sign-off)
   * - ``e14-release``
     - sources of 0b7bea7
     - functional ECO on ``r13-release`` to GDS and hand-off views
     - +0.998 (sign-off)
     - 0
     - +0.114 (sign-off)
     - 42 (base flow)
     - 0
     - cells 449,799 (sign-off)
   * - ``f20-trial1``
     - uncommitted
     - release 1.4 netlist placed at 10 ns; tree stage stopped (DPL-0033)
     - -0.799 (placement, ideal clocks)
     - -
     - -
     - -
     - -
     - -
   * - ``f20-pins``
     - uncommitted
     - 100 MHz grade to GDS, spares after the tree, scan pins of e14-release
     - -
     - -
     - -
     - 84
     - -
     - four bus repeater inputs over the slew limit
   * - ``f20-release``
     - sources of 8cb3259
     - 100 MHz grade to GDS and hand-off views
     - +0.422 (sign-off, 10 ns)
     - 0
     - +0.123 (sign-off)
     - 53
     - 0
     - cells 459,542 (sign-off)
   * - ``r15-base``
     - release 2.1 flow
     - clock tree, no structure
     - +1.61
     - 0
     - +0.15
     - 31
     - -
     - cells 438,696 after the tree
   * - ``r15-flip``
     - release 2.1 flow
     - clock tree, row C of ring 1 facing north
     - +1.29
     - 0
     - +0.15
     - 43
     - -
     - cells 438,431 after the tree
   * - ``r15-zones``
     - release 2.1 flow
     - clock tree, and the turning gcells kept free
     - +1.16
     - 0
     - +0.15
     - 24
     - -
     - cells 439,689 after the tree
   * - ``r15-hub``
     - release 2.1 flow
     - clock tree, and a region for the aligner and framer
     - +1.34
     - 0
     - +0.15
     - 2,200
     - -
     - cells 438,347 after the tree
   * - ``f21-base``
     - release 2.1 flow
     - clock tree, no structure
     - +0.55 (10 ns)
     - 0
     - +0.15
     - 59
     - -
     - cells 440,385 after the tree
   * - ``f21-flip``
     - release 2.1 flow
     - clock tree, row C of ring 1 facing north
     - +0.76 (10 ns)
     - 0
     - +0.15
     - 40
     - -
     - cells 447,825 after the tree
   * - ``f21-zones``
     - release 2.1 flow
     - clock tree, and the turning gcells kept free
     - +0.68 (10 ns)
     - 0
     - +0.15
     - 37
     - -
     - cells 446,652 after the tree
   * - ``f21-hub``
     - release 2.1 flow
     - clock tree, and a region for the aligner and framer
     - +0.87 (10 ns)
     - 0
     - +0.15
     - 1,345
     - -
     - cells 451,642 after the tree
   * - ``r15-south``
     - 3848ce4
     - clock tree, row C of ring 1 facing north, corner zones, 4 gcell rows south, area given back after the tree
     - +1.25
     - 0
     - +0.15
     - 26
     - -
     - cells 437,012 after the tree
   * - ``f21-south``
     - 3848ce4
     - clock tree, row C of ring 1 facing south, 5 gcell rows south
     - +0.84 (10 ns)
     - 0
     - +0.15
     - 41
     - -
     - cells 443,624 after the tree
   * - ``r16-first``
     - 68e9639
     - routed, the release 2.3 mends in ``r15-zones``' structure, area given back after the tree
     - +1.19
     - 0
     - +0.15
     - 68
     - 0
     - cells 449,197
   * - ``r16-pieces``
     - 666967c
     - routed, pass-through repeaters in the nearest row piece
     - +1.30
     - 0
     - +0.13
     - -
     - 0
     - cells 449,069
   * - ``r16-release``
     - 3b4d8e4
     - routed, crowded design clock leaves split; the 83.3 MHz grade's layout from release 2.3
     - +1.14
     - 0
     - +0.13
     - 77
     - 0
     - cells 448,799
   * - ``f22-release``
     - 3b4d8e4
     - routed, the release 2.3 mends in ``f20-release``'s structure; the 100 MHz grade's layout from release 2.3
     - +0.32 (10 ns)
     - 0
     - +0.15
     - 56
     - 0
     - cells 458,803

``h16-place`` is the placement that this series started from; its figures are those reported with it, and its trial global route was run on the placed design alone.
The trial routes of ``d20-place`` come from the picture step (``make images``).
WNS and hold from ``d20-regions`` to ``d20-caps`` are those of the flow's repair after the clock tree, with propagated clocks and estimated wires.
From ``d20-route`` on, the figures are the extracted ones of ``make timing-report``.
Up to ``d20-rtl3`` that report read the constraints before the parasitics, which misplaces the port budgets, so its figures for port paths are not reliable (``d20-slew.rst``).

Records
-------

- ``d20-place.rst``: where the FIFOs, the pass-through stages and the pins went, and the regions and pin plan that followed.
- ``d20-columns.rst``: the design clock trees, and why the FIFO entries stay in bit slices with copies of their gates.
- ``d20-caps.rst``: global routing at the middle of the die, and the cost in core clock insertion.
- ``d20-route.rst``: the first routed layout, shift mode hold, and what its sign-off run found.
- ``d20-rtl.rst``: the revised RTL, and why the core clock tree missed its insertion limit.
- ``d20-slew.rst``: the core tree with a slew aim of 0.25 ns, and what its sign-off run found.
- ``d20-split.rst``: the core tree under twelve region buffers, a shift mode repair that times both modes, and what its sign-off run found.
- ``d20-leaves.rst``: stronger clock leaves and a tighter routed slew repair, the layout signed off before the sequencer change.
- ``d20-insertion.rst``: the split of the clock insertion, the buffers by cause, and a shorter core tree on the frozen RTL.
- ``d11-ports.rst``: the fixed RTL, the upper core tree, the size correction to FIFO_DEPTH = 11 and the layout of release 1.0.
- ``g11-release.rst``: the runs of release 1.1 (gated RTL, pass-through placement), their table, and the layout ``g11-release``.
- ``r12-release.rst``: the runs of release 1.2 (the core tree's last level by script, the pass_out pins in their rows), the trials of the tree stage, the area ledger, and the layout ``r12-release`` that the documents quote. The r12 rows before ``r12-steiner`` give no WNS or hold, which were read from the clock report and the flow's logs only.
- ``f20-release.rst``: the runs of the 100 MHz grade (the first trial at 10 ns by endpoint class, the grade's netlist, the scan pins, the spare clusters against the bus channel, the bus repeaters), and the layout ``f20-release``.
- ``e14-release.rst``: the runs of the release 1.4 functional ECO on ``r13-release`` (placement of the new cells, routing with every other net held, the routed repair that was not kept, the coupling onto the clock trunk), and the layout ``e14-release``.
- ``r15-f21-trials.rst``: the diagnosis of the overflow of ``r13-release`` and ``f20-release``, the three structures of release 2.1 on each grade at global route (``r15-*`` and ``f21-*``), their clock estimates and the area ledger, and why neither grade got a new layout. Its rows give the flow's WNS and hold after the tree on estimated wires.
- ``r15-f21-release-2.2.rst``: the release 2.2 placements with ring 1's row C moved south (``r15-south``, ``f21-south``), expected against measured demand in the rows that held the overflow, and why the attempts on the overflow ended.
- ``r16-f22-release-2.3.rst``: the layouts of release 2.3 with the mended RTL (``r16-first``, ``r16-pieces``, ``r16-release``, ``f22-release``), the pass-through repeaters in split rows, the crowded leaf, and the figures of the sign-off runs. Its WNS and hold are the flow's final report; the sign-off figures are in the record.
- ``r13-release.rst``: the runs of release 1.3 (the macros' port-0 edges on the gcell grid, the rows cut in front of their pins, the rail via stacks thinned), the diagnosis of the overflow, the congestion maps, and the layout ``r13-release``. Its runs before ``r13-vias`` were judged at global route only, and the sign-off figures of its routed trials come from sign-off's slack and electrical checks alone.
