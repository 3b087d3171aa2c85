Release 3.0
===========

Release 3.0 of Erdenet-PNT is the commit that the tag ``v3.0`` marks, and the
README names its hash. It respins both speed grades, ``pnt`` at 1.1 GHz and
``pnt_1200`` at 1.2 GHz, from the RTL of version 4 of the function: version 3
(the ``EVENT`` flag of release 2.1) and three mends of the sequencer. The
outline, pins, pin order, macros, floorplan and power grid are those of
release 2.0, and both abstracts are release 1.2's file (``make
abstracts-equal``), so the block replaces releases 2.0 and 2.1 in place. The
base layers are new.

Changes since 2.1
-----------------

* The sources carry version 3: the RTL, the testbench of twelve runs and the
  guides of the change ``eco2``, which release 2.1 held as a patch of its ECO
  levels. The release levels need no extra bench.
* Three faults of the sequencer are mended (``runs/release3.rst``): a block
  admitted as the core takes a write of ``idle`` no longer loses a pair, a
  block whose projection ends in its deadline cycle is abandoned without a
  log entry, and a ``CTRL`` write no longer drops a projection from the log
  count. ``ID[3:0]`` reads 4. The bench tests each one, and each test was seen
  to fail on a copy with its fault put back.
* The gate schedule check takes ``g_input``'s condition from the schedule's
  text, and ``make enables-admission-bad`` sees it fail on a copy whose input
  gate misses the admission cycle.
* The port buffer step no longer takes a repair buffer for a port's own, and
  names its buffers without brackets.
* The specification and interface guide give K = 6, when a freed buffer can
  take a new block, when port events show in the counters, ``EVENT``,
  ``STATUS[2]`` and the mode, the last beat that a projection still meets,
  the bound on the configuration resent after ``rst_n``, and the outcomes of
  resets that meet writes and accesses.
* The change ``eco2`` stays in ``eco/`` and runs at the tag ``v2.1``.

Sign-off of the release
-----------------------

