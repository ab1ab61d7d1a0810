Timing constraints
==================

Both levels are constrained in two modes, ``func`` and ``shift``, by one SDC
file for each level and mode in ``constraints/``. The files are in ps and fF,
the units of the ASAP7 Liberty. Sign-off reads them through the ``[[mode]]``
entries of each level's configuration, and ``signoff/instruction_window.timing.toml``
and ``signoff/scheduler_queue.timing.toml`` hold the partition's port budgets
and the top's own.

Speed grades
------------

One layout is sold in two speed grades, 900 MHz (1111 ps) and 850 MHz
(1176 ps). The grades differ in the core period and in what follows from it,
so both read the same SDC files. Each file takes the period in ps from the
environment variable ``CORE_PERIOD``, which make sets from ``GRADE`` (900 by
default) and each sign-off mode sets through its ``vars``. Synthesis and
layout close to 1111 ps. The 850 MHz sign-off then reads the same layout
with 1176 ps, so every path has 65 ps more.

=====================  ==========================  ==========================
Item                   900 MHz                     850 MHz
=====================  ==========================  ==========================
Core period            1111 ps                     1176 ps
Configurations         ``*_900.toml``              ``scheduler_queue.toml``,
                                                   ``instruction_window.toml``
Reset and crossing     1111 ps                     1176 ps
bounds
Top port budgets       as below, in ps             the same
Partition budgets      as below, in ps             the same
Memory power for IR    3.18 and 6.36 mW            3.0 and 6.0 mW
=====================  ==========================  ==========================

The top's external budgets stay in picoseconds at both grades. The
neighbours' timing is given at 850 MHz only, and the far completion input is
mostly wire, which a faster clock does not shorten. A block closed this way
needs nothing faster from its neighbours, and the top's port paths lose the
whole 65 ps at 900 MHz. The partition keeps one set of input and output
delays as well, so that both of its runs judge the same split and the
850 MHz run has 65 ps more on every path.

Clocks and modes
----------------

=============  ===========  ===============  ===============  ===============
Clock          Port         ``func``         ``shift``        Level
=============  ===========  ===============  ===============  ===============
``core_clk``   ``clk``      1111 or 1176 ps  10 ns            both
``apb_clk``    ``apb_clk``  10 ns            10 ns            top only
=============  ===========  ===============  ===============  ===============

Every clock has 35 ps of setup and 10 ps of hold uncertainty. We derate cell
and net delays by 5% early and late, and the payload and record memory macros
by 10%, because their Liberty has a typical view only. The two clocks are
asynchronous and are not put in clock groups. Their crossings keep a bound
instead (see `Resets and crossings`_).

The modes differ only in the core clock's period, the case analysis and the
scan port budgets.

* ``func`` holds ``scan_en`` and ``test_mode`` at 0.
* ``shift`` holds both at 1. Test mode takes the reset synchronizers out of
  the reset path, and the scan flops take their scan input.

The layout flow reads the ``func`` file with the Tcl variable ``::scan_free``
set to 1. The case analysis is then left out, so that hold repair also sees
the shift paths. After the clock tree the flow reads the file again with
``::clock_tree_built`` set, and every port budget then counts from a register
near the mean clock arrival (a reference pin). The partition's timing views
are written with ``::timing_view`` set, which leaves out the driving cells, so
that no view counts the driver of its clock port into its arcs.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF.
Every minimum delay is 0 ps. We set no maximum transition or fanout beyond
the Liberty's.

Top port budgets
----------------

Budgets count from the mean clock arrival at the registers. The locked limits
fix most of them. We chose the rest, which the limits do not name. Every
figure below holds at both grades, so at 900 MHz each port path has 65 ps
less than at 850 MHz.

=======================  ====  ===========  ===========  ======================================
Ports                    Dir   Clock        Delay (ps)   Source
=======================  ====  ===========  ===========  ======================================
``disp_*``               in    core_clk     530          limits
``cmpl_*``               in    core_clk     640          limits
``ldret_*``              in    core_clk     590          limits
``issue_*``              out   core_clk     590          limits
``retire_*``             out   core_clk     470          limits
``credit_*``             out   core_clk     470          chosen. ``credit_reset`` falls from a
                                                           register and rises at once with
                                                           ``rst_n``.
