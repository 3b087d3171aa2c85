Erdenet-PNT specification
=========================

Erdenet-PNT is the basis-expansion phase-noise tracker of one polarization of
an E-band single-carrier backhaul modem. The modem carries two instances. The
block takes receive symbols from the channel filter, removes the linear phase
that the pilots give (pass 1), hands the block to the frequency-domain
equalizer (FDE), forms phase errors from the equalized symbols and their hard
decisions, fits them to K orthonormal basis functions, and removes the
reconstructed phase from the buffered block for the FDE's final pass (pass 2).
A 256-bit transmit bus also runs through the block in a two-stage pipeline.

The block is one flat level, ``pnt``, in ASAP7 at 1.1 GHz (909 ps), with about
50,000 placed instances and eleven macros. Ports and registers are specified
in :doc:`interface`, the floorplan and clocking in :doc:`floorplan`, and the
unit boundaries in :doc:`microarchitecture`.

Data flow
---------

Symbols arrive two per ``clk`` cycle (2.2 GBd) in 512-symbol blocks. Every
block opens with a 64-symbol pi/2-BPSK unique word (UW), so a block is
bracketed by its own UW and the UW of the next block (or the postamble that
closes a burst).

#. ``pnt_input`` registers the port and writes each block into a free buffer,
   one 64-bit word (two symbols) a cycle.
#. ``pnt_pilot`` correlates every UW with the known sequence and takes the
   angle with a pipelined CORDIC. The head and tail angles of a block give its
   common phase and slope.
#. ``pnt_derot1`` reads the buffer and derotates every symbol by the linear
   phase, and drives ``eq1_*``.
#. In ``full`` mode, the FDE returns the block's equalized symbols and hard
   decisions on ``dec_*``. ``pnt_detector`` forms one phase error per symbol,
   against the known UW for symbols 0 to 63 and against the hard decision
   otherwise.
#. ``pnt_projection`` accumulates error times basis value over the block for
   each of the K basis functions and gives K coefficients.
#. ``pnt_pass2`` rebuilds the phase of every symbol from the linear phase and
   the K coefficients, derotates the buffered block again, and drives
   ``eq2_*``.

Throughput is one block per 256 cycles in each pass. K is fixed at synthesis
(parameter ``K``, legal 3 to 6), and the block is built with K = 6.

Block schedule
--------------

Cycle 0 of a block is the ``clk`` cycle in which ``rx_valid`` and ``rx_sob``
are both high at the port with the block's first symbol pair. All cycle
numbers below count from there and refer to the ports.

========================  ==================================================
cycles                    event
========================  ==================================================
0 to 31                   head UW (symbols 0 to 63)
0 to 255                  block written to its buffer (word w in cycle w)
256 to 287                tail UW: the next block's head UW, or the postamble
at most 303               tail estimate ready, slope formed
at most 320               first ``eq1`` pair (``eq1_sob``)
next 256 cycles           ``eq1`` output, one pair a cycle, no gaps
L after the last          first decision back (FDE round trip L, 0 to
``eq1`` pair              400 cycles)
256 beats                 decision stream (``dec_valid`` may fall inside it)
at most 1280              projection finished, else the block is abandoned
next 256 cycles           ``eq2`` output, one pair a cycle, no gaps
before 1536               buffer free for block n+6
========================  ==================================================

The pass-1 budget from the end of the tail UW to the first ``eq1`` pair is 32
cycles: 12 for the correlator drain and CORDIC, 4 for phase unwrap, slope and
the phase at symbol 0, 10 for the first buffer word (read ahead of the
estimate), phase, sine and cosine, complex multiply and output register, and
6 of margin. The measured figure is given by the testbench as
``FIGURE pass1_latency_cycles``.

The pass-2 read must end before block n+6 can be written into the same
buffer, so 320 + 256 + L + 256 + P + 256 <= 1536, with P the projection drain
(at most 16 cycles). That gives L <= 432, and the specification sets L at most 400. L counts
the cycles between the last ``eq1`` pair and the first beat, so with L = 0
the first beat comes in the cycle after the last pair. A first beat in the
same cycle as the last pair is too early and is treated as a stream with no
waiting block. Pass 2 of a block whose projection finished ends at most 272
cycles later, so ``eq2`` of block n has ended by its cycle 1552.

Bursts and gaps
~~~~~~~~~~~~~~~

