Instruction window
==================

The instruction window holds the out-of-order state of one server core. Rename
hands it up to four operations a cycle, each already renamed and steered to
one of six execution ports. The window marks each new destination register
busy, holds every operation in the scheduler queue of its port until its
sources are ready, and issues the oldest ready operation of each queue to its
port. It collects the completions, retires operations in program order and
returns their previous registers to the free list.

The design is built on the ASAP7 kit with the customer's restricted cell set.
It runs on one core clock and a 100 MHz APB clock. One layout serves two
speed grades, with the core clock at 900 MHz (1111 ps) or 850 MHz (1176 ps).
The ports, their timing in cycles, the outcome wherever requests meet, and the
registers are defined in the interface specification. This note gives the
structure behind them, the two loops that set the clock, the sizes that follow
from them, and the floorplan, clocking and power plan.

Overview
--------

The window is hardened as two levels. Six identical partitions, one scheduler
queue per execution port, stand under a top that holds everything shared.

=========  ======================  =====================  =====================================
Level      Module                  Instances              Contents
=========  ======================  =====================  =====================================
Partition  ``scheduler_queue``     ``u_queue0`` to        One 32-entry queue, its payload and
                                   ``u_queue5``           record memories (three macros).
                                                          About 24,000 cells.
Top        ``instruction_window``                         Dispatch, busy table, reorder buffer,
                                                          crossbar, tag spine, retirement,
                                                          credits, flush, APB block. About
                                                          16,000 cells of its own, about
                                                          22,000 once placed and buffered.
=========  ======================  =====================  =====================================

Queue k serves issue port k and completion port k. The whole block holds about
160,000 placed cells and 18 SRAM macros.

The window sustains four dispatches and four retirements per cycle, and issues
up to six (one per queue). Each queue accepts at most one operation a cycle,
because its payload memory has one write port, so the slots of one dispatch
group name different queues. An operation whose sources are ready reaches its
port six cycles after rename's slot is sampled, or at most two cycles later
when its broadcast slot is taken, unless older ready entries of its queue are
ahead of it.

Partition units
---------------

Entries
~~~~~~~

Each of the ``QUEUE_DEPTH`` entries holds in flops its valid bit, three source
tags with their ready bits, the destination tag and its valid bit, the 2-bit
latency and the 7-bit ROB index. The payload sits in the payload memory at the
entry's index. A new operation takes the lowest free entry. An entry that
leaves at select is seen free only from the following cycle.

Wakeup
~~~~~~

