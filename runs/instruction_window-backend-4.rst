instruction_window back end 4
=============================

This run judges the top with the new grid of commit ``5fbda5f`` and the port
buffers of ``6429f7a``. Every check passes but ``goals``, which stays open on
its listed row, so the verdict is ``SIGNOFF OPEN``.

What ran
--------

* The layout of commit ``6429f7a`` by ``make final-instruction_window``,
  with the partition of run ``scheduler_queue-backend-3`` (same GDS and
  views, byte for byte).
* Changes against run 3:

  - M8 and M9 straps of 2.0 um at a 6 um pitch for each pair of rails, in
    place of 1.6 um at 25 um, and M7 straps at 5.4 um in place of 10.8 um.
    The feed points follow the new M9 straps, 21 bumps on ``VDD`` and 18 on
    ``VSS`` at a 50 um pitch for each rail.
  - After the clock tree's repair, each read input that meets anything but
    one buffer gets a BUFx4f of its own under ``set_dont_touch``, and each
    partition's ``test_mode`` pin a buffer beside it. The clean build of
    ``88bf701`` (``make-signoff-1``) had failed ``electrical`` on both.

* ``signoff run signoff/instruction_window.toml -j 4 --record``, whole, then
  ``make check-ir-levels``, ``check-flat-timing`` and ``check-port-skew`` on
  its results.

Stage results
-------------

==================  ===========  ==========  ===========  ==========  =========
Stage               Setup slow   Hold slow   Setup fast   Hold fast   Runtime
==================  ===========  ==========  ===========  ==========  =========
Clock tree          +30.5 ps     +43.1 ps    +268.5 ps    +20.0 ps    30 s
Final               +53.3 ps     +42.3 ps    +297.0 ps    +14.7 ps    167 s
==================  ===========  ==========  ===========  ==========  =========

The final row is on extracted parasitics after the repair stage, and the
runtime covers routing, repair and the final files. Routing and the repair
stage left no router violation.

Sign-off
--------

The run took 72 minutes and ended in ``SIGNOFF OPEN``: 28 checks passed and
``goals`` stayed open on the issue rate.

==========================  =============  =============
Figure                      Run 3          Run 4
==========================  =============  =============
Worst setup, func (SS)      +41.2 ps       +54.0 ps
Worst hold, func (FF)       +13.2 ps       +12.3 ps
Worst setup, shift (SS)     +80.4 ps       +197.8 ps
Clock latency (SS)          333 ps         326 ps
Clock skew                  41 ps          29 ps
Placed cells                40538          39057
Cell area                   5216 um2       5180 um2
Wire length                 531 mm         539 mm
Power (TT, workload)        199 mW         199 mW
IR drop, VDD                4.14%          1.10%
IR drop, VSS                6.86%          1.48%
DRC markers                 0              0
Mutants, all / control      90% / 90%      90% / 90%
Coverage, lines / branches  97.5% / 96.1%  97.5% / 96.1%
==========================  =============  =============

From the report::

    PASS  electrical   13 of 13 items passed, 688 s
    PASS  slack        42 of 42 items passed, 688 s
    PASS  ir           2 of 2 items passed, 2720 s
    PASS  drc          3 of 3 items passed, 4146 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_issue_per_cycle: 4.938 (at least 6) [open: ...]
    SIGNOFF OPEN instruction_window (not signed off): 28 passed; open: goals

The worst setup path is the spine's loop from ``u_spine.g_return[0].tag_q``
to ``u_queue5/wake_tag[51]``, and the worst hold a scan input between two
dispatch registers.

Checks across the levels
------------------------

* IR drop of both levels added (``make check-ir-levels``): 1.83% on ``VDD``
  and 2.26% on ``VSS`` against 3%. The register files' power comes from
  their typical-only Liberty, so the IR figures are estimates.
* Flat timing: +68.6 ps setup at SS and +6.6 ps hold at FF
  (``flat-timing-2.rst``).
* Port skew: every port register within 27.3 ps of its clock's mean at SS,
  against 58.8 ps.

The picture ``instruction_window.png`` beside this file is this run's final
layout, drawn by ``make final-picture-instruction_window`` without the supply
nets, at half its size.
