Verification
============

We verify ``instruction_window`` with one self-checking testbench that drives
the design from its ports alone, as rename, execution and an APB requester
would. The partition ``scheduler_queue`` is tested where it stands, as
``dut.u_queue0`` to ``dut.u_queue5`` of the same bench. The bench was written
from the interface specification, without the RTL's internals.

Checking
--------

* A cycle model of the window (``tb/window_model_pkg.sv``) takes every sampled
  input and predicts ``issue_`` and ``retire_`` in every cycle, valid or not,
  so a field that fails to hold its last value fails the run.
* Apart from the model, every issued operation must have been sent by rename,
  kept by the window and not issued before, on the port of its queue. No
  operation may issue before each source is usable, which is the producer's
  issue plus its latency, or its load return plus four edges.
* No queue or ROB credit may come back before its entry is free, and none
  later than eight cycles after an ideal return. Rename never sends without
  credit and holds exactly 32 credits per queue and 128 for the ROB whenever
  the window is idle.
* The execution driver asserts that a load's return comes no later than its
  completion, and that nothing issued before a core reset completes after it.
* ``STATUS``, ``EXCEPTION`` and the records are read over APB while the window
  is idle and compared with the model.

Figures
-------

The ``workload`` run prints the figures below. The sign-off goals hold the
first four.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Measured as
   * - ``dispatch_per_cycle``
     - Accepted operations per cycle over 1,000 steady-state cycles.
   * - ``retire_per_cycle``
     - Retired operations per cycle over the same cycles.
   * - ``issue_per_cycle``
     - Issues per cycle over a fixed window of 20 cycles. A full ROB spread
       over the six queues waits on one load, and rename goes on dispatching
       independent operations. The window opens in the first cycle after the
       load return in which all six ports issue. The run builds three such
       bursts and prints the lowest of the three rates.
   * - ``ready_issue_cycles``
     - The longest time, in cycles, from the edge that samples a ``disp_``
       slot to the first edge of its ``issue_`` cycle, over operations whose
       sources were ready at dispatch and that met no older ready entry in
       their queue.
   * - ``queued_issue_cycles``
     - The same over every operation with ready sources, with no goal.

The issue window is 20 cycles long because a longer one measures the refill
rather than the issue stage. A full ROB holds 127 operations behind the load,
about 21 per queue, and new operations reach the queues at four a cycle only
after retirements have returned ROB credits. Over 48 cycles no design that
meets the rest of the specification reaches six issues a cycle.

The specification leaves a few timings open, and the bench takes them as
follows.

* ``CONTROL.hold_issue`` and a flush stop select at an edge after their APB
  write that is not given. The model finds that edge from the first cycle in
  which the design's issue differs from its own, replays the last two edges
  with select stopped and fails the run if they still differ. The hold must
  act within 12 cycles of the write's completion.
* No credit latency is given, so a credit may come up to eight cycles after
  its entry is free.
* Rename owns no credit in the first cycle with ``credit_reset`` low, so the
  dispatch port's first transfer after a core reset comes in the first cycle
  in which rename owns credits. Completions and load returns come in the
  first cycle itself.
* An APB reset ends when ``apb_rst_n`` rises, so the first access starts in
  the next ``apb_clk`` cycle.
* The APB reset synchronizer has two stages, as the core's has, so the APB
  block leaves reset at the second ``apb_clk`` edge after ``apb_rst_n`` rises.
  An access whose setup phase falls on that edge is taken one cycle later and
  completes with one wait state, no more and no fewer.
* A slot sent during a flush sets ``STATUS.dispatch_error``, as a conflict
  does.

Runs
----

Each run is selected with ``+test=NAME`` (and ``+seed=N``). Times are for the
compiled Verilator model, one run after another on one core, about 8 s for
all twelve.

