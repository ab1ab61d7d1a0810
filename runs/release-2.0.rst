Release 2.0
===========

The release run of commit ``7587a14``. A clean clone of that commit beside
the project, with an empty ``build/``, was built from RTL to GDS and judged
by ``make signoff SIGNOFF_RECORD=1``, which ran every step below. It builds
the partition and the top of release 2.0, their views, and the metal-only
rehearsal on a scratch copy of the routed top
(``runs/instruction_window_metal-2.rst``). ``signoff run --release`` then ran
on the partition and on the top on the same build, beside the last steps of
``make signoff``.

make signoff
------------

====================================  ======  ========
Step                                  Result  Time
====================================  ======  ========
layout-scheduler_queue                pass    61 s
views-scheduler_queue                 pass    33 s
layout-instruction_window             pass    305 s
views                                 pass    26 s
check-views                           pass    14 s
layout-metal-rehearsal                pass    77 s
metal-eco-guard                       pass    14 s
signoff-scheduler_queue               pass    1216 s
signoff-instruction_window            pass    3296 s
signoff-metal-rehearsal               pass    3080 s
flat-timing                           pass    554 s
port-skew                             pass    1 s
ir-levels                             pass    3 s
floorplan-scheduler_queue             pass    2 s
floorplan-instruction_window          pass    7 s
footprint-scheduler_queue             pass    2 s
footprint-instruction_window          pass    9 s
cells-scheduler_queue                 pass    4 s
cells-instruction_window              pass    9 s
cells-placed-scheduler_queue          pass    3 s
cells-placed-instruction_window       pass    8 s
spares-scheduler_queue                pass    3 s
spares-instruction_window             pass    11 s
reset-x-scheduler_queue               pass    1 s
reset-x-instruction_window            pass    4 s
scan-shift-scheduler_queue            pass    1 s
scan-shift-instruction_window         pass    6 s
====================================  ======  ========

The whole run took 8,751 s. From the three reports::

    SIGNOFF PASS scheduler_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS instruction_window: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS instruction_window_metal: 31 passed; not applicable: antenna, rebuilt, record

    setup/func/SS   pass 0.026268 ns, wake_tag[37] to g_entry[18].u_entry.ready[1]$_DFF_P_/D (partition)
    hold/func/FF    pass 0.018079 ns, u_dispatch.dispatch_payload[17]$_DFF_P_/QN to u_dispatch.dispatch_payload[14]$_DFF_P_/SI (partition)
    setup/func/SS   pass 0.036254 ns, u_queue1/bcast_tag[5] to u_queue5/wake_tag[13] (top)
    hold/func/FF    pass 0.018194 ns, disp_payload[315] to u_dispatch.g_slot[3].payload_q[39]$_DFF_P_/D (top)
    faults          pass read_data_reset caught by bench:run/test=core_reset (top)
    frozen          pass base_layers, ports, pins, pin_order, outline, clock_tree (rehearsal)
    goals           pass cells added, removed, resized and moved 0, nets rerouted 3 of at most 10 (rehearsal)
    faults          pass buffer_output_open caught by structure:undriven (rehearsal)

Both levels rebuilt byte for byte: the clone's ``final.def`` of each level
has the md5 of the development build's at the same commit
(``d003a69bbf5178bae72455c607b06528`` for the partition,
``a791ce0de8bc721acff4ef4ada005bb2`` for the top). A later rebuild of the
layout targets of ``7587a14`` on another machine of the same kind gave both
again (``runs/diagnosis-900-1.rst``).

signoff run --release
---------------------

Both ran with ``-j 4`` into folders of their own, the partition's beside the
top's whole run and the top's beside the rehearsal's::

    SIGNOFF PASS scheduler_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS instruction_window: 31 passed; not applicable: frozen, antenna, rebuilt

``runs/signoff.csv`` holds the rows that the three whole runs recorded.

Targets
-------

=============================  ==================  ===========  ============
Figure                         Target              Release 2.0  Release 1.1
=============================  ==================  ===========  ============
Partition setup at SS          at least +20 ps     +26.3 ps     +38.7 ps
Partition hold at FF           at least +10 ps     +18.1 ps     +12.5 ps
Top setup at SS                at least +20 ps     +36.3 ps     +32.9 ps
Top hold at FF                 at least +10 ps     +18.2 ps     +19.3 ps
Flat setup at SS               at least +20 ps     +42.0 ps     +35.7 ps
Flat hold at FF                at least +10 ps     +16.4 ps     +15.2 ps
=============================  ==================  ===========  ============

Every target is met. Two figures are below release 1.1's:

* The partition's setup. Its worst path is now a wake input into an entry's
  ready bit. On ``wake_tag[49]`` to entry 15, which read +59.2 ps in release
  1.1 and +26.9 ps now, the data path is 29 ps longer, because repair left
  weaker cells on the input's fan-out in this placement (an INVx2 and a BUFx2
  where release 1.1 had an INVx3 and a BUFx4), and the capture clock arrives
  9 ps earlier. The spare clusters moved the placement, and the routed repair,
  aiming at 15 ps, found nothing to gain on those paths.
* The top's hold, by 1.1 ps, on the same kind of path as in release 1.1: a
  ``disp_payload`` input into its D0 register, which the flow repairs to its
  20 ps margin (it read +20.1 ps) and sign-off reads 1.9 ps under that.

Spares and cells
----------------

From ``make signoff``'s spare and placed-cell steps:

==========================  ======================  ======================
Figure                      Partition               Top
==========================  ======================  ======================
Clusters                    15, all with flops      48, 33 with flops, and
                                                    the APB group
Spare cells                 255 of 21,404, 1.19%    774 of 43,169, 1.79%
Reach to a cluster          19.74 um (20)           19.79 um (20)
Reach to a flop, a gate     21.0, 22.8 um (40)      34.3, 35.0 um (40)
East margin, not judged                             10 cells, 64.6 um
Cell area without spares    2,877.1 um2             5,451.6 um2
Power of the spares         0.035 mW                0.289 mW
==========================  ======================  ======================

Both levels' footprints equal release 1.1 (``make check-footprint-LEVEL``).
The placement-stage floorplan check, which ``make signoff`` does not run, was
run on the development build of the same commit, whose layouts are the same
files: the partition's functional cells take 47.9% of its core before the
tree, and the check lists the 30 spare flops of the partition and the 68 of
the top apart from the scan chains.

.. image:: instruction_window-spares.png
   :width: 480

The top with its clusters: red ones hold flops and a clock gate, orange ones
do not, and the APB group is blue. The partition's is
``scheduler_queue-spares.png``.

Not run or not judged
---------------------

* The east margin's cells are reported apart by the spare check and not
  held to the reach.
* Power and IR rest on the typical-only memory views and are estimates.
