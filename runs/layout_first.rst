First routed layout
===================

The netlist at K = 6 was taken from the placement through the clock tree,
global and detailed routing, the routed ECO, the final report and the GDS with
``make -f flow/flow.mk handoff FLOW_THREADS=8``, and signed off with the
layout and timing groups::

    signoff run signoff/pnt.toml --only placement,macros,grid,routing,antenna,slack,
      clocks,electrical,sdc,constrained,exceptions,parasitics,corners --out build/f3/signoff

The third and fourth runs added ``drc,lvs`` to the list.

The whole flow takes about four minutes, and each sign-off run about 17.

Scan enable of the inferred gates
---------------------------------

Synthesis ties the test enable of the 778 clock gates that it infers low, so
their flops would not shift. The scan swap now connects every gate's ``SE`` to
``scan_en`` and removes the ties::

    scan swap: 778 clock gates moved to scan_en, 778 ties removed

Hold before repair
------------------

The first tree, with a hold margin of 15 ps, left 4,203 endpoints missing hold,
and the repair stopped at its cap of 9,835 hold buffers with -143 ps still
open. The misses of the next tree, 1,270 endpoints before repair, lie mostly
on the APB clock and behind the ports:

===========================================  =========  ===========
endpoints                                    count      worst ps
===========================================  =========  ===========
APB registers, ``D`` and ``SI`` (``pclk``)   342        -290
log pointers and read pins (``pclk``)        64         -304
transmit pipeline first stage (``tx_in``)    256        -31
sample and decision capture                  108        -54
shift paths on ``clk`` (``SI``)              58         -57
SRAM write data and address                  75         -27
===========================================  =========  ===========

The APB clock carries 300 ps of hold uncertainty on every path in the
functional mode, and the timer checks the ``SI`` pins there too, although
``scan_en`` is held at 0 (the same check is seen in sign-off's timer). Every
``pclk`` register therefore needs about 300 ps of delay on both inputs. The
delay cells ``HB2xp67`` to ``HB4xp67`` are freed for the hold repair after the
tree, which gives about 100 ps a cell at the slow corner against 30 for
``BUFx2``. The chains are now stitched clock net by clock net, so that
neighbours share a branch of the tree, and the hold margin is 5 ps. The misses
before repair fell to 995 endpoints in the last run, and the repair closed
them with about 3,500 cells.

Early clocks at the SRAMs
-------------------------

The tree builder balances each macro with the registers. The first tree had
the macros from -11 to +8 ps of the mean at the slow corner, but that was
before the parasitics of the macro nets were estimated. With them, every macro
arrived 27 to 44 ps after the mean at the fast corner: the ``ICGx1`` of each
macro gate drives the 25 fF clock pin of the macro alone. The script
``flow/macro_clocks.tcl`` now sizes each macro gate to ``ICGx4``, takes out
the buffers between gate and macro, and feeds a gate that clocks its macro
alone through a buffer of its own from higher up its branch, one step at a
time, until the pin leads the mean by 40 ps at the fast corner. In the final
layout the macros lead by 29 to 55 ps at the fast corner and by 43 to 90 ps at
the slow one. Before the hold repair no SRAM pin on ``clk`` misses hold; only
the seven read pins of the log, on ``pclk`` and its 300 ps, do.

Routing and the ECO
-------------------

Global routing ends with no overflow (15,667 tracks over after the first
routes, 3 after three extra passes, 0 in the final report, tightest spot at
103% of what detailed routing can fill). Detailed routing ends with 0
violations after 5 passes. ASAP7 has no antenna rules, so the antenna check
finds nothing.

The ECO stage first timed the routed layout through ``extract_parasitics``
alone. The router reads such an extraction only through a SPEF file, so the
ECO's figures were those of wires it could not see (-36 ps of hold) and its
repair ran on placement estimates. It now writes the SPEF and reads it into
each corner. On the current layout it finds +18.26 ps setup and +4.25 ps hold
and changes nothing. A trial with a hold target of 12 ps, run by hand on the
same database, added 1,545 hold buffers, routed 4,737 nets again with 0
violations and reached +12.21 ps hold, with setup unchanged.

First sign-off
--------------

All groups passed except ``electrical``::

    FAIL  electrical   16 of 19 items passed, 263 s
            fail slew/func/SS: 29 pins over; worst load_slew20416/A 0.3011 ns (at most 0.25),
              u_pass2.input_coef[47]$_DFFE_PP_/SE 0.3007 ns (at most 0.25)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]

