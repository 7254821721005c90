Kowloon-SKB release notes
=========================

Release 2.3
-----------

Release 2.3 mends four faults of the released RTL of both grades and lays both grades out again, as ``r16-release`` (83.3 MHz, ID 0x534B16xx) and ``f22-release`` (100 MHz, ID 0x534B22xx), in the die, pins and pin order of release 1.4.
Both give SIGNOFF PASS with 30 checks. A chip top built for release 1.4 or 2.0 keeps its wiring but must take the new views and balance its clocks again, since both layouts have new trees (*Integration notes*).
The project's own global-route overflow check stays open on both (77 and 56 tracks), as on the layouts before them.

Release 2.3 is commit c01c8ea.
In a clean clone of that commit, with ``build/`` empty and an empty HOME, ``make signoff`` took 62 min 26 s and built ``r16-release``, ``f22-release`` and ``e14-release`` to the same DEF and netlist as the working tree.
Its two sign-off runs gave SIGNOFF PASS with 31 checks each, the record among them, and 23 of its 26 own checks passed: the two overflow checks failed at 77 and 56 tracks, and the floorplan and scan check of ``r16-release`` failed one item (below).
``signoff run --release`` on ``signoff/kowloon_skb_r16.toml`` and ``signoff/kowloon_skb_f22.toml`` in the same clone gave SIGNOFF PASS with 31 checks each (36 min 27 s and 36 min 4 s, side by side), and ``.ci/run`` in a second clean clone passed in 11 min 46 s, run beside ``make signoff``, as ``signoff/reports/release-2.3.txt`` records.

Changes
~~~~~~~

- A domain that has not run since the core reset records nothing and takes no stop point, whatever state its gate starts in: a run flag in each stop controller, set at the first free edge with every stop source clear, gates the tap's writes. A domain without a stop point is marked and left out of the common stop point.
- The pass-through valid flags take no reset, so ``pass_out_valid`` and ``pass_out_data`` follow ``pass_in_*`` two core_clk edges later through a core reset.
- Times are compared in the order of time across the 48-bit wrap, as (turn, time) with the turn from the top byte against the count: in the aligner's minimum, in each ring's trim and, through a turn flag of each kept beat, in the merge. The order holds for times up to 2^48 - 2^40 cycles back.
- A write to TS_LO presets the count only while no snapshot is in progress and every domain is held stopped, settled and drained; any other is ignored and sets ``cmd_error``. No entry can then sample the Gray copy while it jumps, which the crossing waiver now gives as its reason.
- The testbench has five new runs, each failing on release 1.4 and passing on the mends (``held_reset``, ``power_up_held``, ``pass_reset``, ``wrap``, ``preset_rules``), a pass-through check at every edge through resets, a preset that stops and restarts every domain, a model that orders times as the specification does, and a check, bound in by ``tests/run_bench.sh``, that no gated edge comes while the Gray count changes in more than one bit.
- *Kowloon-SKB interface* states the timestamp window of the released layouts at each corner, from ``make timestamp-window`` with each corner's extraction, in place of a 1 ns window that nothing held; and it gives the exact rule of ``host_cmd_ready``, the commands that wait after acceptance, the overflow bit beyond the specified rate, when the header's status bits are taken, the latest header, and the register, dump number, trigger and reset details that it left out.
- ``r16`` takes the structure of the release 2.1 trial ``r15-zones`` with two new layout settings, a pass-through repeater in the row piece nearest its point and crowded design clock leaves split in two, and ``f22`` takes ``f20-release``'s settings. Both are built by ``make r16-gds`` and ``make f22-gds``, and ``make signoff`` and ``make ci`` work on them. The ECO and layouts of releases 1.4 and 2.0 stay in the tree and build as before, and release 2.2 (commit 235e2f4) signs them off.
- The release 2.3 review (X1 to X6) is in *Design review*, and the runs in the record *Release 2.3 layout runs*.

Open
~~~~

- The project's own global-route overflow check fails on both released layouts (77 tracks on ``r16-release``, 56 on ``f22-release``), although both routed with no violation, so neither grade is signed off in full by the project's own definition.
- The floorplan and scan check fails 1 of its 232 items on ``r16-release``'s placement: the widest scan enable net drives 101 loads there, against 64 (35 routed, where sign-off's fanout check passes).
- ``f22-release`` keeps 22 ps of setup slack over its goal, and scan_clk misses the 3.2 ns aim on both layouts (3.297 and 3.265 ns).
- The bench checks the Gray count's jump in zero-delay simulation only, and outside the sign-off's bench.

Release 2.2
-----------

Release 2.2 made the last attempt on the global-route overflow: ring 1's row C macro moved south into the south band on both layout revisions, by a height derived from the rows that hold the overflow (four gcell rows on ``r15``, five on ``f21``).
Neither placement reached 0 tracks (``r15-south`` 26, ``f21-south`` 41), so neither was routed, both grades keep their released layouts, ``e14-release`` (on ``r13-release``) and ``f20-release``, and ID still reads 0x534B14xx and 0x534B20xx.
A chip top built for release 1.4 or 2.0 needs no change: no layout, LEF, view, spare cell or clock arrival moved.
The attempts on the overflow have ended, and both pending rows say so.

Release 2.2 is commit 235e2f4.
In a clean clone of that commit, with ``build/`` empty and an empty HOME, ``make signoff`` took 81 min 58 s and built ``r13-release``, ``e14-release`` and ``f20-release`` to the same DEF, netlist and database as the working tree and release 2.1.
Its three sign-off runs gave SIGNOFF PASS (30 checks on ``kowloon_skb``, 31 on ``kowloon_skb-eco`` and 31 on ``kowloon_skb_f100``) with the figures of the README (setup +0.998 and +0.422 ns, hold +0.114 and +0.123 ns, standard-cell power 37.42 and 46.40 mW, cell area 449,800 and 459,540 um2 as the runs round them), and 25 of its 27 own checks passed, the two overflow checks failing at 42 and 53 tracks, as pending says.
``signoff run --release`` on ``signoff/kowloon_skb_eco.toml`` and on ``signoff/kowloon_skb_f100.toml`` in the same clone gave SIGNOFF PASS with 31 checks each (27 min 25 s and 27 min 23 s, side by side), and ``.ci/run`` in a second clean clone passed in 10 min 52 s, run beside ``make signoff``, as ``signoff/reports/release-2.2.txt`` records.

Changes
~~~~~~~