Every source compares its tag with nine tags in each cycle. Eight are the
spine tags on ``wake_`` (the six queues' broadcasts and the two load returns)
and the ninth is the queue's own latency-1 winner of the same cycle. A match
sets the ready bit at the next edge. At depth 32 this is 96 sources, 864 tag
compares and 6,912 compare bits per queue.

The bundle in the partition's input register (D2) compares its sources with
the spine tags too, and the entry written at the end of D3 also sees the own
winner of that cycle. No broadcast is missed between rename and the entry.

Age matrix and select
~~~~~~~~~~~~~~~~~~~~~

One flop per pair of entries records which of the two is older (496 flops at
depth 32). An entry written at D3 is younger than every valid entry. An entry
requests when it is valid, its three sources are ready, its broadcast slot is
free and no hold is in force. It is granted when no older entry requests, so
at most one entry a cycle wins, and it is always the oldest eligible one.

We keep all per-entry work ahead of the one stage that looks at every entry,
and we time the loop from its cross section, the path through one entry, one
select row and one comparator (Custom circuit design as a driver of
microprocessor performance, Section 6).

Broadcast register and latency rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The winner's latency decides when its tag goes on the spine. A latency-1 tag
is loaded into the ``bcast_`` register at the edge after select, wakes its own
queue at that same edge through the local loop, and wakes all queues one edge
later. A latency-2 or latency-3 tag waits in one or two pending stages first,
so it reaches ``bcast_`` one or two cycles later. A latency-0 winner (a load)
broadcasts nothing, and its tag comes back on ``ldret_``. The cycle-exact
table is in the interface specification under Wakeup and select.

Each queue owns one broadcast register, so only one of its tags can be on the
spine in a cycle. Select passes over an entry whose tag would need a spine
cycle that an earlier winner of the same queue has already taken. Every reset
edge empties both pending stages and the broadcast register.

A ready entry that is passed over sets a mark flop. From the next cycle the
marked entry takes part in the age compare as if it requested, so it holds
back every younger entry, and it is granted once its slot is free. Without the
mark, younger entries of other latencies could take the slot it needs in every
cycle, with no bound on its wait. The mark and the request term are both
registered, so the select loop gains no gate.

Issue stage
~~~~~~~~~~~

The winner leaves the queue at the edge after select. At that edge its index
becomes the payload memory's read address and its tags and ROB index move to
a staging register. The memory delivers the payload in the next cycle, and
the issue register is loaded at the following edge and drives ``issue_``
directly.

Payload memory
~~~~~~~~~~~~~~

The ``payload_ram`` wrapper holds the 92-bit payload in two
``fakeregfile_32x46`` macros, bits 45 to 0 in one and 91 to 46 in the other.
It is written at D3 and read at D5. Because a freed entry is reused one cycle
later at the earliest, a write never meets the read of the same word on one
edge.

Record memory
~~~~~~~~~~~~~

The ``record_ram`` wrapper holds one 64-bit completion record per ROB index
in a ``fakeregfile_128x64`` macro. It is written from the completion register
and read over APB through ``record_read`` and ``record_index``, with the data
two cycles after the request. A read and a completion write of one index on
one edge return the old record.

Completion and done
~~~~~~~~~~~~~~~~~~~

``cmpl_`` is registered on arrival at the partition's south edge. That
register drives ``done_`` to the reorder buffer, which marks the entry done at
the next edge, and the record is written into the record memory at the same
edge. Completions go to the queue whose port issued the operation, so every
queue writes only its own record memory.

Credits
~~~~~~~

Each queue keeps a count of credits still owed to rename and returns one on
``credit_valid`` in every cycle in which the count is not zero. The count
grows by one for every entry that leaves (at select or at a flush) and by the
number of slots that the top dropped for this queue (``credit_drop``). After a
reset the count starts at the queue depth.

Flush inputs
~~~~~~~~~~~~

``flush_hold`` stops select. ``flush_clear`` is a one-cycle pulse that clears
every entry and the pending broadcast stages, and adds one credit for every
entry it clears.

Top units
---------

Dispatch register (D0)
~~~~~~~~~~~~~~~~~~~~~~

The four ``disp_`` slots are registered on arrival in the strip along the south
edge, next to their pins, and carried north on M7 to the band.

D1 stage
~~~~~~~~

At the centre of the band, D1 does the following in one cycle for the whole
group.

* It reads the busy bits of all twelve sources.
* It marks a source not ready when an older slot of the same group writes its
  tag.
* It makes a source ready when it matches a spine tag of the same cycle.
* It finds the first conflicting slot (a queue number of 6 or 7, or a queue
  that an older slot already names) and drops it with every younger slot.
* It allocates the next ROB index to each kept slot in slot order.
* It steers each kept slot through the crossbar to its queue's bundle.
* It sets the busy bit of each kept destination.

Its results are registered at the end of D1 and reach the partitions' input
registers at the end of D2.

Busy table
~~~~~~~~~~

The busy table holds one flop per tag (256). A kept destination sets its bit
at the end of D1. Each of the eight spine tags clears its bit at the edge after
its spine cycle. When a set and a clear of one tag meet, the set wins, because
the clear belongs to the tag's previous producer.

Reorder buffer
~~~~~~~~~~~~~~

The ROB holds 128 entries in flops (valid, issued, done, exception, previous
tag and its valid bit, queue number). It is interleaved four ways by the two
low index bits, so the four allocations of a group and the four retirements of
a cycle each touch one entry per bank. An entry's issued bit is set at the
edge after its operation is driven on ``issue_``, from the partitions' issue
registers. Indices are allocated in order from 0 after a reset or a flush.

Dispatch crossbar
~~~~~~~~~~~~~~~~~

The crossbar takes four slots to six queue bundles. Because no two kept slots
name one queue, each bundle is a one-hot select of at most one slot, with its
ROB index and its source ready bits as seen in D1.

Tag spine
~~~~~~~~~

The spine carries eight tags across the band in every cycle. Six come from the
queues' ``bcast_`` registers and two from the load-return registers, which
register ``ldret_`` on arrival at the spine's centre. The spine feeds every
queue's ``wake_`` inputs, the busy table and the dispatch snoop in D1 to D3.
Each load-return tag register is clock gated by its ``ldret_valid`` bit, and
outside a reset it holds its tag until the next return on its port.

Retirement
~~~~~~~~~~

Up to four done entries retire per cycle in order from the head. Retirement
stops at the first entry that is not done and never passes an entry with its
exception flag, whose ROB index and record can then be read over APB.
Retired entries with a destination free their previous tag on ``retire_``.

Credits and credit reset
~~~~~~~~~~~~~~~~~~~~~~~~

The top forwards each queue's ``credit_valid`` to ``credit_queue``. It keeps
the ROB's own count of owed credits and returns up to four a cycle on
``credit_rob``. ``credit_reset`` rises at once with the core reset and falls
one edge after the whole window has left reset.

Flush sequence
~~~~~~~~~~~~~~

A write to ``COMMAND.flush`` starts the sequence below. Rename must have
stopped first.

#. Assert ``flush_hold`` in every queue and set ``STATUS.flush_busy``.
#. Wait eight cycles. D0 to D3 empty, so every dispatched operation sits in
   its queue, and an operation selected in the last cycle before the hold
   reached the queues has reached ``issue_`` and set its ROB entry's issued
   bit.
#. Wait until every ROB entry that has issued is done.
#. Pulse ``flush_clear``, clear the ROB and the busy table, and owe one credit
   for every cleared entry.
#. Clear ``STATUS.flush_busy``.

Retirement goes on during steps 1 to 3.

APB block
~~~~~~~~~

The APB block runs on ``apb_clk`` and holds ``ID``, ``APB_STATUS`` and
``SCRATCH`` itself. It reaches the core registers through a four-phase request
and acknowledge handshake over two-flop synchronizers. The address and data
are held stable while the request is up, and the read data and an outcome bit
(``access_error``) while the acknowledge is up. An access to a core register
whose setup finds the synchronized ``core_in_reset`` high, or sees it rise
before the request is raised, completes at once with PSLVERR. Once the request
is raised, the access ends only on the acknowledge, with the outcome bit as
PSLVERR.

The core half refuses every request while the core is in reset, and after
the reset until it has seen the synchronized request low. Its acknowledge then
follows the request with the outcome bit set, and it takes nothing. An access
whose acknowledge is already high when a core reset arrives keeps it and its
outcome until the request falls, and a record read that a reset meets while it
waits for the memory is refused. An access that ends with PSLVERR therefore
has no effect, however late the APB side sees the reset.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each domain has one ``reset_sync`` (asserted at once, released on the clock),
which is the design's only asynchronous reset. Every other register resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. The core
reset is registered once in the top for each partition and once more at the
partition's input. The top's own registers take a second stage to match, so
the top and all six partitions leave reset on one edge. ``test_mode`` takes
the synchronizers out of the path so that scan controls the resets.

Dispatch pipeline
-----------------

An operation sampled at edge s with ready sources and no older ready entry
ahead goes through these stages.

=====  =================  ===========  ==========================================
Stage  Place              Ends at      Work
=====  =================  ===========  ==========================================
D0     top, south strip   edge s       ``disp_`` registered on arrival
D1     top, band centre   edge s+1     busy lookup, group dependences, conflicts,
                                       ROB allocation, crossbar, busy set
D2     band to partition  edge s+2     bundle crosses to the queue's north edge
                                       and is registered there
D3     partition          edge s+3     entry and age row written, payload written
D4     partition          edge s+4     select, own latency-1 wakeup, payload
                                       read address registered
D5     partition          edge s+5     payload read, ``bcast_`` on the spine,
                                       issue register loaded
D6     partition, south   edge s+6     ``issue_`` driven, sampled by execution
=====  =================  ===========  ==========================================

Every stage from D1 to D3 snoops the spine, so a source woken while its
consumer is in flight is ready when the entry is written.

One-cycle loops
---------------

Two loops must close in one cycle, or back-to-back dependents cannot issue in
consecutive cycles.

* The local loop runs from an entry's ready flops through its request, select,
  the winner-tag mux and the queue's own 96 comparators back into the ready
  flops. A dependent in the same queue issues in the next cycle.
* The spine loop runs from one queue's ``bcast_`` register across the band to
  every comparator in all six queues and into their ready flops. A dependent
  in another queue issues a cycle later than one in the same queue.

We derive both budgets from the kit's SS Liberty (0.63 V, 100 C) and its
per-layer wire RC. The three tables below are generated by
``scripts/loop_budget.py`` and copied here unchanged. The script reads the
Liberty tables and sums each stage at the load and input slew given, so it is
rerun after any change to a stage. It assumes the following.

* Each stage drives the pins listed in the script plus a wire of the stated
  length on the stated layer, with the pins lumped at the far end.
* The clock slew at the flops is 40 ps.
* OCV is 5% of the data path plus 5% of the clock path that launch and capture
  do not share, taken as 60 ps each way inside a partition and 150 ps each way
  between partitions.
* Skew is 5 ps inside a queue and 15 ps between queues.
* The path is hand-mapped. Synthesis restructuring, placement detours and
  crosstalk are not included, and the margin is what they may take.

The worst local path starts at a ready flop at one end of the entry array.
The select block and the winner-tag mux sit in the middle of the array, so the
request and the winner's tag each travel at most half the array height (about
60 um). Select, the mux and the own-winner compares use SLVT cells.

