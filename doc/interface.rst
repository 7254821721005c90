Kowloon-SKB interface
=====================

Kowloon-SKB watches the three link streams of the bridge, keeps the last 512 beats of each in a history ring, and on a trigger stops the three design clocks and sends the host one aligned snapshot.
This document gives everything that can be seen at the block's ports: the pins, the rules for accepting beats, the host command packets, the registers and the dump format.
The behaviour behind it is derived in the specification (see *Kowloon-SKB specification*).

Ports
-----

All ports are single wires or packed vectors.
Inputs that carry a budget are timed from the mean arrival of their clock at the registers that launch or capture them.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 16 38

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - north
     - clock, 12.0 ns
     - core clock, shared with the neighbour
   * - ``core_rst_n``
     - in
     - south
     - asynchronous
     - core reset, active low
   * - ``dclk0``, ``dclk1``, ``dclk2``
     - in
     - north
     - clock, 20.0 ns
     - recovered design clock of link n, may stop and restart at any time
   * - ``drstn_0``, ``drstn_1``, ``drstn_2``
     - in
     - north
     - asynchronous
     - reset of domain n, active low
   * - ``gclk0``, ``gclk1``, ``gclk2``
     - out
     - north
     - gated dclkn
     - forwarded gated clock of domain n
   * - ``linkn_valid``, ``linkn_ready``
     - in
     - north
     - gated dclkn, 9.0 ns
     - handshake of link n, both observed
   * - ``linkn_data[63:0]``, ``linkn_side[7:0]``
     - in
     - north
     - gated dclkn, 9.0 ns
     - beat of link n
   * - ``host_cmd_valid``, ``host_cmd_data[31:0]``
     - in
     - south
     - core_clk, 5.4 ns
     - host command stream
   * - ``host_cmd_ready``
     - out
     - south
     - core_clk, 6.0 ns
     - host command stream
   * - ``host_out_valid``, ``host_out_data[63:0]``
     - out
     - south
     - core_clk, 6.0 ns
     - host data stream
   * - ``host_out_ready``
     - in
     - south
     - core_clk, 5.4 ns
     - host data stream
   * - ``trigger``
     - in
     - south
     - core_clk, 4.8 ns
     - snapshot trigger, active high
   * - ``pass_in_valid``, ``pass_in_data[255:0]``
     - in
     - west
     - core_clk, 6.6 ns
     - neighbour's result bus
   * - ``pass_out_valid``, ``pass_out_data[255:0]``
     - out
     - east
     - core_clk, 6.6 ns
     - the same bus, two core_clk cycles later
   * - ``scan_clk``
     - in
     - north
     - clock, 40.0 ns
     - scan shift clock
   * - ``test_mode``
     - in
     - south
     - static
     - 1 selects scan_clk at every clock root and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - south
     - scan_clk
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - south
     - scan_clk
     - sixteen scan chains: seven in the core_clk domain and three in each dclk domain

In functional mode ``test_mode`` and ``scan_en`` must be 0.
``scan_out`` is 0 in functional mode until the chains are stitched in the layout.

Link taps
---------

The tap is passive: ``linkn_valid`` and ``linkn_ready`` are both inputs.
A beat of link n is *accepted* at a rising edge of ``gclkn`` at which both are 1.
Every accepted beat, with its 8 sideband bits, is recorded in the domain's history ring, unless the domain's FIFO is full (see *Overflow* below).
No beat is recorded at an edge of ``dclkn`` that does not appear on ``gclkn``.

``gclkn`` carries whole pulses of ``dclkn`` only.
It is low while the domain is stopped and while ``dclkn`` is stopped.
After ``drstn_n`` or ``core_rst_n`` falls, up to three more pulses pass before the gate closes.
When ``dclkn`` starts while ``drstn_n`` is low, up to three pulses can pass before the gate closes.
The gate and its synchronizers have no reset, so when ``dclkn`` first runs after ``core_rst_n`` has risen (at power-up, or after a core reset that came while the clock was stopped), any of its first three edges can pass to ``gclkn``.
From the fourth edge on, the gate follows the stop rules below.
If ``dclkn`` runs through a core reset of the minimum length, the first three edges after ``core_rst_n`` rises do not pass.
The tap records nothing during ``core_rst_n``, nor at the first two ``dclkn`` edges after it rises.

