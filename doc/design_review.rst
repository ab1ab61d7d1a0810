Design review
=============

Each fault below was found by working a concrete case through the first
version of this design before design work, and the design was changed before
any RTL was written. Row 14 was found later, from the reference model and
the bench. A second review of the plan worked row 14 again and found the next
three, of which only the third changed the hardware. The last row was read
from the RTL of release 1.0. Release 1.1 fixed it by an ECO of the routed top,
and release 2.0 carries the fix in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A partition of 46 x 119 um at 48% holds 2,628 um2 of cells and macros.
       Its flops, compare bits, select, mux, hold buffers and 485 um2 of
       macros need about 3,750 um2, which is 69%.
     - Serious
     - Outline of about 58 x 134 um from an area tally, die of about
       408 x 165 um. At RTL freeze the outline was drawn again from the
       scan-inserted netlist and the measured placement repair, 54.000 x
       123.120 um, so the placed partition uses 48% of its core.
     - Utilization in the floorplan check in CI, ``signoff`` placement
       (``scheduler_queue-backend-5``).
   * - A top band of 11 um offers about 500 usable east-west tracks, but the
       cut west of the centre carries about 670 wires (three dispatch
       bundles, the spine, ``done_`` and the record bus).
     - Serious
     - Band height set by its worst cut, about 24 um. The routed top then
       needed 28.08 um, with a taller south strip and wider channels.
     - Global-route overflow of the top in the flow, ``signoff`` routing
       (``instruction_window-backend-3``).
   * - One feed point per bump read 2.7% IR drop at 1.6 W/mm2, over the top's
       2% share, and the block runs near 2 W/mm2.
     - Serious
     - Each bump fed as a row of points along about 16 um of M9 strap, at a
       bump pitch of at most 50 um per rail.
     - ``signoff`` ir at the top.
   * - The local select and wakeup loop had about 20 ps of slack in an early
       SS estimate, before OCV and routing detours.
     - Minor
     - Loop budget derived from the SS Liberty (437 ps of margin with SLVT on
       select, mux and own compares, 106 ps with RVT only). The partition is
       synthesized and placed first.
     - ``signoff`` slack on ``scheduler_queue``, SLVT share from
       ``scripts/check_cells.py``.
   * - Rows in the 10 um channels and the side margins get no taps from the
       stock step, so any buffer placed there breaks the tap distance.
     - Minor
     - Taps inserted by our own script, or a placement blockage where no
       cell belongs.
     - ``signoff`` placement, ``signoff --early`` in CI.
   * - The issue-rate run waited for six full queues (192 operations) behind
       one load, but the ROB holds 128 operations, so the testbench hangs.
     - Serious
     - Burst built from a full ROB spread over six queues while rename keeps
       dispatching, measured over a fixed window (20 cycles since row 14).
     - ``+test=workload`` (``FIGURE issue_per_cycle``), ``signoff`` goals.
   * - A three-cycle multiply issued at T woke its dependents at issue, so a
       dependent issued at T+1 on a value ready near T+5.
     - Serious
     - 2-bit latency field in ``disp_`` and the entry, broadcast held for
       latency minus one cycles, select passes over a taken spine cycle,
       latency 0 woken by ``ldret_``.
     - ``+test=latency``, whose scoreboard fails any operation issued before
       its producer's result is usable.
   * - The eight-cycle bound from dispatch to issue cannot hold with older
       ready entries ahead. After one load wakes 20 entries of one queue the
       last issues about 26 cycles after dispatch.
     - Minor
     - Bound stated with that condition. The workload run also prints the
       worst case including queueing.
     - ``+test=workload`` (``FIGURE ready_issue_cycles``), ``signoff`` goals.
   * - Two slots of one group name one queue. Dropping only the second slot
       lost its queue and ROB credits for good, and a younger consumer in the
       group waited forever for a tag that is never broadcast.
     - Serious
     - Drop the first conflicting slot and every younger one, set no busy
       bit for them, return their credits, set a sticky error bit.
     - ``+test=conflict``, which checks the credit totals and that the window
       drains.
   * - A load's ``ldret_`` arrives after its ``cmpl_``. The load retires, its
       register is freed and reused, and the late tag clears the new
       producer's busy bit, so its consumers issue early.
     - Serious
     - Interface rule that ``ldret_`` comes no later than ``cmpl_``. The
       window cannot tell a late tag from a new one, so no hardware check is
       added.
     - Assertion at the testbench's execution driver, active in every run.
   * - A flush cleared at once. An operation still in D2 then waits forever on
       a cleared producer, and a load's late ``cmpl_`` marks a reused ROB
       index done.
     - Serious
     - Flush only after rename stops. Select stops, D0 to D3 drain, the
       window waits until every issued ROB entry is done, then clears and
       returns the credits.
     - ``+test=flush``, with loads outstanding at the flush, checking that no
       stale completion lands and the credits balance.
   * - A core reset alone over-granted credits (rename kept 10 and then got
       32 more), and the partitions left reset a cycle after the top, so a
       ``cmpl_`` in that cycle vanished.
     - Serious
     - ``credit_reset`` holds rename's counters at zero, the top and the
       partitions leave reset on one edge, and no completion of an operation
       issued before a reset arrives after it.
     - ``+test=core_reset`` and ``+test=apb_reset``, each in mid-traffic with
       a transfer on every port in the first cycle after the reset ends.
   * - A register behind a shut clock gate never sees its synchronous reset.
       Valid flops keep random power-up values, and ``issue_`` goes valid
       with no dispatch in gate simulation from a random start.
     - Serious
     - Every ``clock_gate`` of a register with a reset forced open while its
       domain is in reset, and ``rst_n`` held for at least 16 core cycles.
       The core registers' read data has no reset since release 1.1, and its
       gate stays shut in reset, so that a read that the APB block takes
       after a core reset returns the value captured before it.
     - ``signoff`` gatesim from random starts, and the four-state simulation
       after reset.
   * - The issue-rate window of at least 48 cycles cannot show six issues a
       cycle. A full ROB puts 127 operations behind the load in the queues,
       and new ones arrive at four a cycle only after the first retirements
       return ROB credits and cross the six-edge dispatch pipeline, about
       ten cycles after the load return. At most about 127 + 4 x 36
       operations can issue in 48 cycles, which is 5.6 a cycle.
     - Serious
     - None in the design. The window is 20 cycles long and opens in the
       first cycle in which all six ports issue, and the run builds three
       bursts and gives the lowest rate. The goal stays at 6.0.
     - ``+test=workload`` (``FIGURE issue_per_cycle``, 6.000), ``signoff``
       goals, ``tests/test_window_model.py``.
   * - A flush can clear the ROB while an operation selected in the last
       cycle before the hold is still on its way to ``issue_``. If its
       issued bit is not yet set, the ROB sees nothing outstanding, and the
       load's late completion then marks a reused ROB index done.
     - Serious
     - None needed. The ROB sets the issued bit from the partitions' issue
       registers, and the flush waits eight cycles after the hold before it
       looks for outstanding entries, which covers such an operation. The
       specification now states it.
     - ``+test=flush`` (a load swept over 31 cycles after the flush write),
       and an assertion in every run that no flush ends while an operation
       issued before it lacks its completion or load return.
   * - A core reset during an APB request to ``COMMAND.flush``. The core can
       leave reset while the synchronized request is still high, take it as
       a new request and flush a window that rename has begun to refill, so
       the new operations never retire.
     - Serious
     - The core half refuses every request in a core reset and after it
       until it has seen the request low, with an outcome bit beside the
       read data, and takes nothing. The APB half ends a raised request only
       on the core's acknowledge, with that bit as PSLVERR. A write that ends
       with PSLVERR has no effect, and one that the core takes after the
       reset ends with OKAY, so the requester knows whether the flush ran.
     - ``+test=core_reset``: resets of 16 and 17 cycles across writes and
       reads of the core registers whose setup is sampled from three APB
       cycles before the fall of ``rst_n`` to two after it, at both grades.
       A write that ends with PSLVERR must leave no effect, a flush included.
       The top's sign-off configurations plant the old handshake as a fault
       that this run catches at both grades.
   * - Younger entries can take the broadcast slot that the oldest ready
       entry needs in every cycle. With latencies 3, 3, 1, 2, 2, 2 and so on
       into one queue, the latency-1 entry waited 20 cycles in the reference
       model, although no older ready entry was ahead of it.
     - Serious
     - A ready entry passed over for its slot is marked and holds back every
       younger entry until it is selected, so it waits at most two more
       cycles. The mark and the request term are registered, so the select
       loop gains no gate.
     - ``+test=latency`` (streams into one queue), the eight-cycle bound
       asserted in every run, ``tests/test_window_model.py``.
   * - A core reset during an APB read of a core register. The reset clears
       the read data on the edge that clears the acknowledge, and the APB
       block, whose synchronizer has already taken the acknowledge, ends the
       read with OKAY and 0. The data can also change under the ``apb_clk``
       edge that samples it.
     - Serious
     - The read data has no reset and its clock gate is not forced open in
       reset, so it loads only on a capture. An access acknowledged before a
       reset keeps its acknowledge and its OKAY outcome until the request
       falls. An assertion holds the read data and the outcome bit still
       while the APB block may take them.
     - ``+test=core_reset`` (230 resets at 1.176 ns and 244 at 1.111 ns
       swept across reads of six core registers, some of 40 cycles), which
       fails with the 1.0 read data
       (``make test-bench-release-1.0``), and the top's sign-off
       configuration, whose fault plants the 1.0 read data.

