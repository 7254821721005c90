d20-place: first placement at FIFO_DEPTH 20
===========================================

The RTL default moved from 16 to 20 entries, and synthesis gave 24,463 cells, 12,290 flip-flops and 63 clock gates.
The placement kept the settings of ``h16-place``: a target density of 0.25, the link pins spread by the pin placer over each domain's third, the pass-through and host pins over whole edges, and the pins placed only after a first global placement.

What the picture showed
-----------------------

Each FIFO was drawn out along the strip beside its ring column, 1.2 mm from north to south, instead of staying under its link pins.
At a density of 0.25 a FIFO with its read multiplexers needs about 0.3 mm2, and a third of the north band has 0.19 mm2, so the placer spread it down the strips.
The pass-through stages sat in the north band, far from their pins, and the stop controllers sat in the bus channel next to the command logic.
A FIFO spread over 1.2 mm gave each design clock a tree of the same size, which is what made the earlier trial trees reach 2.5 to 3.05 ns.
The trial global route of the picture step overflowed by 101 tracks.

A first try at a density of 0.6, with no other change, pulled FIFOs 0 and 1 together into the strip between columns 0 and 1.
The pins were then still placed after the first global placement, which had put every cell near the middle of the die, and the pin placer had put the link pins at the ends of their thirds nearest to it.

Fix
---

- ``flow/pins.tcl`` places every port except the scan ports before the first global placement, in bit order: link pins over their third, host, test and reset pins over the middle third of the south edge, and the pass-through bus at the height of the bus channel on both side edges.
- ``flow/domain_regions.tcl`` puts every register and gate of each design clock domain into an exclusive region in its third of the north band, in three boxes with free rows between them for buffers.
- The target density is 0.5. The regions are filled to 47%.

Result
------

In the first placement with the regions, still at a density of 0.6, each FIFO filled its region, and its first read multiplexers sat in the free rows between the boxes.
With ideal clocks the worst setup slack was +0.02 ns at ss, on a ring's wide-time register.
The density was then lowered to 0.5 for ``d20-regions``, whose clock trees are the subject of ``d20-columns.rst``.
