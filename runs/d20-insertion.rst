d20-insertion: a shorter core clock tree and fewer shift hold cells
=====================================================================

``d20-insertion`` is a layout of the present scripts from the floorplan to the GDS, made in the worktree of this change on the frozen RTL whose synthesis has 24,180 cells.
Every figure below comes from that run, and from a run of the scripts of ``d20-leaves`` in the same worktree, which gave the figures of ``d20-leaves`` again.
The same scripts on the fixed RTL reached 4.21 ns on core_clk, and the layout of the fixed RTL is ``d11-ports``, with a record of its own.

Cause and fix
-------------

The clock report now splits the latest path behind each clock mux into four parts, at ss with the 5% derate: pin to mux, mux to root (the root gate of a design clock, else the mux), root to the first net with more than one load, and the branches from there to the leaf.
A fifth figure gives the part below the last kept cell, such as an entry gate copy.
In ``d20-leaves`` the core tree took 2.99 ns of the 3.37 ns, in 16 cells after the mux:

.. code-block:: text

   split clock      mux                         pin_mux mux_root  root_br  br_leaf kept_leaf    total trunk tree
   split core_clk   u_core_clk_mux.u_cell         0.023    0.353    0.544    2.448     1.220    3.369     4   12
   split scan_clk   u_stop2.u_clk_mux.u_cell      0.799    0.801    0.000    1.608     0.874    3.208     0    8

The path dump of the report showed three causes on the core tree.

- Above the region buffers, the tree builder took 1.77 ns in 11 cells, placed at most 500 um apart, on a path that ran from the pin to the die centre and back out to the region. Its last cell stood beside each region buffer, so every register passed two cells in a row there, on the latest path a clkbuf_16 of 0.29 ns and the region buffer of 0.25 ns.
- The latest register sat on a leaf whose driver, an inv_2, also drove the copy of that leaf that clocks the SRAM of ring 0, slice 2. The copy added 344 um of wire to the net, and the inv_2 took 0.37 ns at a slew of 0.34 ns. One other region had the same pattern.
- In shift mode the dclk paths started with a clkbuf_4 of 0.31 ns at the pin, ahead of trunks of 0.37 ns.

The flow now makes four changes.

- ``flow/cts_post.tcl`` sets the driver that an SRAM leaf shares to size 8 of its kind where it is smaller.
- ``flow/cts_post.tcl`` takes the twelve region buffers out once the tree is built. They still give the tree builder its twelve subtrees, and their loads then move to the upper tree's leaf.
- ``flow/config.mk`` lets the tree builder hop up to 1000 um, which took the upper core tree from 11 to 6 cells.
- ``flow/cts_pre.tcl`` drives the scan_clk trunks from a clkbuf_16 at the pin, with a buf_16 for each dclk mux.

The latest path of every clock is now 3.08 ns or less at ss, with the core tree at 2.90 ns.

Insertion split
---------------

Latest path behind each clock mux at ss, with the 5% derate and extracted parasitics, in ns.
The part below the last kept cell is in parentheses, and the core tree has none left in ``d20-insertion``.

.. list-table::
   :header-rows: 1

   * - Clock, mux
     - Run
     - Pin to mux
     - Mux to root
     - Root to first branch
     - Branches to leaf
     - Total
     - Cells to branch, after it
   * - core_clk
     - ``d20-leaves``
     - 0.023
     - 0.353
     - 0.544
     - 2.448 (1.220)
     - 3.369
     - 4, 12
   * - core_clk
     - ``d20-insertion``
     - 0.023
     - 0.354
     - 0.616
     - 1.905
     - 2.898
     - 3, 7
   * - dclk0
     - ``d20-leaves``
     - 0.128
     - 0.738
     - 0
     - 1.589 (0.883)
     - 2.454
     - 0, 8
   * - dclk0
     - ``d20-insertion``
     - 0.123
     - 0.736
     - 0
     - 1.570 (0.855)
     - 2.429
     - 0, 8
   * - dclk1
     - ``d20-leaves``
     - 0.215
     - 0.803
     - 0
     - 1.579 (0.834)
     - 2.597
     - 0, 8
   * - dclk1
     - ``d20-insertion``
     - 0.222
     - 0.809
     - 0
     - 1.555 (0.847)
     - 2.586
     - 0, 8
   * - dclk2
     - ``d20-leaves``
     - 0.260
     - 0.832
     - 0
     - 1.608 (0.874)
     - 2.700
     - 0, 8
   * - dclk2
     - ``d20-insertion``
     - 0.258
     - 0.830
     - 0
     - 1.584 (0.863)
     - 2.673
     - 0, 8
   * - scan_clk, core mux
     - ``d20-leaves``
     - 0.050
     - 0.362
     - 0.544
     - 2.448 (1.220)
     - 3.404
     - 4, 12
   * - scan_clk, core mux
     - ``d20-insertion``
     - 0.068
     - 0.372
     - 0.616
     - 1.905
     - 2.961
     - 3, 7
   * - scan_clk, dclk0 mux
     - ``d20-leaves``
     - 0.802
     - 0.782
     - 0
     - 1.589 (0.883)
     - 3.173
     - 0, 8
   * - scan_clk, dclk0 mux
     - ``d20-insertion``
     - 0.721
     - 0.780
     - 0
     - 1.570 (0.855)
     - 3.071
     - 0, 8
   * - scan_clk, dclk1 mux
     - ``d20-leaves``
     - 0.784
     - 0.789
     - 0
     - 1.579 (0.834)
     - 3.151
     - 0, 8
   * - scan_clk, dclk1 mux
     - ``d20-insertion``
     - 0.647
     - 0.756
     - 0
     - 1.555 (0.847)
     - 2.958
     - 0, 8
   * - scan_clk, dclk2 mux
     - ``d20-leaves``
     - 0.799
     - 0.801
     - 0
     - 1.608 (0.874)
     - 3.208
     - 0, 8
   * - scan_clk, dclk2 mux
     - ``d20-insertion``
     - 0.703
     - 0.789
     - 0
     - 1.584 (0.863)
     - 3.076
     - 0, 8