Blocks of a burst follow each other without gaps: the next ``rx_sob`` comes in
cycle 256. A burst ends with a 64-symbol UW postamble: ``rx_valid`` stays high
for 32 cycles after the last block with ``rx_sob`` low. ``rx_valid`` may then
fall.

A block is dropped, counted in ``DROP_COUNT`` and its buffer freed when
``rx_valid`` falls in any of its cycles 0 to 287, when ``rx_sob`` arrives in
any of its cycles 1 to 287 other than 256 (the new ``rx_sob`` starts a new
block), when it has no tail estimate by cycle 304, or when no buffer is free in
its cycle 0. Samples with ``rx_valid`` high that belong to no block are
ignored. A dropped block produces no ``eq1`` or ``eq2`` output. A block
dropped because no buffer is free is not admitted and takes no sequence
number. The block that an early ``rx_sob`` starts cannot take the buffer of
the block that it drops, so with the other five buffers busy it is dropped as
well.

Buffers and tags
~~~~~~~~~~~~~~~~

An admitted block takes the lowest-numbered free buffer (0 to 5) in its cycle
0. The buffer index is the block's tag, carried on ``eq1_tag`` and
``eq2_tag``. The FDE returns it on ``dec_tag`` with the decision stream. Each
admitted block also gets a 15-bit sequence number, counted from 0 after
``rst_n``, which appears in its log entries. A block that is later dropped or
abandoned keeps its number, so a gap in the logged numbers shows a lost
block.

A buffer is freed at the end of the block's last pass: pass 1 for a block
admitted in ``pass1``, pass 2 for one admitted in ``full``, or when the block
is dropped or abandoned. A buffer whose pass-1 or pass-2 read ends in cycle t
can take a block whose cycle 0 is t or later. The read end itself is not seen at the ports: a
buffer can take a new block whose cycle 0 is no earlier than 6 cycles before
the last ``eq1`` pair of a ``pass1`` block, or 8 cycles before the last
``eq2`` pair of a ``full`` block, that held it.

Decision streams
~~~~~~~~~~~~~~~~

A stream is 256 beats. A beat is a cycle with ``dec_valid`` high. The first
beat has ``dec_sob`` high and names the block on ``dec_tag``. Beat j carries
symbols 2j and 2j+1 of the block. ``dec_valid`` may fall between beats for any
number of cycles.

* A stream is accepted when its tag names a block admitted in ``full`` whose
  ``eq1`` output has ended and whose stream has not yet started. Otherwise
  the stream is dropped, counted in ``TAG_COUNT``, and its beats are ignored.
* A new ``dec_sob`` ends the stream in progress. A block whose stream ends
  before its 256th beat is abandoned at once.
* A block whose projection has not finished by its cycle 1280 is abandoned:
  the rest of its stream is ignored, pass 2 skips it, ``ABANDON_COUNT``
  counts it, and its buffer is freed. The projection finishes in time when
  the stream's last beat comes in the block's cycle 1272 or earlier; with a
  last beat from cycle 1273 on, the block is abandoned, and it is neither
  logged nor counted in ``LOG_DROP_COUNT``.
* Beats outside an accepted stream are ignored.

A missing, late, truncated or wrongly tagged stream therefore costs exactly
one block. Later blocks are processed as if it had not happened.

Modes
-----

``CTRL.MODE`` requests the operating mode. The three modes differ only in
register state, so one timing mode (``func``) times all of them.

=========  ===========================================================
mode       behaviour
=========  ===========================================================
``idle``   No block is admitted. Link down. Only the transmit pipeline,
           the always-on wake logic and the APB side run. Blocks that
           start are ignored and not counted.
``pass1``  Blocks are admitted for pass 1 only (QPSK and 16-QAM
           profiles). Detector, projection, basis tables and pass 2 are
           stopped: gated, and fed no toggles.
``full``   Blocks are admitted for both passes (64-QAM).
=========  ===========================================================

The core takes a mode write when the APB write of ``CTRL`` completes (see
:doc:`interface`). Each block is admitted in the mode requested in its cycle
0, so a mode write affects only which later blocks are admitted. When no block
is being received, the new mode therefore applies at once. A block already
admitted finishes in its own mode: a ``full`` block finishes pass 2 after a
write of ``pass1`` or ``idle``.

Input capture and the pilot estimator run while the requested mode is not
``idle``, and also until the UW after the last admitted block has been
correlated, so that block gets its tail pilot. No buffer is written for that
UW. They run in the first cycle after the core takes a mode write, so a block
whose ``rx_sob`` arrives then is admitted with its first pair.

