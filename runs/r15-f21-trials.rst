Release 2.1 layout trials
=========================

Release 2.1 laid both grades out again as new layout revisions, ``r15`` (83.3 MHz, revision 0x15) and ``f21`` (100 MHz, revision 0x21), to remove the global-route overflow that the project's own check still finds in ``r13-release`` (42 tracks) and ``f20-release`` (53 tracks).
Three structures were tried on each grade and judged at global route. None reached 0 tracks on either grade, so both grades keep their released layouts (``e14-release`` on ``r13-release``, and ``f20-release``), and no new revision is released.
The best trial is ``r15-zones`` with 24 tracks and ``f21-zones`` with 37.

Every figure below comes from the flow's logs of the named run or from ``make congestion-report``, which routes the tree stage again exactly as the global route stage does (each trial's table matched its global route log to the track).
Clock insertion and skew are the clock report's placement estimates at ss on the tree stage's database, which only compare runs with each other. On the same estimate ``r13-release`` gives 2.984 ns (core_clk) and 3.234 ns (scan_clk), against 2.984 and 3.254 ns routed in ``e14-release``, which keeps its tree, and ``f20-release`` gives 3.254 and 3.325 ns against 3.197 and 3.266 ns routed.

Diagnosis
---------

The congestion reports of both released placements were made again from the committed flow and match the maps of ``r13-release.rst`` and ``f20-release.rst`` to the pixel (``images/r13-release_congestion.png``, ``images/f20-release_congestion.png``).

