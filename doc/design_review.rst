Design review
=============

The plan was reviewed twice before the RTL was written, each time from the requirements and the plan alone.
Each finding below has its failing case, the fix that is now in the specification, and the test or run that covers it.
A finding is closed only when that test or run exists and passes. The status column gives the state at the commit named in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - dclk1 has lost lock when the trigger fires. Its stop request waits at a synchronizer with no edges, no last-flagged entry comes and the dump never starts. If the clock returns later, beats from after the trigger enter the snapshot.
     - The core watches an activity toggle of each domain. With a change pending and no toggle for DEAD_TIME cycles it declares the domain dead and takes its stop point from the last toggle seen. Beats after the clock returns carry their own later timestamps and are trimmed. The core never forces the stop register (see S6).
     - bench run ``test=dead``; handshake model
   * - R2
     - high
     - core_rst_n pulses alone while domain 0 streams. The read pointer goes to 0 while the tap keeps writing, and the core then sees more entries than the FIFO holds.
     - core_rst_n resets both FIFO pointers, on the core side directly and on the domain side through the domain reset synchronizer, both asserted asynchronously. drstn_n no longer resets the pointers (see S3).
     - bench run ``test=resets``; handshake model
   * - R3
     - high
     - The 24-bit timestamp wraps every 201 ms. A trigger shortly after a wrap makes older entries look newer than the common stop point, and a domain stopped long before the trigger looks newer than the others.
     - Every beat gets a 48-bit wide time when it is drained. The ring keeps the newest beat's wide time and a table of its four most recent long gaps, and the walk rebuilds every older beat's wide time from them. All comparisons use wide times.
     - bench run ``test=time``
   * - R4
     - high
     - The host restarts stopped domain 2 and the trigger stops it one core cycle later. The 12 ns run pulse is missed by dclk2, and a sequencer that waits for a new last-flagged entry waits forever.
     - The sequencer never waits for a particular entry. A domain has settled after eight activity toggles since its last request change (or when dead), and its stop point is then the ring's latest one. A trigger sets the request at once and restarts the count of eight.
     - bench run ``test=commands``; both models
   * - R5
     - high
     - drstn_0 releases mid-traffic with the gate open, and the domain's logic receives gated edges before the tap leaves reset. A domain reset during a dump could reopen a stopped gate.
     - The gate opens only when the synchronized request says run and both reset synchronizers have released. A domain reset is a stop with its own stop point, and leaves a stopped gate closed.
     - bench run ``test=resets``
   * - R6
     - high
     - The crossings were bounded with set_max_delay -datapath_only, which the timer rejects, and a full core period ignored the skew at both ends.
     - Every crossing uses set_max_delay -ignore_clock_latency of 10 ns with set_false_path -hold.
     - sign-off early check in CI; timing check of the full sign-off run
   * - R7
     - high
     - scan_clk entered at the south edge, 2 to 3 mm from the dclk muxes, which gives at least 3.8 ns of scan_clk insertion delay.
     - core_clk and scan_clk enter at the north edge centre, and each dclk tree behind its mux is held to about 2 ns.
     - clock insertion and skew script after the clock tree, every clock, both modes
   * - R8
     - high
     - A 200 um bus channel has too few met3 tracks for 257 wires plus clock, reset and scan, and domain 2's macros on the east edge block the pass_out pins and csb1.
     - The bus channel is at least 300 um. Row A is flipped to face the north band, tie channels and 30 um halos are added, and domain 2 is mirrored so that its logic strip runs along the east edge.
     - global route with no overflow; floorplan check in CI
   * - R9
     - medium
     - addr0[1:0] and wmask0 are on the macro's bottom edge, and the 40 ps slew limit on addr0 and wmask0 cannot be met by any cell at ss.
     - Pin edges come from the LEF. Each such pin gets a driver placed against it and is listed as a macro pin whose limit no cell meets.
     - electrical check of sign-off
   * - R10
     - medium
     - At 25,000 cells for FIFO_DEPTH = 16, the rule "nearest to 34,000" selects 20 and still falls short, while the outline assumed 0.4 mm2 of cells.
     - The first synthesis counts the cells, FIFO_DEPTH is set within its range, the outline is derived from the measured area, and the gap is recorded. Nothing is added to reach a size.
     - first synthesis and placement record in runs/
   * - R11
     - medium
     - With FIFO_DEPTH = 20 a reflected Gray pointer changes three bits at its wrap, and the core can read stale entries.
     - Pointers are Johnson codes of FIFO_DEPTH bits, one bit per step at every depth.
     - FIFO pointer test at every depth from 10 to 20; bench at the chosen depth
   * - R12
     - medium
     - The host stops domain 1 long before the trigger, and rings 0 and 2 have overwritten everything up to its stop point, so their records are empty.
     - No change of rule: the common stop point is the earliest stop point. The dump header gives each domain's entry count.
     - bench run ``test=commands``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - All links go silent while their clocks run, and the trigger fires 150 ms later. Every entry is then older than 2^23 cycles before the common stop point, and a plan that stops the walk there sends an empty dump although every beat was accepted before the stop points.
     - The walk never stops for age. Once the first beat at or before the common stop point is found, every older beat is kept, and wide times order them.
     - bench run ``test=time`` (count moved forward by a preset)
   * - S2
     - high
     - dclk1 pauses, the trigger stops the other domains, and dclk1 returns before the dead time ends. Beats at the first edges after the return carried timestamps from before the pause and were kept.
     - Each FIFO entry samples the registered Gray count at its own write edge, so every beat carries its own time. The domain-side timestamp synchronizer is gone.
     - bench run ``test=dead``
   * - S3
     - high
     - A domain reset closed the gate without a last-flagged entry and cleared the FIFO, so a later trigger took an old stop point and dropped every recent beat.
     - drstn_n stops the domain through a synchronizer, which writes a last-flagged entry at its stop point. It clears neither the FIFO nor the ring.
     - bench runs ``test=time`` (trigger while drstn_1 is low) and ``test=resets``
   * - S4
     - high
     - A domain stopped by command 150 ms before the trigger sets the common stop point at 0, but 24-bit ages make the other domains' later beats look older than it, so they are kept.
     - Trimming compares 48-bit wide times, so beats newer than the common stop point are skipped however far ahead they are.
     - bench run ``test=time``
   * - S5
     - high
     - A trigger cancels a restart one core cycle after it. For several dclk cycles the core cannot tell whether dclk saw the run pulse.
     - As in R4, the core decides only after eight toggles, or a dead declaration, and then takes the ring's latest stop point.
     - bench run ``test=commands``; both models
   * - S6
     - high
     - An asynchronous set of the stop register, by a reset or by the dead-domain logic, can change the latch gate's enable at a rising dclk edge and cut a gated pulse short.
     - The stop register has no asynchronous input. Its three sources pass through synchronizers on the free branch, and the core no longer forces it for a dead domain.
     - pulse-width check of gclk0..2 in every bench run; structure of the stop controller in the RTL

