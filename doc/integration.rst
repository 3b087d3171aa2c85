Integration notes
=================

The modem carries two ``pnt`` instances, one for each polarization. Each is a
hard block of 115.02 x 230.04 um in ASAP7 that you place between its
neighbours, clock at 1.1 GHz and 100 MHz, and feed from bumps straight above
it. ``make handoff`` builds every view you receive from the block's final
layout and reads each one back in the open tool that uses it. ``make
handoff-figures`` adds the power and drop figures of the three workloads.

Views
-----

Every view lands in ``build/handoff/``.

=========================  =================================================
file                       content
=========================  =================================================
``pnt.gds``                layout, merged, with filler and decap cells
``pnt.lef``                abstract with signal and supply pins
``pnt_slow.lib``           timing model at SS, 0.63 V, 100 C
``pnt_fast.lib``           timing model at FF
``pnt.v``                  netlist with the scan chains, without filler,
                           decap and tap cells
``pnt_scan.stil``          scan chains as STIL scan structures
``pnt_scan_chains.csv``    one row a chain
``pnt_scan_cells.csv``     one row a scan cell, in shift order
``pnt.spef``               parasitics of the final layout, for both corners
``pnt_func.sdc``           constraints of the functional mode
``pnt_shift.sdc``          constraints of scan shift
``pnt_model_check.txt``    port timing of each model against the netlist
``pnt_handoff.txt``        sizes and hashes of the views, clock arrivals and
                           the result of every read-back
``pnt_power.txt``          power and static drop of ``full``, ``pass1`` and
                           ``idle``
``pnt_spares.csv``         one row a spare cell: name, cell, kind, group,
                           place, orientation and region (``make spares``)
=========================  =================================================

The views of the release are those that ``make handoff`` and ``make spares``
build on the commit that ``README.rst`` names as release 3.0, for each grade.
Every figure on this page comes from that release run, ``make signoff`` on a
clean checkout of commit 043d95c (``pnt_handoff.txt``, ``pnt_model_check.txt``
and ``pnt_power.txt`` of each grade), unless it names another run.

One SPEF serves both corners because the platform's extraction rules hold a
single process corner. The hand-off rule checks that before it copies the
file, and fails once the rules hold more.

The two SDC files are written by the static timer (OpenSTA) from the block's
own constraints, on the hand-off netlist and SPEF with both corners loaded, so
each port delay names the register that the block takes as its mean clock
arrival at both corners. The port drivers name their cell but no library, so
each file reads at either corner. Read them for flat timing of the block
inside your top level, with ``read_spef -path`` for each instance.

The SDC files of release 1.0 were written by the router's timer and must not
be used. Read in OpenSTA, they stop at FF because every port driver names the
SS library, and in ``shift`` every port delay counts from a register behind a
clock gate, which OpenSTA leaves without a rising clock edge in that mode, so
no port of ``shift`` is timed. Take the constraints of release 1.0.1 or
later.

Outline and pins
----------------

Take every coordinate from ``pnt.lef``. The die is 115.02 um wide and
230.04 um tall, with its long axis north to south. Every signal pin is on an
edge, on M4 on the west and east edges and on M5 on the north and south
edges.

=======  ====================================================================
edge     pins
=======  ====================================================================
west     ``rx_*`` (samples from the channel filter), ``clk`` at mid-height,
         ``rst_n``, ``scan_*``
east     ``eq1_*``, ``eq2_*`` and ``dec_*`` (the equalizer), in the middle
north    ``tx_in`` over the buffer field, ``pclk``, ``presetn`` and
         ``apb_*`` at the northwest corner
south    ``tx_out`` over the buffer field
=======  ====================================================================

Place the modulator north of the block and the DAC interface south of it so
that the transmit bus runs straight through. Each instance adds exactly two
cycles of latency to the bus.

The abstract obstructs M1 to M7 over the whole outline. On M8 and M9 it
carries the supply pins at the bump sites and obstructs the rest of the
block's mesh, so route nothing of your own over the block on M8 or M9.

Clocks and timing
-----------------

``clk`` (909 ps) and ``pclk`` (10 ns) are asynchronous to each other. Each
timing model counts its port checks and arcs from the clock pin of the
block. The block's registers see each clock later by its insertion delay,
which the table gives as the mean arrival at the registers.

