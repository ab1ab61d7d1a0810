instruction_window back end 7
=============================

Where the D0 registers stand. At the outline of commit ``c7b559f`` the top's
worst routed input path ran from ``disp_src_tag`` on the south edge through the
tag decode into a D0 register in the band, and in the last whole run its slack
had moved by 45 ps with an unrelated partition change. These runs decided the
place of each D0 register from the paths of both stages, and how the flow
holds it there.

What ran
--------

* ``make final-instruction_window`` on commit ``c7b559f`` and on six changes
  of the top's floorplan or placement stage, each from the same partition
  build, at 4 threads.
* On the routed layouts, a timing session at SS with extracted parasitics that
  reported, for each D0 field, where its registers stand and the worst slack
  into them (D0) and out of them (D1). This report is not part of the flow.

Both stages at the first layout
-------------------------------

The placer alone put the decoded tags in the band and the payload in the
strip. A crossing from the south pins to the band takes about 400 ps of wire
and eight buffers at SS::

    870.0   input external delay
    877.8 ^ disp_src_tag[54] (in)
   1017.0 ^ max_length27087/Y (BUFx3_ASAP7_75t_R)
   1287.8 ^ rebuffer446/Y (BUFx4f_ASAP7_75t_L)
   1379.5 v u_dispatch.g_slot[2].src_high_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     36.0   slack (MET)

==============  =====  ================  ==========  ==========
Field           Flops  Strip / band      D0 worst    D1 worst
==============  =====  ================  ==========  ==========
``src_high``    192    0 / 192           +36.0 ps    +228.1 ps
``src_low``     192    0 / 192           +75.3 ps    +122.3 ps
``src_tag``     96     1 / 95            +155.6 ps   +184.3 ps
``queue``       12     0 / 12            +91.2 ps    +119.9 ps
``dst_valid``   4      0 / 4             +113.5 ps   +171.5 ps
``dst_tag``     32     18 / 14           +75.7 ps    +150.3 ps
``prev_tag``    32     16 / 16           +101.0 ps   +152.9 ps
``payload``     368    368 / 0           +332.4 ps   +118.1 ps
``latency``     8      8 / 0             +352.1 ps   +228.0 ps
``src_valid``   12     12 / 0            +250.2 ps   +338.6 ps
==============  =====  ================  ==========  ==========

The decoded tags, source tags, queue number and destination valid bit could
not take the crossing in D1 as well, since it costs more than their D1 slack.
The payload, latency and source valid registers take it in D1 with room. The
destination and previous tags have room in either stage. So the first group
stands in the band and the second in the strip. A later placement left both
``ldret_`` tag registers of port 1 and one source tag register in the strip,
which the plan does not allow.

Holding them
------------

==========================================  ==============  ===========================================
Change                                      Placed setup    Global route
==========================================  ==============  ===========================================
Inclusive regions over the band's middle    -28.3 ps        overflow, up to 1744% of a gcell's tracks;
and the strip above the dispatch pins                       the regions kept every other cell out
Exclusive fences of 73 um above the pins    +40.7 ps        overflow, 1741 nets across 1498 tracks at
(band's lowest 5.4 um, strip's upper                        the die's middle
4.32 um)
The same fences 36 um wider each side       -104.5 ps       -192.5 ps, 1134 router markers after
                                                            the repair
Band fence, strip fence over the whole      -386.6 ps       -414.7 ps, the strip registers spread
width                                                       along the strip
Band fence alone                            -150.1 ps       overflow
Scripted placement, every third site        +87.4 ps        overflow in the band's middle, up to
above each slot's pins, held firm                           145%
Placer's choice, strays moved into their    +49.8 ps        -37.5 ps, then +32.9 ps setup and
area's nearest row before the repair                        +15.0 ps hold after the routed repair
==========================================  ==============  ===========================================

Every fence or fixed place for these registers kept the busy table and the D1
logic away from them. With the band fence alone, the worst D1 path took
277 ps of buffers from ``src_low_q`` to the busy table before its first gate.
The flow therefore lets the placer choose the spot inside each area, moves a
register that it left outside into the nearest row of its area before the
placement repair, and fails the stage if one stands outside after the repair
(``d4c2ab9``). The fields of each group are settings, so the choice is made
once, in ``flow/settings.tcl``.

Result
------

===================================  ==============  ===============================
Figure (flow, SS unless noted)       Placer alone    Held (``d4c2ab9``)
===================================  ==============  ===============================
D0 worst, into ``src_high_q``        +36.0 ps        +62.9 ps
D0 worst, all fields                 +36.0 ps        +44.4 ps (``src_low_q``)
D1 worst from D0                     +118.1 ps       +145.7 ps
Registers outside their area         not checked     0 (9 moved before the repair)
Top, final setup                     +31.5 ps        +32.9 ps
Top, final hold FF                   +13.9 ps        +15.0 ps
===================================  ==============  ===============================

These are the flow's own figures on the router's extraction. The sign-off
figures of the final layout are in ``release-1.0.rst``.
