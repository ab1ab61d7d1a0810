Integration notes
=================

``instruction_window`` is delivered as one hard block for each core. Its wide
interfaces sit on the south edge, facing rename in the middle and the six
execution ports either side. APB, clocks, resets and scan sit on the north
edge. These notes give what chip integration needs to place, feed, clock and
test the block from its views alone. Port behaviour and timing in cycles are
in the interface specification.

Figures come from the release run ``release-1.0`` (commit ``40b0012``)
unless a row names another run. The release run of release 1.1
(``release-1.1``, commit ``e4b6e8b``) read the same slack, IR drop, power,
port skew and view figures on the top after its ECO, whose pins, clock tree
and supply straps the ECO leaves frozen. Release 2.0 keeps the outline, pins,
pin order, supply grid and macro places of release 1.1 at both levels, which
``make check-footprint-LEVEL`` compares with summaries of the release 1.1
layouts, and adds spare cells.

Release 3.0 gives the same block two speed grades, 900 MHz and 850 MHz,
signed off on one layout in its release run (``runs/release-3.0.rst``). The
external port budgets are the same in picoseconds at both grades, so a block
of either grade needs nothing faster from its neighbours than release 2.0 did.
Figures that differ between the grades name their run.

Outline and layers
------------------

The outline is 389.232 x 159.840 um, with its origin at the south-west
corner. The six partitions of 54.000 x 123.120 um stand in a row on the
8.64 um south strip, with side margins of 3.46 um and channels of 11.66 um.
The band above them is 28.08 um tall.

The block routes its signals on M2 to M7 and its supply on M1 to M9, and it
owns every layer across its outline. The abstract obstructs M1 to M8 over the
whole outline and M9 everywhere but on its own supply straps, so the chip can
place the block's bumps on the straps and must route nothing over the block.
No halo is needed inside the outline, since every pin reaches its edge.

Pin placement
-------------

Pins on the north and south edges are on vertical layers, 0.024 um wide on M5
and 0.032 um on M7, and reach 0.084 um (M5) or 0.070 um (M7) into the
outline. The tables below are printed by ``make integration-tables``
(``scripts/integration_tables.py``) from the routed DEF and the views of the
run named above. Positions are pin centres in um, rounded to 0.01 um, and the
pitch is the smallest step between neighbours of a group.

The partition's floorplan places every pin from a table of the release 1.1
footprint (``flow/scheduler_queue/pin_table.tcl``), and the top places its
execution and scan pins over the partition's, so release 3.0 keeps the pins,
pin order, outline, supply grid and macro places of release 1.1 at both
levels and the tables hold (``runs/release-3.0.rst``).

South edge, execution ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue and completion pins of port k sit straight below the pin of
partition k that drives or reads them, so they follow the partition's own pin
order. Each port holds 133 issue pins (``issue_valid[k]``, ``issue_payload``
bits 92k to 92k+91, ``issue_src_tag`` bits 24k to 24k+23, ``issue_dst_tag``
bits 8k to 8k+7, ``issue_dst_valid[k]``, ``issue_rob_index`` bits 7k to 7k+6)
and 73 completion pins (``cmpl_valid[k]``, ``cmpl_rob_index`` bits 7k to
7k+6, ``cmpl_exception[k]``, ``cmpl_record`` bits 64k to 64k+63). The
completion pins lie among the issue pins.

====  =========  ================  ================  ================  =====  ==========  ====
Port  Partition  Partition x (um)  All pins (um)     Completion (um)   Layer  Pitch (um)  Pins
====  =========  ================  ================  ================  =====  ==========  ====
0     u_queue0   3.46 to 57.46     10.04 to 50.65    35.29 to 45.28    M5     0.096       206
1     u_queue1   69.12 to 123.12   75.71 to 116.32   100.96 to 110.94  M5     0.096       206
2     u_queue2   134.78 to 188.78  141.37 to 181.98  166.62 to 176.60  M5     0.096       206
3     u_queue3   200.45 to 254.45  207.04 to 247.64  232.28 to 242.27  M5     0.096       206
4     u_queue4   266.11 to 320.11  272.70 to 313.31  297.95 to 307.93  M5     0.096       206
5     u_queue5   331.78 to 385.78  338.36 to 378.97  363.61 to 373.60  M5     0.096       206
====  =========  ================  ================  ================  =====  ==========  ====

