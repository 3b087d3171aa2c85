First whole sign-off
====================

``make signoff`` was run from a clean checkout of commit 83b1f62 (RTL at
e5c74e9, K = 6), with the sign-off command recording its figures in
``runs/signoff.csv``. Synthesis, the layout to GDS and the hand-off views took
about six minutes, the sign-off run 20 minutes, and the project's own checks
and power runs about eight.

Sign-off
--------

::

    PASS  placement    4 of 4      PASS  slack        42 of 42
    PASS  size         2 of 2      PASS  corners      11 of 11
    PASS  structure    6 of 6      PASS  lvs           7 of 7
    PASS  design      14 of 14     PASS  routing       6 of 6
    PASS  grid         7 of 7      PASS  gatesim      24 of 24
    PASS  bench       16 of 16     PASS  drc           3 of 3
    PASS  macros      11 of 11     PASS  power         4 of 4
    PASS  coverage     3 of 3      PASS  clocks       16 of 16
    PASS  crossings    6 of 6      PASS  sdc          21 of 21
    PASS  equiv        6 of 6      PASS  ir            2 of 2
    PASS  rtl          7 of 7      PASS  goals         2 of 2
    PASS  parasitics   3 of 3
    FAIL  electrical  18 of 19
            fail port_buffers: 2 ports meet logic with no buffer or pad between: presetn, rst_n
    OPEN  mutants: all 23 of 30 caught (at least 85%), control passes
    SIGNOFF FAIL pnt (not signed off): 26 passed; failed: electrical; open: mutants

=======================  ===========
figure                   value
=======================  ===========
setup, func, SS          +19.4 ps
hold, func, FF           +7.8 ps
setup, shift, SS         +19.4 ps
clock skew               27.9 ps
port-register skew       15.8 ps
clock latency            333 ps
placed cells             51,070
utilization              56.1%
power (workload, TT)     69.4 mW
static drop              1.92%
=======================  ===========

The two reset inputs lost their port buffers in this layout. The earlier
layouts of ``runs/layout_first.rst`` had them and passed ``electrical``; the
difference is the netlist of e5c74e9, on which the flow's port buffering did
not act for the two asynchronous inputs. The fix is an ``insert_buffer`` on
each reset port in the routed ECO. It stays in ``signoff/pending``.

Project checks
--------------

======================================  ======================================
check                                   result
======================================  ======================================
counts on the final netlist             pass: 90.63% gated, SLVT 0%
scan shift on the final layout          pass: 8 chains, every bit in order
four-state reset                        pass: 48,605 checks, none unknown
memory enables                          pass: 12 of 12 runs
standard-cell power, pass 1             pass: 45.3% of full load
standard-cell power, idle               fail: 15.4% of full load (limit 15%)
======================================  ======================================

Power at TT with extracted wires, in mW: full 23.311, pass 1 10.568, idle
3.597. The idle miss and the attempts on it are in ``runs/power_idle.rst``.
The drop of the three workloads (``make ir``) is given in the README.