Timestamps
----------

The block keeps a 48-bit global count of core_clk cycles.
Let E(k) be the k-th rising edge of core_clk after ``core_rst_n`` rises.
The count is 0 until E(2) and increments by one at every rising edge from E(3) on, so it holds k - 2 after E(k).
A beat accepted at a ``gclkn`` edge that lies between E(k) and E(k+1) carries the timestamp k - 3 (0 if k < 3).
The count can be preset by the registers ``TS_HI`` and ``TS_LO``; after a preset to V at edge P (see *Registers*), the count holds V + j after edge P + j, and a beat accepted between edges P + j and P + j + 1 (j at least 1) carries V + j - 1.

A dclk edge that falls within 1 ns of a core_clk edge may carry either of the two neighbouring values.
The testbench keeps its dclk edges away from core_clk edges by more than that.

The dump reports each entry's full 48-bit time.
The ring stores only the low 24 bits and rebuilds the high bits (see the specification, *Timestamps and wide times*).
Entries older than the fourth long gap (a gap of 2^23 core cycles or more between consecutive beats of one link) may be reported with wrong high bits.
They are still sent, but their order against the other links is then not guaranteed.

Stop, restart and the stop point
--------------------------------

Each domain is either running or stopped.
A running domain passes every dclkn pulse to ``gclkn``, and a stopped domain passes none.
The core requests each domain's state.
A stop takes effect at the third rising edge of ``dclkn`` after the request changes, which is the last edge passed to ``gclkn``.
A run request passes the fourth edge and every one after it.

The domain is stopped when any of these holds:

- the core requests stop (after a trigger, a STOP command or a core reset);
- ``drstn_n`` is low (sampled by two flops on the free-running dclkn);
- ``core_rst_n`` is low (sampled the same way).

The last ``gclkn`` edge before a stop is the domain's *stop point*.
Its timestamp is the stop point's time.
A beat accepted at that edge is recorded and kept.

*Stop latency.* The last ``gclkn`` edge after the ``trigger`` pin rises comes at most one core_clk cycle plus five dclkn cycles after the pin rises, provided that ``dclkn`` runs.
The request is set at the first core_clk edge that samples ``trigger`` high, and the domain stops at the third dclkn edge after the request arrives.

*Dead domain.* If a domain's clock does not run when the core requests stop, the core waits ``DEAD_TIME`` core cycles without seeing a dclkn edge, then declares the domain dead.
A dead domain that was running when its clock stopped has as its stop point the time at which the core last saw a dclkn edge. One that had stopped before keeps that stop point.
Beats accepted after the clock returns carry later timestamps and are trimmed from the snapshot.
If the core sees the returning clock before the dump starts, the declaration and the stop point taken from it are withdrawn, and the domain settles again from its toggles, so its real stop point is taken.
A beat at an edge that the core has not yet seen when the dump starts, up to four core_clk cycles before it, belongs to the next snapshot. It is newer than every stop point, so it matters only when no domain has a stop point and the header reads all ones.

*Domain reset.* A low on ``drstn_n`` stops the domain like a stop request: its stop point is the last ``gclkn`` edge before the gate closes, which is at most three dclkn edges after ``drstn_n`` falls.
Beats accepted before it are kept; the domain's FIFO and ring are not cleared.
When ``drstn_n`` rises, the domain runs again from the fourth dclkn edge after the rise if the core requests run, and stays stopped otherwise.
The first beat after the rise is accepted at the first ``gclkn`` edge.
If ``dclkn`` is stopped when ``drstn_n`` falls, the domain stops at the third edge after the clock returns, and beats at those edges are recorded with their own times.

*Core reset.* A low on ``core_rst_n`` clears the rings, the FIFOs on both sides, the count, all registers and any snapshot or dump in progress, and stops every domain.
After the reset every domain is requested to run, so capture starts without configuration.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 4 core_clk cycles and 4 cycles of each running dclkn
     - two synchronizer stages and the stop register in every domain
   * - ``drstn_n``
     - 4 cycles of its dclkn
     - two synchronizer stages and the stop register

