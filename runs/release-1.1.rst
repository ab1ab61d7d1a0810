Release 1.1
===========

The release run of commit ``e4b6e8b``. A clean clone of that commit beside
the project, with an empty ``build/``, was built from RTL to GDS and judged
by ``make signoff SIGNOFF_RECORD=1``, which ran every step below. It builds
the partition, the top of release 1.0 and the ECO on that top
(``runs/instruction_window_eco-1.rst``). ``signoff run --release`` then ran
on the partition and on the ECO's configuration on the same build.

make signoff
------------

====================================  ======  ========
Step                                  Result  Time
====================================  ======  ========
layout-scheduler_queue                pass    52 s
views-scheduler_queue                 pass    33 s
layout-instruction_window             pass    190 s
views                                 pass    18 s
check-views                           pass    9 s
layout-instruction_window_eco         pass    43 s
views-eco                             pass    16 s
check-views-eco                       pass    8 s
signoff-scheduler_queue               pass    841 s
signoff-instruction_window            pass    2588 s
signoff-instruction_window_eco        pass    2932 s
flat-timing                           pass    563 s
port-skew                             pass    0 s
ir-levels                             pass    2 s
floorplan-scheduler_queue             pass    3 s
floorplan-instruction_window          pass    6 s
cells-scheduler_queue                 pass    3 s
cells-instruction_window              pass    11 s
reset-x-scheduler_queue               pass    1 s
reset-x-instruction_window            pass    2 s
scan-shift-scheduler_queue            pass    1 s
scan-shift-instruction_window         pass    4 s
flat-timing-eco                       pass    539 s
port-skew-eco                         pass    0 s
ir-levels-eco                         pass    2 s
floorplan-instruction_window_eco      pass    6 s
cells-instruction_window_eco          pass    6 s
reset-x-instruction_window_eco        pass    1 s
scan-shift-instruction_window_eco     pass    7 s
====================================  ======  ========

The whole run took 7,887 s. From the three reports::

    SIGNOFF PASS scheduler_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS instruction_window: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS instruction_window_eco: 31 passed; not applicable: antenna, rebuilt, record

    setup/func/SS   pass 0.032856 ns, u_queue0/bcast_tag[0] to u_queue5/wake_tag[0]
    hold/func/FF    pass 0.019344 ns, disp_payload[86] to u_dispatch.g_slot[0].payload_q[86]$_DFF_P_/D
    frozen          pass ports, pins, pin_order, outline, clock_tree, placement, layers V7 to M9
    faults          pass rtl_patch_undone caught by bench:run/test=core_reset

The top of release 1.0 came out with the ``final.def`` of the release 1.0
run, byte for byte, and the ECO's ``final.def`` equals the one of
``instruction_window_eco-1``. ``record`` wrote the figures of the three runs
to ``runs/signoff.csv``, which the release runs then compared.

Release runs
------------

``signoff run signoff/<configuration>.toml --release -j 4`` on the same
build, one after the other:

==========================  ========  ========  ==========================================
Configuration               Result    Time      Not applicable
==========================  ========  ========  ==========================================
``scheduler_queue``         PASS      876 s     frozen, antenna, rebuilt, levels, faults
``instruction_window_eco``  PASS      2,825 s   antenna, rebuilt
==========================  ========  ========  ==========================================

::

    SIGNOFF PASS scheduler_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS instruction_window_eco: 32 passed; not applicable: antenna, rebuilt

Both release runs compared the project's limits with the locked copies
(``lock`` passed) and the figures with ``runs/signoff.csv`` (``record``
passed, 19 and 20 figures). In the ECO's run ``frozen`` passed 11 items and
``faults`` caught the planted release 1.0 RTL. The kit has no antenna rules
and no configuration names a rebuilt view, so those checks had nothing to
judge.

Figures
-------

=========================  ==================  ====================  ====================
Figure                     scheduler_queue     instruction_window    ECO'd top (1.1)
                                               (1.0)
=========================  ==================  ====================  ====================
Outline                    54.000 x 123.120    389.232 x 159.840     389.232 x 159.840
Die area                   6,648.5 um2         62,214.8 um2          62,214.8 um2
Setup, func (SS)           +38.7 ps            +32.9 ps              +32.9 ps
Hold, func (FF)            +12.5 ps            +19.3 ps              +19.3 ps
Setup, shift (SS)          +5.67 ns            +45.5 ps              +56.0 ps
IR drop, VDD and VSS       0.73%, 0.78%        1.08%, 1.55%          1.08%, 1.55%
Power (TT, workload)       30.6 mW             197.0 mW              197.0 mW
Placed cells               21,030              42,848                42,848
Synthesized cells          16,253              21,253                20,381
Cell area                  2,910 um2           5,427.9 um2           5,427.8 um2
Wire length                175 mm              555 mm                555 mm
Mutants, all and control   30 of 30, 20 of 20  29 of 30, 18 of 20    29 of 30, 18 of 20
Lines                      164 of 164          602 of 606 (99.34%)   600 of 604 (99.34%)
Branches                   42 of 42            174 of 178 (97.75%)   174 of 177 (98.31%)
Cells added, removed       n/a                 n/a                   5, 5
Cells resized, moved       n/a                 n/a                   2, 0
Nets rerouted              n/a                 n/a                   24
=========================  ==================  ====================  ====================

The ECO's shift-mode setup rose because its worst path, from
``u_apb.access_register[0]`` into the read data, lost the reset gate. Line
coverage of the ECO is 99.338% against 99.340%: the two lines of the read
data's reset that the ECO removed were covered, and the four lines left
uncovered are the same unreachable defaults in both (``window_core_regs``
and ``window_flush``). Branch coverage rose, as the ECO's bench covers the
test-mode branch of ``reset_sync``.

Our checks across the levels, the same on both tops:

* Flat timing of the top with the six partition copies, each with its own
  parasitics: +35.7 ps setup at SS (``u_queue0``'s broadcast tag into a
  ready bit of ``u_queue5``) and +15.2 ps hold at FF (``disp_payload`` into
  its D0 register).
* Port skew: at most 24.8 ps off the mean arrival at SS, against 58.8 ps.
* IR drop of both levels added: 1.80% on ``VDD`` and 2.33% on ``VSS``,
  against 3%.
* Final floorplan: channels of 11.664 um, outline 2.435 to 1, all 2,084 pins
  on their planned edge.
* SLVT 0.4% in the partition and 0.0% at the top, every cell approved.
* Control outputs known after reset, and all 8 and 61 scan chains deliver
  their stream (the longest 378 flops at the top).
* Both abstracts equal the routed pins, and every judged port of the Liberty
  views of the partition and of both tops lies within 2.3 ps of the routed
  level at SS and FF.

Against release 1.0 no slack is thinner at any level or flat, and the die,
outline and pins are those of release 1.0.

What this run does not show
---------------------------

* Power and IR drop rest on the memories' Liberty, which has one typical view
  for all corners, so they are estimates.
* The top's three surviving mutants, the same in both tops, are answered by
  RTL assertions, which the mutants check removes (``doc/verification.rst``).
* The partition's Liberty view still leaves out the record memory's extra 5%
  derate on ``record_data``.
* No silicon, package or chip-level figure.
