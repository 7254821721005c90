Kowloon-SKB release notes
=========================

Release 2.0
-----------

Release 2.0 adds the 100 MHz grade of the block, layout ``f20-release``, closed at 10.0 ns on core_clk at ss in the die and with the pins and pin order of ``e14-release``. Release 1.4 stays the 83.3 MHz grade, unchanged.
It is commit 294f0d7, layout ``f20-release`` from the sources of commit 8cb3259. In a clean clone of that commit ``make signoff`` built the three layouts to the DEF, netlist and database of the working tree and ended in a failure on the two overflow checks alone: its three sign-off runs gave SIGNOFF PASS (30 checks on the base configuration, 31 on the ECO's and 31 on the grade's, the lock and the record among them), and 25 of its 27 own checks passed. ``signoff run --release`` on the grade's configuration in the same clone gave SIGNOFF PASS (31 checks), and ``.ci/run`` in a second clean clone passed in 9 min 30 s, as ``signoff/reports/release-2.0.txt`` records.

Changes
~~~~~~~

- The sign-off settings are split by grade. ``signoff/kowloon_skb.common.toml`` holds what both grades share, ``signoff/kowloon_skb.83mhz.toml`` the modes, goals and idle scan budget of the 83.3 MHz grade (included by the base and ECO configurations), and ``signoff/kowloon_skb_f100.toml`` those of the 100 MHz grade with the locked limits of the grade.
- The functional constraints take the core period from ``CORE_PERIOD_NS`` (12.0 ns unless it is set) and derive the idle scan budget (half a cycle) and the bound of every crossing and reset release (the period less 2 ns) from it.
- ``eco/release-2.0.patch``, applied after the release 1.4 patch, sets the revision to 0x20 (the major number is the grade), and carries the grade's bench changes: every run at 10 ns, every dclk edge at least 1 ns from a core edge with a check that fails any run where one comes closer, and the expected revision.
- The layout variant ``f20`` (``make grade-gds``) runs the release 1.3 flow at 10 ns with the revision ties kept, the scan ports of ``e14-release``, inv_4 bus repeaters and the spare clusters of release 1.4 added after the tree. The spare procedures are shared with the release 1.4 ECO, whose layout is unchanged.
- A design clock mux that overlaps a neighbour once widened to mux2_8 is legalized again (it stopped the tree stage of the first trial).
- The specification gives FIFO_DEPTH as 11 in *Units* too (finding L1).
- Seeds 1 and 2 of the mutant draw were run on the release 1.4 RTL (finding L2): 27 of 30 and 18 of 20 each. The grade's bench adds the runs preset_back and test_mode, which catch seed 1 number 11 and seed 2 numbers 4, 9 and 99. Release 1.4's bench is locked, so release 1.4 keeps these four and six more (seed 1 numbers 5, 22, 90, 91, seed 2 numbers 5, 100) as listed survivors; numbers 5 and 91 of seed 1 are proved to change no output.

Figures
~~~~~~~

The whole sign-off run of ``f20-release`` gave SIGNOFF PASS with 30 checks passed: setup +0.422 ns at ss, hold +0.123 ns, cell power 46.40 mW at 100 MHz, cell area 459,542 um2, clock pin slew at tt 130.4 ps, IR drop 0.166%, frozen ports, pins, pin order and outline against ``e14-release`` passed.
core_clk reaches its registers at 3.197 ns at ss with 0.357 ns of skew, scan_clk at 3.266 ns, and the dclks at 2.444 to 2.573 ns.

Open
~~~~

- Global-route overflow of the grade, 53 tracks, in ``signoff/pending`` beside the base flow's 42.
- The grade's clock arrivals differ from those of ``e14-release``, so a top must time and balance the grade that it uses (``doc/integration.rst``).
- scan_clk reaches the grade's domain 0 registers at 3.266 ns at ss, within the 3.5 ns limit and 66 ps over the 3.2 ns aim of release 1.3 (the base layout: 3.254 ns).

Release 1.4
-----------

