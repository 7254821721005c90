Integration notes
=================

Kowloon-SKB is delivered as one hard block, ``kowloon_skb``, with its nine SRAMs inside.
It takes the chip's core clock, three recovered link clocks and their resets, taps the three links, forwards a gated copy of each link clock, and passes the neighbour's result bus from its west edge to its east edge.
This page tells you what the chip top must provide around it and which views you get.
The ports and the host protocol are in *Kowloon-SKB interface*. The reasons behind the numbers are in *Kowloon-SKB specification*, and the outline, pins and clock trees in *Kowloon-SKB floorplan and clocks*.

The handed-off layouts are those of release 2.3: run ``r16-release`` for the 83.3 MHz grade and run ``f22-release`` for the 100 MHz grade (see *Release 2.0: the 100 MHz grade*).
Both are new placements and clock trees with the die, pins and pin order of ``e14-release``, the layout of release 1.4.
A top built for release 1.4 or 2.0 therefore keeps its pins and wiring, but it must be timed and balanced again with the new views, because every clock arrival has moved.
Every figure of a layout on this page names its run.
Where a figure still names ``e14-release``, ``f20-release`` or ``r13-release``, it is either a figure of the die and pins, which release 2.3 keeps, or one that has not been taken again on the release 2.3 layouts, and the section says which.
The runs are described in ``runs/``.
The comparison with the pass-through pins of releases 1.0 and 1.1 names its own runs.
When a later run replaces a layout, take the new figures from the commands that the last section lists.

Views
-----

``make handoff`` writes the views below into ``build/handoff/``, from the base layout of ``RESULTS``. The views of release 2.3 come from its two layouts: ``make r16-handoff`` and ``make f22-handoff`` write them into ``build/handoff_r16/`` and ``build/handoff_f22/``.
They are built from the committed sources, so the commit named in the README identifies them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``kowloon_skb.gds``
     - final layout with the SRAM layouts merged
   * - Abstract
     - ``kowloon_skb.lef``
     - outline, pins and obstructions for the top's placement and routing
   * - Timing
     - ``kowloon_skb_<corner>.lib``, ``kowloon_skb_<corner>_shift.lib``
     - one model per corner and mode, each written in a session with only that corner and mode loaded
   * - Netlist
     - ``kowloon_skb.v``
     - routed netlist with scan, for gate-level simulation and equivalence
   * - Parasitics
     - ``kowloon_skb_<corner>.spef``
     - for flat timing of the top
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - the block's own modes in plain SDC, with the port budgets resolved on the routed layout

Timing models
~~~~~~~~~~~~~

Each corner has a model of the functional mode and a model of the shift mode.
Both hold the same cell, ``kowloon_skb``, in libraries of their own names, so read the model of the mode that you time.
The functional models keep the file and library names of the earlier releases.

.. list-table::
   :header-rows: 1

   * - Model
     - Library
     - Mode and SDC
     - Static pins
     - Other pins without an arc
   * - ``kowloon_skb_<corner>.lib``
     - ``kowloon_skb_<corner>``
     - functional, ``func.sdc``
     - ``scan_en``, ``test_mode``, both held at 0
     - ``scan_clk``
   * - ``kowloon_skb_<corner>_shift.lib``
     - ``kowloon_skb_<corner>_shift``
     - shift, ``shift.sdc``
     - ``scan_en``, ``test_mode``, both held at 1
     - ``core_clk``, ``dclk0`` to ``dclk2``

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so neither has a timing arc in either model.
Hold them at the mode's values in your own constraints, and time a change of ``scan_en`` as *Test mode and scan* describes.
The clock pins in the last column have no arc because the clock muxes deselect them in that mode.

Constraints
~~~~~~~~~~~

The project's own SDC files count their port budgets with procedures of the sign-off tools, which you do not have.
``scripts/handoff_sdc.tcl`` therefore runs each of them on the routed layout, with all three corners and their parasitics loaded, and writes the commands that they give in plain SDC.
Loops are written out, every object is named, and no line names a file.
Every exception (false paths, maximum delays, case analysis, derates) keeps the comment that gives its reason, right above it.

Each port budget counts from the clock arrival at one register clock pin of its clock (``-reference_pin``), the register nearest the mean arrival of that clock at every corner.
A comment above the first budget of each clock names the register and gives the mean arrival at each corner.
When you time the block by its Liberty model, that register is inside the model, so count the budget from the block's clock pin and add the clock arrival of the corner.

``make handoff`` times the routed layout with the project's SDC and with the written SDC, at the three corners in one session, and fails unless the two tables of worst and total slack agree to 0.1 ps.
Note that the reference registers are fixed in the written SDC.
The project's SDC, read in a session of one corner, picks the register nearest that corner's mean, so port paths can then read a few picoseconds apart.

Read-back check
~~~~~~~~~~~~~~~

``make check-views`` reads the views of ``build/handoff/`` again, in a fresh session for each corner, mode and kind below, and ends with a line of the form ``12 passed, 0 failed``.
Set ``CHECK_VIEWS_DIR`` to check another folder of views.

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Must show
   * - Netlist
     - cell and SRAM Liberty of the corner, ``kowloon_skb.v``, the corner's SPEF and the mode's SDC as written
     - parasitics on every net that has a load, and the worst setup and hold slack of ``make handoff`` for that corner and mode
   * - Macro
     - technology LEF, ``kowloon_skb.lef``, the mode's model of the corner in a top of its own, and the mode's SDC
     - a block whose pins are exactly the netlist's ports, timing arcs, no arc on a pin that the SDC holds by case analysis, and timed setup and hold paths

