Interface of the instruction window
===================================

This note defines what is seen at the ports and registers of
``instruction_window`` and of its partition ``scheduler_queue``. It is written
so that a testbench can be built from it alone. Every figure in cycles is exact
unless it is given as a bound.

Conventions
-----------

* All core-side ports are sampled and driven on the rising edge of ``clk``,
  except that ``credit_reset`` is asserted asynchronously (see `Credits (to
  rename)`_). APB ports are sampled and driven on the rising edge of
  ``apb_clk``.
* "Edge n" is a rising edge of ``clk``. An input "sampled at edge n" was
  driven in the cycle that ends at edge n. A registered output "driven from
  edge n" changes just after edge n and is sampled by the environment at edge
  n+1.
* Buses are flat packed vectors, slot-major. Field ``f`` of slot ``i`` with
  width ``W`` is ``f[i*W +: W]``. The three source tags of a slot are packed
  source-major inside the slot, so source ``j`` of slot ``i`` is
  ``src_tag[(3*i+j)*8 +: 8]``.
* Slot 0 is the oldest slot of a dispatch group and of a retirement group.
* Tags are 8 bits (256 physical registers). ROB indices are 7 bits.
* Output fields other than a valid bit hold their last value while that valid
  bit is low. All outputs are 0 after a reset of their domain, except
  ``scan_out``, which follows the last flop of each chain and is defined only
  in test mode, and the partition's ``record_data``, which is the record
  memory's read port, holds its last read through a reset and is undefined
  from power-up until the first read.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ===============================================
Port              Dir   Width  Description
================  ====  =====  ===============================================
``clk``           in    1      Core clock, 900 MHz (1111 ps) or 850 MHz
                               (1176 ps) by speed grade.
``rst_n``         in    1      Core reset, active low, taken at the third
                               ``clk`` edge after it falls.
``apb_clk``       in    1      APB clock, 100 MHz, asynchronous to ``clk``.
``apb_rst_n``     in    1      APB reset, active low, asynchronous assertion.
``scan_en``       in    1      Scan shift enable.
``test_mode``     in    1      Test mode. Bypasses the reset synchronizers.
``scan_in``       in    61     Scan chain inputs.
``scan_out``      out   61     Scan chain outputs.
================  ====  =====  ===============================================

Scan bits ``[8*k+7:8*k]`` belong to partition ``k`` (k = 0 to 5), bits
``[59:48]`` to the top's core-clock chains and bit ``[60]`` to the APB-clock
chain. In functional mode ``scan_en`` and ``test_mode`` are held low.

Dispatch (from rename)
~~~~~~~~~~~~~~~~~~~~~~

Four slots, budget 530 ps input delay.

=====================  =====  ==============================================
Port                   Width  Per slot
=====================  =====  ==============================================
``disp_valid``         4      Slot holds an operation.
``disp_queue``         12     Target queue, 0 to 5 (3 bits).
``disp_src_tag``       96     Three source tags (3 x 8).
``disp_src_valid``     12     Source j is used (3 x 1).
``disp_dst_tag``       32     Destination tag.
``disp_dst_valid``     4      Operation writes a destination.
``disp_prev_tag``      32     Tag previously mapped to the destination.
``disp_latency``       8      Result latency (2 bits), see below.
``disp_payload``       368    Opcode, immediate and control (92 bits).
=====================  =====  ==============================================

A queue number of 6 or 7 in a valid slot is treated as a conflict (see
`Dispatch conflicts`_).

Latency codes:

=====  =================================================================
Code   Meaning
=====  =================================================================
1-3    Fixed latency. Dependents may issue ``latency`` cycles after the
       producer issues, or later.
0      Variable latency (a load). The destination stays busy until its tag
       arrives on ``ldret_``.
=====  =================================================================

An operation with ``disp_dst_valid`` low broadcasts nothing and wakes nobody.

Credits (to rename)
~~~~~~~~~~~~~~~~~~~

Budget 470 ps output delay.

