instruction_window placement 2
==============================

This run adds setup repair to placement at both levels. The top reads the
routed partition's abstract and slow timing view, since the abstract step now
writes only the LEF. We also tried fences in the band and a scan enable
branch of its own, and kept neither.

Result
------

``make place-instruction_window`` on the netlists of run 1.

==========================  ===============  ===============
Figure                      Run 1            Run 2
==========================  ===============  ===============
Worst setup slack           -293.0 ps        -18.8 ps
Total negative slack        -79.6 ns         -33.9 ps
Failing endpoints           363              2
Worst functional slack      -293.0 ps        +61.7 ps
Worst hold slack            -7.8 ps          -8.1 ps
Top cell area               4824 um2         4764 um2
SLVT share, top             0.0%             0.0% (3 cells)
SLVT share, partition                        0.4% (76 cells)
==========================  ===============  ===============

The functional slack holds ``scan_en`` at 0, as sign-off's ``func`` mode
does. Setup repair found no need for SLVT, which the layout keeps off its
cells. The few SLVT cells come from synthesis.

The paths of run 1 now meet.

=========================================  ==========
Path                                       Slack
=========================================  ==========
Worst ROB path, to an entry's valid bit    +61.7 ps
``bcast_`` of one queue to ``wake_``       +62.7 ps
Load return tag to ``wake_``               +65.1 ps
D1 ``prev_tag`` to the ROB entries         +184.9 ps
=========================================  ==========

The spine meets with 60 ps under the estimate's mean wire of 32 ohm per um.
Long nets usually route on the upper layers, which have less (M6 has 12 ohm
per um), so we leave the spine's layers and the partitions' ``bcast_`` and
``wake_`` pins as they are.
The ``prev_tag`` path needs no change to the RTL.

Scan enable
-----------

Both failing endpoints are the ``scan_en`` pins of ``u_queue0`` and
``u_queue1``. The port has a budget of 530 ps, and the partition's routed
view wants its ``scan_en`` by 705 ps, which leaves 175 ps for the 233 um from
the port at x = 233.9 um to ``u_queue0``. The best buffered wire takes 85 ps
of that. The partition's own budget for ``scan_en`` in ``func`` is 450 ps,
below the top's 530 ps, so only the partition's spare time lets this path
meet. Sign-off holds ``scan_en`` at 0 in ``func`` and runs shift at 10 ns, so
no sign-off check sees it, but the flow times it because the layout leaves
``scan_en`` free.

A buffer of its own for the partitions' enables, on the port's net, did not
help. Placement and repair merged it back into the top's scan enable tree,
and kept by dont_touch it stood at the end of two other buffers. The worst
slack was -80.8, -23.1, -79.3 and -134.6 ps over four runs of three forms of
it, against -65.9 and -107.3 ps without, so it followed the placement's draw
and not the branch. Run 3 moves the port to the middle of the north edge
instead.

Band fences
-----------

Only registers keep their module's name after synthesis, so a fence can hold
registers only. We tried inclusive regions, each placed by instance names.

=====================================================  ======================  ======================
Regions                                                Worst functional slack  Without regions
=====================================================  ======================  ======================
Busy table, D1, spine and ROB pointers in the middle   -474 ps                 -3 ps
90 um, ROB banks 0 and 1 west and 2 and 3 east
Busy table, D1 and spine in the middle 90 um, seed 1   +6 ps                   -3 ps
The same, seed 2                                       -78 ps                  +39 ps
The same, seed 3                                       -129 ps                 -15 ps
The same on the present netlist                        -84 ps                  -4.5 ps
=====================================================  ======================  ======================

The first four rows ran on the older top netlist, the last on the present
one. The first row also had the first form of the scan enable branch below,
which touches only scan enable nets. With the ROB split the estimated wire
grew from 0.52 m to 1.11 m, since
the entries' logic stays between the banks and the head and tail pointers.
The middle region alone also lost on average. Its registers leave their
logic, which the placer then stretches between them and the partitions'
pins. So the band keeps no fences. Left free, the placer puts D1 in the
middle of the band with the APB and core registers above it, the busy table
west of it and D0 at the west end and in two channels. The ROB takes the east
of the band and runs down the channels to the south strip, towards the
partitions' issue pins, whose ROB indices its entries compare.

Utilization
-----------

The 77% of the report counts the partitions. The top's own cells take
4764 um2 of the 12663 um2 left around them, 38%. By area we measured the band
at 41%, the channels at 39% and the south strip at 22% to 33%. So neither the
band nor the channels need to grow.