The check fails on a missing or empty view, on a view that does not read, on any warning or error while the views and the SDC are read, and on an SDC line that is not a plain constraint or names a file.
A session that times no setup or no hold path fails too, so a model of the wrong mode does not pass.
The macro session reads a copy of the SDC in which each budget counts from the block's clock pin, with the clock arrival at its reference register that the netlist session measured added.

Read back as a macro, the models of run ``e14-release`` give these worst slacks, in ns.
They are figures of ``e14-release``, not of ``r16-release`` or ``f22-release``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Functional setup
     - Functional hold
     - Shift setup
     - Shift hold
   * - ss_100C_1v60
     - +0.969
     - +0.553
     - +9.832
     - +0.544
   * - tt_025C_1v80
     - +3.658
     - +0.264
     - +15.818
     - +0.229
   * - ff_n40C_1v95
     - +4.138
     - +0.141
     - +18.295
     - +0.119


Routed ECO
~~~~~~~~~~

The last repair of the layout runs as a stage of its own, ``make eco``, between routing and the GDS.
It reads the router's database, repairs slew, load, setup and hold on the extracted wires, routes the changed nets again and places the fillers.
The GDS stage, and with it every view above, takes the database that it writes.

.. list-table::
   :header-rows: 1

   * - The stage may
     - The stage must leave
   * - resize cells on data nets
     - every cell on a clock net, its size and its connections
   * - insert buffers on data nets
     - the macros, where they are placed
   * - route the changed nets again
     - the block pins and their shapes
   * - place the fillers
     - the supply nets and their shapes

The clock nets are marked so that the repair leaves them alone, and the stage compares the items in the right-hand column before and after the repair.
It fails if any of them changed.
Two changes remain that it reports only.
The legalizer can shift a clock cell along its row to seat a new buffer, and the router can lay a clock wire anew beside a net that it routes again.
The log of the stage (``5_3_eco.log``) lists each such cell and net, with the distance and the change of wire length.
The functional ECO of release 1.4, in the next section, runs after the GDS of this layout and keeps every cell and clock wire of it.

Release 1.4: revision and spare cells
-------------------------------------

Release 1.4 is a functional ECO on the routed layout of release 1.3 (``make functional-eco`` and ``make eco-gds``, layout ``e14-release``).
It keeps the pins, the pin order, the outline, the placement of every cell of release 1.3 and its clock tree, and it adds no clock sink.
The pins are the same shapes as in release 1.3, so a top built against release 1.3 needs no change, and from this release on the pins are held.
Release 1.3 had moved the pass-through pins against release 1.2 (see *Pins and supplies*).

The ECO makes ID[15:8] the block revision, major in [15:12] and minor in [11:8], so ID reads 0x534B14xx in release 1.4 (0x534B01xx in releases 1.0 to 1.3).
It also places 14 spare clusters, one in the region of each unit, for later fixes that change metal only.
Its RTL and test changes are the patch ``eco/release-1.4.patch``, which ``make eco-source`` applies to a copy under ``build/eco/src``, and the patched documents (interface, specification) lie there too.

The layouts of release 2.3 are not ECOs but full layouts of the mended RTL.
They keep the revision ties and the 14 spare clusters, which the flow adds after the clock tree.
ID reads 0x534B16xx on ``r16-release`` and 0x534B22xx on ``f22-release``.

Revision bits
~~~~~~~~~~~~~

Each revision bit comes from a tie cell of its own, sky130_fd_sc_hd__conb_1, which has a HI and a LO output.
The bit's value is the output that its one wire leaves from. The other output is open.
In ``e14-release`` the ties stand beside the gates of the read multiplexer that they drive, 2 to 10 um from them.
The table gives the ties of ``e14-release``.
On ``r16-release`` the ties keep their names and values, except that bit 9 also reads 1 (HI) for 0x16, but their driven pins and places have not been taken from that layout.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 22 24

   * - ID bit
     - Tie cell
     - Value (output)
     - Driven pin
     - Place (um)
   * - 8
     - ``u_cmd.u_revision.gen_bit[0].u_tie``
     - 0 (LO)
     - ``eco14_13253_/B1``
     - 1,249.6, 860.9
   * - 9
     - ``u_cmd.u_revision.gen_bit[1].u_tie``
     - 0 (LO)
     - ``eco14_13258_/A2``
     - 1,291.0, 852.7
   * - 10
     - ``u_cmd.u_revision.gen_bit[2].u_tie``
     - 1 (HI)
     - ``eco14_13262_/B1``
     - 1,283.2, 852.7
   * - 11
     - ``u_cmd.u_revision.gen_bit[3].u_tie``
     - 0 (LO)
     - ``eco14_13270_/B2``
     - 1,301.1, 863.6
   * - 12
     - ``u_cmd.u_revision.gen_bit[4].u_tie``
     - 1 (HI)
     - ``eco14_13279_/A``
     - 1,276.7, 852.7
   * - 13
     - ``u_cmd.u_revision.gen_bit[5].u_tie``
     - 0 (LO)
     - ``eco14_13285_/A2``
     - 1,278.6, 863.6
   * - 14
     - ``u_cmd.u_revision.gen_bit[6].u_tie``
     - 0 (LO)
     - ``eco14_13291_/B2``
     - 1,276.3, 863.6
   * - 15
     - ``u_cmd.u_revision.gen_bit[7].u_tie``
     - 0 (LO)
     - ``eco14_13296_/A1``
     - 1,249.1, 852.7