``apb_p*``               both  apb_clk      4000         limits
``scan_in[59:0]``        in    core_clk     530          chosen for ``func``, 4000 in ``shift``
``scan_out[59:0]``       out   core_clk     470          chosen for ``func``, 4000 in ``shift``
``scan_in[60]``          in    apb_clk      530          chosen for ``func``, 4000 in ``shift``
``scan_out[60]``         out   apb_clk      470          chosen for ``func``, 4000 in ``shift``
``scan_en, test_mode``   in    core_clk     530          constant in both modes, timed by the flow
``rst_n, apb_rst_n``     in    none         bounded      asynchronous
=======================  ====  ===========  ===========  ======================================

The scan ports carry no functional data, so in ``func`` we give them the
rename-side figures only to keep them timed. In ``shift`` they get 40% of the
10 ns period, as the APB ports do. The functional ports keep their functional
budgets in ``shift``, where the slow clock meets them with room. Chain 60
holds the APB domain's flops, so its two ports count from ``apb_clk``. The
layout's scan stitching reserves that chain for the APB domain by its clock
port.

Resets and crossings
--------------------

There is no multicycle path, no false path inside a clock and no clock group.
The exceptions are these.

=====================================  ==========  ================================================
Exception                              Modes       Reason
=====================================  ==========  ================================================
``rst_n``, max one core period, no     both        Asserted at once, released by the synchronizer
hold
``apb_rst_n``, max 10 ns, no hold      both        Asserted at once, released by the synchronizer
``apb_clk`` to ``core_clk``, max one   both        Request into a two-flop synchronizer, and
core period, no hold                               access fields held until the acknowledge
``core_clk`` to ``apb_clk``, max one   both        Acknowledge and core reset status into two-flop
core period, no hold                               synchronizers, and read data and the outcome
                                                   bit held while the acknowledge is high
=====================================  ==========  ================================================

