Idle power
==========

Idle standard-cell power came out at 15.8% of full load on the first final
layout (``runs/power_first.rst``), against the specification's 15%. Almost
all of it is the transmit bus, which toggles at 50% in every workload and has
neither a reset nor a clock gate: its 512 scan flops draw 1.33 mW, buffers on
the transmit path and its clock branch 1.73 mW, hold buffers 0.18 mW and the
polarity inverters 0.23 mW, of 3.60 mW in all.

Three attempts were made on a trial branch of the flow, each on a layout
rebuilt from the same netlist and measured with ``make power`` (TT, extracted
wires). None of them is in the landed flow, because the best one still
misses the target by 0.05 points and its layout had no sign-off run by the
time of landing.

Causes found
------------

* Timing-driven global placement put 300 ``BUFx2`` and ``BUFx3`` repeaters on
  the 256 nets between the two stages, although that path has over 600 ps of
  slack. They come from the placement's wire estimate, which prices every
  signal wire at the platform mean of 32 ohm/um and ignores the M5 to M7
  layers that the crossing is meant to use.
* The polarity inverter of each bit (the scan flop has only QN) was placed
  beside the second stage, so the weak first-stage output drove the whole
  137 um crossing and needed the repeaters for slew.
* The first stage is clocked up to 13 ps after the mean arrival, and its
  inputs may change at the mean clock edge, so hold repair put two or three
  delay cells on every ``tx_in`` bit.
* The crossing's wire itself, about 23 fF a bit at 50% toggle, draws about
  0.83 mW in idle. No change of buffering removes that part.

Attempts
--------

======================================================  ======  ======  ======
layout                                                  full    idle    share
======================================================  ======  ======  ======
landed flow, rebuilt on the trial branch                23.310  3.597   15.4%
1: repeaters removed, an ``INVx4`` beside each first    23.646  3.593   15.2%
   stage flop, crossing routed on M5 to M7
2: as 1, and the first stage's clock branch fed from    23.537  3.542   15.05%
   one level higher, 25 ps early
3: a latency request to the tree builder at the first   --      --      worse
   stage (the tree was rebuilt with 110 ps more
   insertion and 4,600 hold cells)
======================================================  ======  ======  ======

Power is in mW. The full-load figure moved by 0.2 to 0.3 mW between rebuilds
of unchanged logic, which is the noise of this comparison. Timing of the
second attempt was clean at both corners in the flow's final report (setup
+24.3 ps at the slow corner, hold +6.6 ps at the fast one). A sign-off run
of slack, electrical and clocks on the first attempt passed slack and failed
electrical on 20 ``scan_en`` pins, which the landed ECO now repairs, and on
the missing port buffers of the two reset inputs, which the landed flow
shows too on the same netlist (``runs/signoff_first.rst``).

The target stays open in ``signoff/pending`` with the landed figure of
15.4% from ``make signoff``. The next
step is a clock branch of its own for the first stage, which would remove
most of the remaining hold cells (about 0.1 mW by estimate), together with
the first two changes after they pass a sign-off run.