========================  ============  =========  =========  ==========  ==================
Stage                     Cell          Load (fF)  Slew (ps)  Delay (ps)  Of which wire (ps)
========================  ============  =========  =========  ==========  ==================
clock to output           SDFHx1 LVT    1.8        36         70.5        0.2
all sources ready         NOR3x1 LVT    2.2        41         24.6        0.1
request, to select block  NAND2x2 LVT   13.8       93         58.4        7.3
request fan-out           INVx6 SLVT    37.5       96         59.1        18.1
select, older pairs       AOI22x1 SLVT  1.4        49         30.1        0.1
select, older of 4        NAND2x1 SLVT  1.4        31         9.8         0.1
select, older of 8        NOR2x1 SLVT   1.5        24         14.4        0.1
select, older of 16       NAND2x1 SLVT  3.4        45         16.4        0.4
grant                     NOR3x2 SLVT   12.2       71         38.0        2.9
tag mux, pairs            AOI22x1 SLVT  1.7        42         23.5        0.2
tag mux, 4                NAND2x1 SLVT  1.7        33         12.6        0.2
tag mux, 8                NOR2x1 SLVT   2.1        29         19.5        0.3
tag mux, 16               NAND2x1 SLVT  2.1        35         23.0        0.3
winner tag bit            NOR2x1 SLVT   2.9        35         23.1        0.3
tag trunk, half array     BUFx12f SLVT  24.9       58         45.0        16.2
tag branch, 12 sources    BUFx4 SLVT    20.6       64         62.4        7.4
compare bit               XOR2x1 SLVT   1.4        32         32.5        0.1
compare, 2 bits           NOR2x1 SLVT   1.4        24         13.0        0.1
compare, 4 bits           NAND2x1 SLVT  1.7        29         10.7        0.1
own match                 NOR3x1 SLVT   1.1        22         12.1        0.1
ready set                 AO21x1 LVT    0.9        17         25.6        0.0
========================  ============  =========  =========  ==========  ==================

