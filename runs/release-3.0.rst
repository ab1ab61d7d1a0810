Release 3.0
===========

The release run of commit ``b61dfd4``. A clean clone of that commit beside
the project, with an empty ``build/``, was built from RTL to GDS and judged
by ``make signoff SIGNOFF_RECORD=1``, which ran every step below. It builds
one layout of each level, closed at 1111 ps, their views and the metal-only
rehearsal on a scratch copy of the routed top, and judges the layout at
900 MHz and at 850 MHz. ``signoff run --release`` then ran on the two 900 MHz
configurations on the same build, each beside the next steps of ``make
signoff``. Commits after ``b61dfd4`` hold documents, records and the IR
report's column width only.

make signoff
------------

===================================  ======  ========
Step                                 Result  Time
===================================  ======  ========
layout-scheduler_queue               pass    101 s
views-scheduler_queue                pass    50 s
layout-instruction_window            pass    516 s
views                                pass    58 s
check-views                          pass    19 s
layout-metal-rehearsal               pass    125 s
metal-eco-guard                      pass    24 s
signoff-scheduler_queue_900          pass    1467 s
signoff-scheduler_queue              pass    1771 s
signoff-instruction_window_900       pass    4688 s
signoff-instruction_window           pass    5167 s
signoff-metal-rehearsal              pass    4742 s
flat-timing-900                      pass    0 s
port-skew-900                        pass    1 s
ir-levels-900                        pass    3 s
cells-placed-scheduler_queue-900     pass    4 s
cells-placed-instruction_window-900  pass    12 s
reset-x-scheduler_queue-900          pass    0 s
reset-x-instruction_window-900       pass    3 s
flat-timing-850                      pass    1 s
port-skew-850                        pass    0 s
ir-levels-850                        pass    4 s
cells-placed-scheduler_queue-850     pass    3 s
cells-placed-instruction_window-850  pass    10 s
reset-x-scheduler_queue-850          pass    1 s
reset-x-instruction_window-850       pass    2 s
floorplan-scheduler_queue            pass    4 s
floorplan-instruction_window         pass    10 s
footprint-scheduler_queue            FAIL    3 s
footprint-instruction_window         FAIL    11 s
cells-scheduler_queue                pass    6 s
cells-instruction_window             pass    14 s
spares-scheduler_queue               pass    3 s
spares-instruction_window            pass    10 s
scan-shift-scheduler_queue           pass    2 s
scan-shift-instruction_window        pass    6 s
===================================  ======  ========

``make signoff`` took 18,841 s and failed two steps of 36, the footprint of
each level (below). The flat timing of each grade was made by its own make
target in the clone ahead of its step, beside the rehearsal's run, so the
steps found it up to date. From the reports::

    SIGNOFF PASS scheduler_queue_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scheduler_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS instruction_window_900: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS instruction_window: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS instruction_window_metal: 31 passed; not applicable: antenna, rebuilt, record

    SIGNOFF PASS scheduler_queue_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS instruction_window_900: 31 passed; not applicable: frozen, antenna, rebuilt

``runs/signoff.csv`` holds the rows that the five whole runs recorded.

Footprint
---------

``make check-footprint-LEVEL`` compares each level with release 1.1's
summaries. The outline, supply grid and macro places are equal, but 498 of
the partition's 531 pins and 1,224 of the top's 2,084 pins stand elsewhere,
and the pin order along each edge differs::

    check_footprint: FAIL final.def: released 'pin apb_pprot[0] M5 -12 -42 12 42 at 209244 159798 N' is not in the current layout
    check_footprint: FAIL final.def: current 'pin apb_pprot[0] M5 -12 -42 12 42 at 209004 159798 N' is not in the release
    check_footprint: FAIL final.def: 2449 lines gone and 2449 new in all

The partition's floorplan lets the pin placer put its pins along their edges
from the netlist, and nothing holds it to the released positions, so the
netlist synthesized at 1111 ps moved them. The top places its execution and
scan pins above the partition's own and skips those places when it spaces
the north pins, so its pins followed. Release 3.0 is therefore not
drop-in and not released, and both footprint rows stand in ``tb/pending``. The
fix is to place every pin at its released position and to repeat the release
run.

The partition's ``final.def`` of the clone has the md5 of a development build
of the same commit (``1e17df155e9142989c0fd1fddadb8e21``); no development
top was built at this commit. The layout targets of release 2.0's commit
``7587a14`` rebuilt both of its levels with the md5 of its record
(``runs/diagnosis-900-1.rst``), so release 2.0 stays buildable; a whole
sign-off of that commit now fails its lock check, as the README says.

Targets
-------

