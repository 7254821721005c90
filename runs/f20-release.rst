Release 2.0 runs of the 100 MHz grade (f20)
=============================================

These runs lay out the release 1.4 design with core_clk at 10.0 ns, as the layout variant ``f20`` of the release 1.3 flow (``make grade-gds``).
The grade's sources are rtl/ with ``eco/release-1.4.patch`` and then ``eco/release-2.0.patch``, whose only RTL change sets the revision to 0x20.
Slack by endpoint class comes from ``scripts/slack_classes.tcl`` at ss on placement estimates, with the 0.36 ns setup uncertainty, the 5% derates and the scan flip-flops and clock gates in the netlist.
Before the tree, clocks are ideal and the port budgets count from the clock pin. After it, clocks are propagated and the budgets count from the mean arrival, as in sign-off.
The trials ran from uncommitted copies of the flow on the way to commit 0202f24, and only ``f20-release`` is a layout of a commit.

First trial: the release 1.4 netlist at 10 ns
---------------------------------------------

Run ``f20-trial1`` placed the netlist of release 1.4, synthesized at 12 ns, in the release 1.3 floorplan at 10 ns.
At placement, before any timing repair, 123 endpoints lie below the +0.30 ns goal.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints below +0.30 ns
     - Worst
     - Worst path
   * - internal
     - 116
     - -0.799 ns
     - ``u_ring2.newest_wide[0]`` to ``u_ring2.gap_valid[0]`` (ring wide-time logic); the other rings' ``store_wide`` to ``gap_valid`` follow at -0.77 ns, then ``u_cmd.point_q`` (35), ``u_aligner.min_q`` (26) and the rings' ``drain_gray`` cones
   * - port
     - 2
     - -0.265 ns
     - ``trigger`` to the enable of ``u_cmd.gen_activity[1].u_gate_toggle_count``; ``trigger`` to ``u_cmd.ready_q`` at -0.114 ns
   * - clock-gating check
     - 5
     - -0.164 ns
     - ``u_ring1.store_wide[5]`` to the enable of ``u_ring1.u_gate_gap``, and the gap and rebuilt-high gates of rings 0 and 2

Histogram of setup slack at placement (bins of 0.25 ns, lower edge given, 21,074 endpoints):

.. code-block:: text

   -1.00  3     0.25  355    1.50   32    2.75   96
   -0.75 12     0.50  469    1.75  162    3.00  164
   -0.50  2     0.75  379    2.00  164    3.25+ 18743
   -0.25  7     1.00   35    2.25  319
    0.00 59     1.25   27    2.50   46

The tree stage of this trial stopped in the legality check (DPL-0033): the design clock muxes, widened from mux2_4 to mux2_8 after they were fixed beside their root gates, overlapped a tap cell and the gclk1 and gclk2 port buffers.
In ``r13-release`` the same widening found free sites by chance.

The grade's netlist
-------------------

Synthesis of the grade's RTL at 10 ns (19,235 cells, 9,497 flops, 135 clock gates, against 19,219 cells at 12 ns) leaves 33 endpoints below the goal at placement, all internal: ``u_ring2.drain_gray[12]`` to 24 bits of ``u_ring2.store_wide`` (worst -0.833 ns), ``u_ring2.store_wide[6]`` to ``gap_valid`` and ring 1's ``drain_gray[5]`` cone.
No port and no clock-gating check lies below the goal.

.. code-block:: text

   -1.00  1     0.25   16    1.50  365    2.75   64
   -0.75 19     0.50   48    1.75  353    3.00  109
   -0.50  3     0.75   48    2.00  298    3.25+ 18874
   -0.25  2     1.00  204    2.25  317
    0.00  4     1.25  302    2.50   47

After the tree and the flow's timing repair, no endpoint is below the goal, and the worst lies at +0.60 ns (the repair's own report: 9,895 cells resized, 1,550 buffers added and 1,812 removed).
Every path that the plan named as binding, ring 1's wide-time logic, the trigger to the command unit's gate enables and host command data to ``u_cmd.ready_q``, was closed by sizing and placement, so the grade needs no retiming and no RTL change beyond the revision.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Run
     - Change
     - Result
   * - ``f20-first``
     - the grade's netlist through the release 1.3 flow at 10 ns, nothing else changed
     - slack +0.321 ns setup and +0.135 ns hold at sign-off, clocks and electrical passed; frozen pins failed on 30 scan ports and the pin order on 48 ports, because the pin placer spreads the scan ports along their chains; the eight revision ties were gone, replaced by the flow's tie repair
   * - ``f20-pins``
     - scan ports placed by ``place_pin`` at the centres and sizes of e14-release; revision ties and their nets kept (dont_touch) ahead of the tie repair; spare clusters after the tree; a widened clock mux that overlaps a cell is legalized again
     - every scan pin 2 nm low and 3 nm high, because ``place_pin`` rounds the shape; 84 tracks of overflow; four bus repeater inputs at 0.88 ns slew against the 0.75 ns limit, because their segment from ``pass_repeat_8_6`` to ``pass_repeat_8_7`` routed 591 um round the aligner's cluster, where ``r13-release`` routes it in 287 um
   * - ``f20x``
     - ``f20-pins`` without the spare clusters, to global route only
     - 59 tracks; one repeater input at 0.77 ns
   * - ``f20-keepout``
     - pin shapes made by the database from the DEF's rectangles; no cluster at a leaf that centres in the lowest 60 um of the bus channel, where the channel meets the tie channel above row C
     - 60 tracks, the aligner's cluster 57 um higher; repeater input at 0.78 ns at global route (``pass_repeat_18_7``)
   * - ``f20-release``
     - inv_4 bus repeaters in place of inv_2 for the grade (``PASS_REPEATER_CELL``), every other setting as ``f20-keepout``
     - 53 tracks, no slew miss at global route or after routing; sign-off below

