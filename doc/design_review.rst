Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a case that failed on the plan as first written,
with the fix that the specification now carries and the test or run that
covers it. The status column gives the state at the commit named in the
README.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR1
     - Synchronous resets do not reach flops behind a closed clock gate. With
       ``rst_n`` alone in ``pass1``, projection sums and the pass-2 valid
       pipeline keep their state; from a random start a gate whose enable
       flop starts at 0 stays shut, so ``eq1_valid`` can start at 1.
     - high
     - Every unit, macro and leaf gate is held open while its domain's
       reset is asserted. The minimum reset length covers the synchronizer,
       the retiming flops and three gated edges.
     - Bench runs ``reset_core``, ``reset_apb`` and ``reset_both``; sign-off
       gate-level simulation from random starts; the four-state reset
       simulation (``make xprop``).
   * - DR2
     - Decision streams matched by order: one missing or late stream shifts
       every later block onto the wrong coefficients.
     - high
     - ``eq1_tag``, ``eq2_tag`` and ``dec_tag`` carry the buffer index. A
       stream with an unknown tag is dropped and counted in ``TAG_COUNT``.
     - Bench run ``errors`` (missing, late and wrongly tagged streams; each
       costs one block and later blocks match the model).
   * - DR3
     - No deadline on a decision stream: 33 cycles of gaps push the pass-2
       read of block n into block n+6's write, and a truncated stream holds
       its buffer for ever.
     - high
     - A block whose projection has not finished by cycle 1280 is abandoned
       and its buffer freed. ``dec_valid`` may fall inside a stream.
     - Bench run ``errors`` (gapped, truncated, late-ending streams); the
       assertion in ``pnt_buffers`` that no macro is written and read in one
       cycle.
   * - DR4
     - The log's two pointers follow different resets and the writer never
       sees full: ``presetn`` alone shows 100 entries in a 64-deep FIFO,
       ``rst_n`` alone leaves stale entries, and sustained load fills the log
       in 14.9 us with no stated outcome.
     - high
     - Either reset empties both sides through reset synchronizers. Both
       Gray pointers cross. New entries are dropped and counted when full.
       ``LOG_CTRL.INTERVAL`` selects one block in n. Reads give PSLVERR until
       both sides are out of reset. The entry layout is fixed for K = 3 to 6.
     - Bench runs ``log`` (overflow, interval, empty reads), ``reset_core``
       and ``reset_apb`` (unread entries, a read in the first cycle after
       each reset).
   * - DR5
     - After ``full`` to ``pass1``, the last ``full`` blocks keep the basis
       tables and the pass-2 port enabled for up to 1,248 cycles of
       ``pass1``. A basis write decided from stale status in ``pclk`` can race
       a block start.
     - medium
     - The mode in force changes only after the drain, and enables and power
       are judged against it. Basis access is accepted or refused in ``clk``,
       in the same cycle as admission.
     - Bench runs ``mode_change`` and ``regs``; the memory-enable script on
       every run.
   * - DR6
     - The 90% gated-flop target fails at the plan's own count of about 6,000
       flops: 512 transmit flops, synchronizers, gate enables and about 46
       sequencer flops make at least 612 ungated flops.
     - high
     - The sequencer's per-block state sits behind the block-level gate
       ``g_seq``. The ungated inventory is listed. Two-stage multiplies add
       flops that serve timing. The share is measured at the first synthesis.
     - ``scripts/gated_flops.py`` on every synthesized and placed netlist.
   * - DR7
     - Buffer clocks had no gate that works in every phase, and the macro
       Liberty charges 1.345 pJ on every clock edge, so a running SRAM draws
       about 5.5 mW at sign-off and the IR estimate reaches 2.8% against
       2.4%.
     - high
     - One clock gate per macro, enabled by its chip enable. IR is budgeted
       with the Liberty clock energy, and the M8/M9 straps are sized under
       the bumps.
     - IR estimate on the first placement with the bump sources; sign-off
       ``ir``; bench runs ``workload`` and ``mode_change`` (burst start and
       end with the macro gates in place).
   * - DR8
     - One multiply per 909 ps stage does not close within the SLVT cap: a
       16-bit multiply is about 1,040 ps at SS.
     - medium
     - Every multiply wider than 8 x 8 takes two stages. LVT and RVT first,
       SLVT only by swap.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty
       (runs/), with the SLVT share from ``scripts/vt_share.py``.
   * - DR9
     - The cycle goals read only the workload run, so a pass-1 run with 330
       cycles of latency would pass.
     - medium
     - The limits bound ``bench_max_block_cycles`` and
       ``bench_max_pass1_latency_cycles``; every run prints its worst
       ordinary block.
     - Sign-off goals over every bench run.
   * - DR10
     - A write of ``idle`` (or ``presetn``) while block n arrives closes the
       input and pilot gates at block n+1's start, so block n never gets its
       tail pilot, never starts pass 1 and never frees its buffer.
     - high
     - A mode change affects admission only. Input capture and the pilot run
       until the UW after the last admitted block has been correlated. A
       block without a tail estimate by cycle 304 is dropped and counted.
     - Bench run ``mode_change`` (``full`` to ``idle`` mid-block and
       ``presetn`` mid-block, both draining to ``idle``).
   * - DR11
     - Gates opened one cycle early cannot catch unpredictable events: the
       first ``rx_sob`` after idle loses four UW symbols, and a decision
       stream at an unknown L is misaligned against the basis table.
     - medium
     - ``g_input`` and ``g_pilot`` open while a mode other than ``idle`` is
       requested. ``rx_valid``, ``rx_sob``, ``dec_valid`` and ``dec_sob`` are
       captured by always-on flops. ``g_detect`` is open from each ``full``
       block's last pass-1 read until its projection ends and 15 cycles
       more (IM11; the specification's section "Clock gating schedule").
     - Bench runs ``mode_change`` (``rx_sob`` in the first cycle after a
       mode write completes) and ``latency`` (L = 0, 1, 100, 250, 400).

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RV1
     - A reset that asserts asynchronously changes a reset synchronizer's
       output inside the setup window of running flops of the same domain
       (handshake, log pointers), and opens clock gates at an arbitrary time,
       which can put a runt pulse on a basis SRAM clock. Timing does not see
       it.
     - high
     - Each reset synchronizer's output passes two ordinary flops of its
       clock before any logic or clock gate uses it, so the reset that logic
       sees asserts and releases on clock edges. The minimum reset length
       includes these cycles.
     - ``pnt_reset_ctrl``; bench run ``reset_both`` (assertion swept across
       an APB core access); sign-off ``crossings``.
   * - RV2
     - Mode writes waited for a block start: after the last burst a write of
       ``idle`` never took effect, and after idle a write of ``full`` left
       ``g_input`` closed when the first pair arrived.
     - high
     - Each block is admitted in the mode requested in its cycle 0, and the
       mode in force follows the requested mode at once when no higher-mode
       block is in flight. ``g_input`` and ``g_pilot`` open from the requested
       mode.
     - Bench run ``mode_change`` (``idle`` written with the link down;
       ``full`` written with the link down, then ``rx_sob``).
   * - RV3
     - ``presetn`` alone while a handshake is complete (request and
       acknowledge both 1) left the acknowledge at 1, so the next write hung
       or completed falsely; and the core kept admitting blocks in the old
       mode while the register read ``idle``.
     - high
     - While the synchronized ``presetn`` is low, the core clears its side of
       the handshake and loads the default configuration (mode ``idle``).
     - Bench run ``reset_apb`` (``presetn`` during a ``CTRL`` write's
       handshake; the next write completes and the core drains to ``idle``).
   * - RV4
     - The power plan gave each rail its own 50 um bump grid, twice the bumps
       that a 50 um pitch over the block gives, so static IR could pass on
       sources that do not exist.
     - medium
     - One 50 um bump grid over the block with VDD and VSS alternating, so
       each rail has half the sites. Straps and sign-off sources use only
       those footprints. The grid's offset is an integration item.
     - ``flow/pdn.tcl``; IR estimate on the first placement; sign-off ``ir``.

Findings of the implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - IM1
     - Synthesis ties the test enable of the 778 clock gates that it infers
       from register enables. In shift their flops receive no clock, and
       chains 0 to 3 and 7 lost every bit.
     - high
     - The scan swap connects every clock gate's test enable to ``scan_en``
       and removes the ties.
     - ``make scan-sim`` (failed on the earlier layout, passes now).
   * - IM2
     - A decision stream whose first beat came in the same cycle as the
       block's last ``eq1`` pair had no stated outcome, and L = 0 was
       ambiguous.
     - low
     - L counts from the cycle after the last pair. A first beat in the same
       cycle is refused as a stream with no waiting block.
     - Bench runs ``latency`` (L = 0 accepted) and ``errors`` (the same-cycle
       stream refused, that block abandoned, the next one correct).
   * - IM3
     - Each SRAM clock gate (``ICGx1``) drove its macro's 25 fF clock pin
       alone, so every SRAM clock arrived 27 to 44 ps after the register
       mean and its 50 ps hold had to be met by buffers.
     - medium
     - The macro gates are sized up and fed from higher in their branch, so
       every SRAM clock leads the register mean by 29 to 55 ps at the fast
       corner.
     - ``runs/layout_first.rst``; sign-off ``slack`` and ``clocks``.
   * - IM4
     - The layout's own timer checks no slew or load on a net under case
       analysis, so 19 pins of the ``scan_en`` tree were over the slew limit
       only in sign-off.
     - medium
     - The routed ECO checks and repairs the ``scan_en`` tree with its case
       analysis lifted.
     - Sign-off ``electrical`` (``runs/layout_first.rst``, fourth run).
   * - IM5
     - The transmit bus takes most of idle power, since it toggles at 50% in
       every workload with no gate: idle was 15.4% of full load on the first
       final layout.
     - medium
     - The second stage holds its bit inverted (no polarity inverters), the
       crossing loses its repeaters and runs on M5 to M7 from an ``SDFHx3``
       flop, and each stage has its own clock branch, so that the port
       paths need no delay cells.
     - ``make power`` and ``make power-groups``; ``runs/power_idle.rst``.
   * - IM6
     - The kit's scan flops keep an ``SI`` hold check that ``SE`` does not
       condition, so the APB clock's 300 ps hold uncertainty put about 1,500
       delay cells on the links of the ``pclk`` chain in the functional
       mode, where ``SI`` is never sampled.
     - low
     - The functional constraints take a hold exception from the ``pclk``
       registers to ``SI`` pins, proved by the flop's state function with
       ``SE`` low; the shift constraints still time the links.
     - ``runs/scan_hold.rst``; the testbench's check that ``scan_en`` and
       ``scan_mode`` stay low; sign-off ``slack`` and ``exceptions`` in both
       modes.
   * - IM7
     - Timing-driven global placement took out the port buffers of both
       resets on the netlist of e5c74e9, and sign-off's ``electrical``
       failed.
     - medium
     - The global placement stage puts a buffer back on every input that
       lost its own, and keeps it.
     - ``runs/port_buffers.rst``; sign-off ``electrical``.
   * - IM8
     - After a burst that ended with ``idle`` requested, the sequencer waited
       for the angle of a UW window that served no block, which the closed
       pilot gate never produced, so ``g_seq`` and ``g_pilot`` stayed open
       in ``idle`` until samples came again.
     - medium
     - The sequencer waits only for an angle whose window serves a block
       (commit ea01dd7).
     - ``make enables`` (gate schedule check, run ``mode_change``).
   * - IM9
     - Three mutants change only the clock gate schedule, and five more
       change no output for any input that the interface allows. The
       sign-off bench may not look inside the block, so none of them can
       fail a run.
     - low
     - None in the design. The gate schedule is in the specification and
       ``make enables`` checks it on every run.
     - ``make mutant-probe`` (no survivor reaches an output in 84 runs
       each); ``make mutant-prove`` (fails: no survivor decided in 25
       minutes); ``make gate-mutants`` (the three gate mutants act only
       through gate pins) and ``make mutant-prove-units`` (mutant 26 proved
       at the sequencer), both in ``make ci``; ``make mutant-prove-apb-env``
       (mutant 4's APB part proved inside the reset controller and block
       gate, in ``make ci``) with ``make mutant-prove-write-bit`` (its
       readers); ``make mutant-prove-cut`` (fails: 7, 15 and 24 undecided);
       ``runs/mutants.rst``; listed in ``signoff/pending`` with a ``tool:``
       reason.
   * - IM10
     - The flow read the port constraints before the transmit stages got
       their own clock branches, so the ports counted from a register that
       ended 13 ps off the new mean and hold repair padded every ``tx_out``
       bit.
     - low
     - The constraints are read after the branches.
     - ``runs/power_idle.rst``; sign-off ``slack``.
   * - IM11
     - Writing the gate schedule from the RTL showed four points where the
       specification's text differs from the RTL: the pilot gate also opens
       in ``idle`` for the UW windows of blocks that are not admitted,
       ``g_detect`` runs from a full block's last pass-1 read through the
       projection and 15 cycles more rather than to the stream's end,
       ``g_pass2`` passes up to 9 edges after the mode in force drops to
       ``pass1`` or ``idle``, and ``g_seq`` wakes on more conditions than
       the text lists.
     - low
     - Open against the architecture's shorter windows, with no change to
       the RTL after release. The section "Clock gating schedule" of the
       specification states the RTL's behaviour, which ``make enables``
       checks on every run, and DR11 above now points to it. Each of the
       four costs at most a few gated edges, none changes an output, and
       idle power meets its limit with them.
     - ``make enables``; ``runs/mutants.rst``.
   * - IM12
     - Idle power was put down to 263 delay cells on ``tx_in`` from a hold
       repair for the shift mode. The ``tx_in`` hold paths read the same
       in both modes, and the cells came from the global-route repair,
       which kept hold slack in hand on ``tx_in`` and ``tx_out`` bits that
       the extracted wires read 25 ps or more over hold.
     - medium
     - The transmit ports' nets are held from the global-route repair, and
       the routed ECO repairs hold on extracted wires to 11 ps only at the
       ends under it. Idle falls from 14.3% to 13.8% of full load with
       setup and hold margins kept. The shift constraints are unchanged.
     - ``runs/power_idle.rst`` (section "Hold cells on the transmit
       ports"); ``make power``; sign-off ``slack``.
   * - IM13
     - The README's status and the pending row listed every retry of the
       mutant group. The README gave 27 groups passed and 22 of 30 from
       the release run, while a later whole sign-off of the same layout
       counted 28 and 23, and the README did not say which figures came
       from which run.
     - low
     - The retries and continuous-integration times are rows of the table
       in ``runs/mutants.rst``. The README keeps the verdict, figure,
       cause, the checks that stand in and the latest try, with the counts
       of the release run that it names.
     - ``runs/mutants.rst``; ``runs/signoff_release.rst``.
   * - IM14
     - No run measured the pass-2 datapath at partial load, where activity
       can leak through shared multiplexers into idle logic that clock
       gating alone does not stop. Measured, no data cell switched between
       blocks, but the block clock reached the pass-2 basis read registers'
       leaf gates and the buffers' port-2 select flops in every empty slot
       and all of ``pass1``.
     - medium
     - Power groups for the pass-2 parts, a partial-load stimulus checked
       against the model, and an RTL change (bbb21f1): the registers take
       the ``g_rd2`` clock and the select loads only around a read. The
       datapath's floor in ``full`` with no block falls from 0.094 to
       0.015 mW.
     - ``make power-partial``, ``make power-partial-check`` and ``make
       power-partial-bad`` (the last two in ``make ci``);
       ``runs/power_partial.rst``.
   * - IM15
     - The hand-off SDC views were written but never read back. Read in
       OpenSTA, those of release 1.0 stop at FF and time no port of
       ``shift``.
     - medium
     - The views are written in the static timer on the hand-off netlist
       and SPEF, and each mode's view is timed at both corners against the
       block's own constraints, within 2 ps.
     - ``make handoff`` and ``make handoff-damaged``;
       ``runs/handoff_sdc.rst``.

Findings on the change eco1
---------------------------

The change that lets the APB clear the event counters (release 1.2) was
reviewed against the specification before the patch was written, with same-cycle
events, each reset alone and in mid-traffic, the crossing, and what the
released testbench would see differently. The cases were worked on a patched
copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - ER1
     - ``presetn`` falls during a clear while the master holds the
       transfer. The access starts again when the APB side leaves reset, so
       the counter can be cleared twice and a drop counted during the reset
       is lost, or cleared although the reset came before the core took it.
     - medium
     - No RTL change. The interface's table of meeting requests states
       both outcomes, and that the order is free.
     - ``+test=clear``: ``presetn`` at 26 offsets of a clear.
   * - ER2
     - ``rst_n`` falls after the core answered a clear but before
       ``apb_pready``. The APB side sees the acknowledge before the core
       reset, so the clear ends without PSLVERR.
     - medium
     - The table gives PSLVERR or none, with the counter 0 after the reset.
     - ``+test=clear``: ``rst_n`` at 68 clk cycles of a clear.
   * - ER3
     - Both resets during a held clear. The release order decides whether
       the access completes as a clear or ends with PSLVERR.
     - low
     - A row of the table gives both outcomes.
     - ``+test=reset_both`` and ``+test=clear``.
   * - ER4
     - The counter flops are scan flops with only a QN output, read by the
       adder both directly and through inverters. Gating only a Q net would
       leave the adder's direct QN inputs ungated.
     - medium
     - The netlist change moves every load of each counter's QN but the
       scan input (and the hold buffers ahead of it) to an OR2 of QN and
       the counter's clear.
     - Sign-off ``equiv`` and ``rtl`` on both ECO levels; ``+test=clear``
       in ``gatesim``.
   * - ER5
     - With K = 6 a refused log write counts 2, so one event in the clear's
       cycle leaves ``LOG_DROP_COUNT`` at 2, not 1.
     - low
     - The specification gives the step of each counter.
     - ``+test=clear``: log-drop sweep.
   * - ER6
     - The cycle in which the core takes the clear cannot be seen at the
       ports, so an event between the start of the clear and
       ``apb_pready`` may be cleared or kept.
     - medium
     - A row of the table states it. The bench accepts 0 or the step at
       each offset, and the two outcomes must meet at neighbouring offsets.
     - ``+test=clear``: sweeps of all four counters.
   * - ER7
     - With only the released checks changed, every clear in the bench hits
       a counter at 0, so a clear that is never applied passes.
     - medium
     - A run of its own, ``+test=clear``, in the patch.
     - ``+test=clear`` (sign-off ``[[extra_bench]]``), mutants.
   * - ER8
     - Access ``RW`` reads as write and read back.
     - low
     - Access WC, defined under the register table.
     - ``+test=regs``.
   * - ER9
     - New paths from the APB command registers through the clear and the
       saturating adders fall under the crossing's one-period bound.
     - note
     - Timed at both corners; the routed repair sizes the new gates.
     - Sign-off ``slack`` on both ECO levels; ``runs/eco1.rst``.

Findings of the review of release 1.1
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RV1
     - Static drop at 1.25 times full load rose from 1.72/1.85% (release
       1.0) to 2.21/2.30% in release 1.0.1 with less power. The worst point
       sits on a rail that runs 4.99 um past its last via stack beside a
       macro keep-out, loaded by two clock cells.
     - low (limit 3%)
     - Recorded with figures. Straps at the rail ends fix it, but in the
       routed layout they cross 737 signal nets, so the fix goes into the
       grid step of the next respin of the base (1.43/1.66% in a trial
       respin).
     - ``make ir-point``, ``make ir-edge-trial``;
       ``runs/drop_clock_leaf.rst``.
   * - RV2
     - The hand-off power table gave the SRAMs 27.918 mW in ``idle``, the
       drop analysis's full-load assumption, where no macro is enabled.
     - medium
     - Each workload's SRAM estimate from each macro's share of enabled
       cycles, beside the full-load figure that the drop analysis keeps.
     - ``make sram-power`` and ``make sram-power-bad`` in ``make signoff``;
       ``runs/sram_power.rst``.

Findings on the spare cells and version ties (release 2.0)
----------------------------------------------------------

The plan of the spare set and the version ties (``doc/floorplan.rst``,
section "Spare cells", as first written) was read against the requirements
and broken by cases worked through it before the set was built. The plan now
carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SR1
     - The change of release 1.2 needed about 680 ps of hold at FF on the
       APB registers (31 delay cells) and, at 833 ps, LVT and one SLVT gate
       on the counter clears. The planned set had no delay cell, only RVT
       gates of x1 and x2, and one buffer a group.
     - high
     - Delay cells (HB4xp67 in every group, HB4xp67 and HB1xp67 more in a
       control group), AND2x4 and BUFx4f in control groups, all gates LVT.
       A timing dry run of the change on spares alone was not made.
     - ``make spares-check`` (kinds per group); coverage in
       ``doc/floorplan.rst``. Timing of a metal-only change: not run.
   * - SR2
     - The control tiles of at least 40 control cells missed the counters
       of the change (29 and 32 cells in their tiles); no control group lay
       within 30 um of them, and the plan gave no coverage figure.
     - high
     - Control groups follow the control registers: every register of the
       sequencer, APB side, log and reset control, and every clock-gate
       enable register, has one within 10 um. Coverage is stated.
     - ``flow/spares.tcl`` reports registers without a group (0 on both
       grades); ``scripts/spare_coverage.py`` (87 of 117 logic parts of
       the change within 20 um).
   * - SR3
     - A ``dont_touch`` spare flop is known to stop a tree builder
       (ODB-0370), and the plan set ``dont_touch`` on the spare flops and
       clock gates.
     - high
     - Kept, since the clock tree step of this flow passed with them on
       both grades; the spare check at the tree stage holds them.
     - ``make cts`` on both grades; ``make spares-check`` (stage cts).
   * - SR4
     - The floorplan check and the hand-off scan check required every scan
       flop in a chain, so both would fail on the spare flops.
     - high
     - Both skip ``spare_*`` flops, print their count and fail if one is in
       a chain. The plan says how a change that uses a spare flop joins a
       chain.
     - ``make ci-place``, ``make check-floorplan``, the hand-off scan
       check in ``make handoff``.
   * - SR5
     - The gating script failed on each spare flop (clocked from a tie) and
       each spare clock gate (not under a unit gate).
     - medium
     - Spares are counted apart; the share is held with the spare flops
       counted as ungated (90.16% against 90.62% without).
     - ``make counts`` on the final netlist of both grades.
   * - SR6
     - RVT spares cost 5 to 7 ps a gate at SS against LVT, and the change of
       release 1.2 needed LVT to close; the leakage saved is under 2 uW.
     - medium
     - LVT gates.
     - ``make power`` (idle ratio).
   * - SR7
     - Counts, names and the share of OR2 in the change were inexact in the
       plan.
     - low
     - The plan gives the counts of the built set and the names as built.
     - ``make spares`` and ``make spares-check`` per-kind totals.
   * - SR8
     - The spare check did not hold the version ties, and a later change
       cannot rewire a spare input off a ``dont_touch`` tie net without
       clearing it first.
     - low
     - The check requires each version tie to drive one gate, with its
       spare ties within 5 um; the plan states the step that clears
       ``dont_touch``.
     - ``make spares-check``.

Findings of the review of release 1.2
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RW1
     - The rule that an event in the clear's own ``clk`` cycle is kept had
       no check that would fail if the clear won: the bench's sweeps accept
       0 or the step at each offset, and equivalence proves the layout equal
       to the RTL, not the RTL to the specification.
     - medium
     - A checker bound into the sequencer follows the four counters cycle
       by cycle over the run of the clear at both periods and over the
       other runs, and fails unless a counter keeps the event's step after
       a clear that met it, and unless each counter's meeting was seen.
     - ``make clear-race`` and ``make clear-race-bad`` (a copy in which
       the clear wins fails with a mismatch on each counter, while the bench
       passes it) in continuous integration.
   * - RW2
     - ``tests/unit/apb_log_tb.sv`` was run by no target and still expected
       version 1.
     - low
     - Brought to version 2 (ID 2, counters cleared by a write, clear
       during ``rst_n`` ends with PSLVERR) and run.
     - ``make apb-log-unit`` and ``make apb-log-unit-bad`` in continuous
       integration.
   * - RW3
     - The layout picture of a change did not show where its cells went.
     - low
     - The picture of each grade marks the spares in white, which is where
       a metal-only change will put its cells.
     - ``make final`` (``build/flow/layout.png``); README picture.

Findings on the change eco2
---------------------------

The plan of the metal-only change that adds ``STATUS[3]`` and version 3
(``doc/eco2.rst`` as first written) was reviewed before its patch and script
were written, against the specification, the interface guide and the spare
plan. The cases that the review worked through and found sound are listed
after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The plan built the flag from nets for ``any_step`` (an OR of the
       counters' step nets) and ``status_read``. Simulating both released
       netlists shows that no net carries ``drop_step != 0``,
       ``abandon_step != 0``, ``any_step`` or ``status_read``, or their
       complements. The step counts are folded into the counters' adders,
       so the change is about 22 gates, not 7.
     - medium
     - The plan taps the per-slot terms that feed the adders
       (``admit_refused``, ``drop[i]``, ``abandon[i]``, ``tag_error``, the
       log-drop condition) and the ``STATUS`` address decode, and builds
       ``status_read`` from ``cmd_take``, ``cmd_write_q`` and the decode.
       Each grade takes 24 spares.
     - Sign-off's ``equiv`` and ``rtl`` on both ECO levels;
       ``make equivalence-final ECO=eco2``.
   * - E2
     - Matching nets by value on uniform random register states cannot see a
       12-bit address decode: with 4,096 states ``status_read`` is never 1,
       and 869 nets (scan ports, tie-low nets) match it. A STATUS read would
       then never clear the flag.
     - high
     - The planning script draws whole words for multi-bit registers, often
       zero, all ones, one-hot or small, over 16,384 states, stops on a
       constant probe or a term without a net, and the final netlist is
       proved equal to the patched RTL.
     - ``make eco-plan ECO=eco2`` and ``make eco-plan-bad``; sign-off's
       ``equiv`` on both ECO levels.
   * - E3
     - The spare cells themselves carry ``dont_touch``. Clearing it on the
       tie net alone, a disconnect of ``spare_c15_or2_1/A`` fails with
       ODB-0370 and a connect of an output with ODB-0369.
     - medium
     - ``eco/eco2.tcl`` clears ``dont_touch`` on the spare instance only
       while it moves one of its pins, and sets it back.
     - ``make final ECO=eco2`` on both grades (the script stops on any such
       error); ``make spares-check ECO=eco2``.
   * - E4
     - At 833 ps, taps on the nets that feed the counters' adders load the
       counters' own critical paths: ``abandon_count[9]`` went to -12.6 ps
       with spares of control groups c10 and c12 about 5 um away.
     - medium
     - The plan taps the per-slot nets, whose loads are off the adders'
       critical paths, and takes regular groups where they are closer.
     - Sign-off's ``slack`` on ``pnt_1200_eco2`` (``runs/eco2.rst``).
   * - E5
     - With ``EVENT`` = 1, a ``STATUS`` read that the core takes while
       ``presetn`` falls clears the flag, and the APB reset drops the
       answer. A master that holds the transfer gets the read again after
       the reset, which returns 0, so the event never shows.
     - medium
     - The outcome is stated in the interface guide's "Where requests meet"
       (the flag is cleared if the core took the read before the reset
       reached the core side, and the answer is lost). Keeping the flag
       until the answer completes would need a handshake in the core, which
       a metal-only change should not add.
     - The errors run of the patched bench, which holds a ``STATUS`` read
       through ``presetn`` at a sweep of offsets.
   * - E6
     - The plan named no ``[frozen]`` table, and sign-off's clock-tree
       item counts the flop that the tree gains.
     - medium
     - ``signoff/pnt_eco2.toml`` and ``signoff/pnt_1200_eco2.toml`` name
       the flag's spare flop under ``except``, with the reason.
     - Sign-off's ``frozen`` on both ECO levels.
   * - E7
     - The ECO level wrote no spare list, so ``make spares`` would fail and
       the hand-off would still show the used spares as free.
     - medium
     - ``eco/eco2.tcl`` writes the spares that it used, and the spare check
       of the level writes the hand-off list without them.
     - ``make spares-check``, ``make spares-check-bad`` and ``make
       handoff`` with ``ECO=eco2``.
   * - E8
     - The plan said a ``STATUS`` read opens the gate through
       ``cmd_valid``. ``en_seq`` is a register, so the edge that clears the
       flag is opened by ``cmd_wake`` one cycle earlier.
     - low
     - The plan gives the right signal.
     - ``make enables ECO=eco2`` (the gate schedule over every run).
   * - E9
     - The gated count took every spare flop as ungated, the used one too.
     - low
     - The count traces a spare flop that a change put on a clock.
     - ``make counts`` on the ECO levels' final netlists.
   * - E10
     - The draft left the testbench, its model and the interface guide as
       released, so a ``STATUS`` poll after an event would fail the bench.
     - medium
     - The patch carries the testbench, the flag model and the interface
       guide.
     - Sign-off's ``bench``, ``coverage`` and ``mutants`` on both ECO
       levels.

The review worked these cases through and found no fault:
the flag's equation cycle by cycle (an event in the read's cycle, a counter
clear with an event, a read after a clear, each reset alone, a read during
core reset); the crossing of bit 3 to ``pclk`` through ``rsp_local_rdata``
and the response register, under the same rule as the other bits; the
enable of ``gclk_blk`` in every cycle in which the flag can change; the
version move; the scan insertion and its parity; shift-mode hold around the
flag (leaf latencies within a few ps at the fast corner); and the flag's own
setup at 833 ps (76 to 106 ps of slack before routing).

Findings of the review of release 2.0
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RX1
     - The pending row ``bench-run-clear`` began with ``tool:``, but
       sign-off's help states the twelve-run bar and that an extra bench
       does not count at a release.
     - low
     - The row is the project's own miss on the release grades. The ECO
       levels' bench runs the clear inside the errors run and has no extra
       bench.
     - ``signoff/pending``; sign-off's ``design`` and ``bench`` on the ECO
       levels.
   * - RX2
     - Idle standard-cell power of ``pnt`` rose from 3.206 mW to 3.330 mW
       (14.0% to 14.6%) with no cause given.
     - medium
     - Broken down by category and unit (``runs/idle_power.rst``): 388 hold
       cells on ``tx_in``, after the transmit clock step missed its lead in
       the tree with spares. A respin widens that step's buffer choice and
       fails on a miss. The change must not raise idle power.
     - ``make power-breakdown`` and ``make power-breakdown-bad``; on each
       ECO level against its release.
   * - RX3
     - The hand-off SDC read-back's tolerance was raised from 3 to 5 ps
       after a gap of 3.14 ps, without a derivation.
     - medium
     - The hand-off SDC names one register a clock for both corners, and
       the block's own constraints the register nearest the mean at the
       corner timed. Every budget of a clock moves by the latency difference
       of those two registers: 3.138 ps late and 2.899 ps early on ``pclk``
       of ``pnt_1200`` at SS (``runs/handoff_sdc.rst``). The session that
       writes the SDC derives both registers from the layout, the tolerance
       is the largest such shift plus 0.01 ps, and each port must move by
       exactly its clock's shift.
     - ``make handoff`` and ``make handoff-sdc-bad`` (one port's budget
       moved by the tolerance plus 1 ps, up and down, must fail) on every
       level in ``make signoff``.
   * - RX4
     - The hand-off power table of ``pnt_1200`` gave VSS at 1.25 times full
       load as 1.75%, the drop goals and README 1.76%.
     - low
     - The map's worst VSS point is 12.285 mV, 1.755%. One path rounded the
       logged text 1.755 again and gave 1.75%, the other divided the map's
       value and gave 1.76%. ``make ir``, ``make drop-goals``, ``make
       ir-point`` and the hand-off table now take the drop from one
       computation and round once.
     - ``make ir``, ``make drop-goals``, ``make drop-goals-bad`` and ``make
       handoff-figures`` on every level in ``make signoff``.

Findings of the review of release 2.1
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SQ1
     - A block admitted in the cycle in which the core takes a write of
       ``idle`` loses the pair of its port cycle 2: admission reads the mode
       one cycle late, while the input gate's enable read only the requested
       modes and the receiving slots, so ``g_input`` and ``g_pilot`` held back
       one edge. Its ``eq1`` (and ``eq2``) pairs are wrong, with no report.
       The gate schedule check held the same expression and could not see it.
     - high
     - The input gate's condition includes the admission cycle. The gate
       check takes its condition from the schedule's text: a block being
       received, from its first pair.
     - Bench run ``mode_change``: a write of ``idle`` against a block start
       at 12 offsets, from ``full`` and from ``pass1``; ``make enables`` and
       ``make enables-admission-bad``.
   * - SQ2
     - A block whose projection ends in its cycle-1280 deadline cycle is
       abandoned and logged at once (or counted in ``LOG_DROP_COUNT``), and
       the count that selects logged blocks steps for it.
     - medium
     - A projection result in the cycle of its block's deadline is not taken
       as finished.
     - Bench run ``log``: last beats held back to each of the block's
       cycles 1258 to 1279, then 1272 and 1273 again with ``INTERVAL`` = 2
       and with the log full.
   * - SQ3
     - A ``CTRL`` write that the core takes in the cycle in which a
       projection ends drops that projection's step of the log count, so every
       later logged block is one late.
     - medium
     - Only a restart (a write of ``LOG_CTRL``) takes precedence over the
       step; the interval loads apart from it.
     - Bench run ``log``: a ``CTRL`` write of the mode in force against each
       projection end of an 11-block burst, at 11 offsets, with ``INTERVAL`` =
       3.

The rest of the sequencer was read for the same three patterns: a gate
enable that misses the admission cycle, a result that a deadline or abandon of
the same cycle should cancel, and an event step that a command of the same
cycle suppresses. The other unit enables follow states that exist from the
cycle of their event; stream acceptance and the last beat are already masked
by the deadline; the event counters count an event of a clear's cycle, and the
``EVENT`` flag is set by an event of a read's cycle. No other case was found.

A block is refused for want of a buffer (counted in ``DROP_COUNT``) when an
early ``rx_sob`` drops a block while the other five buffers are held, since
the block that the ``rx_sob`` starts cannot take the dropped block's buffer;
the testbench does not drive that case, so it is an open weakness and a mutant
there may survive.

Status at landing
-----------------

The tests and runs named for SQ1 to SQ3 ran in ``make signoff`` from a clean
checkout of commit 043d95c (``runs/signoff_release.rst``, section "Release
3.0"), which exited with status 0: the bench runs ``mode_change`` and ``log``
in sign-off's bench, gate-level and mutant runs, and ``make enables`` with
``make enables-admission-bad`` on both grades. Each test was also run on a copy
of the RTL with its own fault put back, where it failed (``runs/release3.rst``);
those copies are not part of ``make signoff``. The paragraphs below give the
state of the earlier releases.

The tests and runs named for E1 to E10 and RX1 to RX4 ran in ``make
signoff-grade ECO=eco2`` of each grade (``runs/eco2.rst``), in continuous
integration at f973b0c (the patched bench, synthesis and equivalence), or on
their own at the commits that their records name (``runs/handoff_sdc.rst``,
``runs/idle_power.rst``). All pass but the idle power check of RX2 on
``pnt_eco2`` (``eco2-idle-power`` in ``signoff/pending``). The project's own
equivalence of ``pnt_eco2`` named for E1 was proved on its own at 2060ca5,
after it had ended undecided in the run. No whole ``make signoff`` of the four
levels ran to its end for release 2.1. The paragraphs below give the state of
the earlier releases.

The tests and runs named for SR1 to SR8 and RW1 to RW3 ran in ``make
signoff`` from a clean checkout of commit 046ee16 (``runs/signoff_release.rst``,
section "Release 2.0"), which exited with status 0, or in continuous
integration (``make clear-race``, ``make apb-log-unit`` and their bad
inputs). The timing dry run of a metal-only change named for SR1 was made
by release 2.1's change itself (``runs/eco2.rst``). The paragraphs below give the state of the earlier releases.

The tests and runs named for ER1 to ER9, RV1 and RV2 ran in ``make
signoff`` from a clean checkout of commit 5426f8f (``runs/signoff_release.rst``,
section "Release 1.2"), and all pass but two steps of the ECO levels that
failed on faults of the make files and passed on the same build after
commit fdfdbb3. The paragraphs below give the state of release 1.0.1.

Every test and run named above exists and ran in ``make signoff`` from a
clean checkout of commit 04cecb9, the run that release 1.0.1 names
(``runs/signoff_release.rst``). All of them pass, with these exceptions:

* IM9 and the ``mutants`` group stay open in ``signoff/pending`` (23 of 30
  caught against 26), with a ``tool:`` reason: sign-off's analysis runs out
  of time on four survivors that the project's own checks show to change no
  output. The checks named for IM9 came after the release and ran on their
  own at the commits that ``runs/mutants.rst`` names (``make gate-mutants``
  and ``make mutant-prove-units`` also in continuous integration at
  caeca1c), not in ``make signoff``. DR1 and DR6 rest partly on mutants: the mutant that
  stops holding ``g_detect`` open in reset survives the sign-off bench, and
  ``make enables`` catches it with the gate schedule check.
* ``make handoff-damaged`` (IM15) and ``make power-partial`` (IM14) are
  not part of ``make signoff``. They ran at the commits that their records
  name.