- The README and these notes name each release by its commit; the repository holds no tags.
- Every layout setting that the command line or the environment sets over the settings files is hashed into each stage's record, so such a setting reruns the stages that read it. Each release 2.1 trial has a settings file in ``flow/trials/`` and runs by ``make r15-TARGET TRIAL=r15-zones``, and ``make placement-report`` writes a placement's congestion report, area ledger (with the routed area projected on the 83.3 MHz grade) and clock estimates against a 3.33 ns gate. ``r13-release``, ``e14-release`` and ``f20-release`` rebuild to the same DEF, netlist and database as in release 2.1, and ``r15-zones`` to the same 24 tracks.
- The congestion report takes each column's rows from its own macros, lists the rows at column 1's west end, and derives the move of row C (*Kowloon-SKB floorplan and clocks*, *A taller bus channel at column 1*). The floorplan check follows a moved row C macro.
- ``PLAN_ROW_C_SOUTH`` moves a ring's row C macro south, off in every released layout; ``CTS_RECOVER_PERCENT`` gives area back after the tree on paths with slack.
- ``signoff/kowloon_skb_r15.toml`` and ``signoff/kowloon_skb_f21.toml`` are committed and pass ``signoff validate`` and the lock, design and bench checks; ``make signoff`` still signs off ``e14-release`` and ``f20-release``.
- ``make ci`` runs the lock, design and bench checks of all three configurations that ``make signoff`` signs off.
- The design review of release 2.2 (W1 to W5) is in *Design review*, and the runs in the record *Release 2.2 layout runs*.

Open
~~~~

- The project's own global-route overflow check still fails on both grades (42 tracks on ``r13-release``, 53 on ``f20-release``), so neither grade is signed off in full by the project's own definition although both give SIGNOFF PASS. The overflow left is bound to the top-west corner of ring 1's row C macro, where its pins' wires and the strip's meet, and it moved down with the macro.
- The derivation of the move took the demand of the rows above row C as fixed in height and predicted +46 and +40 spare there; the placements measured -2 and +1.
- ``f21-south`` also missed the tree gate (scan_clk estimate 3.501 ns) and one floorplan check item (a scan enable net of 66 loads against 64), and ``r15-south`` the area projection (451,514 um2). No second placement was run on either grade.

Release 2.1
-----------

Release 2.1 tried to lay both grades out again, as the layout revisions ``r15`` (83.3 MHz, revision 0x15) and ``f21`` (100 MHz, revision 0x21), with no global-route overflow at the released routing reserves.
Three structures were judged at global route on each grade, and none reached 0 tracks: the best are 24 tracks on ``r15-zones`` and 37 on ``f21-zones``, against 42 on ``r13-release`` and 53 on ``f20-release``.
So both grades keep their released layouts, ``e14-release`` (on ``r13-release``) and ``f20-release``, no new revision is released, and ID still reads 0x534B14xx and 0x534B20xx.
A chip top built for release 1.4 or 2.0 needs no change, since no layout, view or clock arrival moved.
The README is now short, and the record of every release is in these notes.

Release 2.1 is commit 4c60a7d.
In a clean clone of that commit, with ``build/`` empty and an empty HOME, ``make signoff`` took 79 min 20 s and built ``r13-release``, ``e14-release`` and ``f20-release`` to the same DEF, netlist and database as the working tree and release 2.0.
Its three sign-off runs gave SIGNOFF PASS (30 checks on ``kowloon_skb``, 31 on ``kowloon_skb-eco`` and 31 on ``kowloon_skb_f100``, the lock and the record among them), with the figures of the README.
Its own checks ran on the layouts that the grades release (finding V1): the floorplan, four-state, scan shift, clock, overflow and current density checks on ``r13-release``, the four-state, scan shift, clock and current density checks and the clock comparison on ``e14-release``, and the floorplan, four-state, scan shift, clock, overflow, current density, hand-off, view read-back and scan_en settle checks on ``f20-release``. 25 of the 27 passed, and the two overflow checks failed at 42 and 53 tracks, as pending says.
``signoff run --release`` on ``signoff/kowloon_skb_eco.toml`` and on ``signoff/kowloon_skb_f100.toml`` in the same clone gave SIGNOFF PASS with 31 checks each (29 min 3 s and 27 min 51 s, run side by side), and ``.ci/run`` in a second clean clone passed in 8 min 13 s, as ``signoff/reports/release-2.1.txt`` records.
A first clean clone outside the project's folder tree gave the same layouts and verdicts, but with the lock check not applicable there, so the clone above replaced it.

Changes
~~~~~~~

- The trials and their figures are in the run record *Release 2.1 layout trials*: row C of ring 1 facing north (43 and 40 tracks), the turning gcells at the corners of ring 1's west edge kept free on top of it (24 and 37), and a region for the aligner and framer on top of both (2,200 and 1,345).
- The overflow that is left lies where the strip between columns 0 and 1 meets the bus channel at column 1, whose horizontal tracks at x = 1,459 um are 94% used in both best trials, 256 of them by the pass-through bus. The pending rows of both grades give these figures.
- The makefile has the layout revisions as variants of their own (``make r15-TARGET`` and ``make f21-TARGET``), each from a copy of its grade's sources with a revision patch (``eco/release-2.1-r15.patch``, ``eco/release-2.1-f21.patch``) that changes only the revision in the RTL, the bench's expected revision and the ID text of the interface and the specification. No sign-off configuration exists for them, since neither was released.
- The floorplan scripts hold the three structures, off unless the layout settings name them, and the floorplan check follows the row C setting. ``r13-release``, ``e14-release`` and ``f20-release`` rebuild to the same DEF, netlist and database as in release 2.0.
- The congestion report takes a row C macro set apart from its row by less than a gcell, and ``scripts/area_ledger.py`` gives the cell area by class of a placed or routed layout, which matches the sign-off cell area of ``e14-release`` and ``f20-release``.
- The design review of release 2.1 (V1 to V5) is in *Design review*.

Open
~~~~

- The project's own global-route overflow check still fails on both grades (42 tracks on ``r13-release``, 53 on ``f20-release``), so neither grade is signed off in full by the project's own definition although both give SIGNOFF PASS.
- A structure that adds horizontal tracks where the strip meets the bus channel, such as a taller bus channel at column 1, was not tried, because the plan allowed three structures for each grade.
- The placement estimates of the trials put core_clk at ss 0.3 to 0.4 ns above ``f20-release``'s on the 100 MHz grade (3.579 ns for ``f21-zones``), and the area ledger puts ``r15-zones`` 5,889 um2 above ``r13-release`` after the tree, so a later layout revision must also win back insertion and area.

