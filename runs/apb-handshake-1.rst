APB handshake and APB reset response
====================================

Two faults at the APB port, found in the RTL of release 3.0's first release
run (commit ``b61dfd4``), and mended in commit ``6181292``. The layout and
sign-off that follow the mend are those of the release run of 3.0
(``runs/release-3.0.rst``).

Core reset against a core-register access
-----------------------------------------

The core half of the register handshake left a core reset waiting for the
synchronized request to read low, and then took the next request it saw. The
synchronized request is two core edges late, so a request raised in the last
two core cycles of a reset read low at the first check and was taken after
the reset. The APB half raised that request because its own copy of
``core_in_reset`` had not yet risen, and ended the access with PSLVERR when
the status arrived, whether or not the core had taken it. A write of
``CONTROL.hold_issue`` or ``COMMAND.flush`` that ended with PSLVERR then took
effect after the reset. A flush ran while rename dispatched on its fresh
credits, so its slots were dropped with ``STATUS.dispatch_error``.

With ``rst_n`` falling at time 0, core edges at phi + kT and the request
raised at an APB edge A, the fault needs A between phi + 18T and
phi + T + 20 ns, a window 20 ns - 17T wide: 1.1 ns at 1111 ps and 8 ps at
1176 ps for a reset of exactly 16 cycles.

The mend moves the decision to the core. In a reset, and after it until it
has seen the request low, the core answers a request with its acknowledge and
a new outcome bit, ``access_error``, and takes nothing. The APB half ends a
raised request only on the acknowledge, with ``access_error`` as PSLVERR. An
access already acknowledged keeps its acknowledge and outcome through a
reset, so the outcome never changes while the acknowledge is high. The
outcome bit crosses beside the read data, under the same qualified crossing.

APB reset in an access phase
----------------------------

``apb_pready`` came from a register that the APB reset clears on the first
``apb_clk`` edge of the reset, so an access in its access phase completed at
that edge, inside the reset. ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are now gated with the APB reset synchronizer's output, which
falls at once with ``apb_rst_n``. The held access is taken after the reset.
The ``apb_rst_n`` bound of the constraints now times that path.

Bench
-----

``core_reset`` gained core resets of 16 and 17 cycles beside writes of
``CONTROL`` and ``COMMAND`` and reads of ``CONTROL`` and ``RECORD_SEL``, with
setups from 30 ns before the fall of ``rst_n`` to 20 ns after it in thirds of
a core period, and 2 ps steps across the window's upper bound.
``apb_reset`` gained APB resets at six points of the access phase of every
APB-domain register and of an unmapped address. The bench now sets its own
time precision of 1 ps, since it had taken 10 ps from the cell models in the
simulator's file list, which ran the 1111 ps clock at 1.12 ns. The
runs are described in ``doc/verification.rst``.

=====================================  ==================  ==================
Run, simulator                         RTL of ``f955039``  Mended RTL
=====================================  ==================  ==================
``core_reset`` at 1.111 ns             fails               passes
``core_reset`` at 1.176 ns             fails               passes
``apb_reset`` at 1.111 and 1.176 ns    fails               passes
Other ten runs, both periods           pass                pass
=====================================  ==================  ==================

The first failing lines on the RTL of ``f955039``::

    BENCH FAIL cycle 117945: core reset of 16 cycles, CONTROL write set up 10.737 ns after the fall of rst_n: PSLVERR, then CONTROL reads 00000001, expected 00000000
    BENCH FAIL cycle 123141: core reset of 16 cycles, CONTROL write set up 11.757 ns after the fall of rst_n: PSLVERR, then CONTROL reads 00000001, expected 00000000
    BENCH FAIL cycle 1730: APB reset 0.5 ns after the setup edge of a read of 000, just after the fall: apb_pready 1, apb_pslverr 0, apb_prdata 49570100 in an APB reset

The first two are at 1.111 ns and 1.176 ns, the third at 1.176 ns. The
earlier read sweep of ``core_reset`` now starts its resets 10 ns into the
setup phase, because the mended core keeps OKAY for a read it has already
taken, and resets from 15 ns on no longer gave any register a refusal.

The sign-off configurations of the top list two new faults: the old
handshake (``tests/cases/core_reset/taken_after_refusal.patch``) must fail
``core_reset`` and the ungated response
(``tests/cases/apb_reset/pready_in_reset.patch``) must fail ``apb_reset``.
Both patches, and the read data's patch of release 1.0, fail their runs in
the simulator at both periods.

Not covered
-----------

* The 2 ps steps cover the window's upper bound only. At 1111 ps its lower
  bound is covered by the coarse steps alone, and resets of 17 cycles have
  no window at either grade.
* The window depends on the bench's reset timing, with ``rst_n`` falling
  half a core period before a clock edge.
