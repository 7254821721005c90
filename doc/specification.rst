Kowloon-SKB specification
=========================

Kowloon-SKB is the clock-stop skid capture buffer of the FPGA prototyping bridge.
It taps the three link streams of the bridge, each on its own recovered design clock, and keeps the last 512 beats of each link in a history ring.
When the prototype's trigger fires, it stops the three design clocks, keeps every beat that was in flight, and sends the host one consistent snapshot.
The block is one flat level, ``kowloon_skb``, on sky130hd at 83.3 MHz (12.0 ns) on core_clk at the ss corner (1.60 V, 100 C).
The ports, commands, registers and the dump format are given in *Kowloon-SKB interface*, and the outline, bands, pins, power grid and clock trees in *Kowloon-SKB floorplan and clocks*.
The RTL is frozen at the commit that re-armed the overflow bit after CLEAR (see the README). Any later RTL change names the report, review finding or failing test that calls for it.
Two changes have been made since.
A stop point that a domain takes by its dead declaration is now withdrawn by a toggle seen before the dump starts (see *Request, settling and dead domains*). The sequencer model's finding 5 and the testbench run ``dead_race`` showed that a beat at the real stop point of a domain whose clock returned during the four quiet cycles could be left in the FIFO while the domain was taken as never run.
For release 1.1 the core-domain registers that load under an enable are clocked through clock gates (see *Core clock gates*). The power report of release 1.0 showed that the core registers, which had no gate below the root mux, drew 26.4 mW of the 62.65 mW of standard-cell power on the workload, and that 4,328 of them were scan flops with an enable, each of 36.3 um2 against 26.3 um2 for a scan flop without one.
Every output is unchanged cycle by cycle, and no register changes its reset or width.

Two invariants hold:

- No beat accepted before a domain's stop point is lost.
- After alignment, every domain's record ends at the same time, the common stop point, which is the earliest of the three stop points.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - core_clk
     - 12.0 ns
     - FIFO read sides, rings, SRAMs, aligner, framer, command unit, timestamp, pass-through
   * - dclk0, dclk1, dclk2
     - 20.0 ns (50 MHz at most)
     - its own domain: the stop controller on the free branch, and behind the root gate the tap, the FIFO write side and ``gclkn``
   * - scan_clk
     - 40.0 ns
     - every flop, in shift mode only

The four functional clocks are asynchronous to each other. Each dclk can stop and restart at any time, glitch-free.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
     - Clocks
   * - func
     - constraints/func.sdc
     - test_mode = 0, scan_en = 0
     - core_clk, dclk0, dclk1, dclk2
   * - shift
     - constraints/shift.sdc
     - test_mode = 1, scan_en = 1
     - scan_clk

Capture in test is not a timed mode.
A clock mux (``skb_clk_mux``) at the root of each functional clock selects scan_clk when test_mode is 1.
In each domain the mux output is the free branch. The root gate (``skb_icg``, a latch-based gate with its test enable on scan_en) follows it and drives the gated branch and the ``gclkn`` port.
Generated clocks keep their master's name as a prefix (``dclk0_gclk`` on ``gclk0``).

Core clock gates
~~~~~~~~~~~~~~~~

In the core domain, every group of four or more register bits that load under one enable condition is clocked through its own ``skb_icg``, with the enable on the gate and scan_en on its test enable.
The registers behind a gate load at every gated edge.
A register keeps a data multiplexer only where it chooses between sources, such as a prefetch queue slot that either fills or shifts.
Registers that load in every cycle stay on the free core clock, and so do the pass-through pipeline and the timestamp count, which never holds.

