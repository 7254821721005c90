d11-ports: the fixed RTL at FIFO_DEPTH = 11
============================================

``d11-ports`` is the layout of the present scripts on the RTL after the sequencer change of the freeze note, at FIFO_DEPTH = 11, from synthesis to the GDS and the hand-off views.
Its synthesis has 19,708 cells, nine of them SRAMs, and 9,497 flip-flops.
The runs before it, listed below, were made with the same RTL in worktrees of their own, each from synthesis to the GDS.

Cause and fix
-------------

The first layout of the fixed RTL, with the scripts of ``d20-leaves`` and the outline frozen by its corners, reached 4.03 ns on core_clk and 4.06 ns on scan_clk at ss (``fix-d20``), against 3.5 ns allowed.
The scripts of ``d20-insertion``, which gave 2.90 ns on the frozen RTL, gave 4.21 ns (``fix-insertion``).
The split of the clock report put 2.9 ns of that between the clock mux and the region subtrees.
There the tree builder pads the twelve region buffers to the latest of them through eight to ten levels, with cells as small as size 1 to 4, and a clkbuf_2 that had driven a region buffer took 0.72 ns once the buffer was taken out:

.. code-block:: text

   path clkbuf_7_6__f__00577_/Y                                          rise    2.606  sky130_fd_sc_hd__inv_4
   path clkbuf_leaf_7__00577_/X                                          rise    3.330  sky130_fd_sc_hd__clkbuf_2
   path clkbuf_2_1_0_core_region_3_0_out/Y                               fall    3.621  sky130_fd_sc_hd__inv_8

Four changes to the upper tree were tried.

- Every upper-tree cell set to size 16 (``fix-upper16``): 4.01 ns and 0.78 ns of skew, because the padding that balanced the regions became fast too.
- A trunk of fixed shape in place of the upper tree, clkbuf_16 at the centre of the regions, one for each half, one for each column and the region buffers (``fix-trunk``): 5.28 ns. Each stage drove a millimetre of wire (0.22 to 0.44 pF) and took 0.5 to 0.9 ns at ss. With a root buffer beside the mux and the region buffers taken out (``fix-trunk2``) it still took 4.64 ns, so the builder's tree stayed.
- The drivers left behind by the region buffers set to size 16 (``fix-drivers``): 3.99 ns, with every register at 3.53 ns or later.
- Insertion delay left out of the builder's balance (``-no_insertion_delay``, ``fix-noins``): core_clk 3.29 ns with 0.83 ns of skew, and the design clock trees lost the balance of their entry gates, with 2.4 ns of skew.

The outline set by 45% utilization instead of its corners (``fix-util``) gave 3.34 ns, with a die 0.04% larger.
The builder's result thus moves by up to 0.9 ns on a change of a few cells, while the cause above stays the same.

The size correction of the specification then set FIFO_DEPTH by the placed count (runs ``size-d10`` to ``size-d16``).
At FIFO_DEPTH = 11 the scripts of ``fix-drivers`` gave core_clk 2.95 ns and 0.603 ns of skew (``d11-drivers``), 3 ps over the 0.6 ns allowed.
Its latest path still passed an inv_4 of 0.44 ns in the upper tree, which now drove the clkbuf_16 that had replaced a weak region driver.
``flow/cts_post.tcl`` now sets every upper-tree cell of size 4 or less to size 8, as it does for weak leaves. Three cells changed, and core_clk came to 2.73 ns with 0.57 ns of skew (``d11-upper``).

Sign-off's electrical check of ``d11-upper`` then found ``host_cmd_valid`` driving a nand2 with no buffer between.
The repair after the clock tree had taken the port's buffer out.
``flow/cts_post.tcl`` now buffers every input port again where that repair left logic on its net, which gave buffers to host_cmd_valid, scan_en and test_mode (``d11-ports``).

.. list-table::
   :header-rows: 1

   * - Run
     - FIFO_DEPTH
     - core_clk at ss
     - core_clk skew at ss
     - scan_clk at ss
     - Setup WNS at ss
     - Clock report
   * - ``fix-d20``
     - 20
     - 4.031
     - 0.280
     - 4.064
     - +1.207
     - fail
   * - ``fix-insertion``
     - 20
     - 4.211
     - 0.593
     - 4.279
     - +1.212
     - fail
   * - ``fix-upper16``
     - 20
     - 4.006
     - 0.782
     - 4.074
     - +1.492
     - fail
   * - ``fix-trunk``
     - 20
     - 5.283
     - 1.244
     - 5.352
     - +0.661
     - fail
   * - ``fix-trunk2``
     - 20
     - 4.638
     - 1.103
     - 4.708
     - +0.630
     - fail
   * - ``fix-drivers``
     - 20
     - 3.986
     - 0.452
     - 4.054
     - +1.233
     - fail
   * - ``fix-noins``
     - 20
     - 3.294
     - 0.832
     - 4.284
     - +1.959
     - fail
   * - ``fix-util``
     - 20
     - 3.339
     - 0.445
     - 3.398
     - +0.837
     - pass
   * - ``d11-drivers``
     - 11
     - 2.953
     - 0.603
     - 3.019
     - +1.559
     - fail
   * - ``d11-upper``
     - 11
     - 2.727
     - 0.573
     - 2.951
     - +1.400
     - pass
   * - ``d11-ports``
     - 11
     - 2.724
     - 0.563
     - 2.864
     - +1.389
     - pass

