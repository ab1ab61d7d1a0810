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
  is idle and compared with the model. ``registers`` also reads a record while
  a completion to it arrives (below).
* While a valid bit of ``cmpl_`` or ``ldret_`` is low, the bench drives new
  values on that port's data fields in every cycle, in resets and in the
  vector replay too, so that a register that fails to hold is seen by the
  assertions below.
* Assertions in the RTL check the rules that no top port shows (below).

Assertions in the RTL
---------------------

A clock-gated register that loads in a cycle without its valid bit, or a stage
that a reset fails to clear, changes nothing at the top's ports in any use
that the specification allows. We check these rules with concurrent
assertions in the module that owns the register, on its own signals. The
partition's two port rules are checked a second time in
``instruction_window``, on the ports of each partition.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Module
     - Rule
     - Stated in
   * - ``window_spine``
     - Each load-return tag register holds its tag at an edge that samples its
       ``ldret_valid`` bit low outside reset.
     - ``doc/spec.rst``, Tag spine
   * - ``queue_broadcast``
     - Both pending stages and the broadcast register are empty after an edge
       with the reset asserted.
     - ``doc/spec.rst``, Broadcast register and latency rule
   * - ``queue_completion``
     - ``done_rob_index`` and ``done_exception`` hold at an edge that samples
       ``cmpl_valid`` low outside reset. ``record_data`` holds at every edge
       but the one after an edge that samples ``record_read`` high.
     - ``doc/interface.rst``, Partition ports
   * - ``instruction_window``
     - The same rules on each partition's ``done_`` and ``record_data`` ports,
       with the partition's reset taken from ``partition_reset_n``.
     - ``doc/interface.rst``, Partition ports
   * - ``window_apb``
     - The core's read data holds at the ``apb_clk`` edge that takes it, and at
       the two edges before, since the acknowledge's first synchronizer stage
       took the acknowledge.
     - ``doc/interface.rst``, Core reset during an APB access

In Verilator 5.046 a ``$stable`` assertion inside a generate loop failed on a
register that held, and passed once written out for each port. Each port and
each partition therefore has a statement of its own.

The sign-off command's mutants check simulates a mutated design as Yosys reads
it, with the assertions removed. At the partition level only the top's RTL
keeps its assertions, so the copy of the partition's rules in
``instruction_window`` is the one that takes part there. At the top level no
assertion takes part.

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

