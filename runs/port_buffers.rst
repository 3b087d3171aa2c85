Reset port buffers
==================

The first whole sign-off (``make signoff`` at 83b1f62, RTL e5c74e9) failed
``electrical`` on two ports, because ``rst_n`` and ``presetn`` reached their
reset synchronizers with no port buffer. Every other input kept its buffer,
and the layouts of the earlier netlists had buffers on both resets too.

Cause
-----

The global placement stage owns port buffering: it removes the netlist's
buffers, puts a buffer on every input and output port, and then runs
timing-driven global placement. The timing-driven placement takes out the
buffers that it counts as inner before it buffers and sizes the netlist again
(its own help says so). On the netlist of e5c74e9 it took out the port
buffers of both resets and did not put them back, since each reset drives
only four asynchronous reset pins and one inverter into the scan-mode reset
mux, with no slew or slack need. On the earlier netlists, whose reset ports
have the same loads, it kept them, so the outcome depends on the placement and
not on the port.

The loads of each reset port were listed on the 83b1f62 database of the pin
placement (``3_2_place_iop``), in one session for each row, after the port
buffering and after the timing-driven placement with the stage's own options:

====================================  =====================  =====================
step                                  ``rst_n``              ``presetn``
====================================  =====================  =====================
after ``buffer_ports``                ``input1025`` alone    ``input1024`` alone
after the placement                   5 loads, no buffer     5 loads, no buffer
placement, buffers ``dont_touch``     ``input1025`` alone    ``input1024`` alone
placement, input delay on resets      5 loads, no buffer     5 loads, no buffer
placement, ``scan_mode`` free         5 loads, no buffer     5 loads, no buffer
====================================  =====================  =====================

The placement leaves a buffer alone only when it is ``dont_touch``. Neither an
input delay on the resets nor lifting the case analysis of the scan-mode mux
changed the outcome.

Fix
---

The port buffering cannot mark its buffers ``dont_touch`` before the
placement runs, because the stock stage inserts them in the same script, so
the fix goes right after the placement, in the same stage
(``flow/port_buffers.tcl``, sourced by the stage's hook). It puts a
``BUFx3`` back at the pin of every data or reset input that lost its own
buffer, and marks it ``dont_touch`` so that no later repair takes it out.
Clocks and scan ports are left as the port buffering and the scan stitch
leave them. The reset constraints are unchanged: both resets keep their
one-period ``set_max_delay`` bound without a hold check, and their
``reset`` crossing scheme.

Run on the same 83b1f62 database after global placement, the script reports
``port buffers: 2 restored: presetn, rst_n``, and each port then drives
exactly one ``BUFx3`` that is ``dont_touch``. On the netlist with the inverted
transmit stage the placement kept both buffers, and the script reports
``port buffers: 0 restored``. The sign-off figures for the final layout are
in ``runs/README.rst``.