All figures are from ``make clock-report`` and ``make timing-report`` with extracted parasitics, in ns.
The aim of 3.2 ns on every clock at ss is met by ``d11-ports`` only, and the depth was not chosen for it.

Insertion split
---------------

Latest path behind each clock mux of ``d11-ports`` at ss, with the 5% derate, in ns:

.. code-block:: text

   split clock      mux                         pin_mux mux_root  root_br  br_leaf kept_leaf    total trunk tree
   split core_clk   u_core_clk_mux.u_cell         0.022    0.393    0.447    1.862         -    2.724     2    8
   split dclk0      u_stop0.u_clk_mux.u_cell      0.143    0.749    0.000    1.396     0.798    2.287     0    7
   split dclk1      u_stop1.u_clk_mux.u_cell      0.201    0.803    0.000    1.439     0.814    2.442     0    7
   split dclk2      u_stop2.u_clk_mux.u_cell      0.179    0.779    0.000    1.330     0.731    2.288     0    7
   split scan_clk   u_core_clk_mux.u_cell         0.068    0.411    0.447    1.862         -    2.789     2    8
   split scan_clk   u_stop0.u_clk_mux.u_cell      0.703    0.766    0.000    1.396     0.798    2.864     0    7

Skews at ss are core_clk 0.563 ns, dclk0 0.186, dclk1 0.139 and dclk2 0.139 ns, and the worst clock pin slew at tt is 118.4 ps (sign-off's electrical check, against 150 ps).

Buffers by cause
----------------

``make buffer-count`` classes every buffer, inverter and delay cell by the stage that first holds it.

.. list-table::
   :header-rows: 1

   * - Class
     - ``d20-leaves``, FIFO_DEPTH = 20
     - ``d11-ports``, FIFO_DEPTH = 11
   * - timing-driven placement
     - 10,180
     - 8,493
   * - setup repair after the tree
     - 1,677
     - 2,074
   * - setup repair at the floorplan
     - 125
     - 88
   * - slew, load and wire repair
     - 723
     - 506
   * - synthesis netlist
     - 809
     - 787
   * - port buffers
     - 589
     - 603
   * - clock trees, core_clk / dclk0 / dclk1 / dclk2 / scan_clk
     - 483 / 362 / 391 / 377 / 4
     - 519 / 166 / 167 / 171 / 4
   * - hold repair, functional mode
     - 344
     - 327
   * - hold repair, shift mode
     - 384
     - 242
   * - scan enable tree, shift mode
     - 184
     - 85
   * - antenna repair
     - 117
     - 118
   * - all buffers, inverters and delay cells
     - 16,749
     - 14,350
   * - tie cells (not counted above)
     - 168
     - 177

The design clock trees and the timing-driven placement shrink with the FIFOs.
The shift-mode hold cells are hold checks that the shift constraints ask for: before the shift repair of ``d20-insertion`` only one or two of their endpoints were on a scan chain, and the rest were functional crossings from dclk registers into core synchronizers and paths from input ports.
A chain order by clock leaf or a lockup element would therefore not remove them, and no class was found without a timing need.
The buffers of the timing-driven placement were tried off in ``d20-keep0`` (``d20-insertion.rst``), which cost 1 ns of setup slack on core_clk.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 3,254.56 x 2,041.60 um, 3,234.26 x 2,018.24 um, frozen
   * - Cells without taps and fill
     - 33,509 and 9 SRAMs, of which 14,350 buffers, inverters and delay cells
   * - Global route
     - 310 tracks over the adjusted capacity at 305 gcell edges
   * - Router
     - 546 violations in the first pass, 0 at the end
   * - Routed ECO
     - 33 cells added, none resized or removed; clock cells, macros, pins and supplies unchanged
   * - Stage times of the flow, 8 threads
     - about two minutes from synthesis to the GDS

Timing by clock and corner, from ``make timing-report``, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - ss_100C_1v60
     - core_clk +1.389, dclk0..2 +5.354 / +5.281 / +6.201, asynchronous +2.177
     - +0.447 worst
   * - func
     - tt_025C_1v80
     - core_clk +3.112
     - +0.225 worst
   * - func
     - ff_n40C_1v95
     - core_clk +3.655
     - +0.135 worst
   * - shift
     - ss / tt / ff
     - +9.648 / +15.587 / +17.437
     - +0.268 / +0.171 / +0.119

Setup and hold of the SRAM read and write paths rest on the SRAM's typical-only timing view at every corner, with twice the derate, so they are estimates.

Not checked
-----------

The runs before ``d11-ports`` were not signed off, and their figures are the flow's own.
The clock tree builder's sensitivity to small netlist changes was not measured beyond the runs above.