The worst spine path starts at queue 0's broadcast register and ends at the
far entry of queue 5. It runs about 340 um along the band on M6 through five
repeaters, drops into queue 5 at its north edge and runs 120 um down the entry
array on M5 to the last group of comparators. All its cells are LVT.

=======================  ===========  =========  =========  ==========  ==================
Stage                    Cell         Load (fF)  Slew (ps)  Delay (ps)  Of which wire (ps)
=======================  ===========  =========  =========  ==========  ==================
clock to output          SDFHx2 LVT   2.8        38         78.1        0.2
partition output driver  INVx4 LVT    6.9        31         23.4        1.7
spine repeater 0         BUFx12f LVT  20.4       37         38.7        8.3
spine repeater 1         BUFx12f LVT  20.4       37         40.1        8.3
spine repeater 2         BUFx12f LVT  20.4       37         40.2        8.3
spine repeater 3         BUFx12f LVT  20.4       37         40.2        8.3
spine repeater 4         BUFx12f LVT  20.4       37         40.2        8.3
drop into queue 5        BUFx12f LVT  6.0        14         25.7        1.3
tag trunk, whole array   BUFx12f LVT  24.8       80         53.5        24.8
tag branch, 12 sources   BUFx4 LVT    20.0       70         76.4        7.1
compare bit              XOR2x1 LVT   1.3        26         39.2        0.1
compare, 2 bits          NOR2x1 LVT   1.3        22         16.5        0.1
compare, 4 bits          NAND2x1 LVT  1.6        31         17.4        0.1
spine match              NOR3x1 LVT   1.8        32         21.4        0.2
any of three             NOR3x1 LVT   1.6        32         19.2        0.1
any match                NAND3x1 LVT  0.9        21         13.8        0.0
ready set                AO21x1 LVT   0.9        15         25.2        0.0
=======================  ===========  =========  =========  ==========  ==================

==================================  ==========  ==========
Item (ps)                           Local loop  Spine loop
==================================  ==========  ==========
Clock to output and logic           624         609
Of which wire                       54          77
Setup of the ready flop             37          37
Setup uncertainty                   35          35
Clock skew estimate                 5           15
OCV, 5% of data and unshared clock  37          45
Period                              1111        1111
Margin                              372         369
Margin with RVT cells only          41          161
==================================  ==========  ==========

The tables are for the 900 MHz grade (``--period 1111``). Both loops close
with about 370 ps of margin at SS on this model, 65 ps less than at 850 MHz.
With RVT cells only, the local loop keeps about 40 ps, which a synthesized
path with its placement detours would use up. We therefore allowed SLVT on
select, the mux and the own compares, and synthesized and placed the partition
first. Synthesis used SLVT for 2.4% of the cells, mostly on the two loops, and
the routed partition met 1176 ps at SS with 0.3% SLVT and +35 ps of setup
slack (``runs/scheduler_queue-backend-2.rst``).

The model leaves out the fan-out that synthesis and repair build. Release 2.0,
timed at 1111 ps, missed by 38.7 ps on the wake input and by 23.0 ps on the
flat spine loop (``runs/diagnosis-900-1.rst``). Its wake path spent 270 ps in
a chain of small repair buffers before the first compare, where the table
above plans about 130 ps of trunk and branch.

Wake fan-out
------------

Each of the 72 ``wake_`` bits drives about 200 compare pins spread over the
whole entry array, in both polarities. The layout gives each one a planned
tree after timing-driven placement and before repair
(``flow/scheduler_queue/place.tcl``).

* The buffers and inverters that synthesis left on the wake nets are removed,
  and the compare pins are sorted by the polarity they need.
* A ``BUFx12f`` root stands at the pin. For every 12 pins of one polarity a
  leaf drives them from the centre of their cluster, found by k-means on the
  placed pins: a ``BUFx4f`` for the true polarity and an ``INVx4`` for the
  complement.
* Root and leaves start as SLVT. The tree's nets are marked dont-touch, so
  repair sizes the cells to what their paths need but does not rebuild the
  tree.