South edge, rename and load return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rename-facing pins and ``ldret_`` form one block of 632 pins in the middle
of the edge on M7. It overlaps the execution pins of ports 2 and 3 in x and
stays clear of them by layer. Within a group the fields follow in the order
below, bit 0 of each field first and westmost.

* ``disp_`` slot i: ``disp_valid[i]``, ``disp_queue`` bits 3i to 3i+2,
  ``disp_src_tag`` bits 24i to 24i+23, ``disp_src_valid`` bits 3i to 3i+2,
  ``disp_dst_tag`` bits 8i to 8i+7, ``disp_dst_valid[i]``, ``disp_prev_tag``
  bits 8i to 8i+7, ``disp_latency`` bits 2i to 2i+1, ``disp_payload`` bits
  92i to 92i+91.
* ``credit_``: ``credit_queue`` bits 0 to 5, ``credit_rob`` bits 0 to 2,
  ``credit_reset``.
* ``retire_`` slot i: ``retire_valid[i]``, ``retire_tag`` bits 8i to 8i+7.
* ``ldret_`` port p: ``ldret_valid[p]``, ``ldret_tag`` bits 8p to 8p+7.

==================  ====  =====  ==========  ================
Group               Pins  Layer  Pitch (um)  x (um)
==================  ====  =====  ==========  ================
``disp_`` slot 0    142   M7     0.128       154.19 to 172.24
``disp_`` slot 1    142   M7     0.128       172.37 to 190.42
``disp_`` slot 2    142   M7     0.128       190.54 to 208.59
``disp_`` slot 3    142   M7     0.128       208.72 to 226.77
``credit_``         10    M7     0.128       226.90 to 228.05
``retire_`` slot 0  9     M7     0.128       228.18 to 229.20
``retire_`` slot 1  9     M7     0.128       229.33 to 230.35
``retire_`` slot 2  9     M7     0.128       230.48 to 231.50
``retire_`` slot 3  9     M7     0.128       231.63 to 232.66
``ldret_`` port 0   9     M7     0.128       232.78 to 233.81
``ldret_`` port 1   9     M7     0.128       233.94 to 234.96
==================  ====  =====  ==========  ================

North edge
~~~~~~~~~~

Every north pin is on M5. The 16 scan pins of partition k (``scan_in`` and
``scan_out`` bits 8k to 8k+7) sit straight above the partition's own scan
pins, so its chains need no long wire.

=========  =====  ==================  ===================
Partition  Layer  ``scan_in`` x (um)  ``scan_out`` x (um)
=========  =====  ==================  ===================
0          M5     4.28 to 4.96        35.20 to 35.96
1          M5     69.95 to 70.62      100.86 to 101.63
2          M5     135.61 to 136.28    166.52 to 167.29
3          M5     201.28 to 201.95    232.19 to 232.96
4          M5     266.94 to 267.61    297.85 to 298.62
5          M5     332.60 to 333.28    363.52 to 364.28
=========  =====  ==================  ===================