==================  =====  ==================================================
Port                Width  Description
==================  =====  ==================================================
``credit_queue``    6      One credit for queue k this cycle (bit k).
``credit_rob``      3      Number of ROB credits this cycle, 0 to 4.
``credit_reset``    1      High from the start of a core reset until the
                           whole window has left reset. It is asserted
                           asynchronously, through the asynchronous clear of
                           the reset synchronizer, and deasserted on ``clk``,
                           so rename takes it as an asynchronous reset or
                           through a synchronizer.
==================  =====  ==================================================

Rename holds one counter per queue and one for the ROB. It must own a queue
credit and a ROB credit for every valid slot it sends. While ``credit_reset``
is high, rename holds all counters at zero and sends nothing.

Issue (to execution)
~~~~~~~~~~~~~~~~~~~~

Six ports, port k from queue k, budget 590 ps output delay.

=====================  =====  ================================================
Port                   Width  Per port
=====================  =====  ================================================
``issue_valid``        6      An operation issues on this port.
``issue_payload``      552    Payload as dispatched (92).
``issue_src_tag``      144    Source tags as dispatched (3 x 8).
``issue_dst_tag``      48     Destination tag as dispatched, driven while
                              ``issue_valid`` is high whatever
                              ``issue_dst_valid``.
``issue_dst_valid``    6      Destination valid.
``issue_rob_index``    42     ROB index allocated at dispatch (7).
=====================  =====  ================================================

Completion (from execution)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six ports, port k belongs to queue k (the operation issued on port k completes
on port k), budget 640 ps input delay.

=====================  =====  ================================================
Port                   Width  Per port
=====================  =====  ================================================
``cmpl_valid``         6      A completion.
``cmpl_rob_index``     42     ROB index from ``issue_rob_index`` (7).
``cmpl_exception``     6      The operation raised an exception.
``cmpl_record``        384    Completion record (64): branch target or
                              exception code.
=====================  =====  ================================================

Load return (from execution)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two ports, budget 590 ps input delay, registered on arrival.

=====================  =====  ================================================
Port                   Width  Per port
=====================  =====  ================================================
``ldret_valid``        2      A load's result tag is ready.
``ldret_tag``          16     Tag (8).
=====================  =====  ================================================

Retirement (to the free list)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four slots, budget 470 ps output delay.

=====================  =====  ================================================
Port                   Width  Per slot
=====================  =====  ================================================
``retire_valid``       4      Slot frees a tag.
``retire_tag``         32     Freed tag: the retiring operation's previous
                              tag (8).
=====================  =====  ================================================

APB
~~~

APB4 completer, 12-bit address, 32-bit data, budget 4 ns both ways.

=================  ====  =====  =============================================
Port               Dir   Width  Description
=================  ====  =====  =============================================
``apb_psel``       in    1
``apb_penable``    in    1
``apb_pwrite``     in    1
``apb_paddr``      in    12     Byte address; bits [1:0] are ignored.
``apb_pwdata``     in    32
``apb_pstrb``      in    4      Ignored: every write is a full word.
``apb_pprot``      in    3      Ignored.
``apb_prdata``     out   32
``apb_pready``     out   1
``apb_pslverr``    out   1
=================  ====  =====  =============================================

Normal operation
----------------

Dispatch
~~~~~~~~

A valid slot sampled at edge s (with ``credit_reset`` low) goes through the
pipeline below. Every step is exact when the operation's sources are ready and
no older ready entry of its queue is ahead of it.

======  ==============================================================
Edge    Event
======  ==============================================================
s       Slot sampled into the dispatch register.
s+1     Busy bit of the destination set, ROB entry allocated.
s+2     Operation registered at its partition's input.
s+3     Queue entry valid, payload written.
s+3     Select may pick the entry in the cycle that follows.
s+5     ``issue_`` driven, sampled by execution at edge s+6.
======  ==============================================================

So an operation with ready sources reaches its port six cycles after it is
sampled, unless older ready entries of its queue are ahead of it. Its
broadcast slot can hold it back by up to two more cycles (see Wakeup and
select), so it reaches its port within eight cycles.

