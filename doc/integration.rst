Integration notes
=================

``instruction_window`` is delivered as one hard block for each core. Its wide
interfaces sit on the south edge, facing rename in the middle and the six
execution ports either side. APB, clocks, resets and scan sit on the north
edge. These notes give what chip integration needs to place, feed, clock and
test the block. Port behaviour and timing in cycles are in the interface
specification.

Outline
-------

The outline is 371.09 x 153.36 um, with its origin at the south-west corner.
It follows the partition's outline, which the layout flow sizes from the
partition's netlist, and it is fixed at RTL freeze. The pin positions below
are given for it. The six partitions of 50.98 x 116.64 um stand in a row on
the 8.64 um south strip, partition k from x = 62.64k + 3.46 um to
x = 62.64k + 54.43 um, with channels of 11.66 um. The band above them is
28.08 um tall.

The block uses M1 to M7 for signals and owns them across its outline. M8 and
M9 carry only its power straps.

Pin placement
-------------

Pins on the north and south edges are on vertical layers. The x ranges in the
tables are rounded to 0.01 um.

* The execution pins and the partitions' scan pins sit straight below or
  above the partition pin that they feed, so their order is the partition's
  own pin order and their pitch is at least 0.096 um.
* Every other group starts at its start x and steps east by its pitch, in the
  order given, bit 0 of each field first. Pin n of such a group sits at start
  x plus n times the pitch, on a track of its layer.

South edge, execution ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue and completion pins of port k (k = 0 to 5) are on M5, each straight
below the pin of partition k that drives or reads it. Each port holds 133
issue pins (``issue_valid[k]``, ``issue_payload`` bits 92k to 92k+91,
``issue_src_tag`` bits 24k to 24k+23, ``issue_dst_tag`` bits 8k to 8k+7,
``issue_dst_valid[k]``, ``issue_rob_index`` bits 7k to 7k+6) and 73
completion pins (``cmpl_valid[k]``, ``cmpl_rob_index`` bits 7k to 7k+6,
``cmpl_exception[k]``, ``cmpl_record`` bits 64k to 64k+63). The completion
pins lie among the issue pins.

====  ================  =================  ==================
Port  Partition (um)    All pins (um)      Completion (um)
====  ================  =================  ==================
0     3.46 to 54.43     10.14 to 47.39     31.93 to 42.20
1     66.10 to 117.07   72.78 to 110.03    94.57 to 104.84
2     128.74 to 179.71  135.42 to 172.67   157.21 to 167.48
3     191.38 to 242.35  198.06 to 235.31   219.85 to 230.12
4     254.02 to 304.99  260.70 to 297.95   282.49 to 292.76
5     316.66 to 367.63  323.34 to 360.59   345.13 to 355.40
====  ================  =================  ==================

South edge, rename and load return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rename-facing pins and ``ldret_`` form one block of 632 pins in the middle
of the edge, on M7 at a pitch of 0.128 um, starting at x = 145.10 um. They
overlap the execution pins of ports 2 and 3 in x and stay clear of them by
layer. The groups follow each other in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 16 6 58 20

   * - Group
     - Pins
     - Order
     - x (um)
   * - ``disp_`` slot 0
     - 142
     - ``disp_valid[i]``, ``disp_queue`` bits 3i to 3i+2, ``disp_src_tag``
       bits 24i to 24i+23, ``disp_src_valid`` bits 3i to 3i+2,
       ``disp_dst_tag`` bits 8i to 8i+7, ``disp_dst_valid[i]``,
       ``disp_prev_tag`` bits 8i to 8i+7, ``disp_latency`` bits 2i to 2i+1,
       ``disp_payload`` bits 92i to 92i+91, for slot i
     - 145.10 to 163.15
   * - ``disp_`` slot 1
     - 142
     - as slot 0
     - 163.28 to 181.33
   * - ``disp_`` slot 2
     - 142
     - as slot 0
     - 181.46 to 199.50
   * - ``disp_`` slot 3
     - 142
     - as slot 0
     - 199.63 to 217.68
   * - ``credit_``
     - 10
     - ``credit_queue`` bits 0 to 5, ``credit_rob`` bits 0 to 2,
       ``credit_reset``
     - 217.81 to 218.96
   * - ``retire_`` slot 0
     - 9
     - ``retire_valid[i]``, ``retire_tag`` bits 8i to 8i+7, for slot i
     - 219.09 to 220.11
   * - ``retire_`` slot 1
     - 9
     - as slot 0
     - 220.24 to 221.26
   * - ``retire_`` slot 2
     - 9
     - as slot 0
     - 221.39 to 222.42
   * - ``retire_`` slot 3
     - 9
     - as slot 0
     - 222.54 to 223.57
   * - ``ldret_`` port 0
     - 9
     - ``ldret_valid[p]``, ``ldret_tag`` bits 8p to 8p+7, for port p
     - 223.70 to 224.72
   * - ``ldret_`` port 1
     - 9
     - as port 0
     - 224.85 to 225.87

Within a field the lowest bit is the westmost pin, so ``disp_payload[92i]``
comes before ``disp_payload[92i+91]``.

North edge
~~~~~~~~~~