The ring's store and read-back registers meet SRAM slices that lie about 1.7 mm apart, so each such group has one gate per slice, which keeps the registers behind a gate within about 200 um.
Where the registers of any other gate still spread out, the layout must copy the gate by location, as it does the FIFO entry gates.
Each gate instance is named ``u_gate_<group>``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 40 14 12

   * - Module
     - Group
     - Enable
     - Bits
     - Gates
   * - skb_ring
     - drain
     - ``fifo_pop``
     - 98
     - 1
   * - skb_ring
     - store_slice0, store_slice1, store_slice2
     - ``drain_valid``
     - 32, 32, 58
     - 3
   * - skb_ring
     - write (pointer, gap flags)
     - ``store_write``
     - 13
     - 1
   * - skb_ring
     - newest
     - ``store_write``
     - 48
     - 1
   * - skb_ring
     - count
     - ``store_write`` while the entry count is below 512
     - 10
     - 1
   * - skb_ring
     - stop
     - ``store_valid`` with ``store_last``
     - 49
     - 1
   * - skb_ring
     - gap
     - ``store_write`` on a long gap
     - 228
     - 1
   * - skb_ring
     - walk
     - ``rb_start``
     - 48
     - 1
   * - skb_ring
     - issue
     - ``rb_start`` or a read issued
     - 10
     - 1
   * - skb_ring
     - read
     - ``rb_start`` or ``read_request``
     - 9
     - 1
   * - skb_ring
     - rebuilt_slice0, rebuilt_slice1, rebuilt_slice2
     - ``dout_valid``
     - 32, 32, 81
     - 3
   * - skb_ring
     - rebuilt_high
     - ``dout_valid`` on the first read, a gap hit or a wrap
     - 24
     - 1
   * - skb_ring
     - filter
     - ``rb_start`` or ``rebuilt_valid``
     - 10
     - 1
   * - skb_ring
     - kept
     - ``rb_start``, or the first beat in range
     - 10
     - 1
   * - skb_ring
     - queue0 to queue2
     - the slot fills, or the queue pops
     - 120 each
     - 3
   * - skb_ring
     - queue3
     - the slot fills
     - 120
     - 1
   * - skb_aligner
     - minimum, csp
     - state FIRST_MIN, state SECOND_MIN
     - 48, 48
     - 2
   * - skb_aligner
     - kept, one per ring
     - the ring's count is taken in state COUNT
     - 10 each
     - 3
   * - skb_aligner
     - remaining, one per ring
     - the ring's count is taken, or its entry is taken
     - 10 each
     - 3
   * - skb_aligner
     - sent
     - state SECOND_MIN, or ``take``
     - 11
     - 1
   * - skb_aligner
     - entry
     - ``take``
     - 122
     - 1
   * - skb_framer
     - output
     - a beat loads the output register
     - 64
     - 1
   * - skb_framer
     - entry
     - ``entry_take``
     - 122
     - 1
   * - skb_cmd
     - stops, one per domain
     - the synchronized change count moves
     - 16 each
     - 3
   * - skb_cmd
     - toggle_count, one per domain
     - the request changes, or a toggle below eight
     - 4 each
     - 3
   * - skb_cmd
     - idle, one per domain
     - a toggle, or the idle count below all ones
     - 24 each
     - 3
   * - skb_cmd
     - last_toggle, one per domain
     - a toggle
     - 48 each
     - 3
   * - skb_cmd
     - point, one per domain
     - the domain's stop point is taken in state SETTLE
     - 48 each
     - 3
   * - skb_cmd
     - dump_number
     - the dump starts
     - 8
     - 1
   * - skb_cmd
     - word
     - ``accept``
     - 32
     - 1
   * - skb_cmd
     - write_address
     - a command word is accepted
     - 8
     - 1
   * - skb_cmd
     - dead_time, ts_high
     - a data word to DEAD_TIME, to TS_HI
     - 24, 16
     - 2
   * - skb_cmd
     - response
     - ``read_exec``
     - 56
     - 1

Each ring has 22 gates over 1,304 of its 1,336 register bits, the aligner 10 over 289 of 306, the framer 2 over 186 of 192 and the command unit 21 over 564 bits.
With the three rings that is 99 core gates over 4,951 bits, beside the 33 FIFO entry gates and the three root gates.