ROB indices are allocated in order. After a reset or a flush the next index is
0, and each kept valid slot of a group takes the next index in slot order
(modulo 128). Dropped slots take none.

A source with ``disp_src_valid`` low is always ready. A used source is ready
at dispatch when its tag is not busy, unless an older slot of the same group
has a valid destination with the same tag, in which case it is not ready
whatever the busy table and the spine say. Otherwise a tag broadcast on the
spine while the operation is between edges s and s+3 also makes the source
ready (see `Wakeup and select`_), so no broadcast is missed.

Wakeup and select
~~~~~~~~~~~~~~~~~

Each queue selects at most one entry per cycle: the oldest entry that is
eligible. Age is the order in which entries were written. An entry is eligible
in a cycle when it is valid, all three sources are ready at the start of the
cycle, no issue hold is in force (``CONTROL.hold_issue`` or a flush), and its
broadcast slot is free (below).

An entry selected in the cycle between edges t and t+1 leaves the queue at
edge t+1 and is driven on ``issue_`` from edge t+2.

Its destination tag wakes the window as follows, for latency L and a valid
destination.

=========  =========================================  ======================
Latency    Tag on the spine in the cycle after edge   Queues woken at edge
=========  =========================================  ======================
1          t+1                                        own queue at t+1,
                                                      all queues at t+2
2          t+2                                        all queues at t+3
3          t+3                                        all queues at t+4
0          never (tag comes on ``ldret_``)
=========  =========================================  ======================

A source woken at edge w can be selected in the cycle after edge w. So a
dependent in the same queue issues one cycle after a latency-1 producer, and a
dependent in another queue two cycles after it. For latency 2 and 3 every
dependent issues L+1 cycles after the producer at the earliest.

Each queue owns one broadcast register, so at most one tag per queue is on the
spine in any cycle. Select passes over an entry whose broadcast would land in a
cycle that an earlier selection of the same queue has already taken: in the
cycle after edge t, a latency-1 entry is not eligible when a latency-2 entry
was selected in the cycle before or a latency-3 entry two cycles before, and a
latency-2 entry is not eligible when a latency-3 entry was selected in the
cycle before. Only selected entries with a valid destination and a latency of 1
to 3 take a slot. Latency-0 entries and entries without a destination never
need one, so their broadcast slot is always free.

An entry is passed over in a cycle when it is valid, its three sources are
ready and no issue hold is in force, but its broadcast slot is taken. It is
then marked from the next cycle until it leaves the queue. A marked entry
counts in the age order as if it were eligible, so no younger entry is
selected while it waits, but it is itself selected only once its slot is
free. Without the mark, a stream of younger entries with other latencies could
keep taking the slot that an older ready entry needs. With it, a marked entry
is selected at most three cycles after it was first passed over, and at most
two when no younger entry was selected in that first cycle. An entry in its
first cycle of select has no younger valid entry that could be selected.

A load return sampled at edge e puts its tag on the spine in the cycle after
edge e. Waiting sources match at edge e+1, and a dependent can be driven on
``issue_`` from edge e+3.

The spine carries eight tags in each cycle (six queue broadcasts and two load
returns). A spine tag clears its busy bit at the following edge and makes
ready every matching source in every queue and in the dispatch pipeline.

Busy table
~~~~~~~~~~

The busy table has one bit per tag. A kept slot with a valid destination sets
its tag busy at edge s+1. A spine tag clears it at the edge after the cycle in
which it is on the spine. When a set and a clear of one tag meet on one edge,
the set wins, because the clear belongs to the tag's previous producer.

Completion and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~

A completion sampled at edge c on port k writes its record into queue k's
record memory at ROB index ``cmpl_rob_index`` at edge c+1, and marks the ROB
entry done at edge c+1. Retirement then considers the entry in the cycle after
edge c+1.