Each run is selected with ``+test=NAME`` (and ``+seed=N``). Times are the CPU
time of the compiled Verilator model (``-O1``, as the sign-off command builds
it), one run after another on a shared machine, 10.9 s for all twelve at
commit ``790f9ca``, but for ``core_reset`` and ``apb_reset``, which were timed
again with their reset sweeps (below). The same runs took about 8 s
in all on a quieter machine before the record trials and the broadcast resets
were added. With those sweeps, their fine steps included, the sign-off
command's ``bench`` check takes 22.7 s of simulation for all twelve at
1.176 ns and 22.3 s at 1.111 ns, against 20.3 s at 1.176 ns without the fine
steps and 13.1 s and 13.9 s without the sweeps.
``make bench-sim`` runs all twelve in the four-state simulator, in CI too, and
``BENCH_PATTERN`` selects runs by their plusargs. It failed all twelve on the
copy with the reset term of queue 1's second broadcast stage removed (below),
where the stage starts unknown.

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
     - 1.2 s
   * - ``wakeup``
     - A consumer sampled 0 to 8 cycles after producers of every latency, in
       the same and another queue, a load return on the edge that sets its
       tag busy again, same-group dependences on free tags, and random
       traffic on four registers.
     - Mixed latencies
     - 0.6 s
   * - ``reuse``
     - Each queue filled with a latency-1 chain of 32 entries behind one load,
       then refilled at one entry a cycle as entries issue. Full queues
       waiting on three loads while tags one bit away from theirs pass on
       both load return ports and on the queues' broadcasts, and while an
       idle queue's broadcast register still holds a waited tag.
     -
     - 0.5 s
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
     - 1.4 s
   * - ``core_reset``
     - Core resets in mid-traffic, APB accesses to core registers during them,
       core inputs toggling through a reset, and completions, load returns
       and dispatch in the first cycles after. Then 205 core resets of 16 or
       40 cycles across reads of the six core registers that can hold a
       value other than 0, and a core reset in test mode (`Core reset during
       a core-register read`_). Then 102 core resets of 16 to 40 cycles
       during a write of ``COMMAND.flush``, starting from before its setup
       phase to after its response. Once the write has ended, and any flush
       it started is over, 24 ready operations follow that must issue and
       retire, and then a ``STATUS`` read. Then core resets
       of 16 and 17 cycles beside writes and reads of core registers whose
       setup edge moves across the fall of ``rst_n`` (`Core reset beside a
       core-register access`_). Then an
       exception at each of the 128 ROB indices, each reached from a core
       reset of 16 cycles by operations that retire, with ``EXCEPTION`` read
       at every eighth index. Then two core resets while every queue selects
       a latency-2 or latency-3 operation in every cycle, so that the reset
       finds the pending broadcast stages full. Each queue has latency 2 in
       one round and latency 3 in the other.
     - Core reset alone with credits, core reset during an APB request, core
       reset during a core-register read
     - 11.2 s at 1.176 ns, 13.1 s at 1.111 ns
   * - ``apb_reset``
     - APB resets in mid-traffic, with and without an access in flight, and
       an access in the first APB cycle after each, which must complete with
       one wait state. Then APB resets inside the access phase of accesses to
       each APB-domain register and to unmapped addresses (`APB reset in an
       access phase`_).
     - APB reset alone
     - 1.2 s
   * - ``registers``
     - Every register, unmapped addresses, writes to read-only registers,
       ``hold_issue`` idle and in traffic, records of every queue, a record
       read beside a completion to the selected record (below), and a
       completion to an unallocated ROB entry.
     -
     - 2.5 s
   * - ``vectors``
     - Replays the reference model's vectors (``tb/vectors``) and compares
       every issue and retirement output in every cycle.
     -
     - 0.3 s
   * - ``random``, seeds 1 and 2
     - Random traffic in phases of 250 cycles with changing rates, latencies,
       dependences and queue focus.
     -
     - 0.3 and 0.4 s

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
   * - Core reset during a core-register read
     - ``core_reset``, the fault of ``signoff/instruction_window.toml`` and
       ``make test-bench-release-1.0``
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

Record read beside a completion
-------------------------------

The interface gives the record that an APB read of ``RECORD_LOW`` or
``RECORD_HIGH`` returns when a completion to the selected entry arrives near
it. A completion sampled on ``cmpl_`` before the first ``apb_clk`` edge of the
access phase must be seen, one sampled after the edge that completes the
access must not, and either record is correct for one sampled between them.

``registers`` runs 36 trials. Each takes the next ROB index in a queue whose
record at that index the model knows, sends an operation that takes it, holds
its completion and selects the entry with ``RECORD_SEL``. It then starts a
record read at the next ``apb_clk`` falling edge and releases the completion
2.5 ns later in every trial (0 to 87.5 ns after that edge), with a new record
that differs from the old one. The bench takes the edges of the access from
the APB bus and the completion's sample edge from ``clk``, and checks the
returned word against the old and new record as the rule says. Even trials
read the low word and odd trials the high word. The run fails unless some
completion falls before, some within and some after the access.

Core reset during a core-register read
--------------------------------------

A read of a core register that a core reset meets must end with OKAY and the
register's value from before the reset, or with PSLVERR and 0. Release 1.0
could end it with OKAY and 0, because the reset cleared the read data on the
edge that cleared the acknowledge, and the APB block still took the data when
its synchronizer had already seen the acknowledge. The RTL in ``rtl/`` carries
the fix of release 1.1. The read data has no reset and its clock gate is not
forced open in reset, and ``window_apb`` asserts that the data holds still
while the APB block may take it.