A gate whose registers have a reset also opens while the core reset is asserted, in addition to the enable in the table.
Those registers take their reset values at the clock edges during reset even in a two-state simulator, which sees no reset edge when the reset is already low at time zero. The silicon is unaffected, because the reset holds the registers whatever their clock does.
Registers with a reset and registers without one never share a gate, so no data register loads during reset.
The high half of the ring's rebuilt wide time has a gate of its own because it changes only at the first read, a gap hit or a wrap. If it shared the slice 2 gate, synthesis would infer a gate there with its test enable tied off, and the scan chain would stop at those registers.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - Unit
     - Module
     - Clock
     - Contents
   * - Tap
     - skb_tap
     - gated dclkn
     - accept logic and Johnson write pointer; writes each accepted beat with the sampled timestamp straight into a FIFO entry, and marks the entry written at the domain's stop point
   * - Stop controller
     - skb_stop_ctrl
     - dclkn
     - clock mux, root gate, and on the free branch the synchronizers of the stop request, of drstn_n and of core_rst_n, the stop register, the two-bit Gray change count, the activity toggle and the domain reset synchronizer
   * - Dual-clock FIFO
     - skb_cdc_fifo
     - dclkn / core_clk
     - FIFO_DEPTH entries of 98 bits (beat 72, Gray timestamp 24, beat valid, last), one clock gate per entry, Johnson pointers of FIFO_DEPTH bits, two-stage pointer synchronizers
   * - Timestamp
     - skb_timestamp
     - core_clk
     - 48-bit count with preset, registered Gray copy of its low 24 bits
   * - History ring
     - skb_ring
     - core_clk
     - drain, wide-time extension, write pointer, entry count, newest wide time, long-gap table, stop point, read-back walk for the aligner, three skb_sram
   * - SRAM wrapper
     - skb_sram
     - core_clk
     - one sky130_sram_2kbyte_1rw1r_32x512_8, port 0 only, port 1 tied off, read data register
   * - Aligner
     - skb_aligner
     - core_clk
     - common stop point, three-way merge of the rings' read-back streams, newest first
   * - Framer
     - skb_framer
     - core_clk
     - dump header, two beats per entry, trailer, read responses
   * - Command
     - skb_cmd
     - core_clk
     - command decoder, registers, trigger sampling, the per-domain request, activity monitor and settle logic, snapshot sequencer
   * - Pass-through
     - skb_pass
     - core_clk
     - pass_in to pass_out through exactly two register stages
   * - Cell wrappers
     - skb_icg, skb_clk_mux, skb_sync, skb_rst_sync
     -
     - clock gate, clock mux, two-flop synchronizer, reset synchronizer with test bypass

FIFO_DEPTH is the sizing parameter, 10 to 20. It changes no throughput, and it is set to 11 (see *Size*).

Capture
-------

At every ``gclkn`` edge where ``linkn_valid`` and ``linkn_ready`` are both 1, the tap writes the beat (64 data bits, 8 sideband bits) into the FIFO entry under the write pointer.
No register stands between the pins and the entry. The entry's own clock gate opens for that edge only.
The same edge samples the Gray copy of the global count from the core straight into the entry, so each beat carries the count at its own edge.
A dclk edge that comes while the Gray register changes can sample a mix of old and new bits, but since only one bit changes per count the value is the old or the new count.
The entry is read only after the write pointer has crossed two synchronizer stages, by which time any metastable bit has settled.

The core drains each FIFO into its ring at one entry per core cycle, which is faster than any dclk can fill it.
The ring writes each beat to its three SRAM slices at the write pointer: slice 0 holds data[31:0], slice 1 data[63:32], slice 2 {side[7:0], timestamp[23:0]}.

FIFO pointers
~~~~~~~~~~~~~

Both pointers are Johnson codes of FIFO_DEPTH bits, which step through 2 x FIFO_DEPTH states and change one bit per step for every depth from 10 to 20.
A reflected Gray code over a count that is not a power of two changes several bits at its wrap, so it is not used.
The entry under a pointer is the one-hot vector of adjacent bits that differ (bit 0 compares with the inverse of the top bit).
The FIFO is empty when the two pointers are equal and full when one is the bitwise inverse of the other.
The core-side read pointer and the domain-side write pointer each cross through two-flop synchronizers.

Timestamps and wide times
-------------------------

skb_timestamp counts core_clk cycles in 48 bits and registers a Gray copy of the low 24 bits, which every FIFO entry samples.
The count wraps after 2^48 cycles, about 39 days.

When the ring drains an entry, the entry's 24-bit timestamp is at most a few thousand cycles old, so the ring rebuilds the full *wide time*:
the high 24 bits are those of the current count, less one if the entry's low bits are above the count's low bits.
The ring stores only the 24-bit timestamp. It keeps, in registers:

- the wide time of its newest beat;
- a table of its four most recent *long gaps*: where a beat's wide time exceeds the previous beat's by 2^23 or more, the table keeps the new beat's address and the previous beat's wide time. A write to an address removes any table entry at that address.

Walking backward from the newest beat, the wide time of the previous beat is the table's value where the current address has a long gap, and otherwise the current wide time less (current timestamp - previous timestamp) mod 2^24.
This is exact back to the fourth long gap. Older beats are still sent, with wide times too new by a multiple of 2^24.

The ring takes the domain's stop point from the last-flagged FIFO entry, with the same wide-time rule.

Stop controller
---------------

The stop register sits on the free branch. At every free dclkn edge it takes

    stop = request_sync | drstn_sync | core_rst_sync

where each term is a two-flop synchronizer of its source: the core's stop request, ``drstn_n`` low and ``core_rst_n`` low.
The stop register drives the root gate's enable through one inverter, so the gate closes for the next edge and the edge at which the register is set is the last gated edge (the stop point).
The stop register has no asynchronous reset, and nothing changes the gate enable between free dclkn edges, so the latch gate always closes on a stable enable and ``gclkn`` never carries a short pulse.