The mode in force, reported in ``STATUS.MODE``, is the highest of the
requested mode and the modes of the blocks in flight, in the order ``idle`` <
``pass1`` < ``full``. It becomes ``pass1`` only when the last ``full`` block
has finished pass 2 (or been dropped or abandoned), and ``idle`` only when no
block is in flight. The memory-enable rules and the power figures are judged
against the mode in force.

Memory enables
~~~~~~~~~~~~~~

============================  ===============================================
macro                         enabled only when
============================  ===============================================
buffers ``u_buf0`` to 5       writing the current block, or reading it for
                              pass 1 or pass 2
projection pair               a beat of an accepted stream, or an APB basis
``u_basis_proj0/1``           access
pass-2 pair                   pass 2 of a ``full`` block, or an APB basis
``u_basis_p2_0/1``            access
log ``u_log``                 write of a log entry (``clk``); APB read of
                              ``LOG_LO`` or ``LOG_HI`` (``pclk``)
============================  ===============================================

In ``idle`` no macro is enabled except by APB. With ``pass1`` in force, the
basis tables and the pass-2 read port of the buffers are never enabled.
Chip enables and write enables are held low while ``scan_en`` is high. No
buffer macro is ever written and read in the same cycle.

Every macro has its own clock gate, enabled by its own chip enable, so a
macro that is not enabled receives no clock edge.

Basis-table access is accepted only with ``idle`` in force and no block in
flight. The decision is taken in the ``clk`` domain in the same cycle as
admission, so an access and a block start can never both proceed. A refused
access ends with PSLVERR and changes nothing.

Numeric formats
---------------

All values are two's complement unless stated. A phase is a fraction of a
turn, so phase arithmetic is modulo its width.

Symbols
~~~~~~~

A symbol is 12-bit I and 12-bit Q in Q1.11 (value = integer / 2048). On the
48-bit buses (``rx_data``, ``eq1_data``, ``eq2_data``, ``dec_sym``) the even
symbol 2w is bits 23:0 and the odd symbol 2w+1 is bits 47:24. Within a symbol
I is bits 11:0 and Q bits 23:12. A buffer word holds the 48 bits of a pair in
bits 47:0, with bits 63:48 zero.

After equalization the 64-QAM points lie at ``D * (v_I + j v_Q)`` with D = 128
(1/16 of full scale) and v in {-7, -5, ..., 7}. The UW lies at amplitude
``7D`` on the axes. The pass-1 profiles use the same grid: 16-QAM the inner
points (v in {-3, -1, 1, 3}) and QPSK the points with v = 5 or -5.

The table peaks at 2047, not 2048, so a derotation by zero phase returns a
component outside -1023 to 1024 one step nearer zero.

Unique word
~~~~~~~~~~~

Symbol k of the UW (k = 0 to 63) is ``u[k] = b[k] * j^(k mod 4)``, with
``b[k] = -1`` where bit k of ``64'hDAC3_3278_B2D7_8D01`` is 1 and +1
otherwise.

Pilot estimate
~~~~~~~~~~~~~~

The correlation of one UW with received symbols r[k] is
``c = sum over k of r[k] * conj(u[k])``. Multiplying by ``conj(u[k])`` only
swaps and negates I and Q. ``c_I`` and ``c_Q`` are kept at 20 bits.

The angle ``theta`` of c is a 16-bit fraction of a turn, from a vectoring
CORDIC that is specified bit by bit so that the model can match it:

#. If ``c_I < 0``, set x = -c_I, y = -c_Q, z = 32768; else x = c_I,
   y = c_Q, z = 0. x and y are 22 bits wide, z is 16 bits modulo 2^16.
#. For i = 0 to 13: if y >= 0, then x += (y >>> i), y -= (x >>> i),
   z += A[i]; else x -= (y >>> i), y += (x >>> i), z -= A[i]. Both updates
   use the values from before the step. ``>>>`` is an arithmetic shift
   (floor).
#. ``theta = z mod 2^16``.

A[i] = round(atan(2^-i) / (2 pi) * 2^16) = 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1.

The head angle ``theta_h`` of a block is the angle of its own UW; the tail
angle ``theta_t`` is that of the following UW. The slope is
``delta = (theta_t - theta_h) mod 2^16``, read as a signed 16-bit value.