A shorter pulse may be ignored.
After ``core_rst_n`` rises, ``host_cmd_ready`` first rises after E(3), so the first command word can be accepted at E(4).
A domain whose clock does not run during a core reset is reset as its clock starts.
Its FIFO write side leaves reset at the second dclkn edge after the clock starts, so the tap records nothing at the first two edges, whether or not they pass to ``gclkn``.

Snapshot and dump
-----------------

A snapshot starts when ``trigger`` rises while the trigger is enabled (``CONTROL[0]``), or on a TRIGGER command, and no snapshot is in progress.
The core requests stop from all three domains at once.
A domain that is already stopped keeps its earlier stop point.
A domain that has not run since the core reset (its reset held low, or its clock never started) has no stop point: it is left out of the common stop point, and its record is empty.
If no domain has run, the header's common stop point reads 0xFFFFFFFFFFFF and the dump has no entries.
When every domain has settled (see the specification, *Settling*) and its FIFO is empty, the block computes the *common stop point*, the earliest of the three stop points, and sends one dump.

The dump holds, for each domain, every recorded beat whose time is at or before the common stop point, as far back as the ring holds them (512 beats).
Entries leave newest first. Entries with equal times leave in domain order 0, 1, 2.
After the trailer the snapshot ends, and the domains stay stopped until a RESTART command.
A rising ``trigger`` during a snapshot is ignored.

Host command stream
-------------------

The host sends 32-bit words on ``host_cmd_data``. A word is transferred at a core_clk edge where ``host_cmd_valid`` and ``host_cmd_ready`` are both 1.
A command is one word, or two for WRITE.
Commands are executed in order. The block holds ``host_cmd_ready`` low while the next command cannot be executed yet.

Command word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 26:24
     - domain mask (STOP, RESTART)
   * - 23:16
     - register address (WRITE, READ)
   * - 15:0
     - tag (READ)

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Opcode
     - Name
     - Action
   * - 0x0
     - NOP
     - none
   * - 0x1
     - WRITE
     - the next word is written to the register
   * - 0x2
     - READ
     - one read response packet is sent on the host data stream
   * - 0x3
     - STOP
     - requests stop from each domain in the mask
   * - 0x4
     - RESTART
     - requests run from each domain in the mask
   * - 0x5
     - TRIGGER
     - starts a snapshot, as the ``trigger`` pin does
   * - others
     - 
     - ignored, and ``STATUS.cmd_error`` is set

Waiting rules:

- STOP and RESTART wait until each domain in the mask has settled from its previous change, and until no snapshot is in progress.
  The request changes at the core_clk edge after the one that accepts the word.
- READ waits until the host data stream is free (no dump is being sent and no earlier response is waiting).
- TRIGGER during a snapshot waits until the snapshot ends, then starts a new one.
- WRITE and NOP never wait.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - [31:16] 0x534B, [15:8] 0x01, [7:0] FIFO depth
   * - 0x01
     - STATUS
     - RO
     - [2:0] running, [6:4] dead, [10:8] overflow (sticky), [14:12] settled, [16] snapshot in progress, [17] cmd_error (sticky)
   * - 0x02
     - CONTROL
     - RW
     - [0] trigger pin enable, 1 after reset
   * - 0x03
     - DEAD_TIME
     - RW
     - [23:0] core cycles without a dclk edge before a domain is declared dead, 4096 after reset; values below 64 act as 64
   * - 0x04
     - TS_LO
     - RW
     - read: count[31:0]; write: preset (below)
   * - 0x05
     - TS_HI
     - RW
     - read: count[47:32] in [15:0]; write: [15:0] held for the next preset
   * - 0x06
     - CLEAR
     - WO
     - a 1 clears the sticky bit at the same position of STATUS ([10:8], [17])
   * - 0x08 to 0x0A
     - STOPS0 to STOPS2
     - RO
     - [15:0] number of changes of domain n's stop state seen by the core since reset (see *STOPS* below)

A read of any other address returns 0, and a write to one is ignored; both set ``cmd_error``.
Bit n of *running* is 1 when the core last saw domain n running. *settled* is 1 when no change of domain n is in progress.