In the release layout a partition holds 72 roots and 1,229 leaves, which are
the first-stage buffers of every wake path. Repair had sized most of them
down to ``BUFx2``, ``INVx1`` and ``INVx2``, and 146 of the 1,301 stayed SLVT
(256 LVT, 899 RVT).

Latency rule
------------

The 2-bit latency field of a dispatch slot travels with the operation into the
entry. A value of 1 to 3 is a fixed latency in cycles, and the tag is held back
so that it reaches the spine no earlier than the result can be used. A value
of 0 marks a load or another variable-latency operation, whose tag arrives
later on ``ldret_``.

Without this rule a three-cycle multiply that issued at cycle T would wake its
dependents at once, and a dependent could issue at T+1 on a value that is ready
only near T+5. With it, every dependent of a latency-2 or latency-3 producer
issues L+1 cycles after the producer at the earliest.

Special cases
-------------

Dispatch conflicts
~~~~~~~~~~~~~~~~~~

When two valid slots of a group name one queue, or a slot names queue 6 or 7,
D1 keeps the slots older than the first conflicting slot and drops that slot
and every younger one. Dropped slots set no busy bit and take no ROB or queue
entry, and their credits are owed back at once (``credit_drop`` to the queue,
the ROB count in the top). ``STATUS.dispatch_error`` is set. Architectural
state is undefined until a flush, but the window neither hangs nor loses a
credit.

Dropping only the second slot would not do. That slot's credits would be
lost, and a younger consumer of its destination in the same group would wait
forever for a tag that is never broadcast.

Credits after a reset
~~~~~~~~~~~~~~~~~~~~~

Credits are the only flow control. ``credit_reset`` holds rename's counters at
zero from the start of a core reset until the window has left it. The window
then returns one credit per queue entry and per ROB entry, one per queue and
four for the ROB per cycle, so the totals are exact.

Without ``credit_reset`` a core reset in mid-traffic would over-grant. Rename
would keep the credits it still held and receive every credit again.

Flush
~~~~~

The flush first drains and only then clears. Two faults follow from clearing at
once. An operation still in D2 would enter a queue whose producers were
cleared and wait forever, and a load's late completion would mark a reused ROB
index done. Waiting for every issued entry to be done means no completion or
load return of a flushed operation can still arrive. Flushed operations free
no tag on ``retire_``, because rename restores its own free list.

Core reset alone
~~~~~~~~~~~~~~~~

The synchronizer asserts the core reset at once, and two register stages
carry it to the top's registers and to the partitions', so every register
takes it at the third ``clk`` edge after ``rst_n`` falls. Inputs sampled at
the first two edges are taken as usual. From the third edge the reset clears
every queue, the ROB, the busy table, the core registers and the owed
credits, and sets every core output but ``credit_reset`` to 0, and ``disp_``,
``cmpl_`` and ``ldret_`` are ignored until it ends. Each queue's count then
starts at its depth and the ROB's at 128. The APB domain keeps running, and
the core half of the handshake refuses its requests meanwhile (see `APB
block`_).

``rst_n`` is held for at least 16 core cycles. Every ``clock_gate`` of a
register with a reset is forced open while its domain is in reset, so that a
register behind a shut gate still sees its synchronous reset. The core
registers' read data is the one data-only register behind a gate. It has no
reset and its gate stays shut in reset, because an access acknowledged before
a reset keeps its acknowledge through it, and the APB block may take the data
then. The execution side must not deliver a completion or load return after
the reset for an operation issued before it.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset clears ``SCRATCH`` and any APB access in progress and leaves the
core domain and its traffic alone. ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are gated with the output of the APB reset synchronizer, which
falls at once with ``apb_rst_n``, so all three are 0 from that fall and no
access completes in the reset. A core-register access that was waiting on
the handshake is abandoned, and the core side finishes its half of the
handshake by itself, so the next access after the reset works normally.

Sizes
-----

Queue depth
~~~~~~~~~~~

``QUEUE_DEPTH`` was planned at 32, and any value from 24 to 32 is allowed,
with the same throughput. We set it once, from the cell count of the first
synthesis of ``scheduler_queue`` at depth 32, to the depth whose count comes
nearest 24,000 cells. Most cells scale with the depth and the age matrix with
its square. The first synthesis at depth 32 gave 15,663 cells (record
``runs/scheduler_queue-synth-1.rst``), and depth 24 would give about 11,500,
so every allowed depth lies below 24,000 and 32 comes nearest. The depth is
32.

Partition outline
~~~~~~~~~~~~~~~~~

The first estimate of the partition's area at depth 32 uses RVT cells with no
drive below x1.

================================================================  ======  ===========
Item                                                              Count   Area (um2)
================================================================  ======  ===========
Scan flops (SDFHx1)                                               2,350   857
Compare bits (XOR2x1)                                             6,912   1,209
Compare trees (six 2-input cells and a NOR3 per compare)          864     592
Select, mux, ready update, tag buffers, hold buffers and control          about 600
All cells                                                                 about 3,260
Macros (two of 6.08 x 16.8 um, one of 8.36 x 33.6 um)             3       485
Total                                                                     about 3,745
================================================================  ======  ===========

