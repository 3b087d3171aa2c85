Verification
============

The block is verified by the self-checking top-level testbench, by the
sign-off command, and by checks of the project's own that sign-off does not
make. Those checks are described here. Each prints its progress,
exits non-zero on any miss, and fails when an input is missing. Their
outputs go to ``build/checks/``.

==============================  =====================================================
command                         what it judges
==============================  =====================================================
``make scan-sim``               every scan chain of the placed layout shifts in order
``make scan-sim-final``         the same on the final layout
``make xprop``                  no output of the RTL is unknown after either reset
``make enables``                the memory enables and clock gates of every bench
                                run, against the mode in force and the gating
                                schedule
``make checks``                 ``scan-sim``, ``xprop`` and ``enables`` together
``make power-partial-check``    the partial-load power stimulus: every ``eq1`` and
                                ``eq2`` pair of every block it sends
``make clear-race``             a counter cleared in the cycle of an event keeps
                                the event's step
``make apb-log-unit``           the APB side and the log against a stand-in for
                                the core
``make pslverr-reset-bad``      the testbench's ``presetn`` sweep fails on a copy
                                whose APB reset keeps ``apb_pslverr``
``make spares-check``           the spare cells at every layout stage
``make drop-goals``             the drop and rail-end goals of release 2.0
==============================  =====================================================

Counter clears
--------------

A write to an event counter clears it, and an event in the same ``clk`` cycle
is kept, so the counter then holds the event's step. The ports cannot show
that cycle, so ``make clear-race`` binds a checker into the sequencer. The
checker follows all four counters cycle by cycle over the testbench's run of
the clear at both grades' periods and over the design's other runs. It fails
on any mismatch, or if a clear never meets an event of each counter. ``make
clear-race-bad`` shows it failing on a copy of the RTL in which the clear
wins, which the testbench itself passes. ``make apb-log-unit`` runs the unit
testbench of the APB side and the log against a stand-in for the core, and
``make apb-log-unit-bad`` shows it failing on copies with the version-3 ID
(its tie cells rewired) and with read-only counters. All four run in
continuous integration.

The same-cycle case comes up once in each run of the clear for
``DROP_COUNT``, ``ABANDON_COUNT`` and ``LOG_DROP_COUNT``, and three times for
``TAG_COUNT``. A clear meeting a step above 1 on ``DROP_COUNT`` or
``ABANDON_COUNT``, and a clear at 0xFFFF meeting an event on a counter other
than ``TAG_COUNT``, are not reached. The checker takes its events from the
sequencer's own event signals, so a fault in the detection of an event is
left to the testbench's port checks. In the unit testbench the counters
belong to the stand-in, and its sweep of both resets never releases the APB
side first.

APB reset over an error response
--------------------------------

The interface's "Output data when not valid" says that after reset every
output but ``tx_out`` is zero until the first block or APB response. The
testbench's bus checks hold ``apb_pslverr`` to it: from the ``pclk`` edge
at which ``presetn`` has risen until the first edge with ``apb_pready``
high, ``apb_pslverr`` must be low. The checks apply after every
``presetn`` of every run.

The run ``reset_apb`` ends with a sweep that gives the case in which this
matters. The master reads an unmapped address, which the APB side answers
at once with PSLVERR, and holds the access through the reset. ``presetn``
falls in each ``pclk`` cycle from four before the access's setup phase to
three after it, for the specification's minimum of 100 ns, and the bus
stays idle for 12 ``pclk`` cycles after each reset. The reset reaches the
APB side two edges after it falls, so one fall meets the edge that drives
the answer, and the reset's first edge finds ``apb_pslverr`` high. The run
fails if no access of the sweep was answered while ``presetn`` was low.
Every access must end with PSLVERR and read data 0.

``make pslverr-reset-bad`` runs ``reset_apb`` on a copy of the RTL
(``tests/cases/pslverr_reset_kept.patch``) whose APB reset leaves the
response's error flag as it was. The flag then stays high through the reset
and, since the APB clock gate closes when the reset ends with the bus idle,
until the next access; the target passes only if the run fails with this
check's message. It runs in continuous integration; the check itself runs
wherever the testbench does.

Event flag
----------