``core_reset`` sweeps core resets across reads of the six core registers that
can hold a value other than 0, after the resets in mid-traffic. ``COMMAND`` is
left out since it reads 0. A reset clears every core register but the record
memory, so each round sets up its register again before the read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Value before the read
   * - ``CONTROL``
     - ``hold_issue`` written as 1.
   * - ``STATUS``
     - Up to four operations retire, then one completes with an exception and
       stops the head, while a slot for queue 6 beside it sets
       ``dispatch_error``. ``STATUS`` then holds ``exception_stop``,
       ``dispatch_error``, a head of 0 to 4 and a count of 1.
   * - ``EXCEPTION``
     - The same set-up. ``EXCEPTION`` holds the valid bit, the queue (1 to 5)
       and the head's ROB index.
   * - ``RECORD_SEL``
     - A new select written in each round, with a queue of 1 to 5.
   * - ``RECORD_LOW``, ``RECORD_HIGH``
     - The two words of the record at queue 0, ROB index 0, which is written
       once before the sweep and has no word of 0. ``RECORD_SEL`` is 0 after
       the reset, so the read takes this record.

Each round starts a core reset a sixth of a core clock period later than the
round before, from 10 ns after the start of the setup phase, between the
``apb_clk`` edge that samples it and the edge that raises the request, to the
edge that ends a read without a reset. That is 230 rounds at 1.176 ns and 244
at 1.111 ns. The resets that start before the request is raised make the core
refuse it, so every register ends some reads with PSLVERR, although an
acknowledge that the core has already sent keeps its OKAY through a reset. The
six registers take turns, so each gets a reset start in every core clock
period of the span, and the span covers every ``apb_clk`` edge at which the
acknowledge can be seen. The resets of every other core clock period last 40
cycles and the rest 16, so each register meets both lengths. A read must end
with OKAY and the value set up before the reset, or with PSLVERR and 0. The
run fails unless every register, and the 40-cycle resets taken together, see
both outcomes. After the sweep, ``core_reset`` ends one core reset in
functional mode and one with ``test_mode`` high (below).

The sweep makes ``core_reset`` about a quarter longer (51,953 core cycles
against 41,249 with the sweep of release 1.1, which read three registers). In
Verilator it took 6.4 to 7.0 s of CPU time, against 5.0 to 6.0 s for the bench
of release 1.1, in three runs of each taken in turn on one shared machine.

We ran the bench of commit ``b613ad5`` on ``rtl/`` and on the RTL of release
1.0. ``tests/cases/core_reset/read_data_reset.patch`` undoes the fix, so
applied to a copy of ``rtl/`` it gives the RTL of release 1.0.
``make test-bench-release-1.0`` makes that copy under
``build/bench/release_1.0/`` and runs ``core_reset`` on it in the four-state
simulator, in CI too. It fails unless the run exits with an error and prints
a read that ended with OKAY and 0. The top's sign-off configuration plants the
same patch as a fault that its ``bench`` check must catch in ``core_reset``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - RTL
     - Run
     - Result
   * - Release 1.0
     - ``core_reset``, four-state simulator (``make
       test-bench-release-1.0``)
     - Fails, exit 1: ``RECORD_LOW read with a core reset 21.664 ns after
       its setup phase: OKAY with 00000000, expected OKAY with 3f535fb4 or
       PSLVERR with 0``. All six registers are among the ten errors before
       the run stops.
   * - Release 1.0
     - ``core_reset``, Verilator (the sign-off command's ``faults`` check,
       run ``so-fault-iw``)
     - Fails, 15 of 16 bench items: ``RECORD_HIGH read with a core reset
       21.860 ns after its setup phase: OKAY with 00000000, expected OKAY with
       f3c98677 or PSLVERR with 0``. The fault is caught.
   * - Release 1.0
     - the other 11
     - Pass in both simulators.
   * - ``rtl/``
     - all 12
     - Pass in both simulators (``make bench-sim``, and the ``bench`` check
       of runs ``so-bench-iw`` and ``so-bench-sq``). No assertion fires.