Linear phase (pass 1)
~~~~~~~~~~~~~~~~~~~~~

The phase of symbol k (0 to 511) is a 26-bit fraction of a turn (units of
2^-26 turn)::

    phi1(k) = (theta_h * 2^10 + 2 * delta * k - 63 * delta) mod 2^26

so that ``phi1`` equals the head angle at the centre of the head UW
(k = 31.5) and the tail angle at the centre of the tail UW (k = 543.5).

Sine and cosine
~~~~~~~~~~~~~~~

A phase phi of 26 bits is rounded to 10 bits: ``p = ((phi + 2^15) >> 16) mod
2^10``. With quadrant ``q = p[9:8]``, index ``i = p[7:0]`` and the table
``T[n] = round(2047 * sin(2 pi n / 1024))`` for n = 0 to 256:

====  ===========  ===========
q     sin          cos
====  ===========  ===========
0     T[i]         T[256 - i]
1     T[256 - i]   -T[i]
2     -T[i]        -T[256 - i]
3     -T[256 - i]  T[i]
====  ===========  ===========

Derotation
~~~~~~~~~~

A symbol r is derotated by ``e^(-j 2 pi phi)``::

    s_I = r_I * cos + r_Q * sin
    s_Q = r_Q * cos - r_I * sin
    out = sat12((s + 1024) >>> 11)     for each of I and Q

where ``sat12`` clamps to -2048 .. 2047. Pass 1 uses ``phi1(k)``, pass 2
``phi2(k)``.

Phase error (detector)
~~~~~~~~~~~~~~~~~~~~~~

For symbol k of a decision stream with equalized symbol y (from ``dec_sym``):

* for k < 64 the reference is the UW: ``v = 7 * u[k]``, and ``dec_hard`` is
  not used;
* otherwise ``v_I = 2 h_I - 7`` and ``v_Q = 2 h_Q - 7``, where h is the
  3-bit level from ``dec_hard`` (bits 2:0 I and 5:3 Q of the even symbol,
  bits 8:6 and 11:9 of the odd one).

The error in units of 2^-16 turn is::

    cross = y_Q * v_I - y_I * v_Q
    e     = sat12((cross * W(v_I^2 + v_Q^2) + 2^11) >>> 12)

with ``W(n) = round(2^12 * 512 / (2 pi n))``:

=====  ======
n      W(n)
=====  ======
2      166886
10     33377
18     18543
26     12837
34     9817
49     6812
50     6675
58     5755
74     4510
98     3406
=====  ======

``e`` spans plus and minus 1/32 turn (11.25 degrees); larger errors clip.

Basis tables
~~~~~~~~~~~~

A basis word holds K values of BW = floor(64 / K) bits: value m in bits
``m*BW + BW-1 : m*BW``, and unused upper bits zero. Value m of symbol k is
``b_m(k)``, signed, in Q2.(BW-2), scaled so that the functions are
orthonormal over the block when divided by ``2^(BW-2) * sqrt(512)``. Even
symbols are in word k/2 of the even macro of each pair, odd symbols in word
(k-1)/2 of the odd macro. The table is loaded by software; the reference
model writes the DCT-II basis
``b_0(k) = 2^(BW-2)`` and
``b_m(k) = round(sqrt(2) * cos(pi * (2k + 1) * m / 1024) * 2^(BW-2))``.

Projection
~~~~~~~~~~

For each basis function m, over the 512 symbols of the stream::

    acc_m = sum over k of e(k) * b_m(k)                 (40 bits)
    a_m   = sat16((acc_m + 2^(BW+2)) >>> (BW+3))

``a_m`` is the coefficient in units of 2^-20 turn.

Pass-2 phase
~~~~~~~~~~~~

::

    res(k)  = (sum over m of a_m * b_m(k) + 2^(BW-9)) >>> (BW-8)
    phi2(k) = (phi1(k) + res(k)) mod 2^26

Log entry
~~~~~~~~~

A log entry is 64 bits. Bits 14:0 hold the block's sequence number, bit 15 is
0 in a block's first entry and 1 in its second. For K = 3, bits 31:16, 47:32
and 63:48 hold ``a_0``, ``a_1`` and ``a_2``. For K = 4, bits 27:16, 39:28,
51:40 and 63:52 hold ``a_0`` to ``a_3``, each as its upper 12 bits
(``a_m >>> 4``). For K = 5 and 6 a block has two entries: the first as for
K = 3, the second with ``a_3``, ``a_4`` and (K = 6) ``a_5`` in bits 31:16,
47:32 and 63:48, unused fields zero.

