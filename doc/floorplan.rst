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