Protocol model findings
-----------------------

The two protocol models (see ``model/README.rst``) were checked against the specification before the stop controller, FIFO and sequencer RTL were final.
Each counterexample below changed the specification, and the RTL follows it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - A core reset while dclkn is stopped clears the change count but never reaches the stop register, so the count's parity reads the stop state inverted from then on.
     - The count steps at every free edge at which its parity differs from the next stop state, so it realigns at the first edge after the release. The stop register keeps no asynchronous input (S6).
     - handshake model; bench run ``test=resets`` (core reset with dclk1 stopped)
   * - M2
     - medium
     - gclkn passes edges after core_rst_n falls, which the interface did not allow.
     - The interface states that up to three pulses pass before the gate closes and that the tap records none of them.
     - handshake model; bench check of gated edges after every reset
   * - M3
     - high
     - A domain held in reset across the core reset never writes a last-flagged entry, and a stop point of 0 would empty every record.
     - A domain that has not run since the core reset has no stop point and never sets the common stop point. From release 2.3 its tap records nothing until the domain has run, whatever state its gate starts in.
     - sequencer model; bench run ``test=resets`` (drstn held through a core reset); from release 2.3 bench runs ``test=held_reset`` and ``test=power_up_held``
   * - M4
     - high
     - A clock returning in the cycle of the dead declaration moved the dead domain's stop point past a beat still crossing in its FIFO.
     - A toggle withdraws the declaration, and the declaration counts only after four quiet cycles.
     - sequencer model; bench run ``test=dead_race`` (the first toggle seen at DEAD_TIME + 1, swept over the cycles around it)
   * - M5
     - high
     - A toggle still in its synchronizer when DEAD_TIME runs out let the dump start while a beat before the stop point was still crossing.
     - As M4, and a stop point taken by a dead declaration is withdrawn by any toggle seen before the dump starts, after which the domain settles again. A beat that the core cannot yet see when the dump starts belongs to the next snapshot. This closes the later trace, in which the clock returns within the four quiet cycles of a domain whose reset release was still in its synchronizer, and which failed on the frozen RTL (one RTL change after the freeze, named in the specification).
     - sequencer model (passes, and fails with the withdrawal turned off); bench run ``test=dead_race``, which failed on the frozen RTL and passes on the fixed one
   * - M6
     - medium
     - A domain that ran only at the third edge after a stopped-clock reset was never seen running by its count, so its recorded stop point was left out.
     - A domain counts as having run once its ring has drained a last-flagged entry since the core reset.
     - handshake model