=========  ===========================  ===========================
clock      SS                           FF
=========  ===========================  ===========================
``clk``    317.9 ps                     174.0 ps
``pclk``   167.0 ps                     89.2 ps
=========  ===========================  ===========================

Balance your tree so that the registers that talk to the block are clocked
with that offset against the block's pin. The block's own transmit stages
are clocked off that mean on purpose: at SS the first stage leads it by 29
to 36 ps and the second trails it by 21 to 23 ps, so that the ``tx_in`` and
``tx_out`` budgets, which still count from the mean, need few delay cells
inside the block. Each model is written in a session of its own, so the fast
model carries only fast delays.

The models' delay arcs are nominal, while their setup and hold checks
already hold the block's 5% on-chip variation. Time each instance with the
same 5% early and late derates on cells and nets that sign-off uses. With
those derates the models give the same slack as the block's netlist and
parasitics to within 1.76 ps (``pnt``) and 1.59 ps (``pnt_1200``) at the
sampled ports of both corners (``pnt_model_check.txt``). The model check fails when the two
differ by more than 5 ps.

Constraints read back
---------------------

``make handoff`` reads each SDC view back in OpenSTA with the hand-off netlist
and SPEF, at SS and at FF, one session a mode and corner. In a second session
it times the same netlist and SPEF with the block's own constraints, read as
sign-off reads them, with one corner loaded and the clocks propagated. The two
sessions must agree on the clocks, on the worst setup and hold slack overall
and between each pair of clocks, and on the worst setup and hold slack through
every data port (834 ports). A path that is timed on one side only fails the
check, and so does a session that stops or writes no figures.

The two differ in one thing by design. The block's own constraints count each
port budget from the register nearest the mean clock arrival at the corner
being timed, while a view serves both corners and names one register for each
clock, the nearest at both corners. Where the two registers differ, every
budget of that clock moves at that corner by the difference of their
latencies, the late latency for setup and the early one for hold. The session
that writes each view derives both registers and their latencies from the
layout (``work/sdc_func_reference.txt`` and ``work/sdc_shift_reference.txt``).
Each port's slack must then differ by exactly its clock's shift, to within
0.01 ps of rounding, and every port delay of the view must count from the
register derived for both corners. The worst slacks, overall and between
clocks, may differ by the corner's largest shift and the rounding, the
read-back's tolerance. ``make handoff-sdc-bad`` moves one port's budget in a
copy of ``pnt_func.sdc`` by the tolerance and 1 ps, up and down, and requires
the read-back to fail on that port.

For the release 3.0 layouts the largest shift is 4.23 ps, for ``clk`` in
``shift`` at SS on ``pnt``: the view counts the ``clk`` budgets of that mode
from ``u_reset_ctrl.apb_clk_retime_q[1]``, whose late latency at SS is
347.70 ps, and sign-off from ``u_log.u_rd_ptr_sync.sync_q[6]`` at 351.93 ps.
The view therefore gives those inputs 4.23 ps more setup slack than sign-off
and those outputs 4.23 ps less, a small share of the tester's 2 ns. In
``func`` the largest is 1.16 ps on both grades, and on ``pnt_1200`` the
largest of all is 1.35 ps, for ``pclk`` in ``shift`` at SS. The files
``work/sdc_func_reference.txt`` and ``work/sdc_shift_reference.txt`` of each
grade's ``handoff/`` folder give every register and latency.

These are the worst slacks in ps from ``make handoff`` in the release run,
hand-off SDC against own SDC:

=======  ======  =====  ==================  ==================
mode     corner  check  ``pnt``             ``pnt_1200``
=======  ======  =====  ==================  ==================
func     SS      setup  +16.77 / +16.77     +14.53 / +14.53
func     SS      hold   +17.22 / +17.22     +29.33 / +29.33
func     FF      setup  +251.99 / +251.80   +218.68 / +218.33
func     FF      hold   +11.06 / +11.06     +11.10 / +11.10
shift    SS      setup  +649.55 / +649.55   +570.87 / +570.87
shift    SS      hold   +31.00 / +31.00     +37.56 / +37.56
shift    FF      setup  +779.01 / +779.01   +701.01 / +701.01
shift    FF      hold   +11.00 / +8.84      +12.34 / +12.34
=======  ======  =====  ==================  ==================

