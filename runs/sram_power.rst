SRAM power by use
=================

The hand-off power table of release 1.1 gave the SRAMs 27.918 mW in
``idle``. That figure is the drop analysis's assumption: each macro's Liberty
power in the window plus 2.5 mW for a 256 x 64 macro and 1.5 mW for the log
in every cycle. In ``idle`` no macro is enabled in the window, so about
26.5 mW of it is power that the block does not draw, and a top-level budget
built from the table would carry it. ``pass1`` and ``full`` were high in the
same way, by the macros that are idle or enabled for part of the window.

Fix
---

``make sram-power`` (``scripts/sram_power.py``) reads the activity files
that ``make power`` writes for the three windows on the final layout's
netlist. For each of the eleven macros of that netlist it takes the time
that the macro's enable pin is high over the period of its clock (``ce_in``
on ``clk``, and ``wen_in`` on ``clk`` and ``ren_in`` on ``pclk`` for the
log) as its enabled cycles, and the toggles of its clock pin. Each macro is
then charged the grade's power while enabled from its limits for its share
of the window's cycles, the clock pin's energy from the view that the flow
reads (1.345 pJ a toggle in ``fakeram_256x64.lib`` and
``fakeregfile_64x64.lib``, typical only, 0.7 V), and the view's leakage of
128.9 uW. The leakage is kept because the macros leak in every cycle and the
earlier figure already held it. The drop analysis is unchanged and still
charges every macro in every cycle, and ``pnt_power.txt`` gives both
figures.

Commands, on a clone of commit 013c249 with the script added::

    make synth final
    make synth-1200 final-1200
    make power sram-power sram-power-bad
    make power sram-power sram-power-bad GRADE=pnt_1200
    make ir handoff-figures
    make ir handoff-figures GRADE=pnt_1200

Both final layouts came out byte-identical to those of release 1.1 (DEF
sha256 3703cbaabb4293f4 and c5ab1a4acc658a07), and the standard-cell power
and drop repeat the release's figures. Full load of ``pnt`` from
``build/power/final/sram_power.rpt``::

    u_basis.u_basis_p2_0.u_ram     fakeram_256x64        6144.0   7016.5   87.6%    2.189    12288   2.591   0.129   4.909
    u_buffers.u_buf0.u_ram         fakeram_256x64        3840.0   7016.5   54.7%    1.368     7680   1.620   0.129   3.117
    u_buffers.u_buf4.u_ram         fakeram_256x64        3072.0   7016.5   43.8%    1.095     6144   1.296   0.129   2.519
    u_buffers.u_buf5.u_ram         fakeram_256x64           0.0   7016.5    0.0%    0.000        0   0.000   0.129   0.129
    u_log.u_log.u_regfile          fakeregfile_64x64       48.0   7016.5    0.7%    0.010       96   0.020   0.129   0.159
    sram power: full enabled 15.334 clock 18.159 leakage 1.418 total 34.911 mW

The other three basis macros and buffers 1 to 3 repeat the rows of
``u_basis_p2_0`` and ``u_buf0``. In ``pass1`` only buffers 0 to 2 are
enabled, and in ``idle`` no macro is.

Results
-------

SRAM power in mW, before (the drop's assumption) and after (by use):

========  ==========  =========  ==========  =========
workload  ``pnt``                ``pnt_1200``
--------  ---------------------  ---------------------
\         before      after      before      after
========  ==========  =========  ==========  =========
full      46.430      34.911     50.570      37.984
pass1     33.850      12.252     36.829      13.244
idle      27.918      1.418      30.358      1.418
========  ==========  =========  ==========  =========

Each macro's clock pin toggles twice in every enabled cycle and never
otherwise, apart from a cycle cut by the window's edge, since its clock gate
opens on the same enable. Clock power plus leakage stays just under the
Liberty macro power that the power runs report for the same windows, which
also holds the energy of the address, data and enable pins:

========  =====================  ====================
workload  clock and leakage mW   power runs' macros mW
========  =====================  ====================
full      19.577                 19.930
pass1     7.292                  7.350
idle      1.418                  1.418
========  =====================  ====================

A one-time build of the RTL with the same activity harness and windows
gave the same enabled cycles and toggles for every macro in every window,
so the counts do not depend on the layout. That build is not part of the
make files.

``make sram-power-bad`` takes ``ce_in`` of ``u_buffers.u_buf0.u_ram`` out of
a copy of the full-load activity file, and the estimate fails::

    sram power: FAIL, build/power/sram_bad/activity/workload.saif has no ce_in of u_buffers.u_buf0.u_ram under TOP/pnt_tb/dut
    sram-power-bad: the estimate failed on the missing enable, as it must

By hand, it also failed on a missing activity file, on a line that it could
not read, on a file cut short and on a netlist with a renamed macro.

Not checked
-----------

* The 2.5 and 1.5 mW of an enabled cycle are the specification's estimates.
  Reads and writes are charged alike, and the pin energy of address, data
  and enables (0.35 mW at full load) is left out.
* The shares are those of the testbench's windows. In the full-load window
  the six buffers are enabled for 18,432 cycles in all, and buffer 5 for
  none.
* No window reads the log over APB, so the ``pclk`` port of the log counts
  zero in every workload.
* ``make signoff`` was not run with these targets, and the sign-off command
  was not run.