Each bound is one period of the faster clock it meets, so the core bounds
follow the grade's period (1111 or 1176 ps) from the same variable. The APB
reset gets one APB period, because it also reaches ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` at once, through the reset synchronizer's
asynchronous clear and an AND gate, and those paths carry the ports' 4 ns
output delay.

The crossing entries of the top name the request, the acknowledge and the core
reset status as synchronized, the access fields, the read data and the outcome
bit (``access_error``) as qualified by them, and both reset pins as resets in
``func``. In ``shift`` test mode bypasses the reset synchronizers, so both
pins are listed there as driven by the tester. The partition has one clock and
no crossing.

Derates in the timing views
---------------------------

The partition's Liberty views are timing models that the timer writes from
the routed partition, one corner in each session. It writes the model's delay
arcs without derates, because the timer that reads the view derates the
model's cell by its own level's 5%, and writes the setup and hold checks at
the inputs with the partition's derates in them. A library-cell or instance
derate inside the partition is therefore lost on every path to an output. The
record memory drives ``record_data`` through one output buffer, and its 218 ps
clock to output took 5% too little, so the view of release 1.1 read those
ports 10.4 to 10.9 ps optimistic in setup and hold. In our tries a
library-cell derate of 1.5 on the memories, or an instance derate on the
record memory, set before or after the SPEF is read, left the written model
unchanged byte for byte, and global derates of 1.20 and 0.80 changed only its
checks (``runs/scheduler_queue-views-2.rst``).

The memories' extra derate therefore enters the views through their Liberty.

* ``scripts/derate_liberty.py`` reads the cell derates of the partition's
  ``func`` constraints and writes two copies of each memory's Liberty under
  ``build/scheduler_queue/views_liberty/``. The late copy has its delay tables
  scaled by 1.10/1.05 and the early copy by 0.90/0.95. Transitions and checks
  are left as they are.
* Each view session reads the late copies for max and the early copies for
  min timing, and gives the memories the global 5%. Every path in the session
  then sees a memory's delay times 1.10 late and 0.90 early, as sign-off
  does. The written arcs hold 1.10/1.05 and 0.90/0.95 of it, which the
  reading level's 5% brings to the same figures.
* Only the view sessions read the copies. Layout, sign-off and the view check
  read the kit's Liberty and the constraints as they are.

Both memories get copies, although only the record memory reaches a port. The
script stops on a derate that it cannot carry: one on instances or on rise or
fall alone, two values for one cell, or a pattern that matches no cell of the
memories. The stage is redone when the constraints, the memories' Liberty or
the script change.

Partition budgets
-----------------

The partition is hardened once and used six times, so its budgets must hold
for the worst of the six places. We take them from the top's first floorplan
below. The layout came out smaller (partitions of 51.0 x 116.6 um, die of
371.1 x 153.4 um), so every top-side distance is shorter than assumed and the
budgets keep their margin.

* Partitions of 58 x 134 um stand in a row along the south edge of the
  408 x 165 um die, with 10 um channels. Their centres lie at 34 um plus
  68 um for each port, and the die's centre at 204 um.
* The band along the north is 24 um tall and holds the spine, the D1
  registers, the busy table and the ROB. A partition's north pins are at most
  170 um from the band's centre along it, plus about 12 um up into it.
* The south strip is 5 um tall, and each partition's ``issue_`` and ``cmpl_``
  pins face the top's own pins directly below.

We estimate buffered wire from the kit's SS Liberty (RVT) and the platform's
layer RC (M4 20.3 ohm and 0.189 fF per um, M6 11.9 ohm and 0.176 fF per um).
We timed a chain of repeaters with a distributed RC line between them in the
static timer.

===========  =====  ===============  ========================
Repeater     Layer  Spacing (um)     Delay per 100 um (ps)
===========  =====  ===============  ========================
BUFx8        M4     100              87
BUFx12f      M4     100              67
BUFx12f      M6     100              53
BUFx12f      M6     150              50
===========  =====  ===============  ========================

We plan with 75 ps per 100 um for band wiring and for runs inside a
partition, and 55 ps per 100 um for the spine, which runs on M6. Each
top-side estimate below also takes 80 ps of clock to output for a launching
register, 30 ps of setup for a capturing one, 5% derate and 30 ps of skew
between the partition's registers and the top's.

For an input the partition's figure is its input delay, and its share is the
rest of the cycle after the setup uncertainty: 1076 ps less the delay at
900 MHz, and 1141 ps less it at 850 MHz. For an output the figure is the
output delay, and the share is again the rest less it. One set of delays
serves both grades, so every share is 65 ps larger at 850 MHz. The last column
is what the first synthesized partition used of its share at 1176 ps, with
ideal clocks and no wires.

================  ===  =====================================  ========  ========  ==========  ==========  ===========
Partition ports   Dir  Top side                               Top (ps)  SDC (ps)  Share, 900  Share, 850  Synthesized
================  ===  =====================================  ========  ========  ==========  ==========  ===========
``disp_*``        in   D1 register, 182 um of band            258       450       626         691         625
``record_read``,  in   core register, 182 um of band          258       450       626         691         59
``record_index``
``flush_*``       in   flush register, 182 um of band         258       450       626         691         353
``rst_n``         in   reset stage, 182 um of band            258       450       626         691         30
``credit_drop``   in   drop register, 182 um of band          258       350       726         791         419
``wake_*``        in   ``bcast_`` share and the spine         387       410       666         731         532
``bcast_*``       out  the spine and the ``wake_`` share      932       955       121         186         75
``issue_*``       out  port buffer, then the 590 ps budget    650       650       426         491         103
``cmpl_*``        in   the 640 ps budget, then port buffer    700       700       376         441         93
``done_*``        out  370 um to the far ROB bank and its     511       750       326         391         85
                       index decode
``credit_valid``  out  182 um to the credit register          205       750       326         391         74
``record_data``   out  182 um, six-way select, read register  309       690       386         451         240
``scan_in``       in   north pins, 4000 ps budget (shift)     4100      4100      5865        5865
``scan_out``      out  north pins, 4000 ps budget (shift)     4100      4100      5865        5865
================  ===  =====================================  ========  ========  ==========  ==========  ===========

In ``func`` the scan ports get 450 ps. ``scan_en`` and ``test_mode`` get
700 ps in both modes, because the top's own budget for them is 530 ps and the
partition's pins lie up to 180 um from the top's. The
``record_data`` share holds the macro's 218 ps clock to output with its 10%
derate and 134 um up to the north pins. The ``done_`` registers sit at the
south edge with the completion input, so their share holds the same 134 um.
The tightest ``disp_`` path is ``disp_valid`` into the credit count, which
leaves 66 ps before wires. It is the first input to register if placement
misses it.

Spine loop
~~~~~~~~~~

The spine loop runs from the ``bcast_`` register of one partition across the
band into the ``wake_`` comparators of all six and into their ready flops, in
one cycle. Its worst case starts at queue 0 and ends at queue 5. The top-side
part is 340 um along the band and two drops of about 12 um, 364 um in all.

=============================================  =========  =========  ==================
Part of the loop                               900 MHz    850 MHz    Estimate
=============================================  =========  =========  ==================
Partition, ``bcast_`` register to pin          121        121        75 (synthesized)
Top, spine on M6 with branches                 289        289        200 + 25
Top, derate and skew between partitions                              11 + 30
Partition, ``wake_`` pin to ready flop         666        731        532 (synthesized)
Sum, against the period less 35 ps             1076       1141
=============================================  =========  =========  ==================

The partition's ``wake_`` input delay is 410 ps (the sending share and the
spine, 121 + 289), and its ``bcast_`` output delay is 955 ps (the spine and
the receiving share at 900 MHz, 289 + 666). Both sides of the partition see
the same 289 ps of spine, so a partition that meets both budgets closes the
loop at the top. At 850 MHz the same delays leave the receiving side 731 ps,
the 2.0 split, and the sending side keeps its 121 ps at both grades.

We took the whole 65 ps of the faster grade from the receiving side. At 2.0's
split the ``bcast_`` register would have had 56 ps at 1111 ps, and its path
takes about 90 ps (``runs/diagnosis-900-1.rst``). The receiving side could
give it up: each ``wake_`` bit fans out to about 200 compare pins down the
entry array, and in release 2.0 a chain of repair buffers took 270 ps of that
path, which the planned wake fan-out tree of the specification now does in
two stages. The spine keeps its 289 ps and gets no more. Its repeaters took
301 ps on the far path of release 2.0, which the real loop covers with the
31 ps that the sending register leaves of its 121 ps.

The two load-return tags start at registers at the spine's centre, at most
182 um from any partition, so they reach a ``wake_`` pin well inside 410 ps.

First synthesized timing
------------------------

The first netlists of both levels come from the project's synthesis on the
SS Liberty (RVT, LVT and SLVT) with the approved cell set. We read them in the
static timer with the ``func`` files, ideal clocks and no wires. The top's
partitions were black boxes.

==================  =============  =================================================
Level               Worst setup    Path
==================  =============  =================================================
scheduler_queue     +46.1 ps       ``bcast_tag`` output (121 ps share)
scheduler_queue     +65.7 ps       ``disp_valid`` to the credit count
scheduler_queue     +153.3 ps      worst internal, to the credit count
scheduler_queue     +198.9 ps      ``wake_tag`` to a ready flop
scheduler_queue     +244.1 ps      local loop, ready flop to ready flop
instruction_window  +150.1 ps      D0 queue field to a credit carry register
instruction_window  +5296 ps       ``apb_paddr`` to APB read data, ``apb_clk``
==================  =============  =================================================

The synthesis tool's own layout estimate, with wires by fan-out, put the wake
path 104 ps short while ``wake_`` still had a 590 ps input delay. The 410 ps
of the present budget turns that into about 77 ps of slack.

Hold missed by 22.6 ps at SS on the completion record and reset inputs, whose
minimum input delay is 0 ps. Layout repairs hold, at both corners. The early
sign-off run passed the ``sdc``, ``constrained`` and ``exceptions`` checks at
both levels. At the top it could not judge paths through the partitions, which
had no timing view yet, nor the crossings, which need a layout.