In each cycle the ROB retires up to four entries in order from its head. It
stops at the first entry that is not done, and it never retires an entry whose
exception flag is set. Retired entries are driven on ``retire_`` from the
following edge, oldest in slot 0. A retired entry with a valid destination
frees its previous tag (``retire_valid`` high in its slot). A retired entry
without a destination leaves its slot's ``retire_valid`` low, and the slots of
one group then need not be contiguous.

A completion sampled at edge c can therefore appear on ``retire_`` from edge
c+2 when its entry is at the head.

Credits
~~~~~~~

Each queue owns a count of pending credits, and returns one credit in any
cycle in which the count is not zero. It adds one for every entry that leaves
the queue (at select, or at a flush) and for every slot dropped for that queue.
The ROB returns ``min(pending, 4)`` credits per cycle and adds one for every
retired, flushed or dropped entry.

After a core reset each queue's count starts at its depth (32) and the ROB's
at 128, so rename receives every credit again, four per cycle for the ROB
from the first cycle with ``credit_reset`` low and one per cycle per queue
from the second. The totals are exact: when the window is idle and no credit
is pending, rename holds exactly 32 credits for each queue and 128 for the
ROB.

Sustained rates
~~~~~~~~~~~~~~~

The window accepts four operations per cycle and retires four per cycle,
sustained as long as credits are returned and operations are ready. A queue
issues one operation per cycle while its ready entries share one latency or
need no broadcast, so the six queues together issue up to six. Mixing
latencies in one queue costs issue cycles through the broadcast slot rule
and the mark (see `Wakeup and select`_). Over a long run issue is bounded by
dispatch at four a cycle.

Ordering rules for the environment
----------------------------------

Execution must keep these two rules. The testbench asserts both at its driver.

* The ``ldret_`` of a load is sampled no later than its ``cmpl_``. A late tag
  would clear the busy bit of a reused register.
* A completion or load return of an operation issued before a core reset never
  arrives after that reset has started.

Rename must send at most one valid slot per queue per cycle and must own the
credits for what it sends. Rename must not dispatch while a flush is in
progress (``STATUS.flush_busy``). Rename must not reuse a tag before
``retire_`` or a flush has freed it, because a late broadcast of the tag's
previous producer could otherwise reach a group-dependent source in D2 or D3
and make it ready.

Where requests meet
-------------------

==================================  ===========================================
Case                                Outcome
==================================  ===========================================
Two valid slots name one queue      See `Dispatch conflicts`_.
Allocation and issue of one entry   An entry that leaves the queue at edge t+1
                                    can be written again at edge t+2 at the
                                    earliest, so a payload write never meets
                                    the read of the same word on one edge.
Select as ``flush_hold`` rises      A ``flush_hold`` sampled high at edge h
                                    stops select from the cycle after edge h.
                                    An entry selected in the cycle that ends at
                                    edge h still leaves the queue and issues.
                                    ``CONTROL.hold_issue`` takes effect in the
                                    same way.
Busy set and clear of one tag       The set wins.
Spine tag during dispatch           The source becomes ready (no broadcast is
                                    missed in the cycles between edges s and
                                    s+3, the queue's own latency-1 winner of
                                    the cycle before edge s+3 included).
Load return and broadcast of a tag  In one cycle they act as one spine tag. The
                                    busy bit is cleared at the next edge and
                                    every matching source becomes ready.
Two load returns of one tag         As one load return.
Load return of a tag not busy       Clears nothing that is set and wakes every
                                    matching source.
Load return after its completion    Not allowed (see `Ordering rules for the
                                    environment`_).
Completion and APB record read      The read of one ROB entry's record
                                    samples the record memory at one core
                                    edge inside the access, which the ports
                                    do not show. It returns the record of
                                    every completion to the entry sampled on
                                    ``cmpl_`` before the first APB edge of
                                    the access phase, and of none sampled
                                    after the edge that completes the
                                    access. For a completion sampled between
                                    them either record is correct.
Completion to an unallocated entry  Dropped. The ROB is unchanged and
                                    ``STATUS.completion_error`` is set. The
                                    record memory may be written.
