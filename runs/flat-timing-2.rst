Flat timing 2
=============

Flat timing of the whole window on the layouts of runs
``instruction_window-backend-4`` (commit ``6429f7a``) and
``scheduler_queue-backend-3``, by ``make check-flat-timing`` and
``make check-port-skew``. As in run 1, the check links the top's final
netlist with six copies of the partition's, reads each copy's parasitics by
path from the partition's sign-off run, and times the top's functional
constraints at the slow and fast corners in the open timer. Each corner took
about six minutes.

Result
------

=======  ==========  =========  ==========================
Corner   Setup (ps)  Hold (ps)  Loads without parasitics
=======  ==========  =========  ==========================
slow     +68.6       +26.0      0
fast     +312.6      +6.6       0
=======  ==========  =========  ==========================

Run 1 read -71.8 ps of setup and -4.6 ps of hold. The clean build of commit
``88bf701`` (``make-signoff-1``), which differs from this layout only in the
top's port buffers, read +71.8 ps and +7.6 ps.

Worst setup paths at the slow corner::

     68.6  u_spine.g_return[0].tag_q[3]/QN                 u_queue5/g_entry[29].u_entry.ready[1]/D
     70.2  u_queue5/u_broadcast.bcast_tag_inverted[1]/QN   u_queue0/g_entry[10].u_entry.ready[1]/D
     70.3  u_queue1/u_broadcast.bcast_tag_inverted[4]/QN   u_queue5/g_entry[25].u_entry.ready[1]/D

Worst hold paths at the fast corner::

      6.6  scan_in[52]       u_dispatch.g_queue[2].payload_q[39]/SI
      7.0  disp_payload[84]  u_dispatch.g_slot[0].payload_q[84]/D

The worst setup paths are now the spine's one-cycle loop across the die, a
load-return tag or a queue's broadcast tag into the ready bit of a far queue,
as the specification expects. The worst hold ends are port inputs at the
fast corner, with the 5 ps of hold that the repair stage keeps in hand.

Clock arrival
-------------

At the slow corner the core clock reaches the 19,310 registers at 310.7 ps on
average. The top's port registers lie within +27.3 ps of that mean and each
partition's within 12.2 ps, against a limit of 58.8 ps. The partitions' clock
pins see the edge at 123.9 to 129.9 ps, and their registers' mean lies 1.7 to
7.8 ps before the top's.
