Rail-end feeds in the power grid
================================

The grid step now feeds every rail end that the core grid leaves more than
2 um past its last via stack. ``flow/edge_straps.tcl``, which
``runs/drop_clock_leaf.rst`` tried on a copy of the final layout, runs in
``flow/hooks/post_pdn.tcl`` right after the grid and before the bump sources
are written, and it is one of the floorplan stage's inputs. On the function
version 2 sources the static drop at 1.25 times full-load power falls from
1.72% and 1.78% to 1.29% and 1.61% on ``pnt``, and from 2.03% and 2.85% to
1.37% and 1.80% on ``pnt_1200``. The router and the timing stay clean.

Cause
-----

Besides the macro-facing rail ends of the earlier record, two kinds of rail
end had no feed.

At the core's east edge between the basis pairs (y 86.9 to 143.1 um, 208
rows), the core is 20.9 M5 pitches wide. The last M5 pair stands at x 109.380
(VSS) and 109.572 um (VDD), so the rails run 4.56 and 4.37 um past it to the
core's edge at 113.940 um. The M6 straps do not reach that edge, because the
grid trims each strap at its last via. There, the last via is on the last M7
strap of the net, so VDD's M6 straps end at 111.440 um and VSS's at
110.352 um. Over the basis pairs the macro grid's M5 straps keep the M6
straps out to 113.472 um, which explains why the edge was open only between
the pairs. An M5 strap at the rail ends therefore crossed no M6 strap of its
net, and the trial script left those ends out::

    edge straps: VDD east end at 113.940 um, rails from y 87.210 to 142.830 um cross no M6 strap of VDD, left out

The second case is the VSS rail at y 200.340 um under the log's halo. The
core grid's M5 straps stop at the halo (y 199.823 um), and the log's own
straps start above it, so the rail's first stack from the core's west edge is
at x 12.180 um. That is 11.10 um of rail with no feed.

Fix
---

Where an M6 strap of the net stops short of the new M5 strap by less than one
M5 pitch (5.4 um), ``flow/edge_straps.tcl`` carries it on along its own track,
at its own width, to the strap, and puts the grid's own M5 to M6 via at the
crossing. The piece overlaps the trimmed strap by one strap width, so the two
merge into one rectangle. The strap finds the M6 straps by query, so no
coordinate is typed in. The grid step writes the new metal to
``build/flow/edge_straps.tsv`` (net, layer, box).

=========================================  ======  ======  ==========  =========
rail ends fed                              straps  stacks  vias to M6  M6 pieces
=========================================  ======  ======  ==========  =========
west edge of the buffer field (22.572 um)  2       478     50          0
west end of the channel (41.472 um)        2       478     50          0
beside the basis column (96.120 um)        4       636     68          0
core's east edge between the basis pairs   2       209     22          22
log's bottom rail at the west edge         1       1       1           1
total                                      11      1,802   191         23
=========================================  ======  ======  ==========  =========

A stack runs from M2 to M5. The script was first run by
``flow/ir_edge_trial.tcl`` on the floorplan DEF of 1ab5ae4, with
``EDGE_DRC_DIR`` set. The router's checker found no violation in the straps'
areas, nor over the east edge (x 108 to 115 um, y 84 to 146 um) and around
the log's strap. The M5 and M9 straps that carry the bumps are unchanged, so the
bump sources are identical to ``signoff/pnt_bumps.toml`` on both grades
(``make check-bumps`` compares them).

Runs
----

Both grades were rebuilt in one clone. The "before" column is the flow at
1ab5ae4 (``make synth final``, ``make power ir drop-goals``, each with
``GRADE=pnt_1200`` for the second grade). The "after" column is the flow at
cdf9234 (``make final``, ``make power ir``), with ``make drop-goals`` at
4fbca1f, and ``signoff run signoff/NAME.toml --only grid,routing,slack,ir``.
Final DEF sha256 prefixes: ``pnt`` 89dcac21b90dccce before and
b68309b1a917731e after, ``pnt_1200`` 8f371825bbca852a before and
b9a470cc27ccd2ee after. Drops are at TT with the bump sources and the SRAM
estimates, so a drop at an SRAM pin is an estimate.

=======================================  ===============  ===============  ===============  ===============
at 1.25 x full load                      ``pnt`` before   ``pnt`` after    1200 before      1200 after
=======================================  ===============  ===============  ===============  ===============
VDD drop                                 12.03 mV, 1.72%  9.04 mV, 1.29%   14.24 mV, 2.03%  9.58 mV, 1.37%
VSS drop                                 12.46 mV, 1.78%  11.28 mV, 1.61%  19.97 mV, 2.85%  12.60 mV, 1.80%
goal per rail                            1.8%             1.8%             2.0%             2.0%
largest overhang beside a macro          11.10 um         1.84 um          11.10 um         1.84 um
largest overhang at the core's edge      4.56 um          0.49 um          4.56 um          0.49 um
rail ends over 2 um                      1,802            0                1,802            0
east edge, worst VDD and VSS pin         not kept         4.82, 6.24 mV    not kept         5.17, 7.25 mV
router violations (detailed route)       0                0                0                0
flow setup, hold                         +16.2, +11.1 ps  +14.3, +11.0 ps  +11.6, +11.1 ps  +15.2, +11.1 ps
sign-off routing violations              not run          0                not run          0
sign-off setup (func, SS), hold (FF)     not run          +21.5, +9.7 ps   not run          +22.3, +10.3 ps
sign-off drop at full load               not run          1.21%            not run          1.30%
=======================================  ===============  ===============  ===============  ===============

