instruction_window ECO 1
========================

The functional ECO of release 1.1 on the routed top of release 1.0. A core
reset during an APB read of a core register could end the read with OKAY and
0 (``doc/design_review.rst``, last row). The RTL fix (``eco/rtl.patch``) takes
the reset off the core registers' read data and stops forcing its clock gate
open in reset. The partitions, the outline, the pins and the clock tree are
untouched.

What ran
--------

* ``make eco-final`` on the routed top of commit ``40b0012``, whose
  ``final.def`` it rebuilds byte for byte. The stage is ``eco/eco.tcl`` with
  the edits of ``eco/netlist_edits.tcl``, 17 s at 4 threads.
* ``signoff run signoff/instruction_window_eco.toml`` on that layout, at
  commit ``8f30b58`` (run ``so-eco-1``, 41 minutes). Every check passed but
  ``record``, which had no row yet. The frozen table's layers were added
  later and passed in an ``--only frozen`` run at commit ``ec47318``.

The edit
--------

Synthesis of the patched RTL gives a netlist that differs all over from the
released one (870 cells fewer), so the ECO does not take cones from it. The
new logic of the 32 ``read_data`` registers and of the enable of
``u_core_regs.u_data_gate`` is the old logic with the core reset at its idle
value. The stage follows the inverted output of
``u_reset.window_second_stage`` through its buffers and inverters, ties it to
0 in the fan-in of those 33 pins alone, and rebuilds only the gates that took
it:

======================================  ==========================================
Gate in release 1.0                     In the ECO
======================================  ==========================================
``_24631_`` AND2x2 (``read_data[0]``)   a wire from its other input
``_24632_`` AND3x1                      ``eco_reset_1`` AND2x2, same place
``_24634_`` AND3x2                      ``eco_reset_2`` AND2x2, same place
``_24653_`` OR5x1                       ``eco_reset_3`` OR4x1, same place
``_23436_`` AND3x1 (gate enable)        ``eco_reset_5`` AND2x2, same place
``_24654_`` OR2x2 and ``_24658_`` INV   kept for ``record_read``, which still
                                        resets. The read data takes the OR's
                                        other input and a copy of the inverter,
                                        ``eco_reset_4``, on two freed filler sites
======================================  ==========================================

The first try moved the OR's loads onto its other input, ``_23434_`` (OR3x1),
whose delay rose from 48 to 62 ps, and the worst path into ``read_data[6]``
lost 11 ps, to 29.4 ps at SS (flow figure), under release 1.0's worst path of
the design. A net that a removed gate's loads join now gets a faster driver of
the same footprint: ``_23434_`` and ``_24630_`` became LVT. The read data is
timed from the 33 changed ends at both corners, and the stage stops if one
falls under the routed repair's margins (30 ps setup, 20 ps hold). No other
repair runs, so the ``disp_payload`` paths that hold at 19.3 ps stay as they
were.

The edit session of the router takes every filler out, so the stage fixes the
fillers for the session and clears two beside the kept inverter for the copy.
The sites that the smaller gates and the wire leave get six new fillers.

.. image:: instruction_window_eco-area.png
   :width: 420

The changed cells, highlighted, stand within 8 um of each other at about
(208, 148) um in the band (``make eco-picture``).

Frozen figures and targets
--------------------------

===============  =====  ======
Figure           Run    Target
===============  =====  ======
cells_added      5      8
cells_removed    5      8
cells_resized    2      4
cells_moved      0      0
nets_rerouted    24     40
===============  =====  ======

Fillers are not counted. ``[frozen]`` keeps ports, pins, pin order, outline,
clock tree, placement (the five rebuilt gates listed under ``except``) and
the supply layers V7 to M9. The logic cannot stay frozen after a functional
change, so ``equiv`` compares with the synthesized patched RTL and ``rtl``
with the patched RTL, and both pass.

Timing before and after
-----------------------

======================================  ==============  ==============
Path                                    Release 1.0     ECO
======================================  ==============  ==============
Worst setup, SS (sign-off)              +32.9 ps        +32.9 ps
Worst hold, FF (sign-off)               +19.3 ps        +19.3 ps
Setup into ``read_data[6]``, SS (flow)  +40.3 ps        +49.6 ps
Hold into ``read_data[0]``, FF (flow)   +55.6 ps        +42.0 ps
======================================  ==============  ==============

The worst paths of the design are those of release 1.0::

    setup/func/SS  0.032856 ns, u_queue0/bcast_tag[0] to u_queue5/wake_tag[0]
    hold/func/FF   0.019344 ns, disp_payload[86] to u_dispatch.g_slot[0].payload_q[86]$_DFF_P_/D

Sign-off of the run::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       1 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for instruction_window_eco

Not covered here
----------------

* The edit handles AND, OR, NAND and NOR gates that take the tied signal at
  their non-controlling value, and stops on any other gate. The release 1.0
  top needed no more.
* Mutants and coverage of this run are those of the bench before its
  test-mode reset check. The release run gives the final figures.