With the error limit lifted in a scratch copy of the bench, the 1.0 RTL ends
102 of the 205 reads with OKAY and 0, 16 to 18 for each register, for reset
starts from 21.664 to 42.048 ns in the four-state simulator and from 21.860
to 41.852 ns in Verilator, about two ``apb_clk`` periods. On ``rtl/`` the
reads end as below, in the four-state simulator. A read ends with PSLVERR when
its reset starts before about 22 ns, that is before the acknowledge crossed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reads
     - OKAY with the value
     - PSLVERR and 0
   * - ``CONTROL``
     - 28
     - 7
   * - ``STATUS``, ``EXCEPTION``, ``RECORD_SEL``, ``RECORD_HIGH``, each
     - 28
     - 6
   * - ``RECORD_LOW``
     - 29
     - 5
   * - Resets of 40 cycles, all registers
     - 85
     - 17

Each new check was seen to fail in the four-state simulator on a scratch copy
of the bench. With the last reset start moved to 20 ns, no read completes, and
every register's check and the check of the 40-cycle resets fail (``core
reset during STATUS reads: 0 completed and 5 refused, so no reset met the
acknowledge``). With the set-up's extra slot sent to queue 5, where it is no
conflict, the set-up fails (``before the reads in a core reset: the head
stopped at 2 with dispatch_error 0, expected the exception at ROB index 2``).
When release 1.1 was prepared, the assertion of ``window_apb`` fired on the
1.0 RTL with only the assertion added, in both simulators, and never with the
bench of release 1.0.

After the sweep, ``core_reset`` ends one core reset in functional mode and one
with ``test_mode`` high, and the second must end two core edges sooner, since
test mode takes the synchronizer out of the path (6 and 4 edges from ``rst_n``
rising to ``credit_reset`` falling). A copy of the RTL whose ``reset_sync``
ignores ``test_mode`` failed it in the four-state simulator when release 1.1
was prepared: ``core reset in test mode ends 6 edges after rst_n rises, 6 in
functional mode``. The bench of release 1.0 never drove ``test_mode`` high, so
this branch of ``reset_sync`` was not covered then. It replaces, in the
coverage count, the branch of the read data's reset that the fix removed.

Core reset beside a core-register access
----------------------------------------

``core_reset`` moves the setup edge of a core-register access across the fall
of ``rst_n``, from 30 ns before it to 20 ns after it, in steps of a third of a
core clock period taken from ``+period_ns``, so each grade's run sweeps at its
own period. Each step runs once with a core reset of 16 cycles and once with
one of 17. Even steps write 1 to ``CONTROL`` and to ``COMMAND``, and odd steps
read ``CONTROL`` or ``RECORD_SEL`` after writing a value other than 0 to it,
408 rounds at 1.111 ns and 384 at 1.176 ns.

Before each round the bench lengthens one low phase of ``apb_clk`` by less
than a core period, so that ``rst_n`` falls half a core period before a
``clk`` edge. The clocks are asynchronous, but at 1.111 ns nine core periods
come within a few picoseconds of one APB period, and without the stretch the
sweep would meet the core clock at a single phase.

A request is raised after its setup edge, so an access set up before the fall
can be taken only before the reset, which then clears what it wrote, and one
set up after the fall only after the reset. Once the access has ended and
``APB_STATUS.core_in_reset`` reads 0, the outcome is checked as below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Access
     - PSLVERR
     - OKAY, set up before the fall
     - OKAY, set up after the fall
   * - ``CONTROL`` write
     - ``CONTROL`` reads 0.
     - ``CONTROL`` reads 0.
     - ``CONTROL`` reads 1.
   * - ``COMMAND`` write
     - Rename sends 24 operations from the edge that ends the write. Each must
       issue and retire, and ``STATUS`` must then show neither
       ``flush_busy`` nor ``dispatch_error``.
     - Rename waits until ``STATUS.flush_busy`` reads 0, then sends the same
       operations, with the same checks.
     - As before the fall.
   * - Read
     - Returns 0.
     - Returns the value written before the reset.
     - Returns 0, the value after the reset.

