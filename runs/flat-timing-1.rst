Flat timing 1
=============

The first flat timing of the whole window, from the project's own check
(``make check-flat-timing``). It links the routed top's netlist with six
copies of the routed partition's netlist, reads each copy's parasitics by
path, and times the top's functional constraints with 5% derates at the slow
and fast corners in the open timer. The inputs are the whole sign-off runs'
layouts and parasitics: the top of ``instruction_window-backend-2`` and the
partition of ``scheduler_queue-backend-2``. Each corner took about five
minutes.

Result
------

=======  ==========  =========  ==========================
Corner   Setup (ps)  Hold (ps)  Loads without parasitics
=======  ==========  =========  ==========================
slow     -71.8       +35.4      0
fast     +146.4      -4.6       0
=======  ==========  =========  ==========================

Worst setup paths at the slow corner::

     -71.8  ldret_tag[0]                    u_spine.g_return[0].tag_q[0]/D
     -50.8  disp_valid[1]                   u_dispatch.slot_valid[1]/D
     -32.0  u_queue1/u_issue.issue_rob_index[5]/QN  u_rob.g_row[6].g_bank[0].issued_q/D

Worst hold path at the fast corner::

      -4.6  u_dispatch.g_queue[0].payload_q[73]/QN  u_dispatch.g_queue[1].dst_tag_q[0]/SI

Diagnosis
---------

* The load-return and dispatch inputs cross from the middle of the south edge
  to registers in the band. On ``ldret_tag[0]`` one buffer drives 51 fF of
  wire and takes 341 ps, where a buffered wire of that length takes about
  120 ps. Setup repair ran at placement and not after routing, so the routed
  detours keep their long unbuffered spans.
* The ROB's issued bits are set from the partitions' ``issue_rob_index``
  outputs, which reach the band from the partitions' south edges.
* The hold misses are scan paths between neighbouring dispatch registers, at
  the fast corner only, by less than 5 ps.

Next
----

A post-route repair stage of the top, scripted as an ECO on the routed
database (setup and hold at both corners), and a second look at where the
``ldret_`` registers stand, since the specification puts them at the spine's
centre, 140 um from their pins.