The log is written at the end of a projection when logging selects the block
(see ``LOG_CTRL`` in :doc:`interface`). When the log cannot take all the
entries of a block, none is written and ``LOG_DROP_COUNT`` counts each entry
lost.

Test equalizer
~~~~~~~~~~~~~~

The testbench and the reference model stand in for the FDE with an ideal
equalizer: the equalized symbol is the ``eq1`` symbol itself, and each hard
level is ``h = clamp((y + 1024) >>> 8, 0, 7)`` for y = I or Q.

Transmit pipeline
-----------------

``tx_out`` equals ``tx_in`` of exactly two cycles earlier. The pipeline has no
reset and no clock gate, and runs in every mode. Its first stage sits north of
the buffer field and its second south of it.

Clocks and resets
-----------------

========  =====================================  ===========================
clock     use                                    period
========  =====================================  ===========================
``clk``   core, symbol rate over two             909 ps (1.1 GHz)
``pclk``  APB, asynchronous to ``clk``           10 ns
both      scan shift (``shift`` timing mode)     10 ns
========  =====================================  ===========================

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
asserted asynchronously and released through a reset synchronizer in their
own domain. The synchronizer's output then passes two ordinary flops of the
same clock before any logic or clock gate uses it, so the reset that logic
sees is asserted and released on clock edges. Every clock gate is held open
while its domain's reset is asserted, so the synchronous resets reach every
flop.

Each reset must be held low for at least 100 ns with both clocks running.
That covers the synchronizers and retiming flops of both domains (4 ``pclk``
and 4 ``clk`` cycles), three edges of every gated clock, and a handshake in
flight. Both resets may be asserted together.

``rst_n`` alone
  Within 4 ``clk`` cycles, ``eq1_valid`` and ``eq2_valid`` are low and every
  block is abandoned without being counted. Every buffer is freed, the
  counters are cleared, and the log is emptied on both sides. The basis
  tables keep their contents. While the core is in reset, the APB side keeps
  its registers, answers every core access with PSLVERR, and returns PSLVERR
  for log reads. When the core leaves reset, the APB side sends the
  configuration (``CTRL`` and ``LOG_CTRL``) again; blocks are admitted from
  the first block start after the core has taken it, and the count that
  selects logged blocks restarts. The core has taken it at most 6 ``pclk``
  cycles after ``rst_n`` rises: four ``pclk`` edges through the reset's
  synchronizer and retiming flops (five if the first edge comes too close
  to the rise), one to raise the request, and three ``clk`` cycles through
  the request's synchronizer, so a burst may start from then on. A block whose ``rx_sob`` arrives before
  then is not admitted and not counted. No block is admitted and no stream
  accepted while the core is in reset.

``presetn`` alone
  The APB registers return to their defaults (mode ``idle``, logging off,
  basis address 0). While the synchronized ``presetn`` is low, the core
  clears its side of the handshake and loads the default configuration, so
  it admits no further block, drains the blocks in flight, and reports
  ``idle`` once they have finished. The log is emptied on both sides. A log
  write in the cycles in which the reset reaches the core is lost with the
  log, and its entries may be counted in ``LOG_DROP_COUNT``. The APB side
  holds ``apb_pready`` low while it is in reset, so an access that starts then
  completes after the reset ends.

Crossings
~~~~~~~~~

APB accesses that reach the core use a four-phase handshake: request and
acknowledge each cross through a two-flop synchronizer, and the requester
holds the data stable. Status and read data return the same way. The log
crosses as an asynchronous FIFO with Gray-coded pointers in both directions.
Each side of the log also takes the other domain's reset through a reset
synchronizer. No other signal crosses between ``clk`` and ``pclk``.

Clock gating schedule
---------------------

Every gate in the ``clk`` domain sits below ``g_seq`` and can pass only an
edge that ``g_seq`` passes. A unit gate takes its enable from a flop on the
free-running ``clk``. When a gate's condition holds in cycle n, the flop is
loaded at the end of cycle n and the gate passes the edge that ends cycle
n + 1. The enable flops are cleared by the core reset, so no gate stays open
past the end of a reset on a condition from before it. A macro gate is
enabled by the macro's own chip enable in the same cycle, so a macro receives
exactly the edges at which it is accessed. ``scan_en`` opens every gate.

