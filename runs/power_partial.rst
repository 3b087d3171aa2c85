Pass-2 power at partial load
============================

In ``full`` mode the pass-2 datapath is stopped between blocks by its unit
gates ``g_rd2`` and ``g_pass2``, and the shared read mux of the buffers is
isolated by a select held at zero. This record measures what still switches
in that datapath while no block is in pass 2, at 0, 25, 50 and 100% load, and
the change that stopped it.

Runs
----

``make power-partial`` drives the routed netlist from the stimulus
``tests/power/pnt_partial_tb.sv``. It uses the testbench's block tracking,
output checks and APB tasks unchanged, and checks every ``eq1`` and ``eq2``
pair of every block against the model's vectors of the 64-QAM set. Each
block is a burst of its own with the next block's UW as postamble, so its
expected outputs are those of the sustained run.

===========  ============================================  ===============
load         run                                           window
===========  ============================================  ===============
idle         ``idle_apb`` of the testbench                 6,440 ns
0%           ``full_empty``: ``full`` in force, no block   6,433 ns
25%          ``partial_25``: a block every 1,024 cycles    3,072 cycles
50%          ``partial_50``: a block every 512 cycles      3,072 cycles
100%         ``workload`` of the testbench                 7,017 cycles
pass1        ``pass1_qam16`` of the testbench              1,612 ns
===========  ============================================  ===============

The 0% load is ``full`` mode with no block, since that is the floor of the
load curve. The existing idle run is listed beside it. The partial windows
are whole periods in steady state. Each has a gap window of its own, from 4
cycles after the last ``eq2`` pair of one block to 16 cycles before the
next ``eq2_sob`` (749 cycles at 25%, 237 at 50%). The workload's ramp
window covers its first 847 cycles, before its first pass-2 read at cycle
864. ``make power-partial-check`` runs the three new loads on the RTL, and
``make power-partial-bad`` flips one bit of pair 100 of block 5 in a copy of
the expected ``eq2`` file and sees the check fail::

    BENCH FAIL: cycle 49048: eq2 pair 100 of qam64 block 5 (sent in cycle 48075): fb227d38908c, expected fb227d38908d
    power-partial-bad: the check failed on the flipped bit, as it must

Parts
-----

``make power-groups`` and ``make power-partial`` split the pass-2 datapath
into the parts below (``scripts/power_groups.py``). A part holds the flops
named in the second column, every leaf clock gate and clock buffer whose
sinks are all its flops, and every cell whose loads all lie in the part,
which takes in the port buffers of ``eq2_*``. Cells on scan paths stay
outside.

=====================================  ==============================================
part                                   flops
=====================================  ==============================================
read mux and output register           ``u_buffers.rd2_*``
basis read registers                   ``u_basis.p2_even``, ``p2_odd``, ``pass2_d1``
input registers and ramp               ``u_pass2.input_*``, ``product_*``,
                                       ``phase_*``, ``u_ramp.*``
phase rebuild                          ``u_pass2.u_rebuild_*``
sine and cosine                        ``u_pass2.u_derotator.g_symbol*.u_sincos.*``
derotator                              ``u_pass2.u_derotator`` table and product
eq2 output registers                   ``u_pass2.u_derotator.out_*``
clock branch                           ``g_rd2``, ``g_pass2`` and the buffers and
                                       leaf gates behind them
=====================================  ==============================================

Toggles are counted on the pins of each part's cells in the activity of a
window, in five kinds: cell outputs, flop clock pins, other inputs, scan
inputs, and the clock pins of clock gates. Apart from leakage and the clock
gates' own clock pins, anything that switches while no block is in pass 2 is
activity leaking into the datapath. A bit that is high when an activity file
opens counts one toggle too many, which the counts take out for bits that
never change.

Before
------

An RTL toggle study came first: the activity harness built on the RTL of
7887b47 with the same stimulus, over the 25% and 50% gaps and the 0%
window. No signal of the pass-2 datapath switched there apart from the
clock inputs of ``g_rd2`` and ``g_pass2``. The RTL has no leaf gates or
clock buffers, so what follows shows only at gate level.

The figures below are ``make power-partial`` at commit f0df303 on the layout
and activity of ``make signoff`` at commit 7887b47. No cell output of the
datapath switches in the gaps of the partial loads, so nothing leaks through
the read mux, whose select stays zero. What switches is clock:

* The 120 pass-2 basis read registers sit on the block clock ``gclk_blk``
  behind 18 leaf gates that synthesis made from their enable. The gates stop
  the flops, but the 17 clock buffers in front of them and the gates' clock
  pins switch at every block-clock edge. ``gclk_blk`` runs in every empty
  pass-2 slot of ``full`` and through all of ``pass1``.