.. list-table::
   :header-rows: 1
   :widths: 14 52 20 8

   * - Run
     - Checks
     - Review finding
     - Time
   * - ``workload``
     - 1,200 cycles of four dispatches and four retirements a cycle, then
       three bursts, each a full ROB of dependents behind one load, released
       while rename goes on. Prints the throughput figures and gives the
       activity for power.
     - Issue rate from a full ROB
     - 0.2 s
   * - ``latency``
     - Streams of one ready operation a cycle into one queue, with latencies
       3, 3, 1, 2, 2, 2 and the like and with random latencies, so that
       entries wait for their broadcast slot. Then the passed-over mark at
       every entry (below). Then latencies 0 to 3 with load returns 1 to 16
       cycles late and few registers, so most sources wait on a producer.
     - Mixed latencies, broadcast slot starvation
     - 0.9 s
   * - ``wakeup``
     - A consumer sampled 0 to 8 cycles after producers of every latency, in
       the same and another queue, a load return on the edge that sets its
       tag busy again, same-group dependences on free tags, and random
       traffic on four registers.
     - Mixed latencies
     - 0.3 s
   * - ``reuse``
     - Each queue filled with a latency-1 chain of 32 entries behind one load,
       then refilled at one entry a cycle as entries issue. Full queues
       waiting on three loads while tags one bit away from theirs pass on
       both load return ports and on the queues' broadcasts, and while an
       idle queue's broadcast register still holds a waited tag.
     -
     - 0.9 s
   * - ``conflict``
     - Groups with two to four slots for one queue and queue numbers 6 and 7,
       ``dispatch_error``, credit totals and draining, then a flush.
     - Dispatch conflict
     - 0.4 s
   * - ``flush``
     - An exception at the ROB head, a flush over a ROB of outstanding
       loads, waiting entries and entries that completed with an exception,
       four slots for one queue sent during the flush, the credit totals and
       ROB index 0 after it, and a flush of an idle window. Then 31 flushes,
       each with a load sampled 0 to 30 cycles after the setup phase of the
       ``COMMAND`` write, so that one of them is selected in the last cycle
       before the hold, and with its load return 30 to 60 cycles later.
     - Flush with loads outstanding, flush with an operation on its way out
     - 1.1 s
   * - ``core_reset``
     - Core resets in mid-traffic, APB accesses to core registers during them,
       core inputs toggling through a reset, and completions, load returns
       and dispatch in the first cycles after. Then 102 core resets of 16 to
       40 cycles during a write of ``COMMAND.flush``, starting from before its
       setup phase to after its response, each followed by 24 ready
       operations that must issue and retire and by a ``STATUS`` read. Then
       an exception at each of the 128 ROB indices, each reached from a core
       reset of 16 cycles by operations that retire, with ``EXCEPTION`` read
       at every eighth index.
     - Core reset alone with credits, core reset during an APB request
     - 2.3 s
   * - ``apb_reset``
     - APB resets in mid-traffic, with and without an access in flight, and
       an access in the first APB cycle after each, which must complete with
       one wait state.
     - APB reset alone
     - 0.2 s
   * - ``registers``
     - Every register, unmapped addresses, writes to read-only registers,
       ``hold_issue`` idle and in traffic, records of every queue, and a
       completion to an unallocated ROB entry.
     -
     - 0.9 s
   * - ``vectors``
     - Replays the reference model's vectors (``tb/vectors``) and compares
       every issue and retirement output in every cycle.
     -
     - 0.2 s
   * - ``random``, seeds 1 and 2
     - Random traffic in phases of 250 cycles with changing rates, latencies,
       dependences and queue focus.
     -
     - 0.5 and 0.3 s

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Review finding
     - Run or assertion
   * - Issue rate from a full ROB
     - ``workload``, ``FIGURE issue_per_cycle``
   * - Mixed latencies
     - ``latency`` and ``wakeup``, source check in every run
   * - Dispatch conflict
     - ``conflict``
   * - ``ldret_`` after ``cmpl_``
     - Execution driver assertion in every run
   * - Flush with loads outstanding
     - ``flush``
   * - Flush with an operation on its way out
     - ``flush``, and in every run a check that nothing issued is still owed
       a completion or load return when a flush ends, seen from the credits
       of its cleared entries or from ``STATUS.flush_busy``
   * - Core reset alone and APB reset alone with credits
     - ``core_reset``, ``apb_reset``
   * - Core reset during an APB request
     - ``core_reset``
   * - Broadcast slot starvation
     - ``latency``, and in every run an error when an operation with ready
       sources that met no older ready entry and no hold is not on ``issue_``
       within eight cycles of its sample
   * - Shut clock gate at reset
     - Outputs checked at 0 after 16 reset cycles in every run, gate-level
       runs from random starts

