Whole sign-off of the closure
=============================

``make signoff`` was run from a clean checkout of commit bc3d809, with the
sign-off command recording its figures in ``runs/signoff.csv``. The RTL is
that of the freeze with two changes (the inverted second transmit stage and
the sequencer's wait for a pilot angle), and the layout carries the closure
work of ``runs/port_buffers.rst``, ``runs/power_idle.rst`` and
``runs/scan_hold.rst``. The whole target took 35 minutes: synthesis and the
layout about 10, the sign-off command 21, and the project's own checks, power
and drop the rest.

Sign-off
--------

::

    PASS  placement    4 of 4      PASS  parasitics   3 of 3
    PASS  size         2 of 2      PASS  electrical  19 of 19
    PASS  structure    6 of 6      PASS  slack       42 of 42
    PASS  design      14 of 14     PASS  corners     11 of 11
    PASS  grid         7 of 7      PASS  lvs          7 of 7
    PASS  bench       16 of 16     PASS  routing      6 of 6
    PASS  coverage     3 of 3      PASS  rtl          7 of 7
    PASS  macros      11 of 11     PASS  power        4 of 4
    PASS  crossings    6 of 6      PASS  gatesim     24 of 24
    PASS  equiv        6 of 6      PASS  drc          3 of 3
    PASS  lock         2 of 2      PASS  exceptions   3 of 3
    PASS  clocks      16 of 16     PASS  constrained 19 of 19
    PASS  sdc         21 of 21     PASS  ir           2 of 2
    PASS  goals        4 of 4
    OPEN  mutants      1 of 2
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN pnt (not signed off): 27 passed; open: mutants

=========================  ============  ============
figure                     83b1f62       bc3d809
=========================  ============  ============
setup, func, SS            +19.4 ps      +22.8 ps
hold, func, FF             +7.8 ps       +10.4 ps
setup, shift, SS           +19.4 ps      +43.5 ps
hold, shift, FF            +7.8 ps       +10.4 ps
clock skew                 27.9 ps       45.8 ps
port-register skew         15.8 ps       29.0 ps
clock latency, SS          333 ps        354 ps
placed cells               51,070        48,116
utilization                56.1%         55.2%
synthesized cells          41,040        39,480
power (workload, TT)       69.4 mW       69.4 mW
static drop                1.92%         1.36%
excepted endpoints         880           1,082
=========================  ============  ============

The clock skew and port-register skew grew because the transmit stages are
clocked off the mean on purpose (the first stage leads by up to 29 ps and the
second trails by about 20 ps); both stay inside sign-off's limits. The
``mutants`` group stays open in ``signoff/pending`` (``runs/mutants.rst``);
every other group passes.

Project checks
--------------

======================================  ======================================
check                                   result
======================================  ======================================
counts on the synthesized netlist       pass: 90.63% gated, SLVT 0%
counts on the final netlist             pass: 90.63% gated, SLVT 0%
scan shift on the placed layout         pass: 8 chains, every bit in order
scan shift on the final layout          pass: 8 chains, every bit in order
four-state reset                        pass: 48,605 output checks
memory enables and gate schedule        pass: 12 of 12 runs
power ratios                            pass: pass 1 44.8%, idle 14.3%
static drop, 1.0 x full load            pass: VDD 1.38%, VSS 1.48%
static drop, 1.25 x full load           pass: VDD 1.72%, VSS 1.85%
hand-off views                          fail, see below
======================================  ======================================

The hand-off target of that run stopped at its scan-chain trace, which refused chain 1
because some of its cells sit behind a pair of clock inverters and the trace
compared inversion counts rather than their parity. Commit f26fd9b
mends the trace; ``make handoff`` on the same layout then passed every
read-back. The ``make signoff`` target failed on that run for the hand-off
alone.

Release run
-----------

``make signoff`` was run once more from a clean checkout of the release
commit f1a24d3 (tag ``v1.0``), which differs from bc3d809 in the hand-off's
chain trace and in documents. It took 34.7 minutes and passed as a target.
The layout and every figure came out the same: the sign-off command again
gave ``SIGNOFF OPEN pnt (not signed off): 27 passed; open: mutants`` with
setup +22.8 ps and hold +10.4 ps, 48,116 placed cells and 69.4 mW, and
left ``runs/signoff.csv`` unchanged. The ``mutants`` group caught 22 of 30.
The project checks gave the table above, and the hand-off passed all seven
read-backs (the models within 1.74 ps of the block at SS and 0.64 ps at FF)::

    handoff gds: PASS, pnt.gds
    scan check: PASS, 6137 cells in 8 chains match the netlist
    handoff model: PASS, pnt.lef and pnt_slow.lib
    handoff block: PASS, slow
    handoff model: PASS, pnt.lef and pnt_fast.lib
    handoff block: PASS, fast
    port compare: PASS, 2 corners written to pnt_model_check.txt



Release 1.0.1
-------------

``make signoff`` was run from a clean checkout of commit 04cecb9, which holds
the three changes since release 1.0: the pass-2 RTL change
(``runs/power_partial.rst``), the flow that keeps the transmit ports' nets
from the global-route repair (``runs/power_idle.rst``, section "Hold cells on
the transmit ports"), and the hand-off SDC views written in the static timer
and read back (``runs/handoff_sdc.rst``). The target passed in 24.3 minutes,
with the sign-off command at::

    PASS  lock         3 of 3      PASS  parasitics   3 of 3
    PASS  placement    4 of 4      PASS  electrical  19 of 19
    PASS  size         2 of 2      PASS  slack       42 of 42
    PASS  structure    6 of 6      PASS  corners     11 of 11
    PASS  grid         7 of 7      PASS  lvs          7 of 7
    PASS  design      14 of 14     PASS  routing      6 of 6
    PASS  bench       16 of 16     PASS  rtl          7 of 7
    PASS  crossings    6 of 6      PASS  power        4 of 4
    PASS  coverage     3 of 3      PASS  drc          3 of 3
    PASS  macros      11 of 11     PASS  constrained 19 of 19
    PASS  equiv        6 of 6      PASS  clocks      16 of 16
    PASS  ir           2 of 2      PASS  exceptions   3 of 3
    PASS  goals        4 of 4      PASS  sdc         21 of 21
    PASS  record      24 of 24     PASS  gatesim     24 of 24
    OPEN  mutants      1 of 2
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN pnt (not signed off): 28 passed; open: mutants

The ``mutants`` group gave every mutant of the whole draw the same verdict
as the tries of ``runs/mutants.rst``. The ``record`` check found every main
figure within its bound of ``runs/signoff.csv``, so the file was not
recorded again.

=========================  ============  ============
figure                     1.0           1.0.1
=========================  ============  ============
setup, func, SS            +22.8 ps      +23.2 ps
hold, func and shift, FF   +10.4 ps      +10.6 ps
setup, shift, SS           +43.5 ps      +49.9 ps
clock skew                 45.8 ps       58.4 ps
port-register skew         29.0 ps       34.7 ps
clock latency, SS          354 ps        326 ps
placed cells               48,116        47,230
utilization                55.2%         55.0%
synthesized cells          39,480        39,137
power (workload, TT)       69.4 mW       69.1 mW
static drop (sign-off)     1.36%         1.51%
=========================  ============  ============

======================================  ======================================
check                                   result
======================================  ======================================
counts on both netlists                 pass: 90.62% gated, SLVT 0%
scan shift, placed and final layouts    pass: 8 chains, every bit in order
four-state reset                        pass: 48,605 output checks
memory enables and gate schedule        pass: 12 of 12 runs
power ratios                            pass: pass 1 44.8%, idle 14.0%
static drop, 1.0 x full load            pass: VDD 1.77%, VSS 1.84%
static drop, 1.25 x full load           pass: VDD 2.21%, VSS 2.30%
hand-off read-backs                     pass: GDS, scan, two models, two
                                        blocks, ports and four SDC views
======================================  ======================================

Standard-cell power is 22.955 mW at full load, 10.287 mW in pass 1 and
3.206 mW in idle (13.97%). The transmit ports keep 2 hold cells on
``tx_in`` and none on ``tx_out``, against 263 and 108 in release 1.0.

The static drop at 1.25 times full load rose from 1.72% and 1.85% to 2.21%
and 2.30%, although the power fell. The average drop is unchanged (3.1 mV
on VDD). The worst point moved from (41.5, 135.8) um to a clock leaf buffer
at (22.0, 123.4) um, on the short rows between the clock root's fence and
the buffer macros, where the rebuilt clock tree now places leaf buffers.
The cause was not studied further, and the figure stays within the
specification's 3%.

Release 3.0
-----------

First run
~~~~~~~~~

``make signoff`` on a clean checkout of commit 33f7b9c built both respun
grades and ran the whole sign-off and the project's checks in 51 minutes
(439 minutes of processor time), and exited with status 2. The sign-off
command gave **SIGNOFF OPEN pnt** and **SIGNOFF OPEN pnt_1200**, each with 28
groups passed, ``mutants`` open (23 of 30) and ``record`` passed against the
figures recorded at 33f7b9c. Every project check passed on both grades but one:
``make drop-goals`` on ``pnt``::

    drop goals: FAIL VDD drops 13.19 mV (1.88%) at 1.25 times full load, goal 1.80%
    point: clkbuf_leaf_1__06597_ (BUFx24_ASAP7_75t_R) at (47.250, 146.070) um, drop 13.19 mV
    segment: 22 pins draw 201.0 uA; the rail alone gives 5.50 mV from the feeds to the point

All eleven feeds that ``flow/macro_clocks.tcl`` adds to clock the SRAMs early
had taken the two leaf nets of the block clock as their taps, and each feed
stood at its tap's buffer: eleven buffers of up to ``BUFx24`` and both leaf
buffers within 2.5 um, on three rail spans. The grid there was at its usual
level (7.9 mV at the nearer feed); the span added 5.3 mV. The rail ends, the
other cause of earlier peaks, passed (1.84 um at most). The feed step now
stands each feed 2, 4, 6 ... rows off its tap's buffer, alternately north and
south, so that no two feeds share a rail (043d95c). On the rebuilt layouts
``make ir`` gave 1.30% (VDD) and 1.61% (VSS) on ``pnt`` and 1.34% and 1.80% on
``pnt_1200``, and ``signoff run --only slack,electrical,clocks`` passed on both.

Release run
~~~~~~~~~~~

``make signoff`` on a clean checkout of commit 043d95c built both grades
from synthesis to GDS, ran the whole sign-off of each and the project's own
checks, and exited with status 0 after 57 minutes (464 minutes of processor
time, with a run of continuous integration beside it for its last 20). The
project's own equivalence of each final netlist with the RTL ran beside the
rest and was proved on both. The ``record`` group compared the figures with
those recorded at 33f7b9c on the layouts before the feed change, and all 24
of each grade lay within its 2%. ::

    SIGNOFF OPEN pnt (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnt_1200 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    abstracts: PASS, the abstracts of 2 levels equal release 1.2's (sha256 5df9a03c944f6bed66142569441100248e3227cf1072c9f9e20de757201ed7e0)

Both grades passed lock, placement, size, structure, grid, design,
crossings, equiv, electrical, parasitics, slack, corners, macros, lvs,
coverage, routing, bench (16 of 16, twelve runs and no extra bench), drc,
gatesim, power, exceptions, constrained, clocks, sdc, ir, rtl, goals and
record. ``mutants`` stays open at 23 of 30, with the draw and survivors of
release 2.0.

=====================================  ==================  ==================
figure                                 ``pnt``             ``pnt_1200``
=====================================  ==================  ==================
setup, func at SS / shift at SS        +22.8 / +51.7 ps    +20.5 / +106.4 ps
hold at FF                             +9.2 ps             +10.5 ps
sign-off drop at full load             1.21%               1.32%
drop at 1.25 x full load (make ir)     1.30% / 1.61%       1.34% / 1.80%
largest rail-end overhang              1.84 um             1.84 um
standard-cell power full / pass1 /     22.915 / 10.356 /   25.937 / 11.345 /
idle (TT)                              3.165 mW            3.501 mW
pass-1 / idle ratio                    45.2% / 13.8%       43.7% / 13.5%
placed instances (with spares)         49,927              52,194
gated flops (spares counted)           90.19%              90.14%
SLVT                                   0.0%                0.3%
own equivalence of the final netlist   equivalent          equivalent
enables and gate schedule, bad copy    12 of 12 runs,      12 of 12 runs,
                                       copy fails          copy fails
scan shift, placed and final           pass                pass
spare check, five stages, bad copy     pass                pass
drop goals and their bad inputs        pass                pass
hand-off read-backs                    pass                pass
final DEF checksum (release-layout)    def7b86a...         1d3a3262...
=====================================  ==================  ==================

Against release 2.0 (``v2.0``), setup fell by 6.1 ps on ``pnt`` and 1.6 ps
on ``pnt_1200``, hold moved by -2.0 and +1.1 ps, idle power moved from
3.330 to 3.165 mW on ``pnt`` and from 3.430 to 3.501 mW on ``pnt_1200``, and
the drop at
1.25 times full load moved from 1.26/1.62% to 1.30/1.61% and from 1.35/1.76%
to 1.34/1.80%. The worst drop points at 1.25 times full load are SRAM supply
pins on ``pnt``'s VSS and both rails of ``pnt_1200``, whose current is the
estimate, and the ``OR2x2`` ``_70105_`` at (46.71, 145.53) um on ``pnt``'s
VDD, where the clock feeds stood before.

Release 2.0
-----------

``make signoff`` on a clean checkout of commit 046ee16 built both respun
grades from synthesis to GDS, ran the whole sign-off of each and the
project's own checks, and exited with status 0 after 35 minutes (307 minutes
of processor time). The project's own equivalence of each final netlist with
the RTL ran beside the rest and was proved in about eight minutes on both.
The layouts are those of the trial run from which ``runs/signoff.csv`` was
recorded at 9a33387, and every recorded figure matched. ::

    SIGNOFF OPEN pnt (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pnt_1200 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    abstracts: PASS, the abstracts of 2 levels equal release 1.2's (sha256 5df9a03c944f6bed66142569441100248e3227cf1072c9f9e20de757201ed7e0)

Both grades passed lock, placement, size, structure, grid, design,
crossings, equiv, electrical, parasitics, slack, corners, macros, lvs,
coverage, routing, bench (16 of 16, the run of the clear included), drc,
gatesim, power, exceptions, constrained, clocks, sdc, ir, rtl, goals and
record. ``mutants`` stays open at 23 of 30, with the same survivors as
before.

=====================================  ==================  ==================
figure                                 ``pnt``             ``pnt_1200``
=====================================  ==================  ==================
setup, func at SS / shift at SS        +28.9 / +111.4 ps   +22.1 / +77.5 ps
hold at FF                             +11.2 ps            +9.4 ps
sign-off drop at full load             1.18%               1.32%
drop at 1.25 x full load (make ir)     1.26% / 1.62%       1.35% / 1.76%
largest rail-end overhang              1.84 um             1.84 um
standard-cell power full / pass1 /     22.851 / 10.519 /   25.469 / 11.076 /
idle (TT)                              3.330 mW            3.430 mW
pass-1 / idle ratio                    46.0% / 14.6%       43.5% / 13.5%
placed instances (with spares)         49,521              52,045
gated flops (spares counted)           90.16%              90.16%
SLVT                                   0.0%                0.3%
own equivalence of the final netlist   EQUIVALENT          EQUIVALENT
enables and gate schedule              13 of 13 runs       13 of 13 runs
scan shift, placed and final           pass                pass
spare check, five stages, bad copy     pass                pass
drop goals and their bad inputs        pass                pass
hand-off read-backs                    pass                pass
=====================================  ==================  ==================

The worst point of each rail at 1.25 times full load, from ``make
drop-goals`` in the same run::

    pnt       VDD  clkbuf_leaf_0__06602_ (BUFx12f_ASAP7_75t_R) at (91.638, 151.470) um, drop 8.85 mV, between stacks 3.67 and 1.73 um away
    pnt       VSS  u_basis.u_basis_p2_1.u_ram (fakeram_256x64) at (105.580, 21.888) um, drop 11.34 mV
    pnt_1200  VDD  u_basis.u_basis_proj1.u_ram (fakeram_256x64) at (105.580, 165.072) um, drop 9.48 mV
    pnt_1200  VSS  u_basis.u_basis_p2_1.u_ram (fakeram_256x64) at (105.580, 21.888) um, drop 12.29 mV

No rail end now peaks: three of the four worst points are SRAM supply pins,
whose current is the estimate, and the fourth is a leaf clock buffer in the
middle of a fed span.

Against release 1.2 (README of a943b11), setup rose by 5.7 ps on ``pnt`` and
2.7 ps on ``pnt_1200``, hold moved by +0.6 and -1.1 ps, and the drop at
1.25 times full load fell from 2.21/2.30% and 1.70/1.96%. Idle power of
``pnt`` rose from 3.206 to 3.330 mW and that of ``pnt_1200`` fell from 3.568
to 3.430 mW. The idle ratio of ``pnt`` is 0.4 points from its limit. The
rise was not broken down by cell group.

Drop figures from one computation (after the release)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review of release 2.0 found (finding 4) that the hand-off power table of
``pnt_1200`` gave VSS at 1.25 times full load as 1.75%, while ``make
drop-goals`` and the README gave 1.76% (12.29 mV). ``make ir`` gave 1.75% as
well, so the row above, which names ``make ir``, held the figure of ``make
drop-goals``. All read the same map, ``voltage_VSS_x1.25.csv`` of the
full-load run, whose worst pin (``u_basis.u_basis_p2_1.u_ram``) stands at
0.012285 V: 12.285 mV, exactly 1.755% of 0.70 V. ``flow/ir.tcl`` logs that
share to three places, 1.755; ``make ir`` and ``make handoff-figures`` read the
logged text and rounded it again, and 1.755 as a binary float lies just below
the half, so both gave 1.75%. ``make drop-goals`` divided the map's value
itself, a hair above the half, and gave 1.76%. It was rounding twice, not a
different map or divisor. Two more figures were ties: idle VDD of
``pnt_1200`` (4.685 mV, logged as 4.68) and the share of budget of VSS at
full load and at 1.25 times (58.5%, shown as 58%).

Since commit 100ceb8 ``ir_point.rail_drop`` takes a rail's worst pin and its
drop in the map's own decimal digits, with the exact share of the supply, and
``ir_point.drop_text`` rounds each once, halves up. ``make ir``, ``make
drop-goals``, ``make ir-point`` and ``make handoff-figures`` all take it. The
logs still give the power, and a log whose drop differs from its map's by
more than its rounding is refused. At commit 227b28a, on the release 2.0
layouts (``make ir drop-goals drop-goals-bad handoff-figures`` for each grade,
after ``make power``), the three agree::

    pnt_1200 make ir            ir check: PASS VSS drops 1.76% (12.29 mV) at 1.25 times full-load power, the specification's limit is 3.00%
    pnt_1200 make drop-goals    drop goals: PASS VSS drops 12.29 mV (1.76%) at 1.25 times full load, goal 2.00% (...)
    pnt_1200 pnt_power.txt      full        1.25  VSS     95.01    12.29    1.76        59%
    pnt_1200 make ir            ir check: PASS VDD drops 1.35% (9.48 mV) at 1.25 times full-load power, ...
    pnt_1200 make drop-goals    drop goals: PASS VDD drops 9.48 mV (1.35%) at 1.25 times full load, ...
    pnt_1200 pnt_power.txt      full        1.25  VDD     95.01     9.48    1.35        45%
    pnt      make ir            ir check: PASS VSS drops 1.62% (11.34 mV) at 1.25 times full-load power, ...
    pnt      make drop-goals    drop goals: PASS VSS drops 11.34 mV (1.62%) at 1.25 times full load, ...
    pnt      pnt_power.txt      full        1.25  VSS     86.57    11.34    1.62        54%
    pnt      make ir            ir check: PASS VDD drops 1.26% (8.85 mV) at 1.25 times full-load power, ...
    pnt      make drop-goals    drop goals: PASS VDD drops 8.85 mV (1.26%) at 1.25 times full load, ...
    pnt      pnt_power.txt      full        1.25  VDD     86.57     8.85    1.26        42%

The hand-off table of ``pnt_1200`` now ends "the block takes 1.76% of the
specification's 3.00% per rail, leaving 1.24%" (it said 1.75% and 1.25%), and
its idle VDD row reads 4.69 mV. The table of ``pnt`` is unchanged. The README's
figures (1.26% / 1.62% and 1.35% / 1.76%) stand. ``make drop-goals-bad``
passed on both grades.

Release 1.2
-----------

``make signoff`` was run from a clean checkout of commit 5426f8f. It built
``pnt`` and ``pnt_1200`` side by side, each followed by its change ``eco1``
(``runs/eco1.rst``), with the sign-off command one level at a time, and ran
for 121 minutes. The grades' final DEFs came out byte-identical to those of
release 1.1 (sha256 3703cbaabb4293f4 and c5ab1a4acc658a07), with the same
figures. The verdicts::

    SIGNOFF OPEN pnt (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN pnt_eco1 (not signed off): 29 passed; open: mutants
    SIGNOFF OPEN pnt_1200 (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN pnt_1200_eco1 (not signed off): 29 passed; open: mutants
    abstracts: PASS, the abstracts and pins of 4 levels are the same

The ECO levels pass ``frozen`` (0 changes to placement, pins, pin order,
outline and clock tree), ``goals`` (129 and 111 cells added, 0 removed, 243
and 221 nets rerouted), ``equiv``, ``rtl``, ``drc`` and ``lvs``.

The target exited with an error. In both ECO levels ``make enables`` failed
on every run, because the simulator took the released testbench parts from
the working folder in place of the patched copy's, and ``make ir`` stopped
with no bump sources in the level's layout folder, so ``make
handoff-figures`` failed too and ``make power-partial-check`` did not run.
Commit fdfdbb3 fixed both make faults, and ``make enables
power-partial-check ir handoff-figures ECO=eco1`` then passed on the same
build for both grades: 13 of 13 runs without a violation, the partial loads
against the model, drop 2.21/2.30% (``pnt_eco1``) and 1.70/1.96%
(``pnt_1200_eco1``) at 1.25 times full load. The whole target was not run
again at fdfdbb3. The project's own equivalence of the two ECO netlists
with the patched RTL ended undecided within 7200 s and stands in
``signoff/pending``. Continuous integration passed at 5426f8f in 10 minutes.

Release 1.1
-----------

``make signoff`` was run from a clean checkout of commit afddc35, which holds
both speed grades (``runs/grade_1200.rst``). It built and signed off ``pnt``
and then ``pnt_1200``, each with its hand-off views, counts, checks, power
and drop, and compared their abstracts. The target passed in 50.6 minutes.

The layout of ``pnt`` came out the same as in the release 1.0.1 run (final
DEF sha256 3703cbaabb4293f4), with the same sign-off verdict and figures:
``SIGNOFF OPEN pnt (not signed off): 28 passed; open: mutants``. The grade
came out the same as in its first run at commit 7b6735c (final DEF
c5ab1a4acc658a07), whose figures ``runs/signoff.csv`` records::

    PASS  lock         3 of 3      PASS  parasitics   3 of 3
    PASS  placement    4 of 4      PASS  electrical  19 of 19
    PASS  size         2 of 2      PASS  slack       42 of 42
    PASS  structure    6 of 6      PASS  corners     11 of 11
    PASS  grid         7 of 7      PASS  lvs          7 of 7
    PASS  design      14 of 14     PASS  routing      6 of 6
    PASS  bench       16 of 16     PASS  rtl          7 of 7
    PASS  macros      11 of 11     PASS  gatesim     24 of 24
    PASS  crossings    6 of 6      PASS  drc          3 of 3
    PASS  coverage     3 of 3      PASS  exceptions   3 of 3
    PASS  equiv        6 of 6      PASS  clocks      16 of 16
    PASS  power        4 of 4      PASS  constrained 19 of 19
    PASS  ir           2 of 2      PASS  sdc         21 of 21
    PASS  goals        4 of 4      PASS  record      24 of 24
    OPEN  mutants      1 of 2
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN pnt_1200 (not signed off): 28 passed; open: mutants

======================================  ==================  ==================
check                                   ``pnt``             ``pnt_1200``
======================================  ==================  ==================
counts on both netlists                 90.62% gated,       90.62% gated,
                                        SLVT 0%             SLVT 0.3%
scan shift, placed and final layouts    8 chains in order   8 chains in order
four-state reset                        48,605 checks       48,605 checks
memory enables and gate schedule        12 of 12 runs       12 of 12 runs
power ratios                            pass 1 44.8%,       pass 1 44.1%,
                                        idle 14.0%          idle 13.9%
static drop, 1.25 x full load           2.21%, 2.30%        1.70%, 1.96%
hand-off read-backs                     11 of 11            11 of 11
largest SDC read-back difference        1.79 ps             2.00 ps
abstracts the same                      pass                pass
======================================  ==================  ==================

``make abstracts-equal-bad`` saw the abstract comparison fail on a copy with
one pin moved by 1 nm. Continuous integration passed on the same commit in
9.1 minutes.
