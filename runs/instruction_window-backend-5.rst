instruction_window back end 5
=============================

The first layout of the top around the partition with the passed-over mark
(commit ``416d8fe``). The partition kept its outline and pins, but the top's
routed setup slack fell from +53 ps to +9 ps in the flow. This run decided the
top's repair margin after routing.

What ran
--------

* ``make backend`` on commit ``416d8fe`` with the outline frozen as in
  ``82c302c``, in a separate build folder.
* ``signoff run signoff/instruction_window.toml --only slack,electrical``
  after each layout, with the partition of that build.

Cause
-----

The worst path runs from a load-return register at the spine's centre to the
far partition's ``wake_tag`` pins. Against the layout of run 4 the top's
clock reached the register 45 ps later, which the partition's pin took back
in part, but the buffered wire to ``u_queue5`` took 378 ps instead of 304::

    397.2  clock network delay (propagated)
    466.0 v u_spine.g_return[0].tag_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    558.2 ^ rebuffer5156/Y (BUFx3_ASAP7_75t_R)
    ...
    844.0 ^ u_queue5/wake_tag[51] (scheduler_queue)
      8.7   slack (MET)

The top's own netlist was unchanged, so the loss came from the partition's
new timing views and the placement and repair that followed them. The repair
stage after routing stopped at its margin of 5 ps and did not pull the path
back.

Fix
---

The top's routed repair now aims at 30 ps of setup slack (the partition keeps
5 ps, where sign-off reads about 25 ps more than the flow).

==========================  ==============  ==============
Figure                      Margin 5 ps     Margin 30 ps
==========================  ==============  ==============
Flow, setup slow            +8.7 ps         +32.0 ps
Flow, hold fast             +10.1 ps        +10.1 ps
Sign-off slack, setup SS    +7.0 ps         +21.5 ps
Sign-off slack, hold FF     +17.4 ps        +17.4 ps
Sign-off electrical         pass            pass
==========================  ==============  ==============

Only ``slack`` and ``electrical`` were run on these layouts. The whole run of
the final commit is in ``make-signoff-2.rst``.
