d20-leaves: stronger clock leaves and a tighter routed slew repair
===================================================================

``d20-leaves`` is the layout of the present scripts, from synthesis to the GDS and the hand-off views (``make handoff``), on the RTL whose synthesis has 24,180 cells.
It differs from ``d20-split`` in two steps, and the documents quote its figures.

Cause and fix
-------------

Sign-off of ``d20-split`` found eight register clock pins at 152.77 ps at tt, against 150 ps, behind a clkinv_4 leaf of the core tree.
The tree builder picks leaves as small as size 1 to 4 where it balances, and 67 of them drove five to 19 registers.

``flow/cts_post.tcl`` now sets every leaf of size 4 or less that drives more than four registers to size 8 of its kind (clkinv, inv, clkbuf or buf), before the tree is timed and repaired.
The leaf of the failing pins is now a clkinv_8.

A repair of the routed trees with a slew aim of 0.22 ns (``repair_clock_tree``) was tried first and dropped: it changed 1,823 clock cells and connections and took core_clk to 3.703 ns at ss.

With the stronger leaves alone, the whole sign-off run passed the clocks check and failed on one data net:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst _21938_/Y 0.7537 ns (at most 0.75), rebuffer11592/A 0.7537 ns (at most 0.75)

The flow's extraction put that slew at 0.705 ns, over the 90% that the routed repair aims at, and the repair had still left it.
``flow/route_post.tcl`` now repairs against a slew limit of 0.65 ns in that session alone, which resized 9 cells and added 5 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk at ss
     - core_clk skew at ss
     - scan_clk at ss
     - Setup WNS at ss
     - Hold WNS at ff
   * - ``d20-split``
     - 3.368 ns
     - 0.425 ns
     - 3.402 ns
     - +1.677 ns
     - +0.058 ns
   * - ``d20-leaves``
     - 3.369 ns
     - 0.416 ns
     - 3.404 ns
     - +1.762 ns
     - +0.076 ns

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 3,254.56 x 2,041.60 um, 3,234.26 x 2,018.24 um
   * - Cells without taps and fill
     - 40,553 and 9 SRAMs, of which 12,302 flip-flops, 319 clock gates, 16,652 buffers, inverters and delay cells, and 161 antenna diodes
   * - Clock tree cells
     - core_clk 462 and 12 region buffers, dclk0 361, dclk1 390, dclk2 376
   * - Area of cells, taps and macros
     - 3,227,234 um2, 49% of the core
   * - Global route
     - 957 tracks over the adjusted capacity at 609 gcell edges, met1 736, met2 33, met3 188
   * - Router
     - 0 violations
   * - Antennas
     - 439 nets after global routing and 1,072 after detailed routing, repaired with diodes and jumpers, 0 left
   * - Stage times of the flow, 8 threads
     - 18 s clock trees, 11 s global routing, 15 s detailed routing with the routed repairs, 13 s GDS merge, 82 s for the flow's stages from the floorplan to the final report, without the shift mode repair

Every overflowed gcell edge still has free tracks of its layer, and the router ends with none over.

Timing
------

Timing by clock and corner, from ``make timing-report`` on the final database with the flow's extracted parasitics, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - ss_100C_1v60
     - core_clk
     - +1.762
     - 0
     - +0.524
   * - func
     - ss_100C_1v60
     - dclk0, dclk1, dclk2
     - +4.734, +4.319, +5.151
     - 0
     - +0.458, +0.325, +0.493
   * - func
     - tt_025C_1v80
     - core_clk
     - +3.225
     - 0
     - +0.256
   * - func
     - tt_025C_1v80
     - dclk0, dclk1, dclk2
     - +7.333, +7.105, +7.585
     - 0
     - +0.231, +0.158, +0.250
   * - func
     - ff_n40C_1v95
     - core_clk
     - +3.737
     - 0
     - +0.146
   * - func
     - ff_n40C_1v95
     - dclk0, dclk1, dclk2
     - +8.446, +8.283, +8.622
     - 0
     - +0.122, +0.076, +0.147
   * - func
     - ss, tt, ff
     - asynchronous
     - +2.574, +6.542, +7.726
     - 0
     - +0.484, +0.257, +0.170
   * - shift
     - ss, tt, ff
     - scan_clk
     - +9.811, +15.594, +17.338
     - 0
     - +0.256, +0.143, +0.082

The clock report passes in both modes at every corner, and the section on the floorplan and clocks gives its figures.

Checks
------

- ``make check-floorplan``: 177 passed, 0 failed. ``make check-constraints``: 4 passed in each mode.
- Equivalence with the RTL: the placed netlist and the routed netlist of the hand-off are both proved equal (exit 0).
- ``signoff run --early`` on the placed DEF: lock, exceptions, constrained, sdc and placement pass.
- The hand-off Liberty of each corner was written in a session of its own; its worst slacks, with the kit's extraction rules of the corner, are +1.63 ns setup at ss and +0.06 ns hold at ff.

Sign-off
--------

The whole sign-off run passed every check, with 1.692 ns of worst setup slack and 0.050 ns of worst hold slack by its own timing:

.. code-block:: text

   SIGNOFF PASS kowloon_skb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 31 minutes with four jobs, and wrote its figures to ``runs/signoff.csv``.