The run fails unless each of the four accesses ends with PSLVERR in some round
and with OKAY in another. At 1.111 ns the writes set up 10.7 and 11.5 ns after
the fall of a reset of 16 cycles, and the read set up 11.1 ns after it, end
with OKAY and act after the reset. At 1.176 ns no access of these steps does.

Both writes then take finer steps with a reset of 16 cycles. A request is
raised one APB period after its setup edge, and the APB block still raises it
when the setup edge comes up to 1.5 core periods plus 10 ns after the fall,
before it has seen ``core_in_reset``. A request raised more than 18.5 core
periods after the fall still looks low to the core at its first edge out of
the reset, so the core first sees it after the reset. Setups between the two
bounds lie in a window 20 ns less 17 core periods wide, 1.1 ns at 1.111 ns
and 8 ps at 1.176 ns, which steps of a third of a core period can miss. The
fine steps are 2 ps, from 41 ps before the upper bound to 41 ps after it,
at odd picoseconds from it so that no ``apb_clk`` edge meets a ``clk`` edge.
That is 42 setup edges, each with a ``CONTROL`` and a ``COMMAND`` write, 84
rounds at either grade, with the same checks as above. With
``tests/cases/core_reset/taken_after_refusal.patch`` applied to a copy of
``rtl/``, ``core_reset`` fails at both grades, at 1.176 ns in the fine steps
alone, where a ``CONTROL`` write set up 11.757 ns after the fall ends with
PSLVERR and ``CONTROL`` then reads 1.

The bench sets its own time precision of 1 ps. In the four-state
simulator's file list it follows the cell models, whose 10 ps would
otherwise carry over to it, round the core period to 1.18 ns at 1.176 ns and
close the window.

APB reset in an access phase
----------------------------

After its three rounds, ``apb_reset`` lets ``apb_rst_n`` fall inside the
access phase of reads of ``ID``, ``APB_STATUS``, ``SCRATCH`` and address
0x00C, and of writes of ``SCRATCH`` and address 0x200, at 0.5, 2.5, 4.5, 5.5,
7.5 and 9.5 ns after the setup edge, 36 rounds in all. ``apb_penable`` rises
5 ns after the setup edge, so in half the rounds the fall comes first. The
requester holds the access through the reset, which lasts more than four APB
cycles, and releases ``apb_rst_n`` at a falling edge of ``apb_clk``.

* ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` must be 0 50 ps after the
  fall, 100 ps before the next ``apb_clk`` edge, 50 ps after each edge in the
  reset and 100 ps before each of the first two edges after the release.
* ``apb_pready`` must be low before the third edge after the release and high
  before the fourth, as for an access whose setup phase falls on the release
  edge. The access must then end with ``ID``, 0 from ``APB_STATUS`` or 0 from
  the cleared ``SCRATCH``, without error, and with PSLVERR and 0 at an
  unmapped address.
* ``SCRATCH``, written with another value before each round, must read the
  held write's value after a write of ``SCRATCH`` and 0 after every other
  access. ``CONTROL`` must still read 0.

Speed grades
------------

From release 3.0 the vectors of release 2.0 are locked: ``tb/`` must keep
equal copies of them, and ``tb/pending`` is the list of open sign-off items. The bench is
cycle-exact, so a change that moved any output by a cycle would fail it. The
sign-off command runs it with the clock of each grade's design file, 1.111 ns
or 1.176 ns. The four-state reset simulations of both levels run at each
grade's core period against the 10 ns APB clock, since their edges then meet
in other places. Scan shift runs at its own 10 ns, once.

Results on the RTL
------------------

Every run passes in Verilator and in the four-state simulator, on the RTL
with the mark of Wakeup and select. With the reset sweeps of ``core_reset``
and ``apb_reset``, all twelve runs pass in both simulators at 1.111 ns and at
1.176 ns. The sign-off command's ``bench`` check passes for both
``instruction_window`` and ``scheduler_queue``. The first RTL
failed ``apb_reset``, where an access whose setup phase fell in the first
``apb_clk`` cycle after ``apb_rst_n`` rose never completed. The APB block now
starts an access on ``apb_psel`` alone.

``make bench-sim`` passes all twelve runs at commits ``790f9ca`` and
``b613ad5``, and so does the sign-off command's ``bench`` check at both levels
(runs ``so-sq``, ``so-iw``, ``so-bench-sq`` and ``so-bench-iw`` below). In the
record trials, 10 completions are sampled before the access phase, 16 within
the access and 10 after it, in both simulators, and every read returns the
record that the rule requires. Both resets of the
broadcast sweep come while all six ports issue.

In the flush sweep the load issues in the 13 rounds with offsets 0 to 12, so
offset 12 is the last select cycle, and the flush waits for its completion in
each of them. Of the 102 core resets during a ``COMMAND`` write at 1.176 ns,
34 end the write with PSLVERR and 68 let it complete in the sign-off
command's ``bench`` check (33 and 69 in the four-state simulator).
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

Each assertion was seen to fail, with the bench of commit ``30ee119``, on a
copy of the RTL with a survivor's change put in by hand at its instance (a
renamed copy of the partition and of the changed module, used for that
instance alone). Verilator stops the run at the first failure, and the
four-state simulator goes on and exits with an error. Copies marked "without
the partition's own assertions" lack the assertions of ``queue_completion``,
as the mutants check sees a mutated partition, so that the copy in
``instruction_window`` fails alone.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Change in the copy
     - Run
     - Failing assertion and time
   * - Return-tag gate of load return port 0 open in every cycle
     - ``workload``
     - ``window_spine``, port 0, at 54 ns, the first cycles after the reset,
       in both simulators
   * - Record read request of queue 0 inverted outside reset
     - ``registers``
     - ``queue_completion`` (``record_data`` held) of queue 0 at 2,228 ns in
       Verilator. The four-state simulator fails it and queue 0's
       ``record_data`` assertion in ``instruction_window``, both from
       2,590 ns.
   * - The same, without the partition's own assertions
     - ``registers``
     - ``instruction_window``, queue 0's ``record_data``, at 2,228 ns in
       Verilator and 2,590 ns in the four-state simulator
   * - Reset term of queue 1's second broadcast stage removed
     - ``core_reset``
     - ``queue_broadcast`` of queue 1 at 33.90 us in Verilator, the first
       reset of the broadcast rounds, and in both rounds in the four-state
       simulator. The four-state simulator also fails at 5.3 ns, because the
       stage starts unknown and the first reset no longer clears it.
   * - Completion gate of queue 0 open outside reset and shut in reset
     - ``workload``
     - ``queue_completion`` (done fields held) of queue 0 and its copy in
       ``instruction_window``, at 54 ns in both simulators
   * - The same, without the partition's own assertions
     - ``workload``
     - ``instruction_window``, queue 0's done fields, at 54 ns in both
       simulators
   * - Both return-tag gates open, and in every queue the completion gate
       open and the record read request inverted, without the partition's own
       assertions
     - ``registers``
     - In the four-state simulator, each of the 14 statements in
       ``window_spine`` and ``instruction_window``

A deliberately false assertion in ``window_spine`` of a copy of the project
fails all twelve runs of the sign-off command's ``bench`` check (``signoff run
signoff/instruction_window.toml --only bench``, ``0 of 12 items passed``), so
the command's Verilator build runs the RTL's assertions.

The sign-off command's mutants check, run on this bench in Verilator, catches
the mutants below. The runs ``so-sq`` and ``so-iw`` are of commit ``790f9ca``
with ``--only bench,mutants,coverage``. Before the assertions, the partition's
figures come from the same check on commit ``c7b559f`` (run ``so-sq-base``)
and the top's from the earlier record in this note. The whole runs of the
release (``runs/release-1.0.rst``, commit ``40b0012``) drew the same mutants
and gave the same figures. In the release run of release 1.1
(``runs/release-1.1.rst``, commit ``e4b6e8b``) the configuration of the ECO,
on the patched RTL and bench, left the same three survivors (19, 94 and 101).
The runs ``so-bench-sq`` and ``so-bench-iw`` are of commit ``b613ad5``, with
the fix in ``rtl/`` and the read sweep of six registers, with ``--only
lock,design,bench,coverage,mutants``. They drew the same mutants and left the
same three survivors at the top.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Draw
     - Before the assertions
     - Run ``so-sq`` or ``so-iw``
     - Run ``so-bench-sq`` or ``so-bench-iw``
   * - ``instruction_window``
     - All modules
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - ``instruction_window``
     - Control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - ``scheduler_queue``
     - All modules
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - ``scheduler_queue``
     - Control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20

Coverage in runs ``so-sq`` and ``so-iw`` is 100% of lines and branches for
``scheduler_queue`` (164 and 42) and 99.3% of lines and 97.8% of branches for
``instruction_window`` (602 of 606 and 174 of 178), as before. At the top,
mutant 20 (the credit sum of queue 2 stuck below 4) hangs ``flush``, which
counts as caught. In runs ``so-bench-sq`` and ``so-bench-iw`` the partition
stays at 100% and 100%, and the top reaches 99.3% of lines and 98.3% of
branches (600 of 604 and 174 of 177), as in release 1.1. The fix removed two
covered lines and one covered branch, and the test-mode reset covers the
branch of ``reset_sync`` that no run reached before. The lines left out are
the record read whose request fell before its data came
(``window_core_regs.sv`` lines 201 and 202) and the ``default`` arm of
``window_flush`` (lines 58 and 59). The branches left out are those two and
the ``else`` at line 143 of ``window_apb.sv``, in its ``WaitLow`` state.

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

The four mutants that survived the runs before the assertions change nothing
that the specification fixes at the top's ports, in any use that it allows.
Each now has a test, an assertion on the rule it breaks, and each copy of the
RTL with its change fails that assertion in both simulators (above). The
mutants check removes the assertions from the design it mutates, so it can
count only an assertion that sits outside the mutated design. That is the case
for the partition's mutant alone, which is now caught. The top's three still
survive in runs ``so-iw`` and ``so-bench-iw``, as mutants 19, 94 and 101.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Change
     - New test
     - Mutants check
   * - ``instruction_window``: the tag register of load return port 0 is
       clocked in every cycle, not only with ``ldret_valid``
     - ``window_spine`` asserts that each tag register holds at an edge
       without ``ldret_valid``, outside reset. The bench drives a new tag on
       both ports in every cycle without a return.
     - Survives (19). The register is read only where ``return_valid`` is
       high, which it is exactly after the edges at which the gated register
       loads too, and every reader masks the tag with its valid bit.
   * - ``instruction_window``: the record read request of queue 0 is
       inverted outside reset, so the record memory is read in every cycle but
       the one after a request
     - ``queue_completion`` and ``instruction_window`` assert that
       ``record_data`` holds at every edge that does not follow a request.
       ``registers`` completes the selected record beside 36 record reads and
       checks the returned record against the rule of the interface.
     - Survives (94). The APB read returns the memory sampled one core edge
       earlier, still after the first edge of the access phase and before
       the completing edge, where either record is correct. The record trials
       pass with the change.
   * - ``instruction_window``: the reset term of queue 1's second broadcast
       stage is removed
     - ``queue_broadcast`` asserts that both pending stages and the broadcast
       register are empty after every reset edge. ``core_reset`` resets the
       window twice while every queue's stages are full.
     - Survives (101). The stage is filled only at the first reset edge and
       is empty again from the second. The broadcast register keeps its reset
       term, so the tag never reaches the spine, and a core reset lasts at
       least 16 cycles.
   * - ``scheduler_queue``: the completion register's clock gate is open in
       every cycle outside reset and shut in reset
     - ``queue_completion`` asserts that ``done_rob_index`` and
       ``done_exception`` hold at an edge without ``cmpl_valid``, outside
       reset, and ``instruction_window`` asserts the same on each partition's
       ports. The bench drives new data on ``cmpl_`` in every cycle without a
       completion.
     - Caught (105), through the assertion in ``instruction_window``. Run
       ``so-sq`` names ``apb_reset`` as the failing run, and every run fails
       on the copy without the partition's own assertions.