The flag ``STATUS[3]`` is judged by a model in the testbench
(``tb/pnt_tb_model.sv``). The ports show neither the cycle in which the core
counts an event nor the one in which it takes a read, only a window of each,
so the model keeps every ``STATUS`` read and every event between two ``rst_n``
resets and asks whether some placing of the takes and events within their
windows gives exactly the values read. An event near a read shows in that read
or in the next one, never in both and never in neither. Every ``STATUS`` read
of every run goes through it.

The errors run (``+test=errors``) also runs the clear and then the flag's own
tests, so the bench keeps twelve runs with no extra bench:

=========================================  ===================================
case                                       check
=========================================  ===================================
each counter's event                       a dropped block, a stray stream, an
                                           abandoned block and lost log entries
                                           each read 1, then 0
event of a saturated counter               ``TAG_COUNT`` and ``DROP_COUNT`` at
                                           0xFFFF read 1 after one more event
event in the read's own cycle              four sweeps of the event's offset
                                           against the read; each offset gives
                                           1 then 0 or 0 then 1, switching once
counter clear, counter read, ``CTRL``      the flag keeps its value
write, refused ``STATUS`` write
``rst_n``, ``presetn``, both               first read after each: 0, the old
                                           value, 0
``STATUS`` read during ``rst_n``           PSLVERR
``presetn`` during a held ``STATUS`` read  a sweep of the reset's offset: the
                                           flag is kept before the core can
                                           take the read and lost after it
                                           takes it, and both are seen
=========================================  ===================================

``ABANDON_COUNT`` and ``LOG_DROP_COUNT`` are not driven to 0xFFFF, which
would take about 65,535 blocks or 32,768 refused log writes, so a flag that a
saturated one of them fails to set would not be seen. The bench takes the
same-cycle case from port timing and cannot see it happen, so a probe outside
the bench confirmed that each sweep hits it at both periods.

Requests that meet in the sequencer
-----------------------------------

Three tests of the testbench drive an input into the ``clk`` cycle in which
the sequencer takes another decision. The ports do not show that cycle, so
each test sweeps an offset in ``clk`` cycles across it and accepts at each
offset only what the specification allows there. The reference model checks every
output, counter and log entry of the blocks involved, as in any other test.
Each sweep places its events against a cycle that the bench sees (the ``pclk``
edge that samples a write's setup phase, or a block's start), so it covers
every offset at both grades' periods.

==============================  ===============  ======================  ===================
test                            run              offset swept            result at 0.909
                                                                         and 0.833 ns
==============================  ===============  ======================  ===================
``idle`` written against a      ``mode_change``  block start after the   admitted up to 14
block start                                      write's setup, 9 to 20  and 15
stream ending at the deadline   ``log``          last decision beat in   processed up to
                                                 the block, 1258 to      1272 at both
                                                 1279
``CTRL`` written against a      ``log``          last decision beat      the log holds
projection end                                   after the write's       blocks 1, 4, 7 and
                                                 setup, 2 to 12          10 at both
==============================  ===============  ======================  ===================

``idle`` against a block start
  With ``full`` requested, and then ``pass1``, the run writes ``CTRL`` = 0 and
  starts a single-block burst at each offset from the write's setup, with no
  other block being received. A block must either be left out or come out on
  ``eq1`` (and in ``full`` on ``eq2``) exactly as the model gives it. The
  outcome must switch once, from admitted to not admitted, between
  neighbouring offsets, so one block starts in the cycle in which the core
  takes the write.

Stream ending at the deadline
  With ``INTERVAL`` = 1, each block of the sweep is a burst of its own whose
  stream starts in the cycle after its last ``eq1`` pair and holds its last
  beat back to the block's cycle k. These are the cycles in which the model
  allows both outcomes. A processed block must give ``eq2`` and its log
  entries. An abandoned block must give no entry and no step of
  ``LOG_DROP_COUNT``, and counts in ``ABANDON_COUNT``. The outcome must
  switch once, between neighbouring cycles. The last processed cycle and the
  next one are then run twice more. With ``INTERVAL`` = 2 and two plain blocks
  after them, the log must hold the processed block and the second plain
  block, since an abandoned block does not step the count that selects logged
  blocks. With the log full, ``LOG_DROP_COUNT`` must count the entries of the
  processed block alone.

