Speed grade pnt_1200
====================

``pnt_1200`` is the 1.2 GHz speed grade of the block. It has the released
RTL, testbench, macros, outline, pins and floorplan, with the core clock at
833 ps in place of 909 ps. Both grades are built by one set of scripts. Every
figure that differs between them is a row of the grade table in
``constraints/pnt_grades.tcl``, which both mode constraints, the synthesis
script, the transmit clock step, the placement hook and the make files read.

========================================  ===========  ============
figure in the grade table                 ``pnt``      ``pnt_1200``
========================================  ===========  ============
core period (``clk``)                     909 ps       833 ps
input budget of ``rx_*``                  360 ps       330 ps
output budget of ``eq*``                  410 ps       376 ps
input budget of ``dec_*``                 455 ps       417 ps
budget of ``tx_in*`` and ``tx_out*``      455 ps       417 ps
budget of the ``clk`` scan ports          455 ps       417 ps
lead of the first transmit stage          35 ps        32 ps
lag of the second transmit stage          20 ps        18 ps
limit on both transmit stage offsets      42 ps        38 ps
SLVT margin after detailed placement      0 (none)     10 ps
========================================  ===========  ============

The core budgets keep their share of the period, as the specification's
limits for the grade state, and the scan ports take half of the period as
before. The APB budgets, the uncertainties and the shift mode's clocks are
the same in both grades. The bounds on the resets and the clock domain
crossings follow the core period. The transmit stage offsets must stay inside
sign-off's window for port registers, 5% of the period, which is 41.65 ps at
833 ps.

Building the grade
------------------

You build the grade with any make target and ``GRADE=pnt_1200``. It then
builds in ``build/pnt_1200/`` and leaves the 1.1 GHz block in ``build/``.
The targets below are shorthands for it:

================================  ============================================
command                           result
================================  ============================================
``make synth-1200``               ``build/pnt_1200/synth/pnt.v``
``make place-1200``               floorplan to detailed placement
``make final-1200``               the whole flow to ``pnt_final.def`` and GDS
``make placed-timing-1200``       setup by unit and the slack histogram on the
                                  placed design (ideal clocks)
``make final-timing-1200``        the same on the final design (flow's
                                  extraction, built tree)
``make vt-trial-1200``            SLVT on the placed paths under a margin, with
                                  the leakage that it adds
``make signoff-early-1200``       flow to global placement, floorplan check
                                  and the early sign-off
``make equivalence-placed-1200``  placed netlist against the RTL
================================  ============================================

The sign-off configuration is ``signoff/pnt_1200.toml``. It includes the
specification's limits for the grade and gives ``clk`` 0.833 ns in its
design description, so the testbench runs with ``+period_ns=0.833``. Its two
modes pass ``PNT_GRADE = "pnt_1200"`` to the constraints. Note that the
grade's design description and sign-off configuration repeat the RTL file
list, the macros, the crossings and the scan entries of the 1.1 GHz block's,
so a change to one of these must be made in both. Continuous
integration runs the grade's synthesis, its flow to global placement with the
floorplan check and the early sign-off, and the equivalence of its placed
netlist.

The 1.1 GHz block is unchanged
------------------------------

The grade table was brought in at commit a52a762 (scripts) and dbbb84a
(synthesis). With ``GRADE`` unset, every result below was compared with the
copy of the released build and found the same byte for byte:

=========================================  ================================
result                                     compared
=========================================  ================================
synthesized netlist, 39,491 instances      ``cmp`` with the released one
functional and shift constraints as read   ``write_sdc`` from the released
                                           and the new SDC on the same
                                           netlist (``scripts/write_grade_sdc.tcl``)
floorplan and globally placed DEF          ``cmp`` with the released ones
floorplan constraints of the flow          ``cmp``
final DEF, final and tree constraints      ``cmp`` (flows of commits 2bddd41,
                                           de77313 and 2371f4b)
=========================================  ================================

The same comparison with ``PNT_GRADE=pnt_1200`` changes only the clock
period, the 747 maximum delays of the core and scan ports and the three
bounds. An unknown grade stops the constraints with ``speed grade pnt_12 is
not in constraints/pnt_grades.tcl``, and make stops before it starts.