Release 2.0
-----------

Release 2.0 adds the 100 MHz grade of the block, layout ``f20-release``, closed at 10.0 ns on core_clk at ss in the die and with the pins and pin order of ``e14-release``. Release 1.4 stays the 83.3 MHz grade, unchanged.
The grade is the release 1.4 design with core_clk at 10.0 ns and the revision set to 0x20, so ID reads 0x534B20xx on the RTL and on both netlists.
It is commit 294f0d7, layout ``f20-release`` of the sign-off configuration ``signoff/kowloon_skb_f100.toml`` from the sources of commit 8cb3259, with its records in ``runs/f20-release.rst``.
In a clean clone of that commit, with ``build/`` empty and an empty HOME, ``make signoff`` took 85 minutes, built the three layouts to the DEF, netlist and database of the working tree (their GDS files differ only in their date records) and ended in a failure on the two overflow checks alone. Its three sign-off runs gave SIGNOFF PASS (30 checks on ``kowloon_skb``, 31 on ``kowloon_skb-eco`` and 31 on ``kowloon_skb_f100``, the lock and the record among them), and 25 of its 27 own checks passed. The two overflow checks failed at 42 tracks (base layout) and 53 (the grade), as pending says. The grade's mutant draw in that clone, with preset_back and test_mode, caught 28 of 30 and 18 of 20.
``signoff run --release`` on the grade's configuration in the same clone gave SIGNOFF PASS (31 checks), and ``.ci/run`` in a second clean clone passed in 9 min 30 s, as ``signoff/reports/release-2.0.txt`` records.

Changes
~~~~~~~