*STOPS.* The change count of each domain is reset with its FIFO write side, by ``core_rst_n``, and leaves reset at the second ``dclkn`` edge after ``core_rst_n`` rises.
It starts as stopped, and from the third edge on it holds the gate state of the next edge, so a change is counted one edge before ``gclkn`` shows it.
You can compute STOPSn from the pins as follows.
Number the rising edges of ``dclkn`` from the first one after ``core_rst_n`` rises, and call an edge open when it passes to ``gclkn``.
STOPSn counts the edges from the fourth on whose state differs from the edge before, with the third edge taken as closed.
Pulses at the first three edges are never counted.
A low on ``drstn_n`` does not reset the count. It counts one change when the gate closes and one when it opens again.
After a power-up with every ``dclkn`` stopped, STOPSn therefore reads 0 until ``dclkn`` starts, and 1 once it runs with ``drstn_n`` high and the domain requested to run, however many of its first three edges passed.
A change made at the last edge before ``dclkn`` stops is counted, although ``gclkn`` never shows it.

*Preset.* A write to TS_LO loads the count with {TS_HI value, written word}. If the data word is accepted at edge P - 1, the count holds the new value after edge P.
A preset keeps the rings. It is meant to move the count forward, for example to bring long gaps and the 24-bit wrap into a short test, and it must be made while every FIFO is empty and no snapshot is in progress.
After a preset that moves the count backward, beats recorded before it may be reported with wrong times and out of order.

*Overflow.* A FIFO entry that finds its FIFO full is dropped and sets the domain's overflow bit.
Within the specified clock rates this never happens: the core drains faster than a 50 MHz dclk fills the FIFO, and while a dump holds the ring a returning dead domain writes at most four entries.
A dclk that runs faster than its specified rate can fill the FIFO. Its beats are then dropped, never reordered, and the overflow bit stays set until a CLEAR.

Host data stream
----------------

The block sends 64-bit beats on ``host_out_data``. A beat is transferred at a core_clk edge where ``host_out_valid`` and ``host_out_ready`` are both 1.
``host_out_valid`` stays 1 and the beat stays unchanged until it is transferred.
Packets never interleave. A read response that is ready before a dump starts goes first; one requested during a dump waits for the trailer.

Read response, one beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - 0xA0
   * - 55:48
     - register address
   * - 47:32
     - tag of the READ
   * - 31:0
     - register value

Dump, 3 + 2N beats for N entries:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Beat
     - Bits
     - Field
   * - header 0
     - 63:56
     - 0xD0
   * -
     - 55:48
     - dump number, 1 for the first dump after reset
   * -
     - 47:45
     - dead domains
   * -
     - 44:42
     - overflow bits
   * -
     - 29:20, 19:10, 9:0
     - entries of domain 2, 1, 0 in this dump
   * - header 1
     - 63:56
     - 0xD1
   * -
     - 47:0
     - common stop point
   * - entry, first beat
     - 63:60
     - 0xE
   * -
     - 57:56
     - domain
   * -
     - 55:48
     - sideband bits
   * -
     - 47:0
     - time
   * - entry, second beat
     - 63:0
     - data
   * - trailer
     - 63:56
     - 0xDF
   * -
     - 55:48
     - dump number
   * -
     - 10:0
     - number of entries

Bits not listed are 0.
With ``host_out_ready`` held at 1, a dump sends one beat in every core_clk cycle from its first header beat to its trailer, so a full dump of 1,536 entries takes 3,075 cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - host data stream
     - a dump and a read response never interleave; whichever is ready first goes first, and at the same cycle the read response goes first
   * - a ring's SRAM port
     - from the start of the dump to its trailer the dump reads the ring and draining waits in the FIFO; otherwise the FIFO drains into the ring
   * - a domain's stop request
     - a trigger sets stop at once, cancelling a restart still in progress; a STOP or RESTART waits for the previous change to settle
   * - trigger pin and TRIGGER command in the same cycle
     - one snapshot
   * - STOP, RESTART and a trigger in the same cycle
     - the trigger wins and the command waits for the snapshot to end
