Stop and restart result
=======================

The random run of the testbench (``+test=random``, seeds 1 to 3) stops and restarts each domain by STOP and RESTART commands at random while the other two run, and triggers ten dumps, by the pin and by the TRIGGER command.
It prints the figures below as ``FIGURE`` lines at its end and fails if any of them misses its bar (``tb/README.rst``, *Figures*).
A STOP or RESTART is counted only when both other domains were running at the time.

The figures come from the whole sign-off run of layout ``d11-ports``, on the RTL of commit ee47af1 (FIFO_DEPTH = 11), which runs the bench on the RTL in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Seed 1
     - Seed 2
     - Seed 3
   * - STOPs, domains 0 / 1 / 2 (at least 50)
     - 63 / 63 / 60
     - 64 / 60 / 62
     - 61 / 60 / 62
   * - RESTARTs, domains 0 / 1 / 2 (at least 50)
     - 60 / 60 / 65
     - 60 / 64 / 60
     - 60 / 60 / 60
   * - dumps by pin / by command (ten in all)
     - 8 / 2
     - 8 / 2
     - 8 / 2
   * - shortest gclk0 high / low, against half its period, ps
     - 16,000 / 16,000, 16,000
     - 20,000 / 20,000, 20,000
     - 16,000 / 16,000, 16,000
   * - shortest gclk1 high / low, against half its period, ps
     - 16,000 / 16,000, 16,000
     - 16,000 / 16,000, 16,000
     - 20,000 / 20,000, 20,000
   * - shortest gclk2 high / low, against half its period, ps
     - 12,000 / 12,000, 12,000
     - 10,000 / 10,000, 10,000
     - 12,000 / 12,000, 12,000
   * - worst stop latency against its bound, dclk0, ps
     - 105,000 of 172,000
     - 129,000 of 212,000
     - 101,000 of 172,000
   * - worst stop latency against its bound, dclk1, ps
     - 101,000 of 172,000
     - 101,000 of 172,000
     - 117,000 of 212,000
   * - worst stop latency against its bound, dclk2, ps
     - 81,000 of 132,000
     - 69,000 of 112,000
     - 81,000 of 132,000
   * - snapshots compared / matched with the reference model
     - 10 / 10
     - 10 / 10
     - 10 / 10

The stop latency is the last gated edge after a rise of the trigger pin, and its bound is one core cycle plus five cycles of the domain's dclk, at the period that the run gave that dclk.
No gated pulse is shorter than half a period, because the gate passes whole pulses only.

Routed netlist
--------------

The sign-off command's gate-level check runs every bench run, the three random runs among them, on the routed netlist of ``d11-ports`` with the kit's cells and no delays, four times each: from three random starts and from all ones.
It reseeds the bench's random numbers, so those runs draw other command sequences than the RTL runs above, and their figures differ.
All twelve random runs on the routed netlist passed with every bar met: at least 60 STOPs and 60 RESTARTs of each domain, 8 dumps by pin and 2 by command, no gated pulse shorter than half a period, at most 0.62 of the stop-latency bound, and 10 of 10 snapshots matched.

Release 1.1
-----------

In the whole sign-off run of layout ``g11-release`` (release 1.1, gated core clocks) every bench figure on the RTL, the 78 ``bench_*`` figures of the stop and restart runs among them, equals that of release 1.0, since the function and the bench are unchanged.
The gate-level check passed its 24 items on the routed netlist of ``g11-release``, the twelve random runs among them; their own figures were not read out for this record.

Release 1.2
-----------

In the whole sign-off run of layout ``r12-release`` the stop and restart figures of the random runs on the RTL equal those of releases 1.0 and 1.1 (seed 1: 63, 63 and 60 STOPs, 60, 60 and 65 RESTARTs, 8 dumps by pin and 2 by command, 10 of 10 snapshots matched), since the RTL and the random runs are unchanged; the new runs of this release are chained behind overflow_again.
The gate-level check passed its 24 items on the routed netlist of ``r12-release``, the twelve random runs among them; their own figures were not read out for this record.

In the whole sign-off run of layout ``r13-release`` the stop and restart figures that the sign-off records (``runs/signoff.csv``: 63, 63 and 60 STOPs, 60, 60 and 65 RESTARTs, 8 dumps by pin and 2 by command, 10 of 10 snapshots matched) equal those of release 1.2. The bench now gives every reset an edge at the start and counts STOPS by the interface's rule, and every STOPS figure of the random runs is unchanged (``tb/README.rst``); power_up is chained before gaps.
The gate-level check passed its 24 items on the routed netlist of ``r13-release``, the twelve design runs among them; their own figures were not read out for this record.

Release 2.0, the 100 MHz grade
------------------------------

The whole sign-off run of layout ``f20-release`` runs the grade's bench on the grade's RTL at a 10 ns core period, with the dclk edges of the grade's bench (every edge at least 1.25 ns from a core_clk edge), so the command sequences and the figures differ from those at 12 ns.
Every bar is met.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Seed 1
     - Seed 2
     - Seed 3
   * - STOPs, domains 0 / 1 / 2 (at least 50)
     - 60 / 67 / 70
     - 60 / 61 / 66
     - 61 / 61 / 61
   * - RESTARTs, domains 0 / 1 / 2 (at least 50)
     - 74 / 60 / 60
     - 61 / 60 / 60
     - 60 / 60 / 60
   * - dumps by pin / by command (ten in all)
     - 8 / 2
     - 8 / 2
     - 8 / 2
   * - shortest gclk0 / gclk1 / gclk2 pulse, high and low alike, ps (half its period)
     - 20,000 / 20,000 / 17,500
     - 17,500 / 15,000 / 12,500
     - 15,000 / 15,000 / 17,500
   * - worst stop latency against its bound, dclk0, ps
     - 110,250 of 210,000
     - 105,250 of 185,000
     - 90,250 of 160,000
   * - worst stop latency against its bound, dclk1, ps
     - 115,250 of 210,000
     - 95,250 of 160,000
     - 95,250 of 160,000
   * - worst stop latency against its bound, dclk2, ps
     - 100,250 of 185,000
     - 80,250 of 135,000
     - 105,250 of 185,000
   * - snapshots compared / matched with the reference model
     - 10 / 10
     - 10 / 10
     - 10 / 10

The bound is one core cycle of 10 ns plus five cycles of the domain's dclk at the period that the run gave it, and the worst latency is at most 0.59 of it.
The full dump of the workload run takes 3,075 core cycles, within the 3,100 of the specification.
The gate-level check passed its 24 items on the routed netlist of ``f20-release``, the twelve random runs among them; their own figures were not read out for this record.
