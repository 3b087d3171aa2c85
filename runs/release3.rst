Release 3.0: sequencer mends in a respin
========================================

Release 3.0 carries version 4 of the function: version 3 (the ``EVENT`` flag
of release 2.1, until then a patch of the ECO levels) in the sources, and
three mends of the sequencer. Both grades are laid out again from the RTL.

Three faults of the sequencer
-----------------------------

Each was present in release 2.0 and in release 2.1, whose change did not
touch these lines, and each was shown on the released RTL before the mend.

#. A block admitted in the cycle in which the core takes a write of ``idle``
   lost its third pair. Admission reads the mode one cycle late, while the
   input gate's enable read only the requested modes and the receiving slots:
   in the admission cycle both requests were already ``idle`` and the slot was
   not yet receiving, so ``g_input`` and ``g_pilot`` held back the edge that
   ends the block's port cycle 2. Buffer word 2 and the head UW correlation
   took pair 1 again, the head angle was wrong, and 1 to 241 of the block's
   ``eq1`` pairs (and its ``eq2`` pairs in ``full``) were off, with no counter
   or flag. At the APB port this is a ``CTRL`` write whose setup comes about 25
   ``clk`` cycles before the block's first pair. The gate schedule check
   carried the same expression as the RTL and so passed. Mend: the admission
   cycle is part of the input gate's condition (2557057); the gate check now
   takes "a block being received, from its first pair" from the schedule's
   text (5de6d25).
#. A block whose last decision beat came in its cycle 1273 was abandoned at
   its deadline and logged in the same cycle: the projection's result met the
   deadline, and the log selection, the log drop count and the log count
   step took the block as finished. Mend: a result in its block's deadline
   cycle is not taken as finished (2557057). A last beat in cycle 1272 or
   earlier is processed, from 1273 on abandoned.
#. A ``CTRL`` write that the core took in the cycle of a projection end
   dropped that projection's step of the log count, since the step stood in
   the else arm of the configuration load. Mend: the interval loads apart,
   and only a restart (a ``LOG_CTRL`` write) takes precedence over the step
   (2557057).

``ID[3:0]`` reads 4, so software can tell the mended block from version 3.

Tests
~~~~~

Each test was run on a scratch copy of the RTL with only its own fault put
back, where it failed, and on the mended RTL, where it passed, at 909 and 833
ps (commits 313db34 to 64bca05):

.. list-table::
   :header-rows: 1
   :widths: 6 12 40 42

   * - fault
     - run
     - stimulus
     - on the copy with the fault
   * - 1
     - ``mode_change``
     - a write of ``idle`` against a block start at 12 offsets, from ``full``
       and from ``pass1``
     - 14 failures, such as "eq1 block: 181 of 256 pairs differ"
   * - 2
     - ``log``
     - the last beat held back to each of cycles 1258 to 1279; 1272 and 1273
       again with ``INTERVAL`` = 2 and with the log full
     - ``LOG_COUNT`` 0x20 where 0x1e is expected; with the sweep left out, a
       wrong ``LOG_LO`` (``INTERVAL`` = 2) and ``LOG_DROP_COUNT`` 0x4c where
       0x4a is expected (log full)
   * - 3
     - ``log``
     - a ``CTRL`` write against each projection end of an 11-block burst,
       ``INTERVAL`` = 3
     - 8 failures: block 8 logged where block 7 is expected

The bench model no longer matches ``eq2`` output to a block abandoned long
before (3c77e73), which the deadline sweep needed. The twelve runs took 6.8 s
of simulation against 6.4 s before. ``make enables-admission-bad`` runs
``mode_change`` with the gate check on a copy whose input gate misses the
admission cycle and sees ``g_input`` fail (2 violations); the mended RTL
passes ``make enables`` in all twelve runs.

Metal or a new run
------------------

The three mends and version 3 could have been made in metal on release 2.1's
layouts, as the change ``eco2`` was: the admission term is one gate on the
input gate's enable, the deadline mask six gates, and the log count's
priority a few gates on the select of eight flops. A new run was chosen
because it puts one RTL source into the delivered levels of both grades: the
testbench, the equivalence of the final netlist and the sign-off command then
judge that source rather than a patched copy, the bench keeps its twelve runs
with no extra bench on every level, and no figure of a metal change stands
open (``cells_added`` of sign-off and the idle rise through coupling of
release 2.1). The cost is a new set of base masks. The spare cells stay for a
later change in metal. The change ``eco2``, its plans and scripts stay in
``eco/`` and run at the tag ``v2.1``.

Layout runs
-----------

The flow is that of release 2.0 with four threads; both grades side by side
took about two minutes each from synthesis to GDS.

