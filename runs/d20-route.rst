d20-route: routed layout and hand-off views
===========================================

``d20-route`` was the first layout of these scripts to reach the GDS and the hand-off views (``make handoff``).
It was made from the RTL before the revision that ``d20-rtl`` takes, whose synthesis has 24,463 cells.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 3,255.70 x 2,042.31 um, 3,235.18 x 2,020.96 um
   * - Cells without taps and fill
     - 40,602, of which 12,290 flip-flops, 310 clock gates and 13,754 repair buffers and inverters
   * - Area of cells, taps and macros
     - 3,224,243 um2, 49.3% of the core
   * - Global route
     - 184 tracks over the adjusted capacity at 176 gcell edges, met1 99, met2 43, met3 42
   * - Router
     - 0 violations
   * - Antennas
     - 431 nets after global routing and 948 after detailed routing, all repaired with jumpers and diodes, 0 left
   * - Stage times of the flow, 8 threads
     - 62 s from floorplan to the final report, 13 s for the GDS merge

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
     - +2.016
     - 0
     - +0.497
   * - func
     - ss_100C_1v60
     - dclk0, dclk1, dclk2
     - +5.050, +4.856, +5.206
     - 0
     - +0.432, +0.447, +0.482
   * - func
     - tt_025C_1v80
     - core_clk
     - +3.268
     - 0
     - +0.243
   * - func
     - tt_025C_1v80
     - dclk0, dclk1, dclk2
     - +7.537, +7.396, +7.611
     - 0
     - +0.216, +0.222, +0.247
   * - func
     - ff_n40C_1v95
     - core_clk
     - +3.769
     - 0
     - +0.120
   * - func
     - ff_n40C_1v95
     - dclk0, dclk1, dclk2
     - +8.610, +8.487, +8.660
     - 0
     - +0.133, +0.130, +0.157
   * - func
     - all three
     - asynchronous
     - +2.702, +6.643, +7.814
     - 0
     - +0.592, +0.298, +0.180
   * - shift
     - ss, tt, ff
     - scan_clk
     - +10.224, +15.800, +17.382
     - 0
     - +0.394, +0.233, +0.136

The worst setup path at ss ends at a wide-time register of ring 1. The flow's report, which holds scan_en constant, shows no slew, capacitance or fanout limit broken.
The clock figures are in the specification's section on the floorplan and clocks.

Shift mode hold
---------------

The first route of these settings met every check of the functional mode, but shift mode missed hold at ff:

.. code-block:: text

   u_fifo1.u_wptr_sync.stage1_q[16]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)    1.27    1.21   -0.06 (VIOLATED)
   u_fifo1.u_wptr_sync.stage1_q[13]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)    1.27    1.22   -0.04 (VIOLATED)
   fast      scan_clk             17.342      0.000     -0.059     -0.294

The flow times the functional mode alone, where the write pointer's way into its synchronizer is a crossing with its hold check cut.
In shift mode both ends take scan_clk, through the dclk1 mux on one side and the core mux on the other, so the path has a hold check, and the scan flip-flop's data pin keeps it although scan_en deselects it.
``flow/shift_repair.tcl`` now reads the shift constraints alone after global routing and repairs hold there, from -0.10 to +0.15 ns with estimated wires. After routing the worst shift hold is +0.136 ns.

Routed slew and names
---------------------

Two pins of one net came out at 0.78 ns against the 0.75 ns limit once routed.
``flow/route_post.tcl`` repairs against extracted wires after detailed routing and routes the changes. It buffered that net, and it also buffered 18 nets ahead of reset pins and resized 19 cells on its own account.

Sign-off's reading of the final netlist stopped at ``Cannot add cell `\scan_trunk_0' because a signal with the same name was already created``: each scan_clk trunk buffer had the name of its own output net. The nets now end in ``_out``.

Checks
------

- ``make check-floorplan``: 177 passed, 0 failed. ``make check-constraints``: 4 passed in each mode.
- Equivalence with the RTL: the placed netlist and the routed netlist of the hand-off are both proved equal (exit 0). The equivalence job takes the entry gate copies as copies of their gate (``tools/README.rst``).
- ``signoff run --early`` on the placed DEF: lock, constrained, exceptions, sdc and placement pass in both modes.
- The clock report on the routed database passes every mode and corner (``scripts/clock_report.sh``).
- The hand-off Liberty was written in one session for each corner, from the functional constraints without ``set_driving_cell``; the worst slacks there, with the kit's extraction rules of the corner, were +1.82 ns setup at ss and +0.07 ns hold at ff.

The whole sign-off run on this layout passed DRC, LVS, the bench on the routed netlist and IR drop, and failed on two points, both mended for ``d20-rtl``. The rows of ``signoff/pending`` that no longer applied were removed as well.

- 531 scan enable pins had a slew of up to 1.30 ns at ss against the limit of 0.75 ns, because no repair looks at scan_en while both modes hold it constant. ``flow/shift_repair.tcl`` now repairs its tree with the case analysis lifted.
- A shift mode crossing of ``signoff/kowloon_skb.toml`` for the resets matched nothing, and was removed.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 531 pins over; worst u_ring1.walk_csp[28]$_DFFE_PP_/SCE 1.296 ns (at most 0.75)