Release 2.0
-----------

The plan for release 2.0, a base ready for metal-only ECOs, was read against
the released flow, checks, run records and the sign-off command's help. Each
finding was checked in the project's files, and the plan was changed before
the work started.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The rehearsal could not fail on what a metal-only change breaks. The
       router also moves neighbouring wires, so a shorted neighbour or an
       open new segment would pass ``frozen`` and ``equiv`` alone.
     - Serious
     - The whole sign-off of the rehearsal's configuration is a step of
       ``make signoff``. Its goals hold cells added, removed, resized and
       moved at 0 and bound the rerouted nets, and a fault opens the new net.
     - The rehearsal's whole run and its fault
       (``runs/instruction_window_metal-1.rst``).
   * - With every spare input tied, the spare clock gate's clock pin would be
       tied, a dont_touch gate on the tree stops the tree builder, and spare
       flops on the core clock alone leave an APB-side fix without a flop.
     - Serious
     - Spare flops and the gate's clock pin are sinks of their tree and not
       dont_touch. Two spare flops on ``apb_clk`` stand beside the APB
       block. An ECO that moves flops behind a spare gate lists those sinks
       under ``except``, with the reason.
     - The spare check's clock trace of every spare flop and gate, the
       tree's sink counts, the rehearsal's ``frozen`` clock tree.
   * - Spread and count at the top. Repair puts buffers in the channels,
       about 62 um from both the band and the strip, and the side margins
       hold less than a micron of row. The band, strip and channels need
       about 53 to 59 clusters, near 2% of the cells, not the 1% planned.
     - Serious
     - The grid is derived in the specification with the channels included.
       20 um to a complete cluster, 40 um to a spare flop and a clock gate,
       at most 2% of the placed cells. The west margin loses its rows under
       a hard blockage. Closing the east margin cost 30 ps of the top's
       setup, so it stays open and its cells are reported apart with their
       distance.
     - ``make check-spares-LEVEL`` on both levels, seen to fail on a layout
       with a cluster removed (``tests/test_check_spares.py``).
   * - Targets above what the flow steers to. Spare flops change the
       partition's tree by about as many sinks as the 96-flop change that
       once moved the top's setup by 45 ps.
     - Serious
     - At least +20 ps setup at SS and +10 ps hold at FF at each level and
       flat, with a figure below release 1.1's reported with its cause. The
       first partition with spares was judged at the top before the top's
       repair was tuned.
     - Release 2.0 run: slack at each level and flat timing
       (``runs/release-2.0.rst``).
   * - The derate fix could not be seen. The view check exempted
       ``record_data``, and a derate set on the macros left the written
       model unchanged, so a rewritten view would pass unchanged.
     - Serious
     - ``record_data`` is judged at 5 ps like every port. The timing note
       says how the derate enters the view.
     - ``make check-views`` on 2.0, and the check failing on cases of the
       1.1 view (``tests/test_check_views.py``).
   * - The sign-off ``cells`` limit judges the synthesized netlist, which
       holds no spares, so it cannot count them.
     - Minor
     - The project's placed-cell check reports placed cells, utilization and
       power with and without spares.
     - ``make check-cells-placed-LEVEL`` in ``make signoff``.
   * - A spare flop used by an ECO keeps SE low and sits on no chain, so a
       scan check would either fail after every such ECO or, sorting on names
       alone, could hide an unscanned functional flop.
     - Minor
     - Spare flops are reported apart by name, and a used spare as
       unscanned. A functional flop off the chains still fails.
     - The floorplan check's scan cases, seen to fail on a functional flop
       left out (``tests/test_check_floorplan.py``).
   * - The mix was to follow the 1.1 ECO, whose timing recovery swapped two
       cells to LVT in place, which a metal-only change cannot do.
     - Minor
     - The mix is chosen for metal-only fixes, with x2 and x4 inverters and
       buffers to add drive in place of swaps.
     - The specification's derivation of the mix (``doc/spec.rst``).

