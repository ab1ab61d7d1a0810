scheduler_queue back end 1
==========================

This run takes the partition from its placed database to a routed database,
GDS and timing views for the first time, and then through a whole sign-off
run.

What ran
--------

* Commit 80952e5, with ``make final-scheduler_queue`` and
  ``make views-scheduler_queue``. The netlist was synthesized again from the
  present RTL, so floorplan and placement ran again too.
* Clock tree with LVT buffers, skew bounded at 25 ps, clock wires priced on
  M5. The register files' clock pins came off the clock net before the tree
  and went onto the nearest register leaf after it.
* Repair at the slow and fast corners, with a hold margin of 10 ps and 50 ps
  of hold uncertainty on the register files' clock pins.
* ``signoff run signoff/scheduler_queue.toml -j 4``, whole.

Stage results
-------------

=============  ===========  ==========  ===========  ==========  =========
Stage          Setup slow   Hold slow   Setup fast   Hold fast   Runtime
=============  ===========  ==========  ===========  ==========  =========
Placement      +62.2 ps     n/a         n/a          n/a         22 s
Clock tree     +34.4 ps     +16.5 ps    +74.6 ps     +8.0 ps     32 s
Global route   +11.3 ps     +9.8 ps     +72.1 ps     +3.5 ps     1 s
Final          +33.3 ps     +8.3 ps     +73.7 ps     -0.03 ps    7 s
=============  ===========  ==========  ===========  ==========  =========

The final row is on extracted parasitics. The tree has 221 buffers, a
latency of 191 to 201 ps and 9.8 ps of skew. Hold repair added 1949 buffers.
Global routing had no overflow. Four gcell edges went one track over their
adjusted capacity, with free tracks left. Detailed routing took 26 s and
ended with no violation, also after fill. Cell area was 3291 um2, 57% of the
core.

Sign-off
--------

The run took 37 minutes and ended in ``SIGNOFF FAIL``. LVS, DRC, routing,
equivalence, the RTL proof, gate-level simulation, power, corners and the
constraint checks passed. These failed.

* ``slack``: ``hold/func/FF`` and ``hold/shift/FF`` at -0.021 ps, from
  ``scan_in[3]`` to the first scan input of chain 3. The flow read the same
  path at -0.03 ps. Setup slack at sign-off was +56.2 ps.
* ``electrical``: ``port_buffers``, 173 ports meet logic with no buffer.
  Nothing in the flow buffered the ports, and the ``bcast_`` outputs come
  straight from their flops.
* ``clocks``: ``slew/func/TT`` 98.7 ps against 60 ps on 40 of 2462 register
  clock pins. These are the registers on the three leaves that also took the
  register files' clock pins, which load 25 fF each.
* ``ir``: 1.38% on VDD and 1.51% on VSS against 1%, at ``u_payload_ram.u_low``.
  The register files draw 26 of the 30.7 mW, and the drop is in the grid over
  them.
* ``structure``: ``test_mode`` is an unread input. The RTL declares the port
  and reads it nowhere in the partition.
* ``record``: ``runs/signoff.csv`` had no row for the partition.

Fixes
-----

Run 2 buffers every port before the tree, puts each register file on a
clock buffer of its own fed from the net above its nearest leaf, and raises
the hold margin to 20 ps.