To change the revision by a metal-only ECO, move the wire of each bit that changes from the HI pin of its tie to the LO pin, or back, on met1 and the via above the pin, and leave every base layer alone.
Both pins of a conb_1 lie on li1 inside the cell, so the change needs a new mcon and a short met1 piece at the cell only.
The equivalence check of such a change compares the routed netlist with the RTL of the new value.

Spare cells
~~~~~~~~~~~

A cluster holds two nand2, two nor2, two inverters, a mux2, an a21oi, a buffer, a reset scan flip-flop (sdfrtp) and a diode_2, all of drive 1, and its own tie cell.
Every input of the cluster, the flip-flop's clock, reset and scan pins too, is tied low through the cluster's tie cell, and every output is open.
Each cell is named ``spare_CLUSTER_CELL`` (for example ``spare_ring1_nand2_0``, ``spare_ring1_sdfrtp``, ``spare_ring1_tie``).
A cluster takes 80.1 um2, and the 14 take 1,121 um2 with their ties.
A cluster joins a fenced region when a register of its leaf lies in that region.
The clusters of the north bands are members of their domain's fenced region, except north2 of ``r16-release`` and north1 of ``f22-release``, whose leaves clock no register inside a fence.

The spare flip-flop is a scan flip-flop, so that a fix that uses it can stitch it into a scan chain and keep full scan.
Its clock pin takes no clock today. Each cluster stands within reach of the clock leaf in the table, which has room for one more register under the leaf rule of the core tree's last level (12 registers and 34 fF of estimated load, as *Kowloon-SKB floorplan and clocks* derives it).
The load in the table is the estimate of that rule with the spare flip-flop, taken when the flow chose the leaf: the clock pins and 0.2 fF/um of the half perimeter of the leaf's registers and the spare flip-flop.
A leaf that is a clock gate (sdlclkp) passes edges only while its enable is on, so use it only for a register of the same enable group.
In ``r16-release`` four spare flops sit on clock-gate leaves (ring1, cmd, aligner and framer).

The table gives the clusters of ``r16-release``, the 83.3 MHz grade. Those of ``f22-release`` are under *Revision ties and spare cells*.

.. list-table::
   :header-rows: 1
   :widths: 16 16 15 35 8 10

   * - Cells
     - Region
     - Aimed at, x and y (um)
     - Nearby clock leaf
     - Registers on it
     - Load with the spare flop (fF)
   * - ``spare_north0_*``
     - north band of domain 0
     - 562.7, 1,963.0
     - ``clkbuf_leaf_1__00683__part2``, net ``clknet_leaf_1__00683__part2``
     - 5
     - 21.0
   * - ``spare_north1_*``
     - north band of domain 1
     - 1,492.1, 1,950.5
     - ``clkbuf_leaf_3__00672__part1``, net ``clknet_leaf_3__00672__part1``
     - 5
     - 32.7
   * - ``spare_north2_*``
     - north band of domain 2
     - 2,663.4, 1,942.5
     - ``clkbuf_leaf_7_gclk2_tree``, net ``clknet_leaf_7_gclk2_tree``
     - 3
     - 32.7
   * - ``spare_fifo0_core_*``
     - core side of FIFO 0
     - 599.4, 1,890.9
     - ``core_leaf_75``, net ``core_leaf_75_clk``
     - 6
     - 27.5
   * - ``spare_fifo1_core_*``
     - core side of FIFO 1
     - 1,938.7, 1,900.4
     - ``core_leaf_156``, net ``core_leaf_156_clk``
     - 6
     - 33.2
   * - ``spare_fifo2_core_*``
     - core side of FIFO 2
     - 2,447.1, 1,891.8
     - ``core_leaf_173``, net ``core_leaf_173_clk``
     - 7
     - 30.9
   * - ``spare_ring0_*``
     - ring 0
     - 649.4, 958.3
     - ``core_leaf_58``, net ``core_leaf_58_clk``
     - 5
     - 20.0
   * - ``spare_ring1_*``
     - ring 1
     - 1,560.3, 860.9
     - ``u_ring1.u_gate_store_slice2.u_cell_part4``, net ``_00639__part4``
     - 1
     - 4.1
   * - ``spare_ring2_*``
     - ring 2
     - 2,394.3, 947.9
     - ``core_leaf_134``, net ``core_leaf_134_clk``
     - 2
     - 14.2
   * - ``spare_cmd_*``
     - command unit and sequencer
     - 1,197.4, 774.7
     - ``u_cmd.u_gate_word.u_cell_part5``, net ``_00592__part5``
     - 3
     - 21.9
   * - ``spare_aligner_*``
     - aligner
     - 1,456.0, 822.8
     - ``u_aligner.u_gate_sent.u_cell``, net ``_00586_``
     - 5
     - 28.2
   * - ``spare_framer_*``
     - framer
     - 1,760.6, 780.4
     - ``u_framer.u_gate_entry.u_cell_part19``, net ``_00584__part19``
     - 7
     - 26.7
   * - ``spare_pass_west_*``
     - pass-through, west stage
     - 65.1, 845.8
     - ``core_leaf_20``, net ``core_leaf_20_clk``
     - 9
     - 27.7
   * - ``spare_pass_east_*``
     - pass-through, east stage
     - 3,222.1, 805.7
     - ``core_leaf_186``, net ``core_leaf_186_clk``
     - 7
     - 26.9

