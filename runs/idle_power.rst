Idle power of release 2.0 against release 1.2
=============================================

Idle standard-cell power of ``pnt`` rose from 3.206 mW (14.0% of full load)
in release 1.2 to 3.330 mW (14.6%) in release 2.0. The rise is +0.124 mW, and
almost all of it is in the transmit pipeline's input cells. In the 2.0
layout every ``tx_in`` bit carries one to three hold cells between its port
buffer and its first-stage register: 388 in all, against 2 in release 1.2. The
bus toggles in every workload, so these cells draw +0.144 mW in idle and at
full load alike. The spare cells' own leakage (+0.002 mW), the clock network
(+0.005 mW in all), the rail-end straps and the gated share are not the
cause. The delay cells are there because the transmit clock step in
``flow/tx_clock.tcl`` missed its target in the spare-laden clock tree. The
first stage trails the register mean by 10 to 12 ps at the slow corner
when it should lead it by 35 ps, so hold repair padded the inputs.

Runs and figures
----------------

Every figure is standard-cell power at TT with extracted wires, from the
project's own ``make power`` and ``make power-groups`` (``flow/power.tcl``,
``flow/power_groups.tcl``). The breakdown comes from ``make power-breakdown``
(``scripts/power_breakdown.py``, added on the branch ``power-breakdown``,
commit 00d0ff3).

Release 1.2 (tag ``v1.2``, commit 815f4fa) was rebuilt in a clone with
``make eco-sources ECO=eco1``, ``make synth final FLOW_THREADS=4`` and
``make final ECO=eco1 FLOW_THREADS=4``. Then ``make power power-groups`` and
``make power power-groups ECO=eco1`` ran on that build. The base layout came
out byte-identical to release 1.1's (final DEF sha256 3703cbaabb4293f4). The
ECO level's final DEF is f5b267eaeb307eff.

Release 2.0 (commit b1f7046) is a build of ``make synth final`` at that
commit whose final DEFs carry release 2.0's checksums, copied and not rebuilt. ``make power power-groups`` then ran on
it at b1f7046.

===========================  ==================  ==================  ==================
figure                       ``pnt`` (1.1        ``pnt_eco1``        ``pnt``, 2.0
                             layout, v1.2)       (release 1.2)
===========================  ==================  ==================  ==================
full load                    22.955 mW           22.956 mW           22.851 mW
pass 1                       10.287 mW (44.8%)   10.288 mW (44.8%)   10.519 mW (46.0%)
idle                         3.206 mW (14.0%)    3.206 mW (14.0%)    3.330 mW (14.6%)
idle, four decimals          3.2059 mW           3.2063 mW           3.3300 mW
idle leakage                 0.047 mW            0.047 mW            0.036 mW
===========================  ==================  ==================  ==================

These figures equal the recorded ones. The release 1.2 README gives
3.206 mW for the level ``pnt_eco1``, from ``make power ECO=eco1`` in the
release 1.2 ``make signoff`` at 5426f8f, "within 0.001 mW of the grades of
release 1.1". ``runs/signoff_release.rst`` gives the same 3.206 mW
(13.97%) for the base ``pnt`` in section "Release 1.0.1", and release 1.1
kept that layout. Both levels round to 3.206 mW. The ECO itself adds
0.4 uW. The comparison below takes ``pnt_eco1``, which is what release 1.2
shipped. The 2.0 figures equal the README's: 22.851, 10.519 and 3.330 mW,
with 0.036 mW of leakage.

By category
-----------

``make power-breakdown BREAKDOWN_AGAINST=<1.2 build>/eco1/power/final
BREAKDOWN_AGAINST_LABEL=pnt_eco1`` on the branch (commit 00d0ff3), workload
``idle_apb``, in mW. Each category is internal plus switching power without
leakage, and leakage is a row of its own. The clock network is the
buffers, inverters and clock gates reached from ``clk`` and ``pclk``. The
registers' own clock pins count under registers. The three dynamic rows
equal OpenSTA's Clock, Sequential and Combinational groups in ``power.rpt``
less their leakage, on both levels.

===========================  ============  ============  ========
category                     1.2           2.0           change
===========================  ============  ============  ========
clock network                0.5513        0.5565        +0.0052
registers                    2.0704        2.0767        +0.0063
combinational logic          0.5376        0.6607        +0.1231
leakage                      0.0470        0.0362        -0.0108
total                        3.2063        3.3300        +0.1238
===========================  ============  ============  ========

By unit
-------

A unit is a top-level instance ``u_*`` with its named cells (its flops and
RTL cells). It also takes every clock buffer or clock gate whose sinks all
lie in it, and every other cell whose loads all lie in it, repeated until
nothing changes. That is the rule of ``scripts/power_groups.py`` for the
pass-2 parts. It takes the flow's hold, repair and port buffers and
synthesis's unnamed gates into the unit that they feed. Note that the
project's power groups themselves define no unit table. They split only
the transmit and pass-2 parts (below), so this rule extends theirs to
every top-level instance.

