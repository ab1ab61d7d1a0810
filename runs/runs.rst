Layout runs
===========

Each run that decided something has a row here, with slacks at SS, a level's own cell area and a record beside this file.

================================  ==================  ===============  =========  ========  ========  ========  ===  ========
Run                               Level               Stage reached    WNS        TNS       Hold      Overflow  DRC  Area
================================  ==================  ===============  =========  ========  ========  ========  ===  ========
``instruction_window-place-1``    instruction_window  place            -293.0 ps  -79.6 ns  -7.8 ps   n/a       n/a  4824 um2
``instruction_window-place-2``    instruction_window  place            -18.8 ps   -33.9 ps  -8.1 ps   n/a       n/a  4764 um2
``instruction_window-place-3``    instruction_window  place            -4.9 ps    -4.9 ps   -7.7 ps   n/a       n/a  4852 um2
``scheduler_queue-synth-1``       scheduler_queue     synth            0.0 ps     0.0 ns    n/a       n/a       n/a  2674 um2
``scheduler_queue-backend-1``     scheduler_queue     sign-off         +56.2 ps   0.0 ns    -0.02 FF  0         0    2775 um2
``scheduler_queue-backend-2``     scheduler_queue     sign-off         +35.1 ps   0.0 ns    +8.4 FF   0         0    2844 um2
``scheduler_queue-grid-1``        scheduler_queue     sign-off         +14.0 ps   0.0 ns    +12.4 FF  0         0    2845 um2
``instruction_window-backend-1``  instruction_window  global route     +39.9 ps   0.0 ns    +20.0 FF  4035      n/a  5494 um2
``instruction_window-backend-2``  instruction_window  sign-off         -91.9 ps   -0.61 ns  -4.6 FF   0         0    5198 um2
``scheduler_queue-backend-3``     scheduler_queue     sign-off         +33.4 ps   0.0 ns    +10.2 FF  0         0    2848 um2
``instruction_window-backend-3``  instruction_window  sign-off         +41.2 ps   0.0 ns    +13.2 FF  0         0    5216 um2
``instruction_window-backend-4``  instruction_window  sign-off         +54.0 ps   0.0 ns    +12.3 FF  0         0    5180 um2
``instruction_window-backend-5``  instruction_window  routed           +21.5 ps   0.0 ns    +17.4 FF  0         0    n/a
``scheduler_queue-backend-4``     scheduler_queue     sign-off         +38.3 ps   0.0 ns    +11.6 FF  0         0    2884 um2
``instruction_window-backend-6``  instruction_window  sign-off         +21.5 ps   0.0 ns    +17.4 FF  0         0    5262 um2
``instruction_window-views-1``    instruction_window  views            +34.3 ps   0.0 ns    +15.8 FF  0         0    n/a
``scheduler_queue-backend-5``     scheduler_queue     sign-off         +38.7 ps   0.0 ns    +12.5 FF  0         0    2910 um2
``instruction_window-backend-7``  instruction_window  routed           +32.9 ps   0.0 ns    +15.0 FF  0         0    n/a
``release-1.0``                   scheduler_queue     sign-off         +38.7 ps   0.0 ns    +12.5 FF  0         0    2910 um2
``release-1.0``                   instruction_window  sign-off         +32.9 ps   0.0 ns    +19.3 FF  0         0    5428 um2
``instruction_window_eco-1``      instruction_window  ECO, sign-off    +32.9 ps   0.0 ns    +19.3 FF  0         0    5428 um2
``release-1.1``                   scheduler_queue     sign-off         +38.7 ps   0.0 ns    +12.5 FF  0         0    2910 um2
``release-1.1``                   instruction_window  sign-off         +32.9 ps   0.0 ns    +19.3 FF  0         0    5428 um2
``release-1.1``                   instruction_window  ECO, sign-off    +32.9 ps   0.0 ns    +19.3 FF  0         0    5428 um2
``scheduler_queue-views-2``       scheduler_queue     views            n/a        n/a       n/a       n/a       n/a  n/a
``instruction_window_metal-1``    instruction_window  metal, sign-off  +39.4 ps   0.0 ns    +17.7 FF  0         0    5638 um2
``release-2.0``                   scheduler_queue     sign-off         +26.3 ps   0.0 ns    +18.1 FF  0         0    2913 um2
``release-2.0``                   instruction_window  sign-off         +36.3 ps   0.0 ns    +18.2 FF  0         0    5552 um2
``instruction_window_metal-2``    instruction_window  metal, sign-off  +36.3 ps   0.0 ns    +18.1 FF  0         0    5552 um2
``diagnosis-900-1``               scheduler_queue     timing, 1111 ps  -38.7 ps   -1.55 ns  +18.1 FF  0         0    2913 um2
``diagnosis-900-1``               instruction_window  timing, 1111 ps  -28.7 ps   -0.57 ns  +18.2 FF  0         0    5552 um2
``scheduler_queue-900-1``         scheduler_queue     timing, 1111 ps  +37.0 ps   0.0 ns    +18.3 FF  0         0    n/a
``scheduler_queue-900-2``         scheduler_queue     timing, 1111 ps  +36.8 ps   0.0 ns    +18.0 FF  0         0    n/a
``instruction_window-900-1``      instruction_window  timing, 1111 ps  +64.1 ps   0.0 ns    +13.2 FF  0         0    n/a
``instruction_window-900-2``      instruction_window  routed           +31.8 ps   0.0 ns    +21.4 FF  0         0    n/a
``release-3.0``                   scheduler_queue     sign-off, 900    +39.2 ps   0.0 ns    +10.7 FF  0         0    2978 um2
``release-3.0``                   scheduler_queue     sign-off, 850    +104.2 ps  0.0 ns    +10.7 FF  0         0    2978 um2
``release-3.0``                   instruction_window  sign-off, 900    +44.9 ps   0.0 ns    +16.0 FF  0         0    5388 um2
``release-3.0``                   instruction_window  sign-off, 850    +109.9 ps  0.0 ns    +16.0 FF  0         0    5388 um2
``instruction_window_metal-4``    instruction_window  metal, sign-off  +44.9 ps   0.0 ns    +16.0 FF  0         0    5388 um2
================================  ==================  ===============  =========  ========  ========  ========  ===  ========

