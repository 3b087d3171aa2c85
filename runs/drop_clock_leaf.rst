Static drop at the clock root's rail ends
=========================================

Release 1.0.1 raised the static drop at 1.25 times full-load power from 1.72%
(VDD) and 1.85% (VSS) to 2.21% and 2.30%, although full-load power fell. Both
rails peak at the west edge of the buffer field, beside the clock root's fence,
on rails that run 5 um past their last via stack to the halo of
``u_buffers.u_buf1``. The clock root's buffers and three of the SRAM clock
feeds sit on those rail ends. Release 1.0 peaked at the same kind of rail end,
at the west end of the channel rows, where the overhang is 3.1 um. The figure
stays inside the specification's 3%. Strap pairs at the macro-facing rail ends
take it to 1.43% and 1.66% in a rebuilt layout. They can't be added to the
routed database without rerouting signal nets, so they belong in the next
respin of the power grid.

Runs
----

The release's figures come from its layout, rebuilt at 013c249 (final
DEF sha256 3703cbaabb4293f4, the same as in releases 1.0.1 and 1.1). Drops are
``make ir`` at TT with the bump sources and the macro estimates of 2.5 and
1.5 mW, at 1.25 times full-load power unless the table says otherwise. Cell
power is ``make power-groups`` of the workload. Release 1.0 was rebuilt from
f1a24d3 in a scratch clone and gave its recorded 1.72% and 1.85%.

``make ir-point`` reads the drop maps of both rails with
``scripts/ir_point.py``. For the worst pin of each rail it gives the mean of
the square of 10 um around it, the followpin under it, the via stacks on that
rail, the cells between the pin and its feeds with their current, and the
worst rail ends that overhang their last stack. It refuses a map of the other
rail::

    ir point: FAIL, build/power/final/workload/voltage_VDD_x1.25.csv holds pins of VDD, not of VSS

Worst point
-----------

::

    point: PHY_EDGE_ROW_447_1_Right_2431 at (22.518, 122.040) um, drop 16.08 mV
    square: 411 pins within 5 um, mean 9.42 mV, map mean 4.45 mV
    rail: M1 and M2 followpins at y 122.040 um from x 1.080 to 22.572 um, 4 via stacks to M5 at a pitch of 5.40 um
    rail: nearest feed to the west: 17.580 um, 4.94 um away
    rail: nearest feed to the east: none, the rail ends
    segment: 4.99 um from the feed at 17.580 um to the rail end, fed from one side, rail 27.9 ohm/um (M1 and M2 in parallel)
      instance                             cell                        x um      uW      uA  drop mV
      macro_clock_3                        BUFx2_ASAP7_75t_R         21.141   17.66   25.23    15.79
      clkbuf_0__06596_                     BUFx6f_ASAP7_75t_R        21.546    9.76   13.94    15.96
      clkbuf_0__06762_                     BUFx2_ASAP7_75t_R         17.847    3.93    5.62     9.44
      u_buffers.write_data_q[24]$_DFFE_PP_ SDFHx1_ASAP7_75t_L        18.981    2.61    3.73    11.68
      _43631_                              INVx2_ASAP7_75t_R         21.924    2.29    3.28    16.07
    segment: 31 pins draw 76.4 uA; the rail alone gives 7.21 mV from the feeds to the point
    segment: map 9.44 mV at the nearer feed (17.847 um), 16.08 mV at the point, 6.64 mV along the rail

The VSS followpin at y 122.04 um serves rows 447 and 448. The grid feeds it
from M5 through a via stack every 5.4 um, but the core grid's straps stop at
each macro's halo and the grid adds none at the halo's edge. The last stack,
at x 17.58 um, lies 4.99 um before the rail's end at 22.572 um. Every cell on
that stretch draws its current along the 18 nm followpins (70.4 and
46.2 ohm/um on M1 and M2). In sign-off's own drop run at full load, the stack at
17.58 um carries 57.1 uA, and the pin reads 10.54 mV (1.51%).

