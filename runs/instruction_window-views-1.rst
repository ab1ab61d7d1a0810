instruction_window views 1
==========================

The first check of the top's delivered views against its routed layout. The
design and layout scripts are those of commit ``c7b559f`` (partition outline
54.000 x 123.120 um, die 389.232 x 159.840 um), built in a worktree of its own
with the views commits on top. The design is being closed again at the new
outline, so this check is to be run again on the final layout.

What ran
--------

* ``make views-scheduler_queue final-instruction_window``, then ``make views``,
  on commit ``c7b559f`` with 4 threads.
* After commit ``4128e1a`` changed how the views are written (below), ``make
  views`` wrote the partition's Liberty again and rebuilt the top from its
  floorplan on it. Every figure below is from that second build.
* ``make check-views`` at commit ``96b871f``, on both levels.

What was compared
-----------------

* The abstract in ``build/views/<level>/`` against the routed DEF: the outline
  and every pin, with each shape and its layer.
* Each level's Liberty read in place of the routed level, against the routed
  level read with its own SPEF. Both are timed with the level's functional
  constraints as the views are written (no driving cells, scan enable free,
  test mode low), a BUFx2 on every input but the clocks, and the port budgets
  counted from the clock edge at the port. The top's partitions are read by
  their Liberty in both. Every port's worst setup and hold slack is compared.

The tolerance is 5 ps. A view that is wrong by less leaves at least half of
the 10 ps of hold that each level's routed repair keeps, and the bound is
under 0.5% of the core period.

Result
------

Both abstracts equal the routed layout: the top's 2,086 pins with 2,213
shapes (1,236 on M5 at the south edge, 632 on M7, 216 on M5 at the north edge,
and ``VDD`` and ``VSS`` on 64 and 65 M9 straps), the partition's 533 pins.

============================  ==========  ==========  ==========  ==========
Worst difference, view less   Top SS      Top FF      Partition   Partition
routed (ps)                                           SS          FF
============================  ==========  ==========  ==========  ==========
Input setup                   -1.2        -1.6        -1.4        -1.6
Input hold                    +1.4        +1.5        +1.2        +1.5
Output setup                  -1.0        -0.5        -0.9        -0.5
Output hold                   -0.4        -0.2        -0.3        -0.1
============================  ==========  ==========  ==========  ==========

From ``make check-views``::

    slow: 2082 ports, 2070 setup and 2070 hold slacks compared, tolerance 5.0 ps
      inputs  hold              +1.4 ps    -133.0    -131.6  disp_dst_tag[11]
      outputs setup             -1.0 ps      27.1      26.1  issue_src_tag[93]
      exempt  setup            +84.5 ps    9962.4   10047.0  apb_rst_n, worst of 1 not judged
    check_views: PASS view timing at slow, fast

Ports left out of the judgement
-------------------------------

* ``rst_n`` and ``apb_rst_n`` at the top. The constraints bound them with
  ``set_max_delay -ignore_clock_latency``, which no timing model carries, so
  the view checks ``apb_rst_n`` against ``apb_clk`` with its insertion, 84.5 ps
  apart at SS on a bound of 10 ns. ``rst_n`` agrees within 0.3 ps.
* ``record_data`` of the partition, 10.1 to 10.9 ps optimistic in both setup
  and hold. The record memory has a typical view only and takes 10% of derate
  in place of 5%, but the timing model keeps only the global derates. We
  confirmed that a library-cell derate of 1.5 on the macros leaves the written
  model unchanged. ``record_data`` ends in registers of the top's APB block,
  with over 300 ps of hold at FF, so no port of the top is affected.

Cause and fix
-------------

The first views were written from the router's quick extraction for the
timer. Against the routed levels with their SPEF, they read ports up to 20 ps
apart at the top (``scan_out[48]``, output setup) and 31 ps at the partition
(``record_data``, output hold, on the optimistic side). The same comparison
with the routed top on the quick extraction agreed within 2.5 ps, so the
difference was the extraction and not the model. Commit ``4128e1a`` writes
each level's Liberty from the SPEF that is delivered beside it. The first
column below is from the first build, before the top was rebuilt.

============================  =====================  =====================
Top, worst difference (ps)    Quick extraction       Delivered SPEF
============================  =====================  =====================
Input setup, SS               -10.1                  -1.2
Input hold, SS                -9.2                   +1.4
Output setup, SS              -19.9                  -1.0
Output hold, SS               +15.3                  -0.4
Input hold, FF                -10.5                  +1.5
Output hold, FF               +15.6                  -0.2
============================  =====================  =====================

The top rebuilt on the new partition Liberty reads +34.3 ps of setup at SS and
+15.8 ps of hold at FF in the flow, against +31.5 ps and +13.9 ps before.

What was not checked
--------------------

* Flat timing of the top with the six partitions' netlists and SPEF was not
  run on this build, and neither was sign-off. The reference here is the
  routed top with its partitions read by their Liberty.
* The SPEF comes from the flow's extraction with the kit's rules. It was not
  compared with sign-off's own extraction.
* The check times the functional mode only. The shift mode's SDC view is
  written and not compared.
* The SDC views choose their reference clock pin at SS alone.