.. list-table:: Overflow of the released placements by place, in tracks
   :header-rows: 1
   :widths: 40 15 15

   * - Place
     - ``r13-release``
     - ``f20-release``
   * - bus channel between columns 0 and 1 (the corner above ring 1's row C)
     - 25
     - 18
   * - bus channel at column 1
     - 8
     - 16
   * - north band, tie channels and south band between columns 0 and 1
     - 2
     - 12
   * - port-0 side edge of ring 1 slice 2
     - 2
     - 4
   * - port-1 data edge of ring 1 slice 2
     - 4
     - 3
   * - port-0 data edge of ring 1 slice 2
     - 1
     - 0
   * - total (met1 / met2 / met3 / met4)
     - 42 (35 / 5 / 1 / 1)
     - 53 (35 / 16 / 2 / 0)

Every overflowed edge of both layouts lies between x = 1,393 and 1,636 um, that is on the last seven gcells of the strip between columns 0 and 1 and the first 28 of column 1, from the south band (y = 158.7 um) to the north band (y = 1,863 um).
In ``f20-release`` the 34 tracks of the corner and column 1 are crossed by ring 1 logic behind repair buffer chains (22.9% of the crossings between the columns, 9.3% at column 1), the framer's chains (15.4%, 5.9%), SRAM pins (13.6%) and the pass-through bus (17.5% at column 1).
The 12 tracks of the bands lie on edges at the ends of column 1 (y = 158.7, 545 to 573 and 1,856 to 1,863 um), 8 on met2 and 4 on met1, crossed by SRAM pin chains (23.1%) and ring 1 logic (30.8%).
In ``r13-release`` the corner's 313 crossings are ring 1 logic (28.7%), the framer (12.1%) and the pass-through bus (10.2%).

Two figures of the report set the limit for any structure.
The strip between columns 0 and 1 carries 378 of 468 met2 tracks and 150 of 272 met4 tracks across the middle of row C in ``r13-release`` (383 and 159 in ``f20-release``), with the east 112 um of the strip at about 94%, while the other strips use under a tenth of theirs.
Across the bus channel at x = 1,459 um, the first gcell inside column 1, the horizontal demand is 835 of 935 tracks on met1 and met3 in ``r13-release`` and 811 of 938 in ``f20-release``, of which the pass-through bus takes 256 on every run.
Whatever runs between the strip and column 1 (ring 1's data pins, the aligner, the framer and the host pins) must cross that line.

Structures
----------

The trials use the sources of each grade with the revision patch (``eco/release-2.1-r15.patch`` on the release 1.4 copy, ``eco/release-2.1-f21.patch`` on the release 2.0 copy), the revision ties, the spare clusters after the tree and the scan pins of ``e14-release`` from the first placement, as ``f20-release`` did.
Without a structure (``r15-base``, ``f21-base``) this gives 31 and 59 tracks.
Each structure was judged on the one before it, by the demand of every overflowed edge by layer, place and net class, and each differs in kind from the ones that earlier releases tried (pin-edge keep-outs, pin-edge bands, strip widths, rail vias, the routability mode, repeater rows and density caps).

1. Row C of ring 1 faces north (``r15-flip``, ``f21-flip``, ``PLAN_ROW_C_NORTH = 1``). Ring 1's slice 2 macro takes MX in place of R0, with its data edge, now the top, 0.8 um above the grid line (0.94 um lower). Its 72 data pins then face the tie channel and the bus channel, so its read and write data and the time logic of ring 1 that follows the slice 2 timestamps no longer go round the corner to the south band. The strip's vertical demand across row C fell from 492 to 400 tracks on ``r15`` but rose from 366 to 482 on ``f21``, and the bus channel at x = 1,500 um rose from 82.3% to 93.9% and from 86.0% to 90.2%. The overflow moved from the strip to the corners of column 1 and into the bus channel: 43 tracks on ``r15`` and 40 on ``f21``.
2. Turning gcells kept free (``r15-zones``, ``f21-zones``, ``PLAN_CORNER_GCELLS = 3 3 5``). At every corner of ring 1's west edge the rows are cut over three gcells into the strip, three gcells along the band and five gcells out from the corner, because there the cells' met1 pins left 4 to 8 of the 11 met1 tracks that the reserve leaves a gcell. The corner itself cleared (between the columns 14 to 6 tracks on ``r15`` and 16 to 4 on ``f21``), and the overflow moved to the first gcells past the zones at x = 1,456 to 1,463 um and further into column 1: 24 tracks on ``r15`` and 37 on ``f21``.
3. A region for the aligner and the framer (``r15-hub``, ``f21-hub``, the script ``flow/hub_region.tcl``). The 444 registers of the aligner and of the framer's entry were held in the bus channel above column 1 east of x = 1,741 um, so that the framer's wires to the host pins could leave through the gap between columns 1 and 2. The report had already put that part of the channel at 77 to 87% horizontally, and the cells, pulled west by their data, piled against the region's west edge. 2,200 tracks on ``r15`` and 1,345 on ``f21``, nearly all on met1 in the bus channel at column 1.

.. list-table:: Trials at global route
   :header-rows: 1
   :widths: 14 14 12 12 10 16 10 12

   * - Run
     - Overflow (met1 / met2 / met3 / met4)
     - Corner and column 1
     - Bands between columns 0 and 1
     - Elsewhere
     - Insertion at ss, core_clk / scan_clk (estimate)
     - WNS after the tree (flow)
     - Cell area at placement / after the tree
   * - ``r15-base``
     - 31 (21 / 9 / 1 / 0)
     - 22
     - 4
     - 5
     - 3.432 / 3.503 ns
     - +1.61 ns
     - 393,670 / 438,696 um2
   * - ``r15-flip``
     - 43 (26 / 12 / 4 / 1)
     - 27
     - 8
     - 8
     - 3.179 / 3.248 ns
     - +1.29 ns
     - 394,899 / 438,431 um2
   * - ``r15-zones``
     - 24 (20 / 4 / 0 / 0)
     - 16
     - 1
     - 7
     - 3.279 / 3.344 ns
     - +1.16 ns
     - 395,145 / 439,689 um2
   * - ``r15-hub``
     - 2,200 (1,906 / 80 / 214 / 0)
     - 1,636
     - 37
     - 527
     - 3.403 / 3.486 ns
     - +1.34 ns
     - 398,416 / 438,347 um2
   * - ``f21-base``
     - 59 (30 / 28 / 1 / 0)
     - 37
     - 15
     - 7
     - 3.260 / 3.330 ns
     - +0.55 ns
     - 400,996 / 440,385 um2
   * - ``f21-flip``
     - 40 (29 / 9 / 2 / 0)
     - 20
     - 9
     - 11
     - 3.683 / 3.747 ns
     - +0.76 ns
     - 402,561 / 447,825 um2
   * - ``f21-zones``
     - 37 (24 / 12 / 1 / 0)
     - 21
     - 4
     - 12
     - 3.579 / 3.649 ns
     - +0.68 ns
     - 402,526 / 446,652 um2
   * - ``f21-hub``
     - 1,345 (1,201 / 14 / 130 / 0)
     - 1,218
     - 3
     - 124
     - 3.821 / 3.893 ns
     - +0.87 ns
     - 409,567 / 451,642 um2

The clock reports of ``r15-base`` and of ``f21-flip`` to ``f21-hub`` fail on their own estimate, with scan_clk over 3.5 ns, and ``f21-flip`` and ``f21-zones`` put core_clk 0.3 to 0.4 ns above ``f20-release``'s estimate. So even at 0 tracks the trees of the 100 MHz trials would have had to come back by more than 0.2 ns to meet the 3.35 ns bar.

Area ledger of the 83.3 MHz grade
---------------------------------

``e14-release`` ends 201 um2 under the 450,000 um2 goal, and ``r13-release``, its base, 1,698 um2 under it.
After the tree, ``r15-zones`` carries 439,689 um2 against 433,800 um2 for ``r13-release`` at the same stage, 5,889 um2 more: the 14 spare clusters (1,121 um2) and the eight revision ties (30 um2), 2,393 um2 more repair buffers, 250 um2 more clock tree and 2,094 um2 more of the other logic, from the release 1.4 netlist and the flow's sizing, which were not told apart.
``r13-release`` added 14,502 um2 between the tree and its routed layout, so ``r15-zones`` would have come to about 454,000 um2 unless the repair recovered some 4,200 um2 on paths with slack (+1.16 ns after the tree against the +0.60 ns goal). That recovery was not run, because no trial reached 0 tracks.
The ledger comes from ``scripts/area_ledger.py`` on the placed and tree databases, and on the routed DEF it gives the sign-off figures of ``e14-release`` (449,799 um2) and ``f20-release`` (459,542 um2).

Cause
-----

The overflow that is left sits where the strip between columns 0 and 1 meets the bus channel at column 1's west edge.
After the first two structures the bus channel at x = 1,459 um carries 877 of 931 horizontal tracks on ``r15-zones`` and 887 of 940 on ``f21-zones`` (94%), against 835 and 811 in the released layouts, and each remaining edge is 1 or 2 tracks over on met1 with met3 full (``images/r15-zones_congestion.png``, ``images/f21-zones_congestion.png``).
That line is crossed by the pass-through bus (256 tracks), by ring 1's data between its controller in the strip and its data pins, and by the traffic of rings 0 and 2 to the aligner and framer, so a placement that moves a unit across it moves the same number of wires across it in the other direction.
A structure that adds horizontal tracks there, for example a taller bus channel at column 1, was not tried, because the plan allows three structures for each grade.

Runs
----

Each trial was first run as the layout revision's variant with its settings given on the command line, which the stage records did not hash.
Since release 2.2 every trial has a settings file of its own in ``flow/trials/`` (``r15-base.mk`` to ``f21-hub.mk``), which includes the revision's settings and sets every ``PLAN_*`` setting, and ``make r15-placement-report TRIAL=r15-zones`` (or ``f21-...``) builds it to the tree stage and writes its congestion report, area ledger and clock report into ``build/reports/``.
``r15-zones`` rebuilt in this way gave the same 24 tracks, the same cell area (439,689.2 um2 after the tree) and the same clock estimates as the run recorded here.
Each run gave the same table when it was made again from scratch in a variant folder of its own.
The testbench in each trial's copy of the sources passed every run (18 on ``r15``, 20 on ``f21``, ``tests/run_bench.sh`` run in the copy), so the revision patches agree with the bench's expected ID.
``scripts/area_ledger.py`` stops with AREA LEDGER FAIL when a master has no LEF size (a run on ``e14-release`` without the SRAM's LEF), and ``make check-floorplan`` on ``r15-base`` with the row C setting of ``r15`` fails 4 of 232 items (orientation, grid edge, place and keep-out of ring 1's slice 2), while ``r15``, ``f21``, ``f20`` and the base layout pass all 232.
The released layouts ``r13-release``, ``e14-release`` and ``f20-release`` were rebuilt after the floorplan scripts gained the structures, which are off unless the settings name them, and gave the same DEF, netlist and database as the clean-clone build of release 2.0.

What was not run: a detailed route, a sign-off run, the power workload, the recovery and removal report and the hand-off views of any trial, since none reached 0 tracks; the routed clock reports of the trials, whose figures above are placement estimates; and a second seed of any trial, although the overflow of the first global route moves by 20 to 30 tracks with small placement changes.
