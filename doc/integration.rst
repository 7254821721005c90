Integration notes
=================

Kowloon-SKB is delivered as one hard block, ``kowloon_skb``, with its nine SRAMs inside.
This page tells you what the chip top must provide around it and which views you get.
The ports and the host protocol are in *Kowloon-SKB interface*. The reasons behind the numbers are in *Kowloon-SKB specification*.

Views
-----

``make handoff`` writes the views below into ``build/handoff/``.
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
     - ``kowloon_skb_ss_100C_1v60.lib``, ``kowloon_skb_ff_n40C_1v95.lib``, ``kowloon_skb_tt_025C_1v80.lib``
     - one view per corner, each written in a session with only that corner loaded
   * - Netlist
     - ``kowloon_skb.v``
     - routed netlist with scan, for gate-level simulation and equivalence
   * - Parasitics
     - ``kowloon_skb_<corner>.spef``
     - for flat timing of the top
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - the block's own modes, for reference at the top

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
   * - ``gclk0`` to ``gclk2``
     - as dclkn
     - forwarded to each link's own logic; this is the clock that the link's logic must use, so that it sees exactly the edges that the tap records

The four functional clocks are asynchronous to each other and must be kept in separate clock groups at the top, with the crossing bounds given in the block's SDC.

Resets and static inputs
------------------------

``core_rst_n`` and ``drstn_0`` to ``drstn_2`` are asynchronous, active low, and must meet the minimum lengths in the interface.
``test_mode`` and ``scan_en`` must be tied to 0 in functional operation.

Pass-through bus
----------------

``pass_in_valid`` and ``pass_in_data`` enter on the west edge, and ``pass_out_valid`` and ``pass_out_data`` leave on the east edge, exactly two core_clk cycles later.
The block budgets 6.6 ns of the 12 ns cycle outside it at each end. Pins are placed in bit order, so the neighbour's bus can run straight.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on horizontal met5 straps, which are also its supply pins. The SRAMs are on the same supplies.
Signals use met1 to met4 only, so the top can route over the block on met5 between the straps.
The static IR drop inside the block is budgeted at 3% of the supply per rail, counted from its met5 pins. The top's own drop adds to it.
