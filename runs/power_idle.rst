Idle power
==========

Idle standard-cell power came out at 15.4% of full load in the first whole
sign-off (``make signoff`` at 83b1f62), against the specification's 15%.
Almost all of it is the transmit pipeline, which toggles at 50% in every
workload and has neither a reset nor a clock gate. Three attempts on a trial
flow reached 15.05% at best, and a fourth, which removes the costs at their
causes, brings idle to 14.3% in the whole sign-off of commit bc3d809.

Power is standard-cell power at TT with extracted wires, from ``make power``;
the split into groups is ``make power-groups``, which gives each instance's
power to the transmit stage that it serves (``scripts/power_groups.py``).

Causes
------

* Polarity inverters. ASAP7's scan flop has only ``QN``, so a true-polarity
  pipeline pays an inverter per bit at each stage (512 in all).
* Repeaters on the crossing. Timing-driven placement buffered the 256 nets
  between the stages with about 300 repeaters, since its wire estimate
  prices every signal wire at the platform mean of 32 ohm/um while the two
  bands are still apart, although the path has over 600 ps of slack.
* Hold cells at the ports. The ports' budgets count from the mean clock
  arrival, and the hold check takes that mean early and the register's own
  clock late. On a balanced tree each ``tx_in`` bit is then about 25 ps
  short of hold at both corners, and each ``tx_out`` bit a few picoseconds.
* The first stage's clock branch, ten to seventeen tree buffers that the
  tree builder spread over the band.
* The crossing's wire itself, about 21 fF a bit on average. No change of
  buffering removes that part.

Fourth attempt
--------------

* RTL (commit 825cf98): the second stage holds its bit inverted. The first
  stage's ``QN`` drives the crossing and the second stage's ``QN`` drives
  the port, so the two inversions cancel with no cell. ``tx_out`` still
  equals ``tx_in`` two cycles earlier, and the netlist is equivalent to the
  RTL.
* Crossing (``flow/tx_path.tcl``): the repeaters are taken out after global
  placement, the first-stage flop is sized to ``SDFHx3`` for the wire's slew,
  and the nets are held to M5 to M7 and marked ``dont_touch``.
* Clock branches (``flow/tx_clock.tcl``): each stage gets a branch of its
  own, a root buffer at a tap of the tree, a branch buffer amid the stage
  and eight leaves. The tap and sizes are chosen nearest to a lead of 35 ps
  (first stage) or a lag of 20 ps (second stage) at the slow corner, inside
  sign-off's 45 ps window for port registers, while no other register moves
  by more than 4 ps. The tree buffers that clocked only the stage are removed
  (17 and 18 in the release run).
* Reference of the port budgets (``flow/hooks/post_cts.tcl``): the flow read
  the constraints before these branches, so its port budgets counted from a
  register 13 ps off the new mean and hold repair padded every ``tx_out``
  bit. The constraints are now read after the branches.

Attempts 1 and 2 of the trial flow are carried forward where they still
help: the repeater removal and the M5 to M7 crossing. Their ``INVx4``
polarity inverter is gone with the RTL change, and their feed of the old
branch buffers from higher up is replaced by the branches of their own.

Spacing rule on the crossing
----------------------------

A non-default rule with twice the spacing on the crossing nets was judged
on two layouts of the same netlist and flow, one with the rule and one
without (both with the crossing on M5 to M7):

===================================  ===========  ===========
figure                               with rule    without
===================================  ===========  ===========
first-stage flops, idle, mW          1.281        1.313
idle, standard cells, mW             3.369        3.290
full load, standard cells, mW        23.363       23.210
global route, edges over capacity    13 (M5, M7)  0
===================================  ===========  ===========

The rule saves 0.03 mW in idle, 2% of what the first stage and its
crossing draw. It costs tracks on M5 and M7 over the buffer field, where the west-to-east
datapath rises to cross the macros, and its layout overflowed 13 global
route edges. It was not taken. Without the layer range the rule made the
crossing jog through the channel between the macro columns, and seven nets
reached a slew of up to 323 ps at the second stage, over the 250 ps limit.

Results
-------

The figures below are ``make power`` and ``make power-groups`` on the final
layout of ``make signoff`` at 83b1f62 (before) and at bc3d809 (after). Each
group holds the cells that serve only that part of the pipeline: a stage's
flops, its own clock buffers, the cells between the ``tx_in`` ports and the
first stage (port buffers and delay cells), the cells on the crossing, and
the cells between the second stage and the ``tx_out`` ports.

=====================================  =======  =======  =======  =======
group, mW                              idle     idle     full     full
                                       before   after    before   after