The table comes from the ``spares:`` lines of the tree stage's log (``4_1_cts.log``) of run ``r16-release``.
The aim is the centre of the leaf's registers, drawn inside the fence for a cluster of a fenced region. The flow sets the cluster's cells around it and then legalizes them, so they stand near the aim but not on it.
The boxes of the clusters and the distances from each spare flop to its leaf cell have not been measured on ``r16-release``.

Release 2.0: the 100 MHz grade
------------------------------

Release 2.0 adds a 100 MHz grade of the block, with core_clk at 10.0 ns at ss.
In release 2.3 its layout is ``f22-release``, and that of the 83.3 MHz grade is ``r16-release``.
The die, pins and pin order of both are those of ``e14-release``, and the sign-off run of each grade checks them against the DEF of ``e14-release`` (``[frozen]`` with ports, pins, pin order and outline).
That is the whole drop-in claim. The placements and the clock trees are new, so the clock arrivals differ between the grades and from earlier releases, and a top must be timed and balanced again with the views of the grade that it uses.
``make signoff`` builds and signs off both grades from one checkout.

The grade's RTL is that of ``r16-release`` with the revision set to 0x22, so ID reads 0x534B22xx.
The major number of the revision is the grade (1 for 83.3 MHz, 2 for 100 MHz) and the minor number counts the grade's layout revisions, so a later metal-only change of either grade moves only its minor number.
The grade's sources are built by ``make f22-source`` in ``build/f22/src``, where the patched interface and specification lie too, and ``make f22-STAGE`` runs any stage or check of the project's makefile on the grade (for example ``make f22-gds`` and ``make f22-handoff``, whose views go to ``build/handoff_f22``).
The 83.3 MHz grade has the same targets under ``r16-``.

Budgets
~~~~~~~

Every port budget outside the block keeps its value in ns (see *Pass-through bus*), so the block keeps less of the shorter cycle.
At 10 ns, with 0.36 ns of setup uncertainty, a pass-through pin has 3.04 ns to or from its register, host data out 3.64 ns, host command in 4.24 ns and the trigger 4.84 ns (5.04, 5.64, 6.24 and 6.84 ns at 83.3 MHz).
The idle scan ports keep half a core cycle, 5.0 ns, and every crossing and the release of every reset are bounded at 8.0 ns.

Clock arrivals
~~~~~~~~~~~~~~

The table gives the arrival of each clock from its pin in both layouts, from the clock report of each (``make r16-clock-report`` and ``make f22-clock-report``, extracted parasitics), in ns: latest insertion with the skew in parentheses for the register clocks, mean arrival and range at the two pass-through stages, and the delay of each forwarded clock to its port.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Arrival
     - r16 ss
     - f22 ss
     - r16 tt
     - f22 tt
     - r16 ff
     - f22 ff
   * - core_clk, all registers
     - 3.056 (0.281)
     - 3.003 (0.331)
     - 1.805 (0.193)
     - 1.775 (0.225)
     - 1.282 (0.153)
     - 1.264 (0.181)
   * - pass first stage, mean
     - 2.871
     - 2.864
     - 1.712
     - 1.712
     - 1.216
     - 1.218
   * - pass first stage, range
     - 2.847 to 2.968
     - 2.824 to 2.956
     - 1.689 to 1.779
     - 1.687 to 1.775
     - 1.189 to 1.260
     - 1.192 to 1.260
   * - pass second stage, mean
     - 2.876
     - 2.782
     - 1.715
     - 1.673
     - 1.224
     - 1.189
   * - pass second stage, range
     - 2.848 to 2.979
     - 2.731 to 2.863
     - 1.696 to 1.786
     - 1.636 to 1.729
     - 1.210 to 1.270
     - 1.162 to 1.226
   * - dclk0 / dclk1 / dclk2, registers
     - 2.494 / 2.702 / 2.389
     - 2.421 / 2.472 / 2.338
     - 1.361 / 1.534 / 1.312
     - 1.332 / 1.387 / 1.282
     - 0.922 / 1.053 / 0.892
     - 0.907 / 0.954 / 0.867
   * - gclk0 / gclk1 / gclk2 port
     - 1.254 / 1.258 / 1.436
     - 1.335 / 1.466 / 1.380
     - 0.673 / 0.678 / 0.782
     - 0.720 / 0.798 / 0.748
     - 0.449 / 0.454 / 0.526
     - 0.481 / 0.536 / 0.502

At ss the grade's core tree reaches the first pass-through stage 0.007 ns and the second 0.094 ns earlier on the mean than that of ``r16-release``.
The two grades are balanced differently, so balance the bus against the figures of the grade that you use.

Revision ties and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight revision ties are the RTL's own cells, kept by the flow ahead of its tie repair, in both grades.
Bits 9 and 13 (``gen_bit[1]`` and ``gen_bit[5]``) drive their gates from HI and the other six from LO, for 0x22.
Each tie stood 2.5 to 3.9 um from the read multiplexer gate that it drives in ``f20-release``. That figure is of ``f20-release``, not of ``f22-release``, where it has not been measured.
A metal-only change moves a bit as described for release 1.4 under *Revision bits*.

