instruction_window placement 1
==============================

This run places the top with the flow as it stood, repair_design and no
setup repair, to find why the top misses by far.

Inputs
------

* The top's netlist synthesized from the present RTL. The shared top netlist
  predates the RTL change that registered the ROB status and predecoded the
  source tags, so we synthesized the top again into our own build.
* The routed partition's LEF abstract and slow timing view.
* The committed floorplan: die 364.6 x 146.9 um, six partitions of
  51.0 x 116.6 um with 10.37 um channels, a band of 23.76 um along the north
  and a strip of 6.48 um along the south.

Result
------

==========================  ===============
Figure                      Value
==========================  ===============
Worst setup slack           -293.0 ps
Total negative slack        -79.6 ns
Failing endpoints           363
Worst hold slack            -7.8 ps
Top cell area               4824 um2
SLVT share                  0.0% (9 cells)
==========================  ===============

Failing paths
-------------

The timer's breakdown by register splits each path into logic, buffers and
wire, and gives what the best buffered wire would take over the same span.

============================================  ========  =======  =======  =========  =========
Path                                          Slack     Logic    Buffers  Best wire  Buffers
============================================  ========  =======  =======  =========  =========
ROB head select to ``exception_queue``        -293 ps   294 ps   844 ps   6 ps       19
ROB head select to the retire tags            -224 ps   272 ps   863 ps   52 ps      20
ROB head select to an entry's retirable bit   -217 ps   362 ps   735 ps   18 ps      18
``disp_src_tag`` port to a D0 decoded tag     -221 ps   58 ps    598 ps   90 ps      14
``scan_en`` port to ``u_queue0``              -203 ps   0 ps     240 ps   85 ps      8
============================================  ========  =======  =======  =========  =========

Diagnosis
---------

On every failing path the buffers take two to four times the logic. They are
chains of BUFx2 that repair_design puts into long nets for slew and length,
at 1.5 to 2.2 ps per um where a well buffered wire takes 0.36. Nothing in the
placement step repairs setup, so the chains stay. The ROB's head select fans
out to all 128 entries and back into the retirement decision, which makes it
the longest chain.

An earlier run on the older top netlist missed by 231 ps, on the load return
tags into ``u_queue0`` and ``u_queue5`` and on the ROB ``prev_tag`` registers
(-201 ps). The ``prev_tag`` path had 100 ps of logic and 1040 ps of buffers
in 22 cells over 288 um, against 103 ps of best wire. Its cause is the same
buffering, not the RTL.

Fix
---

``flow/place.tcl`` runs ``repair_timing -setup`` after repair_design, for
both levels. It keeps the restricted cell set and the ban on SLVT that the
flow reads before every step. Run 2 records the result.