Every north pin is on M5. The scan pins of partition k sit straight above the
partition's own scan pins, so its chains need no long wire. The rest form one
group at a pitch of 0.24 um, with ``clk`` at the middle of the edge,
x = 185.53 um. The group skips the slots within 0.24 um of a partition's scan
pin, which leaves one gap from 192.49 to 193.93 um over the scan inputs of
partition 3.

.. list-table::
   :header-rows: 1
   :widths: 16 6 58 20

   * - Group
     - Pins
     - Order
     - x (um)
   * - Scan of partition k
     - 16
     - ``scan_in`` bits 8k to 8k+7 and ``scan_out`` bits 8k to 8k+7, above
       the partition's pins
     - ``scan_in`` from 62.64k + 5.05, ``scan_out`` from 62.64k + 33.66,
       0.68 wide each
   * - Centre
     - 120
     - ``scan_in`` bits 48 to 59, ``scan_out`` bits 48 to 59, ``scan_en``,
       ``test_mode``, ``rst_n``, ``clk``, ``apb_clk``, ``apb_rst_n``,
       ``scan_in[60]``, ``scan_out[60]``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr`` bits 0 to 11, ``apb_pwdata`` bits 0 to
       31, ``apb_pstrb`` bits 0 to 3, ``apb_pprot`` bits 0 to 2,
       ``apb_prdata`` bits 0 to 31, ``apb_pready``, ``apb_pslverr``
     - 179.05 to 208.81

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and timed at
0.63 V. It draws its power only from the chip's bumps above it, through its
own M9 straps. We assume the following of the chip.

* A ``VDD`` and a ``VSS`` bump lie over the block at a pitch of at most 50 um
  for each rail. Sign-off takes 21 ``VDD`` and 18 ``VSS`` bumps over the
  outline.
* Each bump lands on one M9 strap of its rail and feeds it as a row of points
  along about 16 um of that strap.
* The chip's own drop up to the bumps is outside the block's budget.

Inside the block the static IR drop stays within 3% per rail, 2% in the top
and 1% inside a partition. The M9 straps are 2.0 um wide and run the full
height of the block, ``VDD`` centred at x = 5.54 + 6k um (k = 0 to 60) and
``VSS`` at x = 2.54 + 6k um (k = 0 to 61). M8 carries straps of the same
width and pitch east to west, and M7 straps of 0.544 um at 5.4 um take the
supply down to the partitions' M6 pins.

Clocks
------

===========  ====================================  ============================
Clock        Functional mode (``func``)            Scan shift mode (``shift``)
===========  ====================================  ============================
``clk``      850 MHz (1176 ps)                     100 MHz
``apb_clk``  100 MHz, asynchronous to ``clk``      100 MHz
===========  ====================================  ============================

The chip's clock uncertainty at the pins is taken as 35 ps for setup and 10 ps
for hold. The block's clock trees start at the pins. The mean insertion delay
from each clock pin to the registers of both levels is as below, from the
flat timing of ``runs/flat-timing-2.rst``.

===========  ==========  ======  ======
Clock        Registers   SS      FF
===========  ==========  ======  ======
``clk``      19,310      311 ps  191 ps
``apb_clk``  89          73 ps   42 ps
===========  ==========  ======  ======

Resets
------

``rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each
is synchronized inside its own domain, asserted at once and released on the
clock. Every other register resets synchronously, so each clock must run while
its reset is low.

* ``rst_n`` must be held low for at least 16 ``clk`` cycles.
* ``apb_rst_n`` must be held low for at least 4 ``apb_clk`` cycles.
* Either reset may be applied alone. A core reset leaves the APB domain
  running, and an APB reset leaves core traffic running.
* ``credit_reset`` tells rename when the core side is out of reset, as the
  interface specification defines.

In functional mode ``scan_en`` and ``test_mode`` are held low. ``test_mode``
takes both synchronizers out of the reset path, so the tester drives the
resets directly.

Scan
----

The block has 61 chains of muxed scan flops. No chain mixes clock domains.

==========  ===========  ===========================  ===============
Scan bits   Domain       Owner                        Flops per chain
==========  ===========  ===========================  ===============
8k to 8k+7  ``clk``      partition k (k = 0 to 5)     about 300
48 to 59    ``clk``      top                          about 330
60          ``apb_clk``  top, APB block               about 130
==========  ===========  ===========================  ===============

Every chain holds at most about 400 flops. At the 100 MHz shift clock one load
takes at most about 4 us, and both clocks run at 100 MHz during shift.
``scan_en`` is buffered inside the block.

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

=============  =============================================================
View           Contents
=============  =============================================================
GDS            The merged layout of the top, the six partitions and their
               macros.
LEF            Abstract with every pin, obstructions on M1 to M7 over the
               outline, and the ``VDD`` and ``VSS`` pins on the M9 straps.
Liberty        Timing model of the block in mode ``func``, one for each
               corner: SS at 0.63 V and 100 C, FF at 0.77 V and 0 C.
Netlist        Verilog of the top with the six partition netlists, scan
               stitched, with the chain order.
SPEF           Parasitics of the top and of the partition, at the maximum and
               minimum RC corners.
SDC            Constraints of both modes, ``func`` and ``shift``.
=============  =============================================================

The payload and record memory macros come with abstract timing models only, so every
figure of the views that runs through them is an estimate.
