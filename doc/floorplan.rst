Floorplan and clocking
======================

The block is a rectangle twice as tall as it is wide, with its long axis
north-south. It sits between neighbours to the east and west, takes samples
on its west edge and talks to the equalizer on its east edge, and carries the
transmit bus straight through from north to south. The floorplan follows
that data flow. It is built by ``flow/floorplan.py`` (sizes) and
``flow/floorplan.tcl`` (macros, pins, fences and blockages, found by query),
with the power grid in ``flow/pdn.tcl``.

.. image:: images/placement.png
   :width: 30%

Outline
-------

The outline was derived from the first synthesis at K = 6 and fixed with the
RTL freeze. ``flow/floorplan.py`` keeps that die for every later netlist, and
stops if the netlist would fill more than 56% of the core.

===============================================  ==============
figure                                           value
===============================================  ==============
cell area, every flop counted as its scan twin     6,072 um2
ten ``fakeram_256x64`` (16.72 x 42 um)           7,022 um2
one ``fakeregfile_64x64`` (8.36 x 28 um)         234 um2
starting utilization                             52%
core area needed, (6,072 + 7,256) / 0.52         25,631 um2
core, 2:1, snapped to rows and tracks            112.86 x 227.88 um
die, with a 1.08 um margin                       115.02 x 230.04 um
===============================================  ==============

The scan flop (``SDFHx1``) is larger than the plain flop that synthesis maps,
so the cell area is counted after the swap. The netlist of the release
(6,011 um2 with scan flops) fills 51.6% of the core at the floorplan, in the
run that ``README.rst`` names. Taps, port buffers and repair add
about two points of utilization by detailed placement.

Macros
------

Every SRAM has its pins on its west edge on M4 and obstructs M1 to M4 only.

* The six buffers stand in two columns of three, west of the centre and
  centred in height. The west column is mirrored, so both columns face a
  channel of 17.16 um between them: 14 um of tapped rows plus the two halos
  and a margin. The channel holds the write fanout and both read muxes with
  their output registers.
* The projection pair is stacked on the east edge at the northeast corner,
  and the pass-2 pair at the southeast corner, unmirrored, so that their pins
  face west into their logic. The placer is left to draw the detector and
  projection toward the northeast pair and pass 2 toward the southeast pair,
  since their reads are their widest nets.
* The log is placed at the northwest corner, mirrored so that its pins face
  east toward the APB registers.

Halos of 1.08 um (x) and 0.54 um (y) surround every macro. Rows narrower than
14 um beside a macro would get no tap, so the floorplan script blocks them;
at this outline every gap is wider than 22 um and no blockage is needed.

Pins
----

=======  =================================================================
edge     pins
=======  =================================================================
west     ``rx_*`` around mid-height, ``clk`` at mid-height, ``rst_n``,
         ``scan_*``
east     ``eq1_*``, ``eq2_*`` and ``dec_*`` in the free middle, between the
         basis pairs
north    ``tx_in`` over the buffer field's x range; ``pclk``, ``presetn``
         and ``apb_*`` at the northwest corner
south    ``tx_out`` over the buffer field's x range
=======  =================================================================

The transmit pipeline's first stage is fenced into a band just north of the
buffer field and its second stage into a band just south of it. Each port
path is then short, and the stage-to-stage path crosses the field over the
macros on M5 and M7, which the SRAMs do not block.

Clocks
------

``clk`` enters at mid-height on the west edge. The clock root sits between
the pin and the buffer field, and the unit clock gates (``g_seq`` and the
eight unit gates below it) are fenced there together with the flops that
hold their enables, so that each enable path is a few micrometres long
against the early clock at the root. The sequencer loads those flops one
cycle before a unit needs its clock.

Every SRAM has its own clock gate, enabled by its own chip enable, because
the macro Liberty charges 1.345 pJ on every clock edge whether or not the
macro is enabled, and because one buffer serves the write and both read ports
at different times. The SRAM clock pins are balanced behind their gates with
a small early offset, so that their 50 ps hold is met by the tree rather than
by buffers. Synthesis adds leaf gates under the unit gates from register
enables. In the ``pclk`` domain, ``g_apb`` is the block-level gate and the log
read gate sits below it.

Transmit pipeline
-----------------

The second stage holds its bit inverted, so the first stage's inverted
output drives the crossing and the second stage's drives the port, with no
polarity inverter. After global placement the flow takes out the repeaters
that timing-driven placement puts on the 256 crossing nets, sizes the first
stage to ``SDFHx3`` and keeps the crossing on M5 to M7 without buffers
(``flow/tx_path.tcl``). Each stage has a clock branch of its own, a root
buffer at a tap of the tree, a branch buffer amid the stage and eight leaf
buffers (``flow/tx_clock.tcl``). The first stage leads the register mean by
about 25 ps and the second trails it by about 20 ps at the slow corner, so
that the ports' zero minimum delays from the mean need no delay cells. The
record is ``runs/power_idle.rst``.