========================  ===========================================================
gate                      open for
========================  ===========================================================
``g_seq``                 ``rx_valid`` or ``dec_valid`` at the port and in the cycle
                          after, any block in flight, a requested mode other than
                          ``idle``, a core command from its request until its
                          acknowledge falls, a pending UW estimate, a log write, and
                          every condition of the gates below
``g_input``               a requested mode other than ``idle``, from the cycle in
                          which the core takes the mode write, and a block being
                          received, from its first pair until its tail estimate
``g_pilot``               the conditions of ``g_input``, and a pending UW estimate,
                          from the last pair of any UW window until its angle
``g_rd1``, ``g_rd2``      each cycle in which a pass-1 (pass-2) buffer read is issued
``g_pass1``, ``g_pass2``  from the cycle after the first pass-1 (pass-2) read of a
                          block until the block's last ``eq1`` (``eq2``) pair
``g_detect``              a ``full`` block from its last pass-1 read until its
                          projection ends or the block is abandoned, and 15 cycles
                          more
``g_proj``                a decision beat while a ``full`` block waits for its
                          stream, an accepted or running stream, a pending projection
                          result, and 15 cycles more
``g_buf0`` to ``g_buf5``  the buffer's chip enable: a write, a pass-1 read or a
                          pass-2 read
``g_basis_proj0/1``       a beat of an accepted stream, or an APB basis access to the
                          macro
``g_basis_p2_0/1``        a pass-2 read, or an APB basis access to the macro
``g_log_wr``              the cycle after the log takes an entry
``g_apb``                 ``apb_psel``, an access until ``apb_pready``, an open
                          handshake, and a configuration resend waiting to start
``g_log_rd``              the setup phase of a ``LOG_LO`` or ``LOG_HI`` read with the
                          log not empty
========================  ===========================================================

The conditions give this schedule in each mode in force:

========================  =====================  ==================  ===================
gate                      ``idle``               ``pass1``           ``full``
========================  =====================  ==================  ===================
``g_seq``                 closed, except for     open                open
                          port activity, core
                          accesses and the
                          drain of the last
                          blocks
``g_input``               closed                 open                open
``g_pilot``               closed, except from    open                open
                          a UW window's last
                          pair to its angle
                          while samples arrive
``g_rd1``, ``g_pass1``    closed                 each block          each block
``g_rd2``, ``g_pass2``    closed                 closed              each block
``g_detect``, ``g_proj``  closed                 closed              each stream,
                                                                     continuous under
                                                                     sustained load
``g_buf0`` to ``g_buf5``  closed                 write and pass-1    write, pass-1 and
                                                 read                pass-2 read
``g_basis_proj0/1``       APB basis access only  closed              accepted beats
``g_basis_p2_0/1``        APB basis access only  closed              pass-2 reads
``g_log_wr``              closed                 closed              logged blocks
``g_apb``, ``g_log_rd``   APB traffic            APB traffic         APB traffic
========================  =====================  ==================  ===================

A unit gate closes two edges after its condition ends, so ``g_input`` and
the read gates can pass one edge after the mode in force has changed. The
mode in force changes at a block's last pass-2 read, while the block's last
``eq2`` pairs are still in the pipeline, so ``g_pass2`` keeps passing edges
with ``pass1`` or ``idle`` in force until two edges after the last ``eq2``
pair.

Each reset holds gates open while its synchronized form is asserted in the
gate's clock:

========================  ===================================  ===============================
gate                      ``rst_n``                            ``presetn``
========================  ===================================  ===============================
``g_seq``                 open                                 open
unit gates below          open                                 follow their conditions, so
``g_seq``                                                      they close as the core drains
                                                               to ``idle``
buffer and basis gates    open, with every chip enable low     follow their chip enables
``g_log_wr``              open                                 open
``g_apb``, ``g_log_rd``   open                                 open
========================  ===================================  ===============================

With both resets asserted every gate is open. After a reset ends, each gate
stays closed until its own condition holds.

Test
----

The block is full scan. Scan flops have no asynchronous reset, so every flop
except the reset synchronizers uses a synchronous reset. The scan ports
(``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``) are in the RTL, with
``scan_out`` tied low until the chains are stitched after placement. There
are eight chains: seven on ``clk`` and one on ``pclk``. ``scan_mode`` bypasses
the reset synchronizers. ``scan_en`` forces every clock gate open through its
test enable and holds every chip enable and write enable low.
