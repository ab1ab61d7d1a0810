scheduler_queue back end 3
==========================

This run brings the partition's static IR drop under its 1% share with a
denser macro grid, adds the routed repair stage, and is the partition's first
whole sign-off run to pass.

What ran
--------

* Commit ``dce1f89``, with ``make final-scheduler_queue`` and
  ``make views-scheduler_queue``. Synthesis did not run again, since the
  partition's RTL is unchanged since run 2.
* Changes against run 2:

  - The macro grid's M5 straps over the register files keep their width of
    0.12 um and go from a 2.16 um pitch to 0.72 um.
  - A stage between routing and the final files repairs setup and hold on
    extracted wires, with 5 ps of setup and 10 ps of hold to keep in hand,
    routes the changes, fills again and fails on any router violation.
  - The final reports hold ``scan_en`` low, as both sign-off modes do.

* ``signoff run signoff/scheduler_queue.toml -j 4 --record``, whole.

An intermediate build at a 1.08 um pitch read 1.027% on ``VSS`` at
``u_payload_ram.u_low`` (7.19 mV) in ``signoff run --only power,ir``, with
``VDD`` inside the limit, so the pitch went down to 0.72 um.

Stage results
-------------

=============  ===========  ==========  ===========  ==========  =========
Stage          Setup slow   Hold slow   Setup fast   Hold fast   Runtime
=============  ===========  ==========  ===========  ==========  =========
Clock tree     +15.4 ps     +41.4 ps    +64.7 ps     +16.6 ps    21 s
Global route   +14.2 ps     +41.9 ps    +63.4 ps     +12.3 ps    27 s
Repair         +14.8 ps     +41.5 ps    +63.9 ps     +11.5 ps    9 s
Final          +14.8 ps     +41.5 ps    +63.9 ps     +11.5 ps    5 s
=============  ===========  ==========  ===========  ==========  =========

The route runtime covers global and detailed routing and fill. Detailed
routing and the check after fill left no violation. The repair stage started
from +11.5 ps of hold at FF, above its own aim once its extraction had run,
and changed nothing. On the 1.08 um grid the same stage had taken hold at FF
from 5.2 to 17.1 ps.

Sign-off
--------

The run took 33 minutes and ended in ``SIGNOFF PASS``, 27 checks passed and
7 not applicable.

=========================  ============  ============
Figure                     Run 2         Run 3
=========================  ============  ============
Worst setup (SS)           +35.1 ps      +33.4 ps
Worst hold (FF)            +8.4 ps       +10.2 ps
Clock latency (SS)         194 ps        186 ps
Clock skew                 10.9 ps       12.6 ps
Placed cells               20737         20827
Cell area                  2844 um2      2848 um2
Utilization                58.3%         58.3%
Power (TT, workload)       30.8 mW       30.8 mW
IR drop, VDD               1.38%         0.73%
IR drop, VSS               1.51%         0.78%
DRC markers                0             0
=========================  ============  ============

From the report::

    PASS  ir           2 of 2 items passed, 1493 s
    ir drop/VDD pass 0.72614 % (at most 1), 5.08 mV at u_payload_ram.u_low (47.32, 62.544)
    ir drop/VSS pass 0.77786 % (at most 1), 5.45 mV at u_payload_ram.u_low (47.32, 61.776)
    SIGNOFF PASS scheduler_queue: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst setup path is ``bcast_tag[1]`` from its inverted output register,
and the worst hold path ``disp_dst_tag[5]`` into the dispatch register. The
register files' power comes from their Liberty view, which is typical only,
so the power and IR figures are estimates.

Not judged here
---------------

The partition is timed alone with its budgets. Flat timing with the top and
the sum of both levels' drops are our own checks, in the top's records.

The picture ``scheduler_queue.png`` beside this file is this run's final
layout, drawn by ``make final-picture-scheduler_queue`` without the supply
nets.
