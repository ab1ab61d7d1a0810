scheduler_queue back end 2
==========================

This run mends four of the six failures of run 1 and records the partition's
sign-off figures.

What ran
--------

* Commit c976348, with ``make final-scheduler_queue`` and
  ``make views-scheduler_queue``. The constraints had just given
  ``scan_en`` and ``test_mode`` 700 ps, so synthesis, floorplan and placement
  ran again first.
* Changes against run 1. ``buffer_ports`` before the tree put 300 input and
  224 output buffers on the ports. Each register file got a BUFx12f of its
  own, fed from the net above the leaf buffer nearest to it, in place of a
  seat on that leaf. The hold margin went from 10 to 20 ps.
* ``signoff run signoff/scheduler_queue.toml -j 4 --record``, whole.

Stage results
-------------

=============  ===========  ==========  ===========  ==========  =========
Stage          Setup slow   Hold slow   Setup fast   Hold fast   Runtime
=============  ===========  ==========  ===========  ==========  =========
Clock tree     +14.8 ps     +42.0 ps    +64.4 ps     +17.2 ps    21 s
Global route   +7.9 ps      +41.3 ps    +60.6 ps     +11.6 ps    1 s
Final          +11.5 ps     +37.0 ps    +62.8 ps     +9.2 ps     5 s
=============  ===========  ==========  ===========  ==========  =========

The final row is on extracted parasitics. The tree has 265 buffers, a
latency of 183 to 194 ps and 10.9 ps of skew. Hold repair added 2459
buffers, and the repair still left the ``disp_`` inputs' registers under the
20 ps margin (RSZ-0064). Global routing had no overflow, with three gcell
edges one track over their adjusted capacity. Detailed routing took 24 s and
left no violation, also after fill. The GDS merge took 7 s and each timing
view about 20 s.

Sign-off
--------

The run took 38 minutes and ended in ``SIGNOFF FAIL`` on ``structure`` and
``ir`` alone. Both are now listed in ``signoff/pending``. Runs of
``--only structure`` and ``--only ir`` on the same layout then read both
as open, with the same figures.

=========================  ============  ============
Figure                     Run 1         Run 2
=========================  ============  ============
Worst setup (SS)           +56.2 ps      +35.1 ps
Worst hold (FF)            -0.02 ps      +8.4 ps
Register clock slew (TT)   98.7 ps       25.8 ps
Ports without a buffer     173           0
Placed cells               19678         20737
Cell area                  2775 um2      2844 um2
Utilization                57.1%         58.3%
Power                      30.7 mW       30.8 mW
IR drop, worst net         1.51%         1.51%
=========================  ============  ============

The worst setup path is now ``bcast_valid`` through its new output buffer,
with 35 ps left of its 121 ps share. The worst hold at SS is 35.6 ps.

Open items
----------

* ``ir``: the drop exceeds 1% only at the register files' own supply pins,
  9.7 mV at ``u_payload_ram.u_low``, where 2.8 mA enter one pin. Standard
  cells stay under 1.9 mV (0.27%). The macro grid carries the register
  files' 26 mW through M5 straps of 0.12 um at a 2.16 um pitch, and needs
  more M5 and M6 over them.
* ``structure``: ``test_mode`` is declared by the RTL and read nowhere in the
  partition.

The picture ``scheduler_queue.png`` beside this file is this run's final
layout, drawn by ``make final-picture-scheduler_queue`` without the supply
nets.