Placed timing at 833 ps
-----------------------

The grade's netlist (40,820 cells, 6,145 flops) was placed with the flow of
commit f80e894, before any means was applied, and read with ``make
placed-timing-1200`` at commit 2bddd41. Setup is at the slow corner with
ideal clocks and the placement's wire estimate::

    timing by unit: worst slack -94.5 ps, TNS -5109.9 ps, 170 of 14307 timed endpoints failing

==============  ==========
slack, ps       endpoints
==============  ==========
-100 to -80     3
-80 to -60      18
-60 to -40      29
-40 to -20      50
-20 to 0        70
0 to 20         179
20 to 40        256
40 to 60        279
60 to 80        270
80 to 100       231
100 to 120      169
120 and above   12,753
==============  ==========

Every failing path lies inside the datapath, and no port path fails:

==============================  =========  =========  ========
start and end unit              endpoints  TNS, ps    worst, ps
==============================  =========  =========  ========
detector to projection          61         -2,867.5   -94.5
pass 2 inside                   104        -2,230.4   -67.4
pilot inside (CORDIC)           2          -9.0       -6.5
projection inside (accumulate)  2          -2.9       -2.7
pass 1 inside (derotator)       1          -0.2       -0.2
==============================  =========  =========  ========

The same flow and script on the 1.1 GHz block give -22.0 ps and TNS
-159.0 ps over 13 endpoints at placement, in the same two classes (detector
to projection -22.0 ps, pass 2 -19.7 ps). The release closed those in the
repair after the clock tree and signed off at +22.8 ps.

Detector to projection
    The worst path starts at ``u_detector.u_odd.error[10]``, an ``SDFHx1``
    whose output takes 112 ps. The error bit feeds all six basis products,
    and two broadcast buffers with fanouts of 22 and 28 take another 120 ps
    before the first partial-product gate. The partial products and the
    carry-save reduction then take the rest of the stage.

Pass 2
    The worst path starts at ``u_pass2.input_basis_odd[30]``, an RVT
    ``SDFHx1`` whose output takes 155 ps into 12 fF. The product's partial
    products, four full-adder levels and the final adder of the phase
    rebuild follow in one stage.

Pilot, projection and pass 1
    A few picoseconds each, on single paths.

Transmit crossing
    The worst crossing bit takes 196.9 ps from the first stage's clock pin
    to the second stage's data pin, against 833 ps less the 27 ps
    uncertainty and the setup time, so the crossing has 557 ps of slack with
    no repeaters.

