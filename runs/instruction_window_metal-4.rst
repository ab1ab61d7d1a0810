instruction_window metal-only ECO 4
===================================

The rehearsal of the metal-only ECO stage (``eco/metal_eco.tcl``) in the
release run of release 3.0 at commit ``98ac717``, on a scratch copy of the
routed top of that run (``runs/release-3.0.rst``), signed off at 900 MHz. It
is never released. The release run lays it out with ``make metal-final``,
runs the guard and signs it off whole.

The edit
--------

``make metal-candidates`` listed 3,777 pairs of a net and a spare buffer of
the band or a channel, each net with one driver and one data load within 8 um
of the spare and at least 150 ps of setup at SS and 20 ps of hold at FF
through the load, at 1111 ps (flow figures). The edit list takes the nearest
pair with a BUFx4 and at least 400 ps of setup and 150 ps of hold, which on
this layout is::

    span_um  spare           place  net       driver      load        setup     hold
       2.08  spare_c46_buf4  band   _07811_   _23369_/Y   _23370_/A  449.55   153.21

The stage found the 445,804 instances as at the start after reading the list
and after the edits. The router left no violation, and only the three touched
nets changed their wiring::

    metal_eco: connect spare_c46_buf4/A from spare_c46_lo to _07811_
    metal_eco: connect _23370_/A from _07811_ to metal_rehearsal_0
    metal_eco: connect spare_c46_buf4/Y to metal_rehearsal_0
    metal_eco: 445804 instances as at the start after the edits
    metal_eco: 0 router violations after the edits
    metal_eco: 3 nets touched, 3 nets rerouted (0 untouched)
    metal_eco: _23370_/A max slack at slow 449.55 to 411.66 ps

The buffer costs 38 ps of the path's setup. The top's worst slack in the
flow stayed at +38.9 ps setup and +20.4 ps hold.

.. image:: instruction_window_metal-4-area.png
   :width: 480

The picture shows the spare cluster ``c46`` in the band, with the buffer, its
load ``_23370_`` and driver ``_23369_`` highlighted and the touched nets drawn.

Sign-off
--------

The whole run of ``signoff/instruction_window_metal.toml`` with ``--record``
took 1,544 s on 8 cores::

    SIGNOFF PASS instruction_window_metal: 31 passed; not applicable: antenna, rebuilt, record
    PASS  frozen       6 of 6 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       1 of 1 items passed

Its figures equal those of the 900 MHz top (setup +44.9 ps, power
209.35 mW), with about 10 um more wire. The fault, an open output of the new
buffer, fails its run as it must.
