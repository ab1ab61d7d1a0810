instruction_window placement 3
==============================

This run plans every top pin, which puts the ``scan_en`` port in the middle
of the north edge. In run 2 the north pins were left to the pin placer, which
put ``scan_en`` at x = 233.9 um, 233 um from ``u_queue0``'s pin.

Pin plan
--------

* The partitions' ``scan_in`` and ``scan_out`` bits sit straight above the
  partitions' own pins, as the execution pins sit below theirs.
* The other north pins form one group at 0.24 um in the order of the
  integration notes, with ``clk`` at the middle of the edge and ``scan_en``
  three slots west of it, at x = 181.60 um. The farthest partition pin is now
  174 um away.
* The rename pins keep their block and take the field order of the
  integration notes within each slot.

Result
------

``make place-instruction_window`` on the netlists of run 1.

==========================  ===============  ===============
Figure                      Run 2            Run 3
==========================  ===============  ===============
Worst setup slack           -18.8 ps         -4.9 ps
Total negative slack        -33.9 ps         -4.9 ps
Failing endpoints           2                1
Worst functional slack      +61.7 ps         +47.0 ps
Worst hold slack            -8.1 ps          -7.7 ps
Top cell area               4764 um2         4852 um2
SLVT share, top             0.0% (3 cells)   0.0% (2 cells)
==========================  ===============  ===============

The only failing endpoint is ``u_queue5/scan_en``, 174 um from the port, at
-4.9 ps. The spine meets by +47.6 ps from a ``bcast_`` register and by
+77.7 ps from a load return tag, and ``prev_tag`` by +199.9 ps. Two other
draws of the placer, before the rename pins took their field order, gave
+10.3 and +2.1 ps, with the worst functional slack at +48.2 and +57.1 ps.

The floorplan check and the placed-design check pass at both levels, and the
placed netlists of both levels, with setup repair, are proved equal to their
RTL.
``instruction_window.png`` beside this record is the picture of this run from
``make picture-instruction_window``, at half its size.

What remains
------------

* ``scan_en`` into the partitions keeps only the partition's spare time, as
  run 2 explains. A ``func`` budget for the partition's ``scan_en`` at or
  above the top's 530 ps plus the wire would make it meet by construction.
* Hold misses by 8 ps before the clock tree, where the back end repairs it.