=====================================  =======  =======  =======  =======
first-stage flops                      0.726    1.308    0.726    1.307
first-stage clock buffers              0.130    0.169    0.130    0.169
input cells (port and delay)           0.363    0.334    0.363    0.334
crossing cells                         0.921    0        0.920    0
second-stage flops                     0.610    0.674    0.610    0.673
second-stage clock buffers             0.124    0.165    0.124    0.165
output cells (port and inverters)      0.346    0.328    0.346    0.328
transmit pipeline in all               3.220    2.977    3.219    2.976
other clock tree and gates             0.238    0.214    5.511    5.939
other flops                            0.104    0.103    6.369    6.417
other logic                            0.036    0.030    8.210    7.957
standard cells in all                  3.597    3.324    23.310   23.288
idle against full load                 15.4%    14.3%
=====================================  =======  =======  =======  =======

The crossing's wire is now driven by the first-stage flop, so its power
moved from the crossing cells into that flop's switching power. Cells on the
transmit paths fell from 1,706 to 884 (input 622 to 519, crossing 560 to 0,
output 524 to 365), of which 512 are the port buffers. The clock branches
cost 0.08 mW more than the tree's own buffers, since each root sits at its
tap and drives the wire to its stage.

The ``make power`` run of the same sign-off gives idle 3.324 mW and full
23.288 mW (14.3%), and pass 1 10.432 mW (44.8%). On a layout of commit
836e6bc the same runs gave 13.9%. This record first put the difference down
to a hold repair for the shift mode, which left 263 delay cells on
``tx_in`` against 89. The section below shows that no shift check needs
those cells.

Hold cells on the transmit ports
--------------------------------

The ``tx_in`` hold paths read the same in both modes. Each mode gives the
functional inputs a minimum input delay of zero from the same reference
register, and the first stage's ``D`` pin keeps its hold check in shift,
since the kit's scan flop does not condition it on ``SE``. On the release
layout (``make signoff`` at 7887b47, which rebuilt release 1.0), sign-off
reads the 256 ``tx_in`` ends at +25.1 ps worst, +34.9 median and +48.5 best
at FF in ``func`` and in ``shift`` alike. The flow times only the functional
constraints, with the shift constraints read for the APB chain's links, so
no shift check placed these cells.

The netlists of each stage show where they came from. After the clock tree
6 bits had a hold cell, and the port buffers were sized to delay cells. The
global-route stage then added a buffer to 229 of the bits (250 cells). Its
hold repair keeps slack in hand at ends that meet the margin, for the wires
to come. Its own estimate read ``tx_in[0]`` at +38.8 ps at the fast corner
with the new 24 ps buffer, so the bit met the 5 ps margin without it. It
padded ``tx_out`` the same way (108 bits), where sign-off reads +56 ps or
more at FF. The routed ECO, triggered
by one end elsewhere at -2 ps, added a few more with the same habit.

The fix is in the flow, with the constraints unchanged. A hook before global
routing (``flow/hooks/pre_global_route.tcl``) holds the nets of the
transmit ports (port, port buffer and first or second stage) as
``dont_touch``. The routed ECO (``flow/eco.tcl``) releases them and repairs
hold on extracted wires to 11 ps, padding only the ends under that margin.
The 11 ps keep the +10.4 ps that the release signed off with. No tester
timing is needed, since the shift constraints still give every functional
input a zero minimum input delay.

Each trial below is the flow from the same netlist, with ``make power`` and
``signoff run --only slack`` on its final layout.

=====================================  ========  =======  =======  =======  =======
figure                                 release   trial 1  trial 2  trial 3  final
=====================================  ========  =======  =======  =======  =======
hold cells on ``tx_in``                263       9        9        about    22
                                                                   300
hold cells on ``tx_out``               108       237      237      1        0
cells added by the routed ECO          309       0        1,305    525      38
idle against full load                 14.3%     14.2%    14.4%    14.0%    13.8%
worst hold at FF, ps                   +10.4     +7.3     not run  not run  +10.8
=====================================  ========  =======  =======  =======  =======

Trial 1 held only the ``tx_in`` nets, and the routed ECO did not run: the
global-route repair moved its padding to ``tx_out`` instead, and the worst
hold fell to +7.3 ps. Trial 2 added a routed repair to 10 ps with slack kept
in hand, which placed 1,305 cells. Trial 3 held both ports with the ECO as
released; its repair, at 5 ps with slack in hand, put one or two delay cells
on most ``tx_in`` bits again. The final flow is trial 3 with the repair of
trial 2 limited to the ends under its margin.

The final trial gives idle 3.212 mW and full load 23.224 mW (13.8%), pass 1
10.360 mW (44.6%), setup +22.9 ps at SS in ``func`` and +42.1 ps in
``shift``, and hold +10.8 ps at FF in both. The transmit input cells draw
0.255 mW against 0.334, and the output cells 0.288 mW against 0.328. The
whole sign-off of this flow is in ``runs/signoff_release.rst``.

What was not done
-----------------

The crossing's own wire, about 0.85 mW in every workload, stays: it is the
bus that the block carries. The delay cells that remain on part of the
``tx_in`` bits cover the first stage's smaller lead at the fast corner (10 to
18 ps against 25 to 30 at the slow one); a larger lead at the slow corner
would leave sign-off's 45 ps window for port registers.