Runs ``scheduler_queue-backend-4`` and ``instruction_window-backend-6`` are the
two whole runs of ``make signoff`` at commit ``3aad8a4``, recorded together in
``make-signoff-2.rst``. Run ``instruction_window-backend-5`` was judged by the
``slack`` and ``electrical`` checks alone. Run ``instruction_window-views-1``
checked the views against the routed levels, with the flow's own slacks, on
the layout scripts of ``c7b559f``.

Run ``scheduler_queue-backend-5`` drew the partition's outline again, and its
sign-off figures are those of the release run on the same layout. Run
``instruction_window-backend-7`` decided where the D0 registers stand, with
the flow's own slacks on the router's extraction. The two ``release-1.0`` rows
are the whole runs of ``make signoff`` at commit ``40b0012``, followed by the
release runs, recorded in ``release-1.0.rst``.

Run ``instruction_window_eco-1`` is the functional ECO of release 1.1 on the
routed top of release 1.0, and the three ``release-1.1`` rows are the whole
runs of ``make signoff`` at commit ``e4b6e8b`` (the partition, the top of
release 1.0 and the ECO'd top), recorded in ``release-1.1.rst``.

Run ``scheduler_queue-views-2`` wrote the partition's Liberty views again,
with the record memory's extra derate, from the routed partition of the
release 1.1 build, and checked them. It laid nothing out, so its row holds no
slack or area.

Run ``instruction_window_metal-1`` was the first trial of the metal-only ECO
stage, on a development top of release 2.0. The two ``release-2.0`` rows are
the whole runs of ``make signoff`` at commit ``7587a14``, followed by the
release runs, and ``instruction_window_metal-2`` is the rehearsal of that
run, all recorded in ``release-2.0.rst``.

The ``diagnosis-900-1`` rows time the layouts of release 2.0 at 1111 ps, with
release 2.0's area. The ``-900`` rows are the trial layouts of
``closing-900-1.rst``, timed at 1111 ps by sign-off's timing checks alone, so
their area is not given. The last is the flow's own routed timing.

The four ``release-3.0`` rows are the whole runs of the release run at commit
``98ac717``, one layout judged at 900 MHz and at 850 MHz, recorded in
``release-3.0.rst`` with the earlier run at ``b61dfd4``, whose pins had moved
(partition +41.0 ps and +14.8 ps, top +34.1 ps and +18.1 ps at 900 MHz). The
APB mend between them is ``apb-handshake-1.rst``. Run ``instruction_window_metal-4`` is the
metal-only rehearsal of the release run at ``98ac717``, signed off at
900 MHz.