``CTRL`` against a projection end
  With ``INTERVAL`` = 3, the run sends a burst of 11 blocks whose streams
  start in the cycle after the last ``eq1`` pair, and writes ``CTRL`` = 2,
  the mode in force, once for each block. The last beat of each stream is
  held back to its offset from the setup of that block's write. Only a write
  of ``LOG_CTRL`` restarts the count, so the log must hold blocks 1, 4, 7 and
  10 of the burst. A probe outside the bench found the core taking the write
  in the cycle of the projection's end at offset 6 (7 at 0.833 ns).

Scan shift
----------

The layout (``build/flow/pnt_placed.def``, or ``pnt_final.def`` for
``scan-sim-final``) is written out as a Verilog netlist and simulated from an
unknown start with cell models built from the kit's Liberty, a latch model of
the clock gate and the project's macro models. You can give a netlist of your
own as ``SCAN_NETLIST`` and a chain list as ``SCAN_CHAIN_LIST``.

The chain list that the stitch step writes (``build/flow/scan_chains.txt``)
gives each chain's length and inversion. It must hold every scan flop of the
netlist, seven chains on ``clk`` and one on ``pclk``. With ``scan_mode`` and
``scan_en`` high and both clocks at 10 ns, each chain gets its own
pseudo-random sequence of its length plus 64 bits, and the testbench shifts
until the last bit has reached ``scan_out``. Every bit must arrive in order
with the chain's inversion. An unknown bit counts as lost. During the shift
no macro chip enable or write enable may be high at any macro clock edge.

Four-state reset
----------------

