Release 1.0
===========

The release run of commit ``40b0012``. A clean clone of that
commit beside the project, with an empty ``build/``, was built from RTL to GDS
and judged by ``make signoff SIGNOFF_RECORD=1``, which ran every step below.
``signoff run --release`` then ran at both levels on the same build. It is
also the closing run of the partition's new outline
(``scheduler_queue-backend-5``) and of the D0 registers' places
(``instruction_window-backend-7``).

make signoff
------------

=================================  ======  ========
Step                               Result  Time
=================================  ======  ========
layout-scheduler_queue             pass    44 s
views-scheduler_queue              pass    26 s
layout-instruction_window          pass    229 s
views                              pass    23 s
check-views                        pass    10 s
signoff-scheduler_queue            pass    977 s
signoff-instruction_window         pass    2551 s
flat-timing                        pass    477 s
port-skew                          pass    1 s
ir-levels                          pass    2 s
floorplan-scheduler_queue          pass    2 s
floorplan-instruction_window       pass    5 s
cells-scheduler_queue              pass    3 s
cells-instruction_window           pass    8 s
reset-x-scheduler_queue            pass    0 s
reset-x-instruction_window         pass    2 s
scan-shift-scheduler_queue         pass    2 s
scan-shift-instruction_window      pass    4 s
=================================  ======  ========

The whole run took 4,366 s. From the two reports::

    SIGNOFF PASS scheduler_queue: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS instruction_window: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    output_setup/func/SS  pass 0.038726 ns, u_broadcast.bcast_tag_inverted[5]$_SDFFE_PP1P_/QN to bcast_tag[5]
    hold/func/FF          pass 0.012468 ns, disp_payload[3] to u_dispatch.dispatch_payload[3]$_DFF_P_/D
    setup/func/SS         pass 0.032856 ns, u_queue0/bcast_tag[0] to u_queue5/wake_tag[0]
    hold/func/FF          pass 0.019344 ns, disp_payload[86] to u_dispatch.g_slot[0].payload_q[86]$_DFF_P_/D
    goals die_area_um2    pass 62215 (at most 64000)

The clone had no locked limits beside it, so ``lock`` had nothing to compare
in these two runs. It ran in the release runs below. ``record`` wrote the
figures to ``runs/signoff.csv``, which the release runs then compared.

Release runs
------------

``signoff run signoff/<level>.toml --release -j 4`` on the same build, one
level after the other:

======================  ========  ========  ==========================================================
Level                   Result    Time      Not applicable
======================  ========  ========  ==========================================================
``scheduler_queue``     PASS      1,085 s   frozen, antenna, rebuilt, levels, faults
``instruction_window``  PASS      2,455 s   frozen, antenna, rebuilt, faults
======================  ========  ========  ==========================================================

::

    SIGNOFF PASS scheduler_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS instruction_window: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared the project's limits with the locked copies
(``lock`` passed) and the figures with ``runs/signoff.csv`` (``record``
passed). The configurations list no fault, frozen design or rebuilt view, and
the kit has no antenna rules, so those checks had nothing to judge.

Figures
-------

=========================  ==================  ====================
Figure                     scheduler_queue     instruction_window
=========================  ==================  ====================
Outline                    54.000 x 123.120    389.232 x 159.840
Die area                   6,648.5 um2         62,214.8 um2
Setup, func (SS)           +38.7 ps            +32.9 ps
Hold, func (FF)            +12.5 ps            +19.3 ps
Setup, shift (SS)          +5.48 ns            +45.5 ps
IR drop, VDD and VSS       0.73%, 0.78%        1.08%, 1.55%
Power (TT, workload)       30.6 mW             197.0 mW
Placed cells               21030               42848
Cell area                  2,910 um2           5,428 um2
Wire length                175 mm              555 mm
Mutants, all and control   30 of 30, 20 of 20  29 of 30, 18 of 20
Lines and branches         100%, 100%          99.3%, 97.8%
=========================  ==================  ====================

Our checks across the levels:

* Flat timing of the top with the six partition copies, each with its own
  parasitics: +35.7 ps setup at SS (``u_queue0``'s broadcast tag into a
  ready bit of ``u_queue5``) and +15.2 ps hold at FF (``disp_payload[86]``
  into its D0 register).
* Port skew: at most 24.9 ps off the mean arrival at SS, against 58.8 ps.
* IR drop of both levels added: 1.80% on ``VDD`` and 2.33% on ``VSS``,
  against 3%.
* Final floorplan: partition utilization 52.6% (48%, -5 to +12 points),
  channels of 11.664 um, outline 2.435 to 1, every pin on its edge.
* SLVT 0.4% in the partition and 0.0% at the top, every cell approved.
* Control outputs known after reset, and every scan chain (8 in the
  partition, longest 320 flops, and 61 at the top, longest 378) delivers its
  stream.
* Both abstracts equal the routed pins, and every judged port of both Liberty
  views lies within 2.3 ps of the routed level at SS and FF.

Against the last whole run (``make-signoff-2``, commit ``3aad8a4``), hold
rose at every level (+11.6 to +12.5 ps in the partition, +17.4 to +19.3 ps at
the top, +14.4 to +15.2 ps flat), and the top's setup rose from +21.5 to
+32.9 ps.

What this run does not show
---------------------------

* Power and IR drop rest on the memories' Liberty, which has one typical view
  for all corners, so they are estimates.
* The top's three surviving mutants are answered by RTL assertions, which the
  mutants check removes (``doc/verification.rst``).
* No silicon, package or chip-level figure. The IR drop covers the block from
  its bumps down.
