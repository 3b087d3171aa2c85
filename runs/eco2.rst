Change eco2: event flag and version 3 in metal
==============================================

Release 2.1 adds ``STATUS[3]`` (``EVENT``) and version 3 to the routed
layouts of release 2.0 of both grades, in metal from M1 up, with the spare
cells that release 2.0 placed. ``doc/eco2.rst`` gives the plan as built.
``make final ECO=eco2`` builds each level from release 2.0's routed database,
and ``make signoff`` signs off the four levels.

Spares used
-----------

Each grade takes 24 spares and one version tie. Distances are from the
centre of the drivers of each spare's inputs and the flop, as
``eco/eco2_plan.py`` chose them and ``eco/eco2.tcl`` printed them.

==========================  ======================  =========  ======================  =========
role                        ``pnt``                 distance   ``pnt_1200``            distance
==========================  ======================  =========  ======================  =========
flag flop (SDFHx1)          ``spare_c17_sdff_0``    12.7 um    ``spare_c12_sdff_0``    2.3 um
scan delay (HB1xp67)        ``spare_c17_delay_2``   0.5 um     ``spare_c12_delay_2``   0.6 um
step tree (AND2, NOR2)      14 cells                1.2-19.3   15 cells                2.3-12.2
status read (NAND2, NOR2)   2 cells                 10.4-12.9  2 cells                 3.9-4.2
next state (OR2, AND2,      3 cells                 3.4-15.6   3 cells                 5.6-11.9
NOR2)
read data (NAND2, NOR2,     3 cells                 1.7-10.3   3 cells                 2.5-7.4
OR2)
version (TIEHIx1)           ``spare_id0_tiehi_0``   beside     ``spare_id0_tiehi_0``   beside
==========================  ======================  =========  ======================  =========

By kind, ``pnt`` takes 13 and2, 5 nor2, 2 nand2, 2 or2, 1 delay, 1 sdff and
1 tiehi, and ``pnt_1200`` 15 and2, 4 nor2, 2 nand2, 2 or2, 1 delay, 1 sdff
and 1 tiehi. The step terms of ``pnt_1200`` all exist in inverted form, so its
tree needs no NOR2 at the leaves. 1,912 spares remain on each grade, in the
level's hand-off list.

The flag joins chain 4 of both grades: in ``pnt`` between
``u_projection.start_delay[3]`` and ``[2]`` (0.5 um from the flop), in
``pnt_1200`` between ``u_sequencer.abandon_count[5]`` and ``[3]`` (0.7 um).
Its clock is ``clknet_leaf_168__06596_`` in ``pnt`` (four sinks) and
``clknet_leaf_41__06596_`` in ``pnt_1200`` (six sinks), leaves of
``gclk_blk``.

The script reports the flag's clock against the registers that it talks to,
with the late arrival of the slow corner and the early arrival of the fast
corner (skew is the flag's arrival less the other register's):

================================  =========================  =====  =====  ============================  =====  =====
register                          ``pnt``                    slow   fast   ``pnt_1200``                  slow   fast
================================  =========================  =====  =====  ============================  =====  =====
flag, insertion delay             ``spare_c17_sdff_0``       374.3  168.9  ``spare_c12_sdff_0``          353.2  155.2
response ``rsp_local_rdata[3]``                              +9.4   +4.0                                 -4.8   -10.7
chain, flop before                ``start_delay[3]``         +28.8  +8.2   ``abandon_count[5]``          -0.1   -0.1
chain, flop after                 ``start_delay[2]``         +28.4  +8.1   ``abandon_count[3]``          +4.2   +1.6
latest ``clk`` launch into D      ``slot_age[1][7]``         +5.5   +5.7   ``u_rd_ptr_sync.sync_q[6]``   +14.7  -0.8
earliest ``clk`` launch into D    the flag itself            0.0    0.0    ``core_retime_q[1]``          +19.5  +0.9
================================  =========================  =====  =====  ============================  =====  =====