The upper core tree of ``d20-insertion`` still holds a buf_4 of 0.45 ns and an inv_6 of 0.25 ns on the latest path, which the tree builder chose.

Clocks
------

Insertion and skew from the clock report, in ns, with ``d20-leaves`` first and ``d20-insertion`` second in each cell:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss insertion
     - ss skew
     - tt insertion
     - tt skew
     - ff insertion
     - ff skew
   * - core_clk
     - 3.369, 2.898
     - 0.416, 0.271
     - 1.924, 1.656
     - 0.224, 0.171
     - 1.353, 1.168
     - 0.162, 0.138
   * - dclk0
     - 2.454, 2.429
     - 0.251, 0.269
     - 1.324, 1.312
     - 0.123, 0.138
     - 0.897, 0.889
     - 0.095, 0.105
   * - dclk1
     - 2.597, 2.586
     - 0.171, 0.145
     - 1.417, 1.413
     - 0.093, 0.089
     - 0.960, 0.954
     - 0.077, 0.065
   * - dclk2
     - 2.700, 2.673
     - 0.238, 0.219
     - 1.480, 1.461
     - 0.153, 0.140
     - 1.005, 0.992
     - 0.113, 0.103
   * - scan_clk
     - 3.404, 3.076
     - 0.482, 0.387
     - 1.944, 1.712
     - 0.319, 0.191
     - 1.366, 1.191
     - 0.272, 0.144

The sign-off clocks check passed on ``d20-insertion`` with a largest clock pin slew of 135.6 ps at tt.
The same check passed on ``d20-leaves``, whose record holds no slew figure.

In shift mode at ff the core registers now see scan_clk 0.02 ns after the gated dclk registers on average (1.134 against 1.115 ns), where ``d20-leaves`` had 0.12 ns (1.267 against 1.151 ns).

Timing
------

Worst slack by clock from ``make timing-report`` on the final database, in ns, ``d20-leaves`` first:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Setup WNS at ss
     - Hold WNS at ss
     - Hold WNS at ff
   * - func
     - core_clk
     - +1.762, +1.556
     - +0.524, +0.543
     - +0.146, +0.150
   * - func
     - dclk0
     - +4.734, +4.676
     - +0.458, +0.409
     - +0.122, +0.103
   * - func
     - dclk1
     - +4.319, +5.042
     - +0.325, +0.283
     - +0.076, +0.054
   * - func
     - dclk2
     - +5.151, +4.701
     - +0.493, +0.496
     - +0.147, +0.146
   * - func
     - asynchronous
     - +2.574, +2.038
     - +0.484, +0.561
     - +0.170, +0.168
   * - shift
     - scan_clk
     - +9.811, +8.434
     - +0.256, +0.143
     - +0.082, +0.077

Setup and hold are met in both modes at every corner, and TNS is 0 throughout.
The sign-off slack check passed on ``d20-insertion`` with +1.562 ns of setup slack and +0.035 ns of hold slack, against +1.692 and +0.050 ns in the whole sign-off run of ``d20-leaves``.

Buffers
-------

``scripts/buffer_count.sh`` classes every buffer, inverter, delay and tie cell of the final database by its name and by the first stage database that holds that name, and fails on a cell it cannot class.
Clock cells take the clock port at the root of their tree.
``flow/shift_repair.tcl`` now names its new cells with the prefix ``shift_``.
For ``d20-leaves``, whose cells have no such names, the count takes the global route before the shift repair from a rerun of that stage.

.. list-table::
   :header-rows: 1

   * - Class
     - ``d20-leaves``
     - ``d20-insertion``
   * - timing-driven placement (buffering of global placement)
     - 10,180
     - 10,183
   * - setup repair after the clock tree
     - 1,677
     - 1,707
   * - setup repair at the floorplan
     - 125
     - 128
   * - slew, load and wire repair
     - 723
     - 723
   * - synthesis netlist
     - 809
     - 872
   * - port buffers
     - 589
     - 590
   * - clock tree, core_clk
     - 483
     - 430
   * - clock trees, dclk0, dclk1, dclk2
     - 362, 391, 377
     - 362, 391, 377
   * - scan_clk trunk
     - 4
     - 4
   * - hold repair, func
     - 344
     - 319
   * - hold repair, shift
     - 384
     - 155
   * - scan enable repair, shift
     - 184
     - 187
   * - antenna repair
     - 117
     - 129
   * - buffers, inverters and delay cells
     - 16,749
     - 16,557
   * - tie cells
     - 168
     - 167
   * - placed cells without taps and fill
     - 40,553
     - 40,333

