instruction_window back end 1
=============================

This run took the top through the clock tree and into global routing for the
first time. Global routing overflowed, and the tries below found a placement
that routes.

What ran
--------

* Commit 31b570f, with the top synthesized again and placed by
  ``make place-instruction_window``, then the clock tree, global route and
  detailed route stages of the back end on it. Each try below ran the same
  stages on a copy of the scripts under ``build/instruction_window/``.
* The partition's views of 00:50, with its slow, typical and fast Liberty
  read at their own corners.

Clock tree
----------

The partitions' clock pins stay on the register tree as sinks, and the tree
builder balances them with the 186 to 240 ps of insertion delay that the
partition's slow view gives. Their pins are clocked about 190 ps before the
top's registers.

==================  ===========  ==========  ===========  ==========
Stage               Setup slow   Hold slow   Setup fast   Hold fast
==================  ===========  ==========  ===========  ==========
Before repair       -35.2 ps     -52.3 ps    +263.8 ps    -36.1 ps
After repair        +39.9 ps     +33.4 ps    +279.7 ps    +20.0 ps
==================  ===========  ==========  ===========  ==========

The tree has 363 buffers and a latency of 137 to 340 ps at the sinks, the
partitions' pins counted without their insertion.

Global route
------------

The route stopped with overflow (GRT-0116). The router found 12% of the die
over what detailed routing can fill, up to 229% near (188.1, 60.4) um, and
4,035 gcell edges short of free tracks. The placer had put 10,000 of the top's
cells into the channels between the partitions and the side margins,
registers and logic among them. Their wires crowded the channel between
``u_queue3`` and ``u_queue4`` and the south strip.

Tries
-----

Each try changed the floorplan or the layer adjustment and ran placement,
the clock tree and global routing again. The last column is the router's
count of gcell edges short of free tracks.

============================================  ===========  ==============
Try                                           Setup (CTS)  Short edges
============================================  ===========  ==============
No blockage, adjustment 0.25 (this run)       +39.9 ps     4,035
Soft blockages over the channels              +13.1 ps     66
Channels and both side margins                +13.6 ps     1,982
Channels, margins and the south strip         +31.6 ps     4,743
Channels and margins, density 0.70            +21.5 ps     1,836
Channels and margins, strip of 10.8 um        not kept     27,921
Channels and the west margin                  +34.1 ps     7
The same, adjustment 0.35                     +34.1 ps     130
The same, adjustment 0.15                     +34.1 ps     0
============================================  ===========  ==============

With only the channels blocked, the band's logic at its west end spilled
into the west margin. With both margins blocked, it moved into the south
strip instead, whose 6.48 um carry little across. A blocked strip pushed the
completion inputs' buffers into the channel beside ``u_queue3``, and a taller
strip drew the dispatch logic into it.

Decision
--------

* Soft blockages cover the five channels and the west margin, so that
  repair may still put buffers there
  (``flow/instruction_window/floorplan.tcl``).
* The top routes with a layer adjustment of 0.15, against the partition's
  0.25 (``flow/settings_backend.tcl``).