=================================  ======================  ===========  ===========  ===========
Figure                             Target                  900 MHz      850 MHz      Release 2.0
=================================  ======================  ===========  ===========  ===========
Partition setup at SS              0 ps; +20 ps at 850     +41.0 ps     +106.0 ps    +26.3 ps
Partition hold at FF               at least +10 ps         +14.8 ps     +14.8 ps     +18.1 ps
Top setup at SS                    0 ps; +20 ps at 850     +34.1 ps     +99.1 ps     +36.3 ps
Top hold at FF                     at least +10 ps         +18.1 ps     +18.1 ps     +18.2 ps
Flat setup at SS                   0 ps; +20 ps at 850     +27.6 ps     +92.6 ps     +42.0 ps
Flat hold at FF                    at least +10 ps         +16.5 ps     +16.5 ps     +16.4 ps
Port skew at the partitions' pins  5% of the period        21.2 ps      21.2 ps      27.6 ps
IR drop, partition (``VSS``)       1%                      0.82%        0.78%        0.78%
IR drop, top (``VSS``)             2%                      1.64%        1.64%        1.55%
IR drop, sum (``VSS``)             3%                      2.47%        2.42%        2.33%
SLVT share, partition and top      at most 25%             4.2%, 0.0%   the same     0.3%, 0.0%
=================================  ======================  ===========  ===========  ===========

Every timing, IR and SLVT target is met at both grades; the footprint is not
(below). Release 2.0's figures are at 850 MHz.
Every setup slack at 850 MHz is 65 ps above the 900 MHz one, as the one split
of budgets intends. The tightest path at 900 MHz is the flat spine loop from
``u_queue5``'s broadcast register into ``u_queue0``'s ready bits. The
partition's worst setup path is its ``bcast_`` output and its worst hold a
``disp_payload`` input into its dispatch register, which is 3.3 ps below
release 2.0's.

Power and leakage
-----------------

At TT on the workload, from the whole runs' reports. The partition's figures
are one copy's, and the block's are the top's run with its six partitions.

=========================  ==================  ==================  ==================
Figure (TT, workload)      900 MHz             850 MHz             Release 2.0, 850
=========================  ==================  ==================  ==================
Partition, total           32.3 mW             30.6 mW             30.5 mW
Partition, leakage         0.411 mW            0.411 mW            0.394 mW
Partition, SLVT leakage    0.019 mW            0.019 mW            0.001 mW
Top's own cells, total     15.0 mW             14.2 mW             14.2 mW
Top's own cells, leakage   0.016 mW            0.016 mW            0.015 mW
Block                      209.1 mW            197.7 mW            197.4 mW
=========================  ==================  ==================  ==================

The 850 MHz top's own run reads 208.2 mW for the block: it counted its six
partition copies with the power of the partition's 900 MHz ``--release``
run, which the sign-off command took among the passing runs of the same GDS,
as its ``levels`` check did (``build/signoff/release_scheduler_queue_900/
report.json says PASS``). The 197.7 mW above adds the 850 MHz runs' own
figures, the top's cells and six partitions.

Leakage does not follow the clock, so it is the same at both grades. The
partition's rose by 0.018 mW over release 2.0, 4.5%, with its SLVT share from
0.3% to 4.2%; the memories' leakage is most of it.

Spares and cells
----------------

From the spare and placed-cell steps:

==========================  ======================  ======================
Figure                      Partition               Top
==========================  ======================  ======================
Clusters                    15, all with flops      48, 33 with flops, and
                                                    the APB group
Spare cells                 255 of 21,777, 1.17%    774 of 41,870, 1.85%
Reach to a cluster          19.74 um (20)           19.74 um (20)
Reach to a flop, a gate     21.2, 22.9 um (40)      34.2, 35.1 um (40)
East margin, not judged                             1 cell, 20.6 um
Power of the spares, 900    0.037 mW                0.306 mW
==========================  ======================  ======================

The east margin, open to the placer as in release 2.0, now holds one cell
(10 in release 2.0, up to 64.6 um from a cluster).

.. image:: instruction_window-spares-3.0.png
   :width: 480

The top with its clusters: red ones hold flops and a clock gate, orange ones
do not, and the APB group is blue. The partition's is
``scheduler_queue-spares-3.0.png``, and ``instruction_window.png`` shows the
routed top.

Not run or not judged
---------------------

* The placement-stage floorplan check, which ``make signoff`` does not run,
  ran in CI on the same commit.
* Power and IR rest on the typical-only Liberty of the payload and record
  memories, so they are estimates.
* The three SPEF corners are one extraction, since ASAP7 has one set of
  extraction rules.
