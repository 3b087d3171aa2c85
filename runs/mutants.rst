Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
runs the 12 bench runs on each. The bar is 26 of 30 and 14 of 20. The
control draw passes with 16 or 17 of 20. The whole draw stays at 22 or 23 of
30, because eight of its mutants change no output of ``pnt`` for any input
that the interface allows, from either start that the mutant runs use
(zeros, or all ones), by the reasons in the table below. The bench cannot
catch them, and no better test at the ports was found: a simulation search
found no difference, and a model checker could decide none of them either
way in 25 minutes each (the third and fourth attempts below). Four of them
(13, 23, 26 and 30) are of the kinds that sign-off's own rules replace, and
the project's own checks show that in seconds, where sign-off's analysis
runs out of time (the fifth attempt, "Survivors that sign-off's own rules
replace"). A sixth attempt proves survivor 4 as well, with the APB unit in
the environment that its reason rests on ("Survivor 4 with the APB unit's
environment"), so three survivors remain that no check of the project
decides.

Survivors
---------

The numbers are those of the runs ``build/mut/function0`` to ``function2``,
which drew the same mutants.

====  ==============================  ==========================================
no.   change                          why no input reaches an output
====  ==============================  ==========================================
4     ``u_apb.cmd_write_q`` set in    The core reads the command's write bit only
      the log-read state              with ``cmd_valid``, every request loads it in
                                      the same ``pclk`` edge that raises the
                                      request, and in the log-read state the only
                                      request that can be open is a configuration
                                      resend, whose write bit is already 1.
7     ``u_projection.killed`` never   The flag holds back only the result of a
      set by ``abort``                stream whose block meets its deadline after
                                      its last beat. The sequencer has already
                                      cleared ``proj_pending`` then, so it ignores
                                      the stray ``done``, and the next accepted
                                      stream's result overwrites the stray
                                      coefficients before a log entry or pass 2
                                      reads them.
13    test enable of ``g_seq`` held   Every flop behind ``g_seq`` holds its value
      high                            in the cycles that the schedule leaves
                                      closed. A core access in ``idle`` is taken
                                      one ``clk`` cycle earlier, which stays
                                      inside the same ``pclk`` period at every
                                      phase of the two clocks.
15    read pointer's bit 0 inverted   At K = 6 a logged block writes two entries
      in the log's write count        in consecutive cycles and either reset
                                      clears both pointers, so the write pointer
                                      is even whenever space is judged, and an
                                      error of one in the read pointer never
                                      moves the free space across 2 or to 0.
23    ``g_detect`` not held open by   The detector's pipeline is empty whenever
      ``core_rst``                    its gate is closed (the gate stays open 15
                                      cycles after the last stream), and from a
                                      start of all ones its enable flop is high
                                      at the first reset edge.
24    reset value of bit 21 of        A pair reaches a buffer or a UW window of an
      ``u_input.pair``                admitted block only after it was loaded at
                                      the preceding edge of ``g_input``, which
                                      opens two cycles ahead of any admission.
                                      The pilot can take the stale pair in
                                      ``idle``, but that angle serves no block.
26    bit 3 of a slot state in the    The compare differs only for state code 14,
      stream compare                  and the slots use codes 0 to 9.
30    ``proj_hold`` reset to 2        The projection's clock passes three more
                                      edges after each core reset, with no start,
                                      error or abort, so its registers hold.
====  ==============================  ==========================================

Mutants 13, 23 and 30 change only the clock-gate schedule. The
specification now states that schedule (section "Clock gating schedule"),
and ``make enables`` checks it cycle by cycle in all 12 bench runs through a
checker bound into ``pnt``. The sign-off bench cannot hold that checker: the
design check fails a bench that names anything inside ``dut`` or uses
``bind``, and the mutant runs simulate a flattened netlist in which the unit
instances are gone.

For mutant 13, the APB claim was run as well. A copy of the bench with the
``pclk`` start moved from 3.217 ns to 4.017 ns in steps of 0.2 ns ran
``idle_apb`` on the RTL and on a copy with the test enable tied high. In all
five runs the 2,214 transfers completed in the same ``pclk`` cycle with the
same ``apb_pslverr`` and ``apb_prdata``. The core takes the command one cycle
earlier (cycle 206 against 207 for the first access), and the acknowledge
still reaches ``pclk`` at the same edge.

The gate checker on the three mutants
-------------------------------------

Each mutant was made by hand in a copy of the RTL under
``build/mut/scratch/`` and run through all 12 runs with
``tests/enables/run_enables.py --rtl``. The bench passed every run of every
copy, and the gate checker failed every run. The counts leave out
``mode_change``, which also fails on the unchanged RTL (below):

======  ======================================  ===========  =================
mutant  copy                                    runs failed  violations a run
======  ======================================  ===========  =================
13      ``g_seq`` with ``.test_en (1'b1)``      12 of 12     125 to 40,058
23      ``g_detect`` with ``.en (en_detect)``   12 of 12     152 to 8,888
30      ``proj_hold <= 4'd2`` in reset          12 of 12     3 to 237
======  ======================================  ===========  =================

The first lines of the three ``workload`` runs::

    GATES VIOLATION: 159.984 ns: g_seq open after 20 quiet cycles in idle
    GATES VIOLATION: 4.545 ns: g_detect closed where the schedule has it open
    GATES VIOLATION: 143.622 ns: g_proj open where the schedule has it closed

On the RTL of commit e5c74e9, 11 of the 12 runs passed with no violation.
The ``mode_change`` run failed with 409 violations each of ``g_seq`` and
``g_pilot``, a fault of the RTL that the checker found: after a burst that
ends with ``idle`` requested, the pilot misses the postamble's window and the
sequencer kept its estimate pending, so both gates stayed open until samples
came again. Commit ea01dd7 mends it, and all 12 runs then pass. Mutant 100 of the
control draw, which ties the block gate's wake condition high and survives
the bench too, fails the same 12 runs with the same counts as mutant 13.

A search for any stimulus that reaches a survivor
-------------------------------------------------

The reasons in the table above were found by reading the RTL for an input
that reaches each survivor (the first attempt), and the gate schedule check
catches the three gate mutants outside sign-off (the second). As a third
attempt, ``make mutant-probe`` (``tests/mutants/probe.py``) looks for
any stimulus under which a survivor shows at a port. Each survivor is
written out by hand as a change to a copy of the RTL
(``tests/cases/mutant_probe.json``), the copy is renamed and simulated beside
the unchanged design in the bench, both designs take the same inputs, and
every output of both is compared at every falling edge of ``clk`` and
``pclk``, valid or not. Each of the 12 bench runs is repeated in seven
variants: the two start states of the sign-off mutant runs (zeros and
ones), ``pclk`` at 8.7 ns and at 13.1 ns with other phases (so that the two
clocks drift through every phase in a run, where 10 ns against 0.909 ns
drifts by 1 ps a ``pclk`` cycle), and three seeds of random pulses of 1 to
300 ns on ``rst_n``, on ``presetn`` or on both, every 0.2 to 20 us over the
run. Two controls, changes that the bench catches, must show a difference,
or the probe fails; ``make mutant-probe-bad`` sees the probe fail on a
change whose text is not in its file and on a control that changes only a
comment.

Result of ``make mutant-probe`` at commit 2777de1 (RTL as released), 84
runs a change, 201 s on 8 threads::

    m04 (survivor): no output differs in 84 runs
    m07 (survivor): no output differs in 84 runs
    m13 (survivor): no output differs in 84 runs
    m15 (survivor): no output differs in 84 runs
    m23 (survivor): no output differs in 84 runs
    m24 (survivor): no output differs in 84 runs
    m26 (survivor): no output differs in 84 runs
    m30 (survivor): no output differs in 84 runs
    c1 (control): differs in 32 of 84 runs
    c2 (control): differs in 4 of 84 runs
    mutant probe: PASS, 10 changes

``make mutant-probe-bad`` at the same commit::

    mutant probe: missing_text failed as it must: mutant probe: FAIL, missing_text in rtl/pnt_input.sv: expected one 'pair <= 48'd1;', found 0
    mutant probe: blind_control failed as it must: FAIL: blind_control: a control change reached no output, so the compare sees nothing

The bench's own verdict is not read here: at the other ``pclk`` periods
some runs fail the bench's timing checks on the unchanged design, which
does not stop the compare. No output of ``pnt`` moved by one edge for any survivor, in any run or
variant, also not ``apb_pready`` for mutant 13 with ``pclk`` off the 10 ns
ratio, and not after resets laid at random over streams, log reads and
register traffic. A simulation shows only the sequences that it ran, so
this is no proof; it agrees with the reasons above, and it found no test
to write. The bench is therefore unchanged, and the ``mutants`` group stays
at 22 or 23 of 30 against 26 after these three attempts, with the figure
and cause in ``signoff/pending``.

A model checker on each survivor
--------------------------------

Sign-off replaces a survivor only when its own proof shows that the
difference reaches no output, and its command files give each proof a
processor-time limit (``prlimit --cpu=20`` in ``mutants/proofs/`` at
version 1.6d). Its help says that the key ``patience`` multiplies every
tool's time-out. ``make signoff-function`` from a scratch copy of commit
df211b6 with ``patience = 6`` added still gave every proof ``--cpu=20``,
took 3.0 minutes and counted 23 of 30 with the same survivors, so the key
did not lengthen the proofs and was not kept.

As a fourth attempt, ``make mutant-prove`` (``tests/mutants/prove.py``)
asks a model checker the same question with a limit of 25 minutes a
survivor. Each change of the probe's table is built beside the unchanged
design into one miter by Yosys: both clocks are free inputs, so every ratio
and phase of ``clk`` and ``pclk`` is included, each clock gate keeps its
latch, ``scan_en`` and ``scan_mode`` are 0, every register starts at 0, and
each SRAM macro becomes an observer whose read data is an input that both
designs share and whose accesses (a rising clock edge with the enable high,
with address, write flag and data) are compared. ABC's ``dprove`` then
looks for a difference at a port or a macro access. This model is stricter
than sign-off's, which cuts the macros out and sets the clock gates aside,
and larger, since every register also samples its clock. The check passes
only when every survivor is proved equivalent and every control differs;
an undecided proof fails it. Two controls of its own, ``p1`` (the transmit
bus inverted after two edges) and ``p2`` (a log read with nothing to read
answered without an error), show that it finds a shallow difference.

Result of ``make mutant-prove`` at commit 1d23135 (RTL as released), 12
proofs side by side, 28 minutes::

    m04 (survivor): undecided after 1701 s (stopped at the limit of 1500 s, model 200 s; no difference within 19 frames)
    m07 (survivor): undecided after 1691 s (stopped at the limit of 1500 s, model 190 s; no difference within 19 frames)
    m13 (survivor): undecided after 1689 s (stopped at the limit of 1500 s, model 189 s; no difference within 14 frames)
    m15 (survivor): undecided after 1701 s (stopped at the limit of 1500 s, model 200 s; no difference within 19 frames)
    m23 (survivor): undecided after 1708 s (stopped at the limit of 1500 s, model 208 s; no difference within 14 frames)
    m24 (survivor): undecided after 1691 s (stopped at the limit of 1500 s, model 191 s; no difference within 19 frames)
    m26 (survivor): undecided after 1696 s (stopped at the limit of 1500 s, model 196 s; no difference within 19 frames)
    m30 (survivor): undecided after 1695 s (stopped at the limit of 1500 s, model 195 s; no difference within 14 frames)
    c1 (control): undecided after 1683 s (stopped at the limit of 1500 s, model 183 s; no difference within 19 frames)
    c2 (control): undecided after 1696 s (stopped at the limit of 1500 s, model 195 s; no difference within 19 frames)
    p1 (control): differs after 223 s (exit 0, model 217 s)
    p2 (control): differs after 198 s (exit 0, model 191 s)
    mutant proof: FAIL, 12 changes

``make mutant-prove-bad`` at the same commit::

    mutant proof: claimed_equivalent failed as it must: FAIL: claimed_equivalent: differs, where a survivor must be equivalent

No survivor was decided. The bounded search found no difference within 14
to 20 steps of the free clocks, but it also found none for the probe's two
controls, which the bench catches only after a pilot or a log read, so the
depth says little. The unbounded proof did not end within 25 minutes for
any change. The attempt therefore neither proves a survivor equivalent nor
finds a test: it does not show that sign-off's 20 s limit is what keeps
the survivors, since this model is harder than sign-off's. The check stays
in the repository failing, as a listed miss, and is not part of
``make ci``. Earlier scratch runs of the same model, before its macro
observers and with the macros' clock pins compared as ports, reported
differences that came only from clock pins toggling with the enable low,
and one with undefined start states reported differences at the first
step; neither is in the record above.

Survivors that sign-off's own rules replace
-------------------------------------------

Sign-off's help (section "mutants") replaces a mutant whose proof shows no
change at an output, from a start of zeros with the clock gates set aside,
"which covers a power-saving enable whose extra loads nothing uses", and
sets aside one that shows only when a clock gate's test pin rises where
``[[inserted]]`` holds that input at 0. It adds that on a large design this
analysis may not finish, and the mutant then stays a survivor. Four of the
eight survivors are of these kinds, and sign-off left each of them in the
count: its proofs of mutants 13, 23 and 30 in ``build/mut/function0`` ran
under ``prlimit --cpu=20`` and left empty logs, where a proof that ends
writes its verdict (as that of mutant 26 did). Mutants 13, 23 and 30 move only a
clock gate's schedule, and mutant 26 is the one whose proof finishes in
some runs and not in others (below). As a fifth attempt, two checks of the
project's own show what sign-off's analysis would have to show for these
four, each in seconds, and a third shows why a proof over the whole block
does not finish.

``make gate-mutants`` (``tests/mutants/gate_only.py``) reads the unchanged
RTL with the kit's clock gate and the macros as boxes, flattens it, and
follows the fanout of the site that each change writes through every cell,
registers and memories included. The fanout is structural, so it can only
be wider than the real influence. A survivor passes when its fanout ends
only at clock-gate ``ENA`` or ``SE`` pins; a control passes when it reaches
a port or a macro pin. Result at commit caeca1c, in 4 s::

    m13 (survivor): fanout of 0 cells ends only at g_seq.u_icg.SE
    m23 (survivor): fanout of 0 cells ends only at g_detect.u_icg.ENA
    m30 (survivor): fanout of 23 cells ends only at g_proj.u_icg.ENA, g_seq.u_icg.ENA
    c1 (control): fanout of 579 cells reaches eq2_data, u_log.u_log.u_regfile.wdata_in
    c2 (control): fanout of 4549 cells reaches apb_prdata, apb_pready, apb_pslverr, eq1_data ...
    gate-only check: PASS, 5 entries

``make gate-mutants-bad`` at the same commit::

    gate-only check: bad_port failed as it must: FAIL: c1: the change can act other than through a gate's ENA or SE pin
    gate-only check: bad_site failed as it must: FAIL: CheckError: no net u_sequencer.proj_hold_gone in the flattened design

Mutant 13 ties the test pin of ``g_seq``'s cell to 1, where
``[[inserted]]`` holds ``scan_en`` at 0; mutants 23 and 30 change only the
enables of ``g_detect`` and ``g_proj`` (and, for 30, of ``g_seq`` through
the block's wake term). With the gates set aside, none of the three can
change an output, and ``make enables`` fails on each in all 12 runs (above).

``make mutant-prove-units`` proves a survivor at the ports of the unit
that its change is in, with every input of that unit and both of its clocks
free (``tests/mutants/prove.py`` with a ``tops`` entry). Equivalence at the
unit's ports for every input sequence implies equivalence at ``pnt``. Result
at commit caeca1c, 4 proofs side by side::

    m26 (survivor) at pnt_sequencer: equivalent after 19 s (exit 0, model 16 s; no difference within 19 frames); bit 3 of the slot state left out of the stream compare
    c1 (control) at pnt_detector: differs after 10 s (exit 0, model 7 s); UW beats taken as beats 32 to 63 in the detector
    p1 (control) at pnt_tx_pipe: differs after 1 s (exit 0, model 1 s); the transmit bus's second stage stores the true value, so tx_out is inverted
    p2 (control) at pnt_apb: differs after 6 s (exit 0, model 6 s); a log read with nothing to read ends without an error response
    mutant proof: PASS, 4 changes

The proof itself took 3 s after a model of 16 s. ``make mutant-prove-units-bad``
lists a sequencer change that inverts every error answer as a survivor, and
fails as it must (``differs``). Both checks and both bad inputs run in
``make ci``.

The other four survivors were given to the same proof at their units
(``make mutant-prove-units-open``, commit caeca1c)::

    m04 (survivor) at pnt_apb: differs after 6 s (exit 0, model 5 s); command write bit set in the APB log-read state
    m07 (survivor) at pnt_projection: differs after 644 s (exit 0, model 19 s; no difference within 19 frames); projection abort never marks its stream killed
    m15 (survivor) at pnt_log: differs after 1 s (exit 0, model 1 s); bit 0 of the synchronized read pointer inverted in the log's used count
    m24 (survivor) at pnt_input: differs after 1 s (exit 0, model 0 s); reset value of bit 21 of the input pair set
    mutant proof: FAIL, 4 changes

Each of their reasons rests on what the rest of ``pnt`` does (the core's
command protocol, the sequencer dropping a stray result, two log entries
for each block, the input gate opening before an admission), so with the
unit's inputs free they differ, and that says nothing at ``pnt``. The check
fails and stays listed; these four remain the survivors of the draw, as
many as the bar of 26 of 30 allows.

Survivor 4 was also split into proofs at unit ports (``make
mutant-prove-write-bit``, ``tests/cases/mutant_prove_write_bit.json``,
commit c35e567), with wrappers that ``tests/mutants/prove.py`` writes. In
``pnt``, ``cmd_write`` reaches only the sequencer and the basis unit. If the
APB unit with the change gives the same outputs whenever ``cmd_valid`` is
high, and both readers ignore ``cmd_write`` while their ``cmd_valid`` is
low, the change reaches no output of ``pnt``::

    m04 (survivor) at wrap_pnt_apb: differs after 7 s (exit 0, model 7 s); command write bit set in the APB log-read state
    w1 (survivor) at wrap_pnt_sequencer: equivalent after 21 s (exit 0, model 18 s; no difference within 9 frames); the sequencer with a free cmd_write while cmd_valid is low
    w2 (survivor) at wrap_pnt_sequencer: equivalent after 20 s (exit 0, model 18 s; no difference within 19 frames); the sequencer's basis_cmd_valid held low while cmd_valid is low
    w3 (survivor) at wrap_pnt_basis: equivalent after 3 s (exit 0, model 3 s; no difference within 3 frames); the basis unit with a free cmd_write while its cmd_valid is low
    k1 (control) at wrap_pnt_sequencer: differs after 19 s (exit 0, model 19 s); the sequencer with a free cmd_write while apb_rst is low
    p2 (control) at wrap_pnt_apb: differs after 7 s (exit 0, model 7 s); a log read with nothing to read ends without an error response
    mutant proof: FAIL, 6 changes

The three reader proofs hold. The APB part differs: a trace of 12 steps
from Yosys's ``sat`` on the same miter moves ``apb_rst``,
``apb_rst_clk``, ``core_rst`` and ``core_rst_pclk`` on their own, while the
reset controller synchronizes each pair from one reset port into the two
clock domains, and both clocks are free. The proof would need the reset
controller and the clock ratio around the APB unit, so survivor 4 keeps its
reason by reading, and the check fails and stays listed.

Survivor 4 with the APB unit's environment
-------------------------------------------

As a sixth attempt, ``make mutant-prove-apb-env`` (commit 7257148,
``tests/cases/mutant_prove_apb_env.json``) gives the APB part the
environment that its reason rests on. ``tests/cases/mutant_apb_env.sv``
puts the APB unit inside the reset controller of ``pnt``, which derives the
four resets from ``rst_n`` and ``presetn``, and inside the block gate, whose
enable is ``en_seq | core_rst | apb_rst_clk`` as in ``pnt``, with ``en_seq``
a register reset by ``core_rst`` that takes ``cmd_wake``, ``cmd_valid``,
``apb_rst_clk`` (terms of the sequencer's ``need_seq``) or a free input for
every other term. Both clocks stay free, with one rule: at least one rising
edge of ``clk`` comes between two rising edges of ``pclk`` (the
specification's clocks give about eleven). Once ``pclk`` breaks the rule,
every output is held at 0 from that step on. The log and core inputs of the
APB unit stay free, scan is off, and ``cmd_write`` is compared only while
``cmd_valid`` is high::

    m04 (survivor) at wrap_pnt_apb_env: equivalent after 48 s (exit 0, model 7 s; no difference within 19 frames); command write bit set in the APB log-read state
    p2 (control) at wrap_pnt_apb_env: differs after 7 s (exit 0, model 7 s); a log read with nothing to read ends without an error response
    c4 (control) at wrap_pnt_apb_env: differs after 8 s (exit 0, model 6 s); a core command sent with its write bit set, also for a read
    mutant proof: PASS, 3 changes

``make mutant-prove-apb-env-bad`` leaves the rule's input ``ratio_off``
free, so that two edges of ``pclk`` may come with no edge of ``clk``
between them, and the check then fails as it must::

    mutant proof: free_clock_ratio failed as it must: FAIL: m04: differs, where a survivor must be equivalent

A first version of the environment gave its two flags no start value, and
synthesis took the flag with a constant input for a constant, so that every
output was held at 0 and all three entries were equivalent in a second;
the two controls failed that run, and the flags now start at 0. The same
step weakens every model of ``tests/mutants/prove.py`` a little: a register
without a start value whose every load is one constant is taken as that
constant from the first step (353 bits in the model of ``pnt`` in
``make mutant-prove-cut``, by the log's count of "Setting constant"), where
a start of zeros gives 0 until its first clock edge. Both designs are
treated alike, so only the steps before such a register's first edge are
left out of the proofs; this is listed here and was not mended. Scratch
runs with the rule at 2, 4 and 8 edges of ``clk`` for each ``pclk`` period
were equivalent as well, so the rule of one edge, the weakest, is kept.

With the three reader proofs of ``make mutant-prove-write-bit`` (commit
c35e567), this shows that mutant 4 changes no output of ``pnt`` for any
input sequence while the clocks keep the rule: the APB unit gives both
designs the same outputs except ``cmd_write`` while ``cmd_valid`` is low,
and the sequencer and the basis unit, the only readers of ``cmd_write``,
give the same outputs whatever it is then. The composition rests on the
environment holding every behaviour of ``pnt`` around the APB unit: the
reset controller is the design's own, the block gate's enable in ``pnt`` is
one of those that the free input allows, and the log and core inputs are
free. Both checks run in ``make ci``. Sign-off's own proof of mutant 4
left an empty log, with no verdict, in each of the six runs of which the
folders are kept (the four in the table at the end, ``build/b2/signoff``
and ``build/try_mut`` below), as its proofs of 13, 23 and 30 did, so five of the eight
survivors are now shown by the project's checks to change no output, and
three (7, 15 and 24) remain, one fewer than the bar allows.

The three that remain were given a proof at ``pnt`` with the units that
their reasons do not rest on cut out (``make mutant-prove-cut``,
``tests/cases/mutant_prove_cut.json``, commit 7257148). Each cut unit
becomes a box: its inputs join the compared outputs and its outputs become
inputs that both designs share, so that equivalence with the boxes implies
equivalence with the units. The model keeps the sequencer, the APB unit,
the log, the reset controller and the clock gates, and for mutant 7 the
projection, for 24 the input unit, the pilot, the buffers and the first
derotator. The control ``c2`` of the probe's table, in the log, was given
the cuts of mutant 15. Four proofs side by side, 1,500 s each::

    m07 (survivor) at pnt with 8 units cut: undecided after 1555 s (stopped at the limit of 1500 s, model 55 s; no difference within 19 frames); projection abort never marks its stream killed
    m15 (survivor) at pnt with 9 units cut: undecided after 565 s (exit 0, model 27 s; no difference within 19 frames); bit 0 of the synchronized read pointer inverted in the log's used count
    m24 (survivor) at pnt with 5 units cut: undecided after 1574 s (stopped at the limit of 1500 s, model 74 s; no difference within 19 frames); reset value of bit 21 of the input pair set
    c2 (control) at pnt with 9 units cut: undecided after 561 s (exit 0, model 28 s; no difference within 19 frames); the log's read pointer synchronizer held in reset
    mutant proof: FAIL, 4 changes

The cuts took the model of mutant 15 from about 1,070,000 cells to 200,000,
but the sequencer alone keeps it deep: the control, which shows only once a
block has been logged, was not found within 19 steps either, and the
model checker's last engine stopped at its own limit of 60 s in frame 18
for the mutant and 15 for the control. A scratch run of that engine alone on the reduced model of
mutant 15 reached frame 137 in 970 s without an end and was stopped. The
check fails and stays listed as a miss; it is not part of ``make ci``.

Why a proof over the whole block does not finish: ``make
mutant-prove-single`` (commit 0bd58ea, 12 proofs side by side, 600 s each)
built each change beside the design in the single-clock model, in which
every register takes one clock edge in each step and every gate passes its
clock, a model of the kind that sign-off's help describes (one clock, a
start of zeros, the gates set aside). No survivor and
neither of the probe's controls was decided; the two shallow controls
``p1`` and ``p2`` differed after 441 s and 443 s, almost all of it the
model. In this model mutants 13, 23 and 30 leave the two designs the same
once their dead enable logic is removed, yet their proofs were undecided
too, as was mutant 26, which the unit proof decides in 3 s. A scratch run of
ABC's signal correspondence on the miter of mutant 26 merged 131 of 12,331
registers at its default conflict limit and 4,367 at a limit of 5,000, where
two equal copies would merge about 6,000: the simulation that seeds the
correspondence found all 335,045 signals constant from the start of zeros,
so the registers of the two copies began in one class and few pairs were
proved. A proof of this kind over
the whole block therefore does not decide even two equal designs in ten
minutes, where sign-off gives each proof 20 s of processor time.

With these four replaced, as sign-off's help says they are, its count
would rest on the four survivors above and on the four mutants drawn in
their place, which only a run of sign-off can draw and judge. The pending
row names the cause as the tool's: each of its proofs stops at 20 s of
processor time, and ``patience`` did not raise the limit although the help
says that it multiplies every tool's time-out.

Why the count moves between runs
--------------------------------

Mutant 26 decides whether a run counts 22 or 23, and it is the one that is
set aside in some runs and not in others. After a mutant survives the bench,
sign-off asks a model checker whether its difference can reach an output,
first with the assumptions that scan stays off and that each macro acts as a
RAM, then without them. Each question has a processor-time limit of 8 s plus
1 s for each megabyte of the model, here 14 s. The first proof decides
whether the mutant is replaced at all, the second whether it is replaced as
equivalent or as set aside. A replaced mutant is followed by the next one in
the draw, mutant 31 (the reset value of ``stream_active``), which the
``errors`` run catches.

========================  ==================  ==================  ===========  ======
run                       first proof         second proof        verdict      caught
========================  ==================  ==================  ===========  ======
``build/b2/signoff``      out of time         not asked           survived     22
``build/mut/function0``   proved in 5.1 s     proved in 7.6 s     equivalent   23
``build/mut/function1``   proved in 6.0 s     out of time         set aside    23
``build/mut/function2``   proved in 6.2 s     proved in 5.7 s     equivalent   23
========================  ==================  ==================  ===========  ======

Both proofs sit near the limit. The same first proof took 5.1 to 6.2 s in
the three runs here and did not finish in 14 s in the earlier one, so the
outcome most likely follows the load of the machine at the time. Mutant 109 of the control draw sits at the same edge: its first
proof took 3.9 to 7.0 s and its second ran out of time in every run above,
so it was set aside each time. Nothing in the project decides either
outcome, and no test can catch mutant 26 (no slot reaches state 14).

Runs
----

Each row below is one run of the sign-off command's mutant groups. The first
four are ``signoff run signoff/pnt.toml --only
lock,design,bench,coverage,mutants`` (as ``make signoff-function``), with 4
cores. The row ``build/ci/function_row`` ran on commit caeca1c with the
pending row of the commit that lands this record, whose ``tool:`` reason
sign-off read and listed as open. An earlier run from another folder,
``build/b2/signoff``, counted 22 of 30 and 17 of 20. The ``try_mut`` rows
are ``signoff run signoff/pnt.toml --only mutants --out build/try_mutN``,
tries of the ``tool:`` row on the commit named, at version 1.6d.

==========================  ========  ======  =======  ================  =========
run                         commit    all     control  bench             wall time
==========================  ========  ======  =======  ================  =========
``build/mut/function0``               23/30   17/20    16 of 16 passed   10.6 min
``build/mut/function1``               23/30   17/20    16 of 16 passed   9.5 min
``build/mut/function2``               23/30   17/20    16 of 16 passed   8.6 min
``build/ci/function_row``   caeca1c   23/30   17/20    16 of 16 passed   5.5 min
``build/try_mut``           9712aad   22/30   17/20    not in the run    3.9 min
``build/try_mut1``          deeeb08   23/30   17/20    not in the run    2.7 min
``build/try_mut_pat``       deeeb08   23/30   17/20    not in the run    2.8 min
``build/try_mut2``          54a1e99   23/30   17/20    not in the run    2.1 min
``build/try_mut3``          619cc03   23/30   17/20    not in the run    2.4 min
``build/try_mut4``          99dc36f   23/30   17/20    not in the run    2.3 min
``build/try_mut5``          980ede9   23/30   17/20    not in the run    2.4 min
``build/try_mut6``          8c12553   23/30   17/20    not in the run    2.2 min
``build/try_mut7``          fc6e7f4   23/30   17/20    not in the run    2.3 min
``build/try_mut8``          998859d   23/30   17/20    not in the run    2.3 min
``build/try_mut9``          658874f   23/30   17/20    not in the run    2.7 min
``build/try_mut10``         04543f6   23/30   17/20    not in the run    2.2 min
``build/try_mut11``         6ab9053   23/30   17/20    not in the run    2.4 min
``build/try_mut12``         d4eb5a9   23/30   17/20    not in the run    2.2 min
``build/try_mut13``         fab3913   23/30   17/20    not in the run    2.3 min
``build/try_mut14``         1ce17d7   23/30   17/20    not in the run    2.1 min
``build/try_mut15``         a6f31fb   23/30   17/20    not in the run    2.1 min
``build/try_mut16``         8c9f241   23/30   17/20    not in the run    1.9 min
==========================  ========  ======  =======  ================  =========

The row ``build/try_mut`` counted 22 of 30 with the same eight survivors,
mutant 28 replaced as equivalent, and in the control draw 103 replaced as
equivalent and 109 set aside; the proofs of all eight survivors again left
empty logs.

The rows ``build/try_mut1`` and ``build/try_mut_pat`` ran on the same commit.
The first counted 23 of 30 with mutants 26 and 28 replaced as equivalent, the
other seven survivors as before, and in the control draw 103 equivalent and
109 set aside. The second ran a copy of ``signoff/pnt.toml`` with ``patience
= 6`` added at its top level (the copy was not committed) and gave the same
verdict for every one of the 54 mutants (32 of the whole draw with the two
drawn in place of 26 and 28, and 22 of the control draw). In both runs each
proof command ran under ``prlimit --cpu=20`` (54 commands) or ``--cpu=14``
(18 commands), the same limits with and without ``patience``, and the proofs
of the seven survivors left empty logs.

The row ``build/try_mut2`` counted 23 of 30 with the same seven survivors (4,
7, 13, 15, 23, 24 and 30) and mutants 26 and 28 proved equivalent. In the
control draw 103 was proved equivalent, 109 set aside and 93, 98 and 100
survived. Its proof commands ran under ``prlimit --cpu=20`` (54) or
``--cpu=14`` (18), and ten proof logs are empty (0 bytes): those of the seven
survivors and of the control survivors 93, 98 and 100.

The rows ``build/try_mut3`` to ``build/try_mut16`` each ran in a clean clone
of the commit named, with ``/opt/signoff`` unchanged since the try before.
Each ``mutants.csv`` gives every one of the 54 mutants the same verdict as
that of ``build/try_mut2`` (compared line by line), each run's proof command
files hold ``prlimit --cpu=20`` 54 times and ``--cpu=14`` 18 times, and the
same ten proof logs are empty. A try that gives the same verdicts adds one
row to this table, and the ``tool:`` row stays as it is.

Continuous integration (``.ci/run`` on a clean clone with an empty ``HOME``)
runs the same groups in ``make signoff-function``. Its count of the whole
draw and its wall time, newest first:

========  ======  ==============
commit    all     wall time, min
========  ======  ==============
caeca1c   22/30   9.3
4f34138   22/30   10.5
f588a19   22/30   9.5
05350e5   22/30   10.7
8bbee15   23/30   5.7
041647e   23/30   6.4
30a7bb0   23/30   5.7
96bc414   23/30   5.5
7c7c550   23/30   6.0
e084f30   23/30   5.2
dcf81a2   23/30   6.2
6d713f3   23/30   5.9
65d977e   23/30   5.8
a15f35b   23/30   5.4
55d65f2   23/30   5.2
f0a07b2   23/30   5.2
3cb4afa   23/30   5.5
6c93751   23/30   5.6
59e5538   23/30   5.5
afddc35   23/30   9.1
7a318b0   23/30   6.3
2e1eb9f   23/30   5.0
========  ======  ==============

Mutant 26 was proved equivalent in the runs that counted 23 and left without
a verdict in those that counted 22 (section "Why the count moves between
runs").

Earlier versions of this record gave 55 mutants for ``build/try_mut_pat``
and ``build/try_mut3`` and 55 commands at 20 s for ``build/try_mut2``, a
count that took in the header line of ``mutants.csv``: the kept folders of
``build/try_mut_pat`` and ``build/try_mut2`` hold 54 mutants and 54 such
commands each, and ``build/try_mut3``, whose folder is gone, drew the same
mutants as ``build/try_mut2``.

Coverage passed in all four runs (98.5% of lines, 96.8% of branches). The
first run was made before the gate checker and the schedule landed, the
other two after; neither change touches the RTL or the sign-off bench. The
``mutants`` group failed in every run, so ``signoff/pending`` keeps its row
with the figure.

Release 3.0
-----------

``signoff run signoff/pnt.toml --only mutants`` on the RTL of version 4
(commit cc801cb, build ``build/work/mut_pnt``) drew the same 30 mutants over
all modules with the same verdicts: 23 caught, 26 and 28 proved equivalent,
survivors 4, 7, 13, 15, 23, 24 and 30 in the same logic (survivor 30 now at
``rtl/pnt_sequencer.sv`` line 930). The control draw caught 17 of 20 (one
proved equivalent, one set aside by rule), against the bar of 14. No mutant
fell on the lines of the three mends. The proofs still stop at 20 s of
processor time, so the ``tool:`` rows keep their reason.
