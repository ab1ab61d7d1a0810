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
* A slot sent during a flush sets ``STATUS.dispatch_error``, as a conflict
  does.

Runs
----

Each run is selected with ``+test=NAME`` (and ``+seed=N``). Times are for the
compiled Verilator model on one core, about 10 s for all twelve.

.. list-table::
   :header-rows: 1
   :widths: 14 52 20 8

   * - Run
     - Checks
     - Review finding
     - Time
   * - ``workload``
     - 1,200 cycles of four dispatches and four retirements a cycle, then a
       full ROB of dependents behind one load, released while rename goes on.
       Prints the throughput figures and gives the activity for power.
     - Issue rate from a full ROB
     - 0.4 s
   * - ``latency``
     - Latencies 0 to 3 with load returns 1 to 16 cycles late and few
       registers, so most sources wait on a producer.
     - Mixed latencies
     - 0.5 s
   * - ``wakeup``
     - A consumer sampled 0 to 8 cycles after producers of every latency, in
       the same and another queue, a load return on the edge that sets its
       tag busy again, same-group dependences on free tags, and random
       traffic on four registers.
     - Mixed latencies
     - 0.9 s
   * - ``reuse``
     - Each queue filled with a latency-1 chain of 32 entries behind one load,
       then refilled at one entry a cycle as entries issue. Full queues
       waiting on three loads while tags one bit away from theirs pass on
       both load return ports and on the queues' broadcasts, and while an
       idle queue's broadcast register still holds a waited tag.
     -
     - 1.0 s
   * - ``conflict``
     - Groups with two to four slots for one queue and queue numbers 6 and 7,
       ``dispatch_error``, credit totals and draining, then a flush.
     - Dispatch conflict
     - 0.6 s
   * - ``flush``
     - An exception at the ROB head, a flush over a ROB of outstanding
       loads, waiting entries and entries that completed with an exception,
       four slots for one queue sent during the flush, the credit totals and
       ROB index 0 after it, and a flush of an idle window.
     - Flush with loads outstanding
     - 0.8 s
   * - ``core_reset``
     - Core resets in mid-traffic, APB accesses to core registers during them,
       core inputs toggling through a reset, and completions, load returns
       and dispatch in the first cycles after.
     - Core reset alone with credits
     - 0.5 s
   * - ``apb_reset``
     - APB resets in mid-traffic, with and without an access in flight, and
       an access in the first APB cycle after each.
     - APB reset alone
     - 0.7 s
   * - ``registers``
     - Every register, unmapped addresses, writes to read-only registers,
       ``hold_issue`` idle and in traffic, records of every queue, and a
       completion to an unallocated ROB entry.
     -
     - 1.9 s
   * - ``vectors``
     - Replays the reference model's vectors (``tb/vectors``) and compares
       every issue and retirement output in every cycle.
     -
     - 0.8 s
   * - ``random``, seeds 1 and 2
     - Random traffic in phases of 250 cycles with changing rates, latencies,
       dependences and queue focus.
     -
     - 0.8 and 0.7 s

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
   * - Core reset alone and APB reset alone with credits
     - ``core_reset``, ``apb_reset``
   * - Shut clock gate at reset
     - Outputs checked at 0 after 16 reset cycles in every run, gate-level
       runs from random starts

The bench refuses a replay whose expected outputs differ in one bit and a
replay with no stimulus. ``make test-bench`` runs both, from the bad inputs in
``tests/cases/vectors``, through ``tb/bench.mk``.

Results on the RTL
------------------

Every run passes in Verilator and in the four-state simulator. The first RTL
failed ``apb_reset``, where an access whose setup phase fell in the first
``apb_clk`` cycle after ``apb_rst_n`` rose never completed. The APB block now
starts an access on ``apb_psel`` alone.

The mutants of the sign-off run are caught as below. The bench has not yet
brought the survivors' changes to a port. They are a flush wait counter, the
APB reset synchronizer's first stage, a ROB exception flag at allocation, a
record read request and a broadcast stage's reset term.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - All modules
     - Control logic
   * - ``instruction_window``
     - 27 of 30
     - 18 of 20
   * - ``scheduler_queue``
     - 28 of 30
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
     - 4.9
   * - ``ready_issue_cycles``
     - at most 8
     - 6
   * - ``queued_issue_cycles``
     -
     - 46

The issue-rate goal cannot be met over a 48-cycle window. The window opens
with at most 128 operations in the queues, because each holds a ROB entry.
New ones arrive at four a cycle at most, and only once the first retirements
have come back as ROB credits and passed the six-edge dispatch pipeline, about
ten cycles in. That bounds the figure near 5.8 for any design that meets the
rest of the specification.