The grade has the 14 spare clusters of release 1.4, with the same cells, names, ties and leaf rule (1,121 um2 in all).
They are added once the clock tree is built, since a dont_touch flip-flop stops the tree builder, then placed at their leaf and legalized with the rest, and each spare flip-flop is then checked against the leaf rule at its seat.
No cluster goes to a leaf that centres in the lowest 60 um of the bus channel, because a cluster there pushed bus segments of the pass-through bus into long detours (``runs/f20-release.rst``).
The loads are the estimate of the leaf rule at the time of the choice, with the spare flip-flop.
The table gives the clusters of ``f22-release`` from the ``spares:`` lines of its tree stage's log, with the aim of each cluster as under *Spare cells*.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 10 18

   * - Cluster
     - Leaf (driver)
     - Registers
     - Load (fF)
     - Aimed at (um)
   * - north0
     - ``clkbuf_leaf_1__00677__part2``
     - 6
     - 33.4
     - 594.6, 1,947.8
   * - north1
     - ``u_stop1.u_clk_mux.u_cell``
     - 2
     - 17.4
     - 1,365.0, 1,899.9
   * - north2
     - ``clkbuf_leaf_10_gclk2_tree``
     - 8
     - 30.0
     - 2,568.7, 1,906.7
   * - fifo0_core
     - ``core_leaf_71``
     - 8
     - 32.5
     - 604.6, 1,890.1
   * - fifo1_core
     - ``core_leaf_103``
     - 4
     - 18.5
     - 1,341.4, 1,876.8
   * - fifo2_core
     - ``core_leaf_166``
     - 7
     - 29.6
     - 2,502.8, 1,894.5
   * - ring0
     - ``u_ring0.u_gate_queue3.u_cell_part15``
     - 5
     - 33.7
     - 711.0, 918.5
   * - ring1
     - ``core_leaf_113``
     - 1
     - 4.9
     - 1,461.4, 673.2
   * - ring2
     - ``u_ring2.u_gate_queue1.u_cell``
     - 7
     - 32.7
     - 2,385.0, 941.7
   * - cmd
     - ``u_cmd.u_gate_response.u_cell_part5``
     - 7
     - 29.7
     - 1,215.0, 819.3
   * - aligner
     - ``u_aligner.u_gate_sent.u_cell``
     - 6
     - 31.8
     - 1,565.6, 757.5
   * - framer
     - ``core_leaf_129``
     - 1
     - 4.8
     - 1,784.1, 681.4
   * - pass_west
     - ``core_leaf_21``
     - 10
     - 24.5
     - 14.9, 835.0
   * - pass_east
     - ``core_leaf_178``
     - 8
     - 28.1
     - 3,218.0, 804.8

Four spare flops of the grade sit on clock-gate leaves (ring0, ring2, cmd and aligner), which pass edges only while their enable is on.
The places of the spare flops after legalization have not been measured on ``f22-release``.

Corners
-------

The views are written at three corners of sky130_fd_sc_hd, each with the kit's extraction rules of its own corner, and the block is signed off at the same three.
Every timing view and parasitics file belongs to one corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction
     - Mainly for
   * - ss_100C_1v60
     - slow, 1.60 V, 100 C
     - maximum RC
     - setup, recovery and the clock insertion budget
   * - tt_025C_1v80
     - typical, 1.80 V, 25 C
     - nominal RC
     - the clock pin slew, at most 150 ps
   * - ff_n40C_1v95
     - fast, 1.95 V, -40 C
     - minimum RC
     - hold and removal

The SRAM has a typical view only (1.8 V, 25 C), which every corner uses.
The block's constraints give the SRAM twice the cell derate (0.90 early, 1.10 late, against 0.95 and 1.05 for the other cells and the wires), so treat paths through an SRAM as estimates at ss and ff.
Each corner's Liberty views are timed without the SDC's driving cells, so that your own drivers are counted once, at the top.

Pins and supplies
-----------------

The die is 3,254.56 x 2,041.60 um in run ``r13-release``, and its outline is fixed from the RTL freeze on, so the layouts of release 2.3 keep it.
Signal pins are on met2 on the north and south edges and on met3 on the west and east edges.
The layout carries every pin shape on both GDS datatypes 16 and 20, so your wires reach the pins whichever datatype your flow reads.

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 42

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``core_clk``, ``scan_clk``
     - north
     - met2
     - centre of the die, scan_clk 20 um west of core_clk
   * - ``dclkn``, ``gclkn``
     - north
     - met2
     - centre of third n of the north edge (dclk1 40 um east of it), gclkn 10 um east of dclkn
   * - ``linkn_*``, ``drstn_n``
     - north
     - met2
     - spread over third n, data bit 0 westmost
   * - host, ``trigger``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - south
     - met2
     - spread over the middle third
   * - ``scan_in``, ``scan_out``
     - south
     - met2
     - middle third, placed after the chains are stitched
   * - ``pass_in_*``
     - west
     - met3
     - 622.54 to 981.58 um above the die's origin, bit 0 lowest, 1.36 to 2.04 um apart
   * - ``pass_out_*``
     - east
     - met3
     - the height of the pass_in pin of the same bit

The pass-through heights above are those of release 1.3 (run ``r13-release``), which the later releases keep. They lie one met3 track (0.68 um) higher than in release 1.2 (run ``r12-release``, 621.86 to 980.22 um), because the pins are spread over the bus channel, which moved up 0.94 um with rows B and C, so a top built against release 1.2 must move its pass-through wires by that track.
Releases 1.0 and 1.1 (runs ``d11-ports`` and ``g11-release``, both measured on layouts rebuilt from their commits) have their pass-through pins elsewhere, and a straight bus does not reach their east edge.
A top built against either of them must move its pass-through wires.