Of the 76.4 uA on the stretch, 39 uA are two clock cells within 1.5 um of the
rail's end. ``clkbuf_0__06596_`` is the root buffer of ``g_seq``'s gated clock.
``macro_clock_3`` is the feed that ``flow/macro_clocks.tcl`` adds to clock
``u_basis.g_basis_proj0.u_icg`` early, and it drives 176.5 um of wire to
that gate at (94.6, 224.4) um. Nine ``INVx2``, the output inverters of
``u_buffers.write_data_q`` (the scan flop has only ``QN``), add 2.7 to 3.3 uA
each. The stretch alone accounts for
6.6 of the 16.1 mV, and the other 9.4 mV are the level of the grid there,
which lies 36 um from the nearest VSS bump.

The VDD peak is the same case one rail up. ``clkbuf_leaf_0__06596_``
(``BUFx12f``) at (21.978, 123.390) um reads 15.49 mV on a followpin that runs
4.80 um past its last stack at 17.772 um. Of its 96.3 uA, 72.7 uA are three
cells: the buffer itself, and ``macro_clock_2`` and ``macro_clock_1``, which
drive 152 and 112 um of wire to the gates of ``u_basis_p2_1`` and
``u_basis_p2_0``. The stretch accounts for 9.0 mV and the grid level for
6.5 mV.

Every rail end beside a macro has an overhang, which the reader lists for both
rails: 4.8 to 5.0 um at the buffer field's west edge (x 22.572 um), 3.1 to
3.3 um at the channel's west end (41.472 um), 2.8 to 2.9 um beside the basis
column (96.120 um), 4.4 to 4.6 um at the core's east edge between the basis
pairs, and under 2 um elsewhere.

Release 1.0
-----------

In release 1.0 the worst point was the same mechanism at the channel's west
end:

=====================  =========  =========  =========  =========
at 1.25 x full load    1.0 VSS    1.0.1 VSS  1.0 VDD    1.0.1 VDD
=====================  =========  =========  =========  =========
worst pin, x um        41.526     22.518     41.526     21.978
worst pin, y um        136.080    122.040    135.810    123.390
worst drop             12.97 mV   16.08 mV   12.05 mV   15.49 mV
at the feed            7.18 mV    9.44 mV    7.32 mV    6.47 mV
along the rail         5.78 mV    6.64 mV    4.73 mV    9.02 mV
overhang               3.11 um    4.99 um    3.30 um    4.80 um
current on it          91.4 uA    76.4 uA    71.2 uA    96.3 uA
=====================  =========  =========  =========  =========