Release 3.0
-----------

The plan for release 3.0, a 900 MHz grade signed off on the same layout as
the 850 MHz one, was read against the project at release 2.0, the proposed
limits and the sign-off command's help. Each finding was checked in the
project's files or the command's help, and the plan and its limits were fixed
before the work started.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The external port budgets were scaled with the period (completion
       from 640 to 605 ps), but the neighbours' timing is known at 850 MHz
       only and the far completion is mostly wire. A completion that still
       arrives at 640 ps would meet a block closed to 605 ps.
     - Serious
     - The 900 MHz limits keep the external budgets in picoseconds (530,
       640, 590, 590 and 470 ps), so the top's port paths lose the whole
       65 ps.
     - ``instruction_window_900`` whole run: ``sdc`` and the port paths'
       slack.
   * - A +20 ps setup target at 1.176 ns is met by construction, since every
       path of a layout that passes at 1.111 ns gains 65 ps there.
     - Serious
     - The 900 MHz grade is held to its sign-off bar with the 35 ps
       uncertainty, and its margin is reported. A metal-only ECO on this
       base is signed off at 900 MHz. If the grade is missed, the 850 MHz
       runs keep 2.0's +20 and +10 ps.
     - Release 3.0 slack table at both grades.
   * - Two partition budget splits on one layout. Moving time to the wake
       side at 900 MHz while the 850 MHz constraints kept 2.0's split (from
       731 to 746 ps, say) fails the 850 MHz partition run with 65 ps in
       hand on the flat loop.
     - Serious
     - The partition keeps one set of input and output delays in
       picoseconds for both grades, so every partition path has 65 ps more
       at 850 MHz.
     - ``scheduler_queue`` and ``scheduler_queue_900`` whole runs on one
       build.
   * - New locked files break the recipe of older releases. Their commits
       have no 900 MHz limits, and 1.x has another testbench, so their whole
       sign-off runs now stop at the lock check.
     - Serious
     - An older release is buildable when its layout targets rebuild its
       levels, and 2.0 must match the final.def md5 of its record. Each
       release keeps its verdict in its record.
     - Rebuild of 7587a14 against its recorded md5 (``runs/release-3.0.rst``).
   * - SLVT on the loops first, as the specification planned, misses the
       failing classes: the wake input and the spine fail. The compare bits
       and trees are over 11,000 cells of a partition, against a 25% cap of
       about 5,350.
     - Serious
     - The wake fan-out tree and the compare and ready logic come first.
       The diagnosis counts the SLVT cells that each class would need
       against the cap, and SLVT goes to the fan-out buffers and select.
     - Diagnosis record (``runs/diagnosis-900-1.rst``) and the SLVT share
       check at both levels.
   * - The locked pending row ``*`` looked like a project key. If it were
       one, it would also open the 850 MHz configurations.
     - Minor
     - Tried with the command's lock check: a ``*`` row lets the project
       list items and keys of its own, and a missing row rejects them. The
       release still needs an empty list.
     - ``signoff lock`` with rows in ``tb/pending``.
   * - The reset and crossing bounds were written as ``set_max_delay 1176``
       in both modes of the top, 65 ps too long at 900 MHz. No limit sets
       ``max_delay_ns``.
     - Minor
     - The bounds are one core period of the grade, from the same variable
       as the period.
     - ``instruction_window_900`` ``sdc`` and ``exceptions`` checks, and the
       constraints as read.
   * - The partition's memory power for IR stayed at the 850 MHz 3 and 6 mW,
       which a 900 MHz configuration cannot raise, since included files do
       not override each other.
     - Minor
     - The 900 MHz partition limits lock 3.18 and 6.36 mW.
     - ``scheduler_queue_900`` ``ir``.