.. list-table::
   :header-rows: 1

   * - Pins
     - Releases 1.0 and 1.1
     - Release 1.2
   * - ``pass_in_*``
     - 621.18 to 795.26 um, 0.68 um apart
     - 621.86 to 980.22 um, 1.36 to 2.04 um apart
   * - ``pass_out_*``
     - 799.34 to 973.42 um, 0.68 um apart
     - the heights of pass_in
   * - pass_out above its pass_in pin
     - 178.16 um for every data bit and for pass_out_valid
     - 0

The block has one supply pair, ``VDD`` and ``VSS``, and the SRAMs are on the same supplies.
Its supply pins are the met5 straps of its grid, 1.6 um wide, running east to west at a pitch of 27.2 um.
Below them, met4 straps of 1.6 um run north to south at a pitch of 27.14 um.
Signals use met1 to met4 only, so you can route over the block on met5 between the straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - What the top must provide
   * - ``core_clk``
     - 12.0 ns
     - the chip clock generator's 83.3 MHz, shared with the neighbour; the block's insertion delay is at most 3.5 ns so that the pass-through bus can be balanced against the neighbour
   * - ``dclk0`` to ``dclk2``
     - 20.0 ns at the fastest
     - each link receiver's recovered clock; it may stop and restart, but only with whole pulses
   * - ``scan_clk``
     - 40.0 ns
     - the test pin's shift clock; only used with ``test_mode`` = 1

The block's constraints apply an uncertainty of 0.36 ns for setup on core_clk, 0.6 ns on each dclk and 1.2 ns on scan_clk, and 0.05 ns for hold on every clock.

Clock groups and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode the clocks form four groups that are asynchronous to each other: core_clk, and each dclkn with its forwarded copy (``dclk0`` with ``dclk0_gclk``, and so on).
In shift mode scan_clk and its three forwarded copies form one group.

The block does not declare the groups with ``set_clock_groups``.
Each crossing between core_clk and a dclk is held to a maximum delay without clock latency, and has no hold check.
Keep the same exceptions when you time the block flat at the top.
A ``set_clock_groups -asynchronous`` between these clocks leaves the crossings untimed, because it cuts every path between the groups whatever maximum delay is set on them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - From
     - To
     - Bound
     - Signals
   * - core_clk
     - each dclkn
     - 10.0 ns, no hold
     - stop request and FIFO read pointer into their synchronizers, and the Gray timestamp that each FIFO entry samples
   * - each dclkn
     - core_clk
     - 10.0 ns, no hold
     - FIFO write pointer, change count, activity toggle and overflow flag into their synchronizers, and the FIFO words, which are read only after the write pointer has passed its two synchronizer stages
   * - ``core_rst_n``, ``drstn_0`` to ``drstn_2``
     - every register
     - 10.0 ns, no hold
     - asynchronous resets, released through synchronizers

Every synchronizer has two stages, and the pointers crossing a FIFO are Johnson codes that change one bit per step.
The 10 ns bound is one core period less the skew at both ends and the capture window.

Forwarded clocks
~~~~~~~~~~~~~~~~

``gclk0`` to ``gclk2`` are the gated copies of the link clocks, forwarded to each link's own logic.
The link's logic must use this clock, so that it sees the very edges that the tap records.
``gclkn`` carries whole pulses of dclkn only, and it is low while the domain is stopped or dclkn is stopped.
Define it at the top as the block's SDC does, as a generated clock at the block's ``gclkn`` pin with dclkn as its source and a division of 1.
When dclkn starts while the domain's reset is asserted, and again after ``core_rst_n`` falls, up to three pulses can pass before the gate closes, so the link's logic must accept them.
In shift mode the same pins carry scan_clk.

In run ``r16-release``, at ss the forwarded clocks reach ``gclk0`` to ``gclk2`` 1.254 to 1.436 ns after their dclk pins, and 1.732 to 2.057 ns after scan_clk in shift mode.
In run ``f22-release`` they take 1.335 to 1.466 ns and 1.866 to 2.180 ns (clock report of each run).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion is the latest clock arrival at a register or SRAM clock pin, and skew is the spread of all arrivals of the clock.
The budget is 3.5 ns of insertion for every clock at ss, and a skew of 0.6 ns on core_clk and 0.5 ns on each dclk.
scan_clk has no skew limit, because no scan chain crosses a domain.
The table gives the figures of run ``r16-release``, the 83.3 MHz grade, from the clock report with extracted parasitics, in ns.
Those of ``f22-release`` are under *Clock arrivals*, and its scan_clk reaches 3.265, 1.868 and 1.303 ns at ss, tt and ff, with a skew of 0.554, 0.343 and 0.267 ns.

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
     - 3.056
     - 0.281
     - 1.805
     - 0.193
     - 1.282
     - 0.153
   * - dclk0
     - 2.494
     - 0.188
     - 1.361
     - 0.082
     - 0.922
     - 0.067
   * - dclk1
     - 2.702
     - 0.093
     - 1.534
     - 0.100
     - 1.053
     - 0.081
   * - dclk2
     - 2.389
     - 0.139
     - 1.312
     - 0.053
     - 0.892
     - 0.031
   * - scan_clk
     - 3.297
     - 0.482
     - 1.861
     - 0.265
     - 1.316
     - 0.217

The clock report takes late arrivals only, so the 5% late derate adds only 5% of the real spread to the skew.

Resets
------