The bench refuses a replay whose expected outputs differ in one bit and a
replay with no stimulus. ``make test-bench`` runs both, from the bad inputs in
``tests/cases/vectors``, through ``tb/bench.mk``.

Passed-over mark at every entry
-------------------------------

The mark changes the issue order only in narrow patterns, and a fault in it can
sit in any one entry, so ``latency`` builds the two patterns below with their
key entry at each of the 32 entries of every queue. One load return releases
the whole pattern.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Latencies, oldest first
     - Key entry
     - Issue, in cycles after the first
   * - 2, 1, 3
     - The latency-1 entry
     - 0, 2, 1. The latency-1 entry loses to the older entry in the first
       cycle, which is not a pass-over, so the latency-3 entry must go in the
       second cycle. An entry marked one cycle early holds it back.
   * - 3, 3, 1, 2
     - The latency-1 entry
     - 0, 1, 4, 5. The latency-1 and latency-2 entries are both passed over in
       the third cycle. In the fourth the marked latency-1 entry still waits
       for its slot and must hold back the latency-2 entry, whose slot is
       free by then.

A new operation takes the lowest free entry of its queue, as the
specification states, and age is write order, so the key's index is set by
what is written before it. Fillers without a
destination wait on a second held load and take the entries below the key.
Where the older operations would otherwise push the key above its index, a
placeholder waiting on a third load takes that index first and issues before
the key is sent. For the top entry a placeholder at entry 0 issues after the
key is written, and the younger operation takes entry 0. Each pattern runs in
three queues at once, with the loads in the other three, which keeps the ROB
below 128 entries. The bench checks in its model that the key sits at the
chosen entry and that the issue offsets are those in the table, and the model
checks every issue cycle as in every run.

Results on the RTL
------------------

Every run passes in Verilator and in the four-state simulator, on the RTL
with the mark of Wakeup and select. The sign-off command's ``bench`` check
passes for both ``instruction_window`` and ``scheduler_queue``. The first RTL
failed ``apb_reset``, where an access whose setup phase fell in the first
``apb_clk`` cycle after ``apb_rst_n`` rose never completed. The APB block now
starts an access on ``apb_psel`` alone.

In the flush sweep the load issues in the 13 rounds with offsets 0 to 12, so
offset 12 is the last select cycle, and the flush waits for its completion in
each of them. Of the 102 core resets during a ``COMMAND`` write, 42 end the
write with PSLVERR and 60 let it complete, and no flush follows any of them.
The slot streams of ``latency`` hold 10 ready operations back for their slot,
none of them past eight cycles. In the mark sweep all 384 patterns issue at the
offsets of the table, with the key at its entry. The exception sweep stops the
head on each of the 128 ROB indices, and the first access after each of the
three APB resets of ``apb_reset`` completes with one wait state.

Each new check was run against a copy of the RTL with its fault put back. The
RTL without the mark fails ten of the twelve runs, as the model now holds the
mark, and passes ``workload`` and ``wakeup``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault in the copy
     - Run
     - First failure in Verilator
   * - Flush drain wait of three cycles instead of eight
     - ``flush``
     - Sweep offset 12: ``flush ended (credits of cleared entries) while
       operation 2596, issued at cycle 8233 on port 0 with ROB index 1, still
       lacks its load return and completion``
   * - Core side of the APB handshake starting in Idle after a reset
     - ``core_reset``
     - First sweep round: the first group after the reset never reaches
       ``issue_`` (``issue_valid expected 001111 seen 000000``). A copy of
       the bench without its limit of ten errors, in the four-state
       simulator, fails 13 of the 102 rounds, with resets of 16 to 21 cycles
       starting 7 to 30 ns into the write.
   * - Mark removed from the queue entry
     - ``latency``
     - ``ready operation 3 of queue 2 (latency 1, ROB 2) sampled at cycle 49
       is not on issue_ 9 cycles later, bound 8``, the latency-1 entry of the
       stream 3, 3, 1, 2, 2, 2
   * - RTL before the mark
     - ``latency``
     - The same as without the mark