- The sign-off settings are split by grade. ``signoff/kowloon_skb.common.toml`` holds what both grades share, ``signoff/kowloon_skb.83mhz.toml`` the modes, goals and idle scan budget of the 83.3 MHz grade (included by the base and ECO configurations), and ``signoff/kowloon_skb_f100.toml`` those of the 100 MHz grade with the locked limits of the grade.
- The functional constraints take the core period from ``CORE_PERIOD_NS`` (12.0 ns unless it is set) and derive the idle scan budget (half a cycle) and the bound of every crossing and reset release (the period less 2 ns) from it.
- ``eco/release-2.0.patch``, applied after the release 1.4 patch, sets the revision to 0x20 (the major number is the grade), which is its only RTL change, and carries the grade's bench changes: every run at 10 ns, every dclk edge at least 1 ns from a core edge with a check that fails any run where one comes closer, and the expected revision.
- The layout variant ``f20`` (``make grade-gds``, after ``make grade-source`` writes the patched copy with the grade's interface, specification and bench notes to ``build/f20/src/``) runs the release 1.3 flow at 10 ns with the revision ties kept, the scan ports of ``e14-release``, inv_4 bus repeaters and the spare clusters of release 1.4 added after the tree. The spare procedures are shared with the release 1.4 ECO, whose layout is unchanged.
- A design clock mux that overlaps a neighbour once widened to mux2_8 is legalized again (it stopped the tree stage of the first trial).
- The specification gives FIFO_DEPTH as 11 in *Units* too (finding L1).
- Seeds 1 and 2 of the mutant draw were run on the release 1.4 RTL (finding L2): 27 of 30 and 18 of 20 each. The grade's bench adds the runs preset_back and test_mode, which catch seed 1 number 11 and seed 2 numbers 4, 9 and 99. Release 1.4's bench is locked, so release 1.4 keeps these four and six more (seed 1 numbers 5, 22, 90, 91, seed 2 numbers 5, 100) as listed survivors; numbers 5 and 91 of seed 1 are proved to change no output.

Figures
~~~~~~~

The first trial of the release 1.4 netlist at 10 ns had 116 internal, 2 port and 5 clock-gating endpoints below the +0.30 ns goal at placement. The flow's repair after the tree closed all of them, so no RTL change beyond the revision was made.
The whole sign-off run of ``f20-release``, made with ``--record``, gave SIGNOFF PASS with 30 checks passed and every goal met (``signoff/reports/f20-release.txt``): setup +0.422 ns at ss, hold +0.123 ns, cell power 46.40 mW at 100 MHz, cell area 459,542 um2, clock pin slew at tt 130.4 ps, IR drop 0.166%, frozen ports, pins, pin order and outline against ``e14-release`` passed.
core_clk reaches its registers at 3.197 ns at ss with 0.357 ns of skew, scan_clk at 3.266 ns, and the dclks at 2.444 to 2.573 ns.
The grade's own checks pass except the global-route overflow check (53 tracks).
Release 2.0 leaves release 1.4 as it was. Its RTL, bench, patch hunks and layouts are unchanged, ``r13-release`` and ``e14-release`` rebuild to the same DEF, netlist and database as before, and their whole sign-off runs still give SIGNOFF PASS with their recorded figures.

.. image:: images/kowloon_skb_f20_layout.png
   :width: 480px
   :alt: routed layout of kowloon_skb at 100 MHz (f20-release), 3.25 mm by 2.04 mm

The table gives the figures of the whole sign-off runs of ``e14-release`` (83.3 MHz grade, ``signoff/kowloon_skb_eco.toml``) and ``f20-release`` (100 MHz grade, ``signoff/kowloon_skb_f100.toml``), and of the own checks on each layout, with clock figures from the own clock report.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 18 12

   * - Figure
     - Release 1.4 (e14-release, 12.0 ns)
     - Release 2.0 (f20-release, 10.0 ns)
     - Target of the grade
     - Status
   * - ID on the RTL and both netlists
     - 0x534B14xx
     - 0x534B20xx
     - 0x534B20xx
     - met
   * - setup WNS at ss, functional mode
     - +0.998 ns
     - +0.422 ns
     - +0.30 ns or more (goal)
     - met
   * - hold, both modes, every corner
     - +0.114 ns
     - +0.123 ns
     - met
     - met
   * - port budgets (locked limits)
     - met
     - met; pass-through 3.04 ns, host data out 3.64, host command in 4.24, trigger 4.84 ns inside the block
     - met
     - met
   * - insertion at ss, core_clk / scan_clk / dclk0, dclk1, dclk2
     - 2.984 / 3.254 / 2.447, 2.379, 2.313 ns
     - 3.197 / 3.266 / 2.573, 2.420, 2.444 ns
     - 3.5 ns or less at every corner
     - met
   * - skew at ss, core_clk / each dclk
     - 0.381 / 0.220 ns
     - 0.357 / 0.203, 0.060, 0.118 ns
     - 0.6 / 0.5 ns or less
     - met
   * - clock pin slew at tt
     - 139.8 ps
     - 130.4 ps
     - 140 ps aim, 150 ps limit
     - met
   * - standard-cell power on the workload
     - 37.42 mW
     - 46.40 mW at 100 MHz
     - 60 mW or less (goal)
     - met
   * - cell area
     - 449,799 um2
     - 459,542 um2
     - 470,000 um2 or less (goal)
     - met
   * - static IR drop, worst rail
     - 0.187%
     - 0.166% (3.00 mV), 3.6 mW for each SRAM
     - 3% or less
     - met
   * - current density of the supply network, worst ratio to the LEF limit
     - 0.293 (via4)
     - 0.328 (met5 bound)
     - 1.0 or less on every layer and cut
     - met
   * - dump length, stop latency
     - 3,075 cycles, bound met
     - 3,075 cycles, at most 0.59 of the bound (``runs/stop-restart.rst``)
     - 3,100 cycles or fewer, one core cycle plus five dclk cycles
     - met
   * - recovery and removal at ss and ff
     - +3.114 ns, +0.157 ns
     - +1.322 ns, +0.133 ns (``signoff/reports/recovery_removal_f20.rst``)
     - no miss
     - met
   * - spare clusters
     - 14
     - 14, added after the tree, census in the integration notes
     - 14 to 18
     - met
   * - [frozen] ports, pins, pin order, outline against e14-release
     - -
     - pass, 4 of 4 items
     - pass
     - met
   * - mutants, default draw, all modules and control logic
     - 28 of 30, 18 of 20; seeds 1 and 2 27 of 30, 18 of 20 each
     - 28 of 30, 18 of 20 (the same four survivors), in the whole run before preset_back and test_mode were added and in the clean-clone run of release 2.0 with them
     - 85% and 70%
     - met
   * - read-back of the hand-off views
     - 12 passed
     - 12 passed, views of f20-release
     - every item
     - met
   * - scan_en settle time at ss
     - 11.163 ns
     - 13.081 ns
     - recorded
     - recorded
   * - global-route overflow before detailed routing
     - 42 tracks (the base layout)
     - 53 tracks
     - 0
     - missed, pending
   * - sign-off (whole run)
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks; own checks pass but the overflow
     - SIGNOFF PASS, every own check
     - overflow check missed
   * - power by class
     - ``signoff/reports/power_classes_release-1.4.rst``
     - ``signoff/reports/power_classes_release-2.0.rst``
     - recorded
     - recorded

Closed
~~~~~~

At release 2.0 these are closed:

- the specification and interface
- the RTL with its three changes after the freeze (the dead domain's stop point, the core clock gates of release 1.1, and the revision tie cells of release 1.4, the last as a patch)
- the reference model and testbench, and both protocol models
- constraints for both modes, and synthesis with scan
- the floorplan with its frozen outline, the power grid, clock trees within the insertion limit, routing, the routed ECO stage and GDS
- the functional ECO of release 1.4 with its own sign-off configuration, spare cells and revision cells
- the current-density check of the supply network
- standalone hand-off views with their read-back check, and the Liberty views of shift mode
- the recovery and removal report, the stop and restart result, and the power by cell class (``make power-classes``)
- the findings of the reviews of releases 1.1 to 2.0 (Q1 to Q6, S1 to S5, T1 to T5, U1 to U5 with L1 and L2, in *Design review*)
- the power_up and newer_ring bench runs in the sign-off
- the 100 MHz grade with its own patch, layout, sign-off configuration, views and own checks

Open
~~~~

- Global-route overflow of the grade, 53 tracks (``runs/f20-release.rst``), in ``signoff/pending`` beside the base flow's 42 (``runs/r13-release.rst``), which is the layout of releases 1.3 and 1.4. Neither grade is signed off in full by the project's own definition while these stand, although the command gives SIGNOFF PASS on every configuration.
- The grade's placement and clock trees are new, so its clock arrivals differ from those of ``e14-release`` (pass-through stages 0.24 to 0.28 ns later at ss), and a top must time and balance the grade that it uses. The drop-in claim is the pins, pin order and outline only (*Integration notes*, *Release 2.0: the 100 MHz grade*).
- scan_clk reaches the grade's domain 0 registers at 3.266 ns at ss, within the 3.5 ns limit and 66 ps over the 3.2 ns aim of release 1.3, which the clock report lists as missed (the base layout: 3.254 ns).
- The grade's bench moves every dclk edge to 1.25 ns after a point of a 5 ns grid. Its over-rate runs therefore use a 5 ns dclk where the 83.3 MHz bench used 4 and 8 ns, the commands run covers two dclk2 phases where it covered three, and the grade's bench runs at 10 ns only (the testbench notes of the grade's copy).
- The grade's preset_back run checks exact beat times after a backward preset of the count, which the RTL gives (the step is recorded as a long gap) but the interface does not promise. Release 1.4 keeps the ten survivors of its seed 1 and 2 draws, four of which only the grade's new runs catch.
- The grade's inv_4 bus repeaters draw 15.0 mW, 2 mW more than inv_2 would at 100 MHz, because the bus segments route round the grade's denser logic in the channel (``runs/f20-release.rst``).
- Six of the grade's 14 spare flops sit on clock-gate leaves, and no cluster goes to a leaf in the lowest 60 um of the bus channel.

Release 1.4
-----------

Release 1.4 is a functional ECO on the routed layout of release 1.3. ID[15:8] reads the block revision from eight tie cells, 0x14 in this release, so ID reads 0x534B14xx on the RTL and on both netlists, against 0x534B01xx in releases 1.0 to 1.3. 14 spare clusters stand beside clock leaves with room for their flops, ready for later fixes that change metal only (*Integration notes*, *Release 1.4: revision and spare cells*). The pins, outline, placement and clock tree of release 1.3 are kept, and ``make`` still rebuilds ``r13-release`` to the byte before it runs the ECO.
It is commit 1237025, layout ``e14-release`` from the sources of commit 0b7bea7, with its records in ``runs/e14-release.rst``.
In a clean clone of that commit, with ``build/`` empty and an empty HOME, ``make signoff`` took 63 minutes, built both layouts to the byte of the working tree and ended in a failure on the overflow check alone. Both sign-off runs gave SIGNOFF PASS (30 checks on ``kowloon_skb`` and 31 on ``kowloon_skb-eco``, the lock and the record among them), and 15 of its 16 own checks passed, grt-overflow failing at 42 tracks as pending says.
``signoff run --release`` on the ECO's configuration in a second clean clone gave SIGNOFF PASS (31 checks), and ``.ci/run`` there passed in 8 min 20 s, as ``signoff/reports/release-1.4.txt`` records.

Changes
~~~~~~~

- The RTL and bench changes are a patch, ``eco/release-1.4.patch``, which ``make eco-source`` applies to a copy in ``build/eco/src/`` and ``make eco-synth`` synthesizes, so rtl/, tb/ and the flow of release 1.3 stay unchanged. The interface and specification of release 1.4 are those of the copy. ``skb_revision`` holds one sky130_fd_sc_hd__conb_1 for each revision bit, and the command unit reads it for ID[15:8].
- ``make functional-eco`` carries the changed cone of the patched netlist (the read path of ID[15:8]) into the routed database, reuses 14 of its gates that the layout already has, removes the 64 gates that drive nothing afterwards, and adds the spare clusters, each beside a clock leaf with room for its flop.
- The new cells are seated on fill sites with every start cell locked, clear of clock wires, and the repair sizes and buffers only the changed nets. The changed nets are routed with every other net held as special wiring, one track off every long clock wire, and their routes are spliced back into the DEF. Held signal nets whose met1 runs over a seat are routed again with them.
- The ECO has its own sign-off configuration (``signoff/kowloon_skb_eco.toml``) with the same locked limits, a frozen table and the goals of release 1.3, and ``make signoff`` runs both configurations and every own check on both layouts.
- A current-density check holds the supply network's per-segment currents against the technology LEF's DCCURRENTDENSITY on every layer and via cut, and a test shows it failing on six bad inputs.
- The clock report of the ECO is compared with that of release 1.3 within 5 ps, with the same sinks on every clock.
- The bench expects the revision and gains the newer_ring run, which dumps rings whose entries are all newer than the common stop point and catches mutant 92 of seed 3.
- CI runs the lock, design, bench, coverage and mutant checks of the ECO configuration on the patched copy.

Results
~~~~~~~

The ECO's whole sign-off run, made with ``--record``, gave SIGNOFF PASS (30 checks) with every goal met, the frozen pins, pin order, outline, placement and clock tree among them. It lists the 64 removed gates and the 14 spare flops as its only exceptions, with 297 cells added, 64 removed and no start cell moved (``signoff/reports/e14-release.txt``).
Every clock lies within 1 ps of release 1.3 at ss, setup slack is +0.998 ns, hold +0.114 ns, the clock pin slew at tt 139.8 ps, standard-cell power 37.42 mW and cell area 449,799 um2.
The supply network's current density is at most 29% of its limit (via4 next to the SRAM supply bars) on both layouts.

The table gives the figures of the whole sign-off run of ``e14-release`` and of the own checks on that layout (clock figures at ss unless the row says otherwise), against releases 1.3 (``r13-release``) and 1.0 (``d11-ports``).

.. list-table::
   :header-rows: 1
   :widths: 24 15 17 17 16 11

   * - Figure
     - Release 1.0
     - Release 1.3
     - Release 1.4
     - Target
     - Status
   * - ID read on the RTL and both netlists
     - 0x534B01xx
     - 0x534B01xx
     - 0x534B14xx, revision from eight tie cells
     - 0x534B14xx
     - met
   * - frozen ports, pins, pin order, outline, placement, clock tree (sign-off)
     - -
     - -
     - pass, with the 64 removed gates and 14 spare flops listed; cells added 297, removed 64, resized 0, moved 0; 482 nets routed again
     - pass with only the listed exceptions, cells_moved 0
     - met
   * - equiv and rtl against the patched RTL (sign-off)
     - pass (own RTL)
     - pass (own RTL)
     - pass
     - pass
     - met
   * - core_clk insertion and skew at ss (own clock report)
     - 2.724 ns, 0.563 ns
     - 2.983 ns, 0.380 ns
     - 2.984 ns, 0.381 ns
     - within 5 ps of release 1.3; 3.5 ns and 0.6 ns (limits)
     - met
   * - scan_clk insertion and skew at ss
     - 2.864 ns
     - 3.254 ns, 0.579 ns (through the dclk0 mux)
     - 3.254 ns, 0.578 ns
     - within 5 ps of release 1.3; 3.5 ns (limit), aim 3.2
     - met; the 3.2 ns aim of release 1.3 stays missed by 54 ps
   * - dclk0 / dclk1 / dclk2 insertion at ss, worst dclk skew
     - 2.29 / 2.44 / 2.29 ns, 0.186 ns
     - 2.448 / 2.380 / 2.313 ns, 0.221 ns
     - 2.447 / 2.379 / 2.313 ns, 0.220 ns
     - within 5 ps of release 1.3; 3.5 ns and 0.5 ns (limits)
     - met
   * - clock pin slew at tt (sign-off)
     - 118.4 ps
     - 139.8 ps
     - 139.8 ps
     - 140 ps or less (aim), 150 ps (limit)
     - met
   * - setup WNS at ss (sign-off)
     - +1.362 ns
     - +0.997 ns
     - +0.998 ns
     - +0.60 ns or more (goal)
     - met
   * - hold, both modes, every corner (sign-off)
     - +0.113 ns
     - +0.114 ns
     - +0.114 ns
     - met with the port budgets
     - met
   * - standard-cell power on the workload (power_mw less macro_power_mw)
     - 62.65 mW
     - 37.35 mW
     - 37.42 mW
     - 50.0 mW or less (goal)
     - met
   * - cell_area_um2
     - 480,730
     - 448,302
     - 449,799
     - 450,000 or less (goal)
     - met
   * - current density of the supply network, worst ratio to the LEF's DCCURRENTDENSITY (met1, via, via2, via3, met4, via4, met5 bound)
     - not checked
     - 0.049, 0.062, 0.047, 0.047, 0.085, 0.293, 0.272 (checked on the r13-release sign-off run)
     - the same to the third digit
     - 1.0 or less on every layer and cut, both layouts
     - met
   * - spare clusters
     - none
     - none
     - 14, census in the integration notes
     - 14 to 18
     - met
   * - static IR drop, worst rail
     - 0.025%
     - 0.187% (3.36 mV)
     - 0.187% (3.36 mV)
     - 3% or less
     - met
   * - global-route overflow of the base flow before detailed routing
     - 310 tracks
     - 42 tracks (met1 35, met2 5, met3 1, met4 1)
     - 42 tracks, the same base layout
     - 0
     - missed, pending
   * - mutants, default draw and seed 3, all modules and control logic
     - 29 of 30, 20 of 20; seed 3 26 of 30, 16 of 20
     - 28 of 30, 18 of 20; seed 3 26 of 30, 18 of 20
     - 28 of 30, 18 of 20; seed 3 26 of 30, 19 of 20 (newer_ring catches number 92)
     - 85% and 70%
     - met
   * - read-back of the hand-off views
     - 9 passed, 3 skipped
     - 12 passed
     - 12 passed, views of e14-release
     - every item passed
     - met
   * - sign-off, each configuration (whole run)
     - SIGNOFF PASS
     - SIGNOFF PASS, own checks pass but the overflow check
     - SIGNOFF PASS on kowloon_skb and on kowloon_skb-eco; every own check passes but the overflow check
     - SIGNOFF PASS, every own check
     - overflow check missed
   * - power by class
     - ``signoff/reports/power_classes_release-1.0.rst``
     - ``signoff/reports/power_classes_release-1.3.rst``
     - ``signoff/reports/power_classes_release-1.4.rst``
     - recorded
     - recorded

Left open
~~~~~~~~~

The global-route overflow of the base flow (42 tracks) still stands in ``signoff/pending``, so neither release 1.3 nor release 1.4 is signed off in full by the project's own definition, although the command gives SIGNOFF PASS on both. ``make signoff`` therefore ends in a failure on that one own check.
The known weaknesses of the ECO, none of them a failed sign-off check, are these:

- The ECO runs no routed repair on its routed wires, because the base flow's routed repair moved 10 clock registers and rerouted 12 clock nets of the ECO's layout (``runs/e14-release.rst``). The new cells are repaired on estimates from their seats before routing, and sign-off reads no slew, load, setup or hold miss on the routed wires.
- Besides the changed nets, the ECO routes again the 155 held signal nets whose met1 ran over a new cell's seat, since the router found no way into the new cells' pins under them. No clock net is routed again.
- Only 201 um2 of the 450,000 um2 cell-area goal is left after the ECO, so a later fix must come from the spare cells or remove as much as it adds.
- Five of the 14 spare flops sit on leaves that are clock gates, which pass edges only while their enable is on. The ties' HI and LO pins lie on li1, so a bit's flip needs an mcon and a met1 piece at its tie.

Release 1.3
-----------

Release 1.3 cuts the global-route overflow at its cause, puts the power_up bench run back into the sign-off, and closes the findings of the release 1.2 review, on the RTL, outline, modes, clock structure, reserves and limits of release 1.2.
It is commit 5137f4a, layout ``r13-release`` from the sources of commit a99a164, with its records in ``runs/r13-release.rst``. In a clean clone of that commit, with ``build/`` empty, ``make signoff`` ended in a failure: its sign-off run gave SIGNOFF PASS (30 checks, the lock among them) and 6 of its 7 own checks passed, but the global-route overflow check failed (42 tracks). ``signoff run --release`` in the same clone gave SIGNOFF PASS (30 checks), as ``signoff/reports/release-1.3.txt`` records.

Changes
~~~~~~~

- Every macro edge with port-0 pins lies 0.8 um outside a gcell grid line, so its obstruction leaves the gcell in front of the pins its tracks. Columns 0 to 2 moved by up to 2.18 um and rows B and C up by 0.94 um; the floorplan check holds the places.
- The rows are cut in front of every port-0 edge, one gcell deep on the side and four on the data edge, and end at the last port-0 pin so that the addr1[8:7] ties stand beside their pins.
- Each rail meets one met4 strap in eight of its net, staggered from rail to rail, where every strap took 137 of the bus channel's 522 met3 tracks before.
- Pass-through repeaters on pieces over 300 um become inv_4 after global routing, every SRAM clock pin gets an antenna diode, and the three dclk muxes take the mux2_8 after the tree.
- ``make congestion-report`` gives the overflow of the first global route by layer, gcell edge, place and net class, with a map.
- The bench gives every reset an edge at the start, counts STOPS by the rule that the interface now states, checks the pulses inside a reset, and runs power_up in the sign-off. A bench of the clock gates catches mutant 8, and a proof of the framer's response flag catches mutant 102.
- Each corner has a Liberty view of shift mode, the read-back passes every item, and the integration notes give the settle time of scan_en and take every figure from ``r13-release``.

Results
~~~~~~~

The first global route overflows by 42 tracks (release 1.2: 172), after the port-0 edges, the cut rows and the thinned rail vias (*Kowloon-SKB floorplan and clocks*, *Bands and macros* and *Power grid*).
The whole sign-off run of ``r13-release``, made with ``--record``, gave SIGNOFF PASS with 29 checks passed and every goal met (frozen, rebuilt, levels, faults and record not applicable), with the power_up bench run among the design description's runs, and ``signoff/reports/r13-release.txt`` holds its verdict lines.
core_clk reaches its registers at 2.603 to 2.983 ns at ss (skew 0.380 ns) and dclk0 to dclk2 at 2.448, 2.380 and 2.313 ns. scan_clk reaches the domain 0 registers at 3.254 ns through the dclk0 mux, within the 3.5 ns limit.
Setup slack is +0.997 ns, standard-cell power 37.35 mW and cell area 448,302 um2.
The power_up run passes on the RTL and on both netlists, and the interface states exactly what STOPS reads after a reset (*Kowloon-SKB interface*, *Registers*).
The read-back of the hand-off views, with a Liberty view of shift mode at each corner, passes all 12 items.
Of the project's own checks, the floorplan check (232 of 232), the clock report, scan shift, and the four-state reset tests on the RTL and the routed netlist pass, and the global-route overflow check fails at 42 tracks.

Left open
~~~~~~~~~

The overflow is not 0: after the plan's three structures (143, 165 and 198 tracks) and the thinned rail vias, 42 tracks stay, most of them on met1 where the strip between columns 0 and 1 meets the bus channel above ring 1's row C, and the row stands in ``signoff/pending``, so ``make signoff`` ends in a failure on that one check.
scan_clk misses the 3.2 ns aim by 54 ps through the dclk0 mux, within its 3.5 ns limit, because the tree builder's dclk0 tree behind its root gate took 1.542 ns (release 1.2: 1.204 ns).
The pass_in and pass_out pins moved up one met3 track (0.68 um) with the bus channel, so a top built against release 1.2 must move its pass-through wires by that track (*Integration notes*).
The other known weaknesses of the layout and bench, none of them a failed sign-off check, are these:

- The tree builder's result moves by up to 0.36 ns of core_clk insertion for small changes of the placement, and the first global route's overflow by 20 to 30 tracks, so every new placement needs the clock report and the congestion report.
- The clock pin slew at tt, 139.8 ps, is 0.2 ps inside the 140 ps aim.
- The middle wire of the pass-through bus, not its repeaters, draws most of its power. The rows cut in front of row B's data pins left 36 of its repeaters on pieces of up to 653 um, which now drive them as inv_4.
- Mutants 8 and 108 survive the sign-off's draw, 8 because no port shows it (the clock gate bench catches it) and 108 because it cannot change the design's behaviour. 102 survives there too, although a proof of the flag's meaning catches it (*Testbench*). The SECOND_MIN proof's negative controls follow one scripted dump.
- The bench raises ``test_mode`` for 2 ps at the start of every run, to carry the first reset edge into every domain of a two-state simulation.

Release 1.2
-----------

Release 1.2 brings every clock back within the specification's 3.5 ns of insertion delay at ss with the 99 core clock gates in, keeps the power, area and setup goals of release 1.1, and closes the findings of the release 1.1 review.
It is commit f0353b1, layout ``r12-release`` from the sources of commit 089b96a, with its records in ``runs/r12-release.rst``. In a clean clone of that commit, with ``build/`` empty, ``make signoff`` ended in a failure: its sign-off run gave SIGNOFF PASS (29 checks) and 6 of its 7 own checks passed, but the global-route overflow check failed (172 tracks), so make exited non-zero. ``signoff run --release`` in a second clone gave SIGNOFF PASS (30 checks, the lock among them), as ``signoff/reports/release-1.2.txt`` records.

Changes
~~~~~~~

- The last level of the core tree is built by script: each gate is copied for every group of its registers (at most 12 registers and 34 fF), the free registers get free last-level cells under the same rule, and each cell of the level is chosen from Liberty to match the copies' mean delay. The tree builder builds only the levels above, in a run of its own, from size 12 and 16 cells, and keeps them while the design clocks are built (*Kowloon-SKB floorplan and clocks*, *Clock structure*).
- The pass_out pins lie in the rows of their pass_in pins, and the floorplan check holds it. A top built against release 1.0 or 1.1 must move its pass-through wires (*Integration notes*, *Pins and supplies*).
- The core clock mux takes size 8 once the tree is built, which takes about 0.1 ns off every core_clk and scan_clk path.
- The routed repair extracts with the kit's maximum rules, as sign-off does at ss, aims at 0.60 ns of setup and 0.10 ns of hold, and the scan enable tree is repaired to 70% of the slew limit.
- ``make signoff`` runs every own check after the sign-off run, prints a line for each and fails at the end if one failed.
- The clock report gives every cell of the latest paths, the free-minus-gated difference on each net above the last level, the arrival at the pass-through registers, and judges the specification's limits with the release aims beside them.
- The bench gains the response_stall and fast_return runs (mutant 20 is now caught) and the project-only power_up run; the SECOND_MIN proof's negative controls fail as they should on the gated RTL.

Results
~~~~~~~

The whole sign-off run of ``r12-release``, made with ``--record``, gave SIGNOFF PASS with 29 checks passed and every goal met (frozen, rebuilt, levels, faults and record not applicable), and ``signoff/reports/r12-release.txt`` holds its verdict lines.
core_clk reaches its registers at 2.666 to 3.062 ns at ss (skew 0.396 ns) and scan_clk at 3.134 ns, against 3.657 and 3.724 ns in release 1.1, so every clock meets the 3.2 ns aim. dclk0 to dclk2 reach theirs at 2.241, 2.503 and 2.508 ns. The clock pin slew at tt is 133.9 ps.
Of the project's own checks, the clock report, scan shift through all 16 chains, the four-state reset tests on the RTL and the routed netlist, and the floorplan check (178 of 178) pass, and so does the read-back of the hand-off views (9 passed, 3 skipped because the timing models hold the functional mode only).

Left open
~~~~~~~~~

Global routing still overflows by 172 tracks before detailed routing (release 1.1: 245), and the power_up bench run fails from random starts, because the bench counts gated pulses inside the domain reset that the design does not count; both stand in ``signoff/pending``.

Release 1.1
-----------

Release 1.1 recovers power and area on the function, outline, pins, macros, modes and limits of release 1.0.
It is commit cca1374, layout ``g11-release``.

Changes
~~~~~~~

- The core-domain registers that load under an enable are clocked through 99 ``skb_icg`` gates (sdlclkp_4, test enable on scan_en), one per enable group of four or more bits, and one per SRAM slice for the ring's store and read-back groups. This is the second RTL change after the freeze, and the specification's freeze note gives its reason: the release 1.0 power report.
- The layout copies every core gate whose registers spread beyond 200 um by 200 um (472 copies), hangs each SRAM clock on a leaf of ungated registers of its own slice, and drives the core registers under one region buffer in place of twelve.
- Pass-through stage 1 stands against the west pins and stage 2 against the east pins, each bit in the row of its pin, and the middle wire is repeated with twelve inv_2 per bit.
- Synthesis asks for no clock-gate inference; the tool notes record why it inferred none in release 1.0.
- ``make power-classes`` splits a sign-off run's power by cell class, and ``make grt-overflow`` checks global routing.

Results
~~~~~~~

Standard-cell power on the workload fell from 62.65 to 41.52 mW and cell area from 480,730 to 446,762 um2, with setup slack +1.075 ns at ss.
The whole sign-off run gave SIGNOFF PASS with 29 checks passed and every goal met (``signoff/reports/g11-release.txt``), and a clean clone of cca1374 gave the same verdict (``signoff/reports/release-1.1.txt``).

Left open
~~~~~~~~~

Release 1.1 misses the specification's limit of 3.5 ns of insertion delay at ss on core_clk (3.657 ns) and scan_clk (3.724 ns), which its sign-off run does not check, so not every limit of the specification is met.
It is also not signed off on three of its own targets, which stood in ``signoff/pending``: core_clk skew (0.553 ns against 0.5) and insertion (against 3.2 ns), scan_clk insertion, and global-route overflow (245 tracks against 0).
Its known weaknesses include the clock pin slew of 149.7 ps against 150 ps at tt.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``kowloon_skb`` to chip integration.
It is commit 15c7a8d, layout ``d11-ports``. From a clean clone of that commit, with ``build/`` linked to an empty folder, ``make signoff`` gave SIGNOFF PASS with 30 checks passed (``signoff/reports/release-1.0.txt``).

Contents
~~~~~~~~

- The RTL at FIFO_DEPTH = 11, with one change after the freeze: a stop point taken from a dead declaration is withdrawn at any activity toggle seen before the dump starts (*Kowloon-SKB specification*, freeze note).
- The reference model and the testbench of twelve runs, among them ``dead_race`` for the sequencer trace and the random run that prints the stop and restart figures, and the two Murphi models of the stop protocol.
- Constraints for the functional and shift modes, the layout flow with its routed ECO stage, and layout ``d11-ports``: 3,254.56 x 2,041.60 um, 33,509 placed cells and nine SRAMs, closed at 12.0 ns on core_clk at ss.
- The hand-off views of ``make handoff``: GDS, LEF, Liberty and SPEF for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the routed netlist with scan, and standalone SDC for both modes, with their read-back check (``make check-views``).
- *Integration notes* for the chip top, the recovery and removal report and the verdict lines of the sign-off run in ``signoff/reports/``, and the run records in ``runs/``.

Changes since layout d20-leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sequencer change above, with the bench run and the model runs that show it.
- FIFO_DEPTH 11 in place of 20, the depth nearest the planned 34,000 placed cells.
- The outline frozen by its corners, and a die-area goal in the locked limits.
- A shorter core clock tree (2.72 ns in place of 3.37 ns at ss) and a clock report that splits each clock's insertion.
- The routed repair as a stage of its own, and hand-off SDC that needs none of this machine's files.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures of run ``d11-ports`` unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - Target
     - Specification
     - Result
     - Status
   * - core_clk at ss, 1.60 V, 100 C
     - 12.0 ns, setup uncertainty 0.36 ns
     - worst setup slack +1.362 ns (sign-off)
     - met
   * - dclk0 to dclk2
     - 20.0 ns, setup uncertainty 0.60 ns
     - worst setup slack +5.28 ns (flow report)
     - met
   * - hold, every mode and corner
     - uncertainty 0.05 ns
     - worst +0.113 ns, shift mode at ff (sign-off)
     - met
   * - SRAM read and write paths at ss and ff
     - as every path
     - within the slacks above, estimates from the typical-only SRAM view with a 10% derate
     - met, estimate
   * - port budgets
     - link 9.0 ns in, host command 5.4 ns in, host data 6.0 ns out, trigger 4.8 ns in, pass-through 6.6 ns in and out
     - all met; port register skew 0.361 ns
     - met
   * - clock insertion delay, every clock
     - 3.5 ns or less at ss
     - core_clk 2.72, dclk0..2 2.29 / 2.44 / 2.29, scan_clk 2.86 ns (own clock report), all within the aim of 3.2 ns
     - met
   * - clock skew
     - core 0.6 ns, each dclk 0.5 ns
     - core 0.563, dclk 0.186 / 0.139 / 0.139 ns at ss (own clock report)
     - met
   * - clock pin slew at tt
     - 150 ps (sign-off)
     - 118.4 ps worst
     - met
   * - recovery and removal, ss and ff
     - no miss
     - recovery +1.924 ns at ss, removal +0.149 ns at ff (``signoff/reports/recovery_removal.rst``)
     - met
   * - stop latency, trigger pin to last gated edge
     - one core cycle plus five dclk cycles
     - at most 129 of 212 ns in the random runs (``runs/stop-restart.rst``), and checked at every trigger of every run
     - met
   * - stop and restart result
     - 50 stops and restarts of each domain while the others run, ten dumps, no pulse under half a period, every snapshot matched
     - at least 60 of each, 8 dumps by pin and 2 by command, no short pulse, 10 of 10 snapshots matched in each of three seeds, on the RTL and on the routed netlist
     - met
   * - full dump
     - 3,100 cycles or less
     - 3,075 cycles
     - met
   * - outline
     - 1.6:1, long side east-west, 45% start; die area 6,580,000 to 6,710,000 um2 (goal)
     - die 3,254.56 x 2,041.60 um (6,644,510 um2), core 1.603:1, frozen; 43.98% at the start at FIFO_DEPTH = 11
     - met
   * - pin edges, routing layers
     - links north, host and trigger south, bus west to east; signals met1 to met4, grid met4 and met5
     - floorplan check passes; routing check passes
     - met
   * - static IR drop per rail
     - 3% or less, 3 mW per SRAM
     - 0.025% (0.45 mV), fed at the block's met5 pins
     - met
   * - DRC, LVS, antennas, router
     - no violation
     - 0, clean, 0, 0
     - met
   * - size
     - about 34,000 standard cells as placed
     - 33,509 placed (without taps, fill and SRAMs) and 19,699 synthesized at FIFO_DEPTH = 11, the depth nearest the plan
     - met
   * - testbench
     - coverage 90%, mutants 85% and 70%
     - lines 99.7%, branches 98.6%, mutants 96.7% and 100% in the default draw (29 of 30, the survivor proved equivalent)
     - met
   * - power at the workload
     - recorded
     - 110.5 mW, 47.9 mW of it the SRAM estimate
     - recorded, estimate

Left open
~~~~~~~~~

Nothing is listed in ``signoff/pending``. The known weaknesses are:

- The core_clk skew at ss is 0.563 ns against a limit of 0.6 ns, and the clock tree builder's result moves by up to 0.9 ns of insertion for small netlist changes.
- Every figure on an SRAM read or write path, and the SRAM power, rests on the macro's typical-only timing view and is an estimate at ss and ff.
- The timing models hold the functional mode only. Time scan shift at the top with the netlist and its parasitics.
- The IR drop is the block's own share, with its grid fed at every met5 pin.
- Survivors of mutant draws other than the default have reasons from reading the RTL only (``tb/README.rst``).
- The exact dump timing that the ``dead_race`` run checks was measured on the RTL and is not part of the interface.

Rebuilding a release
--------------------

Each release stays buildable from its commit.
Clone the repository, check out the commit of the release, link ``build/`` to an empty folder, and run ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
   * - 1.0
     - 15c7a8d
     - ``d11-ports``
   * - 1.1
     - cca1374
     - ``g11-release``
   * - 1.2
     - f0353b1
     - ``r12-release``
   * - 1.3
     - 5137f4a
     - ``r13-release``
   * - 1.4
     - 1237025
     - ``e14-release``
   * - 2.0
     - 294f0d7
     - ``f20-release``
   * - 2.1
     - 4c60a7d
     - ``e14-release`` and ``f20-release``, unchanged
   * - 2.2
     - 235e2f4
     - ``e14-release`` and ``f20-release``, unchanged