Pass-1 chain from the tail pilot
    The estimate's angle reaches the derotator through the sequencer's
    slot registers. Pilot to sequencer has +79.9 ps and sequencer to pass 1
    +24.6 ps. The latency of the chain is counted in cycles (305 of the
    specification's 320 in the release), so the grade changes only its
    stages' slack, and the CORDIC stage's -6.5 ps is listed above.

Means by class
--------------

================================  ==============================================
class                             means, in order
================================  ==============================================
detector to projection            SLVT on the cells of the failing paths, then
                                  sizing of the error flops and of the
                                  broadcast buffers, in the repair after the
                                  tree. The detector and the projection are
                                  already placed together west of the
                                  projection basis pair.
pass 2                            SLVT on the cells of the failing paths, then
                                  sizing of the basis input flops. A further
                                  pipeline stage, which pass 2 could take since
                                  it has no latency bound, would change the RTL
                                  and is not part of this grade.
pilot, projection, pass 1         SLVT or sizing on single paths. No stage is
                                  added to the pass-1 chain, since its cycle
                                  count is fixed.
port paths                        useful skew at the port registers inside
                                  sign-off's window, as in the 1.1 GHz block.
                                  The transmit stages' own clock branches lead
                                  and trail the mean by the grade table's
                                  offsets, and the other port registers stay at
                                  the tree's balance.
transmit crossing                 none. The crossing keeps M5 to M7 and no
                                  repeaters, as before.
================================  ==============================================

SLVT is given by instance, to the combinational cells of the paths that need
it, and never to whole units. ``make vt-trial-1200`` at commit 2bddd41, on
the same placement, swapped the cells of every path under 10 ps of slack,
round by round:

=====  ==============  ===============  =================  ============
round  paths swapped   cells, in all    worst slack, ps    TNS, ps
=====  ==============  ===============  =================  ============
1      239             1,314            -19.9              -95.3
2      21              1,382            +1.5               0
3      2               1,396            +6.6               0
4      2               1,406            +10.5              0
=====  ==============  ===============  =================  ============

The 1,406 cells are 3.2% of the 43,944 placed standard cells, against the
specification's 35%. Their leakage, summed from the kit's Liberty by
``scripts/vt_leakage.py``, rises by 0.017 mW at TT (0.0016 to 0.0188 mW) and
by 0.099 mW at SS.

SLVT leakage adds to every workload alike. The release drew 3.324 mW in idle
against 23.288 mW at full load (14.3%). Scaled to 1.2 GHz, with only the
switching and internal power growing with the clock, that is 3.626 against
25.405 mW, and the 0.017 mW of the trial raises the share from 14.27% to
14.33%. The share would reach the specification's 15% only with about
0.22 mW of added leakage at TT, about 13 times the trial. These figures are
estimates from the release, and the grade's own power run below replaces
them.

Final layout and sign-off
-------------------------

The grade went through the whole flow twice. The first run (flow of commit
2bddd41) had no SLVT margin, so the repair after the clock tree closed the
datapath alone, by sizing, buffering and swaps between LVT and RVT. The
second (commit de77313) sets the grade's SLVT margin to 10 ps: the grade
reads the SLVT views from the floorplan on, and the combinational cells of
every placed path under 10 ps go to SLVT after detailed placement::

    slvt: before, worst slack -104.3 ps, TNS -3686.1 ps
    slvt: round 1, 94 paths under 10 ps, 311 cells swapped, 311 in all (0.71% of 43682 cells), worst slack -37.9 ps, TNS -176.6 ps
    slvt: round 2, 16 paths under 10 ps, 55 cells swapped, 366 in all (0.84% of 43682 cells), worst slack 11.5 ps, TNS 0.0 ps

Note that the placement before the swap is not the one of the plan. Once the
SLVT views are read, timing-driven global placement swaps thresholds of cells
on its own failing paths, flops among them, although the views are barred
from new cells: its netlist already holds 1,205 SLVT cells. The repair after
the tree does the same, and takes some back. The count that matters is the
final netlist's.

Both layouts were judged with ``signoff run signoff/pnt_1200.toml --only
slack,electrical,clocks``, each into a folder of its own:

==================================  ================  ================
figure                              no SLVT margin    SLVT margin 10 ps
                                    (2bddd41)         (de77313)
==================================  ================  ================
three sign-off groups               pass              pass
setup, worst of all modes (SS)      +17.2 ps          +20.3 ps
hold, worst of all modes (FF)       +8.3 ps           +7.8 ps
setup in shift mode (SS)            +48.0 ps          +86.2 ps
port skew                           26.8 ps           28.2 ps
clock skew                          54.3 ps           45.4 ps
clock latency (SS)                  327.7 ps          333.5 ps
clock pin slew (TT)                 27.1 ps           25.8 ps
flow's own final setup and hold     +13.4 / +8.6 ps   +16.2 / +7.9 ps
instances of the final netlist      49,159            49,291
standard-cell area                  6,902.5 um2       6,914.5 um2
buffers inserted for setup          1,643             551
hold buffers                        2,213             2,571
SLVT share of instances             0%                2.1% (1,050)
cell leakage at TT, whole netlist   not counted       0.0506 mW
==================================  ================  ================

The 1.1 GHz release has 48,116 instances, 6,805 um2 and 0.0414 mW of cell
leakage at TT by the same count. The grade is taken with the 10 ps margin:
it gains 3 ps of setup for 2.1% SLVT, far under the specification's 35%,
and the repair after the tree inserts a third of the setup buffers. Its
leakage rises by 0.009 mW at TT over the release, which moves the estimated
idle share by less than 0.05 points.

On the final layout with the margin (``make final-timing-1200``) no
endpoint fails at the flow's extraction, and the slack histogram starts at
13 endpoints between 0 and 20 ps. The transmit crossing takes 214.7 ps from
the first stage's clock pin to the second stage's data pin (563.8 ps of
slack), and its slowest edge reaches that pin at 229.8 ps against the
constraints' 250 ps limit on transitions. The pass-1 chain has +17.9 ps in
the CORDIC, +75.0 ps to the sequencer, +25.0 ps to pass 1 and +24.4 ps in
pass 1. The transmit stages sit 23.8 to 29.4 ps ahead of the register mean
(first) and 14.0 to 16.9 ps behind it (second) at the slow corner, inside
the 41.65 ps window.

Early sign-off, testbench and equivalence
-----------------------------------------

At commit 189b81f, ``make signoff-early-1200`` rebuilt the grade's flow to
global placement, passed the floorplan check and ran the early sign-off in
2.3 minutes: lock, placement (taps), exceptions, constrained and sdc pass,
with ``max_delays_ns=0.833``. ``make equivalence-placed-1200`` proved the
placed netlist equal to the RTL in 29 s. Its first run failed, as it
should, because the placed netlist holds SLVT cells whose views the check
had not been given::

    Verdict: REJECTED (exit 3): candidate-undefined-module in/net.v:52049: instance _44504_ (AND2x2_ASAP7_75t_SL) in module pnt: AND2x2_ASAP7_75t_SL is defined nowhere

``signoff run signoff/pnt_1200.toml --only design,bench`` passed every
testbench run at ``+period_ns=0.833``, with 256 cycles a block and a
pass-1 latency of 305 cycles, as at 1.1 GHz. Together these add about
3.5 minutes to continuous integration (synthesis 12 s, early sign-off with
its flow 2.3 minutes, equivalence 29 s). The whole of ``make ci`` was not
timed with them.

Power of the grade
------------------

``make power GRADE=pnt_1200`` on the final layout with the 10 ps margin ran
the three workloads at ``+period_ns=0.833`` on the netlist and took their
standard-cell power at TT with the flow's extraction (flow of commit
de77313, power scripts of commit d666006)::

    power ratio: PASS pass1 at 43.8% of full load, the specification's limit is 60%
    power ratio: PASS idle at 14.5% of full load, the specification's limit is 15%