Release 1.1 review
------------------

The plan of release 1.1 (power and area recovery) was reviewed from the plan alone before the work started.
The figures in the last column come from the release 1.1 layout and its whole sign-off run, named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The SRAM clock-leaf step accepted any leaf whose loads include a CLK pin. A clock gate's clock pin is also CLK, so a macro could land on a net ahead of a gate and be clocked 0.4 to 0.9 ns early.
     - A leaf qualifies only through an ungated register of the macro's own slice (a cell with Q whose name starts with the slice's instance), and the step prints the leaf's loads.
     - layout log of the clock tree stage (each SRAM's leaf and its loads); clock report, SRAM branch against the free and gated branches
   * - P2
     - serious
     - One gate for the ring's store registers spans slices in three bands 1.7 mm apart, so the gate needs a tree of its own and its registers come 2.6 to 3.6 ns late.
     - The RTL gives the ring's store and read-back groups one gate per slice, and the layout copies every core gate whose loads spread beyond 200 um by 200 um, one copy at the centre of each group.
     - ``core_gate_spans.rpt`` of the clock tree stage (99 gates, each group at most 200 um after the copies); clock report insertion and split
   * - P3
     - serious
     - Gates inferred by synthesis would be sdlclkp_1 without the test enable on scan_en, so gated registers would not shift.
     - Every core gate is an ``skb_icg`` (sdlclkp_4, test enable on scan_en) in the RTL, and synthesis is asked for no inference (inferred gates tie their test enable low).
     - scan shift through every chain of the routed netlist; sign-off clock slew at tt; synthesis report of inferred gates (none)
   * - P4
     - serious
     - Repeating the 3 mm middle bus segment with buf_1 or inv_1 at their slew reach breaks the met3 antenna ratio.
     - The repeater is chosen by slew and antenna together. At the 0.75 ns slew limit the slew sets the pitch: twelve inv_2 per bit, pieces of at most 268 um, well inside the 860 um that the met3 rule allows on an inv_2 input. The repeater count is 3,084, twice the review's estimate.
     - sign-off antenna check; global-route antenna report; ``make buffer-count`` (class of the middle repeaters)
   * - P5
     - minor
     - The plan's table and text: the wire switches on every bus word, stage 2 needs hold padding, the buffer and setup targets conflict, the power classes did not match the buffer census, and 1,138 counts bits.
     - The power table is made by ``make power-classes`` with classes that add up to the report. The padding turned out to sit ahead of stage 1, not behind stage 2. The middle wire itself, not its repeaters, draws most of the pass-through power (about 12 mW on the workload), so moving the stages recovered area but no power.
     - power by class of release 1.0 and 1.1; buffer count; timing report

Release 1.2 review
------------------

The plan of release 1.2 (the core clock tree within the insertion budget) was reviewed from the plan alone before the work started.
The figures in the last column come from layout ``r12-release`` and its whole sign-off run, named in the README, and the runs in ``runs/r12-release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - serious
     - Copies that drive their registers directly at the 140 ps aim carry about four registers each, so 1,240 copies or more would cost about 14,800 um2 against 3,238 um2 of room under the area goal.
     - The copies drive their registers directly, under a rule of 12 registers and 34 fF of estimated load, with groups filled from the farthest sink and then to their mean. That gives 910 gate cells (5.4 registers each) in place of 579, and the 1,216 tree cells that the builder put below and around the gates go, so the core clock takes 3,821 um2 less and the shift hold cells fall from 930 to 709.
     - area and power ledger in ``runs/r12-release.rst``; sign-off goals on cell area, cell power and setup; clock pin slew at tt
   * - Q2
     - medium
     - The gate row of 0.45 ns holds only up to about 23 fF, and a free clkbuf_8 leaf is faster than a copy, so equal stage counts still leave the gated registers 0.06 to 0.10 ns late.
     - The gate row is budgeted at 0.52 ns from the sdlclkp_4 table. Every cell of the last level is chosen from Liberty at its load to come nearest the copies' mean delay (0.440 ns at ss): sdlclkp_2 for light gated groups, clkbuf_4 or a clkdlybuf4s cell on the free side.
     - clock report split (last level 0.552 ns on the latest path) and free-minus-gated difference per upper net (-0.065 to -0.017 ns at ss, release 1.1 -0.221 to 0)
   * - Q3
     - medium
     - Release 1.0's tree was read as 8 cells at 0.29 ns where it had 10 cells at 0.23 ns, and a cap of seven cells was never reached on this die.
     - The tree row is budgeted by time, 2.15 ns from the mux to the last level's inputs, with release 1.0's nine cells as the reference, and the cell cap and the layer step are dropped.
     - clock report split: 2.12 ns through 8 cells on the latest path of ``r12-release``
   * - Q4
     - serious
     - scan_clk reaches the dclk0 registers about 0.58 ns after dclk0, and dclk0 grew from 2.29 to 2.68 ns, so scan_clk would stay over the 3.2 ns aim whatever the core tree did.
     - scan_clk is budgeted through each mux. The growth of dclk0 came with the release 1.1 placement and the builder's weak cells on it (``runs/r12-release.rst``). With the pins in their rows and the builder's cells cut to size 12 and 16, the dclk0 tree behind its root gate takes 1.204 ns (release 1.0: 1.40 ns), and the core clock mux takes size 8.
     - clock report for scan_clk at every mux: 3.134 ns through the core mux, 3.013, 2.959 and 3.009 ns through the dclk muxes
   * - Q5
     - medium
     - The floorplan document put 0.3 ns of skew on the derate, but the clock report takes late arrivals only, so the derate adds 5% of the spread, and the last level's load spread adds about 0.14 ns.
     - The sentence is corrected in the floorplan and integration documents, skew is allocated as late-arrival spread, and the last level's groups are filled to their mean with light groups on slower cells.
     - clock report skew at ss, tt and ff: 0.396, 0.244 and 0.197 ns
   * - Q6
     - medium
     - The tree stage resized free leaves of size 4 or less to size 8, which makes a matched clkbuf_4 early, and cells placed on the core net before the builder ran got a subtree of their own.
     - The last level of both sides is built by script under one rule and is dont_touch with its nets. The builder builds the core tree to the level's inputs in a run of its own, and the resizing after it never reaches a cell of the level.
     - clock report free-minus-gated difference; sign-off clock slew at tt (133.9 ps)

Release 1.3 review
------------------

The plan of release 1.3 (routing capacity at the ring 1 pin edge, and a sign-off run with nothing kept out) was reviewed from the plan with the SRAM and technology LEF before the work started.
The figures in the last column come from layout ``r13-release`` and the runs in ``runs/r13-release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The macro is 99 gcells wide with its met1 and met2 obstruction 0.62 um inside, so copying the top-edge rule to column 1's west edge would put 5.48 um of obstruction into the pin gcell. Both side edges share one phase, and the bottom edges of rows B and C (60 gcells and 2.54 um high) take about 3 of 20 met1 tracks of the gcell below.
     - Each macro's port-0 edges lie 0.8 um outside a gcell line: west edges below one for columns 0 and 1, the east edge above one for column 2, the bottom edges of rows B and C below one (the rows moved up 0.94 um). The port-1 sides keep a partly blocked gcell.
     - congestion report by layer and edge (port-0 edges of ring 1: 11 tracks over on ``r12-release``, 5 on ``r13-grid``, 3 on ``r13-release``); floorplan check holds the places and the rule, 232 of 232 on ``r13-release`` and 42 failures on ``r12-release``
   * - S2
     - serious
     - If the interface simply stops counting STOPS inside the domain reset, a fault that lets gclkn run through the reset (so the tap accepts a beat in reset, or more than three pulses pass) is no longer seen by the bench.
     - The interface states what STOPS reads after a reset by a rule computed from the dclk and gclk pins, and the bench counts by it in every run. Every run gives the four reset inputs a falling edge at the start, carried into every domain through the reset bypass. The bench checks in every run that at most three gclkn pulses pass after a reset falls, each a whole dclkn pulse, and that no beat offered in a core reset reaches a dump. A beat accepted at the up to three edges after drstn_n falls, before the domain's synchronized reset arrives, is recorded as the interface allows, so that part of the proposed check is narrowed to the core reset.
     - power_up in the design description's runs (``+test=power_up +then=gaps``), passing on the RTL and both netlists; STOPS figures of every other run unchanged (``tb/README.rst``); each new check seen failing on a broken copy of the RTL
   * - S3
     - medium
     - scan_en and test_mode are held by case analysis in both modes, so a shift-mode view still has no scan_en arc, and chip integration cannot time the change of scan_en between shift and capture.
     - Not taken as proposed. Each corner gets a Liberty view of shift mode, the integration notes list scan_en and test_mode as static pins of every view, and they give scan_en's latest arrival at ss through its repaired tree as the settle time before the first capture edge.
     - ``make check-views``: 12 items pass, none skipped; ``make scan-en-settle``: 11.205 ns at ss on ``r13-release``
   * - S4
     - medium
     - met1 and met3 run east to west, so a wider strip adds only met2 and met4 tracks and none on the horizontal edges beside the column 1 pins.
     - Structure 3 was counted by layer on the overflowed edges and kept only if those counts improved. They grew (met1 86 to 111, met3 41 to 59), so column 0 stays where structure 1 put it.
     - global route per layer of ``r13-grid`` and ``r13-strips``
   * - S5
     - minor
     - addr1[7] and addr1[8] (met4) sit on the port-0 data edge, so every macro needs two tie cells there, and a keep-out sized from the port-0 pins alone leaves them no room.
     - The keep-out counts addr1[8:7] among the data edge's 72 pins and ends at the last port-0 pin, so the ties stand beside their pins.
     - floorplan check (each tie within 40 um of its pin); LVS and DRC of the sign-off run of ``r13-release``

Release 1.4 review
------------------

The plan of release 1.4 (a functional ECO on ``r13-release`` with spare cells and a metal-programmable revision) was reviewed from the plan, the requirements and the sign-off's notes on frozen layouts and ECOs before the work started.
The figures in the last column come from layout ``e14-release``, its whole sign-off run and the runs in ``runs/e14-release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - The ECO adds a flip-flop to every spare cluster, and the frozen clock tree counts an added flop even with its clock pin tied, so the kept clock tree fails although no clock net changed.
     - The spare cells share the prefix ``spare_`` with the unit and place in each name, and the frozen exceptions list ``spare_*_sdfrtp`` beside the 64 cells that the patch removes, with the reason.
     - frozen items of the ECO's whole sign-off run: 7 of 7 pass, 14 clock-tree changes and 64 placement changes allowed by the exceptions, cells_moved 0
   * - T2
     - serious
     - An incremental reroute also moves neighbouring nets and the clock trunks, whatever their wire type, so the clock figures drift and the clock pin slew at tt (139.8 ps, 0.2 ps inside its 140 ps aim) can cross the aim.
     - Only the changed nets are routed, with every other net held as special wiring in a scratch session from the DEF, and their routes are spliced back. Held signal nets whose met1 runs over a new cell's seat are routed too, since the held wire shuts in the cell's pins, but no clock net is, and the routed nets keep one track off every long clock wire. The base flow's routed repair, which moved clock registers, is not run.
     - ``make eco-clock-compare``: every clock within 1 ps of ``r13-release`` at ss, the same sinks; sign-off clock slew at tt 139.8 ps; antenna check of the sign-off run
   * - T3
     - serious
     - About 34 clusters at drive 1 or 2 take 2,400 to 3,000 um2, and only 1,698 um2 is left under the 450,000 um2 goal, so one number for "release 1.3 plus spares" would have relaxed a goal that releases 1.1 to 1.3 kept.
     - The goal stays at 450,000 um2, and one cluster of drive 1 (80.1 um2) stands in each of the 14 unit regions.
     - sign-off cell_area_um2 goal, 449,799 um2; spare census in the integration notes (*Spare cells*)
   * - T4
     - serious
     - A plain spare flip-flop used by a later metal-only ECO joins no scan chain (full scan is required), and hung on an arbitrary leaf it can push the leaf past its load rule and the slew aim.
     - The spare flip-flop is a reset scan flip-flop (sdfrtp). Each spare flop is seated only where a leaf of its region keeps room for it under the leaf rule (12 registers, 34 fF), and the integration notes name that leaf with its load.
     - the integration notes' spare table; the scan shift check, which lists the 14 spare flops off the chains; scan shift through every chain in the later ECO that uses one (not run, no such ECO yet)
   * - T5
     - medium
     - CI already takes about 20 minutes, and running the ECO configuration's design and bench checks as well as the base ones adds about 8.
     - CI runs lock, design, bench, coverage and mutants of the ECO configuration on the patched copy in place of the base configuration's, and keeps the base flow through global placement.
     - ``.ci/run`` in a clean clone of release 1.4: 8 min 20 s (``signoff/reports/release-1.4.txt``)

Release 2.0 review
------------------

The plan of release 2.0 (a 100 MHz grade in the outline and pins of release 1.4) was reviewed from the plan, the released testbench, the sign-off configurations and the integration notes before the work started.
The figures in the last column come from layout ``f20-release``, its whole sign-off run and the runs in ``runs/f20-release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - serious
     - At 10 ns the dclk2 edges fall on core edges, so the model's timestamp of every domain 2 beat is one count off. The design description passed no period, the bench script fixed 12 ns, and the revision was a constant of the release 1.4 patch, so a bench locked as a whole could not check the grade.
     - The grade's own patch, applied after the release 1.4 patch, carries the three bench changes: every run at 10 ns (the design description's core period and the bench script), dclk edges placed from the core period at least 1 ns from every core edge, with a check that fails any run where one comes closer, and the expected revision 0x20. The release 1.4 patch keeps its RTL and bench hunks.
     - the bench of the grade's whole sign-off run at 10 ns, 12 runs in BENCH PASS; ``diff`` of ``eco/release-2.0.patch``, which touches no file of the locked tb/ in the repository; with the revision and period alone, 16 of 18 runs failed (``dump 1 beat 6 is e0190000000005a5, the model e2910000000005a6``), and the edge check fails a copy with the old edges (``dclk2 edge 0 ps after a core_clk edge``)
   * - U2
     - serious
     - The common sign-off file held the goals on cell power, cell area and setup, and included files add up, so the grade would have been held to the 83.3 MHz goals.
     - Modes, goals and the idle scan ports' budget left the common file. The 83.3 MHz grade's stand in ``signoff/kowloon_skb.83mhz.toml``, which the base and ECO configurations include, and the grade's in ``signoff/kowloon_skb_f100.toml``. The functional constraints take the core period from ``CORE_PERIOD_NS`` and derive the scan budget and the crossing bound from it.
     - goals of each configuration's whole sign-off run; ``r13-release`` and ``e14-release`` rebuild to the same DEF, netlist and database from the new constraints
   * - U3
     - serious
     - The deficit was given as about 1.0 ns, but +0.30 ns needs 2.30 - S ns on a path of slack S at 12 ns, and the trigger to the clock-gate enables starts at a pin.
     - The first placed trial lists every endpoint below the goal by class, and the flow's repair closes them at the tree stage with no RTL change. Retiming stays allowed on the plan's terms, and none was needed.
     - ``runs/f20-release.rst``: 116 internal, 2 port and 5 clock-gating endpoints below +0.30 ns in the first trial, none after the tree; sign-off setup per mode and corner
   * - U4
     - serious
     - Spare clusters with dont_touch flops stop the tree builder, and no leaf exists before the tree is built.
     - The clusters are added after the tree (``flow/cts_spares.tcl``), with the procedures, contents and leaf rule of release 1.4, and each spare flop is checked against the rule at its legalized seat.
     - spare table in the integration notes (*Release 2.0: the 100 MHz grade*); ``make grade-clock-report``; the scan shift check, which lists the 14 spare flops off the chains
   * - U5
     - serious
     - A new placement builds new trees, so the core_clk arrival at the pass-through stages and each gclkn arrival move, and the frozen pins do not show it.
     - The drop-in claim is limited to pins, pin order and outline, and the integration notes give the grade's arrivals at every corner beside those of ``e14-release``.
     - the arrival table of the integration notes from both clock reports (pass-through stages 0.24 to 0.28 ns later at ss); ``[frozen]`` of the grade's sign-off run, 4 of 4 items
   * - L1
     - minor
     - *Units* in the specification gave FIFO_DEPTH as 20, against 11 in *Size* and the RTL.
     - The sentence now says 11. Only that context line of the release 1.4 patch changed.
     - ``patch --dry-run`` of the release 1.4 patch on the corrected tree; e14-release rebuilds to the same DEF
   * - L2
     - minor
     - Seeds 1 and 2 of the mutant draw had not been run on the release 1.4 RTL.
     - Both draws were run on the release 1.4 RTL: 27 of 30 and 18 of 20 each, with the survivors of release 1.3. The grade's patch adds the runs preset_back and test_mode, which catch four of them (seed 1 number 11, seed 2 numbers 4, 9 and 99); two more (seed 1 numbers 5 and 91) are proved to change no output, and four rest on reasoning. Release 1.4, whose bench is locked, keeps all ten as listed survivors.
     - ``signoff run ... --only mutants --seed 1`` and ``--seed 2`` on the release 1.4 RTL, and again with the two runs (28 of 30, 18 of 20; 29 of 30, 19 of 20); the grade's bench check with both runs at 10 ns; *Surviving mutants* in ``tb/README.rst`` of the grade's copy