* The port-2 select ``rd2_select_q``, ``rd2_valid`` and the read delay
  ``pass2_d1`` load at every block-clock edge, with a value that stays zero.

Toggles in the 25% gap (749 cycles), by part::

    part                                      outputs flop clk   inputs  scan in gate clk
    pass-2 read mux and output register             0    10493     6114        5        0
    pass-2 basis read registers                 25483     1499    25483      119    26982
    pass-2 input registers and ramp                 0        0        6     1039        0
    pass-2 phase rebuild                            0        0        0      118        0
    pass-2 sine and cosine                          0        0        0        0        0
    pass-2 derotator                                0        0        0      128        0
    pass-2 eq2 output registers                     0        0        0        0        0
    pass-2 clock branch (g_rd2, g_pass2)            0        0        0        0     2998

In ``full`` with no block these cost 0.072 mW (basis read registers) and
0.010 mW (select flops) of the datapath's 0.094 mW, and the same 0.082 mW in
``pass1``, where the specification wants the pass-2 logic fed no toggles.

Change
------

Commit bbb21f1 changes the RTL after the freeze:

* ``pnt_basis``: ``p2_even`` and ``p2_odd`` take the ``g_rd2`` clock, as the
  buffers' ``rd2_data`` does. That gate passes exactly the edges at which
  ``pass2_d1`` was high, so the registers load at each of its edges and
  ``pass2_d1`` is gone.
* ``pnt_buffers``: ``rd2_select_q`` and ``rd2_valid`` load only while
  ``rd2_en``, the select or the valid bit is set. Synthesis puts the seven
  flops behind one leaf gate, whose clock pin is then the only pin that
  switches with the block clock.

Checks on commit bbb21f1:

======================================  =========================================
check                                   result
======================================  =========================================
``make synth equivalence``              equivalent (39,148 cells, 783 clock gates)
sign-off lock, design, bench, coverage  pass, 16 of 16 bench items, lines 98.48%,
                                        branches 96.86%
``make enables``                        pass, 12 of 12 runs
sign-off mutants                        23 of 30 caught, survivors 4, 7, 13, 15,
                                        23, 24 and 30 as before; control 17 of 20
``make gate-mutants``                   pass, 5 entries
``make mutant-prove-units``             pass, survivor 26 equivalent in 14 s
``make mutant-prove-apb-env``           pass, survivor 4 equivalent in 28 s
``make counts``                         pass, 90.62% of flops gated, no SLVT
sign-off slack and electrical, on the   pass: setup +22.5 ps (``func``, SS), hold
layout of the new netlist               +8.8 ps (FF), against +22.8 and +10.4 ps
                                        at 7887b47; 19 of 19 electrical items
``make signoff`` at 3c312db (the RTL    SIGNOFF OPEN, 28 passed, open: mutants
of bbb21f1), 16.7 minutes on the        (23 of 30), as at 7887b47; gate-level
layout above                            runs, equivalence, DRC, LVS and drop
                                        pass, and so do the project's own checks
======================================  =========================================

