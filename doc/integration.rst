Integration notes
=================

The modem carries two ``pnt`` instances, one for each polarization. Each is
a hard macro with its own abstract, timing views and GDS. This page lists
what you must provide around it and what it assumes of the top level.

Placement and neighbours
------------------------

The block is a rectangle twice as tall as it is wide, with its long axis
north-south, between neighbours to the east and west. Its pins are grouped by
edge:

=======  ================================================================
edge     pins
=======  ================================================================
west     ``rx_*`` (samples from the channel filter), ``clk`` (mid-height),
         ``rst_n``, ``scan_*``
east     ``eq1_*``, ``eq2_*`` and ``dec_*`` (the FDE), in the middle
north    ``tx_in`` over the buffer field; APB and ``pclk`` at the
         northwest corner
south    ``tx_out`` over the buffer field
=======  ================================================================

The transmit bus enters on the north edge and leaves on the south edge. Place
the modulator north and the DAC interface south of the block, so that the bus
runs straight through. Each instance adds exactly two cycles of latency to it.

Signals use M1 to M7. M8 and M9 carry power only, and the top level may route
over the block on M8 and M9 only where its own power mesh allows.

Clocks and resets
-----------------

``clk`` (1.1 GHz) and ``pclk`` (100 MHz) are asynchronous. ``clk`` enters at
mid-height on the west edge, where the clock root and the unit clock gates
sit. Balance the top-level tree to the block's clock pin as its Liberty view
states; the view's port timing counts from the mean arrival at the block's
port registers.

Hold each reset low for at least 100 ns with both clocks running. The two
resets may be asserted in any order or together.

Port budgets
------------

The block's port budgets are the specification's, in ``func`` at SS with 5%
OCV:

==========================  ============  ==========
ports                       direction     budget
==========================  ============  ==========
``rx_*``                    input         360 ps
``eq1_*``, ``eq2_*``        output        410 ps
``dec_*``                   input         455 ps
``tx_in``, ``tx_out``       in, out       455 ps
``apb_*``                   in, out       4.5 ns
==========================  ============  ==========

The budgets count the time spent outside the block, from the mean clock
arrival at the block's port registers.

Power
-----

Bumps sit on one 50 um grid over the block, with VDD and VSS alternating, so
each rail's bumps are on a checkerboard. The block's M8/M9 straps lie under
those sites. The grid's offset against the block's origin must match the
package's bump map: ``flow/pdn.tcl`` states the offset that the block assumes.

The static IR limit of 3% per rail at 1.25 times full-load power is shared
between the package and bump level and the block. The block's own analysis
feeds each rail at its bump footprints and must stay within 2.4% at
full-load power (3% at 1.25 times). The package's share is outside this
block and is not analysed here.

SRAM power is an estimate, since the macro models carry no power: 2.5 mW for
each 256 x 64 macro and 1.5 mW for the log, on top of the Liberty clock
energy of 1.345 pJ per edge.

Test
----

The block has eight scan chains, stitched by location: seven on ``clk`` and
one on ``pclk``. ``scan_en`` and ``scan_mode`` must be low in functional
operation. In ``scan_mode`` the reset synchronizers are bypassed, so the
resets are controlled from the pins. Shift runs at 10 ns on both clocks.

Hand-off views
--------------

``make handoff`` builds the views that the top level needs. The table gives
where each lands.

=====================  ==========================================
view                   file
=====================  ==========================================
GDS                    ``build/handoff/pnt.gds``
abstract               ``build/handoff/pnt.lef``
timing model           ``build/handoff/pnt_<corner>.lib``
netlist with scan      ``build/handoff/pnt.v``
parasitics             ``build/handoff/pnt_<corner>.spef``
constraints            ``build/handoff/pnt.sdc``
=====================  ==========================================

Power and IR figures for ``full``, ``pass1`` and ``idle`` are in the README.
