d20-slew: routed layout and hand-off views
==========================================

``d20-slew`` is the layout of the present scripts on the revised RTL, from synthesis to the GDS and the hand-off views (``make handoff``).
It differs from ``d20-rtl`` only in the slew that the tree builder aims at, 0.25 ns at the registers (``d20-rtl.rst`` gives the cause).
The RTL was revised again after it, and ``d20-split`` took its place.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 3,254.91 x 2,041.82 um, 3,234.72 x 2,018.24 um
   * - Cells without taps and fill
     - 40,687 and 9 SRAMs, of which 12,302 flip-flops, 306 clock gates, 16,711 buffers, inverters and delay cells, and 154 antenna diodes
   * - Clock tree cells
     - core_clk 401, dclk0 400, dclk1 361, dclk2 407
   * - Area of cells, taps and macros
     - 3,219,004 um2, 49% of the core
   * - Global route
     - 887 tracks over the adjusted capacity at 617 gcell edges, met1 660, met2 40, met3 186, met4 1
   * - Router
     - 0 violations
   * - Antennas
     - 493 nets after global routing and 1,041 after detailed routing, repaired with diodes, repeaters and jumpers, 0 left
   * - Stage times of the flow, 8 threads
     - 100 s from floorplan to the GDS with ``make gds``, of which 16 s clock trees, 11 s global routing, 11 s detailed routing and 11 s the GDS merge

The overflow is that of the flow's adjusted capacity, which keeps 55% of met1 and 65% of met2 for routing (``flow/global_route_pre.tcl``).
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
     - +1.521
     - 0
     - +0.548
   * - func
     - ss_100C_1v60
     - dclk0, dclk1, dclk2
     - +5.249, +4.338, +5.327
     - 0
     - +0.467, +0.432, +0.528
   * - func
     - tt_025C_1v80
     - core_clk
     - +3.206
     - 0
     - +0.288
   * - func
     - tt_025C_1v80
     - dclk0, dclk1, dclk2
     - +7.639, +7.139, +7.670
     - 0
     - +0.232, +0.207, +0.260
   * - func
     - ff_n40C_1v95
     - core_clk
     - +3.732
     - 0
     - +0.153
   * - func
     - ff_n40C_1v95
     - dclk0, dclk1, dclk2
     - +8.662, +8.326, +8.593
     - 0
     - +0.135, +0.105, +0.145
   * - func
     - ss, tt, ff
     - asynchronous
     - +3.296, +6.526, +7.621
     - 0
     - +0.484, +0.234, +0.140
   * - shift
     - ss, tt, ff
     - scan_clk
     - +10.379, +15.845, +17.296
     - 0
     - +0.344, +0.198, +0.143

The worst setup path at ss runs from ``u_ring1.store_wide[0]`` to ``u_ring1.gap_wide[3][13]`` in ring 1's wide-time logic.
The shift mode repair after global routing took hold from -0.26 to +0.15 ns with estimated wires.

Clocks
------

The clock report passes in both modes at every corner:

.. code-block:: text

   core_clk         all       6212    2.776    2.942    3.133    0.357     3.5    0.6 PASS
   dclk0            all       2033    2.339    2.480    2.571    0.232     3.5    0.5 PASS
   dclk1            all       2033    2.447    2.551    2.651    0.204     3.5    0.5 PASS
   dclk2            all       2033    2.438    2.556    2.608    0.170     3.5    0.5 PASS
   scan_clk         all      12311    2.798    3.025    3.272    0.474     3.5      - PASS
   CLOCK REPORT PASS

The section on the floorplan and clocks of the specification gives every corner and the budget of each path.

Checks
------

- ``make check-floorplan``: 177 passed, 0 failed. ``make check-constraints``: 4 passed in each mode.
- Equivalence with the RTL: the placed netlist and the routed netlist of the hand-off are both proved equal (exit 0).
- ``signoff run --early`` on the placed DEF: lock, exceptions, constrained, sdc and placement pass.
- The hand-off Liberty of each corner was written in a session of its own; its worst slacks, with the kit's extraction rules of the corner, are +1.31 ns setup at ss and +0.07 ns hold at ff.

Sign-off
--------

The whole sign-off run passed every check but two, each by one item:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_ring1.u_slice2.u_sram/din0[12] 0.7712 ns (at most 0.75)
   fail hold/shift/ff_n40C_1v95: -0.006586 ns (at least 0), pass_in_data[53] to u_pass.stage1_data_q[53]$_DFF_P_/D; 1 of 29621 endpoints miss, by 0.006586 ns in all

The flow's extraction read the slew at that SRAM pin as 0.51 ns, so no repair touched its net.
The hold path had a delay cell from the shift mode repair, which aimed at 0.15 ns on the estimate of global routing.

The timing report of the flow read the constraints before the parasitics up to this run.
The port budgets count from a register picked at the mean clock arrival, and that pick needs the parasitics, so the port path figures above are not reliable. On one layout of the present RTL the old order gave -0.147 ns of shift mode hold at ff where the present order gave +0.064 ns.
