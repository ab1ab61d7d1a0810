scheduler_queue synthesis 1
===========================

The first synthesis of the partition at ``QUEUE_DEPTH`` = 32 sets the depth
and the first outline. It ran the project's synthesis script on commit
``1bc8069`` (the first complete partition RTL) with the RVT, LVT and SLVT SS
libraries, the approved cell set and the partition's functional constraints,
at four threads.

Result
------

==========================  ================================================
Figure                      Value
==========================  ================================================
Cells                       15,663 (15,660 standard cells and 3 macros)
Flops                       2,462, and 36 clock gates
Cell area                   2,673.9 um2
SLVT share                  2.4% (383 cells)
Timing estimate at 1176 ps  0 ps by the synthesis tool's layout estimate
Run time                    about 5 s
==========================  ================================================

Decision
--------

The count scales with the depth, and the age matrix with its square, so a
depth of 24 would give about 11,500 cells. Every allowed depth lies below the
planned 24,000 cells, and 32 comes nearest, so ``QUEUE_DEPTH`` stays at 32.
The planned 24,000 included hold buffers, the clock tree and repair, which
synthesis does not add. The placed partition held 17,069 cells, and the
routed one about 19,000 after hold repair.

The outline is drawn by the floorplan script from the cell area of the
synthesized netlist at 48% utilization: 50.976 x 116.640 um, against the
first estimate of 58 x 134 um. The top's die followed at 364.6 x 146.9 um
(2.48 to 1).
