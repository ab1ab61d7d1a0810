Release 3.0
===========

The release run of commit ``98ac717``. A clean clone of main beside the
project, with an empty ``build/``, was built from RTL to GDS and judged step
by step as ``make signoff SIGNOFF_RECORD=1`` runs it: one layout of each
level, closed at 1111 ps, their views and the metal-only rehearsal on a
scratch copy of the routed top, then the whole sign-off of every
configuration with ``--record`` at both grades, on 8 cores, and the own
checks by ``make signoff-own-checks``. ``signoff run --release`` then ran on
the two 900 MHz configurations on the same build. Commits after ``98ac717``
hold documents, records and pictures only.

The clone started at ``400d27b`` and was brought to ``98ac717`` by a
fast-forward after its first top run failed the ``crossings`` check (below).
The partition's inputs did not change between the two, and its layout was not
rebuilt, but its whole runs were repeated at ``98ac717``, since the top's
``levels`` check refuses a partition run made before a change to any RTL file
of the bench. The layouts of both levels have the md5 of a development build
of ``98ac717`` (``96205d05894da8347562d11b005ce128`` for the partition's
``final.def``, ``851aa48a9f6b369a6712d18379e6379f`` for the top's), and the
pictures come from that build.

Steps
-----

===================================  ======  ========
Step                                 Result  Time
===================================  ======  ========
layout-scheduler_queue               pass    42 s
views-scheduler_queue                pass    21 s
layout-instruction_window            pass    205 s
views                                pass    27 s
check-views                          pass    8 s
layout-metal-rehearsal               pass    78 s
metal-eco-guard                      pass    12 s
signoff-scheduler_queue_900          pass    503 s
signoff-scheduler_queue              pass    550 s
signoff-instruction_window_900       pass    1541 s
signoff-instruction_window           pass    1617 s
signoff-metal-rehearsal              pass    1544 s
own-checks (24 steps)                pass    678 s
release-scheduler_queue_900          pass    631 s
release-instruction_window_900       pass    1641 s
===================================  ======  ========

The partition's layout and views steps are those of the clone at ``400d27b``;
at ``98ac717`` they found both up to date. From the reports::

    SIGNOFF PASS scheduler_queue_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scheduler_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS instruction_window_900: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS instruction_window: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS instruction_window_metal: 31 passed; not applicable: antenna, rebuilt, record

    SIGNOFF PASS scheduler_queue_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS instruction_window_900: 31 passed; not applicable: frozen, antenna, rebuilt

The last two are ``signoff run --release``, each into a folder of its own,
which compares the figures with the record that the whole runs had just
written. Nothing stands in ``tb/pending``.

The 24 own checks of ``make signoff-own-checks`` all passed: flat timing,
port skew, IR drop of both levels, placed cells and power, and the
four-state reset run at each grade, and final floorplan, footprint, cells,
spares and scan shift of each level. The flat timing of 850 MHz was made by
its own make target in the clone while the 900 MHz step ran, so its step
found half of it up to date. The rehearsal is recorded in
``runs/instruction_window_metal-4.rst``.

``runs/signoff.csv`` holds the rows that the five whole runs recorded. Each
top now reads the partition's run of its own grade: the 850 MHz top counts
its six partitions with the 30.64 mW of the partition's 850 MHz run.

Earlier runs of this release
----------------------------

* The first release run, of commit ``b61dfd4``, passed every sign-off but
  failed the footprint of both levels. The partition's pins were placed by
  the pin placer from the netlist, held to no released position, so the
  1111 ps netlist moved 498 of its 531 pins, and the top's execution and scan
  pins, which stand over the partition's, followed (1,224 of 2,084). The
  partition's floorplan now places every pin from a table of the release 1.1
  footprint (``flow/scheduler_queue/pin_table.tcl``).
* At ``400d27b`` the top's 900 MHz run failed one check of 33::

      FAIL  crossings    8 of 9 items passed
              fail reset/apb_rst_n: apb_rst_n reaches u_apb.u_field_gate.u_cell.ENA, which is no flip-flop, ...

  With the APB response gated by the APB reset (``runs/apb-handshake-1.rst``),
  synthesis had folded the reset synchronizer's test bypass into the gates of
  ``apb_prdata`` as an OA222 whose redundant term kept ``apb_rst_n`` as an
  input while ``test_mode`` is 0. The bypass is now a kit AO22 cell, and the
  check passes.

Footprint
---------

``make check-footprint-LEVEL`` compares each level with release 1.1's
summaries::

    scheduler_queue:     pin 531 lines compared, lef 534, order 1, block 3, grid 2
    check_footprint: PASS, outline, pins, pin order, macros and supply grid as released
    instruction_window:  pin 2084 lines compared, lef 2087, order 1, block 6, grid 2
    check_footprint: PASS, outline, pins, pin order, macros and supply grid as released

Both levels are drop-in for release 1.1 and 2.0.

Targets
-------

=================================  ======================  ===========  ===========  ===========
Figure                             Target                  900 MHz      850 MHz      Release 2.0
=================================  ======================  ===========  ===========  ===========
Partition setup at SS              0 ps; +20 ps at 850     +39.2 ps     +104.2 ps    +26.3 ps
Partition hold at FF               at least +10 ps         +10.7 ps     +10.7 ps     +18.1 ps
Top setup at SS                    0 ps; +20 ps at 850     +44.9 ps     +109.9 ps    +36.3 ps
Top hold at FF                     at least +10 ps         +16.0 ps     +16.0 ps     +18.2 ps
Flat setup at SS                   0 ps; +20 ps at 850     +27.1 ps     +92.1 ps     +42.0 ps
Flat hold at FF                    at least +10 ps         +13.7 ps     +13.7 ps     +16.4 ps
Port skew at the partitions' pins  5% of the period        28.4 ps      28.4 ps      27.6 ps
IR drop, partition (``VSS``)       1%                      0.82%        0.78%        0.78%
IR drop, top (``VSS``)             2%                      1.65%        1.56%        1.55%
IR drop, sum (``VSS``)             3%                      2.47%        2.33%        2.33%
SLVT share, partition and top      at most 25%             3.9%, 0.0%   the same     0.3%, 0.0%
=================================  ======================  ===========  ===========  ===========

Every timing, IR and SLVT target is met at both grades. Release 2.0's
figures are at 850 MHz. The tightest path at 900 MHz is the flat spine loop
from ``u_queue4``'s broadcast register into ``u_queue0``'s ready bits. The
partition's worst hold path, +10.7 ps against 14.8 ps in the first run, is
the scan input ``scan_in[5]`` into an entry register, which stands where
release 1.1 put it again. The flat hold, +13.7 ps, is a ``disp_payload``
input into a dispatch register. The top's own hold is +16.0 ps.

Power and leakage
-----------------

At TT on the workload, from the whole runs' reports. The partition's figures
are one copy's, and the block's are the top's run with its six partitions,
each top now counting the partition run of its own grade.

=========================  ==================  ==================  ==================
Figure (TT, workload)      900 MHz             850 MHz             Release 2.0, 850
=========================  ==================  ==================  ==================
Partition, total           32.4 mW             30.6 mW             30.5 mW
Partition, leakage         0.411 mW            0.411 mW            0.394 mW
Partition, SLVT leakage    0.019 mW            0.019 mW            0.001 mW
Top's own cells, total     14.9 mW             14.1 mW             14.2 mW
Top's own cells, leakage   0.015 mW            0.015 mW            0.015 mW
Block                      209.4 mW            197.9 mW            197.4 mW
=========================  ==================  ==================  ==================

Leakage does not follow the clock, so it is the same at both grades.

Spares and cells
----------------

From the spare and placed-cell steps:

==========================  ======================  ======================
Figure                      Partition               Top
==========================  ======================  ======================
Clusters                    15, all with flops      48, 33 with flops, and
                                                    the APB group
Spare cells                 255 of 21,721, 1.17%    774 of 42,502, 1.82%
Reach to a cluster          19.74 um (20)           19.85 um (20)
Reach to a flop, a gate     21.2, 23.0 um (40)      34.3, 35.1 um (40)
East margin, not judged                             1 cell, 18.7 um
Power of the spares, 900    0.037 mW                0.306 mW
==========================  ======================  ======================

.. image:: instruction_window-spares-3.0.png
   :width: 480

The top with its clusters: red ones hold flops and a clock gate, orange ones
do not, and the APB group is blue. The partition's is
``scheduler_queue-spares-3.0.png``, and ``instruction_window.png`` shows the
routed top.

Not run or not judged
---------------------

* The placement-stage floorplan check, which ``make signoff`` does not run,
  ran in CI on ``400d27b``, whose partition equals that of ``98ac717``.
* Power and IR rest on the typical-only Liberty of the payload and record
  memories, so they are estimates.
* The three SPEF corners are one extraction, since ASAP7 has one set of
  extraction rules.
* The whole runs used 8 cores, where ``make signoff`` gives the command 4.
