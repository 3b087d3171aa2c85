First placement
===============

The synthesized netlist at K = 6 (commit 46d9a2f) was taken through the
floorplan, power grid, scan swap, global placement with the scan stitch, and
detailed placement with ``make -f flow/flow.mk place ir-estimate`` on eight
threads. The run took 80 s.

Floorplan and placement
-----------------------

The outline comes from the netlist's cell area with every flop counted as its
scan twin (6,072 um2) and the eleven macros (7,256 um2) at 52% utilization::

    floorplan: 40427 cells, 5624.9 um2 (6072.3 um2 with scan flops), 11 macros, 7256.5 um2
    floorplan: core 112.860 x 227.880 um, die 115.020 x 230.040 um, utilization 51.8%
    scan swap: 6137 flops swapped, 0 of them with an inverted data input
    scan stitch: 5934 flops on clk, 203 on pclk, 158 synchronizer first stages
    placement: core 25718.5 um2, cells 6484.6 um2, macros 7256.5 um2, utilization 53.4%
    worst slack max 24.47
    tns max 0.00

The worst setup path at the slow corner runs inside the projection, from
``u_detector.u_even.error[1]`` to ``u_projection.prod_even[5][17]`` (+24 ps,
estimated wires, ideal clocks). The eight reset-synchronizer flops stay out of
the chains. The seven ``clk`` chains hold 847 or 848 flops each and the
``pclk`` chain 203. No chain ends on a synchronizer's first stage.

The floorplan check passes on the placed layout. A copy with ``u_buf0``
turned from FN to N failed it as it should::

    check_floorplan: MISS u_buffers.u_buf0.u_ram is N, its pins do not face the channel (FN)
    check_floorplan: FAIL, 1 misses

Static drop
-----------

The first power grid had M8 and M9 straps of 1.6 um in pairs every 10 um,
and a bump grid of two columns by five rows, laid with every bump footprint
inside the die. Fed at the bump footprints, it dropped 3.4% on VDD and 3.7%
on VSS, against the specification's 2.4%. The worst drops were at the basis
macros on the east edge and at the clock root, more than 30 um from a bump of
their rail.

A bump now feeds the block wherever its centre lies on the die, which gives
three columns, and the straps were widened to the layers' greatest width of
2 um. The pair pitch was then cut to 6.25 um, eight pairs to a bump pitch, which
is the finest pitch that divides the bump pitch and keeps the 1 um spacing
that wide M8 and M9 wires need.

======================================  =========  =========
grid                                    VDD drop   VSS drop
======================================  =========  =========
2 x 5 bumps, 1.6 um straps, 10 um       3.41%      3.69%
3 x 5 bumps, 2.0 um straps, 10 um       2.04%      2.69%
3 x 5 bumps, 2.0 um straps, 6.25 um     1.73%      2.25%
======================================  =========  =========

The power behind these figures is an estimate: 57.4 mW of cells and macro
clock energy from Liberty at the slow corner (inputs toggling 0.2 per cycle,
the transmit bus 0.5, every macro clocked on each cycle), plus the assumed
2.5 mW a buffer or basis macro and 1.5 mW for the log, 83.9 mW in all. The
drop is taken against 0.63 V with the resistances that the flow gives M8 and
M9. It has not been checked at 1.25 times full-load power or with sign-off's
resistances, and no activity from the testbench was used.

Not checked
-----------

The clock tree, routing and hold were not run, so the slack above has no
clock skew and no routed wires. The chains have not been shifted in
simulation. Each SDFH stage inverts its scan data, so a chain of odd length
inverts end to end (``build/flow/scan_chains.txt`` gives the lengths).
