Approved cell set
=================

The customer's restricted cell set removes four classes of cells from the
installed ASAP7 kit. We derive the approved set from the kit at build time with
``scripts/cellset.py`` and check every netlist against it with
``scripts/check_cells.py``.

Base set
--------

The base set is the RVT, LVT and SLVT standard-cell libraries of the kit. A
cell belongs to it if it is a macro of the flavour's cell LEF
(``asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef``, 212 cells each). Its function,
pins and sequential groups come from the SS Liberty of the AO, INVBUF, OA,
SIMPLE and SEQ groups.

* The payload and record memory macros (``fakeregfile_*``) are not standard
  cells.
* The multi-bit flops of the kit's placeholder Liberty (``DFFHQNV2X`` and its
  kin) have no layout in the kit's GDS, so they are not in the base set.
* The SRAM flavour is not one of the three flavours the customer named.

Removed classes
---------------

=================  ============================================================
Class              Rule as we read it
=================  ============================================================
fractional_drive   The drive token at the end of the name is ``x<int>p<frac>``,
                   with ``p`` as the decimal point. A cell is removed if its
                   drive is below 1, such as ``xp33``, ``xp5`` and ``xp67``.
                   ``x1p5``, ``x2p67`` and ``x5p33`` are above x1 and stay.
wide_aoi           AND-OR-INVERT and OR-AND-INVERT cells (``AOI``, ``OAI`` and
                   the inverting compounds ``A2O1A1I`` and ``O2A1O1I``) with
                   more than six Liberty input pins.
adder_majority     Full-adder, half-adder and majority cells (``FA``, ``HA``,
                   ``MAJ``, ``MAJI``).
slvt_sequential    SLVT cells whose Liberty has an ``ff`` or ``latch`` group or
                   the ``clock_gating_integrated_cell`` attribute.
=================  ============================================================

Three readings need a word.

* A drive strength belongs to a cell that drives an output. The physical-only
  cells have no Liberty and no output, so the rule does not reach them.
  ``FILLERxp5`` is a filler of one site, half the width of ``FILLER``, and it
  stays. Without it the flow could not fill gaps of one site.
* The non-inverting ``AO`` and ``OA`` cells are not AND-OR-INVERT cells. So
  ``AO333x2`` with nine inputs stays.
* We count input pins from Liberty, not from the name. All 24 wide AOI and OAI
  cells also have fractional drive, so this class removes no cell by itself.

Tap, tie, fill and decap cells are outside the four classes and stay in every
flavour, including SLVT.

Counts
------

These counts come from the committed lists. A cell may fall in two classes,
and ``removed.txt`` names both.

=================  =====
Class              Cells
=================  =====
fractional_drive   183
wide_aoi           24
adder_majority     15
slvt_sequential    33
Removed in all     225
Approved           411
=================  =====

============  ========  =======
Flavour       Approved  Removed
============  ========  =======
RVT           148       64
LVT           148       64
SLVT          115       97
============  ========  =======

Generated lists
---------------

The lists live in ``cellset/`` and carry a first line that names their
generator.

=================  ==========================================================
File               Content
=================  ==========================================================
approved.txt       One approved cell a line.
removed.txt        One removed cell a line, with its classes.
dont_use.txt       Patterns for synthesis and for OpenROAD's ``set_dont_use``.
=================  ==========================================================

The dont-use patterns use ``*`` for the flavour only where a cell is removed in
all three flavours. The generator fails if a pattern matches an approved cell
or misses a removed one.

Checks
------

* ``make cellset`` writes the lists from the installed kit into
  ``build/cellset/``.
* ``make test-scripts`` runs ``tests/run_script_tests.sh``. It compares the
  committed lists with the kit, checks the fate of a list of known cells, runs
  the netlist check on good and bad netlists in ``tests/cases/`` and runs the
  equivalence job on a small design. Each check is seen to fail on a bad input
  there, such as a stale list, a removed cell, an SLVT flop, an SLVT share of
  50% and a wrong netlist.
* ``make check-cells-<level>`` runs the netlist check on the synthesized
  netlist. It fails on any instance of a cell outside the approved set, other
  than the payload and record memory macros and, at the top, the
  ``scheduler_queue`` partitions. It also fails where SLVT cells are more than
  25% of the level's standard-cell instances. Tap, filler and decap cells,
  macros and partitions are not counted in that share.

The netlist check reads hierarchical netlists as a whole and the routed
netlists of the layout tools, with escaped names and unconnected physical
cells. It exits with 2 where it cannot read a line or a file, so a netlist it
cannot parse never passes.
