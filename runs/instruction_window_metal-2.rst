instruction_window metal-only ECO 2
===================================

The rehearsal of the metal-only ECO stage (``eco/metal_eco.tcl``) in the
release run of release 2.0, on a scratch copy of the routed top of that run
(``runs/release-2.0.rst``). It is never released. ``make signoff`` lays it
out with ``make metal-final``, runs the guard and signs it off whole, so the
stage is exercised on every full run. Run ``instruction_window_metal-1`` was
the first trial, on a development top with other net names.

The edit
--------

``make metal-candidates`` listed 4,810 pairs of a net and a spare buffer of
the band or a channel, each net with one driver and one data load within 8 um
of the spare and at least 150 ps of setup at SS and 20 ps of hold at FF
through the load (flow figures). The edit list takes the nearest pair with a
BUFx4 and at least 400 ps of setup and 150 ps of hold, so that the buffer's
delay and any detour leave both wide::

    span_um  spare           place  net       driver      load        setup     hold
       6.64  spare_c38_buf4  band   _09026_   _24621_/Y   _24622_/C  440.68   163.16

==================================  ==========================  =====================
Pin                                 At the start                After the edit
==================================  ==========================  =====================
``spare_c38_buf4/A``                ``spare_c38_lo`` (tie)      ``_09026_``
``_24622_/C``                       ``_09026_``                 ``metal_rehearsal_0``
``spare_c38_buf4/Y``                open                        ``metal_rehearsal_0``
==================================  ==========================  =====================

The stage found the 441,335 instances as at the start after reading the list,
after the edits and before writing. The router left no violation, and only
the three touched nets (``_09026_``, ``metal_rehearsal_0`` and the cluster's
tie net ``spare_c38_lo``) changed their wiring::

    metal_eco: connect spare_c38_buf4/A from spare_c38_lo to _09026_
    metal_eco: connect _24622_/C from _09026_ to metal_rehearsal_0
    metal_eco: connect spare_c38_buf4/Y to metal_rehearsal_0
    metal_eco: 441335 instances as at the start after the edits
    metal_eco: 0 router violations after the edits
    metal_eco: 3 nets touched, 3 nets rerouted (0 untouched)

Touched path
------------

Slack through the load, from the stage's own timing on the router's
extraction, before and after the edit:

==================  ==========  ==========
Check               Before      After
==================  ==========  ==========
Setup at SS         +440.7 ps   +392.0 ps
Hold at FF          +163.2 ps   +184.1 ps
==================  ==========  ==========

The buffer costs 49 ps of the path's setup and adds 21 ps of hold. The top's
worst slack in the flow stayed at +35.9 ps setup and +20.1 ps hold.

.. image:: instruction_window_metal-2-area.png
   :width: 480

The picture shows the spare cluster ``c38`` in the band, with the buffer, its
load ``_24622_`` and driver ``_24621_`` highlighted and the touched nets drawn.

Sign-off
--------

The whole run of ``signoff/instruction_window_metal.toml``, a step of ``make
signoff``, took 3,080 s::

    SIGNOFF PASS instruction_window_metal: 31 passed; not applicable: antenna, rebuilt, record
    frozen   pass base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes each
    goals    pass cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each),
                  nets_rerouted 3 (at most 10)
    faults   pass buffer_output_open caught by structure:undriven: _24622_.C
    slack    +36.3 ps setup at SS, +18.1 ps hold at FF (the start: +36.3 ps, +18.2 ps)

The fault's patch leaves the buffer's output unconnected in the edit list. The
stage lets it through, since it checks instances and wiring faults alone, and
sign-off finds the load's pin undriven.

What was not checked
--------------------

The stage checks instances and wiring faults, not logic, so the fault that
leaves the buffer's output open passes the stage and is caught by sign-off.
One buffer has been tried, so the bound of 10 rerouted nets is untested for
larger edits.