===========  =========  ==========  =========  ==========  =========
workload     internal   switching   leakage    total, mW   of full
===========  =========  ==========  =========  ==========  =========
full         14.046     11.300      0.040      25.386      100.0%
pass 1       5.888      5.182       0.051      11.121      43.8%
idle         1.854      1.763       0.056      3.674       14.5%
===========  =========  ==========  =========  ==========  =========

Against the release (idle 3.324 mW, 14.3%) idle rose by 0.350 mW and full
load by 2.098 mW, close to the 9% that the clock alone gives. Idle keeps
0.134 mW below its 15%. SLVT leakage is not what limits it, since all of
the block's leakage in idle is 0.056 mW, but any later change that adds
switching to the transmit pipeline or the ungated trunk eats that margin
first. SRAM power is not in these figures, and the SRAM views have typical
timing only, so the macro figures are estimates.

Static drop of the grade
------------------------

``make ir GRADE=pnt_1200`` fed the same power grid at the same bump
footprints with the three workloads' power and the grade's macro estimates
from its limits (2.73 mW a buffer or basis macro, 1.64 mW for the log), on
the same layout with the scripts of commit 2371f4b::

    ir check: PASS VDD drops 1.19% at 1.00 times full-load power, the specification's limit is 2.40%
    ir check: PASS VSS drops 2.07% at 1.00 times full-load power, the specification's limit is 2.40%
    ir check: PASS VDD drops 1.49% at 1.25 times full-load power, the specification's limit is 3.00%
    ir check: PASS VSS drops 2.59% at 1.25 times full-load power, the specification's limit is 3.00%

The same runs on the 1.1 GHz block, at commit 2371f4b, repeat the
release's figures (idle 14.3%, pass 1 44.8%, drop 1.72% VDD and 1.85% VSS at
1.25 times full load):

