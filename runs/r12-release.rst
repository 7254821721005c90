Release 1.2 layout runs (r12)
=============================

These runs keep the RTL, the netlist (19,214 cells after synthesis, FIFO_DEPTH = 11), the outline, the macros and the modes of release 1.1, and change the clock trees and the pass_out pins.
Clock figures come from the own clock report (``scripts/clock_report.sh``) at ss with the 5% late derate: on extracted wires for routed layouts, and on placement estimates for the tree-stage trials, which are marked so.

Baseline: release 1.1
---------------------

The clock report of this release, run on the layout ``g11-release`` rebuilt from commit cca1374 (identical figures to the release: 35,133 placed cells, 15,953 buffers), splits the latest path of each clock as below (func mode, ss, ns).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clock
     - Cells from the pin, with the delay of each
   * - core_clk
     - pin 0.022; mux2_4 0.419; clkinv_8 0.325; clkinv_16 0.380; inv_16 0.253; clkbuf_16 0.426; clkbuf_8 0.365; clkinv_16 0.238 (13 loads); clkbuf_4 leaf 0.309; gate copy sdlclkp_4 0.342; below the copy inv_1 0.253 and inv_4 0.240; register at 3.657
   * - dclk0
     - pin 0.141; mux2_4 0.441; root gate 0.395; clkinv_4 0.191; inv_12 0.355 (6 loads); buf_16 leaf 0.338; entry gate copy 0.368; below it inv_6 0.110, clkinv_16 0.111, buf_12 0.205; register at 2.676
   * - dclk1
     - pin 0.157; mux 0.374; root gate 0.402; inv_8 0.145; clkinv_16 0.249; buf_16 0.319; entry copy 0.425; inv_8 0.163; clkinv_16 0.134; register at 2.396
   * - dclk2
     - pin 0.182; mux 0.388; root gate 0.385; inv_6 0.126; clkinv_16 0.183; inv_8 0.123; clkinv_16 0.103; entry copy 0.348; inv_6, clkinv_16, buf_12 (0.44 in all); register at 2.299
   * - scan_clk
     - through the core mux as core_clk, 3.724; through the dclk0 mux 3.406 (trunk root 0.286, trunk 0.331 with 0.109 of wire, mux 0.513), dclk1 2.802, dclk2 2.847

The earliest core_clk register is at 3.104 ns (``u_ring1.u_slice2.dout_q[25]``) and the latest at 3.657 ns.
Below each gate copy the builder put two levels of its own (0.49 ns here), and above the copies it balanced every free register to the gated ones, so even the earliest register came 0.95 ns later than in release 1.0.
On the nets that carry both sides, free registers came 0.126 ns before gated ones on average (0 to 0.221 ns).

dclk0 grew from 2.287 ns (``d11-ports``, rebuilt from commit 15c7a8d with identical figures) to 2.676 ns.
The netlist of the dclk side and its sinks are unchanged: the FIFO 0 registers span 211 to 1,060 um in x and 1,862 to 2,009 um in y, against 187 to 1,011 and 1,873 to 2,011 um in release 1.0.
The growth lies in the tree builder's cells on the new placement: its first cell after the root gate became a clkinv_4 (0.191 ns, an inv_6 of 0.121 ns before), the next an inv_12 driving six loads (0.355 ns, a clkinv_16 of 0.199 ns before), the leaf a buf_16 of 0.338 ns (buf_12, 0.268 ns), and the mux took 0.441 ns (0.362 ns).
The builder's own estimate of that tree rose from 2.09 to 2.16 ns to 2.39 to 2.56 ns, with 168 ps of skew against 65 ps.
The same release 1.2 tree stage gives dclk0 2.72 ns on the release 1.1 placement (trial L7) and 2.33 ns on the release 1.2 placement with the builder's full cell list (``r12-even``), so the cause is the release 1.1 placement, whose pass-through stages and pins moved, together with the builder's choice of weak cells on it, and not the clock structure of the domain.
The builder's decisions were not traced further.

