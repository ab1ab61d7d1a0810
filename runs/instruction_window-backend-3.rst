instruction_window back end 3
=============================

This run closes the top's timing on a larger outline, with bounded critical
nets and a routed repair stage, and fixes the faults of run 2 that were not
in the layout. Its whole sign-off run failed only the IR drop, once the
partitions' power counted in the top.

What ran
--------

* The layout of commit ``dce1f89`` by ``make final-instruction_window``,
  with the partition of run ``scheduler_queue-backend-3``. Synthesis ran
  again for the reset change of ``0b9d235``.
* Changes against run 2:

  - Band 23.76 to 28.08 um, south strip 6.48 to 8.64 um, channels 10.37 to
    11.66 um. The die is 371.088 x 153.360 um.
  - Before global routing, each net on a path within 100 ps of failing after
    the tree gets a length bound of 1.25 times its span plus 10 um
    (``flow/instruction_window/backend/route.tcl``), 364 nets in this run.
  - The repair stage of ``flow/eco.tcl`` after routing.
  - ``test_mode`` gets its buffer tree in the clock tree stage.
  - The APB domain's chain takes ``scan_in[60]`` and ``scan_out[60]``, timed
    on ``apb_clk``. The reset's credit stage has a first stage of its own.
    Four unread APB inputs are listed under ``[[allow]]``.

* ``signoff run signoff/instruction_window.toml -j 4 --record``, whole.

A trial before this run kept the old outline and also held the bounded nets
to M4 to M7. Global routing then failed::

    [WARNING GRT-1285] 1384 nets must cross the edge of the area from (0.0, 0.0)
    to (176.1, 146.9) um, but at these settings the router counts 1327 tracks
    across it, so the route can't finish.

The cut runs north to south through the middle of the die, where only the
band and the strip carry east to west wires. That trial decided the larger
band and strip.

Stage results
-------------

==================  ===========  ==========  ===========  ==========  =========
Stage               Setup slow   Hold slow   Setup fast   Hold fast   Runtime
==================  ===========  ==========  ===========  ==========  =========
Clock tree          +43.6 ps     +48.0 ps    +277.0 ps    +20.0 ps    34 s
Global route        -33.5 ps     +30.2 ps    +217.6 ps    -16.0 ps
Repair, start       +60.6 ps     +49.8 ps    +299.4 ps    +13.5 ps
Repair, end         +30.3 ps     +52.5 ps    +291.2 ps    +15.3 ps    31 s
Final               +30.3 ps     +52.5 ps    +291.2 ps    +15.3 ps    11 s
==================  ===========  ==========  ===========  ==========  =========

Global routing left 5 gcell edges over their adjusted capacity by 2 tracks,
against 1,757 edges by 3,819 tracks in run 2. Routing took 54 s with no
violation. The repair stage started on extracted wires with 22 pins at their
slew or capacitance limits, put 37 buffers on 30 nets, padded 897 narrow hold
ends with 952 buffers, and kept its one round with no router violation.

Sign-off
--------

The run took 69 minutes and ended in ``SIGNOFF FAIL``: 27 checks passed,
``ir`` failed and ``goals`` stayed open on its listed row.

=========================  ==============  ==============
Figure                     Run 2           Run 3
=========================  ==============  ==============
Worst setup, func (SS)     -91.9 ps        +41.2 ps
Worst hold, func (FF)      -4.6 ps         +13.2 ps
Worst setup, shift (SS)    -3.26 ns        +80.4 ps
Clock latency (SS)         360 ps          333 ps
Clock skew                 54 ps           41 ps
Port-register skew (SS)                    15.3 ps
Placed cells               39525           40538
Cell area                  5198 um2        5216 um2
Wire length                617 mm          531 mm
Power (TT, workload)       15.4 mW         199 mW
IR drop, VDD / VSS         1.12%           4.14% / 6.86%
DRC markers                358             0
=========================  ==============  ==============

From the report::

    PASS  slack        42 of 42 items passed, 1167 s
    PASS  drc          3 of 3 items passed, 4024 s
    FAIL  ir           0 of 2 items passed, 1644 s
            fail drop/VDD: 4.1397 % (at most 2), 29 mV at u_queue5 (342.144, 66.777)
            fail drop/VSS: 6.856 % (at most 2), 48 mV at u_queue0 (28.944, 66.393)
    SIGNOFF FAIL instruction_window (not signed off): 27 passed; failed: ir; open: goals

The worst setup path is the spine's one-cycle loop, ``u_queue3/bcast_tag[5]``
to ``u_queue0/wake_tag[29]``, and the worst hold a scan input of the
dispatch registers.

Why the drop grew
-----------------

Run 2 judged a partition GDS that no run of its own had passed, and its power
of 15.4 mW left the partitions out. Here each partition counts with the
30.8 mW of its own run, 26.2 mW of it in the register files' Liberty, so the
top carries 199 mW. Sign-off prices M7, M8 and M9 at 0.4 ohm a square. The
largest currents ran along M8 straps of 1.6 um at a 25 um pitch (10.6 mA in
one segment) and down M7 straps of 0.544 um at 10.8 um into the partitions'
M6 pins. The worst points are the partitions at the die's east and west
edges, furthest from the bumps of one rail.

Fix
---

M8 and M9 go to straps of 2.0 um, the widest that the deck allows, at a 6 um
pitch for each pair of rails, and M7 to a 5.4 um pitch. The same analysis,
run on the new layout with this run's power and the feed points moved to the
new M9 straps, reads 1.48% on ``VSS`` and 1.10% on ``VDD``. The next run
(``instruction_window-backend-4``) judges it.

The picture ``instruction_window.png`` beside this file shows the final top
of the next run; this run's layout differs from it only in the grid.