Completion during a core reset      Not allowed (see `Ordering rules for the
                                    environment`_). One sampled at the first
                                    two edges after ``rst_n`` falls still
                                    writes its record, and one sampled from
                                    the third edge is ignored.
Completion across a core reset      Not allowed for an operation issued before
                                    the reset, nor its load return (see
                                    `Ordering rules for the environment`_).
Two completions of one ROB index    Not allowed (the ROB entry's outcome is
                                    undefined).
Credit return and a drop            Both count. A queue or the ROB adds the
                                    dropped slots in the cycle in which it
                                    returns a credit, so no credit is lost or
                                    returned twice.
Four drops for one queue            Only a group sampled during a flush can
                                    drop four slots of one queue. All four
                                    queue credits are returned, the fourth a
                                    cycle after the others, since
                                    ``credit_drop`` carries at most three.
APB access during a core reset      An access to a core register while
                                    ``APB_STATUS.core_in_reset`` is 1 completes
                                    at once with PSLVERR high. A read returns
                                    0. A write has no effect.
Core reset during an APB access     An access to a core register that the core
                                    took before the reset completes with
                                    PSLVERR low. A read returns the register's
                                    value as it stood before the reset, and the
                                    reset clears what a write wrote. The core
                                    refuses every other request that reaches it
                                    before the window leaves reset, a record
                                    read still waiting for the record memory
                                    included, and the access completes with
                                    PSLVERR high.
Core reset not yet in APB_STATUS    A core-register access whose setup phase is
                                    sampled after ``rst_n`` falls and before
                                    ``APB_STATUS.core_in_reset`` reads 1
                                    completes at once with PSLVERR high if the
                                    status rises before its request is raised.
                                    Otherwise it waits for the core's answer.
                                    It completes with PSLVERR high if its
                                    request reaches the core before the window
                                    leaves reset, and with PSLVERR low if the
                                    request reaches the core only after that,
                                    in which case it takes effect after the
                                    reset like any access.
APB access during an APB reset      Not accepted. ``apb_pready``,
                                    ``apb_pslverr`` and ``apb_prdata`` are 0
                                    from the fall of ``apb_rst_n`` until the
                                    APB block leaves reset.
``STATUS`` clear and a new error    The error wins, and its bit stays set.
``RECORD_SEL`` write during a read  Not possible, because the core registers
                                    take one access at a time. A read of
                                    ``RECORD_LOW`` or ``RECORD_HIGH`` uses
                                    ``RECORD_SEL`` as the last completed write
                                    left it.
``COMMAND.flush`` during a flush    Ignored, and the access completes normally.
                                    A write that the core takes in the last
                                    cycle of the flush starts a new one.
``CONTROL.hold_issue`` and a flush  Select stays stopped while either is in
                                    force.
Retirement and the flush clear      Retirement pauses for the two cycles before
                                    the clear takes effect. Every ROB entry is
                                    either retired or cleared, and its credit
                                    is returned once.
Flush with operations in flight     See `Flush`_.
==================================  ===========================================

Dispatch conflicts
~~~~~~~~~~~~~~~~~~

A conflict is a valid slot whose queue number is 6 or 7, or names the queue of
an older valid slot in the same group. The window keeps every valid slot older
than the first conflicting slot, and drops that slot and every younger valid
slot. A dropped slot sets no busy bit, takes no ROB entry and no queue entry,
and its queue credit (for queue numbers 0 to 5) and ROB credit are returned.
``STATUS.dispatch_error`` is set and stays set until cleared over APB.
Architectural state is undefined after a conflict until a flush, but the
window never hangs and never loses a credit. Valid slots sampled while a flush
is in progress are dropped in the same way.

Flush
~~~~~

A write of 1 to ``COMMAND.flush`` starts a flush when none is in progress.
Rename must have stopped dispatching. The window then:

1. stops select in every queue and sets ``STATUS.flush_busy``;
2. lets the dispatch pipeline empty (operations reach their queues);
3. waits until every ROB entry that has issued is done, so that no late
   completion or load return can reach a reused ROB index or tag. This
   includes an operation selected in the last cycle before select stopped,
   which reaches ``issue_`` two edges later;