The checks added for the mutants that the sign-off command's mutants check
left alive were run in the four-state simulator against copies of the RTL with
the mutant's change put in by hand at its instance. The changes of the mark
were also put at other entries and queues, since the check picks its instance
afresh.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Fault in the copy
     - Run
     - First failure in the four-state simulator
   * - Mark input of queue 4, entry 11 stuck at 1, so a ready entry that lost
       to an older one is marked a cycle early
     - ``latency``
     - Mark sweep, cycle 5224: ``issue_valid expected 111000 seen 101000``,
       queue 4 selects nothing where its latency-3 entry must go
   * - The same at queue 0, entry 0
     - ``latency``
     - Mark sweep, cycle 655: ``issue_valid expected 000111 seen 000110``
   * - The same at queue 3, entry 31
     - ``latency``
     - Mark sweep, cycle 7956: ``issue_valid expected 111000 seen 110000``
   * - Entry 14 never marked, in every queue
     - ``latency``
     - Mark sweep, cycle 1850: ``issue_valid expected 000000 seen 000111``,
       the latency-2 entries of queues 0 to 2 go a cycle early
   * - Entry 0 of queue 2 never marked
     - ``latency``
     - Slot streams, cycle 56: ``issue_valid expected 000000 seen 000100``,
       before the mark sweep starts
   * - Entry 31 of queue 5 never marked
     - ``latency``
     - Mark sweep, cycle 8056: ``issue_valid expected 000000 seen 100000``
   * - Exception flag of ROB index 114 never set
     - ``core_reset``
     - Exception sweep, cycle 27398: ``retire_valid expected 0011 seen
       1111``, the entry with the exception retires
   * - First stage of the APB reset synchronizer without its reset
     - ``apb_reset``
     - Cycle 211: ``first access after the APB reset: 0 wait states,
       expected 1``, in all three rounds

The sign-off command's mutants check, run on this bench in Verilator, catches
the mutants below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - All modules
     - Control logic
   * - ``instruction_window``
     - 29 of 30
     - 18 of 20
   * - ``scheduler_queue``
     - 30 of 30
     - 19 of 20

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure of ``workload``
     - Goal
     - RTL
   * - ``dispatch_per_cycle``
     - at least 4.0
     - 4.000
   * - ``retire_per_cycle``
     - at least 4.0
     - 4.000
   * - ``issue_per_cycle``
     - at least 6.0
     - 6.000
   * - ``ready_issue_cycles``
     - at most 8
     - 6
   * - ``queued_issue_cycles``
     -
     - 46

Each of the three bursts of ``workload`` issues 120 operations in its 20-cycle
window, so ``issue_per_cycle`` is 6.000.

Surviving mutants
-----------------

Four mutants survive. None of them changes anything that the specification
fixes at the top's ports, in any use that it allows, so none has a test. Each copy of the RTL with the
change also passes the run named below in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why no port shows it
   * - ``instruction_window``: the tag register of load return port 0 is
       clocked in every cycle, not only with ``ldret_valid``
     - The register is read only where ``return_valid`` is high, and that bit
       is set exactly at the edges at which ``ldret_valid`` was high, when the
       gated register loads as well. Every reader of the spine, in the busy
       table, the dispatch stages and the queues, masks the tag with its
       valid bit. Passes ``core_reset``.
   * - ``instruction_window``: the record read request of queue 0 is
       inverted outside reset, so the record memory is read in every cycle but
       the one after a request
     - The read index stays at ``RECORD_SEL`` throughout an access, so the
       APB read returns the same record, sampled one core edge earlier. It
       differs only when a completion to the selected record is written on
       exactly that edge. The specification does not give the edge at which
       an APB record read samples the memory, so either record is correct
       then. Passes ``registers`` and ``flush``.
   * - ``instruction_window``: the reset term of queue 1's second broadcast
       stage is removed
     - The stage can only be filled in the first cycle of a reset, from a
       winner selected in that cycle or from the third stage. Both are empty
       from the second reset cycle, so the stage is empty after the second
       edge of the reset. The broadcast register and every entry keep their
       reset terms, and a core reset lasts at least 16 cycles. Passes
       ``core_reset``.
   * - ``scheduler_queue``: the completion register's clock gate is open in
       every cycle outside reset and shut in reset
     - ``done_rob_index``, ``done_exception`` and the record are read only
       where ``done_valid`` is high, which is set exactly at the edges at
       which ``cmpl_valid`` was high, when both gates open. A reset no
       longer clears the fields, but ``done_valid`` is held low until they
       load again. At the partition's own ports the fields would not hold
       their last value while ``done_valid`` is low, but the top's ports do
       not show them. Passes ``core_reset`` and ``registers``.
