Diagnosis of release 2.0 at 900 MHz
====================================

We rebuilt both levels of release 2.0 (the layout targets of 7587a14; the
``final.def`` md5 of the partition and the top matched the release record,
``d003a69bbf5178bae72455c607b06528`` and ``a791ce0de8bc721acff4ef4ada005bb2``)
and timed them, without laying them out again, with the 900 MHz
constraints: a core period of 1111 ps, the top's external budgets unchanged in
picoseconds, and the partition's budgets of 2.0. The partition and the top
were timed by ``signoff run signoff/<level>_900.toml --only slack,clocks,sdc``
and flat by ``make timing-classes GRADE=900``, which reads the same runs'
netlists and SS parasitics. The worst setup path of every endpoint within
50 ps is classed by ``scripts/timing_classes.py``. The ten worst paths of each
class, stage by stage with cell and wire delay apart, are in
``runs/diagnosis-900-1/`` (partition, top and flat).

Failing endpoints by class
--------------------------

The last column counts the distinct cells on the worst path of each failing
endpoint, the least that a threshold swap on that class would take.

=========  ========================  =================  ========  ==========  ==================
Level      Class                     Failing endpoints  TNS (ps)  Worst (ps)  Cells on the paths
=========  ========================  =================  ========  ==========  ==================
partition  wake input                64                 -1143.3   -38.7       634
partition  ``bcast_`` output         9                  -304.5    -34.0       18
partition  local loop                11                 -94.0     -15.6       130
partition  internal                  1                  -8.6      -8.6        23
top        spine loop                20                 -231.5    -28.7       147
top        load return to ``wake_``  23                 -337.3    -25.1       155
top        ``disp_`` input           1                  -3.8      -3.8        11
flat       spine loop                22                 -225.9    -23.0       278
flat       local loop                230                -1702.2   -17.6       2068
flat       top register to ready     16                 -91.6     -14.7       250
flat       partition internal        6                  -51.7     -8.6        138
=========  ========================  =================  ========  ==========  ==================

No memory, APB, reset or other port path fails, and none comes within 50 ps
but ``done_`` (+0.4 ps at the partition) and ``record_data`` (+39.2 ps).
Hold does not depend on the period: the partition read +18.1 ps at FF, as in
release 2.0.

Causes
------

* Wake input. On ``wake_tag[37]`` the pin is followed by a port buffer and
  five repair buffers and inverters (``BUFx2``, ``INVx1``, ``BUFx3``, all LVT),
  which take 270 ps before the first compare gate. Each wake bit feeds about
  200 compare pins in both polarities (20 on the pin, 103 behind an
  inverter, 82 behind a second one). The chain leaves 109 ps of slew into
  RVT ``AO32x1`` and ``AO33x2`` compares, which then take 89 and 65 ps. Wire
  is 32 ps of the path's 649 ps.
* ``bcast_`` output. The 2.0 split gives the partition 121 ps from its clock
  to the pin at 1176 ps, and only 56 ps at 1111 ps with the same 1020 ps
  output delay. The path takes about 90 ps.
* Local loop. The winner's own tag reaches the 96 own compares through two
  ``INVx2`` repair inverters (158 ps), and the select and mux cells are RVT
  or LVT: 963 ps of the 1111 ps.
* Top spine loop. From ``u_queue1/bcast_tag[5]`` to ``u_queue5/wake_tag[13]``
  the spine takes nine repeaters over about 340 um, ``BUFx2`` to ``BUFx12f``
  in LVT, 301 ps against the 225 ps that the loop table planned with five
  ``BUFx12f``. The far end's setup comes from the partition's view, so the
  partition's wake path counts here too.
* Load return to ``wake_``. The two load-return tag registers at the spine's
  centre reach the far partitions' wake pins through eight small repeaters
  (290 ps).
* ``disp_`` input. One bit crosses nine repair buffers to its D0 register.
* Flat. The same causes, added across the boundary: the spine through the
  top's repeaters into the partition's wake chain, and the local loop, which
  flat timing reads a few ps worse than the partition alone.

Plan for each class
-------------------

=========================  ===================================================  =====================
Class                      Fix, judged at placement                             SLVT cells needed
=========================  ===================================================  =====================
wake input                 A planned tree for each wake pin: an SLVT root at    about 1,300, the tree
                           the pin and an SLVT leaf for every 12 compare pins,
                           placed at its cluster's centre, in place of the
                           chains. SLVT open to repair after it.
``bcast_`` output          The partition's budgets derived again at 1111 ps     none
                           (``doc/timing.rst``): output delay 955 ps, so the
                           register keeps its 121 ps
local loop                 SLVT open to the layout's repair, which takes it     130 on today's paths
                           for select, the mux and the own tag's buffers
top spine and load return  The partition's faster wake input, and SLVT open     300 on today's paths
                           to the top's repair for the spine's repeaters
``disp_`` input            SLVT open to the top's repair                        11
=========================  ===================================================  =====================

The wake cone of a partition holds 8,961 combinational cells, against a 25%
cap of about 5,350 of its 21,400 cells, so SLVT cannot serve every compare,
as the plan expected. The tree and the repair's own choices must fit under
the cap, which the cell check counts on every final netlist. Release 2.0 used
SLVT for 0.3% of the partition and 0.0% of the top.

What was not done
-----------------

The hold figures of the top and the electrical, power and IR checks were not
run in this diagnosis, since the period changes neither the layout nor the
hold checks.
