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
