Release 2.2 layout runs
=======================

Release 2.2 moves ring 1's row C macro south on both layout revisions, ``r15`` (83.3 MHz, revision 0x15) and ``f21`` (100 MHz, revision 0x21), to give the lowest rows of the bus channel at column 1 the tracks that they lack.
The move comes from the derivation of the floorplan document (*Kowloon-SKB floorplan and clocks*, *A taller bus channel at column 1*): four gcell rows (27.6 um) on ``r15``, with row C facing north and the corner zones, and five (34.5 um) on ``f21``, with row C facing south and no zones.
``r15`` also gives area back after the tree on paths with more than 1.0 ns of setup slack (``CTS_RECOVER_PERCENT``), because ``r15-zones`` projected to about 454,200 um2 routed.
Each grade may take a second placement only for a cause that the derivation missed, written here before it runs.

Expected before the runs
------------------------

The rows that held the overflow, at the worst edge line of the placement that each move was derived from (met1 and met3 tracks at the reserves, from ``make congestion-report``):

.. list-table:: ``r15-zones`` at x = 1,462.8 um
   :header-rows: 1

   * - Row (y, um)
     - Tracks over in the row
     - Demand / capacity at the line
   * - 84 (579.6)
     - 2
     - 18 / 17
   * - 85 (586.5)
     - 3
     - 17 / 16
   * - 86 (593.4)
     - 2
     - 17 / 18
   * - 88 (607.2)
     - 1
     - 16 / 17
   * - 89 (614.1)
     - 3
     - 17 / 16
   * - 90 (621.0)
     - 1
     - 16 / 15
   * - 92 (634.8)
     - 1
     - 17 / 16
   * - 94 (648.6)
     - 1
     - 16 / 16
   * - 100 (690.0)
     - 2
     - 18 / 17

.. list-table:: ``f21-base`` at x = 1,449.0 um
   :header-rows: 1

   * - Row (y, um)
     - Tracks over in the row
     - Demand / capacity at the line
   * - 84 (579.6)
     - 17
     - 14 / 13
   * - 85 (586.5)
     - 3
     - 16 / 15
   * - 86 (593.4)
     - 2
     - 20 / 18
   * - 88 (607.2)
     - 2
     - 16 / 17
   * - 89 (614.1)
     - 1
     - 15 / 16
   * - 90 (621.0)
     - 2
     - 18 / 18
   * - 91 (627.9)
     - 3
     - 15 / 15
   * - 92 (634.8)
     - 2
     - 18 / 17
   * - 93 (641.7)
     - 1
     - 17 / 17
   * - 94 to 97, 100, 103
     - 1 each
     - 15 to 18 / 16 to 18

The same demand is expected to sit k rows higher above the moved macro, and the k rows that the channel gains to add about 16.5 tracks each at the line: 66 tracks on ``r15`` and 82 on ``f21``.
The rows that held the overflow are then expected at +46 spare on ``r15`` (-4 less the 16 over, plus 66) and +40 on ``f21`` (-3 less the 39 over, plus 82), with no edge over at the corner and column 1.
Two effects are not counted and can take part of that margin: the cells that the placer puts in the rows gained (40% density), whose met1 pins take tracks, and the placer's own answer to the taller channel, which may pull more logic into it.
The south band under column 1 is expected to keep 284 tracks at the line against 132 of demand on ``r15`` and 270 against 226 on ``f21``.
The gates before routing are 0 tracks at the released reserves, every clock's tree estimate at 3.33 ns or less, and, on ``r15``, the area projection under 450,000 um2.

Results
-------

Each placement is the layout revision's variant as committed at 3848ce4 (``make GRADE=r15 placement-report`` with ``flow/config_r15.mk``, run ``r15-south``, and ``make GRADE=f21 placement-report`` with ``flow/config_f21.mk``, run ``f21-south``), and each report ran in full.
Neither reached 0 tracks, so neither was routed.

.. list-table:: Global route, before and after the move
   :header-rows: 1

   * - Run
     - Overflow (met1 / met2 / met3 / met4)
     - Corner and column 1 (bus channel)
     - Spare across x = 1,458.5 um (met1 and met3)
     - Insertion at ss, core_clk / scan_clk (estimate)
     - WNS after the tree (flow)
     - Cell area after the tree, projected routed
   * - ``r15-zones`` (before)
     - 24 (20 / 4 / 0 / 0)
     - 16
     - 54 of 931
     - 3.279 / 3.344 ns
     - +1.16 ns
     - 439,689 um2, 454,191 um2
   * - ``r15-south``
     - 26 (18 / 7 / 1 / 0)
     - 15
     - 100 of 999
     - 3.235 / 3.307 ns
     - +1.25 ns
     - 437,012 um2, 451,514 um2
   * - ``f21-base`` (before)
     - 59 (30 / 28 / 1 / 0)
     - 37
     - 83 of 932
     - 3.260 / 3.330 ns
     - +0.55 ns
     - 440,385 um2
   * - ``f21-south``
     - 41 (24 / 17 / 0 / 0)
     - 27
     - 107 of 1,022
     - 3.432 / 3.501 ns
     - +0.84 ns
     - 443,624 um2

