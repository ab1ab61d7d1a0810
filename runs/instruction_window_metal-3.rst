instruction_window metal-only ECO 3
===================================

The rehearsal of the metal-only ECO stage (``eco/metal_eco.tcl``) in the
release run of release 3.0, on a scratch copy of the routed top of that run
(``runs/release-3.0.rst``), signed off at 900 MHz. It is never released.
``make signoff`` lays it out with ``make metal-final``, runs the guard and
signs it off whole.

The edit
--------

``make metal-candidates`` listed 3,994 pairs of a net and one of the 74 spare
buffers of the band and the channels, each net with one driver and one data
load within 8 um of the spare and at least 150 ps of setup at SS and 20 ps of
hold at FF through the load, at 1111 ps (flow figures). The edit list takes
the nearest pair with a BUFx4 and at least 400 ps of setup and 150 ps of
hold, so the rule picked another net than in release 2.0::

    span_um  spare           place  net       driver      load        setup     hold
       2.67  spare_c32_buf4  band   _08306_   _23902_/Y   _23905_/A  401.99   165.93

The stage found the 444,924 instances as at the start after reading the list
and after the edits. The router left no violation, and only the three touched
nets changed their wiring::

    metal_eco: connect spare_c32_buf4/A from spare_c32_lo to _08306_
    metal_eco: connect _23905_/A from _08306_ to metal_rehearsal_0
    metal_eco: connect spare_c32_buf4/Y to metal_rehearsal_0
    metal_eco: 444924 instances as at the start after the edits
    metal_eco: 0 router violations after the edits
    metal_eco: 3 nets touched, 3 nets rerouted (0 untouched)
    metal_eco: _23905_/A max slack at slow 401.99 to 356.91 ps

The buffer costs 45 ps of the path's setup. The top's worst slack in the
flow stayed at +30.9 ps setup and +20.2 ps hold.

.. image:: instruction_window_metal-3-area.png
   :width: 480

The picture shows the spare cluster ``c32`` in the band, with the buffer, its
load ``_23905_`` and driver ``_23902_`` highlighted and the touched nets drawn.

Sign-off
--------

The whole run of ``signoff/instruction_window_metal.toml``, a step of ``make
signoff``, took 4,742 s::

    SIGNOFF PASS instruction_window_metal: 31 passed; not applicable: antenna, rebuilt, record
    PASS  frozen       6 of 6 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       1 of 1 items passed