The 29 pins are one branch of the ``scan_en`` tree, 28 ``SE`` pins behind
``rebuffer2105``, which the repair had sized against estimated wires. The
repair now aims 20% inside the slew and load limits (``SLEW_MARGIN``,
``CAP_MARGIN``). The stitch connected the last flop of each chain straight to
its ``scan_out`` port and left the netlist's port buffer behind with no load,
so every scan output now gets a buffer of its own. The second run then gave
``SIGNOFF PARTIAL`` with all 12 groups passed.

Third sign-off
--------------

The third run added ``drc`` and ``lvs``, on a layout whose stitch had been
rebuilt (the same chains, a fresh placement). Both passed, and ``electrical``
failed again on one branch of the ``scan_en`` tree::

    FAIL  electrical   17 of 19 items passed, 282 s
            fail slew/func/SS: 19 pins over; worst u_basis.access_wdata_q[33]$_DFFE_PP_/SE
              0.2531 ns (at most 0.25), u_sequencer.log_wr_valid$_DFF_P_/SE 0.2531 ns (at most 0.25)
    PASS  drc          3 of 3 items passed, 505 s
            note: 59367 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 223 s

The ECO had read the same extraction and counted no pin over a limit. The
router's timer leaves the slew, load and fanout limits of a net under case
analysis unchecked, and ``scan_en`` is held at 0 in the functional mode and at
1 in shift, while sign-off checks them in both. On the same database it counts
0 pins with the case analysis and exactly sign-off's 19 without it. The ECO now
counts the misses with the case lifted and runs the design repair once more
that way. It found the 19 pins, added 5 buffers, sized 6 cells and routed 16
nets again with 0 violations::

    eco: setup 18.26, hold 4.25, 19 pins over a slew, load or fanout limit
    eco: 16 nets to route again
    eco: setup 18.34, hold 4.24, 0 pins over a slew, load or fanout limit

=====================  ==========  ==========  ==========  ==========
figure                 first       second      third       fourth
=====================  ==========  ==========  ==========  ==========
setup, func, SS        +16.5 ps    +21.9 ps    +25.5 ps    +25.5 ps
setup, func, TT        +184 ps     +190 ps     +187 ps     +188 ps
hold, func, FF         +2.5 ps     +6.0 ps     +5.0 ps     +5.1 ps
hold, func, SS         +6.6 ps     +19.7 ps    +18.5 ps    +18.5 ps
setup, shift, SS       +56.6 ps    +57.3 ps    +56.5 ps    +56.5 ps
clock skew             31.0 ps     31.1 ps     30.7 ps     30.7 ps
port register skew     14.6 ps     15.6 ps     15.5 ps     15.5 ps
clock slew             31.7 ps     26.2 ps     27.0 ps     27.0 ps
placed cells           49,615      50,511      50,513      50,518
cell area              6,742 um2   6,820 um2   7,027 um2   7,028 um2
utilization            54.9%       55.2%       56.0%       56.0%
router violations      0           0           0           0
electrical             fail        pass        fail        pass
drc and lvs            not run     not run     pass        pass
=====================  ==========  ==========  ==========  ==========

The fourth run gave ``SIGNOFF PARTIAL`` with all 14 groups passed, drc and lvs
included. TNS is 0 in every mode and corner of every run. Global routing ended with no
overflow and detailed routing with no violation in each.

Not checked
-----------

Power, IR drop, the testbench on the routed netlist, equivalence of the routed
netlist and the crossings were not part of these runs. The netlist is the
synthesis of commit 1297763, so the change to the sequencer in commit e5c74e9
is not in this layout. The SRAM timing views
are typical only, so every path through a macro is an estimate.
