Release 1.4 ECO runs (e14)
==========================

These runs start from the routed database of ``r13-release`` and change it by the functional ECO of ``make functional-eco``: the read path of ID[15:8] from the patched RTL, 14 spare clusters, and the routes of the nets whose pins changed.
Every run keeps the netlist of the patched RTL (19,219 cells from synthesis), the pins, the outline, the placement of every cell of ``r13-release`` and its clock tree.
Clock figures come from the own clock report at ss with the 5% late derate, on extracted wires, against the same report on ``r13-release``.
The trials ran from uncommitted copies of the ECO scripts on the way to commit ac6eea5, and only the last run, ``e14-release``, is a layout of a commit (the sources of 0b7bea7).
The stage repeated to the byte when it was run twice at 8 threads (the DEF of the ECO and the final DEF had the same SHA-256).

The stage
---------

The cone is the fan-in of ``u_cmd.resp_data_q[15:8]`` in the netlist of the patched RTL, cut at registers, macros and ports: 90 cells, of which 14 equal a cell of the layout in kind and inputs (the address decode) and are taken from it, and 76 are built anew, the eight revision ties among them.
The 64 gates that drove the old inputs of those registers drive nothing afterwards and are removed: 15 a22oi, 24 buffers of the old path's repair, and 25 other gates of the old read path.
Each new cell is seated on fill sites by the stage itself, with every start cell locked, and the placer's legalizer only checks the seats.
The repair then sizes the new cells and buffers the changed nets on estimates from the seats, with every start cell and every unchanged net held, and the cells that it adds are seated in a second round.
The changed nets are routed in a scratch session from the DEF, where every other net is special wiring, and their routes are spliced back into the DEF of the edit.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Run
     - Change
     - Result
   * - ``e14-place``
     - new cells at the mean of their pins, legalized by the placer with every start cell locked
     - 37 cells moved over 12 rows; the domain fences kept the north clusters out of their regions (a spare flop 1,270 um from its aim); the placer traded places between new cells of one size even where its check passed
   * - ``e14-held``
     - own seats clear of every other net's met1, every other net held
     - 143, then 19 to 20 pins of new cells without an access point (DRT-0073), all in flipped rows; with rows of one orientation only, the routes closed, but the ties stood 107 to 138 um from the read multiplexer and the repair did not converge in four rounds, because every seat was far from its aim
   * - ``e14-repair``
     - the spliced layout passed through the base flow's routed repair (``flow/eco.tcl``)
     - the repair moved 10 clock registers by up to 4.14 um and rerouted 12 clock nets, and the sign-off's frozen placement failed; the stage runs no routed repair since
   * - ``e14-release0``
     - seats only clear of clock wires; a held signal net whose met1 runs over a seat is routed again (155 to 157 nets), at a cost of 20 um of distance for each in the choice of the seat
     - routes closed with no violation; frozen, slack and electrical passed; core_clk 2.983 to 3.006 ns and skew 0.380 to 0.398 ns, scan_clk 3.254 to 3.265 ns, so three clocks missed the 5 ps target
   * - ``e14-release``
     - obstructions one pitch wide along every clock wire of met2 to met4 over 10 um in the scratch session; each spare flop seated only where a leaf of its region keeps room for it; each revision tie seated last, beside the gate that it drives
     - every clock within 1 ps of ``r13-release``; the whole sign-off run below

Coupling onto the trunk
-----------------------

On ``e14-release0`` the latest core_clk path (to ``u_ring0.queue_wide[2][14]``) was 23 ps later than on ``r13-release``.
Of that, 9 ps came at ``clkbuf_4_2_0__00587_`` and 7 ps at ``clkbuf_5_2_0__00587_``, two inverters of the upper tree, whose output net grew from 209 fF to 231 fF.
Its coupling capacitance doubled from 26.7 fF to 57.4 fF, and the five nets that added most of it were routed again by the ECO, next to the trunk.
The clock wires themselves were unchanged, held as special wiring.
With the obstructions the changed nets keep one track off every long clock wire, and the same path reads 2.984 ns.

.. list-table:: Clocks at ss, own clock report (ns)
   :header-rows: 1

   * - Clock
     - r13-release insertion
     - e14-release insertion
     - r13-release skew
     - e14-release skew
   * - core_clk
     - 2.983
     - 2.984
     - 0.380
     - 0.381
   * - scan_clk
     - 3.254
     - 3.254
     - 0.579
     - 0.578
   * - dclk0
     - 2.448
     - 2.447
     - 0.221
     - 0.220
   * - dclk1
     - 2.380
     - 2.379
     - 0.061
     - 0.061
   * - dclk2
     - 2.313
     - 2.313
     - 0.050
     - 0.050
   * - forwarded gclk0 to gclk2, scan_clk copies
     - 1.247 to 2.053
     - the same to the picosecond
     - -
     - -

The comparison is ``make eco-clock-compare`` (``scripts/clock_compare.py``), which also requires the same number of sinks on every clock.

The routed repair
-----------------

The plan runs antenna repair and the routed repair after the routes.
The router cures antennas on the nets that it routes (55 antenna violations on ``e14-release0`` cured with jumpers, none left on ``e14-release``, which the import's ``check_antennas`` confirms).
The routed repair of the base flow could not be kept, as ``e14-repair`` shows, so the repair of the new nets runs before routing, on estimates from the seats, and the sign-off judges slew, load, setup and hold on the routed wires.
No routed repair ran on the routed wires of ``e14-release``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13-release
     - e14-release
   * - cells added, removed, resized, moved (sign-off frozen; the 14 spare diodes are not counted as added)
     - -
     - 297, 64, 0, 0
   * - nets routed again (sign-off frozen)
     - -
     - 482
   * - setup WNS at ss, hold worst
     - +0.997, +0.114 ns
     - +0.998, +0.114 ns
   * - clock pin slew at tt
     - 139.8 ps
     - 139.8 ps
   * - cell area
     - 448,302 um2
     - 449,799 um2
   * - standard-cell power on the workload
     - 37.35 mW
     - 37.42 mW
   * - static IR drop, worst rail
     - 0.187%
     - 0.187%

The whole sign-off run of ``e14-release`` with ``--record`` gave SIGNOFF PASS with 30 checks passed (``signoff/reports/e14-release.txt``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 214 s
           note: placement: frozen.except allows 64 changes
           note: clock_tree: frozen.except allows 14 changes
   PASS  drc          3 of 3 items passed, 1477 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kowloon_skb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

What was not checked: the stage's timing and slew on routed wires, which only the sign-off reads; the spare cells' own function, since every input is tied; a scan shift through a chain that holds a spare flop, since no fix uses one yet.