The count gives 16,749 for ``d20-leaves``, where its record gives 16,652. The earlier figure was not made by this script, and the difference was not traced.

The worst shift hold paths were read before the shift repair, at ff with global route estimates.
Of the endpoints below the 0.15 ns margin, almost none are chain paths, so neither a chain order by clock leaf nor a lockup would remove the cells.

.. list-table::
   :header-rows: 1

   * - Endpoints below 0.15 ns in shift mode at ff
     - ``d20-leaves``
     - ``d20-insertion``
   * - input ports to register D pins
     - 72
     - 124
   * - dclk registers to core synchronizers and counters (D)
     - 92
     - 33
   * - scan_in to scan data pins
     - 3
     - 1
   * - chain neighbours in one domain
     - 1
     - 2

The crossings into the core fell because the core tree now arrives with the dclk trees in shift mode.
They are hold checks that the shift constraints ask for, and so have a timing need.
The port paths to dclk0 registers rose from 1 to 53, because the mean arrival of scan_clk, from which the port budgets count, came 0.09 ns earlier at ff (1.210 to 1.125 ns).

The timing-driven placement keeps the buffering that it does at an overflow of 0.3, about 28% of the cell area in both runs.
Run ``d20-keep0`` took it off (GPL_KEEP_OVERFLOW = 0), so that the repairs after placement and after the tree buffer the spread placement.
It had 1,744 fewer buffers (14,813) and 38,579 placed cells, but its core setup WNS at ss fell to +0.718 ns, scan_clk reached 3.361 ns at ss (0.932 ns from pin to the dclk0 mux) and dclk1 had 0.364 ns of skew, so it was dropped.

Trials
------

Each trial below ran the clock tree stage alone on the placement of ``d20-leaves``.
The figures are the latest arrivals at ss with placement estimates, which read 0.1 to 0.15 ns over the routed ones.

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk
     - scan_clk
     - Kept
   * - scripts of ``d20-leaves``
     - 3.520
     - 3.552
     - 
   * - hops of 1000 um (1,500 gave the same)
     - 3.389
     - 3.422
     - yes
   * - skew limit of 0.45 ns
     - 3.541
     - 3.573
     - no
   * - no inverters in the trees
     - 5.083
     - 5.116
     - no
   * - tree cells of size 8 and up only
     - 3.942
     - 3.974
     - no
   * - mux2_8 for the four clock muxes
     - 3.581
     - 3.616
     - no
   * - upper core tree replaced by a clkbuf_16 at the centre and one for each column
     - 4.767
     - 4.799
     - no
   * - shared SRAM leaf drivers at size 8
     - 3.267
     - 3.313
     - yes
   * - region buffers taken out after the tree
     - 3.310
     - 3.342
     - yes
   * - both of these
     - 3.056
     - 3.311
     - yes
   * - both, hops of 1000 um, scan_clk root clkbuf_16 and buf_16 trunks
     - 2.932
     - 3.204
     - yes
   * - both, with the trunks on the port and no root buffer
     - 3.056
     - 3.192
     - no

The star of strong buffers lost to the tree builder because its centre and column buffers each drove millimetres of wire and took 1.15 and 0.95 ns at ss.
With the trunks on the port, the port net slowed the core path in shift mode by 0.1 ns, which is why the root buffer stays.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Area of cells, taps and macros
     - 3,221,828 um2, 49% of the core
   * - Global route
     - 931 tracks over the adjusted capacity, met1 707, met2 43, met3 180, met4 1
   * - Router
     - 0 violations, 0 antenna violations after repair
   * - Clock tree cells
     - core_clk 421 from the tree builder and 9 SRAM leaves, dclk0 361, dclk1 390, dclk2 376, each dclk with its port buffer
   * - Run times, 8 threads
     - 2 min 28 s for ``make gds`` from the floorplan, of which 19 s for the clock trees, 13 s for global routing and 15 s for detailed routing, then 37 s for the clock report and 33 s for the timing report

Checks and what was not checked
-------------------------------

- The clock report passes in both modes at every corner. With core_clk created on the mux output in a copy of the constraints it fails, because the split finds no input of the mux that carries the clock (``CLOCK REPORT FAIL (3 of 6 runs)``).
- The buffer count fails on a copy of the final database in which one repair buffer was renamed (``cannot classify spare_buffer1``).
- ``signoff run --only slack,electrical,clocks,equiv`` passed all four checks in 7 minutes with four jobs. The other sign-off checks, the hand-off views and the own checks other than the clock report were not run.
- The section on clock structure in Kowloon-SKB floorplan and clocks still describes the region buffers as kept and quotes the figures of ``d20-leaves``, and the list of runs has no row for this one.