At 48% utilization this needs about 7,800 um2. The width is set by six
partitions and five channels in one row along a 408 um edge, about 58 um, so
the first outline is about 58 x 134 um (7,770 um2, 48.2%). The flops are the
entry state (1,472), the age matrix (496) and the input, issue, completion and
broadcast registers.

The outline is frozen at RTL freeze and drawn from the netlist itself. It is
sized so that the placed partition, with the scan flops and the placement
repair in and before the clock tree, uses 48% of its core. Synthesis gives
the cells and macros, the scan swap turns every flop into a scan flop, and
the repair before the clock tree adds buffers and upsizes cells by a share
that we measure on the placed partition.

=================================================  ===========
Step                                               Area (um2)
=================================================  ===========
Synthesized cells and macros                       2,773.0
After the scan swap                                2,959.5
After placement repair (measured growth 4.5%)      3,092.7
Core at 48%                                        6,443
=================================================  ===========

At the planned aspect of 134 to 58 the core is 52.8 um wide. With the core
margins of 0.54 um the die width rounds up to 54.000 um on the 0.432 um width
pitch, and the height to 123.120 um on the 2.16 um placement pitch
(6,648.5 um2). The placed partition then uses 48.0% of its core of 52.92 x
122.04 um. An earlier outline of 50.976 x 116.640 um, drawn from the
synthesized cells alone, placed at 53.7%, because it left out the scan flops
(6.7%) and the repair (4.5%). The floorplan script prints the outline that the
present netlist would need, so that a growth of the logic shows.

Top band
~~~~~~~~

No top wire can run east to west over a partition, because the partitions own
M1 to M6 and M8 and M9 carry only power. The band's height is set by its worst
cut, just west of the centre.

* Three dispatch bundles to queues 0 to 2, 138 bits each (414).
* The spine, eight tags of 9 bits (72).
* ``done_`` of all six queues, since any queue completes into any ROB bank
  (54).
* The record read data of queues 0 to 2, merged by an AND-OR next to the
  queues into one 64-bit bus, and its request (72).
* Allocation and head wires of the two western ROB banks, and the credits and
  flush controls of queues 0 to 2 (about 60).

That is about 670 wires.

=====  ==========  ==========  =============
Layer  Pitch (um)  Tracks/um   Usable/um
=====  ==========  ==========  =============
M2     0.036       27.8        about 14
M4     0.048       20.8        about 19
M6     0.064       15.6        about 13
=====  ==========  ==========  =============

We count half of M2 as lost to the band's own rails and pin access and about a
tenth of M4 and M6 to straps, about 46 usable tracks per um in all. At this
one cut we let long wires take about 60% of them, since the band's own 22,000
cells route mostly inside their blocks either side of it. So the band needs
670 / (0.6 x 46), about 24 um. An 11 um band would offer about 500 tracks in
all, fewer than the wires of this cut alone.

Channels, strip and die
~~~~~~~~~~~~~~~~~~~~~~~

=============  ====================================================
Item           Size
=============  ====================================================
Partition      about 58 x 134 um, six in a row
Channels       10 um between partitions (12 um at most)
Side margins   5 um east and west
Top band       about 24 um, along the north
South strip    about 5 um, port buffers and D0 registers
Die            about 408 x 165 um, 2.5 to 1
=============  ====================================================

The width is 6 x 58 + 5 x 10 + 2 x 5 = 408 um and the height 134 + 24 + 5 plus
the rows at the edges, about 165 um.

The layout changed three of these sizes. With the first band of 23.76 um and
a strip of 6.48 um, global routing found too few horizontal tracks across the
die's middle (1,327 tracks for 1,384 nets in one trial), and the first routed
top took its critical inputs round the strip. The band is now 28.08 um, the
strip 8.64 um and the channels 11.66 um (``runs/instruction_window-backend-3.rst``).
With the partitions of 54.000 x 123.120 um and side margins of 3.456 um, the
die is 389.232 x 159.840 um (62,215 um2, 2.44 to 1).

Floorplan
---------

The six partitions stand in one row along the south edge in port order, queue
0 at the west. Each partition's issue and completion pins face the top's own
``issue_`` and ``cmpl_`` pins directly below it, so an execution port never
crosses another partition. The rename-facing pins and ``ldret_`` sit in the
middle of the south edge on M7, which the top may use over the partitions,
and run north on M7 to the band. The integration notes give the pin order.
The partition's pins keep the places of release 1.1, read from a table that
``scripts/pin_table.py`` generates from that release's footprint, so that
every release offers the same abstract.

The band along the north holds the top's own logic. Dispatch, D1 and the busy
table sit at the centre, the ROB banks either side of them, and the spine runs
the full width. The APB block and the clock and reset entry sit at the centre
of the north edge. The south strip holds the port buffers and part of the D0
registers.