All figures are in ps. On ``pnt`` the chain neighbours sit on the projection's
gated clock, whose leaf arrives 28 ps before the flag's at the slow corner;
the delay cell on the scan link covers the 8 ps at the fast corner.

The final DEFs of the levels have sha256 ec21fab93f7c4340... (``pnt_eco2``)
and 0e4ac7431be8dd2c... (``pnt_1200_eco2``). Three builds of the ECO layouts
in this session, with and without the report of the flag's clock, gave the
same files.

The picture of ``pnt_eco2`` (``doc/images/layout_eco2.png``) is drawn by the
flow's picture step from the level's final layout.

Routing
-------

The change touches 62 nets on each grade: the step terms and other signals
that gain a load, the new nets between spares, the tie nets that lose a pin,
the clock leaf, the scan link, ``rsp_local_rdata[3]``'s D and the version
tie's net. Sign-off's ``frozen`` check counts 62 nets rerouted on
``pnt`` and 62 on ``pnt_1200``: the touched nets and no other.
Detailed routing ended with 0 violations on both.

Timing
------

The script times the start layout and the changed layout with extracted
parasitics at both corners in the functional mode. Sign-off then times both
modes at both corners with 5% OCV.

==================================  =================  =================  =================  =================
figure, ps                          ``pnt`` release    ``pnt_eco2``       ``pnt_1200``       ``pnt_1200_eco2``
                                    2.0                                   release 2.0
==================================  =================  =================  =================  =================
script, setup at SS (func)          +24.1              +23.9              +15.9              +10.2
script, hold at FF (func)           +11.6              +11.6              +11.1              +11.1
sign-off, setup at SS, func         +28.9              +28.9              +22.1              +20.3
sign-off, setup at SS, shift        +111.4             +111.0             +77.5              +77.5
sign-off, hold at FF, both modes    +11.2              +11.1              +9.4               +9.1
==================================  =================  =================  =================  =================


The release figures are those of release 2.0's run (``runs/signoff_release.rst``).
On ``pnt`` the change leaves timing where it was. On ``pnt_1200`` the worst
setup path after the change is ``u_sequencer.abandon_count[9]``, whose adder
inputs now also feed the step tree: the script's figure falls from +15.9 to
+10.2 ps and sign-off's from +22.1 to +20.3 ps. The flag's own paths have
ample slack at both grades: its D has 75 ps at 909 ps before the change's
routing was final (``pnt``), and its scan input, with the delay cell, is no
longer the worst hold endpoint of either grade. No spare had to be given up
for timing, and no delay cell beyond the scan link was needed.

Sign-off
--------

``make signoff-grade ECO=eco2`` ran for each grade in one build (at 09e6a0c
for ``pnt_eco2`` and deed103 for ``pnt_1200_eco2``), with the release
layouts copied from a build that rebuilt release 2.0's final DEFs exactly:

    SIGNOFF OPEN pnt_eco2 (not signed off): 28 passed; open: mutants, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnt_1200_eco2 (not signed off): 28 passed; open: mutants, goals; not applicable: antenna, rebuilt, levels, faults

``frozen`` passed on both levels (base_layers, pins, pin_order, outline and
clock_tree unchanged, the flag flop under ``except``). Its figures are
cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 62 on both, so ``goals`` fails only ``cells_added``. The
``mutants`` group caught 23 of 30, with release 2.0's draw and survivors,
and 17 of 20 in the control draw. DRC, LVS, equivalence with the patched
synthesis and with the patched RTL, crossings, electrical and the drop
passed.