The worst setup slack at FF in ``func`` is a port path, so it moves by the
``clk`` shift at FF (0.19 ps on ``pnt``, 0.35 ps on ``pnt_1200``). The
worst hold in ``shift`` at FF on ``pnt`` differs by the ``clk`` shift of that
mode at FF (2.16 ps).
Note that these are OpenSTA's figures on the flow's SPEF. Sign-off extracts
its own parasitics, so its slack differs by a few ps.

``make handoff-damaged`` runs the read-back once on each of three damaged
copies, where it must fail. It is not part of ``make signoff`` and was not run
on the release 3.0 views; at commit 227b28a, on the release 2.0 views, each
one failed on both grades:

=============================================  ======  ===============================
damage                                         mode    read-back
=============================================  ======  ===============================
``clk`` period 10% longer                      shift   521 differences, the clock and
                                                       every ``clk`` port 1,000 ps off
input delays of ``rx_*`` dropped               func    100 differences, every
                                                       ``rx_*`` untimed
false hold path ``clk`` to ``pclk`` dropped    func    2 differences, worst hold
                                                       -110.99 ps against +27.45 ps
                                                       (``pnt``)
=============================================  ======  ===============================

Port budgets
------------

The budgets are the time spent outside the block in ``func``, at SS with 5%
on-chip variation. They count from the mean clock arrival at the block's
registers, so your launching or capturing register must be clocked at that
arrival for the whole budget to be yours.

==========================  ============  ==========
ports                       direction     budget
==========================  ============  ==========
``rx_*``                    input         360 ps
``eq1_*``, ``eq2_*``        output        410 ps
``dec_*``                   input         455 ps
``tx_in``, ``tx_out``       in, out       455 ps
``apb_*``                   in, out       4.5 ns
``scan_in``, ``scan_out``   in, out       455 ps (``clk`` chains), 4.5 ns
                                          (``pclk`` chain)
==========================  ============  ==========

Each budget assumes a ``BUFx4_ASAP7_75t_R`` driving every input and 3 fF on
every output. Hold is checked at zero delay outside the block.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
asserted asynchronously and released through a synchronizer in their own
domain. Hold each one low for at least 100 ns with both clocks running. You
may assert them in any order or together. While ``rst_n`` is low every core
access over APB ends with PSLVERR, and ``apb_pready`` stays low while
``presetn`` is low.

Bringing a link up and down
---------------------------

After both resets the block is in ``idle``. Load the basis tables before the
first mode write, since they can only be written with ``idle`` in force and
no block in flight.

#. Write ``BASIS_ADDR`` with 0.
#. For each of the 512 words, write ``BASIS_WDATA_LO`` and then
   ``BASIS_WDATA_HI``. The second write stores the word into both pairs and
   advances the address.
#. Write ``LOG_CTRL.INTERVAL`` if you want coefficients logged.
#. Write ``CTRL.MODE`` with 2 for ``full`` (64-QAM) or 1 for ``pass1``
   (QPSK and 16-QAM). The write completes once the core has taken it, and
   every block that starts after that is admitted in the new mode.
#. Start the burst on ``rx_*``. Keep ``rx_valid`` high through every block
   and the 32-cycle postamble that closes the burst.

To bring the link down, write ``CTRL.MODE`` with 0 and read ``STATUS`` until
bits 1:0 read 0 and bit 2 reads 0. Blocks already admitted finish in their
own mode, so ``STATUS`` reports ``full`` until the last ``full`` block has
left pass 2. Change between ``pass1`` and ``full`` the same way, with no
reset. The specification gives the block schedule and the interface page
gives every register.

Power
-----

Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating,
15 sites in all (8 VDD and 7 VSS) with a 16 um footprint. The first VDD site
is at (7.51, 15.02) um. ``signoff/pnt_bumps.toml`` lists the feed points
that the block's own drop analysis uses, and the abstract's supply pins sit
on the M9 straps under each site, with the M8 straps below them.

The static drop limit of 3% per rail at 1.25 times full-load power is shared
between the block and the levels above it. At that load the block takes
1.30% on VDD and 1.61% on VSS, fed at its own bump footprints, so the package
and bumps may take the rest. Their share is not analysed here.