``core_rst_n`` and ``drstn_0`` to ``drstn_2`` are asynchronous and active low.
You need no timing relation between them and any clock at the top, but each low pulse must last at least as long as the table gives, or it may be ignored.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``core_rst_n``
     - 4 core_clk cycles and 4 cycles of each running dclkn
     - clears the rings, the FIFOs, the timestamp count and every register, and stops every domain
   * - ``drstn_n``
     - 4 cycles of its dclkn
     - stops domain n through its synchronizer and resets nothing

``core_rst_n`` asserts at once and is released through a reset synchronizer in each of the four clock domains.
``drstn_n`` resets no register. It is sampled by a two-flop synchronizer on the free-running dclkn and stops the domain like a stop request.
A domain whose clock does not run during a core reset is reset as its clock starts.

Every release is checked for recovery and removal from the synchronizer's second stage.
In run ``r16-release`` the worst recovery slack is +2.414 ns at ss and the worst removal slack +0.148 ns at ff, and in run ``f22-release`` +2.699 and +0.175 ns, by the sign-off run's own timing.
The report *Recovery and removal* in the sign-off reports lists the checks of each reset and corner, and ``scripts/recovery_report.py`` writes it from the timing reports of a sign-off run.

Pass-through bus
----------------

``pass_in_valid`` and ``pass_in_data`` enter on the west edge, and ``pass_out_valid`` and ``pass_out_data`` leave on the east edge, exactly two core_clk cycles later.
The bus is registered at both ends, and the block budgets 6.6 ns of the 12 ns cycle outside it at each end.
The budgets count from the mean arrival of core_clk at the block's port registers, so when you balance the bus against the neighbour, count the block's own clock arrival at its pass-through registers.
The table gives it for run ``r16-release`` from the core_clk pin, in ns, and *Clock arrivals* gives it for ``f22-release``.

.. list-table::
   :header-rows: 1

   * - Corner
     - first stage (``pass_in`` capture), earliest to latest, mean
     - second stage (``pass_out`` launch), earliest to latest, mean
   * - ss_100C_1v60
     - 2.847 to 2.968, 2.871
     - 2.848 to 2.979, 2.876
   * - tt_025C_1v80
     - 1.689 to 1.779, 1.712
     - 1.696 to 1.786, 1.715
   * - ff_n40C_1v95
     - 1.189 to 1.260, 1.216
     - 1.210 to 1.270, 1.224

Each release moves these arrivals with its core tree, so a top balanced to an earlier release must be balanced again.
Pins are placed in bit order, so the neighbour's bus can run straight.

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - Budget outside the block
   * - ``host_cmd_valid``, ``host_cmd_data``, ``host_out_ready``
     - core_clk
     - 5.4 ns in
   * - ``host_cmd_ready``, ``host_out_valid``, ``host_out_data``
     - core_clk
     - 6.0 ns out
   * - ``trigger``
     - core_clk
     - 4.8 ns in
   * - ``pass_in_*``, ``pass_out_*``
     - core_clk
     - 6.6 ns in and out
   * - ``linkn_*``
     - dclkn
     - 9.0 ns in

Every budget is met in runs ``r16-release`` and ``f22-release`` by the sign-off run's slack check.
In ``r16-release`` the port registers' clock arrivals lie at most 0.107 ns from the mean arrival of core_clk at ss that the budgets count from, and at most 0.347 ns from that of scan_clk in shift mode (``f22-release``: 0.126 and 0.373 ns).

Power and IR drop
-----------------

The static IR drop inside the block is budgeted at 3% of the supply per rail.
It is computed with the grid fed at every met5 supply pin at once, so it is the block's own share only.
The drop of your grid from the pads to the block's met5 pins adds to it, and the sum must fit your chip's own budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst static IR drop, either rail
     - 0.202% (3.64 mV) in ``r16-release`` and 0.232% (4.18 mV) in ``f22-release``, with each rail fed at one met4 strap in eight
   * - power at the workload
     - 84.4 mW in ``r16-release``, of which 47.9 mW is the SRAM estimate, and 102.9 mW in ``f22-release``, of which 57.4 mW
   * - current density of the supply network, worst ratio to the technology LEF's limit
     - 0.293 on via4 next to the SRAM supply bars and 0.085 on met4 in ``r16-release``, 0.352 and 0.102 in ``f22-release`` (``make r16-current-density``, ``make f22-current-density``)
Both power figures are estimates for the SRAMs, whose only power data are their typical view and the specification's allowance of 3 mW for each macro.

Test mode and scan
------------------

In functional operation ``test_mode`` and ``scan_en`` must be held at 0.
``test_mode`` is static. The tester sets it once, before functional or test operation.
With ``test_mode`` at 1, every clock root takes scan_clk and every reset synchronizer is bypassed, so the reset pins act on the registers directly.
``scan_en`` at 1 opens every clock gate and selects the scan inputs of the flip-flops. It is held at 1 for the whole shift.

The sixteen scan chains never cross a clock domain, and each holds at most 1,000 flops.
``scan_in[15:0]`` and ``scan_out[15:0]`` are live in the hand-off netlist, because the chains are stitched in the layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Functional mode budget
   * - 0 to 6
     - core_clk
     - 6.0 ns in and out, against core_clk
   * - 7 to 9
     - dclk0
     - 6.0 ns in and out, against dclk0
   * - 10 to 12
     - dclk1
     - 6.0 ns in and out, against dclk1
   * - 13 to 15
     - dclk2
     - 6.0 ns in and out, against dclk2

