Release 2.3 layout runs
=======================

Release 2.3 mends four faults of the released RTL (a domain held in reset took a stop point, the core reset cleared the pass-through valid, times were compared as plain numbers across the 48-bit wrap, and a preset moved the Gray copy of the count by many bits while the taps could sample it).
The RTL change reaches every unit but the framer and the FIFOs, so both grades were laid out again as new layout revisions, ``r16`` (83.3 MHz, revision 0x16) and ``f22`` (100 MHz, revision 0x22), rather than changed by a functional ECO on ``e14-release`` and ``f20-release``.
After synthesis the mends add 9 registers (three run flags, three marks of a missing stop point and three turn flags of the minimum) and 12 more in the rings' prefetch queues, and 1,659 um2 at FIFO_DEPTH = 11 (19,438 cells against 19,228), more than the 201 um2 that ``e14-release`` left under the 450,000 um2 goal, which no ECO could have met with the spare cells alone.
The turn of a time is taken from its top byte against the count's, which costs 12 eight-bit compares where full compares against the count cost 6,491 um2.

Structures
----------

``r16`` takes the structure of the release 2.1 trial ``r15-zones`` (row C of ring 1 facing north, corner zones of 3, 3 and 5 gcells) with the area recovery after the tree, and ``f22`` takes ``f20-release``'s settings unchanged.
Both keep the revision ties, the spare clusters after the tree and the pins of ``e14-release``, as ``f20-release`` did.
``r15-zones`` had the fewest tracks over of every structure tried on the 83.3 MHz grade and a tree estimate inside the 3.33 ns gate, and ``f20-release``'s structure is the only one of the 100 MHz grade that has been routed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 12 30

   * - Run
     - Change
     - Overflow at the first global route
     - Cell area, routed
     - Result
   * - ``r16-first``
     - the mends in ``r15-zones``' structure
     - 68
     - 449,197 um2
     - routed with no violation; sign-off: 12 pins over the slew limit, ``pass_repeat_239_12/A`` 1.293 ns at ss (limit 0.75 ns)
   * - ``r16-pieces``
     - pass-through repeaters in the row piece nearest their points (``PASS_NEAREST_PIECE``)
     - not read
     - 449,069 um2
     - slew met; clock pin slew at tt 154.47 ps at ``u_fifo2.wptr_q[5]`` (limit 150 ps), 34 pins over
   * - ``r16-release``
     - leaves of more than 28 registers split in two (``CTS_LEAF_MAX_SINKS``)
     - 77
     - 448,799 um2
     - SIGNOFF figures below
   * - ``f22-release``
     - the mends in ``f20-release``'s structure
     - 56
     - 458,803 um2
     - SIGNOFF figures below

Before the mends were written, ``r16`` with the release 1.4 RTL reached 67 tracks and 438,078 um2 after the tree, and its placement report projected 452,580 um2 routed; ``r16-first`` projected 451,781 um2 and routed at 449,197 um2, so the growth of 14,502 um2 from the tree to routing that the projection takes from ``r13-release`` was 11,918 um2 here.
The placement report failed on the overflow and the projection, and the layout was routed anyway, because the overflow check has been open since release 1.3 (``r13-release`` and ``f20-release`` routed clean at 42 and 53 tracks) and the projection rests on another layout's growth.

Pass-through repeaters
~~~~~~~~~~~~~~~~~~~~~~

Row C of ring 1 facing north splits some rows of the bus channel at the pass-through heights into two pieces.
The repeater placer searched the pieces in the database's order, so a point east of the split went to the west piece's end: on ``r16-first`` repeaters 9 to 11 of bits 239 and 242 stood at x = 1,405 to 1,417 um, and repeater 11 drove 1,628 um of bus to repeater 12 at x = 2,968 um.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 12 pins over; worst pass_repeat_239_12/A 1.293 ns (at most 0.75), pass_repeat_242_12/A 1.271 ns (at most 0.75)

With ``PASS_NEAREST_PIECE = 1`` each repeater takes the piece that holds its point, and those of bit 239 stand at x = 2,164, 2,432, 2,700 and 2,968 um, 266 to 273 um apart, as in ``e14-release``.
The setting is off in every other layout, whose rows the database's order served: ``r13-release``, ``e14-release``, ``f20-release`` and ``f22`` rebuilt to the same DEF and netlist with the new script.

Crowded leaf
~~~~~~~~~~~~

On ``r16-pieces`` the tree builder filled one leaf of gclk2 with the 34 write-side control registers of domain 2's FIFO (its write pointer, read-pointer synchronizer and overflow flag), 363 um of wire under a clkbuf_16, while every other leaf of the design clocks held 25 registers or fewer.

.. code-block:: text

   FAIL  clocks       17 of 19 items passed
         fail slew/func/tt_025C_1v80: 154.47 ps (at most 150), u_fifo2.wptr_q[5]$_DFFE_PP0P_/CLK; 34 of 9518 pins over

The builder fills a cluster up to 64 sinks within its 200 um diameter. With ``CTS_LEAF_MAX_SINKS = 28`` a leaf that drives only registers, and more than 28 of them, gives its eastern half to a copy of itself fed from the same net; on ``r16-release`` that split this leaf alone (17 and 17).
A first try at 16 split 15 leaves, most behind the core's clock gates, and the spare cluster of domain 2's north band then found no leaf with room for its flop, so that try stopped at the tree.

Sign-off
--------

Both layouts were signed off with ``--record`` on the sources of commit 73ec2ff (``signoff/reports/r16-release.txt``, ``signoff/reports/f22-release.txt``), and the own clock reports read the same databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r16-release``
     - ``f22-release``
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup WNS at ss / hold, worst
     - +1.241 / +0.124 ns
     - +0.322 / +0.123 ns
   * - cell area
     - 448,799 um2
     - 458,803 um2
   * - standard-cell power on the workload
     - 36.53 mW
     - 45.46 mW
   * - insertion at ss, core_clk / scan_clk
     - 3.056 / 3.297 ns
     - 3.003 / 3.265 ns
   * - clock pin slew at tt
     - 127.9 ps
     - 132.5 ps
   * - static IR drop
     - 0.202%
     - 0.232%
   * - timestamp window at ss, S to W (``make timestamp-window``)
     - 1.353 to 5.336 ns
     - 1.360 to 4.486 ns

An earlier whole run of ``f22-release`` on the sources of 3b4d8e4 failed its bench, coverage, mutant and gate-level checks on the run ``time,then=preset_back,test_mode``: after a preset back to 4,096 the model ordered the beats from before it by their full distance back from the count, and the RTL by the top byte, both past the horizon of the time order. The model now follows the specification's rule, and every layout check of that run passed.

The clean-checkout ``make signoff`` of the release found one more miss, in the project's own floorplan and scan check on ``r16-release``'s placement (231 of 232 items passed):

.. code-block:: text

   FAIL scan enable tree: widest net of the tree drives 101 loads, limit 64

The routed layout's widest scan enable net drives 35 loads, after the repairs of the later stages, and sign-off's fanout check passes. The check judges the placement, where the earlier ``r16`` with the release 1.4 netlist passed all 232, so the mended netlist's placement left one wide net. No new placement was run for it, and ``signoff/pending`` lists it.

Not run on these layouts: detailed routing of any other structure, and a functional ECO on ``e14-release`` or ``f20-release``.
