instruction_window metal-only ECO 1
===================================

The rehearsal of the metal-only ECO stage (``eco/metal_eco.tcl``) on a routed
top of release 2.0 with spare cells. One spare buffer of the band is put on a
net with a single load, so that the driver reaches its load through the
buffer. No cell is added, removed, moved or resized, and only connections and
wires change. The layout is a scratch copy and is never released.

Every figure below comes from a scratch build of the 2.0 top made in the
development build at commit ``17670e3``, with the top's floorplan and
placement scripts (``flow/instruction_window/floorplan.tcl`` and
``place.tcl``) changed in the working tree beyond that commit. The partition
came from the same build. This branch does not hold the spare flow, so make
took the routed top and the partition's GDS as they were (``make -o
build/instruction_window/final.odb -o build/scheduler_queue/final.gds``).

What ran
--------

The layout and the whole runs are of commit ``d613dab`` of this branch, at 4
threads, and the ``--only`` runs before that commit read the same layout. The
candidate count below is from a rerun at ``b089c05``, which changed only its
message.

* ``make metal-candidates`` (9 s), which lists the nets that a spare buffer of
  the band or a channel could split.
* ``make metal-final``: the edit stage with ``eco/rehearsal_edits.tcl`` (22 s),
  ``flow/final.tcl`` on its database (7 s) and the merged GDS.
* ``make metal-picture``, and ``make test-metal-eco-guard`` on three bad edit
  lists (15 s in all).
* ``signoff run signoff/instruction_window_metal.toml`` with ``--only
  logic``, ``--only routing`` and ``--only timing``, each passed.
* ``signoff run signoff/scheduler_queue.toml -j 4 --record`` on the
  partition (18 minutes, ``SIGNOFF PASS``), since the top's ``levels`` check
  needs a passing whole run of the partition on the same GDS.
* ``signoff run signoff/instruction_window_metal.toml -j 4 --record --out
  build/so-metal`` (48 minutes, ``SIGNOFF PASS``).
* ``signoff run signoff/instruction_window.toml --only slack`` on the start
  layout, for the slack before the edit.

The edit
--------

``make metal-candidates`` found 1,802 nets within 8 um of 46 of the 84 spare
buffers in the band and the channels (3,576 pairs of a net and a spare), with
at least 150 ps of setup at SS and 20 ps of hold at FF through the load (flow
figures). We took the closest one with at least 400 ps of setup and 150 ps
of hold, so that the buffer's delay at SS and any detour of its wires leave
both wide::

    span_um  spare           place  net       driver      load        setup     hold
       1.00  spare_c43_buf4  band   _16372_   _32839_/Y   _32840_/C  406.36   153.42

The net runs in the band at about (62, 146) um from ``_32839_`` (AO32x1) to
input C of ``_32840_`` (OR4x1), and ``spare_c43_buf4`` (BUFx4, RVT) stands in
the row below them. The edit list makes these changes:

==================================  ==========================  =====================
Pin                                 At the start                After the edit
==================================  ==========================  =====================
``spare_c43_buf4/A``                ``spare_c43_lo`` (tie)      ``_16372_``
``_32840_/C``                       ``_16372_``                 ``metal_rehearsal_0``
``spare_c43_buf4/Y``                open                        ``metal_rehearsal_0``
==================================  ==========================  =====================

The stage reads the list, times the touched pins, makes the edits and
reroutes the three touched nets (``_16372_``, ``metal_rehearsal_0`` and the
cluster's tie net ``spare_c43_lo``) in the router's edit session with every
instance held. It found the 436,834 instances as at the start after reading
the list, after the edits and before writing, no router marker, no wiring
fault and no net but the three touched ones with changed wiring::

    metal_eco: connect spare_c43_buf4/A from spare_c43_lo to _16372_
    metal_eco: connect _32840_/C from _16372_ to metal_rehearsal_0
    metal_eco: connect spare_c43_buf4/Y to metal_rehearsal_0
    metal_eco: 436834 instances as at the start after the edits
    metal_eco: 0 router violations after the edits
    metal_eco: 3 nets touched, 3 nets rerouted (0 untouched)

.. image:: instruction_window_metal-area.png
   :width: 420

The driver, the load and the spare buffer are highlighted in green and the
three touched nets in yellow (``make metal-picture``). The tie net runs on
along the cluster's row.

Frozen figures and targets
--------------------------

From the whole run's report. ``[frozen]`` keeps base layers (every cell,
filler and tap in its place), ports, pins, pin order, outline and clock tree
against the 2.0 top's ``final.def``, and all six passed with no change.