4. clears every queue, the ROB and the busy table, and adds one credit for
   every entry it cleared;
5. clears ``STATUS.flush_busy`` eight cycles after the edge that clears the
   ROB and the busy table. The next ROB index is 0.

Retirement goes on normally during steps 1 to 3. Operations issued during the
flush complete as usual. Flushed operations free no tag on ``retire_``;
rename restores its own free list.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is synchronized in the core domain (asserted at once, released on
the clock) and registered twice more on its way to the window's registers, so
they take the reset at the third ``clk`` edge after ``rst_n`` falls. Inputs
sampled at the first two edges are taken as usual, and a completion sampled
then still writes its record. From the third edge until the window leaves
reset:

* ``disp_``, ``cmpl_`` and ``ldret_`` are ignored;
* every queue, the ROB, the busy table, the core registers and the pending
  credit counts are cleared (each queue's count then starts at 32 and the
  ROB's at 128);
* outputs other than ``credit_reset`` are driven 0;
* the core registers refuse every new APB request, and they go on refusing
  after the reset until they have seen the request low.

The record memories are not cleared, so a record read after the reset returns
the last record written to its entry.

The top and all six partitions leave reset on the same edge, and
``credit_reset`` falls one cycle later.

The APB domain is not disturbed. ``rst_n`` must be held low for at least 16
core cycles, because every clock gate of a register with a reset is forced
open during reset and the synchronous reset needs those cycles to reach every
register.

In the first cycle with ``credit_reset`` low every core-side port accepts
transfers. The core registers answer over APB once
``APB_STATUS.core_in_reset`` reads 0, a few APB cycles later.

APB reset
~~~~~~~~~

``apb_rst_n`` is synchronized in the APB domain by two ``apb_clk`` stages, so
the APB block leaves reset at the second edge after ``apb_rst_n`` rises. The
reset clears the APB-domain registers (``SCRATCH``) and any APB access in
progress, and no access completes in it (see `Where requests meet`_). An
access whose setup phase falls on the release edge is taken one cycle later
and completes with one wait state. An access that the requester holds in its
access phase through the reset is taken after it as if its setup phase fell on
the release edge, and completes with its data. The core domain and its
registers are not disturbed, and traffic on the core ports goes on. An access
that was waiting on the core is abandoned, and the core side completes its
half of the handshake on its own. The first access after the APB reset ends
works normally.

Registers
---------

Addresses are byte addresses. Unmapped addresses complete with no wait state
and PSLVERR high, a read returning 0. Accesses to the APB-domain registers
complete with no wait state. Accesses to core registers cross to the core
clock through a four-phase request and acknowledge handshake and take several
APB cycles. The core answers every request that reaches it with an outcome
beside the read data, and a raised request ends only on that answer. It
refuses a request during a core reset (see `Core reset`_). A core-register
access that completes with PSLVERR high has no effect: a read returns 0, and a
write changes no register, starts no flush and clears no ``STATUS`` bit.

=======  ================  ======  ======  =====================================
Offset   Name              Domain  Access  Fields
=======  ================  ======  ======  =====================================
0x000    ``ID``            APB     RO      0x49570100
0x004    ``APB_STATUS``    APB     RO      [0] core_in_reset (synchronized)
0x008    ``SCRATCH``       APB     RW      [31:0], reset 0
0x100    ``CONTROL``       core    RW      [0] hold_issue, reset 0
0x104    ``COMMAND``       core    WO      [0] flush (write 1), reads 0
0x108    ``STATUS``        core    RO/W1C  see below
0x10C    ``EXCEPTION``     core    RO      see below
0x110    ``RECORD_SEL``    core    RW      [6:0] ROB index, [10:8] queue
0x114    ``RECORD_LOW``    core    RO      record bits [31:0]
0x118    ``RECORD_HIGH``   core    RO      record bits [63:32]
=======  ================  ======  ======  =====================================

``STATUS``:

=======  ====================  ======  ========================================
Bits     Name                  Access  Meaning
=======  ====================  ======  ========================================
[0]      flush_busy            RO      A flush is in progress.
[1]      exception_stop        RO      The ROB head is done with an exception.
[2]      dispatch_error        W1C     Slots were dropped for a conflict or
                                       because they were sampled during a
                                       flush (sticky).
[3]      completion_error      W1C     A completion to an unallocated ROB
                                       entry was dropped (sticky).
[14:8]   head                  RO      ROB index of the head.
[23:16]  count                 RO      Allocated ROB entries, 0 to 128.
=======  ====================  ======  ========================================

The fields of one read are taken at one core edge, each as its register stood
after the edge before. ``count`` and ``exception_stop`` are registered from the
ROB, so they describe it one edge earlier than ``head`` does.

``EXCEPTION`` holds [6:0] the head's ROB index, [10:8] the queue that
completed it, which reads 0 while valid is 0, and [31] valid, which equals
``STATUS.exception_stop``.

A read of ``RECORD_LOW`` or ``RECORD_HIGH`` reads the record of entry
``RECORD_SEL.index`` from the record memory of queue ``RECORD_SEL.queue``. A
queue number of 6 or 7 reads 0. The record of an entry is defined only after
its completion. ``CONTROL.hold_issue`` stops select in every queue while it is
set. Writes to read-only registers are ignored and complete without error.

Partition ports
---------------

``scheduler_queue`` has one queue of ``QUEUE_DEPTH`` entries (32). Its
registered ports face the top's band on the north edge and the top's issue and
completion pins on the south edge.

====================  ====  =====  ============================================
Port                  Dir   Width  Description
====================  ====  =====  ============================================
``clk``               in    1
``rst_n``             in    1      Synchronous reset from the top, registered
                                   again on arrival.
``disp_valid``        in    1      Write bundle from the crossbar (D2).
``disp_src_tag``      in    24
``disp_src_ready``    in    3      Source ready as seen at the top in D1. The
                                   partition itself compares ``disp_src_tag``
                                   with ``wake_`` from the cycle in which the
                                   bundle is on ``disp_`` until the entry is
                                   written, and with its own latency-1 winner
                                   in D3.
``disp_dst_tag``      in    8
``disp_dst_valid``    in    1
``disp_latency``      in    2
``disp_rob_index``    in    7
``disp_payload``      in    92
``wake_valid``        in    8      Spine: queues 0 to 5, then load returns.
``wake_tag``          in    64
``bcast_valid``       out   1      Own broadcast register.
``bcast_tag``         out   8
``issue_valid``       out   1      Issue register.
``issue_payload``     out   92
``issue_src_tag``     out   24
``issue_dst_tag``     out   8
``issue_dst_valid``   out   1
``issue_rob_index``   out   7
``cmpl_valid``        in    1      Completion, registered on arrival.
``cmpl_rob_index``    in    7
``cmpl_exception``    in    1
``cmpl_record``       in    64
``done_valid``        out   1      Registered completion to the ROB.
``done_rob_index``    out   7      Held while ``done_valid`` is low, outside
                                   reset.
``done_exception``    out   1      Held while ``done_valid`` is low, outside
                                   reset.
``record_read``       in    1      Record read request. The read sees every
                                   completion sampled on ``cmpl_`` before the
                                   edge that samples ``record_read``, and none
                                   sampled at or after it.
``record_index``      in    7
``record_data``       out   64     Read data, two cycles after the request,
                                   held until the next request's data.
``credit_valid``      out   1      One queue credit.
``credit_drop``       in    2      Dropped slots for this queue (0 to 3).
``flush_hold``        in    1      Stop select.
``flush_clear``       in    1      Clear the queue (one-cycle pulse). It is
                                   registered on arrival, so the entries, both
                                   pending broadcast stages and ``bcast_`` are
                                   cleared at the next edge, and ``bcast_`` is
                                   not loaded at that edge.
``scan_en``           in    1
``test_mode``         in    1
``scan_in``           in    8
``scan_out``          out   8
====================  ====  =====  ============================================
