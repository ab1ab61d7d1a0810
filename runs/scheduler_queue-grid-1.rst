scheduler_queue grid 1
======================

This run brings the partition's static IR drop under its 1% share by
widening the macro grid's M5 straps over the register files.

What ran
--------

* Commit 26b9a2d, with ``make final-scheduler_queue`` on the synthesized
  netlist of run ``scheduler_queue-backend-2``, so synthesis did not run
  again. Floorplan, placement, clock tree, routing and the GDS merge ran in
  a build folder of their own.
* ``signoff run -j 4 --only power,ir,grid,routing`` on a copy of
  ``signoff/scheduler_queue.toml`` whose ``def`` and ``gds`` name that
  build. The checks outside this list were not run on the new layout.
* Against run ``scheduler_queue-backend-2`` only the macro grid changed.
  Its M5 straps went from 0.12 um to 0.216 um at the same 2.16 um pitch.

Cause
-----

The drop exceeded 1% only at the register files' own supply pins. The
partition is fed over its M6 straps, which run east to west at a 5.4 um
pitch, and the register files' M4 rails reach them only through the
vertical M5 straps of the macro grid. Over ``u_payload_ram.u_low`` two VDD
straps of M6 cross three M5 straps, so six vias carry the macro's 11 mA,
and the middle one carried 2.8 mA. With the sign-off resistances we split
the 9.65 mV at that macro's worst VDD pin as follows.

==========================================  =======  ========
Part of the path                            Current  Drop
==========================================  =======  ========
M6 to M5 via, two bar cuts                  2.8 mA   2.1 mV
M5 strap of 0.12 um, 1.7 um long            0.65 mA  4.3 mV
M4 to M5 via, two single cuts               0.56 mA  3.3 mV
==========================================  =======  ========

M6 straps of the macro grid would not help here, because M6 runs parallel
to the feeding straps and adds no vertical path. Halving the M5 pitch would
halve each part at a cost of five M5 tracks for every added strap.

Change
------

A strap of 0.216 um lowers the M5 resistance by 44% and takes two M5
tracks more than one of 0.12 um. At that width the grid generator uses the
kit's wide power via rules. The M4 to M5 via over each rail becomes two
bars of 0.216 by 0.024 um, and the M6 to M5 via four bars of 0.024 by
0.288 um in place of two. Both keep the 34 nm cut spacing of the previous
vias, above the 33 nm minimum of V4 and V5. The width is an odd multiple of
24 nm and lies in the M5 width table of the technology LEF.

The 20 straps over the three register files are 409 um long together, so
the change blocks about 820 um of M5 track, 0.7% of the partition's M5
tracks, all over the register files at the east edge.

IR drop
-------

Both runs give the register files 3 mW for each ``fakeregfile_32x46`` and
6 mW for the ``fakeregfile_128x64`` on top of their Liberty power. Total
power is 30.8 mW in both.

=================================  =============  =============
Worst drop                         Before         After
=================================  =============  =============
VDD                                9.65 mV        4.00 mV
VSS                                10.57 mV       5.55 mV
VDD share of 0.7 V                 1.38%          0.57%
VSS share of 0.7 V                 1.51%          0.79%
``u_payload_ram.u_high``, VSS      8.59 mV        4.51 mV
``u_record_ram.u_memory``, VSS     3.44 mV        2.14 mV
Standard cells, VDD                2.02 mV        1.83 mV
Standard cells, VSS                1.87 mV        1.81 mV
=================================  =============  =============

The worst point on both nets is still ``u_payload_ram.u_low``. Its middle
M6 to M5 via on VSS now carries 3.4 mA, as the wider middle strap draws
more of the macro's current.

Routing and timing
------------------

The router finished with 0 violations, also after fill, and global routing
had no overflow. Five gcell edges stand one track over their adjusted
capacity against three before, all with free tracks and all between
x = 28 um and 37 um, away from the register files. The routing check
passed with 0 opens, shorts and rule markers.

=================  ============  ============
Figure             Before        After
=================  ============  ============
Wire length        171,683 um    172,194 um
M5 wire length     48,124 um     48,722 um
Vias               263,943       262,319
Cell area          2844 um2      2845 um2
=================  ============  ============

=============  ===========  ==========  ===========  ==========
Stage          Setup slow   Hold slow   Setup fast   Hold fast
=============  ===========  ==========  ===========  ==========
Clock tree     +15.4 ps     +40.7 ps    +67.6 ps     +14.6 ps
Global route   -2.2 ps      +43.7 ps    +64.0 ps     +13.9 ps
Final          +14.0 ps     +41.6 ps    +65.7 ps     +12.4 ps
=============  ===========  ==========  ===========  ==========

The final row is on extracted parasitics and compares with +11.5 ps setup
at SS and +9.2 ps hold at FF in run ``scheduler_queue-backend-2``. The
global route row is on estimated parasitics and was +7.9 ps there. The
runs table takes this run's slacks from the final row, since sign-off's
slack check did not run.

Outcome
-------

The change was taken back. The top's first whole sign-off run, whose GDS
holds the partition rebuilt with these straps, found 358 markers of
``M4.W.3`` (an M4 width that is an even multiple of the minimum) over the
register files, from the wide bar vias that the grid generator chose at this
strap width. The partition's own run had not checked drc on this grid. The
partition keeps the grid of ``scheduler_queue-backend-2``, which is clean in
drc and lvs, and its IR drop stays open. The next grid must keep the vias
between M4 and M5 at widths that the deck accepts, for example straps of an
odd multiple of the minimum M4 width in via width, or more straps of the old
width over the register files.