Power
-----

M1 and M2 carry the rails. M5 and M6 straps cross the whole core, M5 over the
SRAMs' M4 supply pins, and M7 straps reach the M8/M9 mesh. Bumps stand on one
50 um grid over the block with VDD and VSS alternating, 15 sites in all (8
VDD and 7 VSS), and M8/M9 strap pairs run under each bump row and column.
Sign-off feeds each rail only at its own bump footprints
(``signoff/pnt_bumps.toml``). Signals stay on M1 to M7.

The grid was sized with an IR estimate on the first placement: see the run
record in ``runs/placement_first.rst``.

The core grid's M5 pairs stop at each macro's halo and fall 4.4 um short of
the core's east edge, so some rails would run up to 11 um past their last via
stack, and the cells on those ends would draw their current along the 18 nm
followpins. ``flow/edge_straps.tcl`` runs right after the grid and adds an
M5 strap pair at every run of rail ends more than 2 um past their last stack,
with a stack to each rail and a via to each M6 strap of its net. Where the
grid has trimmed an M6 strap at its last via short of the new strap, as at the
east edge between the basis pairs, the strap is carried on along its track
to meet it. The new metal is listed in ``build/flow/edge_straps.tsv``. You can
check the result with ``make drop-goals``, which holds every rail end within
2 um of its last stack and each rail's drop at 1.25 times full load to 1.8%
(``pnt``) or 2.0% (``pnt_1200``). See ``runs/drop_respin.rst`` for the
figures.

Spare cells
-----------

The layout carries a set of spare cells, so that a later functional change
can be made in metal alone, with the base layers of release 2.0 kept. The set
is sized from the change of release 1.2 and spread over the whole core on a
regular pattern, with extra groups where the control logic sits.

Sizing
~~~~~~

The change of release 1.2 (a write clears an event counter) took 94 logic
cells and 35 hold and repair buffers, all inside a 45 x 41 um area at the
northwest corner (x 1 to 45 um, y 165 to 206 um), where the APB registers, the
sequencer's counters and the log meet. Of the logic cells, 64 were OR2 on the
counters' outputs, 3 more OR2 sat in the APB decode, and the rest were AND,
OR and NOR gates of two to five inputs, which two-input gates can build. Hold
at the fast corner took 31 delay cells, since the new gates sat in short
paths of the APB side. Functional changes in this block land in the same kind
of logic: the sequencer, the APB registers, the log and the enables of the
clock gates carry most of the control, while the datapath is fixed by the
specification's algorithm and is not expected to change without a respin.

Two kinds of group make up the set.

=================  =====  ======================================================
group              cells  contents
=================  =====  ======================================================
regular            15     NAND2x1, NOR2x1, AND2x2, 2 OR2x2, XOR2x1, 2 INVx1,
                          BUFx2, AOI21x1, OAI21x1, AO22x1, HB4xp67, TIEHIx1,
                          TIELOx1
control            27     the regular group, 2 more OR2x2, AND2x2, AND2x4,
                          NAND2x1, NOR2x1, INVx1, BUFx4f, HB4xp67, HB1xp67,
                          SDFHx1 and ICGx1
=================  =====  ======================================================

The kit has no multiplexer cell, so AO22x1 with a spare inverter serves as
one. Gates, delay cells, the flop and the clock gate are LVT, as the logic
beside them mostly is, because a metal-only change cannot swap a threshold or
a size to meet setup. The whole set adds a few microwatts of leakage at TT,
which does not move the idle ratio. Each group has TIELOx1 cells of its own that tie
every input of the group, one for each 25 inputs (two in either kind of group,
for 26 and 49 inputs). Those ties are not spares.