The sign-off line of the whole run::

    SIGNOFF OPEN pnt (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

After
-----

The layout was rebuilt from the new netlist with ``make -f flow/flow.mk
final`` and measured with ``make power power-partial``, all at commit
bbb21f1.

Power of the pass-2 datapath in mW, by part and load:

=====================================  ======  ======  ======  ======  ======  ======
part, mW                               idle    0%      25%     50%     100%    pass1
=====================================  ======  ======  ======  ======  ======  ======
read mux and output register           0.000   0.001   0.057   0.113   0.193   0.001
basis read registers                   0.000   0.000   0.066   0.129   0.221   0.000
input registers and ramp               0.002   0.002   0.216   0.419   0.722   0.003
phase rebuild                          0.007   0.007   0.463   0.918   1.612   0.008
sine and cosine                        0.001   0.001   0.039   0.073   0.129   0.001
derotator                              0.002   0.002   0.333   0.657   1.140   0.003
eq2 output registers                   0.000   0.000   0.065   0.127   0.218   0.000
clock branch                           0.001   0.002   0.422   0.833   1.411   0.002
pass-2 datapath in all                 0.014   0.015   1.661   3.271   5.645   0.017
standard cells in all                  3.297   5.439   10.620  15.696  23.010  10.363
=====================================  ======  ======  ======  ======  ======  ======

The same at commit 7887b47, before the change:

=====================================  ======  ======  ======  ======  ======  ======
part, mW                               idle    0%      25%     50%     100%    pass1
=====================================  ======  ======  ======  ======  ======  ======
read mux and output register           0.001   0.010   0.057   0.104   0.169   0.010
basis read registers                   0.005   0.072   0.161   0.246   0.367   0.072
input registers and ramp               0.002   0.002   0.220   0.428   0.737   0.002
phase rebuild                          0.005   0.005   0.390   0.774   1.360   0.006
sine and cosine                        0.001   0.001   0.038   0.071   0.126   0.001
derotator                              0.003   0.003   0.403   0.797   1.384   0.004
eq2 output registers                   0.000   0.000   0.068   0.134   0.230   0.000
clock branch                           0.001   0.001   0.453   0.896   1.519   0.001
pass-2 datapath in all                 0.018   0.094   1.792   3.450   5.892   0.097
standard cells in all                  3.324   5.480   10.731  15.876  23.288  10.432
=====================================  ======  ======  ======  ======  ======  ======

The split between phase rebuild and derotator moved with the new synthesis
(5,231 and 1,823 cells against 4,267 and 2,382), so compare the sum. The
datapath now follows the load from a floor of 0.015 mW, against 0.094 mW
before. Above the floor it draws 6.58 mW per unit of load at 25% and 6.51 mW
at 50%. The workload's window holds its 864-cycle ramp, so its pass-2 duty
is 87.6%, and its 5.645 mW is 6.43 mW per unit of load above the floor. The
whole block gains 0.041 mW at 0% and 0.069 mW in ``pass1``. Its other
differences, such as 0.28 mW at full load, include the new placement and
routing and are not credited to the change.

Toggles in the windows with no block in pass 2, all parts together:

==============  ======  =======  ========  ========  ========  =======  ========
window          cycles  commit    outputs  flop clk    inputs  scan in  gate clk
==============  ======  =======  ========  ========  ========  =======  ========
25% gap         749     7887b47    25,483    11,992    31,603    1,409    29,980
25% gap         749     bbb21f1         0         0     6,120    1,428     4,497
50% gap         237     7887b47     8,058     3,792     9,127      465     9,480
50% gap         237     bbb21f1         0         0     1,069      664     1,422
0%, no block    7,077   7887b47   240,618   113,232   240,618        0   283,080
0%, no block    7,077   bbb21f1         0         0         0        0    42,462
workload ramp   847     7887b47    28,850    13,552    42,157    2,201    33,880
workload ramp   847     bbb21f1        50         0    13,226    2,189     5,082
pass1           1,773   7887b47    60,406    28,384   104,625    6,184    70,960
pass1           1,773   bbb21f1        88         0    42,486    5,347    10,644
idle            7,085   7887b47    16,184     7,616    16,184        0    19,040
idle            7,085   bbb21f1         0         0         0        0     2,856
==============  ======  =======  ========  ========  ========  =======  ========

What still switches
-------------------

* Clock-gate clock pins: ``g_rd2``, ``g_pass2`` and the new leaf gate of the
  port-2 select, at every block-clock edge. These are expected.
* Inputs of the read mux: the macros' read data changes on every pass-1 read
  and reaches the data pins of the mux's AND-OR cells, where the zero select
  stops it (6,114 toggles in the 25% gap).
* The by-tag parameter mux of the sequencer: ``p2_theta_h``, ``p2_delta``
  and ``p2_coef`` are read from the block slots by ``p2_tag``, which keeps
  the last block's tag (0 after reset). A new block written into that slot
  changes the mux's output and the ``D`` pins of ``input_theta`` and
  ``input_delta``, whose leaf gate stops it. That is the 88 output toggles in
  ``pass1`` and 50 in the workload's ramp, a few per block. None occur in the
  partial-load gaps, where the slot of ``p2_tag`` is still held by its block.
  The part draws 0.003 mW in ``pass1``, mostly leakage. Holding the operand
  at zero outside ``p2_start`` takes 128 gates, and parking ``p2_tag`` on an
  empty entry adds two full transitions of the mux per block, so neither was
  made.
* Scan inputs: the chains are stitched by location, so the ``SI`` pin of a
  pass-2 flop can follow a flop of a unit that is running. Its toggles reach
  the pass-2 flop's scan mux and the hold buffers on that link. This is a
  property of the chain order, not of the RTL, and was not changed.

Not done
--------

* ``make signoff`` ran on the layout built at bbb21f1 and kept by its
  content hash, not on a clean checkout.
* ``make ir`` at 1.25 times full-load power gives 2.19% (VDD) and 2.29%
  (VSS) on the new layout, against 1.72% and 1.85% at 7887b47, with the same
  power and bump sources. The worst point moved to a new cluster of cells
  at (22.4, 122.0) um. The specification's limit is 3%, and sign-off's own
  check gives 1.50% against 2.4%. The cause was not looked into.
* The before and after layouts differ in placement and routing, so the
  whole-block figures mix the change with layout noise. The pass-2 floor
  and the toggle counts do not depend on that.
* ``pass2_d1`` was removed rather than gated. A leaf gate for one flop would
  switch as often as the flop's own clock pin did.