The testbench ``tests/xprop/pnt_xprop_tb.sv`` runs the RTL in four states,
starting with every register and memory unknown. Both resets are held low for
the specification's minimum of 100 ns with both clocks running and are then
released. Data inputs are unknown whenever their qualifier is low. From the
release on, at every falling edge of either clock, these outputs must be 0 or
1: ``eq1_*``, ``eq2_*``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` and
``scan_out``. ``eq1_sob``, ``eq1_tag`` and ``eq1_data`` must be 0 while
``eq1_valid`` is low, the same holds for ``eq2_*``, and ``apb_prdata`` must be
0 outside the access phase of a read.

After 100 idle cycles the testbench loads both basis tables over APB, turns on
``full`` mode and sends blocks of random symbols, returning each block's
decisions to the decision port after 300 cycles. ``rst_n`` alone is pulsed
for 100 ns in mid-traffic, with a ``STATUS`` read during it. A second burst
follows, and ``presetn`` alone is pulsed for 100 ns with a ``STATUS`` read in
flight. The block then drains for 2,500 cycles. ``tx_out`` is not checked,
since the transmit pipeline has no reset.

To see the check fail, pass a copy of the RTL as ``XPROP_RTL``. A copy in
which ``pnt_derotator`` does not reset ``out_tag`` fails at once, with
``eq1_tag`` and ``eq2_tag`` unknown from the first edge after the release.

The run cannot show a register that a reset branch leaves as it was when
the ordinary branch of the same process clears it. The two retiming flops
after each reset synchronizer have no reset, so they are unknown for the
first two edges; an unknown condition takes the ordinary branch in
simulation, which then clears such a register before the reset acts. The
copy of ``make pslverr-reset-bad`` passes this run for that reason, and only
the testbench's ``presetn`` sweep shows it.

Memory enables
--------------

``make enables`` compiles the top-level testbench with the checker
``tests/enables/pnt_enable_check.sv``, which ``pnt_enable_bind.sv`` binds into
``pnt``. It runs every run that ``design.json`` lists (or those given as
``ENABLE_RUNS``). In each ``clk`` cycle out of core reset the checker reads
the sequencer's mode in force (``mode_in_force``, the value that
``STATUS.MODE`` reports) and the pins of the eleven macros, and applies the
specification's rules:

* with ``idle`` in force, no buffer is enabled, and a basis macro only for an
  APB basis access;
* with ``pass1`` in force, no basis macro is enabled and the buffers' pass-2
  read port is idle;
* while ``scan_en`` is high, every chip enable and write enable is low;
* no buffer is written and read in the same cycle.

The log may be written and read in every mode. Each run reports the cycles
that it spent in each mode and the enables seen there. No bench run raises
``scan_en``, so the scan rule is judged in the scan shift check as well.

Clock gates
-----------

The same runs also bind ``tests/enables/pnt_gate_check.sv`` into ``pnt``.
It checks every clock gate against the schedule in the specification
(section "Clock gating schedule"), cycle by cycle and in both directions: a
gate that passes an edge where the schedule has it closed is a violation,
and so is a gate that holds back an edge where the schedule has it open. It
counts the edges that each gate's output passes, so a test enable held high
or a gate left out of the reset shows up even when the enable pin is right.

The checker takes the conditions from the sequencer's slot states, the
requested mode, the cycle in which a block's first pair is taken, the read
ports, the stream and projection flags, the command handshake and the macros'
chip enables, and applies the schedule's latency:

* a unit gate passes the edge that ends the cycle after its condition, and
  every edge while the core reset is asserted, and never one after a reset
  ends until its condition holds again;
* ``g_detect`` and ``g_proj`` stay open 15 cycles after their last use;
* a macro gate passes exactly the edges that end a cycle with its chip
  enable high, or a reset cycle;
* ``g_seq`` is open for every condition of the gates below it and for port
  activity, a requested mode other than ``idle``, a core command or a reset;
* ``g_seq`` and ``g_pilot`` are closed after 20 quiet cycles (``idle``
  requested, no block in flight, no port activity, no command and no
  reset), since a UW estimate in ``idle`` lasts only while samples arrive;
* ``g_apb`` and ``g_log_rd`` follow the APB side's transfer, handshake,
  resend and reset state, one ``pclk`` edge later.

The checker found one fault of the RTL of commit e5c74e9 in the
``mode_change`` run. Its first burst ended while ``idle`` was requested, and
the postamble's UW window closed while the pilot gate was closed, so the
pilot never returned that angle. The sequencer kept the estimate pending, and
``g_seq`` and ``g_pilot`` passed every edge in ``idle`` until the next
burst's first angle cleared it (409 cycles in that run, without end if no
further samples came). Since commit ea01dd7 the sequencer waits only for an
angle whose window serves a block, and all 12 runs pass.

``g_input`` is open for a block being received from its first pair, as the
schedule's text gives it, and not from the slot state that the RTL sets a cycle
later. ``make enables-admission-bad`` runs ``mode_change`` on a copy of the RTL
whose input gate leaves out the admission cycle (``tests/cases/gate_admission.patch``)
and passes only when ``g_input`` fails there; at commit 5de6d25 it saw 2
violations, where a write of ``idle`` met a block start.

Each run prints the edges that every gate passed in each mode in force and in
each reset, and ends with ``GATES PASS`` or ``GATES FAIL``. A run passes
``make enables`` only with both ``ENABLES PASS`` and ``GATES PASS``. You can
run the checks on a copy of the RTL by calling
``tests/enables/run_enables.py`` with ``--rtl`` and the copy's files in the
order of ``design.json``.

The sign-off bench cannot carry this checker. Sign-off's design check fails a
bench that names anything inside ``dut`` or uses ``bind``, and its mutant
runs simulate a flattened netlist in which the unit hierarchy is gone. The
three mutants of the clock gates that the bench cannot see are therefore
caught here and not in the sign-off count (``runs/mutants.rst``).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic and
runs every bench run on each (``make signoff-function``). A mutant is caught
when a run fails. The bench sees only the ports, as sign-off requires, so a
mutant that changes no output for any input that the interface allows
survives it.

Eight of the 30 are of that kind: three change only the clock-gate schedule
and five change state that no output can reach (a write bit read only with
its request, a result flag that the sequencer already ignores, a count that
is even at K = 6, a reset value that is reloaded before use and a state code
that no slot takes). ``runs/mutants.rst`` gives the reason for each. The
three gate mutants fail ``make enables`` in every run, and ``make
gate-mutants`` shows that each acts only through a clock gate's pins (below). The whole draw
therefore stays at 22 or 23 of 30 against the bar of 26, and the row in
``signoff/pending`` stays open. Whether a run gives 22 or 23 depends on a
model-checker proof in sign-off that finishes or runs out of time, not on
the project.

``make mutant-probe`` searches for a stimulus that reaches a survivor. Each
survivor is written out by hand as a change to a renamed copy of the RTL
(``tests/cases/mutant_probe.json``) and simulated beside the unchanged
design in the bench, with every output of both compared at every falling
edge of either clock. Each bench run is repeated from zeros and from ones,
with ``pclk`` at 8.7 ns and 13.1 ns, and with random pulses on either reset.
Two control changes must show a difference, or the probe fails, and
``make mutant-probe-bad`` sees it fail on two bad inputs. At commit 2777de1
no survivor changed any output in 84 runs each (``runs/mutants.rst``). The
probe is not part of ``make ci``; it takes about 4 minutes on 8 threads.

``make mutant-prove`` asks a model checker whether a survivor can differ at
a port or at a macro access. Each change of the probe's table is built with
the unchanged design into one miter (``tests/mutants/prove.py``): both
clocks free, the clock gates with their latches, scan held off, a start of
zeros, and each SRAM macro replaced by an observer of its accesses with
shared read data. It passes only when every survivor is proved equivalent
and every control differs. At commit 1d23135 no survivor and neither of the
probe's controls was decided in 25 minutes, and its own two shallow
controls were found to differ, so the check fails and stays listed as a
miss (``runs/mutants.rst``). ``make mutant-prove-bad`` sees it fail on a
change that reaches ``tx_out``, listed as a survivor. It is not part of
``make ci``; it takes about 30 minutes with 12 proofs side by side.
``make mutant-prove-single`` builds the same changes in a single-clock
model with the gates passing their clock; at commit 0bd58ea it decided no
survivor in 10 minutes, not even the three gate mutants, which leave the
two designs equal in that model, and found both shallow controls.

Sign-off's help replaces a mutant that changes no output with the clock
gates set aside, and sets aside one that shows only when a gate's test pin
rises, but its analysis ran out of time on five survivors that the
project's own checks show to be of those kinds. These checks take seconds
to a minute each and run in ``make ci``, except where said:

* ``make gate-mutants`` (``tests/mutants/gate_only.py``) follows, in the
  flattened RTL, the fanout of the site that each gate mutant's change
  writes (13, 23 and 30) and passes when it ends only at clock-gate ``ENA``
  or ``SE`` pins, while two controls must reach an output;
  ``make gate-mutants-bad`` sees it fail on a control listed as a survivor
  and on a site that the design lacks.
* ``make mutant-prove-units`` proves a survivor at the ports of the unit
  that its change is in, with every input and clock of that unit free, so
  that equivalence there implies equivalence at ``pnt``. At commit caeca1c
  it proved mutant 26 at the sequencer in 3 s after a 16 s model, and its
  three controls differ; ``make mutant-prove-units-bad`` sees it fail on a
  sequencer change listed as a survivor. ``make mutant-prove-units-open``
  gives the other four survivors the same proof at their units, where they
  differ because their reasons rest on the rest of ``pnt``; it fails and
  stays listed. ``make mutant-prove-write-bit`` splits survivor 4 into
  proofs at the APB unit and at the two units that read ``cmd_write``: at
  commit c35e567 both readers were proved to ignore it while their
  ``cmd_valid`` is low, and the APB part differs with its resets free, so
  it fails and stays listed. Neither of these two failing checks is in
  ``make ci``.
* ``make mutant-prove-apb-env`` proves the APB part of survivor 4 again,
  with the APB unit inside the design's reset controller and block gate
  (``tests/cases/mutant_apb_env.sv``) and at least one ``clk`` edge between
  two ``pclk`` edges: at commit 7257148 it was equivalent in 48 s and its
  two controls differ. With the readers' proofs above, mutant 4 changes no
  output of ``pnt`` while the clocks keep that rule, which the
  specification's clocks do. ``make mutant-prove-apb-env-bad`` lifts the
  rule, and the check then fails as it must.

``make mutant-prove-cut`` (not in ``make ci``) gives survivors 7, 15 and 24
the proof at ``pnt`` with the units that their reasons do not rest on cut
out as boxes, whose inputs are compared and whose outputs both designs
share. At commit 7257148 none of them was decided in 25 minutes, nor was the
control in the log, which shows only once a block has been logged, so the
check fails and stays listed.

The row in ``signoff/pending`` therefore names the cause as the tool's: with
4, 13, 23, 26 and 30 replaced, as its help says a mutant that changes no
output is, three survivors would remain, one fewer than the bar allows, and
the group would pass if at most one of the five mutants drawn in their place
survived, which only sign-off can draw and judge.

Latest results
--------------

These results come from ``make signoff`` on a clean checkout of commit
bc3d809, whose layout is that of release 1.0.

=====================  ========================================================
check                  result
=====================  ========================================================
scan shift, placed     pass: 8 chains (5 of 848 flops, 2 of 847 and 203 on
                       ``pclk``), 6,137 flops, every bit in order, 21,120
                       macro clock edges with no enable high
scan shift, final      pass: 8 chains, 6,137 flops, every bit in order,
                       21,120 macro clock edges with no enable high
four-state reset       pass: 48,605 output checks, 1,265 ``eq1`` and 768
                       ``eq2`` pairs, no miss
memory enables         pass: 12 of 12 runs, no violation
clock gates            pass: 12 of 12 runs; on the RTL of commit e5c74e9
                       ``mode_change`` had 409 violations each of
                       ``g_seq`` and ``g_pilot``
=====================  ========================================================

Cycles in each mode in force, with the cycles of APB basis access in
``idle``, of pass-1 reads in ``pass1`` and of pass-2 reads in ``full``:

==============  ======  =========  =====  ============  ======  ============
run             idle    APB basis  pass1  pass-1 reads  full    pass-2 reads
==============  ======  =========  =====  ============  ======  ============
workload        45,475  512        0      0             10,681  6,144
pass1_qpsk      305     0          3,101  2,048         0       0
pass1_qam16     305     0          3,101  2,048         0       0
idle_apb        97,080  1,088      0      0             0       0
mode_change     46,354  512        399    0             4,882   2,048
latency         45,243  512        0      0             3,190   1,280
errors          45,243  512        0      0             8,845   2,816
log             45,243  512        0      0             29,131  20,480
reset_core      45,411  512        0      0             5,285   1,642
reset_apb       45,933  512        0      0             2,434   1,280
reset_both      62,723  531        0      0             2,057   768
regs            3,421   7          1,283  512           198     0
==============  ======  =========  =====  ============  ======  ============

Every basis enable in ``idle`` came with an APB access, and no log write fell
in ``idle``.

Each check was seen to fail on a bad input:

* scan shift on the placed layout whose synthesized clock gates still had
  their test enable tied low: all 8 chains lost bits (chains 0 to 3 and 7
  every bit, chains 4 to 6 between 475 and 572 of 912);
* scan shift with one buffer's chip enable tied to ``scan_en``: the macro
  check flagged every edge of that buffer;
* scan shift with one chain listed a flop too long: the chain list holds
  6,138 flops against 6,137 in the netlist;
* four-state reset with the reset of ``out_tag`` removed: 179,284 misses;
* memory enables with a checker whose pass-2 rule was applied to ``full``
  instead of ``pass1``: 6,144 violations in the workload run;
* clock gates on three copies of the RTL, with the test enable of ``g_seq``
  tied high, with ``g_detect`` not held open by the core reset, and with the
  projection's hold count reset to 2: every one of the 12 runs failed for
  each copy (in the 11 runs that pass on the RTL, 125 to 40,058, 152 to
  8,888 and 3 to 237 violations), while the bench passed them all.

Partial-load stimulus
---------------------

``tests/power/pnt_partial_tb.sv`` gives the activity of ``full`` mode with no
block and with 64-QAM blocks at one half and one quarter of the full rate.
It includes the testbench's block tracking, output checks and APB tasks
unchanged, so every ``eq1`` and ``eq2`` pair is compared with the model's
vectors of the 64-QAM set, every block must appear on both ports, and the
log and counters are read back. ``make power-partial-check`` runs it on the
RTL, and ``make power-partial`` on the routed netlist. ``make
power-partial-bad`` flips one bit of pair 100 of block 5 in a copy of the
expected ``eq2`` file and passes only when the half-load run then fails on
that pair.