The layout
----------

``f20-release`` is the release 1.3 flow at 10 ns with the floorplan, the bands and the macros of release 1.3 unchanged.
The floorplan already puts the first pass-through stage at the west pins and the second at the east pins, and the framer's output registers and the command unit's input logic beside the south pins (*Kowloon-SKB floorplan and clocks*), and no path of the grade called for a move.
The floorplan check passes all its items on the grade's placement.
Against the 83.3 MHz flow the grade differs in five settings of ``flow/config_f20.mk``: the core period, the revision ties kept ahead of the flow's tie repair, the scan ports placed as in ``e14-release``, inv_4 bus repeaters, and the spare clusters added after the tree.
It has 35,146 placed cells, 19,226 from synthesis.

Sign-off of ``f20-release``
---------------------------

The whole sign-off run with ``--record`` gave SIGNOFF PASS with 30 checks passed and rebuilt, levels, faults and record not applicable (``signoff/reports/f20-release.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``f20-release``
     - Goal or limit
   * - setup at ss, tt, ff (functional mode)
     - +0.422, +1.696, +2.173 ns
     - +0.30 ns at ss
   * - hold, worst of both modes and every corner
     - +0.123 ns (shift, ff); functional +0.133 ns at ff
     - met
   * - standard-cell power on the workload at 100 MHz
     - 46.40 mW (103.83 mW with the SRAMs at 3.6 mW each above their Liberty figures)
     - 60 mW
   * - cell area
     - 459,542 um2
     - 470,000 um2
   * - clock pin slew at tt
     - 130.4 ps
     - 140 ps aim, 150 ps limit
   * - static IR drop
     - 0.166% (3.00 mV)
     - 3%
   * - mutants, default draw
     - 28 of 30, 18 of 20; survivors 8, 23, 102 and 108, as on the release 1.4 RTL
     - 85% and 70%
   * - router violations, DRC, LVS, antennas
     - 0, 0, clean, 0
     - none

The own checks on the layout (``make signoff``): floorplan check, four-state reset on the grade's RTL and on the routed netlist (ID reads 534b200b), scan shift through all 16 chains with the 14 spare flops off them, the clock report, current density (worst ratio 0.328 on the met5 bound), the hand-off views and their read-back (12 of 12), and the settle time of scan_en (13.081 ns at ss, at ``u_ring0.u_gate_rebuilt_slice0.u_cell_part5/SCE``) all pass.
The global-route overflow check fails at 53 tracks (met1 35, met2 16, met3 2), against 42 in the base flow.
The congestion report of the first global route (``make grade-congestion-report``, map in ``images/f20-release_congestion.png``) puts 34 of them in the bus channel between columns 0 and 1 and at column 1, the corner of the base flow's overflow, where repair buffer chains of rings 1 and 2, the framer and the SRAM pins cross the pass-through bus, and 12 in the north band, tie channels and south band between columns 0 and 1.
It stands in ``signoff/pending``, since no structure of the grade's own was tried against it and the base flow's figure moves by 20 to 30 tracks with small placement changes.

Clock report
------------

.. code-block:: text

   func ss_100C_1v60 core_clk all   6134  2.839  3.046  3.197  0.357  PASS
   func ss_100C_1v60 dclk0    all   1124  2.370  2.483  2.573  0.203  PASS
   func ss_100C_1v60 dclk1    all   1124  2.360  2.388  2.420  0.060  PASS
   func ss_100C_1v60 dclk2    all   1124  2.326  2.396  2.444  0.118  PASS
   shift ss_100C_1v60 scan_clk all  9506  2.772  3.041  3.266  0.494  PASS
   pass first  stage  257 registers, core_clk 2.977 to 3.123 ns, mean 3.011
   pass second stage  257 registers, core_clk 2.941 to 3.075 ns, mean 2.968

(columns: sinks, earliest, mean and latest arrival in ns, skew.) The integration notes give every corner beside ``e14-release``.

Not run
-------

No placement or floorplan change was tried against the overflow, and the scan_en settle time has no limit of its own to meet.
The tree builder and the overflow move with small placement changes, so a later layout of the grade needs the clock report and the congestion report again.
