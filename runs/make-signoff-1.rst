make signoff 1
==============

The first end-to-end ``make signoff``: a clean clone of commit ``88bf701``,
with an empty ``build/`` and ``HOME``, built from RTL to GDS and judged by the
sign-off command and our own checks in one command,
``make signoff SIGNOFF_RECORD=1``.

What ran
--------

Synthesis, layout and the partition's views of both levels, the whole
sign-off run of the partition and then of the top, and the checks across the
levels. The clone stood outside the project's parent folder, so the lock
check had nothing to compare (``N/A``).

The clean build gave the same partition GDS, LEF and Liberty views, byte for
byte, as the build that run ``scheduler_queue-backend-3`` judged, and the same
final DEF of the top as our own build of that commit.

Result
------

=================================  ======  ========
Step                               Result  Time
=================================  ======  ========
layout-scheduler_queue             pass    95 s
views-scheduler_queue              pass    65 s
layout-instruction_window          pass    325 s
signoff-scheduler_queue            pass    1861 s
signoff-instruction_window         FAIL    2793 s
flat-timing                        pass    724 s
port-skew                          pass    1 s
ir-levels                          FAIL    1 s
floorplan-scheduler_queue          pass    2 s
floorplan-instruction_window       pass    10 s
cells-scheduler_queue              pass    4 s
cells-instruction_window           pass    14 s
reset-x-scheduler_queue            pass    1 s
reset-x-instruction_window         pass    2 s
scan-shift-scheduler_queue         pass    2 s
scan-shift-instruction_window      pass    7 s
=================================  ======  ========

* The partition's run ended in ``SIGNOFF PASS`` with the figures of run
  ``scheduler_queue-backend-3``.
* The top's run failed ``electrical`` and was stopped after 47 minutes,
  before ``drc``, ``gatesim`` and ``mutants`` had finished, since the fault
  was already clear::

      fail slew/func/SS: 10 pins over; worst u_queue5/test_mode 0.7228 ns (at most 0.32)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_rst_n

  Every other check that had ended passed, among them ``slack``, ``ir``
  (1.10% on ``VDD`` and 1.48% on ``VSS`` with the new top grid), ``lvs``,
  ``routing``, ``crossings`` and ``clocks``. The fix is commit ``6429f7a``,
  judged in run ``instruction_window-backend-4``.
* ``ir-levels`` failed as it must, since the stopped run wrote no report.
* Flat timing of the six partition copies and the top: +71.8 ps setup at
  SS and +7.6 ps hold at FF (details in ``flat-timing-2.rst``).
* Port skew at the partitions' and the top's port registers and the final
  floorplan, cell, reset and scan checks passed.

The summary is printed by ``make signoff`` and kept in
``build/signoff_checks/signoff_logs/summary.txt``.