Cells named ``spare_*`` (1,937 spares and 206 group ties) are a unit of their
own. What serves more than one unit is the last row: the clock root and
trunk, the top-level gates ``g_*`` and shared logic. The columns of the
change are dynamic power by category and leakage.

================================  ========  ========  ========  ========  =========  ========  ========
unit                              1.2       2.0       change    clock     registers  comb.     leakage
================================  ========  ========  ========  ========  =========  ========  ========
``u_tx_pipe``                     2.8478    2.9710    +0.1232   -0.0075   +0.0073    +0.1233   +0.0000
``u_sequencer``                   0.0991    0.1154    +0.0163   +0.0204   -0.0008    -0.0003   -0.0030
``u_basis``                       0.0253    0.0226    -0.0027   -0.0018   -0.0001    -0.0000   -0.0009
``u_log``                         0.0242    0.0252    +0.0010   +0.0012   +0.0000    +0.0000   -0.0003
``u_reset_ctrl``                  0.0138    0.0215    +0.0077   +0.0078   -0.0001    -0.0000   -0.0000
``u_pass2``                       0.0132    0.0098    -0.0034   -0.0000   -0.0000    -0.0000   -0.0033
``u_apb``                         0.0114    0.0114    -0.0000   +0.0002   -0.0000    +0.0001   -0.0003
``u_buffers``                     0.0069    0.0075    +0.0005   +0.0011   -0.0000    -0.0000   -0.0005
``u_projection``                  0.0065    0.0041    -0.0024   +0.0000   -0.0000    -0.0000   -0.0024
``u_derot1``                      0.0049    0.0039    -0.0010   -0.0000   -0.0000    +0.0000   -0.0010
``u_pilot``                       0.0047    0.0036    -0.0011   +0.0000   -0.0000    -0.0000   -0.0012
``u_detector``                    0.0030    0.0023    -0.0007   +0.0000   -0.0000    -0.0000   -0.0007
``u_input``                       0.0002    0.0004    +0.0002   +0.0003   -0.0000    +0.0000   -0.0001
clock root, ``g_*``, shared       0.1451    0.1295    -0.0156   -0.0165   +0.0000    -0.0000   +0.0009
spare cells and group ties        --        0.0019    +0.0019   +0.0000   +0.0000    +0.0000   +0.0019
standard cells in all             3.2063    3.3300    +0.1238
================================  ========  ========  ========  ========  =========  ========  ========

The target also counts each unit's flop clock edges in the window, from the
activity file. They are the same in both levels for every unit: 3,627,500
in ``u_tx_pipe``, 193,800 in ``u_sequencer``, none in the datapath units,
and none on the 32 spare flops, whose clock pin is tied. The clock gates
let through exactly what they did in 1.2.

Inside the transmit pipeline, from ``make power-groups`` in idle:

==================================  ================  ================
group                               1.2               2.0
==================================  ================  ================
transmit input cells                258, 0.243 mW     644, 0.387 mW
transmit output cells               257, 0.291 mW     257, 0.271 mW
first-stage flops                   256, 1.308 mW     256, 1.301 mW
second-stage flops                  256, 0.677 mW     256, 0.691 mW
first-stage clock buffers           10, 0.171 mW      10, 0.163 mW
second-stage clock buffers          10, 0.160 mW      10, 0.160 mW
==================================  ================  ================

In 1.2 each ``tx_in`` bit has one port buffer (HB2xp67) ahead of its
register, and two bits have a hold cell. In 2.0, 126 bits have one hold
cell and 128 have two, after the port buffer. Two more bits have three
The 644 cells of the chains, port buffers counted, are 336 BUFx2, 189
HB4xp67, 61 HB2xp67, 46 HB3xp67 and 12 BUFx4. At full load the group draws
0.386 mW against 0.243 mW, the same rise as in idle.

Cause
-----

The transmit clock step (``flow/tx_clock.tcl``, in the clock tree stage)
gives each transmit stage a branch of its own. A root buffer at a tap of
the tree feeds a branch buffer and eight leaves. The first stage is to lead
the register mean by 35 ps at the slow corner, so that its ``tx_in`` hold
paths need no delay cells. The step tries each tap above the stage with
four root sizes and two branch sizes. It keeps the candidate nearest the
target whose stage stays within 38 ps of the mean and which moves no other
register by more than 4 ps.

* Release 1.2: BUFx8 root on ``clknet_3_0_0_clk`` with a BUFx24 branch,
  +0.8 ps from the target. The first stage reads -34.0 to -31.6 ps from the
  mean at SS and -20.3 to -17.5 ps at FF.