===============  =====  ======
Figure           Run    Target
===============  =====  ======
cells_added      0      0
cells_removed    0      0
cells_resized    0      0
cells_moved      0      0
nets_rerouted    3      10
===============  =====  ======

Timing before and after
-----------------------

The touched path is timed by the stage on the router's extraction (flow
figures). The design's worst slack is sign-off's.

=============================================  ==========  ==========
Path                                           Start       Rehearsal
=============================================  ==========  ==========
Setup through ``_32840_/C``, SS (flow)         +406.4 ps   +364.8 ps
Hold through ``_32840_/C``, FF (flow)          +153.4 ps   +169.0 ps
Worst setup, SS (sign-off)                     +39.4 ps    +39.4 ps
Worst hold, FF (sign-off)                      +17.7 ps    +17.7 ps
=============================================  ==========  ==========

The buffer took 41.6 ps of setup at SS and gave 15.6 ps of hold at FF. The
worst paths of the design are not near the edit and stay as they were::

    setup/func/SS  0.03944 ns, u_spine.g_return[0].tag_q[4]$_DFF_P_/QN to u_queue5/wake_tag[52]
    hold/func/FF   0.017659 ns, disp_payload[121] to u_dispatch.g_slot[1].payload_q[29]$_DFF_P_/D

Sign-off of the run
-------------------

::

    PASS  frozen       6 of 6 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 344 s
    PASS  rtl          6 of 6 items passed, 399 s
    PASS  slack        42 of 42 items passed, 448 s
    PASS  lvs          7 of 7 items passed, 515 s
    PASS  routing      6 of 6 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 2782 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 108 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS instruction_window_metal: 31 passed; not applicable: antenna, rebuilt, record

The routing check found 0 of 46,282 signal nets open and no short. The fault
of the configuration takes the line that connects the buffer's output out of
the edit list, so the load's new net has no driver. The stage then passes,
and sign-off catches it::

    buffer_output_open: caught by structure:undriven: 1 undriven nets and pins
    not listed under [[allow]] what = "undriven": _32840_.C

The guard test stops the stage on each of its three bad edit lists (a new
buffer, the load moved four sites, the driver resized to AO32x2) with::

    metal_eco: 1 instance differs from the start after reading the edit list, and a
    metal-only change may add, remove, move or resize none

Not covered here
----------------

* The record check was N/A, because both whole runs used ``--record``. Their
  rows of ``runs/signoff.csv`` are not part of this branch, so a later run of
  this configuration without ``--record`` fails ``record`` until the 2.0
  records are committed.
* The touched path's slack is the flow's. Sign-off reports only the worst
  paths, which the edit does not reach.
* ``drc`` ran its deck on 125 of the die's 624 windows, and ASAP7 has no LVS
  deck, so ``lvs`` traced the GDS's metal and vias to the cells' pins.
* The router moved no wire of an untouched net here. The stage counts every
  net's wiring and sign-off bounds ``nets_rerouted`` at 10, but no run has
  yet shown how far a larger edit spreads.
* The stage checks that every cell stays as it was and that the wiring is
  whole. It does not judge the logic of an edit. An open output such as the
  fault's passes it and is left to ``structure`` and ``equiv``.
* An earlier form of the guard, which compared instances only after the
  edits, showed that the edit session places a resized cell again, moves its
  neighbour and takes out every filler that is not fixed. The stage now
  compares before the session opens as well, and holds every instance for it.
