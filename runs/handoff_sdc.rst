Hand-off constraints read back
==============================

The SDC views of the hand-off had been written but never read. The read-back
added at commit dd4513a times the hand-off netlist and SPEF in OpenSTA under
each SDC view and, in a second session, under the block's own constraints,
for ``func`` and ``shift`` at SS and FF. It was first run with ``make
handoff-check`` on the views that ``make handoff`` had built from the final
layout of commit 7887b47, written by the router's timer as in release 1.0.

First read-back
---------------

Only ``func`` at SS passed. Both FF sessions stopped while reading the view,
and in ``shift`` at SS every data port was timed under the block's own
constraints but none under the view::

    Error 115: pnt_func.sdc line 8448, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.
    handoff sdc: FAIL, func fast, a timing session ended with an error
    handoff sdc: port hold tx_in[0] is untimed in the hand-off SDC and 80.693 in the own
    handoff sdc: FAIL, shift slow, 1044 differences, setup +698.58 against +698.58 ps, hold +39.73 against +39.73 ps, within 1705.53 ps (tolerance 1)

Cause
-----

The router's ``write_sdc`` names the library of each port driver, and the
SS library is not loaded at FF. The ``shift`` fault comes from the clock
gates. With ``scan_en`` held at 1, the router's timer passes a rising edge
through a gate and took a gated register as the mean clock arrival for
every port delay (``u_derot1.u_derotator.g_symbol[0].u_sincos.sine[8]`` on
``clk``, ``u_apb.prdata_q[1]`` on ``pclk``). OpenSTA passes no rising edge
through a gate held open, so the reference pin has no rising arrival and
every port delay that names it times nothing. The worst slacks still agreed,
since they lie between registers.

Fix
---

Commit 17fa107 writes both SDC views in OpenSTA, on the hand-off netlist and
SPEF with both corners loaded, which is the timer that reads them back. Its
``write_sdc`` names the driver cell without a library, and in ``shift`` the
helper takes ungated registers (``u_sequencer.en_pass1`` and
``u_reset_ctrl.apb_retime_q[0]``). The ``func`` view is the same as before
apart from the driver lines and the order of a few commands.

On the same layout, ``make handoff`` at commit 17fa107 passed ``shift`` at
both corners and left ``func`` at FF 1.14 ps apart on the APB ports, over the
1 ps tolerance. That gap is between the register nearest the mean arrival at
both corners and the one nearest at FF alone, so the tolerance became 2 ps at
commit a7943e3. ``make handoff`` at commit c55309a gave the same figures.

==============  ====================  ===================  ===================
mode, corner    views of 7887b47      views of 17fa107     largest difference
==============  ====================  ===================  ===================
func, SS        pass                  pass                 0.22 ps
func, FF        view not read         pass at 2 ps         1.14 ps
shift, SS       no port timed         pass                 0.00 ps
shift, FF       view not read         pass                 0.40 ps
==============  ====================  ===================  ===================

Damaged copies
--------------

The first ``make handoff-damaged`` with the three SDC cases, at commit
a7943e3, failed as a target because one damaged copy passed. The false hold
path from ``clk`` to ``pclk`` had been dropped from ``pnt_shift.sdc``, but in
``shift`` OpenSTA finds no path from ``clk`` to ``pclk`` to time, so nothing
changed::

    sdc_exception_dropped: read-back sdc PASSED, a fault on the damaged copy: ...
      handoff sdc: PASS, shift slow, setup +698.58 against +698.58 ps, hold +39.73 against +39.73 ps, within 0.00 ps (tolerance 2)

Commit c55309a drops that exception from ``pnt_func.sdc`` instead and moves
the longer ``clk`` period to ``pnt_shift.sdc``, so that each mode has a case.
All three then failed::

    sdc_clock_period: ... handoff sdc: FAIL, shift slow, 521 differences, setup +698.58 against +698.58 ps, hold +39.73 against +39.73 ps, within 1000.00 ps (tolerance 2)
    sdc_input_delay_dropped: ... handoff sdc: FAIL, func slow, 100 differences, setup +18.33 against +18.33 ps, hold +29.18 against +29.18 ps, within 0.22 ps (tolerance 2)
    sdc_exception_dropped: ... handoff sdc: FAIL, func slow, 2 differences, setup +18.33 against +18.33 ps, hold -103.80 against +29.18 ps, within 132.98 ps (tolerance 2)

Not checked
-----------

In ``shift``, OpenSTA leaves every register behind a clock gate untimed under
both constraint sets, so the comparison covers only the ungated registers and
the ports that reach them. The figures are OpenSTA's on the flow's SPEF, not
sign-off's. No sign-off was run on these commits, since they change neither
the layout nor the block's own constraints.