The project's checks of the levels passed: counts, scan shift through every
chain of the final netlist, four-state reset, enables and the gate schedule
over every run, the spare check and its damaged copy, the mask comparison
and its moved-cell copy, the partial-load check, SRAM power, the drop and
its goals, the hand-off read-backs (scan chains with the used flop, SDC with
its failing copies) and ``make eco-plan`` with its changed copy. ``make
power-breakdown`` failed on ``pnt_eco2`` (below). On ``pnt_1200_eco2`` it passed (3.4306 mW,
+0.0004 mW). ``make drop-goals-bad`` failed on both levels with a missing
``edge_straps.tsv``, a file of the release's layout that the ECO layout step
did not copy. The step now copies it, and the target, run again by hand on
both levels with the file in place, saw the check fail on every bad input.
The project's own equivalence of ``pnt_eco2`` was stopped in the run and
proved afterwards at 2060ca5 (see below); that of ``pnt_1200_eco2`` was
proved in the run.

What failed on the way
----------------------

* The first layout of ``pnt`` had 0.3 ps of hold at the fast corner on the
  flag's scan input, from ``u_projection.start_delay[3]``, a flop on
  another gated clock whose leaf arrives earlier than the flag's. The plan
  now puts a spare HB1xp67 on that link in both grades (11.6 ps worst hold
  after, the start layout's figure).
* The plain incremental route of ``pnt`` moved one net that the change did
  not touch, ``spare_r36_tie_1_lo``, whose M2 wire ran over the pins of two
  used spares of group r36. Sign-off counted 63 nets rerouted. The touched
  nets are now routed in a session of their own, with every other net held
  as special wiring, and the wiring is written back into the database. The
  count fell to 62.
* Sign-off's ``cells_added`` reads 1 on both levels, although the start and
  final layouts hold the same instances at the same places. The cell it
  counts is ``spare_id0_tiehi_0``, whose output had no net in release 2.0.
  A copy of the final DEF of ``pnt_eco2`` with that one pin left open gives 0.
  The row stands in ``signoff/pending`` with a ``tool:`` reason, and the mask
  comparison stands in.
* The hand-off scan check failed on the ECO levels with "spare flop
  spare_c12_sdff_0 is in a chain", since it took every spare flop as
  unused. It now takes the level's list of used spares.
* The project's own equivalence of the final netlist of ``pnt_eco2`` with the
  patched RTL ended undecided after 5,403 s ("no relation between the
  registers was found"): the check pairs registers by name, and the flag is a
  spare flop named ``spare_c17_sdff_0``. The checked copy of the netlist now
  gives the spare flop the synthesized name of ``u_sequencer.event_q``
  (``eco/eco2_registers.txt``), and the proof took about a minute.
* ``make power-breakdown`` fails on ``pnt_eco2``: idle standard-cell power is
  3.3324 mW against release 2.0's 3.3300 mW, above the bound of 0.001 mW. Of
  the 0.0024 mW, 0.0021 mW is in ``u_tx_pipe``, whose cells and routes are
  unchanged. The extraction gives its stage-1 nets more coupling from the
  change's new wires (the QN net of ``u_tx_pipe.stage1_q[125]`` goes from 21.5
  to 23.0 fF on the same route), and the flag's own cells add 0.0002 mW. The
  ratio stays 14.6% of full load. The miss stands as ``eco2-idle-power`` in
  ``signoff/pending``; no rerouting was tried.
* The first draft of the patch left ``ID[0]`` on its TIELO, and the new
  testbench failed the ID checks of four runs until the RTL was fixed.

Not run or not checked
----------------------

* ``ABANDON_COUNT`` and ``LOG_DROP_COUNT`` are not driven to saturation in
  the bench (``doc/verification.rst`` of the patched copy).
* The plan's match of nets to terms rests on simulation; the equivalence of
  each final netlist with the patched RTL proves the result.
* A whole ``make signoff`` of the four levels from a clean checkout: started
  at aafd32f and stopped after 40 minutes, when the ECO levels' recorded
  figures and pending rows were found missing. The release levels were not
  signed off again in this release; their layouts rebuild to release 2.0's
  checksums (``make release-layout``).
* No metal-only repair of the idle power rise was tried.
