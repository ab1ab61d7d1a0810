scheduler_queue views 2
=======================

The partition's Liberty views written with the record memory's extra derate,
and checked against the routed partition with ``record_data`` judged like
every other port. The layout is the routed partition of release 1.1, taken
from a clean build of that release, so every figure below is from its
layout and not from a new one.

What ran
--------

* The routed partition of the release 1.1 build (``final.odb``,
  ``final.def``, ``final.v`` and the three SPEF files) was copied into a build
  folder of this branch. No layout stage ran again.
* ``make views-scheduler_queue check-views-scheduler_queue`` at commit
  ``c15e74c``, with 4 threads, with make told to take the copied files as
  they are (``-o``). This wrote the abstract, the memories' derated copies and
  the views of the three corners, and checked the views at SS and FF.
* The same check at TT as well, by ``VIEW_CORNERS="slow typical fast"
  VIEW_STEM_typical=TT`` on the command line.
* The check of the views of release 1.1 (``build/views/scheduler_queue/``
  and the TT view of that build) against the same routed partition, with
  ``record_data`` judged and again with it exempt. These are the figures
  before the change.
* Trials of the timer's own derates in the view session at SS, each
  compared with the release 1.1 view.
* The routed top of release 1.1 (after the ECO) timed with its partitions
  read by the views of release 1.1 and by the new ones, in a session of its
  own outside make, with its functional constraints, propagated clocks and
  its SPEF at SS and FF.

Cause
-----

The record memory is ``u_completion.u_record_ram.u_memory``, a
``fakeregfile_128x64`` whose one typical view gives 218 ps from ``rclk`` to
``rdata_out`` at every corner. It drives ``record_data`` through one output
buffer. The constraints derate it by 10% where other cells take 5%.

The timer writes the model's delay arcs without any derate and its input
checks with the session's derates, and the reading timer derates the model's
cell by its own 5%. The extra 5% of the memory was lost on the way.

==============================================================  =======================================
Trial in the view session at SS                                 Written model against release 1.1
==============================================================  =======================================
1.5 late and 0.5 early on ``[get_lib_cells */fakeregfile_*]``   identical, byte for byte
The same, set before the SPEF is read                           identical
1.5 late and 0.5 early on the record memory's instance          identical
1.5 late on that instance with ``-data``                        identical
Global cell derates of 1.20 late and 0.80 early                 delay arcs identical, input checks and
                                                                clock limits changed
Every derate at 1.0                                             delay arcs identical, input checks and
                                                                clock limits changed
==============================================================  =======================================

The session's own report of the same path read the memory at 239.8 ps late
and 196.2 ps early, so the derate was in force there and left out only by
the model.

Fix
---

``scripts/derate_liberty.py`` reads the cell derates of
``constraints/scheduler_queue.func.sdc`` and writes a late and an early copy
of each memory's Liberty, with the delay tables scaled by 1.10/1.05 and
0.90/0.95. Each corner's view session reads the late copies for max and the
early copies for min timing, and gives the memories the global 5% in place
of their 10%, so that each path counts the memory's derate once::

      fakeregfile_32x46 late: 2 delay tables of fakeregfile_32x46 times 1.047619
      fakeregfile_32x46 early: 2 delay tables of fakeregfile_32x46 times 0.947368
      fakeregfile_128x64 late: 2 delay tables of fakeregfile_128x64 times 1.047619
      fakeregfile_128x64 early: 2 delay tables of fakeregfile_128x64 times 0.947368

The new views differ from those of release 1.1 only in the 64
``record_data`` arcs, at all three corners, and the abstract is the same
file. Where the model kept the same table points as in release 1.1 (235 to
245 of the 256 ``record_data`` tables of a corner), every early value is
11.47 to 11.48 ps lower and every late value 10.38 to 10.39 ps higher. These
are 218 ps times 0.90/0.95 - 1 and times 1.10/1.05 - 1. The other tables
have a table point placed elsewhere by the model.

Result
------

From ``make check-views-scheduler_queue`` on the views of release 1.1, with
``record_data`` judged::

    slow: 530 ports, 529 setup and 529 hold slacks compared, tolerance 5.0 ps
      outputs hold             +10.9 ps     422.1     433.0  record_data[49]
      outputs setup            +10.4 ps     -61.2     -50.8  record_data[8]
    check_views: FAIL view timing at slow, fast, 256 problems

and on the new views::

    slow: 530 ports, 529 setup and 529 hold slacks compared, tolerance 5.0 ps
      outputs hold              -0.4 ps     421.4     421.0  record_data[46]
      outputs setup             -0.9 ps     126.0     125.1  scan_out[0]
    fast: 530 ports, 529 setup and 529 hold slacks compared, tolerance 5.0 ps
      outputs hold              -0.4 ps     348.0     347.7  record_data[8]
      outputs setup             -0.6 ps      27.3      26.7  record_data[23]
    check_views: PASS view timing at slow, typical, fast

The abstract equals the routed layout in both (533 pins, 577 shapes). The
worst difference of each group, view less routed, with ``record_data``
shown apart from the other outputs:

============================  ======  ======  ======  ======  ======  ======
Worst difference (ps)         1.1 SS  1.1 TT  1.1 FF  2.0 SS  2.0 TT  2.0 FF
============================  ======  ======  ======  ======  ======  ======
Input setup                   -1.4    -1.4    -1.6    -1.4    -1.4    -1.6
Input hold                    +1.2    +1.2    +1.5    +1.2    +1.2    +1.5
Output setup, other ports     -0.9    -0.3    -0.5    -0.9    -0.3    -0.5
Output hold, other ports      -0.3    -0.2    -0.1    -0.3    -0.2    -0.1
``record_data`` setup         +10.4   +10.9   +10.7   -0.8    -0.4    -0.6
``record_data`` hold          +10.9   +10.9   +10.9   -0.4    -0.4    -0.4
============================  ======  ======  ======  ======  ======  ======

A positive difference is on the optimistic side. The ports other than
``record_data`` read the same in both, since their arcs did not change.

The top of release 1.1 loses 10.9 ps on its paths from ``record_data``, all
of which end at ``u_core_regs.read_data``.

===================  ==========================  ======================
Top, worst slack     Views of release 1.1 (ps)   New views (ps)
===================  ==========================  ======================
Setup at SS          170.7                       159.8
Hold at SS           303.5                       292.6
Setup at FF          519.4                       508.5
Hold at FF           265.5                       254.6
===================  ==========================  ======================

What was not checked
--------------------

* The top was not laid out again on the new views, and its own views and
  their check were not rebuilt. The top's layout stages take the partition's
  slow view into their stamps, so a build of this branch lays out the top
  again, and the top of release 1.0 and its ECO are then no longer rebuilt
  as released.
* Sign-off was not run. The partition's layout and its sign-off timing are
  those of release 1.1, since the change touches only the view sessions.
* The make target checks SS and FF. TT was checked by the command line
  above only.
* The script reads the derates from the constraints' text. A derate set
  under a condition of the constraints would be taken as if it always held,
  and the partition's constraints have none.
