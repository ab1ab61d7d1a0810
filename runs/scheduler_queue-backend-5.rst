scheduler_queue back end 5
==========================

The partition outline drawn again at 48%. The outline frozen at
50.976 x 116.640 um had been drawn from the synthesized cells and macros, and
the placed partition used 53.7% of its core, outside the floorplan check's
band of 48% within 5 points. This run decided the outline of
``c7b559f``, which the top and every later run follow.

What ran
--------

* ``make place-scheduler_queue`` at the old outline, to measure the growth
  from the synthesized netlist to the placed one, then the same at the new
  outline, and ``make check-floorplan-scheduler_queue`` on both.
* The partition's back end and ``signoff run --only slack,electrical,clocks``
  on the new layout. The whole run of the final commit is
  ``release-1.0.rst``.

Cause
-----

The old outline counted neither the scan swap nor the repair before the
clock tree:

===============================================  ===========  ==========
Netlist                                          Area (um2)   Growth
===============================================  ===========  ==========
Synthesized cells and macros                     2,773.0
After the scan swap (2,558 flops)                2,959.5      +6.7%
Placed, before the clock tree                    3,094.1      +4.5%
===============================================  ===========  ==========

The floorplan script now takes the area after the scan swap, grows it by the
measured 4.5%, and gives the outline at 48% of the core and the planned
aspect (``doc/spec.rst``, Partition outline)::

    outline: scan-inserted cells and macros 2959.5 um2, 3092.7 um2 after repair, 47.9% of the frozen
      core of 54.000 x 123.120 um; at 48% it would be 54.000 x 123.120 um
    check_floorplan: PASS scheduler_queue (18981 components, 8 chains, utilization 48.0%)

The macro column, the pin plan and the grid are unchanged. The top follows by
its own queries, with a die of 389.232 x 159.840 um.

Result
------

==============================  ====================  ====================
Figure                          Old outline           New outline
==============================  ====================  ====================
Outline                         50.976 x 116.640 um   54.000 x 123.120 um
Die area                        5,945.8 um2           6,648.5 um2
Placed utilization              53.7%                 48.0%
Final utilization               58.4%                 52.6%
Setup at SS (sign-off)          +38.3 ps              +38.7 ps
Hold at FF (sign-off)           +11.6 ps              +12.5 ps
IR drop, VDD and VSS            0.73%, 0.78%          0.73%, 0.78%
Wire length                     172.8 mm              175.1 mm
Cell area                       2,884 um2             2,910 um2
==============================  ====================  ====================

The old column is ``make-signoff-2``. The new column is the whole sign-off run
of ``release-1.0``, whose layout equals the one of the slack run, and our final
floorplan check. The IR drop rests on the memories' typical-only view and is
an estimate.
