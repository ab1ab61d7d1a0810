Closing at 900 MHz: trial layouts
=================================

Four trial layouts decided the fixes of commit ``5a63219``, each judged at
placement first and then timed by ``signoff run signoff/<level>_900.toml
--only slack,clocks,sdc`` and ``make timing-classes`` at 1111 ps. The start is
release 2.0 timed at 1111 ps (``runs/diagnosis-900-1.rst``).

============================  =========================================  ===============  ===============
Run                           Change                                     Setup (SS)       Hold (FF)
============================  =========================================  ===============  ===============
2.0 at 1111 ps, partition     none                                       -38.7 ps         +18.1 ps
2.0 at 1111 ps, top           none                                       -28.7 ps         +18.2 ps
2.0 at 1111 ps, flat          none                                       -23.0 ps         n/a
``scheduler_queue-900-1``     SLVT open to repair, ``bcast_`` at 955 ps  +37.0 ps         +18.3 ps
``scheduler_queue-900-2``     and the planned wake fan-out trees         +36.8 ps         +18.0 ps
``instruction_window-900-1``  top on ``-900-2``, SLVT open to repair     +64.1 ps         +13.2 ps
flat of the last two                                                     +61.8 ps         n/a
``instruction_window-900-2``  top on ``-900-2`` without SLVT             +31.8 ps (flow)  +21.4 ps (flow)
============================  =========================================  ===============  ===============

Partition
---------

Opening SLVT to the layout's repair (``scheduler_queue-900-1``) took the
partition from -38.7 to +37.0 ps with 5.5% SLVT. At placement the worst wake
path went from +64.3 ps at 1176 ps in release 2.0 to +70.6 ps at 1111 ps. The
repair still built its chains on the wake nets, only of faster cells.

The planned trees (``scheduler_queue-900-2``) put 72 roots and 1,211 leaves in
the partition, all SLVT. No wake path then came within 80 ps of failing, and
the worst path left is the ``bcast_`` output at +36.8 ps, which holds the
121 ps of its budget. SLVT rose to 9.7% of the partition's 21,762 cells, of
which the trees are 5.9%. The wake trees leave the partition's wake side with
more than 80 ps, which is why the budgets keep the spine at 289 ps and move
nothing more to the wake side.

::

    PASS  slack        36 of 36 items passed, 230 s
    figures: setup_slack_ns=0.036761 hold_slack_ns=0.018004

Top
---

On that partition the top with SLVT open to its repair
(``instruction_window-900-1``) read +64.1 ps at SS and +13.2 ps of hold at
FF, with 7.0% SLVT, and the flat timing of both levels +61.8 ps. Its repair
then needed far fewer buffers: 38,473 placed cells against about 43,200 in
release 2.0. The spare plan is unchanged, so its 774 spares came to 2.01% of
the cells and failed the 2% cap:

::

    check_spares: FAIL instruction_window: 774 spares are 2.01% of 38473 placed cells, more than 2%

Without SLVT (``instruction_window-900-2``) the top's repair reached its 30 ps
aim (+31.8 ps at SS, +21.4 ps hold at FF in the flow's own timing) with
42,550 cells, 0.0% SLVT, and the spare check passed at 1.82%. Main takes this
top: it closes at 900 MHz, the cap on spares holds, and SLVT stays where the
diagnosis shows that it pays.

Determinism
-----------

The partition of the second top run was laid out again from an identical
clock-tree database, and its global route came out different: 5 edges over
the adjusted capacity instead of 6, and -55.2 ps instead of +8.5 ps of setup
after it. Three more runs of the same stage on four threads, and two on one
thread, all gave the +8.5 ps route. Global routing now runs on one thread,
which takes 3.4 s instead of 1.6 s at the partition.

Not run
-------

These trials ran no power, IR, electrical, DRC or LVS check, and the 850 MHz
configurations were not run on them. The whole runs of the development build
that follows do.