At the edge that sets the stop register, the tap writes a FIFO entry with the last flag, with a beat if one is accepted at that edge and without one otherwise.
The change count is a two-bit Gray counter. It steps at every free edge at which its parity differs from the next state of the stop register, so its parity is the stop register's state (even is stopped).
A core reset that comes while dclkn is stopped clears the count but never reaches the stop register's synchronizer. The count then steps at the first edge after the release, and the parity agrees again.
The activity toggle changes at every free dclkn edge.
Both cross to the core through two-flop synchronizers.

The domain reset synchronizer (``skb_rst_sync`` of core_rst_n on the free branch, asynchronous assertion, two-stage release) resets the write pointer, the change count, the activity toggle, the read-pointer synchronizer and the overflow flag.
It releases at the same free edge as the core reset's synchronizer in the stop term, so the stop register is still set when the count leaves reset, and the gate opens at the next edge at the earliest.
The tap writes nothing while this reset is asserted.

Request, settling and dead domains
----------------------------------

skb_cmd holds one stop request register per domain, launched straight from a flop.
A trigger sets all three in the core cycle that samples the pin.

A domain has *settled* from the last change of its request when the core has seen eight activity toggles since that change, or when it has been declared dead.
Eight toggles cover the toggles already in flight when the request changed, the request's own crossing and synchronizer (three dclk edges), and the return of the change count.
Then the synchronized change count gives the domain's state, and the FIFO write pointer has crossed.
A STOP or RESTART for a domain waits until it has settled.
A trigger does not wait, and it restarts the count of eight.
This settles the case of a restart cancelled one cycle later by a trigger: whether or not dclkn saw the short run request, after eight toggles the domain is stopped and the ring holds its latest stop point.

The activity monitor keeps, for each domain, the wide time at which it last saw a toggle, and counts core cycles since then.
With a change pending and no toggle for DEAD_TIME cycles, the domain is declared dead.
The declaration counts only after four more quiet cycles, and any toggle withdraws it.
A toggle can still be in its synchronizer when the time runs out, with its beat still crossing in the FIFO, so a clock that returns just then settles by its toggles and no beat before its stop point is left behind.
The core never forces a domain's stop register. A dead domain whose clock returns stops by its own synchronized request within three edges.

A stop point taken because the declaration counted stays valid only while the domain shows no activity.
Any toggle of that domain seen before the dump starts withdraws the stop point along with the declaration, and the domain settles again, by its count of eight toggles, which goes on from where it stood, or by a new declaration.
No such stop point is taken, and the dump does not start, in a cycle that sees a toggle of the domain.
A clock that returns during the four quiet cycles, or after them, therefore cannot leave a beat at its real stop point in the FIFO while the domain is taken as dead or as never run.
A stop point taken after eight toggles is never withdrawn.

Stop point of each domain, taken when it has settled and its FIFO is empty:

- count odd (running) and declared dead: the wide time of the last toggle seen;
- otherwise, once the ring has drained a last-flagged entry since the core reset: the ring's stop point, from the latest such entry, whether or not the domain was declared dead;
- otherwise the domain has not run since the core reset and has no stop point. It takes the largest time, so it never sets the common stop point, and its ring is empty.

Snapshot and dump
-----------------

The sequencer has three states: capture, settle and dump.
A trigger moves it from capture to settle. When all three domains have settled and their FIFOs and drain pipelines are empty, the aligner takes the three stop points, computes the common stop point as their minimum, and the dump starts.

Each ring then walks backward from its newest beat, rebuilding wide times.
It skips beats newer than the common stop point. From the first beat at or before it, every older beat is kept, up to the ring's entry count.
Beats are kept by position once the first kept beat is found, so a beat is never dropped for being old.
Each ring reports its kept count, and the framer sends the header.
The aligner then merges the three streams, newest first, with ties in domain order 0, 1, 2, and the framer sends two beats for each entry and the trailer.
Draining waits during the dump, and the FIFOs hold whatever a returning dead domain writes.

The core sees a dclk edge only once its toggle and its write pointer have crossed, up to four core cycles after the edge.
A beat accepted at an edge that the core has not yet seen when the dump starts stays in the FIFO, drains into the ring after the dump and belongs to the next snapshot.
Every stop point that is taken lies well before the dump starts: a domain settled by toggles passed its stop point at least two dclk edges and one toggle crossing before it settled, and a dead domain's stop point is at least DEAD_TIME old.
Such a beat is therefore newer than the common stop point, except when no domain has a stop point and the header reads all ones.
In that case alone, a domain released just before the dump can leave a beat of its last four core cycles for the next snapshot, and the snapshot is the empty one that the header states.