``make signoff`` on a clean checkout of commit 043d95c took 57 minutes and
exited with status 0. The sign-off command gave SIGNOFF OPEN for both grades,
with 28 groups passed and only ``mutants`` open (23 of 30 caught, a ``tool:``
row of ``signoff/pending``, with release 2.0's draw and survivors). Every
project check of the target passed on both grades, among them the project's
own equivalence of each final netlist with the RTL, the gate check's failing
copy, the drop goals and the final DEF checksums. A first run at 33f7b9c
failed the drop goal of ``pnt``, which the feed step of the SRAM clocks
caused and 043d95c mends. The release commit differs from 043d95c in
documents and in the APB unit testbench, which ``make signoff`` does not run.
The figures are in ``README.rst`` and ``runs/signoff_release.rst``.

Figures that rest on estimates are those listed below: every path that touches
an SRAM, the SRAM power by use and the SRAM currents of the drop analysis.

Release 2.1
===========

Release 2.1 of Erdenet-PNT is the commit that the tag ``v2.1`` marks, and the
README names its hash. It adds version 3 of the function to both speed grades
as a change in metal on the routed layouts of release 2.0: ``pnt_eco2`` at
1.1 GHz and ``pnt_1200_eco2`` at 1.2 GHz. ``STATUS[3]`` (``EVENT``) is set by
every step of an event counter and cleared by a read of ``STATUS``, and
``ID[3:0]`` reads 3. Every cell of release 2.0 stays where it is, fill
included, and only wires and vias from M1 up change, so the base masks of
release 2.0 serve both releases. The abstracts are release 2.0's.

Changes since 2.0
-----------------

* The change ``eco2`` (``doc/eco2.rst``, ``runs/eco2.rst``): one patch,
  ``eco/eco2.patch``, for the RTL, the testbench and the interface and
  verification guides, applied to a copy; a plan per grade
  (``eco/eco2_edits_pnt.tcl``, ``eco/eco2_edits_pnt_1200.tcl``) that
  ``eco/eco2_plan.py`` writes from the released netlist and spare list, and
  ``make eco-plan`` builds again and compares; and ``eco/eco2.tcl``, which
  rewires 24 spares and a version tie per grade, routes only the touched nets
  with every other net held, and times both corners. The configurations
  ``signoff/pnt_eco2.toml`` and ``signoff/pnt_1200_eco2.toml`` hold a
  ``[frozen]`` table against release 2.0 and the change's goals.
* The testbench of version 3 has twelve runs and no extra bench: its errors
  run also runs the clear and the flag's tests, and a model judges every
  ``STATUS`` read.
* ``make mask-compare`` (``runs/mask_compare.rst``) holds every layer below
  M1 of a change equal to the release's, and ``make mask-compare-bad`` sees
  it fail on one cell moved by one site.
* ``make power-breakdown`` (``runs/idle_power.rst``) breaks a workload's
  standard-cell power down by category and unit, and holds a change's idle
  power to its release's.
* The hand-off SDC read-back takes its tolerance from the layout and each
  port's expected shift (``runs/handoff_sdc.rst``), with ``make
  handoff-sdc-bad``, and every drop figure comes from one computation.
* The spare check, the scan chain checks and the gated count take the spares
  that a change uses.

Sign-off of the release
-----------------------

Each ECO level ran ``make signoff-grade ECO=eco2`` in one build, at commit
09e6a0c (``pnt_eco2``) and deed103 (``pnt_1200_eco2``), on release layouts
that rebuild to release 2.0's final DEF checksums. The sign-off command gave
SIGNOFF OPEN for both, with 28 groups passed and ``mutants`` (23 of 30, the
release's draw and survivors) and ``goals`` (only ``cells_added``, a fault of
the figure) open, both as ``tool:`` rows of ``signoff/pending``. The project's
checks passed but one: the change raises idle standard-cell power of ``pnt``
by 0.0024 mW (``eco2-idle-power`` in ``signoff/pending``). The project's own
equivalence of ``pnt_eco2``'s final netlist first ended undecided and was
proved after its fix, outside that run.

A whole ``make signoff`` of the four levels from a clean checkout was not run
to its end for this release, so the release levels were not signed off again;
their figures are release 2.0's. Figures that rest on estimates are those of
release 2.0.

Release 2.0
===========

Release 2.0 of Erdenet-PNT is the commit that the tag ``v2.0`` marks, and the
README names its hash. It is a respin of the base layers of both speed grades,
``pnt`` at 1.1 GHz and ``pnt_1200`` at 1.2 GHz, with version 2 of the function
in the sources, a set of spare cells for changes in metal only, and a power
grid that feeds every rail end beside a macro. The outline, pins and pin order
are those of release 1.2, and both abstracts are the same file as release
1.2's (``make abstracts-equal``), so the modem's top level keeps its abstract.

Changes since 1.2
-----------------

* Version 2 of the function is in ``rtl/`` and ``tb/``: the change ``eco1`` of
  release 1.2, as its patch stood. A write clears an event counter, and
  ``ID[3:0]`` reads 2. The testbench is release 1.2's patched testbench, whose
  run of the clear stands beside the design file's twelve runs as an extra
  bench in each sign-off configuration. The ECO levels ``pnt_eco1`` and
  ``pnt_1200_eco1``, their configurations and ``eco/eco1.*`` are retired. The
  general ECO steps (``eco/eco.mk``, ``ECO=name`` on the make targets) stay
  for the next change.
* ``ID[3:0]`` comes from four tie cells behind the wrappers ``pnt_tie_high``
  and ``pnt_tie_low``, placed beside the read mux with a spare tie of each
  kind, so a metal-only change can set a new version.
* 1,937 spare cells in 71 regular and 32 control groups, with their inputs
  tied, fixed and ``dont_touch`` (``doc/floorplan.rst``, ``runs/spares.rst``).
  ``make spares`` writes the hand-off list ``build/handoff/pnt_spares.csv``,
  ``make spares-check`` checks the set at every stage, and the layout picture
  marks the spares in white.
* The grid step feeds every rail end that would run more than 2 um past its
  last via stack, beside the macros and at the core's east edge
  (``flow/edge_straps.tcl``, ``runs/drop_respin.rst``). ``make drop-goals``
  holds the release's drop goals.
* New checks: ``make clear-race`` (a clear in the cycle of an event keeps the
  event's step), ``make apb-log-unit`` (the APB unit testbench at version 2),
  both in continuous integration with their bad inputs, and the project's own
  equivalence of each grade's final netlist in ``make signoff``.

Sign-off of the release
-----------------------

``make signoff`` on a clean checkout of commit 046ee16, which differs from
the release commit in documents only, took 35 minutes and exited with status
0. The sign-off command gave SIGNOFF OPEN for both grades, with 28 groups
passed and only ``mutants`` open (23 of 30 caught, a ``tool:`` row of
``signoff/pending``). The command exits 0 on OPEN, since every failing item
stands in the pending list, and every project check of the target passed on
both grades, so the target's status is 0 although no grade is signed off.
In release 1.2 the target exited with an error because the project's own
equivalence of the ECO netlists ended undecided; that check is now run on
each grade's final netlist and was proved on both in about eight minutes.
The figures are in ``README.rst`` and ``runs/signoff_release.rst``.

Figures that rest on estimates: every path that touches an SRAM (typical
timing views only), the SRAM power by use and the SRAM currents of the drop
analysis (the macro views carry no power).

Rebuilding release 1.2
----------------------

Release 1.2 rebuilds from its own commit: check out the tag ``v1.2`` into a
clean folder and run ``make signoff`` there. That builds ``pnt`` and
``pnt_1200`` of release 1.1 and their ECO levels ``pnt_eco1`` and
``pnt_1200_eco1`` with the patch and script of that release. Its figures are
in the section "Release 1.2" below and in ``runs/signoff_release.rst``.

Release 1.2
-----------

Release 1.2 of Erdenet-PNT is the commit that the tag ``v1.2`` marks, and the
README names its hash. It adds version 2 of the block to both speed grades,
``pnt_eco1`` at 1.1 GHz and ``pnt_1200_eco1`` at 1.2 GHz, made by an ECO on
the routed layouts of release 1.1: a write clears an event counter, and
``ID[3:0]`` reads 2. The outline, pins, placement and clock tree are those of
release 1.1, so version 2 replaces version 1 in place. Release 1.1 stays
buildable from the same checkout, and ``make signoff`` builds and signs off
all four levels.

Changes since 1.1
-----------------

* The change ``eco1`` (``runs/eco1.rst``): one patch, ``eco/eco1.patch``,
  for the RTL and the testbench, applied to a copy; a netlist change on the
  routed database of each grade, ``eco/eco1.tcl``, that adds 94 gates in
  fill beside their logic and routes only the touched nets; and sign-off
  configurations ``signoff/pnt_eco1.toml`` and ``signoff/pnt_1200_eco1.toml``
  with a frozen table against the release 1.1 layout and the change's own
  goals. The testbench gains the run ``+test=clear``.
* The hand-off power table gives each workload's SRAM estimate from each
  macro's share of enabled cycles (``make sram-power``,
  ``runs/sram_power.rst``). In ``idle`` that is 1.418 mW, where the table
  gave 27.918 mW. The drop analysis keeps the full-load assumption.
* The rise of the static drop in release 1.0.1 is explained
  (``runs/drop_clock_leaf.rst``): rail ends beside the macros run up to
  5 um past their last via stack, with clock cells on them. The fix, strap
  pairs at those rail ends in the grid step, waits for a respin of the base.

Release 1.1
-----------

Release 1.1 is the commit that the tag ``v1.1`` marks. It holds two speed
grades of the block: ``pnt`` at 1.1 GHz, as in release 1.0.1, and
``pnt_1200`` at 1.2 GHz. Both have the same RTL, outline, pins, macros and
floorplan, and the same abstract, so the modem's top level can take either
in place of the other.

Changes in 1.1
~~~~~~~~~~~~~~

* The speed grade ``pnt_1200`` (833 ps), with its own sign-off configuration
  ``signoff/pnt_1200.toml`` on the specification's limits for the grade. One
  grade table, ``constraints/pnt_grades.tcl``, gives every figure that
  differs between the grades, and one set of scripts builds both. ``GRADE``
  selects the row and the build folder.
* SLVT is given by instance to the cells of the placed paths under the
  grade's margin (10 ps for ``pnt_1200``, none for ``pnt``). The 1.1 GHz
  block's netlist, layout and figures are those of release 1.0.1.
* ``make signoff`` builds and signs off both grades and checks that their
  abstracts are the same, and continuous integration runs the grade's flow
  through global placement with its early sign-off.
* The SDC read-back allows 3 ps, where it allowed 2.

Changes in 1.0.1
----------------

* RTL: the pass-2 basis read registers take the ``g_rd2`` clock, and the
  buffers' port-2 select loads only around a read. The pass-2 datapath's
  floor in ``full`` with no block falls from 0.094 to 0.015 mW
  (``runs/power_partial.rst``). The ports and their timing are unchanged.
* Layout: the transmit ports' hold cells fell from 263 on ``tx_in`` and 108
  on ``tx_out`` to 2 and none, and idle power from 14.3% to 14.0% of full
  load (``runs/power_idle.rst``).
* Hand-off: the SDC views are written in the static timer and read back
  against the block's own constraints at both corners
  (``runs/handoff_sdc.rst``). Take the constraints from this release, not
  from 1.0.
* ``make power-partial`` gives the pass-2 datapath's power at 0, 25, 50 and
  100% of the full block rate, on a stimulus checked against the model.

Contents
--------

=============================  ================================================
part                           where
=============================  ================================================
RTL, K = 6                     ``rtl/``, top level ``pnt``
reference model and vectors    ``model/``, ``tests/cases/``
testbench and own checks       ``tb/``, ``tests/``
constraints by mode            ``constraints/pnt_func.sdc``,
                               ``constraints/pnt_shift.sdc``, with the grade
                               table ``constraints/pnt_grades.tcl``
synthesis and layout flow      ``tools/``, ``flow/``, ``Makefile``
sign-off set-up                ``signoff/``
documents                      ``doc/``, run records in ``runs/``
=============================  ================================================

The hand-off views are not committed. ``make handoff`` builds them from a
clean checkout in ``build/handoff/`` for ``pnt`` and in
``build/pnt_1200/handoff/`` for ``pnt_1200`` (``make handoff
GRADE=pnt_1200``), from the final layout of the same run:

* ``pnt.gds`` with filler and decap cells, and ``pnt.lef`` with the signal
  pins on their edges, M1 to M7 obstructed and the supply pins on M9 at the
  bump sites;
* ``pnt_slow.lib`` and ``pnt_fast.lib``, written one corner a session;
* ``pnt.v``, the scan netlist, with ``pnt_scan.stil`` and the chain tables
  ``pnt_scan_chains.csv`` and ``pnt_scan_cells.csv``;
* ``pnt.spef`` and the constraints of each mode;
* ``pnt_handoff.txt``, which lists the views and the result of reading each
  one back, and ``pnt_power.txt`` with the power and drop of each workload
  (written by ``make handoff-figures`` after ``make power ir``).

``doc/integration.rst`` tells the top level's owner how to use them.

The constraints that release 1.0 builds must not be handed off. They were
written by the router's timer, and OpenSTA stops on them at FF and times no
port of ``shift``. This release writes them in the static timer and reads
each one back against the block's own constraints (Integration notes,
section "Constraints read back").

Tools
-----

Synthesis, layout, simulation and the equivalence check run on the tools
and versions that ``tools/README.rst`` lists. The sign-off command is
``signoff`` 1.6d. The ASAP7 platform is that of OpenROAD-flow-scripts in
``$FLOW_HOME``, and OpenROAD, OpenSTA, Verilator and KLayout serve the
pictures, the read-backs of the views and the project's own checks.

Figures that rest on estimates
------------------------------

* SRAM power. The macro views carry no power, so each buffer or basis macro
  is counted at 2.5 mW and the log at 1.5 mW when active, and at 2.73 and
  1.64 mW in ``pnt_1200``. These estimates
  enter the drop of each workload. The standard-cell power ratios leave them
  out.
* SRAM timing. The macro views are typical only. Sign-off derates them by
  10% each way, and every path through a macro is an estimate.
* SRAM models. The memories are the kit's ``fakeram`` and ``fakeregfile``
  views with the project's own simulation models; their layouts are empty.
* Parasitics. The kit's extraction rules hold one process corner, so one
  SPEF serves both timing corners.
* Metal fill. The platform has no fill or density rules, and the GDS carries
  no metal fill.