The D0 registers stand where the paths of both stages allow. A crossing from
the south pins to the band, over the partitions' height, takes about 400 ps
of wire and buffers at SS. The decoded source tags, the source tags, the
queue number and the destination valid bit feed the busy table and the D1
logic in the band, whose paths had 145 to 310 ps of slack there, so they
stand in the band and take the crossing in their input paths, which had 44
to 213 ps. The payload, latency and source valid registers stand in the strip
next to their pins, since their D1 paths have room for the crossing (240 ps
or more). The destination and previous tags have room in either stage. The
``ldret_`` registers stand in the band, because they start the spine's loop.
The placement stage moves a register that the placer left outside its area
into the area's nearest row before the repair, and fails if one stands
outside after it. Fences for these registers pushed the busy table and the D1
logic away from them (``runs/instruction_window-backend-7.rst``).

Inside a partition, the dispatch bundle, the spine tags and ``bcast_`` cross
the north edge. The entry array runs north to south with the tag buses
vertical over it on M5. The select block and the winner-tag mux sit in the
middle of the array. The issue stage and the completion register sit at the
south, next to their pins. The three macros stand in a column on the east side
at the south end, pins facing west into the logic, with a routing halo on the
pin side. The 10 um channels and the side margins get their taps from our own
script, because the stock tap step leaves rows that short without any.

Clocking and scan
-----------------

``clk`` enters at the centre of the north edge. The top's tree runs along the
band and drops to each partition's clock pin on its north edge and to the
south strip. It is balanced against each partition's own insertion delay,
which comes from the partition's timing view. ``apb_clk`` has its own small
tree around the APB block. The two clocks are asynchronous and cross only
through the handshake's two-flop synchronizers (``sync_bit``).

Every clock gate is the kit's ICG (RVT) behind the ``clock_gate`` wrapper, with
its test enable tied to ``scan_en`` and its enable forced on while its domain
is in reset. Synchronizers and macros are behind wrappers too.

Scan uses muxed scan flops, with one set of chains per clock domain. No chain
mixes clocks, and no chain ends on a synchronizer's first stage. Each
partition has eight chains of about 300 flops. The top has twelve core-clock
chains and one APB chain. Every chain holds at most about 400 flops, so a load
at the 100 MHz shift clock takes at most about 4 us.

Spare cells
-----------

Both levels carry spare cells, so that most small fixes after tape-out can
be made in the metal layers alone. A metal-only change can neither resize a
cell nor swap one in place, since both change the base layers, so the spares
must supply drive as well as logic.

================  ======================  ===================================
Kind              Cell (RVT)              Use in a metal-only fix
================  ======================  ===================================
``inv2 inv4``     INVx2, INVx4            invert, or add drive to a net
``buf2 buf4``     BUFx2, BUFx4            split a load, repeat a long net,
                                          add hold delay
``nand2 nor2``    NAND2x1, NOR2x1         any small term, with the inverters
``and2 or2``      AND2x2, OR2x2           gate or merge a condition
``aoi22 oai22``   AOI22x1, OAI22x1        a two-way select, an enable with
                                          a bypass
``xor2 xnor2``    XOR2x1, XNOR2x1         a conditional inversion, a compare
``flop0 flop1``   SDFHx1                  a new state bit or a pipeline
                                          stage, the design's own scan flop
``gate``          ICGx1                   a new clock enable, the design's
                                          own clock gate
``tiehi tielo``   TIEHIx1, TIELOx1        the ties of every spare input
================  ======================  ===================================

Two drive strengths of inverter and buffer take the place of the in-place
upsizing that a base-layer ECO would use. A full cluster holds one of each
combinational kind, two flops, one clock gate and the two ties, 17 cells and
8.86 um of row. Every spare is RVT, like the design's flops and clock gates,
and none is SLVT. The inputs of the NAND2, AND2 and AOI22 go to the cluster's
TIEHI and all others to its TIELO, so each tie drives about half the cluster,
and the flops' SE and the gate's enables are tied low. Outputs are left open.
The flops and the clock gate hang on the clock port's net before the tree is
built, so they are sinks of the tree like any register, and they are not
dont_touch. The gates, the ties and the tie nets are dont_touch, so that no
repair resizes or removes them. Spare flops stay off the scan chains.

A cluster is laid out in one of two footprints. A block stacks it in three
rows of 3.35 um (3.35 x 0.81 um), and a row lays it along one row with the
flops and the gate in its middle (8.86 x 0.27 um). The partition and the top's
channels take blocks. The top's band and south strip are thinner than the
reach, so their clusters lie along them as rows.

A logic cell must lie within 20 um (Manhattan, from its centre) of the
footprint of a cluster that holds every combinational kind, and within 40 um
of a spare flop and of a spare clock gate. Spares may make up at most 2% of
a level's placed cells. Measured to the footprint, every kind of the nearest
cluster lies within about 24 um of the cell for a block and 29 um for a row.
The spare check prints that distance beside the judged one. A reach of 20 um
to every kind of one block would need more clusters than the 2% allows at the
top.