Regular groups stand on a grid of 18 um in x and y over the core. A grid
point that falls on a macro, its halo, a fence or a blockage moves to the
nearest free row within half a pitch, and is dropped if there is none (7 of
the 78 points, over the buffer columns). Control groups follow the control
registers: every register of ``u_sequencer``, ``u_apb``, ``u_log`` and
``u_reset_ctrl``, and every register that drives a clock gate's enable,
must have a control group within 10 um. Taken from south to north, a register
without one gets a new group at the centre of its 9 um tile, or at the nearest
room within reach where the tile is full (as inside the clock root's fence).
At most 60 control groups are placed.

================================  ========  ========
figure (``make spares``)          pnt       pnt_1200
================================  ========  ========
regular groups                    71        71
control groups                    30        33
spare cells                       1,883     1,964
group ties                        202       208
control registers without a
group within 10 um                0         0
================================  ========  ========

These are the layouts of release 3.0 (``runs/release3.rst``); the number of
control groups follows where placement puts the control registers.

The version ties add eight spares (a TIEHI and a TIELO beside each bit).

Coverage of the change of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spare_coverage.py`` breaks each cell that the change added into
two-input parts (a gate of n inputs into n - 1 two-input gates) and gives each
part the nearest free spare that can serve it, with the change's cells at
their release 1.2 places (``tests/cases/eco1_cells_pnt.csv``, written by
``scripts/eco_cells.py``) and the spares of the layout of ``pnt``.

=========================  =====  ============  ============  ============  ========
parts                      count  within 10 um  within 20 um  within 30 um  largest
=========================  =====  ============  ============  ============  ========
logic                      117    51            87            116           30.3 um
hold and repair buffers    35     19            35            35            18.1 um
=========================  =====  ============  ============  ============  ========

So the set holds enough spares of the right kinds for the whole change within
31 um, and three quarters of its logic within 20 um. Whether the change would
then meet timing in metal only was not run. At 833 ps the change needed LVT
and an SLVT gate on the counter clears to close, and a spare cannot be
resized, so a change of this size at ``pnt_1200`` may need its clear split
over more spare drivers.

Placement and protection
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` adds the set after global placement, in the same hook as
the scan stitching and after it, so that no spare flop joins a chain. It finds
the grid points, the fences and the control registers by query, places each
group in one row on free sites, ties the inputs and sets every spare and each
group's tie ``FIRM`` and ``dont_touch``, and each tie net ``dont_touch``.
Detailed placement then legalizes the other cells around them, and no repair
stage can resize, move or remove a spare. A spare flop's clock, data, scan
input and scan enable are tied low, so it is on no clock net and in no chain.
A spare clock gate's clock pin is tied the same way.

Names follow ``spare_<group>_<kind>_<index>`` (for example
``spare_c07_or2_1`` or ``spare_r23_nand2_0``), with ``r`` for a regular group
and ``c`` for a control group. Each group's input ties are ``spare_<group>_tie_0`` and
``spare_<group>_tie_1``. A later change
finds them with ``spare_*``. Before it can move a spare's input from the tie
to a signal, it must clear ``dont_touch`` on that tie net, since the database
refuses to disconnect a pin from a protected net. It lists a spare flop that
it uses under the ``except`` of sign-off's ``[frozen]`` table, since the clock
tree then gains a sink, and it must stitch that flop into a scan chain by
rewiring its scan input and output, or list it as unscanned.

``make spares`` writes the hand-off list ``build/handoff/pnt_spares.csv``
(name, cell, kind, group, place, orientation and region of the core) from the
final layout. ``scripts/spare_check.py`` counts the spares by kind and by
region (north, upper middle, lower middle and south bands, each west and east)
at global placement, detailed placement, the clock tree, the final layout and
the final netlist. It fails when a spare is missing or resized against the
list written at insertion, when a spare is not fixed, when any spare input is
not driven by its own group's tie, when a spare is in a scan chain, when a
spare's output is loaded, or when a version tie drives anything but one gate
or stands more than 5 um from its spare ties. ``make spares-check-bad`` runs it
on a copy of the final layout with one spare removed and one spare input left
open, and requires both faults to be reported. The layout picture of each
grade marks the spares in white.

Version tie cells
~~~~~~~~~~~~~~~~~

The four bits of ``ID[3:0]`` come from tie cells that the RTL instantiates
behind the wrappers ``pnt_tie_high`` and ``pnt_tie_low``, as the clock gates
are. Synthesis keeps them under ``dont_touch``, and each drives one gate of the
APB read mux. The layout moves each one beside that gate, with one spare
TIEHIx1 and one spare TIELOx1 next to it (``spare_id<bit>_tiehi_0`` and
``spare_id<bit>_tielo_0``). A metal-only change can then set a new version by
moving the bit's net from one tie to the other. The ID ties use RVT cells, so
the floorplan's tie repair, which works on the LVT tie cells that synthesis
adds for other constants, leaves them alone.

Counts
~~~~~~

The spares are instances, so they enter the placed count and the SLVT share
(none of them is SLVT). The spare flops are behind no clock gate, so they
lower the gated share. ``make counts`` gives each figure with and without the
spares, and holds the gated share with the spare flops counted as ungated and
the SLVT share without the spares, whichever is worse.