Its loads there were ``clkbuf_4_0__f__06597_`` (``BUFx24``, 44.5 uA) and the
feeds ``macro_clock_1``, ``_10`` and ``_5``. The feed step places each feed at a
tree buffer on its tap net. In 1.0 the tree of ``g_seq`` had a trunk of level
buffers (``clkbuf_2`` to ``clkbuf_8`` of ``_06597_``), and the taps that the feeds chose (``clknet_2_2_0``, ``clknet_3_0_0``,
``clknet_4_0__f`` and ``clknet_4_1_0`` of ``_06597_``) were buffered in the
channel. Commit bbb21f1, the RTL change of 1.0.1, put the 120 pass-2 basis
read registers on the ``g_rd2`` clock, which took them, 18 leaf gates and 17
tree buffers off the block clock. On that netlist the tree builder made a
different tree for ``g_seq``: its root buffer ``clkbuf_0__06596_`` and the
``BUFx12f`` below it, ``clkbuf_leaf_0__06596_``, stand beside the gate at the
fence's northeast corner, and the register mean at FF fell from 194.7 to
180.8 ps. Six of the eleven feeds now tap those two nets, and three of them
(``macro_clock_1``, ``_2`` and ``_3``, for the gates of ``u_basis_p2_0``,
``u_basis_p2_1`` and ``u_basis_proj0``) were placed at that corner, on rail
ends with a longer overhang and farther from a VSS bump. The other change of
1.0.1 (4e9fef3, the transmit ports' hold cells) acts after the tree and does
not touch these rows.

Fix
---

``flow/edge_straps.tcl`` adds a strap pair on M5 at each run of rail ends
that overhang their last stack by more than 2 um. The pair sits 60 nm inside
the rail's end, at the core grid's width and step. It has a via stack to each
rail of its net, and a via to each M6 strap of its net that it crosses. It
reuses the grid's own via definitions. Rail ends whose run crosses no M6 strap
are left out. These are the rows at the core's east edge between the basis
pairs, where the M6 straps stop at 110.4 um.

``make ir-edge-trial`` runs it in ``flow/ir_edge_trial.tcl`` on a copy of the
final DEF, with cells and signal wires unchanged, and runs the drop analysis
on the result. It checks the straps' areas with the router's rules before and
after. ``EDGE_AREA`` limits the trial to an area, and ``EDGE_TRIAL`` names its
folder. The respin column is a scratch flow in which ``flow/hooks/post_pdn.tcl``
sources the script after the grid, rebuilt to the final layout and run through
``make ir`` and the sign-off groups grid, slack, routing and ir.

==========================  ========  ==========  ========  ========
figure                      release   root trial  all ends  respin
==========================  ========  ==========  ========  ========
strap pairs, via stacks     --        1, 167      4, 1,592  4, 1,592
VDD at 1.0 x full load      12.39 mV  11.79 mV    6.85 mV   8.00 mV
VSS at 1.0 x full load      12.87 mV  9.32 mV     9.26 mV   9.27 mV
VDD at 1.25 x full load     2.21%     2.11%       1.22%     1.43%
VSS at 1.25 x full load     2.30%     1.67%       1.65%     1.66%
pin (22.518, 122.040), VSS  16.08 mV  7.59 mV     7.58 mV   6.67 mV
pin (21.978, 123.390), VDD  15.49 mV  6.74 mV     6.74 mV   4.43 mV
rule violations             0         274         4,346     0
signal nets in violations   0         110         737       0
sign-off drop at full load  1.51%     --          --        1.19%
sign-off setup, func, SS    +23.2 ps  --          --        +19.4 ps
sign-off hold, FF           +10.6 ps  --          --        +10.6 ps
==========================  ========  ==========  ========  ========

Rule violations are those in the straps' areas, and for the respin those of
sign-off's routing check over the whole layout. The two pin rows give the drop
at the release's worst pins, where other cells stand in the respin.

The root trial covers the rail ends at x 22.572 um from y 100 to 145 um
(``EDGE_AREA="22 100 23 145"``). It mends VSS, but the VDD peak moves to the
other feeds at the same edge (``macro_clock_8`` at y 168.75 um, 14.74 mV). With
every macro-facing end fed, the worst pins of both rails are SRAM supply pins
of the basis column (``u_basis_proj1`` 8.56 mV, ``u_basis_p2_1`` 11.58 mV),
whose power is the estimate. In the respin the worst VDD pin is a leaf buffer
in the middle of a 5.4 um span of the channel (10.00 mV, 2.91 mV along its
rail), and the worst VSS pin again an SRAM pin.

The metal does not fit into the routed database as it stands. The straps and
their stacks cross M3 to M5 wires of 110 signal nets in the root trial and 737
in the full one, so a metal change would also reroute those nets, which this
record did not try. The fix therefore goes into the next respin of the base
floorplan. Source the script in ``flow/hooks/post_pdn.tcl`` right after the
grid, before the bump sources are written, and list
``$(FLOW_MK_DIR)/edge_straps.tcl`` among ``FLOORPLAN_INPUTS`` in
``flow/flow.mk``::

    # Feed the rail ends beside macros, which the grid leaves beyond their last via stack
    source $::env(PNT_FLOW_DIR)/edge_straps.tcl

The hook is the place for it, since ``flow/pdn.tcl`` only declares the grids
and the grid generator draws them after it. In the respin the router kept
0 violations, and setup fell by 3.8 ps with a placement and tree that came out
different. Where the clock cells land decides where the worst point falls,
and with the straps no rail end beside a macro is left with a long overhang
for them.

Not checked
-----------

* A metal change on the routed database with the crossed nets rerouted.
* DRC, LVS, antennas, electrical limits, clocks and the other sign-off groups on
  the respin layout, and the grade ``pnt_1200``.
* The rows at the core's east edge between the basis pairs (4.56 um of
  overhang, up to 9.2 mV on VSS in the respin).
* Current density in the new stacks. The kit has no limits for it.
* The SRAM pins' drop, which rests on the macro estimates.