Release 2.1 review
------------------

The plan of release 2.1 (new layout revisions of both grades with no global-route overflow, and a short README) was reviewed from the plan, the run records of releases 1.3 and 2.0 and the makefile's own checks before the work started.
The figures in the last column come from the trials in ``runs/r15-f21-trials.rst`` and the clean-checkout ``make signoff`` of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - serious
     - ``make signoff`` was to sign off ``r13-release`` as well, and its own overflow check reads the base flow's logs, so the 42 tracks of ``r13-release`` would have failed the run and kept the pending row even with both new layouts at 0.
     - ``make signoff`` builds ``r13-release`` and ``e14-release`` as the ECO base and the [frozen] start, and signs off and checks the layout that each grade releases. A replaced layout is judged at its own release commit and its overflow row leaves the pending list. Neither grade got a new layout in release 2.1, so ``make signoff`` still signs off ``r13-release`` with ``e14-release`` and ``f20-release``, and both overflow rows stay.
     - clean-checkout ``make signoff`` of release 2.1, whose own checks and the layout of each are listed in the release notes (*Release 2.1*)
   * - V2
     - serious
     - The stop rule tied the two grades together and judged tracks alone, so a structure at 0 on one grade and 19 on the other left both outcomes open, and a structure at 0 whose tree came late stopped the search with no release candidate.
     - Each grade is judged on its own. A structure at 0 tracks is routed and signed off, and a routed layout that misses any condition counts as a miss of that structure.
     - global-route table for each structure and grade in ``runs/r15-f21-trials.rst``: ``r15`` 43, 24 and 2,200 tracks, ``f21`` 40, 37 and 1,345, so no structure reached routing on either grade
   * - V3
     - serious
     - All three planned structures acted on the corner only, but 19 of the 53 tracks of ``f20-release`` and 9 of the 42 of ``r13-release`` lie elsewhere.
     - The structures were chosen from the congestion report of each placement so that together they act on every overflowed edge, the turning-gcell zones at every corner of ring 1's west edge among them.
     - the congestion report by place, layer and net class before and after each structure, and the maps of ``r15-zones`` and ``f21-zones`` (bands between columns 0 and 1 from 4 to 1 tracks and 15 to 4, with the rest moved into column 1)
   * - V4
     - serious
     - ``e14-release`` left 201 um2 under the 450,000 um2 goal, while a new layout carries 14 spare clusters and eight ties from its first placement and a structure that lengthens wires adds repair buffers.
     - The goal stays, and the layout revision of the 83.3 MHz grade keeps an area ledger from placement on, against the area that repair can recover on paths with slack.
     - the ledger of ``runs/r15-f21-trials.rst`` (``scripts/area_ledger.py``, which gives the sign-off cell area of ``e14-release`` and ``f20-release``): ``r15-zones`` 5,889 um2 over ``r13-release`` after the tree, so about 4,200 um2 would have had to be recovered; not run, as no trial reached 0 tracks
   * - V5
     - serious
     - The density cap with held leaf clusters had been run in release 1.3, and the figure quoted for it came from an uncommitted trial, so the third structure repeated failed trials.
     - The plan lists every structure tried with its committed figures, and each structure of release 2.1 differs in kind from all of them.
     - ``runs/r15-f21-trials.rst``: row C of ring 1 turned to face north, the turning gcells kept free, and a region for the aligner and framer, each named against the tried list