In shift mode the tester drives and reads every pin from scan_clk, the resets among them, with 16.0 ns of the 40 ns period outside the block at each pin.

Settle time of scan_en
~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches every scan flop and clock gate through a buffer tree that the layout repairs, and neither mode times it, because both hold it by case analysis.
After any change of ``scan_en``, your test program must allow at least its settle time before the first capture edge.
The settle time is the latest arrival of ``scan_en`` at the ``SCE`` pins at ss, of either edge, on the ss parasitics of the hand-off.
It counts from the block's pin, with the constraints' ``sky130_fd_sc_hd__buf_4`` port driver and 5% late derate.
It leaves out the setup time of the ``SCE`` pins and the clock insertion delay at the registers.

.. list-table::
   :header-rows: 1

   * - Pins (ss)
     - ``r16-release``
     - ``f22-release``
   * - test enables of the clock gates (1,050 and 1,040)
     - 15.177 ns at ``u_ring0.u_gate_queue3.u_cell_part6/SCE``
     - 11.517 ns at ``u_ring0.u_gate_queue1.u_cell_part7/SCE``
   * - scan selects of the 9,518 scan flops
     - 8.190 ns at ``u_fifo2.gen_entry[6].entry_q[82]$_DFF_P_/SCE``
     - 11.531 ns at ``u_framer.out_data_q[4]$_DFF_P_/SCE``

The settle time of ``scan_en`` is therefore 15.177 ns in ``r16-release``, more than a core_clk period of 12 ns, and 11.531 ns in ``f22-release`` (``make r16-scan-en-settle`` and ``make f22-scan-en-settle`` in release 2.3's clean clone).
The 14 spare flops are left out, because their ``SCE`` pins stay tied low until a fix stitches one of them into a chain, and that fix must take the settle time again.

Refreshing the figures
----------------------

The figures on this page come from layout runs ``r16-release`` and ``f22-release``, and from ``e14-release``, ``f20-release`` and ``r13-release`` (the sources of ``r13-release`` at commit a99a164) where a section names them, with the sign-off runs of those layouts.
When you take the views of a later run, run the commands below on its layout, refresh each figure from the output named, and name the new run beside it.
The layout commands read ``build/flow/results/sky130hd/kowloon_skb/base/``.
For a layout of release 2.3, put its revision before the target (for example ``make r16-clock-report`` or ``make f22-scan-en-settle``), which reads that revision's results and writes folders of its own, and read its sign-off run in ``build/signoff/kowloon_skb-r16`` or ``build/signoff/kowloon_skb_f22``.
For the ECO's layout of release 1.4, give them ``RESULTS=$PWD/build/flow/results/sky130hd/kowloon_skb/e14 ROUTED_STAGE=``, or use the ``eco-`` targets of the Makefile, and read the sign-off run in ``build/signoff/kowloon_skb-eco``.
Run ``make scan-en-settle`` after ``make handoff``, whose ss parasitics it reads, and the recovery report on the folder of a whole sign-off run (``make signoff-run``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - Figure
     - Section
     - Command
     - Read from
   * - pass-through pin heights and spacing
     - Pins and supplies
     - ``make handoff``
     - the line ``handoff: 257 pass_in pins at ...``
   * - die size
     - Pins and supplies
     - ``make check-views``
     - the lines ``read a block of ...`` of the macro sessions
   * - read-back result, worst slacks of the models
     - Read-back check
     - ``make check-views``
     - the closing line, and the ``worst setup slack`` lines of the macro sessions
   * - static pins and pins without an arc
     - Timing models
     - ``make check-views``
     - the ``static pins`` lines of the macro sessions
   * - settle time of ``scan_en``
     - Test mode and scan
     - ``make scan-en-settle``
     - the lines ``scan_en_settle: clock gate latest``, ``scan flop latest`` and ``settle time``
   * - spare clusters, their leaves and aims
     - Spare cells, Revision ties and spare cells
     - the tree stage (``make cts``)
     - the ``spares:`` lines of ``4_1_cts.log``
   * - insertion delay and skew
     - Insertion delay and skew, Clock arrivals
     - ``make clock-report``
     - the ``all`` rows of ``clock_report.tsv``, latest arrival and skew at each corner
   * - forwarded clock delays
     - Forwarded clocks, Clock arrivals
     - ``make clock-report``
     - the ``port`` rows of ``dclkn_gclk`` at each corner and of ``scan_clk_gclkn`` at ss_100C_1v60
   * - pass-through register arrivals
     - Pass-through bus, Clock arrivals
     - ``make clock-report``
     - the lines ``pass first stage`` and ``pass second stage`` at each corner
   * - recovery and removal slacks
     - Resets
     - ``python3 scripts/recovery_report.py build/signoff/kowloon_skb RUN COMMIT``
     - the worst recovery at ss and the worst removal at ff in the functional mode table of the report that it writes
   * - port budgets and port register arrivals
     - Pass-through bus
     - ``make signoff-run``
     - the slack check, and the ``port_skew`` items of the clocks check, in ``report.json``
   * - IR drop and power
     - Power and IR drop
     - ``make signoff-run``
     - ``ir_drop_pct``, ``ir_drop_mv``, ``power_mw`` and ``macro_power_mw`` in ``report.json``

The other figures on this page are limits of the specification, settings of the constraints, of the pin placement or of the power grid, and the pins of releases 1.0 and 1.1. They do not change with the layout run.