=======================  ==========  ==========  ==========  ==========
drop at full load        VDD, 1.0    VSS, 1.0    VDD, 1.25   VSS, 1.25
=======================  ==========  ==========  ==========  ==========
``pnt`` (69.72 mW)       1.38%       1.48%       1.72%       1.85%
``pnt_1200`` (75.96 mW)  1.19%       2.07%       1.49%       2.59%
=======================  ==========  ==========  ==========  ==========

The grade draws 9% more, yet its worst VSS drop grows by 40% while VDD
falls. The worst VSS point is the root buffer of the second transmit stage's
clock branch (``tx_clock2_root`` at 22.1, 120.4 um, 14.5 mV at full load).
At 833 ps the transmit clock step chose a ``BUFx8`` on a higher tap of the
tree for it, where the 1.1 GHz block has a ``BUFx4``, and that buffer drives
the branch wire down to the south band every cycle in every workload. VSS
keeps 0.33 points at full load, the smallest margin of the grade. If it
shrinks, bound the root's size or its distance from a VSS bump in the
transmit clock step before touching the grid.

On release 1.0.1
----------------

The runs above were made on the flow and RTL of release 1.0. The grade was
then built again from release 1.0.1, whose pass-2 RTL change and transmit
port flow it shares, with the scripts of commit 7b6735c: ``make synth counts
handoff GRADE=pnt_1200``, ``signoff run signoff/pnt_1200.toml --record``,
and the counts, checks, power and drop of the grade. The SLVT swap after
detailed placement took four rounds::

    slvt: before, worst slack -83.6 ps, TNS -2234.3 ps
    slvt: round 3, 5 paths under 10 ps, 22 cells swapped, 610 in all (1.39% of 43944 cells), worst slack 10.8 ps, TNS 0.0 ps

The repair after the tree took most of them back, and the final netlist
holds 140 SLVT cells (0.3%). The sign-off command passed every group but
``mutants``, which gave every mutant of the whole draw the same verdict as
``pnt`` (23 of 30) and had no pending row in that run; the row is in
``signoff/pending`` since commit afddc35.

======================================  ================  ================
figure                                  ``pnt`` 1.0.1     ``pnt_1200``
======================================  ================  ================
setup, func, SS                         +23.2 ps          +19.4 ps
setup, shift, SS                        +49.9 ps          +31.0 ps
hold, func and shift, FF                +10.6 ps          +10.5 ps
SLVT share, final netlist               0%                0.3% (140)
synthesized cells                       39,137            41,032
placed cells                            47,230            49,547
utilization, final                      55.0%             55.6%
clock latency, SS                       326 ps            340 ps
clock skew                              58.4 ps           52.8 ps
mean clock arrival, clk, SS and FF      312.1, 171.7 ps   325.7, 176.8 ps
standard cells, full load (TT)          22.955 mW         25.687 mW
pass 1 against full load                44.8%             44.1%
idle against full load                  14.0%             13.9%
static drop at 1.25 x full load         2.21%, 2.30%      1.70%, 1.96%
static drop (sign-off)                  1.51%             1.33%
first pass-1 symbol, cycles             305               305
cycles per block                        256               256
======================================  ================  ================

Every project check passed on the grade: the counts on both netlists,
scan shift of the placed and final layouts, the four-state reset, the
memory enables in 12 of 12 runs, the power ratios and the drop. The
hand-off views passed all eleven read-backs, the largest SDC difference
being 2.00 ps in ``func`` at SS, and the grade's abstract ``pnt.lef`` is
the same file as that of ``pnt``. The static drop, which had put the second
transmit stage's clock root at the top on release 1.0, now peaks at
1.96% on VSS.

The final layout of the grade, now that of the release 2.0 run at commit
046ee16 with its spare cells marked in white (``flow/picture.tcl`` and
``scripts/spare_picture.py``; release 1.1's picture came from commit
afddc35):

.. image:: ../doc/images/layout_1200.png
   :width: 160px

What was not run
----------------

* The whole sign-off of release 1.1 is in ``runs/signoff_release.rst``.
  Before it, the grade's mutant group failed for want of a pending row,
  which is now listed.
* The SDC read-back's damaged copies (``make handoff-damaged``) and the
  partial-load power were run on ``pnt`` only.