* Release 2.0: on the same tap, BUFx8, BUFx6f and BUFx12f roots would have
  landed 28, 21 and 15 ps from the target. They move other registers by
  4.3, 5.9 and 11.3 ps, over the 4 ps bound. The next tap up,
  ``clknet_2_0_0_clk``, overshoots to -46 ps, outside the 38 ps bound. The
  step kept the weakest root, BUFx4 on ``clknet_3_0_0_clk``, 46.8 ps from
  the target. The first stage reads +9.9 to +12.1 ps at SS and -7.3 to
  -4.8 ps at FF, so it trails the mean where it should lead it. The clock tree
  stage's hold repair (5 ps margin) then put the 388 cells on ``tx_in``.
  ``FLW-0751`` and ``FLW-0752`` stop the step only when no candidate is
  within the limit, so this miss passed silently.

Two scratch builds of b1f7046 from the same synthesized netlist show that the
spares cause the miss and that the step can be mended:

* Trial 1: the same flow without ``flow/spares.tcl``. The rail-end straps
  stay in. The step again picks BUFx8 on ``clknet_3_0_0_clk``: -37.2 to
  -34.8 ps at SS, with no hold cell on ``tx_in``. Idle is 3.159 mW (14.2% of
  22.200 mW).
* Trial 2: spares kept, and the step's candidates widened to roots BUFx2,
  BUFx3, BUFx4, BUFx6f, BUFx8 and BUFx12f and branches BUFx6f, BUFx8,
  BUFx12f and BUFx24. It picks BUFx4 on ``clknet_2_0_0_clk`` with a BUFx6f
  branch: -36.3 to -34.2 ps at SS and -29.1 to -26.7 ps at FF, with no hold
  cell on ``tx_in``. Idle is 3.202 mW (14.1% of 22.757 mW). Against 2.0,
  ``u_tx_pipe`` falls by 0.126 mW, and the spares and every other unit stay
  within 0.001 mW. The flow's own report gives worst setup +14.7 ps at SS (a
  ``u_derot1`` path; 2.0 gives +24.1 ps) and hold +10.4 ps at FF (a
  ``tx_in`` end). Sign-off was not run on either trial.

``pnt_1200`` reached its target in release 2.0 (first stage -31.5 to
-29.7 ps against a 32 ps lead), and its idle power fell from 3.568 to
3.430 mW.

The rest of the change is small and goes both ways:

* The spares leak 0.0019 mW. Leakage as a whole fell by 0.011 mW, since the
  2.0 repair left 19,064 LVT cells outside the spares, against 23,984 in
  1.2.
* The clock network as a whole rose by only 0.005 mW. ``u_sequencer``'s
  clock leaves rose by 0.020 mW, and that rise stays in trial 1, so it
  follows the new placement, not the spares. ``u_reset_ctrl``'s rose by
  0.008 mW, 0.006 mW of which goes away without spares. The root and
  shared tree fell by 0.017 mW.
* The rail-end straps add no cell, and trial 1 keeps them at 3.159 mW.

What a respin would do
----------------------

An ECO can't remove the delay cells, since the levels freeze the base
layers and every cell of the start layout. Release 2.x stays at 14.6%,
0.4 points from the limit. The next respin of the base layers would:

* widen the transmit step's cell choice as in trial 2, with sign-off's
  setup and hold checked on the result;
* make the step fail when the stage it builds lands more than about 10 ps
  from its target, as it now fails only outside the limit. A miss like this
  one would then stop the build instead of costing 388 delay cells;
* read the transmit input cells (``make power-groups``, 256 with none of
  them ``hold*``) as a check of the layout.

The ECO levels of release 2.x can run ``make power-breakdown ECO=<name>``.
It compares the level with its grade's base layout (``build/power/final``,
whose instance report it builds if missing), writes
``breakdown.txt`` beside the level's report, and fails when idle power rises by more than
``BREAKDOWN_MAX_RISE_MW`` (0.001 mW). The ECO of release 1.2 added
0.0004 mW to its base. As a check of the check,
``BREAKDOWN_MAX_RISE_MW=0.001`` with 2.0 against 1.2 fails, as it should::

    power breakdown: FAIL idle_apb of pnt at 3.3300 mW, +0.1238 mW against pnt_eco1 (at most +0.0010)

``make power-breakdown-bad`` makes four damaged
copies of the level's idle report and needs the breakdown to fail on each.
On 2.0 at 00d0ff3 it gave::

    power breakdown: FAIL, no instance report build/power/breakdown_bad/missing/idle_apb/instances.rpt
    power breakdown: FAIL, 2000 instances of the netlist have no row in the report, e.g. PHY_EDGE_ROW_517_2_Left_2022
    power breakdown: FAIL, build/power/breakdown_bad/garbled/idle_apb/instances.rpt: line 20 does not parse: '5.915207e-x06 1.072181e-05 4.092725e-10 1.663742e-05 tx_clock1_leaf_4'
    power breakdown: FAIL, the cells add up to 1.7234 mW internal, the report gives 1.6702 mW
    power-breakdown-bad: the breakdown failed on each damaged copy, as it must