Release 2.2 review
------------------

The plan of release 2.2 (a taller bus channel at column 1, ring 1's row C moved south) was read against the release 2.1 run record, the floorplan document, the Makefile, the sign-off configurations and the congestion report.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - serious
     - Sizing the move so that the whole line at x = 1,459 um keeps twice the run-to-run movement free would call for no move on ``r15-zones`` (54 free) or ``f21-zones`` (53), while ``r13-release`` (100 free) and ``f20-release`` (127) overflow, so that rule cannot predict the overflow.
     - The move is derived from the rows that hold the overflowed edges at the corner and column 1, their spare at the worst edge line, the tracks over, 30 tracks kept free and the south band's demand, and the rule was first applied to the four layouts that overflow.
     - the derivation in the floorplan document (*A taller bus channel at column 1*), which flags all four, and the expected against measured demand per row in ``runs/r15-f21-release-2.2.rst``: expected +46 and +40 spare in those rows, measured -2 and +1, because the demand moved down with the macro; the derivation's assumption failed, and the record says so
   * - W2
     - serious
     - Row C facing north raised the 100 MHz grade's tree estimate over the limit, while on the 83.3 MHz grade it is what holds the tree.
     - Orientation per grade: ``f21`` keeps row C facing south with no zones, ``r15`` faces it north with the zones; every placement's tree estimate must lie at 3.33 ns or less before it is routed (``make placement-report``).
     - clock reports of ``r15-south`` (3.235 / 3.307 ns, within the gate) and ``f21-south`` (3.432 / 3.501 ns, over the gate and the limit)
   * - W3
     - serious
     - The congestion report took three rows from all macros' bottom edges and counted the channel from the highest row C top, so it stopped on a moved row C and would not count the rows gained.
     - Each column's rows come from its own macros and each x sums its own column's channel.
     - the report reproduces ``r15-zones``' 877 of 931 tracks at x = 1,458.5 um, stops on a dump with a column of two macros, and reports ``r15-south`` and ``f21-south`` (999 and 1,022 tracks of capacity at that line)
   * - W4
     - serious
     - No sign-off configuration existed for a new layout, and pointing the 100 MHz configuration at ``f21`` would have removed ``f20-release``'s.
     - ``signoff/kowloon_skb_r15.toml`` and ``signoff/kowloon_skb_f21.toml`` are committed with their grade's limits, settings, goals, design description and [frozen] against ``e14-release``; ``kowloon_skb_eco.toml`` and ``kowloon_skb_f100.toml`` stay on ``e14-release`` and ``f20-release``, and ``make signoff`` keeps their check lists until a grade releases.
     - ``signoff validate`` and ``signoff run --only lock,design,bench`` on both new configurations (pass); no new layout reached routing, so neither was signed off, and the clean-checkout ``make signoff`` of release 2.2 signs off ``e14-release`` and ``f20-release``
   * - W5
     - serious
     - ``r15-zones``' area after the tree plus ``r13-release``'s growth to routing comes to about 454,200 um2, over the goal, and a second placement was allowed only for a congestion cause.
     - The area ledger projects each ``r15`` placement's routed area, area is given back on paths with slack before global route, and a placement is routed only under 450,000 um2; a miss of area or of the tree margin also allows a second placement.
     - ``make placement-report`` on ``r15-south``: 2,678 um2 given back at a 1.0 ns margin, projection 451,514 um2, not under the goal; no second placement was run, since neither a deeper recovery nor another height answers the overflow, which the record gives as the reason

Release 2.3 review
------------------

The mends of release 2.3 (the run flag of each domain, the pass-through valid without reset, the time order across the wrap and the preset rule) were read against the fault reports, the interface and the specification, with the released RTL as reference, and worked through edge by edge and in directed simulation before the layout runs.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - serious
     - The bench of the mended RTL still expected ``pass_out_valid`` at 0 in reset and preset the count with the links running, so every run failed, and no run showed any of the four faults.
     - The pass-through check compares both stages two edges late at every edge and any change away from a core_clk edge fails; ``preset_count`` stops every domain, waits until they read stopped and settled, presets and restarts them, and the model refuses any other preset with ``cmd_error``; five runs show the faults.
     - bench runs ``held_reset``, ``power_up_held`` (also from four random starts), ``pass_reset``, ``wrap`` and ``preset_rules``, each failing on release 1.4 and passing on the mends; the whole bench of both grades in the sign-off runs of ``r16-release`` and ``f22-release``
   * - X2
     - medium
     - The mends rewrite the specification's opening sentences and the bench guide's list of runs, which the 100 MHz grade's patch also changes, so a single mend patch does not apply to that grade's copy.
     - The mend patch leaves those two places alone, and each grade's revision patch writes them for its grade.
     - ``make r16-source`` and ``make f22-source`` apply every patch with no rejected hunk
   * - X3
     - minor
     - The crossing waiver of the Gray copy gave "one bit changes per count" as its whole reason, which a preset breaks.
     - The waiver's reason adds that a preset is taken only while every domain is held stopped with its gate shut.
     - sign-off ``crossings`` of both released layouts
   * - X4
     - minor
     - The mended RTL still read revision 0x14, so a host could not tell it from release 1.4.
     - ID[15:8] reads 0x16 on ``r16`` and 0x22 on ``f22``.
     - bench ID checks of both grades
   * - X5
     - minor
     - A domain whose clock stopped while it ran keeps reading running after STOP, so a host that polls STATUS before a preset waits for ever, and the interface did not say so.
     - The interface says that no preset is taken until that clock returns.
     - the refused preset of ``preset_rules`` with a domain still requested to run
   * - X6
     - minor
     - A preset that raises the count by more than 2^48 - 2^40 is a step back in the time order, so older beats leave ahead of newer ones, while the interface warned only of a backward preset.
     - The interface names both.
     - ``wrap`` starts from empty rings, and the bench's own order check stands down after a preset back (the 100 MHz grade's ``preset_back``)
