Spare cells and version ties in the respin
==========================================

Release 2.0 respins the base layers of both grades with a set of spare cells,
so that the next functional change can be made in metal alone, and with the
version field of ``ID`` taken from tie cells that such a change can rewire.
The plan is in ``doc/floorplan.rst`` (section "Spare cells"), and its review
in ``doc/design_review.rst`` (SR1 to SR8).

First build
-----------

The set as first planned (RVT gates, one buffer a group, control groups in
9 um tiles of 40 or more control cells) built and placed on ``pnt`` at commit
5bc8f1d with scratch changes, but the clock tree step stopped in the
transmit stages' branch::

    transmit clock: second stage, tap clknet_4_0_0_clk, root BUFx4_ASAP7_75t_R, branch BUFx12f_ASAP7_75t_R, -64.7 ps from the target, others moved 2.8 ps
    [ERROR FLW-0751] transmit clock: no tap of the tree keeps the second stage inside the limit

The tree builder had made the ``clk`` tree two levels deeper than without
spares (path depth 10 to 12 against 8 to 10, latency 389 to 409 ps against
324 to 355 ps), so every tap above the second stage arrived too early for the
stage to trail the register mean by 20 ps. Three scratch builds from the same
netlist with the set of the review (LVT gates, delay cells, control groups by
register) all passed the step, with depths of 8 to 11:

======================================  ============  ==============  ==========
build                                   path depth    latency, ps     step
======================================  ============  ==============  ==========
no spares                               8 to 10       324 to 355      pass
first set                               10 to 12      389 to 409      FLW-0751
set of the review                       9 to 11       353 to 377      pass
set of the review, no flop or gate      8 to 10       359 to 379      pass
set of the review, spares not fixed     9 to 11       374 to 393      pass
======================================  ============  ==============  ==========

The depth follows where the fixed spares leave room for the tree's buffers
rather than any one kind of spare, and the transmit branch can only reach a
target within the taps above its stage. That margin was not widened: the
step stops with FLW-0751 rather than build a branch outside the limit, so a
future build that lands there fails loudly. Both grades of the release pass
the step.

The first control rule also missed the counters of the change of release
1.2 (SR2). Control groups now follow the 1,683 control registers, and every
one has a group within 10 um on both grades.

Set as built
------------

``make spares-check`` at commit 1233a1c and later, on both grades (the same
counts at every stage from global placement to the final netlist):

=======  ======  ======  ======  =====  =====  =====  ======  ======  =====
and2     ao22    aoi21   buf     delay  icg    inv    nand2   nor2    oai21
=======  ======  ======  ======  =====  =====  =====  ======  ======  =====
167      103     103     135     167    32     238    135     135     103
=======  ======  ======  ======  =====  =====  =====  ======  ======  =====

with 270 ``or2``, 32 ``sdff``, 103 ``xor2``, 107 ``tiehi`` and 107 ``tielo``:
1,937 spares, 206 group ties and the four version ties. By region (bands
from north to south, each west and east of the core's middle): north 494 and
162, upper middle 585 and 120, lower middle 216 and 90, south 135 and 135.
The west half holds most of them, as the APB side, the log, the sequencer
and the clock root's enable registers lie there.

``make spares-check-bad`` removes ``spare_r00_nand2_0`` and opens input A of
``spare_r00_nor2_0`` in a copy of the final layout::

    spare check: spare_r00_nand2_0 (NAND2x1_ASAP7_75t_L) is missing
    spare check: spare_r00_nor2_0/A is not tied (net None)
    spares-check-bad: the damaged copy failed on both faults, as it must

Counts on the final netlists (``make counts``):

=============================  ==================  ==================
figure                         ``pnt``             ``pnt_1200``
=============================  ==================  ==================
placed instances, with spares  49,521              52,045
placed instances, without      47,378              49,902
gated flops, spares counted    90.16%              90.16%
gated flops, without spares    90.62%              90.62%
SLVT share                     0.0%                0.3%
standard-cell area             6,968.7 um2         7,180.7 um2
=============================  ==================  ==================

The 32 spare flops take the gated share to within 0.2 points of the
specification's 90%. A later change that adds flops outside a clock gate
has that little room.

Coverage of the change of release 1.2, from ``scripts/spare_coverage.py`` with
the change's cells at their release 1.2 places on ``pnt``::

    spare coverage: 129 cells added, 152 two-input parts, 1937 spares
    spare coverage: logic, 117 parts: 51 within 10 um, 87 within 20 um, 116 within 30 um, median 11.0 um, largest 30.3 um, 0 without a spare
    spare coverage: hold and repair buffers, 35 parts: 19 within 10 um, 35 within 20 um, 35 within 30 um, median 7.6 um, largest 18.1 um, 0 without a spare

Other checks that the spares touched
------------------------------------

* The floorplan check and the hand-off scan check counted the spare flops as
  unstitched; both now skip ``spare_*`` and report them (``8 scan chains,
  ... 6136 flops ..., 32 spare flops outside``).
* The gate-only mutant check could not elaborate the RTL without models of
  the version tie cells, and its bad tables then failed for that reason
  alone. Both are mended, and a missing netlist now fails the bad tables.
* The hand-off SDC read-back of ``pnt_1200`` found the APB port slacks
  3.14 ps apart at SS, over its 3 ps tolerance: the register nearest the
  ``pclk`` mean at both corners now lies that far from the one nearest at SS
  alone. The tolerance was 5 ps; it is now derived from the layout
  (``runs/handoff_sdc.rst``, section "Release 2.0").
* Equivalence of the placed netlist with the RTL passed with the spares in
  (``make equivalence-placed``: 4,264 cells of the netlist dropped as
  unobservable, the spares among them).
* A trial ``signoff run signoff/pnt.toml`` on the layout of commit 46bf30c
  passed every group but ``record``, whose cell area and excepted endpoints
  moved with the spares and the clear logic, and ``mutants``, which stays
  open as before. The figures were recorded afterwards.

Not run
-------

* A timing dry run of the change of release 1.2 on spares alone (SR1).
* A change that uses a spare flop, with its clock pin moved to the tree and
  the flop stitched into a chain.