The channel gained what the derivation counted: 68 tracks at x = 1,458.5 um on ``r15`` (66 expected) and 90 on ``f21`` (82 expected), and the line's spare rose from 54 to 100 and from 83 to 107.
The rows that held the overflow did not gain them.
Measured at the same worst line, the rows at the same height above the moved macro stand at -2 spare on ``r15-south`` (expected +46, -4 before) and +1 on ``f21-south`` (expected +40, -3 before):

.. list-table:: Rows above ring 1's row C at the worst line, measured
   :header-rows: 1

   * - Run
     - Rows (y, um)
     - Demand / capacity, row by row
     - Tracks over at x = 1,393 to 1,636 um
   * - ``r15-south`` at x = 1,462.8 um
     - 80 to 96 (552.0 to 669.3)
     - 16/16, 17/17, 18/17, 16/15, 15/15, 18/18, 17/17, 16/16, 15/15
     - 16
   * - ``f21-south`` at x = 1,449.0 um
     - 79 to 98 (545.1 to 683.1)
     - 14/14, 18/17, 15/17, 16/17, 18/17, 15/14, 18/18, 15/15, 17/17, 15/15, 16/17, 15/15, 17/17, 16/16, 14/14
     - 18

Cause. The overflow is bound to the top-west corner of ring 1's row C macro and moved down with it, four and five rows.
On ``r15-south`` the 26 tracks lie from the macro's new top (y = 552.8 um) to 110 um above it, at x = 1,414 to 1,497 um, and 32 to 52% of the crossings are SRAM pin nets behind repair chains: the 72 data pins of the north-facing macro run west along its top edge to ring 1's logic in the strip, and meet there the strip's own wires turning into the channel.
On ``f21-south`` 22 of the 41 tracks lie in the corner between the columns at y = 545 to 593 um, and 7 on met2 at the port-0 side edge, where the side pins' wires leave west from the top of the macro's west edge; the framer's, ring 1's and the SRAM pins' chains cross them.
The derivation took the rows' demand as fixed in height, so that the rows gained under it would take it; in fact the demand keeps its place relative to the macro, and what the channel gains is spare higher up the line, away from the corner.
No move of row C gives the corner tracks, so a second placement with this structure was not run on either grade: the first placements show no cause that another height, the corner zones on ``f21`` or more area recovery on ``r15`` would answer, and the issue admits no other structure.

Other findings of the two placements, each a miss in its own right:

- ``f21-south``'s scan_clk estimate is 3.501 ns at ss (shift mode), over the 3.33 ns gate and the 3.5 ns limit, against 3.330 ns on ``f21-base``; its clock report fails on that run.
- ``f21-south`` fails one item of ``make check-floorplan``: the widest net of the scan enable tree drives 66 loads, against the limit of 64. ``r15-south`` passes all 232 items.
- ``r15-south``'s area recovery gave back 2,678 um2 (929 cells sized down, WNS after the tree from +1.69 to +1.25 ns at the 1.0 ns margin), short of the 4,200 um2 that the projection needed: 451,514 um2 against the goal of 450,000.

Checks of the tools that the structure touched: ``make check-floorplan`` fails 1 of 232 items (the place of ring 1's slice 2) on ``r15-zones``' placement read with ``r15``'s settings, and passes on ``r15-south``; the congestion report reproduces ``r15-zones``' 877 of 931 at x = 1,458.5 um and stops on a dump with a column of two macros.
``make placement-report`` fails a placement unless its route has no track over, its latest tree estimate is at 3.33 ns or less and, on ``r15``, its projection is under the goal: it failed ``r15-zones`` on the projection and the tree, ``f21-base`` on the overflow, ``r15-south`` on the overflow and the projection, and ``f21-south`` on the overflow and the tree. No placement has reached 0 tracks, so its pass on the overflow has not been seen.
Rebuilt from their settings files, ``r15-zones`` and ``f21-base`` gave the recorded 24 and 59 tracks, cell areas and clock estimates.
The maps are ``images/r15-south_congestion.png`` and ``images/f21-south_congestion.png``.
Nothing of these runs was routed, extracted or signed off; the clock figures are placement estimates.