Sign-off's groups passed on both layouts after the fix (``pnt_1200``)::

    PASS  grid         7 of 7 items passed, 71 s
    PASS  slack        42 of 42 items passed, 162 s
    PASS  routing      6 of 6 items passed, 233 s
    PASS  ir           2 of 2 items passed, 443 s
    figures: wire_length_um=3.6904e+05 period_ns=0.833 setup_slack_ns=0.022295 hold_slack_ns=0.010257

At 1ab5ae4 the ``pnt`` figures before the fix lie below release 1.1's 2.21%
and 2.30%, because the tree built on the version 2 netlist put smaller cells
on the buffer field's rail ends. The goals come from this release. ``pnt`` keeps the 1.8% that the trial
respin had met with room (1.43% and 1.66%), and ``pnt_1200`` draws 9% more
power and gets 2.0%. The specification's limit of 3% at 1.25 times full load
holds throughout.

Worst points
------------

============  ====  ===================================  ===================================
grade         rail  before                               after
============  ====  ===================================  ===================================
``pnt``       VDD   tap at (41.526, 147.690) um beside   ``clkbuf_leaf_0__06602_`` (BUFx12f,
                    ``macro_clock_3`` (BUFx2, 21.2 uA),  30.8 uA) at (90.774, 164.430) um,
                    channel's west end, 3.30 um          2.6 um from a stack
                    overhang
``pnt``       VSS   tap at (22.518, 120.420) um beside   SRAM supply pin of ``u_basis_p2_1``
                    ``clkbuf_leaf_0__06596_`` (BUFx12,   at (105.580, 21.888) um
                    14.7 uA), buffer field's west edge,
                    4.99 um overhang
``pnt_1200``  VDD   ``macro_clock_3`` (BUFx24, 45.5 uA)  ``clkbuf_leaf_6__06601_`` (BUFx24,
                    at (21.654, 127.170) um, 4.80 um     54.6 uA) at (84.726, 190.890) um,
                    overhang                             2.2 um from a stack
``pnt_1200``  VSS   ``clkbuf_leaf_0__06596_`` and        SRAM supply pin of ``u_basis_p2_1``
                    ``macro_clock_3`` (two BUFx24,       at (105.580, 21.888) um
                    92.5 uA) at (21.654, 127.440) um,
                    4.99 um overhang
============  ====  ===================================  ===================================

Before the fix, ``pnt_1200`` had the earlier record's case in a sharper
form. Its tree put two BUFx24 on the VSS rail end at the buffer field's west
edge, and the rail alone gave 10.6 of the 19.97 mV::

    segment: 4.99 um from the feed at 17.580 um to the rail end, fed from one side, rail 27.9 ohm/um (M1 and M2 in parallel)
    segment: map 9.37 mV at the nearer feed (17.874 um), 19.97 mV at the point, 10.60 mV along the rail

After it, no worst point is on a rail end. VDD peaks at large leaf buffers
between two stacks, with 1.8 to 2.8 mV along the rail, and VSS at an SRAM
pin of the southeast basis pair, whose drop rests on the macro estimates.

Checks
------

``make drop-goals`` reads the drop maps that ``make ir`` writes
(``voltage_VDD_x1.25.csv`` and ``voltage_VSS_x1.25.csv``) and the final DEF,
and names the source of each goal in its output. ``make drop-goals-bad``
runs it on six bad inputs, and it failed on each, as it must (``pnt``)::

    drop goals bad: 7433 items of 34 recorded straps removed in build/power/final/drop_goals_bad/no_edge_straps.def
      drop goals: FAIL, 1802 rail ends run more than 2 um past their last via stack, the largest 11.10 um (...)
      drop goals: FAIL VDD drops 18.08 mV (2.58%) at 1.25 times full load, goal 1.80% (...)
      drop goals: FAIL VSS drops 22.56 mV (3.22%) at 1.25 times full load, goal 1.80% (...)
      drop goals: FAIL, [Errno 2] No such file or directory: 'build/power/final/drop_goals_bad/missing/voltage_VSS_x1.25.csv'
      drop goals: FAIL, build/power/final/drop_goals_bad/cut/voltage_VSS_x1.25.csv line 101 is not understood: FILLER_100_1326,VSS,M1,73.2780
      drop goals: FAIL, build/power/final/drop_goals_bad/garbled.def line 127142 of SPECIALNETS is not understood: NEW M2 18 + SHAPE FOLLOW (...)
      drop goals: FAIL, no SPECIALNETS section
    drop goals bad: PASS, the check failed on every bad input

The layout without the straps gives back exactly the 1,802 rail ends and the
11.10 um of the layout built without them.

Times on this machine, four threads a run: ``make final`` 164 s (``pnt``)
and 174 s (``pnt_1200``) from the synthesized netlist, ``make power`` about 190 s,
``make ir`` about 20 s, ``make drop-goals`` 10 s and ``make drop-goals-bad``
13 s.

Not checked
-----------

* DRC, LVS, antennas, electrical limits, clocks and the other sign-off groups
  on either layout. The sign-off groups grid, routing, slack and ir were not
  run on the layouts before the fix.
* The spare cells and version tie cells, which are not in these layouts.
* Current density in the new stacks and M6 pieces. The kit has no limits for
  it.
* The SRAM pins' drop, which rests on the macro estimates.