The clusters are planned on the floorplan by ``flow/spare_plan.py`` and placed
fixed before the incremental placement, so that the placer and every repair
work around them. The plan covers every row where logic can stand, sampled at
each row and every 0.54 um, to a reach of 19.7 um, which leaves the sampling's
0.3 um. A region takes one line of clusters down its middle, a step of
2(R + w/2 - max(0, h/2 - d/2)) apart, where R is the reach, h the region's
thickness and w and d the footprint's size along and across it. Where two
staggered lines set in from the edges need fewer clusters, it takes those,
with s = (4R' - h)/3 between the clusters of the two lines and R' the reach
grown by a quarter of the footprint's width and depth. Clusters snap to the
nearest free place, clear of taps and halos. The top's channels are planned
last, one cluster at a time from the south, so that they take only what the
band and the strip leave. Any point still out of reach takes a cluster from a
greedy cover, and a cluster that others make redundant is dropped.

=====================  ===================  ========  ==========  ========
Level and region       Size (um)            Layout    Lines       Clusters
=====================  ===================  ========  ==========  ========
Partition core         52.9 x 122.0         block     two         15
Top band               388.2 x 25.4         row       one         18
Top south strip        388.2 x 5.9          row       one         10
Top channels           7.3 x 127.4 each     block     one, swept  18
Top, greedy fill                            block                 2
=====================  ===================  ========  ==========  ========

Every partition cluster is full: 15 clusters make 255 spares, 1.2% of the
partition's placed cells. At the top the 48 clusters' combinational kinds and
ties alone take 672 cells, and flops and a gate in every cluster would bring
the spares to 2.0% of its placed cells. The flops and the gate therefore go
only into the clusters that the 40 um reach needs: the fewest placed clusters
that keep every sample within 39.3 um of a spare clock gate, found by an
integer program over the distinct ways the samples are reached. This gives 33
full clusters and 15 without flops, in the channels and between full clusters
in the band and the strip. Two more spare flops on ``apb_clk``, with their own
TIELO, stand beside the APB block, so that a fix on the APB side has flops in
its own domain. The top holds 774 spares.

The top's side margins keep less than a micron of row beside the partitions'
halos, too little for a cluster. The west margin loses its rows and end caps
after the power grid is built, so the grid keeps its rails there as in release
1.x, and a hard placement blockage covers it. The east margin stays open to
the placer, as in release 1.x, because closing it costs routing: with both
margins closed the top's setup after routing fell from +24 to -53 ps, and
sign-off read +4.6 ps, on the wake paths to the end partitions and the ROB's
east bank. The plan leaves the east margin unsampled, and the spare check
reports its cells apart. In the release run of 2.0 10 cells stood there, up
to 64.6 um from a cluster, and in that of 3.0 one cell, 18.7 um from a
cluster. The measured spread and count of each level are in the release
records.

Power grid and IR drop
----------------------

Each partition's grid uses M1 to M6, with its supply pins on M6. The top adds
M7 over everything, and M8 and M9 for power only. The top is fed from points
on its M9 straps that stand for the die's bumps above the block. Each bump is
a row of points along about 16 um of strap, at a bump pitch of at most 50 um
per rail. A single point per bump read 2.7% at 1.6 W/mm2 on this kit, while
the block runs near 2 W/mm2, so a lone point is never used. Neither is a point
on every strap crossing, because the package feeds the die only at its bumps.

The static IR limit of 3% per rail is shared as 1% inside a partition and 2%
in the top, because a cell in a partition sees both drops in series. The IR
analysis takes 3 mW for each ``fakeregfile_32x46`` and 6 mW for each
``fakeregfile_128x64``, since their models carry no power.

Cell set and SLVT
-----------------

Every signed netlist uses only the approved cell set. It drops the kit's
fractional-drive cells, AOI and OAI cells of more than six inputs, the adder
and majority cells, and every SLVT flop, latch and clock gate. The loops above
are built from cells that remain. The kit has NAND4 and NOR4 only in
fractional drives, so the compare and select trees use 2- and 3-input cells.

SLVT cells may make up at most 25% of the instances at each level. In each
partition the wake fan-out trees start as SLVT, and the layout's repair may
then use SLVT on any path, in practice select, the winner-tag mux and the own
tag's buffers, and may size it away where a path has room. The release layout
holds 847 SLVT cells, 3.9% of the partition, against 0.3% in release 2.0. The
cell check holds the share on every final netlist. The whole wake cone of a
partition is about 8,960 cells, more than the cap of about 5,350, so the
compares stay mostly RVT and LVT. The top's repair uses no SLVT, as in
release 2.0, and one SLVT gate that synthesis placed remains.
It closes at 1111 ps without, and in a trial with SLVT its repair took about
4,800 fewer cells, over which 2.0's 774 spare cells would exceed the 2% spare
cap (``runs/closing-900-1.rst``).

Timing budgets
--------------

The port budgets, the constraints by mode and the timing exceptions with their
reasons are in the timing note, ``doc/timing.rst``.