First run (RTL of 2557057): ``signoff run --only slack,electrical,clocks``
on ``pnt`` passed slack and clocks (setup +27.3 ps, hold +10.2 ps) and failed
``electrical``: ``rst_n`` met logic with no buffer. Timing-driven global
placement had left a repair buffer (``rebuffer4824``) as the only load of
``rst_n``, the port buffer step took it for the port's own, and a repair
before the clock tree took it out. The step now counts only the port
buffering's buffers and its own (0931c0b). On ``pnt`` it then restores five
(``dec_tag[2:0]``, ``presetn``, ``rst_n``); on ``pnt_1200`` none, and that
layout came out byte for byte the same.

Second run (flow of 0931c0b), ``signoff run --only slack,electrical,clocks``:

==============  ==========  =========  ============  =======================
level           setup       hold       electrical    SLVT
==============  ==========  =========  ============  =======================
``pnt``         +22.7 ps    +8.3 ps    pass          0
``pnt_1200``    +17.5 ps    +8.6 ps    pass          796 cells, 1.73%
==============  ==========  =========  ============  =======================

Release 2.0 gave +28.9 / +11.2 ps and +22.1 / +9.4 ps.

The first whole ``make signoff`` (33f7b9c) failed the release's drop goal on
``pnt``: 1.88% on VDD at 1.25 times full load against 1.80%, where all eleven
feeds of the SRAM clocks stood at the two leaf buffers of the block clock
(``runs/signoff_release.rst``). With the feeds on rails of their own (043d95c)
the drop is 1.30% and 1.61% on ``pnt`` and 1.34% and 1.80% on ``pnt_1200``,
and the release run on a clean checkout of 043d95c gave SIGNOFF OPEN on both
grades with only ``mutants`` open: setup +22.8 and +20.5 ps, hold +9.2 and
+10.5 ps. The spare set covers
every control flop within 10 um: 71 regular and 30 control groups, 1,883
spares and 202 group ties on ``pnt``; 71 and 33 groups, 1,964 spares and 208
ties on ``pnt_1200`` (release 2.0: 1,937 and 206 on both).

Figures at the ports
--------------------

The documents' figures of when an event shows at the ports come from these
simulations of the bench on the RTL of 2557057:

* A module bound into the design printed the cycles of the slot release and
  of the last output pair: the read end, and the buffer's release, come 6
  cycles before the last ``eq1`` pair of a ``pass1`` block and 8 before the
  last ``eq2`` pair of a ``full`` block, and ``STATUS[2]`` reads 1 from a
  block's cycle 2. A probe from the ports, with a new burst's cycle 0 swept
  against the last pair of the block that held the lowest busy buffer,
  confirmed it: cycle 0 at the last ``eq1`` pair - 6 takes that buffer, - 7
  the next one; - 8 and - 9 for ``eq2``. The same probe found no stimulus in
  which every buffer is busy at a block start, and release 3.0's README and
  design review concluded from it that the refusal of a block for want of a
  buffer cannot be reached. That conclusion was wrong: the probe only moved a
  new burst's cycle 0, and an early ``rx_sob`` that drops a block while the
  other five buffers are held gets the block that it starts refused (the
  specification, "Bursts and gaps"). The two documents were corrected after
  the release; no run was made for it.
* Over the runs ``reset_core``, ``reset_both``, ``errors`` and ``regs``, the
  core took the configuration resent after ``rst_n`` 5 ``pclk`` edges after
  ``rst_n`` rose, at most 54 ns; a first edge too close to the rise adds
  one, hence the bound of 6 ``pclk`` cycles in the specification.

After the release: ``presetn`` over an error response
------------------------------------------------------

A copy of the RTL whose APB reset leaves the response's error flag as it was
passed every test of continuous integration. The bench gained a check and a
sweep for it (``doc/verification.rst``, "APB reset over an error
response"), with no change to the RTL. Runs at commit 6153471:

* ``reset_apb`` on the RTL: pass; 5 of the 8 accesses of the sweep were
  answered while ``presetn`` was low, and no check missed.
* ``make pslverr-reset-bad`` (the same run on the copy): the bench fails
  with 18 misses, from the ``pclk`` edge at which ``presetn`` rose to the
  next access, at one offset of the sweep. The four-state reset run passes
  that copy (48,605 output checks, no miss).
* Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
  groups in continuous integration: all pass but ``mutants``, which gave the
  same draw and survivors as the release run (22 of 30, sign-off's proof of
  mutant 26 having run out of time).
* Sign-off's ``gatesim`` group on a layout rebuilt from that commit: 24 of
  24 runs passed (522 s).
* ``make enables`` with the run ``reset_apb``: no memory-enable or
  clock-gate violation.
