d20-split: core tree under region buffers
=========================================

``d20-split`` is a layout from synthesis to the GDS and the hand-off views (``make handoff``) on the RTL whose synthesis has 24,180 cells.
Its sign-off run found eight clock pins over the slew limit at tt, which ``d20-leaves`` mends.

The scripts of ``d20-slew`` on this RTL gave ``d20-rtl3``, which missed two targets:

.. code-block:: text

   slow      core_clk             -0.092     -0.094      0.670      0.000
   core_clk         all       6212    3.292    3.448    3.625    0.333     3.5    0.6 FAIL
   scan_clk         all      12311    2.693    3.216    3.763    1.070     3.5      - FAIL

The clock figures come from the next trial, which changed only the shift mode repair and had the same clock trees.

Setup at ss
-----------

The worst path of ``d20-rtl3`` ran from the ``host_cmd_data`` inputs to ``u_cmd.ready_q``, through two delay cells of 1.19 and 0.64 ns at ss.
The shift mode repair had put them there for hold, because in shift mode the host inputs take their budget from the mean arrival of scan_clk, which the dclk trees bring earlier than the core registers.
That repair read the shift constraints alone and could not see what the cells cost in the functional mode.

``flow/shift_repair.tcl`` now reads both constraint files as two modes and times four scenes (func and shift, slow and fast), so hold repair for the shift leaves functional setup alone.
The constraints are read after the parasitics are estimated, because the port budgets count from a register picked at the mean clock arrival.
``flow/report_timing.tcl`` had the same fault and reads the constraints after the parasitics now, too (``d20-slew.rst``).

Core clock
----------

With this netlist the core tree again had 14 levels and 3.40 to 3.42 ns before routing, although the leaves aimed at 0.25 ns.
Other settings of the tree builder made it worse, each in a trial run of the flow to the final database without the shift mode repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Levels
     - Latency before routing
   * - slew aim 0.25 ns (``d20-rtl3``)
     - 14
     - 3.40 to 3.42 ns
   * - slew aim 0.30 ns
     - 16
     - 4.32 to 4.34 ns
   * - only clkbuf_16, clkbuf_8, clkinv_16, clkinv_8, inv_16 and inv_12 in the tree
     - 15
     - 3.99 to 4.02 ns
   * - twelve region buffers, not kept
     - 18
     - 3.60 to 3.63 ns
   * - twelve region buffers, kept
     - 18
     - 2.99 to 3.00 ns
   * - 18 region buffers (six columns), kept
     - 17
     - 3.76 to 3.78 ns

The tree builder's depth does not follow its settings in any steady way, so the fix gives it a smaller problem instead.
``flow/cts_pre.tcl`` splits the core registers into twelve regions, four columns by three rows of the die, and drives each region from a clkbuf_16 at the centre of its registers.
The builder then makes a tree under each region buffer and one from the mux to the twelve, and balances them.
The buffers are kept (``setDoNotTouch``); left free to the builder they gave 3.6 ns.
Twelve regions of 167 to 947 registers gave 3.0 ns, and eighteen gave 3.8 ns, so the split is not tuned beyond the first count that met the target.

In shift mode the scan_clk port drove the core mux and the three trunk buffers, 29 fF behind the port's driving cell, and the core tree came 0.14 ns later than under core_clk.
The port now drives the core mux and one clkbuf_4 beside the pin, which drives the three trunk buffers.
The core tree under scan_clk is now 0.03 ns later than under core_clk, and the dclk paths in shift mode pass one more buffer (0.31 ns) and reach at most 3.24 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk at ss
     - scan_clk at ss
     - Setup WNS at ss
     - Shift hold at ff
   * - ``d20-rtl3``
     - 3.625 ns
     - 3.763 ns
     - -0.092 ns
     - +0.085 ns (old report order)
   * - ``d20-split``
     - 3.368 ns
     - 3.402 ns
     - +1.677 ns
     - +0.058 ns

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 3,254.56 x 2,041.60 um, 3,234.26 x 2,018.24 um
   * - Cells without taps and fill
     - 40,427 and 9 SRAMs, of which 12,302 flip-flops, 319 clock gates, 16,489 buffers, inverters and delay cells, and 159 antenna diodes
   * - Clock tree cells
     - core_clk 462 and 12 region buffers, dclk0 361, dclk1 390, dclk2 376
   * - Area of cells, taps and macros
     - 3,221,902 um2, 49% of the core
   * - Global route
     - 965 tracks over the adjusted capacity at 603 gcell edges, met1 745, met2 36, met3 182, met4 2
   * - Router
     - 0 violations
   * - Antennas
     - 435 nets after global routing and 1,148 after detailed routing, repaired with diodes and jumpers, 0 left
   * - Stage times of the flow, 8 threads
     - 97 s from floorplan to the GDS with ``make gds``

Every overflowed gcell edge still has free tracks of its layer, and the router ends with none over (``tools/README.rst``).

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
     - +1.677
     - 0
     - +0.563
   * - func
     - ss_100C_1v60
     - dclk0, dclk1, dclk2
     - +4.964, +4.703, +4.657
     - 0
     - +0.483, +0.507, +0.469
   * - func
     - tt_025C_1v80
     - core_clk
     - +3.188
     - 0
     - +0.250
   * - func
     - tt_025C_1v80
     - dclk0, dclk1, dclk2
     - +7.456, +7.345, +7.311
     - 0
     - +0.252, +0.260, +0.223
   * - func
     - ff_n40C_1v95
     - core_clk
     - +3.718
     - 0
     - +0.130
   * - func
     - ff_n40C_1v95
     - dclk0, dclk1, dclk2
     - +8.521, +8.467, +8.437
     - 0
     - +0.152, +0.147, +0.136
   * - func
     - ss, tt, ff
     - asynchronous
     - +2.366, +6.421, +7.817
     - 0
     - +0.515, +0.274, +0.173
   * - shift
     - ss, tt, ff
     - scan_clk
     - +10.124, +15.756, +17.388
     - 0
     - +0.196, +0.107, +0.058

The shift mode repair reported these worst slacks with the estimate of global routing, in ns. It fixed hold in shift mode without any loss of functional setup.

.. code-block:: text

   shift_repair: before func_slow max 1.430
   shift_repair: before shift_fast min -0.114
   shift_repair: after func_slow max 1.440
   shift_repair: after func_fast min 0.150
   shift_repair: after shift_slow min 0.319
   shift_repair: after shift_fast min 0.150

Checks
------

- The clock report passes in both modes at every corner. The section on the floorplan and clocks of the specification gives every figure.
- ``make check-floorplan``: 177 passed, 0 failed. ``make check-constraints``: 4 passed in each mode.
- Equivalence with the RTL: the placed netlist and the routed netlist of the hand-off are both proved equal (exit 0).
- ``signoff run --early`` on the placed DEF: lock, exceptions, constrained, sdc and placement pass.

Sign-off
--------

The whole sign-off run passed 28 checks and failed one (``signoff/reports/d20-split.txt``):

.. code-block:: text

   fail slew/func/tt_025C_1v80: 152.77 ps (at most 150), u_ring0.u_slice2.dout_q[22]$_DFF_P_/CLK; 8 of 12302 pins over

The worst of the eight pins hangs on a clkinv_4 leaf under region buffer 0_0 of the core tree.
The tree builder aims at 0.25 ns at ss, close to 150 ps at tt, and such a small leaf had no margin left once routed.