================  ====================  ===================  ====================
workload          standard cells (TT)   SRAMs, estimated     SRAMs, drop analysis
================  ====================  ===================  ====================
``full``          22.915 mW             34.911 mW            46.418 mW
``pass1``         10.356 mW (45.2%)     12.252 mW            33.849 mW
``idle``          3.165 mW (13.8%)      1.418 mW             27.918 mW
================  ====================  ===================  ====================

Standard-cell power comes from gate-level activity of each testbench window
on the extracted layout. Both SRAM columns are estimates, because the macro
views are abstract memories whose Liberty gives no power for a read or a
write.

Budget the SRAMs at your top level with the estimated column. It charges
each macro 2.5 mW (256 x 64) or 1.5 mW (log) for every cycle of the window
in which its chip enable is asserted, plus its clock pin's Liberty energy
(1.345 pJ a toggle at TT, 0.7 V) for every toggle of its gated clock, plus
its Liberty leakage (128.9 uW). A read of the log on ``pclk`` counts as one
enabled cycle. The Liberty energy of the address, data and enable pins is
left out (0.34 mW at full load). In ``idle`` no macro is enabled, so the
1.418 mW is the leakage of the eleven macros. ``make sram-power`` lists each
macro's enabled cycles, share and power in every workload.

The drop column is what the static drop analysis assumes. It keeps the
specification's full-load assumption, in which every macro draws 2.5 or
1.5 mW in every cycle on top of its Liberty power, in all three workloads,
so the drop errs on the safe side. Do not add it to a power budget.
``pnt_power.txt`` gives both columns, the drop of every workload and the
commit that they were collected at.

Test
----

The block is full scan with eight chains, seven on ``clk`` and one on
``pclk``, stitched by location after placement. Every chain inverts at each
cell, since the kit's scan flop has only an inverting output. A chain of odd
length therefore delivers its scan input inverted at its scan output.
``pnt_scan.stil`` and the two tables give each chain's clock, length, ports
and cell order, traced from the netlist along the SI pins.

To shift, hold ``scan_mode`` and ``scan_en`` high and run both clocks at
10 ns (100 MHz). ``scan_mode`` bypasses the reset synchronizers, so the
reset pins drive the retiming flops directly, and ``scan_en`` opens every
clock gate and holds every SRAM enable low. The shift constraints give the
tester 2 ns outside the block on every port. Every input, functional or
scan, is timed in shift with a minimum input delay of zero, so the block
needs no hold time from the tester: the inputs may change at the clock edge
at the block's pins. Hold ``scan_en`` and ``scan_mode`` low in functional
operation.

SRAM models
-----------

The eleven macros (``fakeram_256x64`` and ``fakeregfile_64x64``) are the
platform's abstract memories. They have a LEF and a typical-only Liberty,
and no layout, so their cells are empty in ``pnt.gds``. Replace them with
real memory views before tape-out. Their timing takes 10% early and late
derates in every corner because the views are typical only, and their
power is one of the estimates above. The simulation models are the project's own,
since the kit's models do not match the macros' ports and behaviour.

Speed grade pnt_1200
--------------------

``pnt_1200`` is the same block for a 1.2 GHz core clock (2.4 GBd). It has the
same RTL, outline, pins, macros, floorplan and power grid, so it replaces
``pnt`` in place. Its abstract ``pnt.lef`` is the same file as that of
``pnt``, which ``make abstracts-equal`` checks in every ``make signoff``. Its
views land in ``build/pnt_1200/handoff/`` and are read back as those of
``pnt`` are. Everything above holds for the grade except the figures below.

``clk`` runs at 833 ps, and ``pclk`` and the shift mode are unchanged. The
core budgets keep their share of the period:

==========================  ============  ==========  ==========
ports                       direction     ``pnt``     ``pnt_1200``
==========================  ============  ==========  ==========
``rx_*``                    input         360 ps      330 ps
``eq1_*``, ``eq2_*``        output        410 ps      376 ps
``dec_*``                   input         455 ps      417 ps
``tx_in``, ``tx_out``       in, out       455 ps      417 ps
``clk`` chains' scan ports  in, out       455 ps      417 ps
``apb_*``                   in, out       4.5 ns      4.5 ns
==========================  ============  ==========  ==========

The mean clock arrival at the registers, from the block's clock pin, is:

=========  ===================  ===================
clock      SS                   FF
=========  ===================  ===================
``clk``    343.2 ps             185.8 ps
``pclk``   183.4 ps             98.1 ps
=========  ===================  ===================

Balance your tree to these figures when you use the grade. At SS the
transmit stages lead that mean by 25 to 31 ps and trail it by 11 to 15 ps.

================  ====================  ===================  ====================
workload          standard cells (TT)   SRAMs, estimated     SRAMs, drop analysis
================  ====================  ===================  ====================
``full``          25.937 mW             37.984 mW            50.560 mW
``pass1``         11.345 mW (43.7%)     13.244 mW            36.829 mW
``idle``          3.501 mW (13.5%)      1.418 mW             30.358 mW
================  ====================  ===================  ====================

The SRAM columns follow the rules of ``pnt`` with the power of an enabled
cycle scaled by 1.2 / 1.1 (2.73 mW for each 256 x 64 macro and 1.64 mW for
the log), and with the clock energy and the enabled cycles counted in
windows of 833 ps cycles. At 1.25 times full-load power the grade takes
1.34% on VDD and 1.80% on VSS of the specification's 3% per rail, fed at
its bump footprints. ``build/pnt_1200/handoff/pnt_power.txt`` gives every
workload.

Versions
--------

``ID[3:0]`` gives the version of the function. Software that must run on
earlier versions reads ``ID`` first.

=======  ========  ================================================================
version  release   difference for software
=======  ========  ================================================================
4        3.0       none in registers; the cases of version 3 below are mended
3        2.1       ``STATUS[3]`` (``EVENT``), set by every step of an event
                   counter and cleared by a read of ``STATUS``. A write of
                   ``idle`` that the core takes in a block's cycle 0 can give
                   that block wrong output, a block whose projection ends in
                   its deadline cycle is abandoned and logged, and a ``CTRL``
                   write taken as a projection ends shifts the logged blocks
2        2.0       a write to an event counter clears it; ``STATUS[3]`` reads 0
1        1.0-1.2   a write to an event counter ends with PSLVERR
=======  ========  ================================================================

A ``STATUS`` read that ``presetn`` cuts after the core took it clears the
flag and loses the answer, so an event can be lost to a monitor that polls
``STATUS`` (the interface guide's "Where requests meet").

Release 3.0 respins the base layers of both grades. Its abstract ``pnt.lef``
is byte for byte that of release 1.2 (``make abstracts-equal``), so the block
replaces earlier releases in place, but placement, the clock tree, the
netlist, the SPEF, the timing views, the SDC and the scan and spare lists are
new: take them together from the grade's ``handoff/`` folder. The spares are
listed in ``pnt_spares.csv``; a metal-only change uses them and changes no
base layer or the abstract, and the version field is wired from tie cells, so
such a change also sets a new ``ID[3:0]``.

Not signed off or not checked
-----------------------------

No level is signed off. For each grade, the sign-off command passes every
group but ``mutants``, which stands in ``signoff/pending`` with its figure: the
testbench catches 23 of 30 mutants against the bar of 26, because the
survivors change no output that the ports show (``runs/mutants.rst``). Four
of the seven are shown by the project's own checks to change no output, a
kind that the sign-off command's own rules replace, but its analysis ran out
of time on them, so the row's reason is the tool's; the project's checks
stand in for them. One of these proofs (mutant 4) assumes that ``clk`` has
at least one rising edge between two rising edges of ``pclk``, as the
specified clocks give whenever both run. The timing, power, drop, DRC
and LVS of the block pass.

The following were not checked for the hand-off:

* The GDS holds no metal fill. The platform has no density rules and the
  flow's fill step copies the routed layout unchanged.
* The SRAM cells in the GDS are empty, so DRC and LVS of the full GDS rest on
  the abstracts.
* In ``shift``, OpenSTA passes no rising edge through a clock gate whose test
  enable is held high, so the read-back of ``pnt_shift.sdc`` times only the
  registers outside clock gates and the ports that reach them, on both sides
  alike. Sign-off times the rest.
* No test patterns were generated. Scan is checked by a shift simulation of
  every chain and by tracing the chains in the netlist.
* The drop in the package and bumps is outside this block.

The figures on this page come from the release run of 043d95c, but for the
damaged read-backs, which name their own run.
