First power and drop figures
============================

Standard-cell power and static drop were measured for the three workloads on
the placed layout and on the first final layout, with the scripts of commit
3ed4b3d: ``make power`` and ``make ir`` for the final layout, and the same with
``POWER_STAGE=placed`` for the placed one. The testbench windows of the pass-1
and idle runs and the stages from the clock tree to the final layout were
still being written then, so these figures come from the working tree, not
from a commit alone.

Activity
--------

Each run of the testbench first runs on the RTL, which prints its window, and
then on the layout's netlist with cell models from the typical Liberty. The
harness writes the activity of that window alone. All three netlist runs pass
and print the same windows as the RTL runs, and every pin of the layout gets
an activity (188,968 of 188,968 on the final layout).

=================  ===================  ============  ===============
run                window (ns)          clk cycles    netlist run
=================  ===================  ============  ===============
``workload``       41,358 to 47,736     7,017         308 s
``pass1_qam16``    576 to 2,188         1,773         308 s
``idle_apb``       88,328 to 94,768     7,085         308 s
=================  ===================  ============  ===============

The three netlist runs go side by side on one core each, after a 15 s build.
The plain Verilator stops on this netlist with an internal fault in
V3Localize, so the activity run is built with the simulator named in
``tools/power_tools.mk``.

Standard-cell power
-------------------

Power is taken at the typical corner (TT, 0.7 V) with the functional
constraints, and the macros are subtracted from the total. On the placed
layout the wires are estimated and the clocks are ideal. On the final layout
the wires come from the flow's extraction and the clocks are propagated.

=========  ==========  =========  =========  =========  ========  =======
layout     workload    internal   switching  leakage    total mW  of full
=========  ==========  =========  =========  =========  ========  =======
placed     full        10.629     9.169      0.032      19.831    100.0%
placed     pass1       4.285      4.341      0.040      8.667     43.7%
placed     idle        1.465      1.692      0.044      3.202     16.1%
final      full        12.368     10.386     0.022      22.777    100.0%
final      pass1       5.447      5.076      0.030      10.552    46.3%
final      idle        1.695      1.875      0.033      3.603     15.8%
=========  ==========  =========  =========  =========  ========  =======

Pass 1 meets the specification's 60%. Idle misses its 15% on both layouts::

    power ratio: PASS pass1 at 46.3% of full load, the specification's limit is 60%
    power ratio: FAIL idle at 15.8% of full load, the specification's limit is 15%

Idle power is almost all the transmit bus, which toggles at 50% in every
workload. On the final layout the 512 flops of ``u_tx_pipe`` draw 1.33 mW,
and buffers 1.73 mW, most of them repeaters and clock buffers on the
transmit path and its ungated clock branch. Hold buffers add 0.18 mW and
inverters 0.23 mW. The rest of the block, including the 778 clock gates,
draws about 0.13 mW. Idle must come down by 0.19 mW, or 5%, to meet the
target at the present full-load figure. The scan flops of the transmit
pipeline, its hold buffers and the repeaters between the north and south
edges are where that can be found.

Static drop
-----------

Both rails are fed at the bump feed points of ``build/flow/power_sources.toml``,
the points that sign-off uses. Each macro draws its Liberty power plus the
estimate of 2.5 mW for a 256x64 SRAM and 1.5 mW for the log, in every
workload. M8 and M9 take 0.01 ohm per micron, since the kit gives them no
resistance. The drop is given as a share of 0.7 V.

=========  =====  ========  ==============  ==============
workload   scale  power mW  VDD mV (%)      VSS mV (%)
=========  =====  ========  ==============  ==============
full       1.00   69.18     8.84 (1.26)     10.75 (1.54)
pass1      1.00   44.40     8.66 (1.24)     10.56 (1.51)
idle       1.00   31.52     5.23 (0.75)     7.02 (1.00)
full       1.25   86.47     11.05 (1.58)    13.44 (1.92)
=========  =====  ========  ==============  ==============

The final layout passes, with 1.92% on VSS against the specification's 3% at
1.25 times full-load power, and 1.54% against the locked 2.4% at full-load
power. The worst spot on both rails at full load is the leaf clock buffer
``clkbuf_leaf_0__06853_`` at (20.6, 129.9) um, among the clock gates near the
clock root. Pass 1 drops almost as much as full load, because the macro
estimates dominate both.

The placed layout failed, with 10.4% on VDD and 12.1% on VSS at 1.25 times
full-load power. Without a clock tree each block-level clock gate
(``g_seq.u_icg``, ``g_pass2.u_icg`` and their neighbours) drives its whole
gated net, so the power of those nets is drawn at a few gates near the clock
root, through the M1 and M2 rails. The clock tree spreads that power over its
buffers, and the final layout shows no such spot.

A sign-off run of its power and drop checks alone on the same final layout
agrees within a few percent::

    PASS  power        4 of 4 items passed, 501 s
    PASS  ir           2 of 2 items passed, 754 s
    figures: power_mw=68.835

It reports 1.22% on VDD and 1.47% on VSS at full-load power, against 1.26%
and 1.54% here.

Estimates and checks not run
----------------------------

All macro figures are estimates, since the SRAM views are typical only and
their power is what their Liberty states plus the assumed figures above. The
activity has no glitches, because the cell models have no delay. A bit that is
high when a window opens counts one toggle too many. Power was not taken at
the slow corner, and current density was not checked. Both checks were seen
to fail on bad inputs: the ratio script on swapped reports (full and idle
given in each other's place), and the power script on the placed layout's
activity read onto the final layout, where only 91.8% of the pins matched.