The rest form one group around the middle of the edge, with ``clk`` at
x = 194.60 um. The group skips the slots within 0.24 um of a partition's scan
pin, which leaves one gap from 200.84 to 202.28 um over the scan inputs of
partition 3.
Centre group: 120 pins on M5, x 188.12 to 217.88 um, pitch at least 0.240 um, west to east: ``scan_in`` bits 48 to 59, ``scan_out`` bits 48 to 59, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``apb_clk``, ``apb_rst_n``, ``scan_in[60]``, ``scan_out[60]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` bits 0 to 11, ``apb_pwdata`` bits 0 to 31, ``apb_pstrb`` bits 0 to 3, ``apb_pprot`` bits 0 to 2, ``apb_prdata`` bits 0 to 31, ``apb_pready``, ``apb_pslverr``.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and timed at
0.63 V. It draws its power only from the chip's bumps above it, through its
own M9 straps, which are its supply pins in the abstract.

* The M9 straps are 2.0 um wide and run from y = 0.53 to 159.31 um. ``VDD``
  straps are centred at x = 5.54 + 6k um (k = 0 to 63) and ``VSS`` straps at
  x = 2.54 + 6k um (k = 0 to 64).
* M8 carries straps of the same width and pitch east to west, and M7 straps
  of 0.544 um at 5.4 um take the supply down to the partitions' M6 pins.
* A ``VDD`` and a ``VSS`` bump lie over the block at a pitch of at most 50 um
  for each rail. Each bump lands on one M9 strap of its rail and feeds it along
  about 16 um of that strap. Sign-off's feed points are written by
  ``flow/power_sources.py`` from the placed top.
* The static IR drop inside the block stays within 3% per rail, 1% inside a
  partition and 2% in the top. The chip's own drop up to the bumps is outside
  that budget.

The release run of 3.0 (``runs/release-3.0.rst``) read the power below at TT
on the workload, and the static IR drop at that power. Both are estimates,
because the payload and record memories have one typical Liberty view for all
corners.

=====================================  ========  ========
Figure                                 900 MHz   850 MHz
=====================================  ========  ========
Block power                            209.4 mW  197.9 mW
Power of each partition                32.4 mW   30.6 mW
Static IR drop on ``VSS``, partition   0.82%     0.78%
Static IR drop on ``VSS``, top         1.65%     1.56%
Static IR drop on ``VSS``, in all      2.47%     2.33%
=====================================  ========  ========

Clocks
------

===========  ======================================  ============================
Clock        Functional mode (``func``)              Scan shift mode (``shift``)
===========  ======================================  ============================
``clk``      900 MHz (1111 ps) or 850 MHz (1176 ps)  100 MHz
``apb_clk``  100 MHz, asynchronous to ``clk``        100 MHz
===========  ======================================  ============================

The chip's clock uncertainty at the pins is taken as 35 ps for setup and 10 ps
for hold. The block's clock trees start at its pins. The chip sees the
insertion delay in the Liberty views as the shortest and longest clock tree
path from each clock pin to the top's own registers, below for an ideal edge
at the pin. With 40 ps of slew at the pin they grow by about 11 ps at SS and
7 ps at FF.

===========  =================  ==============  =================  ==============
Clock pin    SS insertion (ps)  SS spread (ps)  FF insertion (ps)  FF spread (ps)
===========  =================  ==============  =================  ==============
``clk``      272.9 to 323.6     50.7            160.5 to 196.8     36.4
``apb_clk``  49.3 to 54.7       5.4             29.0 to 32.5       3.4
===========  =================  ==============  =================  ==============

The partitions' registers are clocked through their own views, whose insertion
the timing arcs of the top's view already hold. With them, the flow's clock
report of the same run, on its quick extraction, reads 282.4 to 368.2 ps at SS
and 167.0 to 222.8 ps at FF for ``clk``.

Resets
------

``rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each
enters one ``reset_sync`` in its own domain, two flops that assert the reset
at once and release it on the clock. Every other register resets
synchronously, so each clock must run while its reset is low. The core reset
is registered once more in the top for each partition and again at the
partition's input, so the top and all six partitions leave reset on one edge.

* ``rst_n`` must be held low for at least 16 ``clk`` cycles.
* ``apb_rst_n`` must be held low for at least 4 ``apb_clk`` cycles.
* Either reset may be applied alone. A core reset leaves the APB domain
  running, and an APB reset leaves core traffic running. The core side runs
  whether or not ``apb_clk`` runs.
* The APB domain must be reset before its first access.
* ``credit_reset`` tells rename when the core side is out of reset, as the
  interface specification defines.
* ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from the fall of
  ``apb_rst_n``, so no APB access completes in an APB reset. A core-register
  access that a core reset meets ends with PSLVERR high and no effect, unless
  the core took it, as the interface specification details.

In functional mode ``scan_en`` and ``test_mode`` are held low. A high
``test_mode`` takes both synchronizers out of the reset path, so the tester
drives the resets directly, and it must stay high while the chains shift. The
views time each reset against its clock's edge at the register, so the chip
must give each reset pin its own bound of one period of its clock, as the
block's constraints do.

Scan
----

The block has 61 chains of muxed scan flops, shifted by ``clk`` and
``apb_clk`` at 100 MHz with ``scan_en`` high. No chain mixes clock domains,
and ``scan_en`` is buffered inside the block. ASAP7's scan flop has only an
inverted output, so the stream is inverted at every flop, and each
``scan_out`` buffer keeps the polarity of the last one.

==========  ==============  ===========  ==============  ===============
Scan bits   Shift clock     Owner        Flops a chain   Longest load
==========  ==============  ===========  ==============  ===============
8k to 8k+7  ``clk``         partition k  319 to 320      3.2 us
48 to 59    ``clk``         top          377 to 378      3.8 us
60          ``apb_clk``     APB block    83              0.8 us
==========  ==============  ===========  ==============  ===============

The flops of each chain are listed from ``scan_in`` to ``scan_out`` in each
level's ``scan_chains.txt``, which the layout flow writes.

Spare cells and metal-only ECOs
-------------------------------

From release 2.0 both levels hold clusters of spare cells for fixes that
change the metal layers alone (``doc/spec.rst`` gives the mix and the plan).
Each partition copy holds 15 clusters, and the top 48 clusters and two spare
flops on ``apb_clk`` beside the APB block. Every logic cell lies within 20 um
of a cluster and 40 um of a spare flop and clock gate, except the few cells
in the top's east margin, which stays open to the placer. Every spare is named
``spare_<group>_<kind>``, with the group a cluster (``c07``) or ``apb``. Its
inputs are tied to the group's ``spare_<group>_hi`` or ``spare_<group>_lo``
net and its outputs are open. The spare flops and clock gates are sinks of
their clock tree and stand outside the scan chains, so the chain lengths
above are unchanged.

A metal-only ECO is taken on the released final database, never on a
re-run of the flow:

1. Write an edit list of connection changes only: take a spare's inputs off
   their tie net, put its output on a net, and create the nets it needs
   (``eco/rehearsal_edits.tcl`` is an example). An input that a fix leaves
   unused stays on its tie, or goes to the group's other tie.
2. Run the metal-only ECO stage, ``eco/metal_eco.tcl`` (``make metal-final``
   with ``METAL_LEVEL`` and ``METAL_EDITS``). It applies the list, reroutes the
   touched nets, counts every net whose wiring changed and stops if any cell
   was added, removed, moved or resized, or if a fill cell changed.
3. Sign the result off with a configuration like
   ``signoff/instruction_window_metal.toml``, whose ``[frozen]`` table holds
   ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
   ``clock_tree`` against the released ``final.def``, with goals of no cell
   added, removed, resized or moved.

A fix that puts registers behind a spare clock gate changes the sinks of the
tree. Its configuration lists those registers under ``except`` of
``[frozen]``, with the reason. A spare flop taken into use stays off the
chains, and the floorplan check reports it as unscanned. A change inside the
partition changes all six copies, since they are one hardened block, and its
views must be written and checked again.

Execution-side rules
--------------------

The execution ports must keep these rules. The window does not check them,
and a breach leaves its state undefined.

* An operation issued on port k completes on completion port k.
* Each issued operation completes exactly once.
* A load's ``ldret_`` is sampled no later than its ``cmpl_``. A later tag
  would clear the busy bit of a register that has already been reused.
* No completion or load return of an operation issued before a core reset
  arrives after that reset has started.

Rename must send at most one valid slot per queue in a cycle, must own a queue
and a ROB credit for every slot it sends, and must not dispatch while
``credit_reset`` is high or a flush is in progress.

Delivered views
---------------

``make views`` writes the views of both levels under ``build/views/<level>/``
and fails when one is missing or empty. ``make check-views`` compares each
abstract with the routed pins and each Liberty view with the routed level.
The views of release 1.1 are those of the top after its ECO, built from its
commit. The ECO changed no pin, so the abstract of release 1.1 equals that of
release 1.0, and that of release 2.0 equals both.

One set of views serves both speed grades of release 3.0, since they are one
layout. The abstract, netlist, SPEF and Liberty views are the same for both,
and the abstract's pins are those of release 1.1.
The timing models carry no clock of their own, and the chip times them with
its clock. The partition's model states a minimum period for its clock pin,
the longest path inside it, which both grades must meet. Only the constraints
come in one file for each mode and grade.

=====================================  =========================================================
View                                   Contents and use
=====================================  =========================================================
``instruction_window.gds``             The merged layout of the top and the six partitions. The
                                       payload and record memories have no layout in the kit, so
                                       their cells stay empty.
``instruction_window.lef``             The abstract, to be read after the kit's technology LEF.
                                       Every signal pin with its shape, ``VDD`` and ``VSS`` on
                                       the M9 straps, and obstructions as above.
``instruction_window_slow.lib``        Timing model in mode ``func`` at SS (0.63 V, 100 C) and FF
``instruction_window_fast.lib``        (0.77 V, 0 C). Written with the scan enable free, test mode
                                       low and no driving cell on any pin, from the delivered
                                       SPEF. The checks at the inputs carry the block's own 5%
                                       derates. The delay arcs carry none, so the chip's timer
                                       must derate the block's cell by 5% early and late.
``instruction_window.v``               The final netlist, ``scheduler_queue`` first, scan
                                       stitched. It holds the fill and tap cells, which have no
                                       Liberty.
``instruction_window_slow.spef``       Parasitics of the top's nets, with the partitions as
``instruction_window_typical.spef``    instances. ASAP7 has one set of extraction rules, so the
``instruction_window_fast.spef``       three corners' files are one extraction. For flat timing,
                                       read the partition's SPEF under each ``u_queue0`` to
                                       ``u_queue5`` with ``read_spef -path``.
``instruction_window.func_900.sdc``    The constraints of each mode and grade as sign-off reads
``instruction_window.shift_900.sdc``   them, written by the timer with the clock tree built.
``instruction_window.func_850.sdc``    The grades differ in the core period and the reset and
``instruction_window.shift_850.sdc``   crossing bounds, which are one core period. Port budgets
                                       count from a register clock pin near the mean arrival
                                       (``-reference_pin``), chosen at SS.
``scheduler_queue.*``                  The same views of the partition, for flat timing and
                                       checks inside the block.
=====================================  =========================================================

In the release run of 1.1 ``make check-views`` found both abstracts equal to
the routed pins and every judged port of both Liberty views within 2.3 ps of
the routed levels at SS and FF, against a tolerance of 5 ps
(``runs/instruction_window-views-1.rst`` describes the check). The
partition's view of release 1.1 lacks the record memory's extra 5% of derate
on ``record_data``, 10.4 to 10.9 ps on the optimistic side, and the check left
those ports out.

From release 2.0 the partition's Liberty views carry that derate
(``doc/timing.rst``), and ``record_data`` is judged like every other port.
Written this way from the routed partition of release 1.1, the views read
``record_data`` within 0.8 ps of the routed partition at SS, TT and FF, and
every port within 1.6 ps (``runs/scheduler_queue-views-2.rst``). The top of
release 1.1, timed with these views, keeps 159.8 ps of setup at SS and
254.6 ps of hold at FF on its paths from ``record_data``. Every figure that
runs through the payload or record memories rests on their typical-only view
and is an estimate.
