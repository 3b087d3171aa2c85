Change eco2: event flag and version 3
=====================================

Release 2.1 adds one sticky flag, ``STATUS[3]`` (``EVENT``), to the routed
layouts of release 2.0 and sets ``ID[3:0]`` to 3. The base masks of release
2.0 are made, so the change is made in metal from M1 up with the spare cells
that release 2.0 placed for it. Every cell of release 2.0 stays where it is,
fill included.

The function of this change is in the sources since release 3.0, whose layouts
are a new run, so the patch no longer applies to them. The plan, patch and
scripts in ``eco/`` and the targets with ``ECO=eco2`` run at the tag
``v2.1``.

Function
--------

The flag is set in every ``clk`` cycle in which ``DROP_COUNT``,
``ABANDON_COUNT``, ``TAG_COUNT`` or ``LOG_DROP_COUNT`` takes a step, whether
or not the counter is saturated. A read of ``STATUS`` that the core takes
returns the flag as it stood and clears it, and an event in that same cycle
sets it again. A counter clear leaves the flag alone and ``rst_n`` clears it.
A read of ``STATUS`` while the core is in reset ends with PSLVERR at the APB
side and never reaches the core. The interface guide of the patched copy
gives every case in its section "Where requests meet".

In the patched RTL the flag is ``u_sequencer.event_q``, in the counters'
block of the sequencer and on their clock (``gclk_blk``)::

  any_step    = drop_step != 0 || abandon_step != 0 || tag_error || log_drop_step != 0
  status_read = cmd_take && !cmd_write && cmd_addr == ADDR_STATUS
  event_q    <= rst ? 0 : any_step || (event_q && !status_read)

``STATUS`` reads ``{28'd0, event_q, any_busy, mode_in_force}``, and the
response register ``rsp_local_rdata[3]`` takes bit 3 in the cycle of the
read, as the other bits do. ``eco/eco2.patch`` holds the RTL, the testbench
and this interface change. Make applies it to a copy in ``build/eco2/src``.

Nets of the change
------------------

Synthesis keeps the register names and nothing else, and none of the
released netlist's nets carries ``any_step``, ``drop_step != 0``,
``abandon_step != 0`` or ``status_read``. The step counts are folded into
the counters' adders. The nets that do exist are the per-slot terms that feed
those adders: ``admit_refused``, ``drop[5:0]``, ``abandon[5:0]``,
``tag_error`` and the log-drop condition, each in one or both polarities,
and the decode ``cmd_addr == ADDR_STATUS``.

``eco/eco2_plan.py`` finds them by function. ``eco/eco2_probe.patch`` adds
a register on each term to a copy of the patched RTL, and the copy is
synthesized. The script then evaluates both netlists on 16,384 random states
of the registers, ports and memory outputs, matched by register name, and
takes the released net that equals each term or its complement. Multi-bit
registers take whole words that are often zero, all ones, one-hot or small,
because a uniform draw almost never hits a 12-bit address decode and would
match it to a constant net. A term with no net, or a constant term, stops the
script. The match rests on simulation alone; the equivalence of the final
netlist with the patched RTL proves the result.

With ``QN`` the flag flop's output, ``R`` the core reset and ``S`` the status
read, the change builds::

  no_step = AND of the complements of the 15 step terms (NOR2 for a pair that
            exists only in true polarity, then a tree of AND2)
  S       = NOR2(not address, NAND2(cmd_take, cmd_write_q QN))
  kept    = OR2(QN, S)                 flag not kept, or read
  idle    = AND2(no_step, kept)        no event and no kept flag
  D       = NOR2(idle, R)
  read    = NOR2(QN, NAND2(S, not R))  flag in a read, out of reset
  rdata3  = OR2(old D of rsp_local_rdata[3], read)

The old D net is found by following ``rsp_local_rdata[3]``'s D pin back
through any buffers, so a hold buffer on that pin stays in the path. The
version moves the read-mux input of ``ID[0]`` from ``u_apb.u_id_bit0``
(TIELO) to ``spare_id0_tiehi_0`` beside it.

``make eco-plan ECO=eco2`` builds the plan again from the released layout
and compares it with the committed ``eco/eco2_edits_pnt.tcl`` or
``eco/eco2_edits_pnt_1200.tcl``. ``make eco-plan-bad`` shows the comparison
failing on a changed plan.

Clock and enable
~~~~~~~~~~~~~~~~

The flag sits on ``gclk_blk``, the sequencer's gated clock from ``g_seq``,
whose enable is ``en_seq | core_rst | apb_rst_clk``. ``en_seq`` is a
register, so the gate is open in a cycle when ``need_seq`` was high one cycle
before. That covers every cycle in which the flag can change:

* A counter step is counted on the same clock, so the gate is open in every
  cycle with a step, or the counters would lose it too.
* A read is taken in the cycle in which ``cmd_valid`` is high. The cycle
  before it holds ``cmd_wake`` (the synchronized request), which is part of
  ``need_seq``, so the edge that clears the flag runs.
* The reset cycles hold ``core_rst`` in the enable itself.

The flop's clock pin joins the leaf of that tree nearest to it among the
leaves that clock a counter or ``rsp_local_rdata``. The tree gains that one
sink and nothing else.

Spares and scan
~~~~~~~~~~~~~~~

The flag is the ``SDFHx1`` of the control group nearest to the centre of the
step terms' drivers and the response register. Each gate is the free spare
of its kind nearest to the centre of its inputs' drivers and the flop, so
regular groups serve where they are closer. The change takes 24 spares and
one version tie on each grade. ``eco/eco2.tcl`` prints each spare with its
kind and distance, and writes them to ``eco2_spares_used.csv``, from which
the spare check and the hand-off list of the level are made.

The flag joins the scan chain whose flop is nearest to it: between two
neighbours ``P`` and ``N`` of that chain, ``N``'s scan input net moves to the
flag's scan input through a spare delay cell, the flag's QN drives ``N``'s
scan input, and the flag's scan enable joins ``N``'s. That chain grows by one
flop and one inversion, and ``eco/eco2.tcl`` updates the chain list. The
delay cell is there because ``P`` can sit on another gated clock whose leaf
arrives first: the first layout of the change had 0.3 ps of hold on that
path at the fast corner without it.

Routing and timing
~~~~~~~~~~~~~~~~~~

The spares and their tie nets carry ``dont_touch``, which the database
honours on a connection. ``eco/eco2.tcl`` clears it on a spare instance only
while it moves one of its pins, clears it on each tie net that loses a pin,
and sets it again on every tie net that still ties a spare. It routes the nets
whose pins changed and the tie nets that lost pins, by incremental global
route and detailed route on the routed database, then extracts and times both
corners. No stage that sizes or inserts cells runs. The script stops if any
cell of the start layout is added, removed, moved, resized or turned.

Counts
~~~~~~

The used flop is on a gated clock, so ``make counts`` traces it with the
other flops. The 31 spare flops left stay counted as ungated.
