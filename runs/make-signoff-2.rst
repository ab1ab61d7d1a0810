make signoff 2
==============

The second end-to-end ``make signoff``, and the first in which every step
passes: a clean clone of commit ``3aad8a4`` beside the project, with an empty
``build/``, built from RTL to GDS and judged by the sign-off command and our
own checks with ``make signoff SIGNOFF_RECORD=1``. Both levels end in
``SIGNOFF PASS``. The run is recorded as ``scheduler_queue-backend-4`` and
``instruction_window-backend-6`` in the table of runs.

What changed since run 1
------------------------

* Select holds back younger entries behind a ready entry that was passed
  over for its broadcast slot (``416d8fe``), found in a second review of the
  plan. The partition keeps its frozen outline (``82c302c``).
* The top's repair after routing aims at 30 ps of setup slack
  (``instruction_window-backend-5``).
* The bench measures the issue rate over 20 cycles from the first cycle in
  which all six ports issue, in three bursts, and gained the review's
  directed cases and tests for the mutants that had survived.

Result
------

=================================  ======  ========
Step                               Result  Time
=================================  ======  ========
layout-scheduler_queue             pass    54 s
views-scheduler_queue              pass    28 s
layout-instruction_window          pass    162 s
signoff-scheduler_queue            pass    856 s
signoff-instruction_window         pass    2506 s
flat-timing                        pass    438 s
port-skew                          pass    0 s
ir-levels                          pass    2 s
floorplan-scheduler_queue          pass    1 s
floorplan-instruction_window       pass    4 s
cells-scheduler_queue              pass    2 s
cells-instruction_window           pass    6 s
reset-x-scheduler_queue            pass    0 s
reset-x-instruction_window         pass    1 s
scan-shift-scheduler_queue         pass    2 s
scan-shift-instruction_window      pass    3 s
=================================  ======  ========

The lock check compared both limits files with the locked copies and passed.
From the two reports::

    SIGNOFF PASS scheduler_queue: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS instruction_window: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS  pass 0.03827 ns, u_broadcast.bcast_tag_inverted[4]$_SDFFE_PP1P_/QN to bcast_tag[4]
    hold/func/FF   pass 0.01158 ns, scan_in[5] to g_entry[13].u_entry.source_tag[0]$_DFF_P_/SI
    setup/func/SS  pass 0.021455 ns, disp_src_tag[69] to u_dispatch.g_slot[2].src_high_q[44]$_DFF_P_/D
    hold/func/FF   pass 0.01738 ns, u_rob.g_row[10].g_bank[2].retirable_q$_SDFF_PP0_/QN to ...retirable_q$_SDFF_PP0_/SI
    bench_issue_per_cycle pass 6 (at least 6)

Figures
-------

=========================  ==================  ====================
Figure                     scheduler_queue     instruction_window
=========================  ==================  ====================
Setup, func (SS)           +38.3 ps            +21.5 ps
Hold, func (FF)            +11.6 ps            +17.4 ps
Setup, shift (SS)          +5.35 ns            +95.5 ps
IR drop, VDD and VSS       0.73%, 0.78%        1.09%, 1.46%
Power (TT, workload)       30.4 mW             196.1 mW
Placed cells               20919               40345
Cell area                  2884 um2            5262 um2
Wire length                173 mm              537 mm
Mutants, all and control   30 of 30, 19 of 20  29 of 30, 18 of 20
Lines and branches         100%, 100%          99.3%, 97.8%
=========================  ==================  ====================

Our checks across the levels:

* Flat timing of the top with the six partition copies, each with its own
  parasitics: +32.4 ps setup at SS (``disp_src_tag[69]`` into the dispatch
  register) and +14.4 ps hold at FF (``disp_payload`` into the same
  registers).
* Port skew: at most 48.1 ps off the mean arrival at SS, against 58.8 ps.
* IR drop of both levels added: 1.82% on ``VDD`` and 2.24% on ``VSS``,
  against 3%.
* Final floorplan: partition utilization 58.4% (48%, -5 to +12 points),
  channels of 11.664 um, outline 2.420 to 1, every pin on its edge.
* SLVT 0.1% in the partition and 0.0% at the top, every cell approved.
* Control outputs known after reset, and every scan chain (8 in the
  partition, 61 at the top) delivers its stream.

What this run does not show
---------------------------

* Power and IR drop rest on the register files' Liberty, which has one
  typical view for all corners, so they are estimates.
* The CI check of the placed partition finds 53.7% of the core used,
  over its band of 48% within 5 points. It is listed in
  ``signoff/pending`` and is not part of this run.