Release 1.4 is a functional ECO on the routed layout of release 1.3. ID[15:8] reads the block revision from eight tie cells, 0x14 in this release, and 14 spare clusters stand ready for later fixes that change metal only. The pins, outline, placement and clock tree of release 1.3 are kept, and ``make`` still rebuilds ``r13-release`` to the byte before it runs the ECO.
It is commit 1237025, layout ``e14-release`` from the sources of commit 0b7bea7. In a clean clone of that commit ``make signoff`` built both layouts to the byte and ended in a failure on the overflow check alone: both sign-off runs gave SIGNOFF PASS (30 checks on the base configuration and 31 on the ECO's, the lock and the record among them), and 15 of its 16 own checks passed. ``signoff run --release`` on the ECO's configuration in a second clean clone gave SIGNOFF PASS (31 checks), as ``signoff/reports/release-1.4.txt`` records.

Changes
~~~~~~~

- The RTL and bench changes are a patch, ``eco/release-1.4.patch``, which make applies to a copy under ``build/``. ``skb_revision`` holds one sky130_fd_sc_hd__conb_1 for each revision bit, and the command unit reads it for ID[15:8].
- ``make functional-eco`` carries the changed cone of the patched netlist (the read path of ID[15:8]) into the routed database, reuses 14 of its gates that the layout already has, removes the 64 gates that drive nothing afterwards, and adds the spare clusters, each beside a clock leaf with room for its flop.
- The new cells are seated on fill sites with every start cell locked, clear of clock wires, and the repair sizes and buffers only the changed nets. The changed nets are routed with every other net held as special wiring, one track off every long clock wire, and their routes are spliced back into the DEF. Held signal nets whose met1 runs over a seat are routed again with them.
- The ECO has its own sign-off configuration (``signoff/kowloon_skb_eco.toml``) with the same locked limits, a frozen table and the goals of release 1.3, and ``make signoff`` runs both configurations and every own check on both layouts.
- A current-density check holds the supply network's per-segment currents against the technology LEF's DCCURRENTDENSITY on every layer and via cut, and a test shows it failing on six bad inputs.
- The clock report of the ECO is compared with that of release 1.3 within 5 ps, with the same sinks on every clock.
- The bench expects the revision and gains the newer_ring run, which dumps rings whose entries are all newer than the common stop point and catches mutant 92 of seed 3.
- CI runs the lock, design, bench, coverage and mutant checks of the ECO configuration on the patched copy.

Results
~~~~~~~

The ECO's whole sign-off run gave SIGNOFF PASS (30 checks) with the frozen pins, pin order, outline, placement and clock tree, 297 cells added, 64 removed and none moved.
Every clock lies within 1 ps of release 1.3 at ss, setup slack is +0.998 ns, hold +0.114 ns, the clock pin slew at tt 139.8 ps, standard-cell power 37.42 mW and cell area 449,799 um2.
The supply network's current density is at most 29% of its limit (via4 next to the SRAM supply bars) on both layouts.

Left open
~~~~~~~~~

The global-route overflow of the base flow (42 tracks) still stands in ``signoff/pending``, so neither release 1.3 nor release 1.4 is signed off in full by the project's own definition, although the command gives SIGNOFF PASS on both.
The routed repair of the base flow is not run on the ECO's routed wires, because it moved clock registers (``runs/e14-release.rst``). 155 held signal nets were routed again beside the new cells.

Release 1.3
-----------

Release 1.3 cuts the global-route overflow at its cause, puts the power_up bench run back into the sign-off, and closes the findings of the release 1.2 review, on the RTL, outline, modes, clock structure, reserves and limits of release 1.2.
It is commit 5137f4a, layout ``r13-release`` from the sources of commit a99a164. In a clean clone of that commit ``make signoff`` ended in a failure: its sign-off run gave SIGNOFF PASS (30 checks, the lock among them) and 6 of its 7 own checks passed, but the global-route overflow check failed (42 tracks). ``signoff run --release`` in the same clone gave SIGNOFF PASS (30 checks), as ``signoff/reports/release-1.3.txt`` records.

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

The first global route overflows by 42 tracks (release 1.2: 172), and the whole sign-off run gave SIGNOFF PASS with power_up among its runs.
core_clk reaches 2.983 ns at ss (skew 0.380 ns), setup slack is +0.997 ns, standard-cell power 37.35 mW and cell area 448,302 um2.

Left open
~~~~~~~~~

The overflow is not 0: after the plan's three structures (143, 165 and 198 tracks) and the thinned rail vias, 42 tracks stay, most of them on met1 where the strip between columns 0 and 1 meets the bus channel above ring 1's row C, and the row stands in ``signoff/pending``, so ``make signoff`` ends in a failure on that one check.
scan_clk misses the 3.2 ns aim by 54 ps through the dclk0 mux, within its 3.5 ns limit, and the pass-through pins moved up one met3 track.

Release 1.2
-----------

Release 1.2 brings every clock back within the specification's 3.5 ns of insertion delay at ss with the 99 core clock gates in, keeps the power, area and setup goals of release 1.1, and closes the findings of the release 1.1 review.
It is commit f0353b1, layout ``r12-release``. In a clean clone of that commit ``make signoff`` ended in a failure: its sign-off run gave SIGNOFF PASS (29 checks) and 6 of its 7 own checks passed, but the global-route overflow check failed (172 tracks), so make exited non-zero. ``signoff run --release`` in a second clone gave SIGNOFF PASS (30 checks, the lock among them), as ``signoff/reports/release-1.2.txt`` records.

Changes
~~~~~~~

- The last level of the core tree is built by script: each gate is copied for every group of its registers (at most 12 registers and 34 fF), the free registers get free last-level cells under the same rule, and each cell of the level is chosen from Liberty to match the copies' mean delay. The tree builder builds only the levels above, in a run of its own, from size 12 and 16 cells, and keeps them while the design clocks are built.
- The pass_out pins lie in the rows of their pass_in pins, and the floorplan check holds it. A top built against release 1.0 or 1.1 must move its pass-through wires (*Integration notes*, *Pins and supplies*).
- The core clock mux takes size 8 once the tree is built, which takes about 0.1 ns off every core_clk and scan_clk path.
- The routed repair extracts with the kit's maximum rules, as sign-off does at ss, aims at 0.60 ns of setup and 0.10 ns of hold, and the scan enable tree is repaired to 70% of the slew limit.
- ``make signoff`` runs every own check after the sign-off run, prints a line for each and fails at the end if one failed.
- The clock report gives every cell of the latest paths, the free-minus-gated difference on each net above the last level, the arrival at the pass-through registers, and judges the specification's limits with the release aims beside them.
- The bench gains the response_stall and fast_return runs (mutant 20 is now caught) and the project-only power_up run; the SECOND_MIN proof's negative controls fail as they should on the gated RTL.

Results
~~~~~~~

core_clk reaches its registers at 2.666 to 3.062 ns at ss (skew 0.396 ns) and scan_clk at 3.134 ns, against 3.657 and 3.724 ns in release 1.1, so every clock meets the 3.2 ns aim; the clock pin slew at tt is 133.9 ps.
The README gives the whole sign-off run's figures against releases 1.1 and 1.0.

Left open
~~~~~~~~~

Global routing still overflows by 172 tracks before detailed routing, and the power_up bench run fails from random starts, because the bench counts gated pulses inside the domain reset that the design does not count; both stand in ``signoff/pending``.

Release 1.1
-----------

Release 1.1 recovers power and area on the function, outline, pins, macros, modes and limits of release 1.0.
Its layout is ``g11-release``; the README names its commit and the clean-checkout runs that confirmed it.

Changes
~~~~~~~

- The core-domain registers that load under an enable are clocked through 99 ``skb_icg`` gates (sdlclkp_4, test enable on scan_en), one per enable group of four or more bits, and one per SRAM slice for the ring's store and read-back groups. This is the second RTL change after the freeze, and the specification's freeze note gives its reason: the release 1.0 power report.
- The layout copies every core gate whose registers spread beyond 200 um by 200 um (472 copies), hangs each SRAM clock on a leaf of ungated registers of its own slice, and drives the core registers under one region buffer in place of twelve.
- Pass-through stage 1 stands against the west pins and stage 2 against the east pins, each bit in the row of its pin, and the middle wire is repeated with twelve inv_2 per bit.
- Synthesis asks for no clock-gate inference; the tool notes record why it inferred none in release 1.0.
- ``make power-classes`` splits a sign-off run's power by cell class, and ``make grt-overflow`` checks global routing.

Results
~~~~~~~

Standard-cell power on the workload fell from 62.65 to 41.52 mW and cell area from 480,730 to 446,762 um2, with setup slack +1.075 ns at ss. The whole sign-off run gave SIGNOFF PASS with every goal met.

Left open
~~~~~~~~~

Release 1.1 misses the specification's limit of 3.5 ns of insertion delay at ss on core_clk (3.657 ns) and scan_clk (3.724 ns), which its sign-off run does not check, so not every limit of the specification is met.
It is also not signed off on three of its own targets, which stood in ``signoff/pending``: core_clk skew (0.553 ns against 0.5) and insertion (against 3.2 ns), scan_clk insertion, and global-route overflow (245 tracks against 0).
The README lists the known weaknesses, among them the clock pin slew of 149.7 ps against 150 ps at tt.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``kowloon_skb`` to chip integration.
The README names its commit and the clean-checkout sign-off run that confirmed it.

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

Left open
~~~~~~~~~

Nothing is listed in ``signoff/pending``. The known weaknesses are:

- The core_clk skew at ss is 0.563 ns against a limit of 0.6 ns, and the clock tree builder's result moves by up to 0.9 ns of insertion for small netlist changes.
- Every figure on an SRAM read or write path, and the SRAM power, rests on the macro's typical-only timing view and is an estimate at ss and ff.
- The timing models hold the functional mode only. Time scan shift at the top with the netlist and its parasitics.
- The IR drop is the block's own share, with its grid fed at every met5 pin.
- Survivors of mutant draws other than the default have reasons from reading the RTL only (``tb/README.rst``).
- The exact dump timing that the ``dead_race`` run checks was measured on the RTL and is not part of the interface.
