instruction_window back end 2
=============================

This run takes the top from the floorplan of run 1's decision through the
clock tree, routing and final files to its first whole sign-off run.

What ran
--------

* Commit 055c076 with the clock reports that d22ea65 adds, by
  ``make final-instruction_window``. The top was synthesized and placed
  again. The partition's views were those of 00:50.
  The same make also rebuilt the partition up to its GDS, since the top's GDS
  depends on it, so the partition's cell in the top's GDS comes from that
  rebuild.
* ``signoff run signoff/instruction_window.toml -j 4``, whole, with the
  supplies fed at the bumps.

Stage results
-------------

==================  ===========  ==========  ===========  ==========  =========
Stage               Setup slow   Hold slow   Setup fast   Hold fast   Runtime
==================  ===========  ==========  ===========  ==========  =========
Placement           -29.4 ps                                          49 s
Clock tree          +34.1 ps     +45.2 ps    +283.5 ps    +20.0 ps    44 s
Global route        -128.4 ps    +8.7 ps     +181.2 ps    -26.5 ps    17 s
Final               -120.2 ps    +32.7 ps    +125.8 ps    -6.3 ps     11 s
==================  ===========  ==========  ===========  ==========  =========

The rows before the final one are on estimated parasitics, the final one on
extracted parasitics. The layout flow leaves the scan enable free, so its
worst setup paths include ``scan_en`` into scan flops (-83 ps at the final
stage), which sign-off's ``func`` mode holds at 0.

* Clock tree: 527 buffers. With the partitions' insertion delay counted
  behind their clock pins, the registers of both levels are clocked 300 to
  394 ps after the port at the slow corner (94 ps apart) and 182 to 240 ps at
  the fast corner (58 ps apart). The partitions' clock pins see their edge at
  162 to 173 ps at the slow corner and 86 to 92 ps at the fast one. On
  extracted parasitics the spread is 113 ps slow and 73 ps fast.
* Repair after the tree added 1,572 buffers for setup and 3,370 for hold.
* Global route: no overflow. 1,757 gcell edges are over their adjusted
  capacity by 3,819 tracks in all.
* Detailed route: 0 violations, also after fill, in 20.8 minutes.
* GDS: the kit's cells and the partition's GDS as the cell
  ``scheduler_queue``, 119 cells shared with the partition and none renamed.

Two repairs tried on this layout and dropped
--------------------------------------------

* Repair on global routes, then an incremental global route. It added 1,571
  buffers and 1,407 hold buffers, and the incremental route overflowed with
  18,677 gcell edges short of tracks, at up to 837% near (236.0, 6.8) um.
* ``repair_routed_timing`` after detailed routing, two rounds. It placed 503
  repeaters, the route left 4,247 violations, and the round was taken back.
  Setup stayed at -120.2 ps and hold at the fast corner went to -5.2 ps.

Sign-off
--------

The run took 61 minutes and ended in ``SIGNOFF FAIL``. Of 30 checks, 22
passed, among them ``routing``, ``lvs``, ``grid``, ``power``, ``ir``,
``clocks``, ``corners``, ``macros`` and ``equiv``.

=======================  ==============================
Figure                   Value
=======================  ==============================
Worst setup, func (SS)   -91.9 ps, 44 endpoints
Worst hold, func (FF)    -4.6 ps, 18 endpoints
Clock latency            360 ps
Clock skew               54 ps
Register clock slew      37 ps
Placed cells             39,525
Cell area                5198 um2
Utilization              77.5%
Wire length              617 mm
Power                    15.4 mW
IR drop, worst net       1.12% (limit 2%)
Router violations        0
=======================  ==============================

Failing checks and their causes:

* ``slack``: the worst setup path runs from ``ldret_tag[0]`` to
  ``u_spine.g_return[0].tag_q[0]``. Its net from ``rebuffer11897`` runs 315 um
  for a hop of 47 um round the crowded south strip. Hold misses by 4.6 ps on
  18 scan inputs of ``u_dispatch.g_queue[1]`` and ``u_rob``, which routing
  took below the 20 ps of the repair after the tree. In ``shift`` the APB
  chain's ``scan_in[60]`` and ``scan_out[60]`` miss by 3.26 and 2.97 ns, since
  their 4 ns budgets count against ``core_clk`` and the 1176 ps bound between
  the clocks then applies.
* ``electrical``: 51 pins over the 0.32 ns slew limit at SS. The worst are
  the partitions' ``test_mode`` pins at 0.72 ns, because the layout flow
  holds ``test_mode`` at 0 and repair built no buffer tree for it. The others
  sit on long nets detoured in the south strip.
* ``drc``: 358 markers of M4.W.3, all in the six partitions over their
  register files. They come with the partition GDS that the make rebuilt
  with the wider macro straps, on which the partition's own ``drc`` has not
  run.
* ``structure``: 9 inputs that the RTL reads nowhere on purpose
  (``apb_paddr[1:0]``, ``apb_pprot`` and four more), with no ``[[allow]]``
  entry.
* ``crossings``: the APB chain's last flop reaches ``scan_out[60]``, timed
  against ``core_clk``, and the core reset synchronizer's first stage drives
  ``credit_reset`` and the APB side's status synchronizer too.
* ``levels``: the partition's last whole run judged its GDS of 00:50, not the
  rebuilt one.
* ``record``: the run went without ``--record``, so ``runs/signoff.csv``
  has no row for the top.

``goals`` stays open on the listed issue rate. Each failure above has a row
in ``signoff/pending``.

The picture ``instruction_window.png`` beside this file is this run's routed
layout, drawn by the flow's picture script from the final DEF without the
supply nets, at half its size.