Structure
---------

The last level of the core tree is built by ``flow/core_leaves.tcl`` before the builder runs:

- Each of the 99 gates is copied once for every group of its registers, and every free register, and each SRAM with the free registers of its own slice nearest its clock pin, gets a free last-level cell. One rule holds on both sides: at most 12 registers and 34 fF of estimated load (pins plus 0.2 fF/um of the larger of the half perimeter and a Steiner estimate). Groups fill from the farthest sink towards the nearest, and a set's groups are then filled again to their mean load, so that no light group is left over.
- Each cell of the level is chosen from Liberty at its load, with 0.25 ns at its input, to come nearest the mean delay of the copies as sdlclkp_4 (0.440 ns at ss), with an output slew no worse than an sdlclkp_4's at the load limit: sdlclkp_4 or sdlclkp_2 on the gated side, clkbuf_4, clkbuf_8, clkdlybuf4s15_2, clkdlybuf4s18_2 or bufbuf_8 on the free side.
- The level and its nets are dont_touch. The builder builds the core tree to the level's inputs alone, without the time behind them (``-no_insertion_delay``), from clkinv_16, inv_16, inv_12 and clkbuf_16 only, with 0.35 ns of skew allowed, and the tree is kept while the flow's own run builds the design clocks with the time behind their gates counted.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 42 45

   * - Run
     - Change
     - Result
   * - ``r12-clknets``
     - last level by script (40 fF, clkbuf_4 free cells), the builder on every clock net but the last level (``-clk_nets``), time behind sinks ignored, new pins
     - core_clk 3.84 ns, skew 0.68; dclk trees unbalanced: dclk0 free registers 1.15 ns, gated up to 3.51 ns (skew 2.37 ns). Rejected
   * - ``r12-kept``
     - core tree in a run of its own, kept; design clocks built after it with the time behind gates counted
     - core_clk 3.831 ns, skew 0.679; dclk0 2.35 ns, dclk balanced again
   * - ``r12-even``
     - groups filled again to their mean load
     - core_clk 3.250 ns, skew 0.615 (over the limit); clock pin slew at tt 0.158 ns by the flow's extraction; free registers 0.076 ns early on average
   * - ``r12-strong``
     - 34 fF; cells of the level chosen from Liberty; core tree from size 16 and 12 cells, 0.35 ns of skew allowed
     - core_clk 3.132 ns, skew 0.399; scan_clk 3.199; dclk0 2.383 (tree 1.522); clock pin slew at tt 136.9 ps by sign-off's extraction
   * - ``r12-lib``
     - load estimate by half perimeter and 8% a pin; the strong cells for the design clocks too
     - core_clk 3.255 ns, skew 0.409; scan_clk 3.331; dclk0 2.181 (tree 1.232); sign-off run without the bench: data slew 0.778 ns on one net and 0.765 ns on the scan enable nets (electrical fails), everything else passes
   * - ``r12-tight``
     - routed repair on the kit's maximum extraction rules, scan enable tree repaired to 70% of the limit
     - core_clk 3.255 ns, skew 0.399; data slew 0.736 ns, clock pin slew 121.8 ps at tt (sign-off's extraction)
   * - ``r12-steiner``
     - Steiner load estimate again (910 gated cells, 207 free cells), everything else as ``r12-tight``
     - core_clk 3.160 ns, skew 0.415; scan_clk 3.226; dclk0 2.245 (tree 1.205); clock pin slew 133.7 ps at tt; data slew 0.703 ns. Whole sign-off run: SIGNOFF FAIL on one goal, setup +0.544 ns against 0.60 (trigger port to a core gate's enable), everything else passes
   * - ``r12-setup``
     - routed repair aims at 0.60 ns of setup (86 cells added, 9 resized); a register on a clock net may change size in the ECO
     - setup +0.653 ns by sign-off's timing; clock figures as ``r12-steiner``. Whole sign-off run: SIGNOFF PASS, 29 checks (``signoff/reports/r12-setup.txt``); scan_clk 27 ps over its aim
   * - ``r12-release``
     - core clock mux set from mux2_4 to mux2_8 after the tree is built; routed repair aims at 0.10 ns of hold as well (500 cells added, 50 resized), because sign-off's port budget on link1_data picked another reference register and read +0.044 ns of hold at ff without it
     - core_clk 3.062 ns, skew 0.396; scan_clk 3.134; dclk0 2.241 (tree 1.204); clock pin slew 133.9 ps at tt; setup +0.662 ns; global route 172 tracks over; the release layout

Trials of the tree stage (placement estimates, on the placement of ``g11-release`` for L, of ``r12-kept`` for the others):

.. list-table::
   :header-rows: 1
   :widths: 10 58 16 16

   * - Trial
     - Change
     - core_clk max, skew
     - dclk0 max, skew
   * - L1
     - ``-clk_nets``, time behind sinks counted
     - 4.544, 0.601
     - 3.734, 2.488
   * - L2
     - ``-clk_nets``, time behind ignored
     - 3.209, 0.609
     - 3.627, 2.380
   * - L3
     - as L2, clusters of 24
     - 3.348, 0.489
     - 3.299, 2.117
   * - L4
     - one region buffer, nets of the last level dont_touch, time ignored everywhere
     - 3.728, 0.611
     - 3.347, 2.030
   * - L5
     - as L4 with the time counted
     - 4.615, 0.845
     - 2.723, 0.180
   * - L6
     - every tree built first, then the core rebuilt with ``-clk_nets``
     - 3.490, 0.824
     - 6.290, 3.724 (entry subtrees removed)
   * - L7
     - core tree built first and kept, design clocks after
     - 3.202, 0.609
     - 2.723, 0.180
   * - L8, L9
     - as L7, clusters of 8 and 11
     - 3.252, 0.356 and 3.334, 0.510
     - 2.972, 2.650
   * - N6, N7, N8
     - L7 on the new placement, groups filled again: clusters of 6, default, 8
     - 3.496, 3.332, 3.645
     - 2.41, 2.35, 2.60
   * - T1
     - clkbuf_16 trunk from the mux to the centre of the last level
     - 4.270, 0.622
     - 2.376
   * - V1, V2, V3
     - slew aim 0.2 ns; hops of 500 um; both
     - 3.455, 4.838, 3.909
     - 2.49, 2.36, 2.45
   * - U16
     - every upper cell below size 16 to size 16
     - 3.439, 0.795
     - 2.350
   * - RC
     - the router's own tree repair on the core tree
     - 4.436, 1.013
     - 2.717
   * - M1
     - cells of the level chosen from Liberty
     - 3.886, 0.826
     - 2.360
   * - B1, B2, B3
     - builder cells clkinv_16 and clkbuf_16; with inv_16 and inv_12; B1 with slew aim 0.2
     - 3.674, 0.323; 3.513, 0.336; 3.586, 0.265
     - 2.35
   * - B4
     - B2 with 0.35 ns of skew allowed (0.5 ns gave the same tree)
     - 3.320, 0.321
     - 2.360

The builder's result moved by up to 0.6 ns for small changes of its sinks (N7 against M1), so every structure was judged on its routed layout before it was kept.
Without the time behind the level counted, the design clocks lost their balance (L2, L4), and with it the core tree grew to eleven levels (L1, L5), hence the two runs.
Weak builder cells (clkinv_8 at 0.43 ns, clkinvlp_2 at 0.45 ns) on the latest paths set both the insertion and the skew until the cell list was cut to size 12 and 16 (B1 to B4).

Clock figures of the release layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Clock at ss
     - ``g11-release``
     - ``r12-release``
   * - core_clk, earliest to latest
     - 3.104 to 3.657 (skew 0.553)
     - 2.666 to 3.062 (skew 0.396)
   * - core_clk split: pin, mux, trunk, tree, last level
     - 0.022, 0.419, 0.725, 2.491 with 0.839 below the copy
     - 0.037, 0.356, 0.619, 2.051 with 0.552 in the last level (8 cells to the copy)
   * - free minus gated, nets of the level above the last
     - -0.221 to 0.000, mean -0.126 (57 nets)
     - -0.065 to -0.017, mean -0.039 (27 nets)
   * - scan_clk through the core mux / dclk0 / dclk1 / dclk2 mux
     - 3.724 / 3.406 / 2.802 / 2.847
     - 3.134 / 3.013 / 2.959 / 3.009
   * - dclk0 / dclk1 / dclk2
     - 2.676 / 2.396 / 2.299
     - 2.241 / 2.503 / 2.508
   * - dclk0 tree behind the root gate
     - 1.699
     - 1.204
   * - skew dclk0 / dclk1 / dclk2
     - 0.187 / 0.077 / 0.122
     - 0.112 / 0.142 / 0.151

At tt core_clk reaches 1.567 to 1.811 ns (skew 0.244) and at ff 1.090 to 1.287 ns (0.197).
The scan_clk path through the dclk0 mux is 0.843 ns from the pin to the mux, 0.966 ns through the mux and root gate, and 1.204 ns of tree.
On ``r12-setup``, with the mux2_4, core_clk reached 2.745 to 3.161 ns (skew 0.416) and scan_clk 3.227 ns. With the same tree the mux2_8 took 0.059 ns off the mux's arc (0.415 to 0.356 ns), 0.041 ns off the trunk's first cells, whose input edge is now sharper, and cost 0.015 ns on the pin wire, whose load grew.

Spans, SRAM leaves and enable setup
-----------------------------------

``core_leaves.rpt`` of the tree stage lists every cell of the last level with its sinks, estimated load, span and Liberty delay.
In ``r12-release`` the 910 gate cells span at most 141.4 um (finding P2: about 200 um), the 198 free cells at most 118.2 um, and the nine SRAM leaves, each with free registers of its own slice (finding P1), at most 86.9 um; loads run from 1.7 to 34.0 fF.
Scan shift keeps every gate open through its test enable: the scan shift check flushes all 16 chains through the gated registers on the routed netlist (own checks).
The clock-gating setup check at the enable pins is in ``make timing-report`` (flow's extraction, func mode): at ss the 910 core gate cells have a worst slack of +0.832 ns (``u_cmd.gen_activity[1].u_gate_toggle_count.u_cell``), against +0.673 ns for all core_clk paths of that report, and the 130 entry gates of the design clocks +4.880 ns or more; at tt and ff the core gates have +3.469 and +4.378 ns.
Sign-off's own timing of the same layout gives +0.662 ns as the worst setup at ss and +0.677 ns (trigger to ``u_cmd.gen_activity[1].u_gate_toggle_count.u_cell``) at the core gates' enable pins.

Area and power ledger
---------------------

Cells and area from ``make buffer-count`` on each layout. Power by class is in ``signoff/reports/``.

.. list-table::
   :header-rows: 1

   * - Class
     - ``g11-release``
     - ``r12-release``
     - Change
   * - core gates and copies
     - 579 cells, 13,040 um2
     - 910 cells, 20,242 um2
     - +331, +7,202 um2
   * - core tree above the gates and copies
     - 1,273 cells, 14,324 um2 (about 750 below the copies)
     - 57 cells, 1,537 um2
     - -1,216
   * - free last-level cells
     - (in the tree)
     - 207 cells, 1,764 um2
     - 
   * - core tree and level together
     - 1,852 cells, 27,364 um2
     - 1,174 cells, 23,543 um2
     - -678, -3,821 um2
   * - shift hold cells
     - 930 cells, 8,128 um2
     - 723 cells, 6,489 um2
     - -207, -1,639 um2
   * - scan enable repair
     - 206 cells, 1,587 um2
     - 335 cells, 2,600 um2
     - +129, +1,013 um2
   * - placed cells
     - 35,133
     - 34,724
     - -409

The routed repair's hold margin of 0.10 ns took the functional hold cells from 387 (1,874 um2) in ``r12-setup`` to 755 (3,352 um2), and the placed cells from 34,329 to 34,724.

Power from the whole sign-off runs of ``g11-release`` and ``r12-release`` on the workload at tt, split by ``make power-classes`` (``signoff/reports/power_classes_release-1.1.rst`` and ``power_classes_release-1.2.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``g11-release``
     - ``r12-release``
     - Change
   * - clock gates and copies, every clock
     - 714 cells, 2.275 mW
     - 1,040 cells, 3.845 mW
     - +1.570 mW
   * - clock tree cells, every clock
     - 1,784 cells, 12.311 mW
     - 729 cells, 7.552 mW
     - -4.759 mW
   * - gates and tree together
     - 14.586 mW
     - 11.397 mW
     - -3.189 mW
   * - other buffers, inverters and delay cells (the shift hold cells among them; the classes do not split them out)
     - 10,796 cells, 5.096 mW
     - 10,698 cells, 5.099 mW
     - +0.003 mW
   * - repeaters behind pass-through stages 1 and 2 (the hold cells on pass_in among the second)
     - 3,377 cells, 12.639 mW
     - 3,808 cells, 11.360 mW
     - -1.279 mW
   * - standard cells in all (sign-off goal 50.0 mW)
     - 41.520 mW
     - 36.973 mW
     - -4.547 mW

``r12-setup`` drew 36.821 mW; the mux2_8 and the 368 added hold cells cost 0.152 mW.

Sign-off's cell area is 444,148 um2 against the goal of 450,000 um2 (release 1.1: 446,762; ``r12-setup``: 442,112).

Shift hold repair
-----------------

The shift repair after global routing added 723 hold cells (release 1.0: 242, release 1.1: 930).
Before it the worst shift hold was +0.204 ns at ss and -0.096 ns at ff (release 1.1: -0.408 and -0.351 ns), after it +0.440 and +0.150 ns, by the flow's estimate.
Sign-off's worst hold slack of ``r12-release`` in each mode and corner, over all paths of the mode and not only the chains:

.. list-table::
   :header-rows: 1

   * - Mode
     - ss
     - tt
     - ff
   * - func
     - +0.532 ns
     - +0.245 ns
     - +0.149 ns
   * - shift
     - +0.466 ns
     - +0.209 ns
     - +0.125 ns

The worst shift hold at every corner is a reset-pin input into its synchronizer (``drstn_0`` or ``drstn_1``), not a chain path; the flow's timing report gives +0.354, +0.190 and +0.097 ns for scan_clk alone at ss, tt and ff on its own extraction.
``r12-setup`` had +0.521, +0.246 and +0.134 ns in func mode and +0.472, +0.207 and +0.121 ns in shift mode; without the hold margin the mux2_8 layout read +0.044 ns in func mode at ff.
The gated registers no longer come later than the free ones, but the scan chains still cross between leaves whose arrivals differ by up to the 0.396 ns of skew, so most of the repair stays.

What failed or was not checked
------------------------------

- ``r12-clknets``, L1 to L6, T1, V2, U16, RC and M1 were worse on insertion or balance and were not kept.
- ``r12-strong`` met every aim but had 136.9 ps of clock pin slew at tt (3 ps from the 140 ps aim) and was not signed off.
- ``r12-setup`` missed the 3.2 ns aim on scan_clk by 27 ps: scan_clk reaches the core mux 0.047 ns after core_clk through its pin wire and the trunk root's load, and its mux arc is 0.018 ns slower. The mux2_8 of ``r12-release`` leaves both as they were and takes 0.1 ns off the common path.
- The mux2_8 was judged on the timer with the routed wires of ``r12-setup`` (3.147 ns for scan_clk) and then on its own routed layout; the mux2_2 gave 3.355 ns. No other mux size or place was tried.
- Global routing of ``r12-release`` overflows by 172 tracks (release 1.1: 245, ``r12-setup`` 214).
- No trial moved the core mux or the trunk into the die except T1, and no tree was built by script above the last level.
