d20-rtl: revised RTL and the core clock insertion
==================================================

``d20-rtl`` is the first layout of the revised RTL, whose synthesis has 24,281 cells and 12,302 flip-flops (``d20-route`` had 24,463 cells).
The scripts were those of ``d20-route`` with the two fixes that its sign-off run asked for: the repair of the scan enable tree and the removed crossing entry.
It was routed with 0 router violations and met setup and hold in both modes, but the clock report failed at ss:

.. code-block:: text

   core_clk         all       6212    3.241    3.352    3.576    0.334     3.5    0.6 FAIL
   scan_clk         all      12311    2.747    3.262    3.721    0.974     3.5      - FAIL
   CLOCK REPORT FAIL (2 of 6 runs)

The whole sign-off run passed every check but one antenna net, on met4 at an SRAM data pin:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net14602 on met4 at u_ring0.u_slice0.u_sram/din0[18] (ratio 2012.80, at most 400.00)

The flow's own antenna check after routing had found no violation on that net.
The difference between the two checks was not found, and the net is clean in ``d20-slew``.

Cause
-----

The tree builder's report gave the core tree 14 levels between the mux and the registers, 302 leaf buffers and an estimated latency of 3.20 to 3.21 ns, with 15 ps of skew.
Its leaves aimed at a slew of 168.5 ps at the registers, which the builder takes from the libraries (``tools/README.rst`` has the lines of the report).

The core registers cover the whole die, from 30 to 3,058 um east and up to 1,896 um north, so the first branch of the tree stands near their middle (1,438 um, 922 um), 1.1 mm south of the pin, and every path is balanced to that of the farthest registers.
A ring 1 register 0.4 mm from the pin was reached through that branch and back north, over 14 stages, like the registers at the die's corners.
Most leaves drove 17 to 29 registers, and each stage of the tree cost 0.10 to 0.35 ns at ss.
Extracted wires then added about 0.2 ns to the estimate of the tree builder, and the 5% late derate another 0.17 ns.

In shift mode scan_clk drives the core mux and the three trunk buffers, 32 fF behind the port's driving cell, so the core tree was 0.15 ns later than under core_clk.

Trials
------

Each trial ran the flow from the floorplan to the final database without the shift mode repair, which does not touch the clock trees, and the clock report on its result.

- Leaf clusters of up to 400 um in place of 200 um gave 16 levels and 3.37 ns with estimated wires, so the cluster span is not what bounds the leaves.
- One buffer at the scan_clk pin for the three trunks took 0.09 ns off the core path in shift mode, and added 0.45 ns to the scan paths into the dclk trees, to 3.64 ns. It was dropped.
- A slew aim of 0.25 ns at the registers (``-max_slew 0.25``) gave 13 levels and 287 leaves, and the latest core path now runs through inverters alone. This went into ``d20-slew``.

.. list-table::
   :header-rows: 1

   * - Run
     - Core tree levels
     - Estimated latency
     - core_clk at ss
     - scan_clk at ss
     - Setup WNS at ss
   * - ``d20-rtl``
     - 14
     - 3.20 to 3.21 ns
     - 3.576 ns
     - 3.721 ns
     - +0.353 ns
   * - ``d20-slew``
     - 13
     - 2.86 to 2.90 ns
     - 3.133 ns
     - 3.272 ns
     - +1.521 ns

The worst setup path of ``d20-rtl`` ran from the ``trigger`` input to ``u_cmd.ready_q`` through delay cells that the shift mode hold repair had put in.
In ``d20-slew`` that path has +2.22 ns and no delay cells, and the worst path is in ring 1's wide-time logic.
