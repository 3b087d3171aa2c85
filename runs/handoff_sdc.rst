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

Release 2.0
-----------

The review of release 2.0 found (finding 3) that the tolerance had moved from 3
to 5 ps at commit 7412e02 because ``func`` at SS on ``pnt_1200`` read 3.14 ps
apart once the spare cells were in, with no account of where 3.14 ps came
from and no proof that the check still caught a wrong budget. Commits 7d8fb7e
and 227b28a derive the figure from the layout instead.

What one SDC cannot express
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints count every port budget from the register nearest
the mean clock arrival at the corner being timed (``at_mean_arrival`` of the
sign-off tool's ``sdc.tcl``). A hand-off SDC serves both corners and can name
one register a clock, the one whose arrival lies nearest the mean at both
corners. Where the two differ, every budget of that clock moves, at that
corner, by the difference between the two registers' latencies: the late
latency for setup and the early one for hold. An input delay adds to the
reference's arrival, so a later reference lowers an input's setup slack and
raises its hold slack; an output delay is checked at the reference, so a later
one raises an output's setup slack and lowers its hold slack.

The session that writes each hand-off SDC, with both corners loaded, now
derives both registers of every clock and corner and their latencies
(``scripts/handoff_sdc_reference.tcl``, written to
``build/GRADE/handoff/work/sdc_MODE_reference.txt``). It stops if the register
that it finds nearest at both corners is not the one that the constraints
took. These are the registers of ``func`` from ``make handoff`` at commit
227b28a, on the release 2.0 layouts of both grades (built by ``make synth
final`` at b1f7046, the commit of tag ``v2.0``, and copied unchanged), with
latencies in ps, early / late (the pin is each register's ``CLK``)::

    pnt_1200 pclk SS  hand-off u_apb.resend_pending_q 172.0801 / 202.1745
                      own      u_apb.basis_wdata_lo_q[12] 169.1810 / 205.3127
                      shift    2.8991 / -3.1383
    pnt_1200 pclk FF  hand-off u_apb.resend_pending_q 90.6920 / 105.5874
                      own      u_apb.state_q[1] 90.4770 / 105.3148
                      shift    0.2150 / 0.2726
    pnt_1200 clk  SS  hand-off u_pilot.u_cordic.x[1][16] 300.9941 / 360.7019
                      own      u_pilot.u_cordic.z[1][12] 300.5983 / 361.0650
                      shift    0.3959 / -0.3630
    pnt_1200 clk  FF  hand-off u_pilot.u_cordic.x[1][16] 163.3716 / 193.5486
                      own      u_pass2.u_rebuild_even.product[2][12] 163.2379 / 193.6195
                      shift    0.1337 / -0.0708
    pnt      pclk SS  hand-off u_apb.basis_wdata_lo_q[1] 173.7960 / 207.0626
                      own      u_apb.basis_wdata_lo_q[1] 173.7960 / 207.0626
                      shift    0.0000 / 0.0000
    pnt      pclk FF  hand-off u_apb.basis_wdata_lo_q[1] 91.0258 / 107.4277
                      own      u_apb.basis_wdata_lo_q[23] 90.3894 / 108.0686
                      shift    0.6364 / -0.6409
    pnt      clk  SS  hand-off u_basis.p2_odd[23] 298.3528 / 354.6726
                      own      u_pass2.input_coef[36] 297.4647 / 355.6002
                      shift    0.8881 / -0.9276
    pnt      clk  FF  hand-off u_basis.p2_odd[23] 160.5276 / 188.9695
                      own      u_pass2.u_derotator.table_pair[8] 159.3721 / 190.2330
                      shift    1.1554 / -1.2635

The 3.14 ps of the finding is the first row. The mean ``pclk`` arrival at SS is
187.246 ps; both registers' midpoints lie on it (187.127 and 187.247 ps), which
is why each is nearest by its own rule, but the own register's early to late
spread is 36.13 ps against 30.09 ps, so their late latencies lie 3.138 ps
apart and their early ones 2.899 ps. Every ``pclk`` port (the APB ports,
``scan_in[7]`` and ``scan_out[7]``) moved by exactly that: setup +3.138 ps on
the inputs and -3.138 ps on the outputs, hold +2.899 and -2.899 ps, every
``clk`` port by the ``clk`` row. In ``shift`` no ``pnt_1200`` register moves at
either corner; on ``pnt`` the largest shift in ``shift`` is 0.550 ps,
``pclk`` late at FF (``u_log.u_wr_ptr_sync.sync_q[3]`` against ``sync_q[0]``).

The check
~~~~~~~~~

The read-back (``scripts/handoff_compare_sdc.py``) now requires:

* every port's slack under the hand-off SDC to differ from the own by its
  clock's shift, signed by the port's direction, to within 0.01 ps
  (``HANDOFF_SDC_ROUNDING`` in ``flow/handoff.mk``: slacks are written to
  0.001 ps and latencies to 0.0001 ps, so rounding adds 0.002 ps at most);
* every port delay of the hand-off SDC to count from the register derived for
  both corners;
* the worst slacks, overall and between each pair of clocks, which may be
  those of a port path of either clock, to differ by no more than the corner's
  largest shift plus the 0.01 ps, the tolerance. It is 3.148 ps for ``func`` at
  SS on ``pnt_1200`` and never more on either grade.

A single tolerance on every figure, as before, could not be tight: a port
whose own shift is +3.14 ps hides a budget error of up to 6.29 ps in the other
direction. The shift of each port is known, so only the rounding is left to
it.

Figures of ``make handoff`` at commit 227b28a; "largest difference" is over
all figures, "port beside shift" is the largest difference of a port from its
clock's shift:

==========  =======  ======  =========  =============  ===========  ============
grade       mode     corner  largest    tolerance      largest      port beside
                             shift ps   ps             difference   shift ps
==========  =======  ======  =========  =============  ===========  ============
pnt         func     SS      0.928      0.94           0.93         0.001
pnt         func     FF      1.264      1.27           1.26         0.001
pnt         shift    SS      0.357      0.37           0.36         0.002
pnt         shift    FF      0.550      0.56           0.55         0.002
pnt_1200    func     SS      3.138      3.15           3.14         0.002
pnt_1200    func     FF      0.273      0.28           0.27         0.001
pnt_1200    shift    SS      0          0.01           0.00         0.000
pnt_1200    shift    FF      0          0.01           0.00         0.000
==========  =======  ======  =========  =============  ===========  ============

All eight read-backs of each grade passed, with the worst slacks of the
earlier runs (``func`` at SS: +17.33 ps setup and +28.38 ps hold on
``pnt_1200``, +24.15 and +27.45 ps on ``pnt``).

A budget off by more than the tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-sdc-bad`` (``scripts/handoff_sdc_bad.py``) takes the clock and
corner of the largest ``func`` shift, the first input of that clock by name,
and moves its largest input delay by the tolerance and 1 ps, up in one copy of
``pnt_func.sdc`` and down in another, then requires the read-back to fail on
that port. At commit 227b28a both copies failed on both grades::

    pnt_1200: handoff-sdc-bad: budget_raised, the budget of apb_paddr[0] +4.148 ps off, failed as it must:
      handoff sdc: port setup apb_paddr[0] slack 2811.567 ps in the hand-off SDC, 2812.577 ps in the own, -1.010 ps apart where the reference register gives +3.138 ps
      handoff sdc: FAIL, func slow, 1 differences, setup +17.33 against +17.33 ps, hold +28.38 against +28.38 ps, within 3.14 ps (tolerance 3.15), ports within 4.148 ps of their shift (rounding 0.01)
    pnt_1200: handoff-sdc-bad: budget_lowered, the budget of apb_paddr[0] -4.148 ps off, failed as it must:
      handoff sdc: port setup apb_paddr[0] slack 2819.863 ps in the hand-off SDC, 2812.577 ps in the own, +7.286 ps apart where the reference register gives +3.138 ps, over the tolerance
      handoff sdc: FAIL, func slow, 1 differences, setup +17.33 against +17.33 ps, hold +28.38 against +28.38 ps, within 7.29 ps (tolerance 3.15), ports within 4.148 ps of their shift (rounding 0.01)
    pnt: handoff-sdc-bad: budget_raised, the budget of dec_hard[0] +2.274 ps off, failed as it must:
      handoff sdc: port setup dec_hard[0] slack 311.107 ps in the hand-off SDC, 312.117 ps in the own, -1.010 ps apart where the reference register gives +1.264 ps
      handoff sdc: FAIL, func fast, 1 differences, setup +220.21 against +218.95 ps, hold +11.55 against +11.55 ps, within 1.26 ps (tolerance 1.27), ports within 2.273 ps of their shift (rounding 0.01)
    pnt: handoff-sdc-bad: budget_lowered, the budget of dec_hard[0] -2.274 ps off, failed as it must:
      handoff sdc: port setup dec_hard[0] slack 315.655 ps in the hand-off SDC, 312.117 ps in the own, +3.538 ps apart where the reference register gives +1.264 ps, over the tolerance
      handoff sdc: FAIL, func fast, 1 differences, setup +220.21 against +218.95 ps, hold +11.55 against +11.55 ps, within 3.54 ps (tolerance 1.27), ports within 2.274 ps of their shift (rounding 0.01)

The raised copies are the ones that matter. The port's own shift leans the
other way, so its slack moved by only -1.010 ps against the own constraints.
The compare script of commit b1f7046 (5 ps on every figure) passed both raised
copies, and so did the same script with 3.148 ps on ``pnt_1200`` and 1.274 ps
on ``pnt``::

    handoff sdc: PASS, func slow, setup +17.33 against +17.33 ps, hold +28.38 against +28.38 ps, within 3.14 ps (tolerance 5)
    handoff sdc: PASS, func slow, setup +17.33 against +17.33 ps, hold +28.38 against +28.38 ps, within 3.14 ps (tolerance 3.148)
    handoff sdc: PASS, func fast, setup +220.21 against +218.95 ps, hold +11.55 against +11.55 ps, within 1.26 ps (tolerance 5)
    handoff sdc: PASS, func fast, setup +220.21 against +218.95 ps, hold +11.55 against +11.55 ps, within 1.26 ps (tolerance 1.274)

A view whose ``apb_pwdata[3]`` counts from ``u_apb.state_q[1]`` (the figures
of the passing read-back at SS, with only that line of the SDC changed) fails
on the reference alone::

    handoff sdc: port apb_pwdata[3] counts from u_apb.state_q[1]$_DFFE_PP_/CLK, not from u_apb.resend_pending_q$_DFFE_PP_/CLK, the pclk register nearest the mean at every corner

``make handoff-damaged`` at commit 227b28a failed every damaged copy on both
grades, the three SDC copies among them::

    pnt sdc_clock_period: handoff sdc: port setup tx_in[109] slack 8726.079 ps in the hand-off SDC, 7726.437 ps in the own, +999.642 ps apart where the reference register gives -0.357 ps, over the tolerance
      handoff sdc: FAIL, shift slow, 521 differences
    pnt sdc_input_delay_dropped: handoff sdc: port hold rx_data[27] is untimed in the hand-off SDC and 34.271 in the own
      handoff sdc: FAIL, func slow, 100 differences
    pnt sdc_exception_dropped: handoff sdc: worst hold slack -110.994 ps in the hand-off SDC, 27.449 ps in the own, -138.443 ps apart, over the tolerance
      handoff sdc: FAIL, func slow, 2 differences
    pnt_1200 sdc_clock_period: handoff sdc: port setup tx_in[109] slack 8780.738 ps in the hand-off SDC, 7780.738 ps in the own, +1000.000 ps apart where the reference register gives +0.000 ps, over the tolerance
      handoff sdc: FAIL, shift slow, 521 differences
    pnt_1200 sdc_input_delay_dropped: handoff sdc: port hold rx_data[27] is untimed in the hand-off SDC and 73.658 in the own
      handoff sdc: FAIL, func slow, 100 differences
    pnt_1200 sdc_exception_dropped: handoff sdc: worst hold slack -123.416 ps in the hand-off SDC, 28.378 ps in the own, -151.794 ps apart, over the tolerance
      handoff sdc: FAIL, func slow, 2 differences

Each grade's ``make signoff-grade`` now runs ``make handoff-sdc-bad`` after
``make handoff``.

Not checked in this run
~~~~~~~~~~~~~~~~~~~~~~~

* ``make signoff`` was not run; the layouts are release 2.0's, copied, and
  only the hand-off and drop targets ran.
* The sign convention of a port's shift was found on these two layouts, where
  it holds for all 834 ports at both corners to 0.002 ps. A port constrained
  against two clocks would accept either clock's shift; none is.
* A copy whose budget is off by less than the tolerance was not made a target;
  the per-port rule would catch anything over 0.01 ps, which was not tried.
* The time that the derivation adds to each writing session was not measured.