Throughput
~~~~~~~~~~

Each SRAM read returns data one cycle after its address is registered, in the register at the macro's edge.
Each ring prefetches into a short queue, so that the aligner can take one entry every two cycles.
A full dump of 1,536 entries is 3,075 beats and takes 3,075 cycles with the host ready.

Power
-----

In release 1.0 the core registers were clocked at every core_clk edge, and on the workload they drew 26.4 mW of the 62.65 mW of standard-cell power.
The core clock gates (see *Core clock gates*) stop the clock of a group in every cycle in which its enable is low, so the registers of the rings, the aligner, the framer and the command unit are clocked only when they load.
The gates also take the enable out of the flops.
After synthesis the gated RTL has no enable flop left, against 4,328 ``edfxtp`` cells in release 1.0. At FIFO_DEPTH = 11 the standard cells after synthesis, without buffers and ties, fall from 19,681 to 19,176, with 135 clock gates in place of 36.
The power of the gated layout is measured by the sign-off run on the workload.

Resets
------

Resets assert asynchronously and release through synchronizers.
Only control and valid registers take a reset. Data registers, FIFO entries, the pass-through data and the SRAM contents do not.
In shift mode test_mode bypasses every reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Resets
     - Leaves
   * - core_rst_n
     - every core register, the rings' pointers, both FIFO pointers, the stop requests (to run after release), every domain's count and toggle; stops every domain
     - SRAM contents, FIFO entries
   * - drstn_n
     - nothing; it stops the domain through its synchronizer
     - the FIFO, the ring, the count

The FIFO's two pointers are reset only by core_rst_n, on both sides at once, so they always start from zero together.
A domain reset does not touch them, which keeps every beat accepted before its stop point.

Size
----

The FIFO must hold every entry that a domain writes while the core cannot yet see or drain it.
At 50 MHz a slot stays busy, as seen from the domain, for the write pointer's crossing (three core cycles at most), the drain (one cycle) and the read pointer's crossing back (three dclk cycles at most), about 110 ns or six entries.
While a dump holds the ring, a returning dead domain writes at most three beats and its last-flagged entry before its stop register closes the gate.
Any depth in the allowed range covers both with margin, so the depth is chosen for size alone.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - Standard cells after synthesis
     - Standard cells as placed
     - Run
   * - 10
     - 18,930
     - 32,623
     - ``size-d10``
   * - 11
     - 19,699
     - 33,509
     - ``d11-ports``
   * - 12
     - 19,980
     - 35,018
     - ``size-d12``
   * - 13
     - 20,698
     - 35,827
     - ``size-d13``
   * - 14
     - 20,939
     - 37,056
     - ``size-d14``
   * - 16
     - 22,045
     - 38,108
     - ``size-d16``
   * - 20
     - 24,311
     - 41,475
     - ``fix-drivers``

The planned size is about 34,000 standard cells as placed, so the depth is set by the placed count.
Both columns leave out the nine SRAMs, and the placed count also leaves out tap and fill cells, so it counts the logic with its clock trees, repair buffers and hold cells, of which buffers, inverters and delay cells are about 43%.
All runs are of the RTL after the first change in the freeze note and before the core clock gates, with the outline frozen, and the placed counts come from the routed layouts.
The runs at other depths than 11 used the flow before its last two steps, on weak upper clock tree cells and port buffers, which moved the count at depth 11 from 33,504 to 33,509.
At FIFO_DEPTH = 11 the block has 33,509 placed cells, the count nearest the plan, so the RTL's default is 11.
The depth 20 of the earlier layouts gave 40,553 placed cells (run ``d20-leaves``, 24,171 after synthesis), 19% above the plan. The earlier text of this section compared the synthesized count with the planned placed count.
Nothing is added to reach a size.
Of the 9,497 flops at FIFO_DEPTH = 11, 3,234 are the FIFO entries (3 x 11 x 98), and most of the rest are the rings' drain, walk and prefetch registers and the pass-through bus.

Scan
----

Every flop is a scan flop. The sixteen chains are stitched by location after global placement and never cross a clock domain: seven in the core_clk domain and three in each dclk domain, each at most 1,000 flops long.
No chain ends on a synchronizer's first stage.
Clock gates take scan_en on their test enable, and test_mode selects scan_clk at every clock root and bypasses every reset synchronizer.
