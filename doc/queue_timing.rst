Timing of the scheduler queue
=============================

This note records how the ``scheduler_queue`` RTL meets the 1176 ps core clock
at SS, what we measured after synthesis and after placement, and how we use
SLVT cells. All figures are setup slack at SS (0.63 V, 100 C) with the
``func`` constraints, 5% derate, 35 ps setup uncertainty and an ideal clock.

Where the cycle goes
--------------------

Four groups of paths set the partition's timing.

* The local loop runs from the ready flops through eligibility, the age
  matrix, the winner-tag multiplexer and the own-winner compares back into the
  ready flops.
* The spine path runs from a ``wake_tag`` pin to about a hundred comparators
  and into the ready flops. Each wake bit reaches 96 entry compares and six
  compares in the dispatch stages.
* The ``bcast_`` outputs have 121 ps after the clock edge, so their flops must
  drive the pins directly.
* The pending credit count takes ``disp_valid`` and the freed entry, both late
  in the cycle, into a 6-bit sum.

RTL measures
------------

We changed the structure in three places. Each version was proved equal to
the one before it by the equivalence checker, from the synthesized netlist to
the previous RTL.

* The broadcast register holds the complement of the tag and of the valid bit.
  The flop's inverting output then drives ``bcast_tag`` and ``bcast_valid``
  with no gate between them.
* The credit count forms the sum of its early terms first. The freed entry or
  the D2 arrival, which add at most one between them, only select between that
  sum and its increment.
* Each group of eight entries compares against its own copy of the latency-1
  winner's tag and valid bit. The multiplexer's group terms are shared and only
  its last OR stage is copied, held apart by ``dont_touch``. Each copy reaches
  24 comparators instead of 96, for about 150 to 230 more cells.

Results
-------

The first column is the first RTL, the second the present one, both
synthesized with RVT, LVT and SLVT and the same constraints. "No wires" is
the static timer on the synthesized netlist. "Placed" is the layout flow's
placement stage with scan flops and repaired nets, timed with estimated
parasitics.

======================================  ===========  ===========
Path group                              First RTL    Present RTL
======================================  ===========  ===========
No wires, worst                         -6.2         43.2
No wires, ``disp_valid`` to credits     -6.2         189.3
No wires, ``bcast_`` outputs            41.8         43.2
No wires, ``wake_tag`` to ready         75.4         92.0
No wires, local loop                    227.8        257.6
Placed, worst                           50.3         62.4
Placed, ``bcast_`` outputs              50.3         62.4
Placed, credit count                    75.4         104.0
Placed, ``wake_tag`` to ready           79.4         112.5
Placed, local loop                      73.8         92.2
Cells after synthesis                   15,818       15,969
Registers                               2,462        2,462
======================================  ===========  ===========

Placement moves single paths by up to 50 ps from one netlist to the next, so
we compare path groups over several runs and not single paths.

We also tried two changes and dropped them.

* Doing the D3 wakeup in the entry being written, on a multiplexed source tag,
  takes the D3 compares off the 32-way write fan-out. It cost 1,300 cells, and
  after placement most groups lost 30 to 60 ps.
* Keeping the XOR terms of each tag compare as separate nets gave no gain at
  the synthesis level and cost 1,500 cells.

Threshold voltage plan
----------------------

Synthesis maps with RVT, LVT and SLVT and prices the leakier twin of each
cell higher, so it takes SLVT only where a path needs it. The present netlist
has 444 SLVT instances (2.8%), mostly inverters and OR gates. 375 of them lie on
paths with less than 300 ps of slack without wires, which are the loops and the
wake fan-out. Flops and clock gates are never SLVT, since the approved set has
no SLVT sequential cell.

The layout flow bars SLVT from its repairs, which leaves 0.4% SLVT after
placement. A netlist synthesized with RVT and LVT alone reached the same
placed slack (62 ps, limited by the ``bcast_`` outputs), so the partition needs
no SLVT at placement.

Any SLVT beyond synthesis comes from a swap by slack after the clock tree or
routing. Only logic cells on paths below a set margin are swapped to their SLVT
twin of the same footprint, and flops and clock gates are left alone. The share
of logic cells by placed slack bounds what such a swap can take.

=======================  ======================
Placed slack below       Logic cells
=======================  ======================
75 ps                    0
100 ps                   107 (0.6%)
150 ps                   2,506 (14.3%)
200 ps                   6,616 (37.7%)
=======================  ======================

If the tree and routing cost up to 100 ps, a swap of every cell that then
misses would stay below 15%, and together with synthesis below 18%, inside the
25% cap. We expect a far smaller share, because a swap speeds a path by
several cells at once.

What remains
------------

* The ``bcast_`` outputs leave 121 ps for the flop and the wire to the pin.
  They pass after placement, but only if the broadcast flops stand at their
  pins. Synthesis, which charges a port buffer and an average clock tree,
  reports them some 90 ps short.
* In the synthesis estimate the worst internal path is ``wake_tag`` through
  the D3 compares into the 32-way write fan-out. After placement it is not
  among the worst, but it is the next place to act if the spine budget
  shrinks.
* The tag compares map to chains of AND-OR cells of four to six levels. We
  found no form of the RTL that the mapping kept shorter without a large area
  cost.
* Hold misses by about 8 ps after placement, on inputs with a minimum delay
  of 0 ps. The layout flow repairs hold.
