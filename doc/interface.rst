Interface
=========

This page gives what is seen at the ports and in the registers of ``pnt``,
fully enough to verify the block from it. Numeric formats and the block
schedule are in :doc:`specification`.

Ports
-----

All signals are active high unless the name ends in ``_n`` or is
``presetn``. Inputs are sampled and outputs driven on the rising edge of the
clock named. Every output comes straight from a flop.

===================  =====  ======  ======  ==================================
port                 dir    width   clock   meaning
===================  =====  ======  ======  ==================================
``clk``              in     1       --      core clock, 909 ps
``rst_n``            in     1       async   core reset
``rx_valid``         in     1       clk     a symbol pair is present
``rx_sob``           in     1       clk     first pair of a block
``rx_data``          in     48      clk     symbols 2w (23:0) and 2w+1 (47:24)
``eq1_valid``        out    1       clk     pass-1 pair present
``eq1_sob``          out    1       clk     first pair of a block
``eq1_tag``          out    3       clk     the block's buffer index, 0 to 5
``eq1_data``         out    48      clk     derotated pair
``eq2_valid``        out    1       clk     pass-2 pair present
``eq2_sob``          out    1       clk     first pair of a block
``eq2_tag``          out    3       clk     the block's buffer index
``eq2_data``         out    48      clk     derotated pair
``dec_valid``        in     1       clk     decision beat present
``dec_sob``          in     1       clk     first beat of a stream
``dec_tag``          in     3       clk     the block's buffer index
``dec_sym``          in     48      clk     equalized pair
``dec_hard``         in     12      clk     hard levels: even I 2:0, even Q
                                            5:3, odd I 8:6, odd Q 11:9
``tx_in``            in     256     clk     transmit bus from the modulator
``tx_out``           out    256     clk     ``tx_in`` two cycles later
``pclk``             in     1       --      APB clock, 10 ns
``presetn``          in     1       async   APB reset
``apb_psel``         in     1       pclk    APB3
``apb_penable``      in     1       pclk    APB3
``apb_pwrite``       in     1       pclk    APB3
``apb_paddr``        in     12      pclk    byte address
``apb_pwdata``       in     32      pclk    APB3
``apb_prdata``       out    32      pclk    APB3
``apb_pready``       out    1       pclk    APB3
``apb_pslverr``      out    1       pclk    APB3, valid with ``apb_pready``
``scan_en``          in     1       --      scan shift enable
``scan_mode``        in     1       --      scan test mode
``scan_in``          in     8       --      chain inputs (7 on clk, 1 on pclk)
``scan_out``         out    8       --      chain outputs
===================  =====  ======  ======  ==================================

``scan_en`` and ``scan_mode`` are held low in functional operation.

Output data when not valid
~~~~~~~~~~~~~~~~~~~~~~~~~~

``eq1_sob``, ``eq1_tag`` and ``eq1_data`` are zero in every cycle in which
``eq1_valid`` is low, and the same holds for ``eq2_*``. Within a block,
``eq1_valid`` (or ``eq2_valid``) is high for 256 consecutive cycles,
``*_sob`` is high in the first of them, and the tag is the same in all of
them. After reset, all outputs but ``tx_out`` are zero until the first block
or APB response.

Sample input
~~~~~~~~~~~~

The receive port has no back-pressure. The producer keeps ``rx_valid`` high
through every block and the following 32-cycle UW. The rules for gaps, early
``rx_sob`` and the postamble are given in the specification.

Decision return
~~~~~~~~~~~~~~~

The FDE sends a block's decisions as a stream of 256 beats after the block's
last ``eq1`` pair, the first beat at most 400 cycles later, with
``dec_sob`` high on the first beat and ``dec_tag`` equal to the block's
``eq1_tag``. ``dec_tag`` is read only on the first beat. ``dec_valid`` may
fall between beats. The outcome of every stream that breaks these rules is
given under "Decision streams" in the specification.

APB
---

The APB side is an APB3 slave on ``pclk``. Registers that live in the
``pclk`` domain answer with no wait state, except ``LOG_LO`` and ``LOG_HI``,
which read the log macro in the setup phase and take one wait state. An
access to an address that is not a multiple of 4 ends with PSLVERR. Accesses that reach the core (marked
core in the table) cross to ``clk`` and back through the handshake, which adds
wait states (typically 4 to 6 ``pclk`` cycles). While the core is in reset,
a core access ends at once with PSLVERR.

An access to an unmapped address, a write to a read-only register, and a read
of a write-only register end with PSLVERR and read data 0. A write with
PSLVERR changes nothing. ``apb_prdata`` is 0 except in the access phase of a
read with ``apb_pready`` high.

Registers
~~~~~~~~~

=======  ====================  ======  ====  ====================================
offset   name                  access  side  content
=======  ====================  ======  ====  ====================================
0x000    ``ID``                RO      pclk  31:8 ``0x504E54``, 7:4 K, 3:0 version 4
0x004    ``CTRL``              RW      pclk  1:0 ``MODE``: 0 idle, 1 pass1, 2 full
0x008    ``LOG_CTRL``          RW      pclk  7:0 ``INTERVAL``: 0 off, n logs one
                                             block in n
0x00C    ``STATUS``            RO      core  1:0 mode in force, 2 a block in flight,
                                             3 ``EVENT``, a counter has stepped
0x010    ``DROP_COUNT``        WC      core  15:0 blocks dropped
0x014    ``ABANDON_COUNT``     WC      core  15:0 blocks abandoned
0x018    ``TAG_COUNT``         WC      core  15:0 streams with no waiting block
0x01C    ``LOG_DROP_COUNT``    WC      core  15:0 log entries lost when full
0x020    ``BASIS_ADDR``        RW      pclk  8:0 word (bit 8 selects the odd macro),
                                             9 pair read by ``BASIS_RDATA_LO``
                                             (0 projection, 1 pass 2)
0x024    ``BASIS_WDATA_LO``    RW      pclk  bits 31:0 of the word to write
0x028    ``BASIS_WDATA_HI``    WO      core  bits 63:32; the write commits the word
0x02C    ``BASIS_RDATA_LO``    RO      core  bits 31:0 of the word read
0x030    ``BASIS_RDATA_HI``    RO      pclk  bits 63:32 of the last word read
0x03C    ``LOG_COUNT``         RO      pclk  6:0 entries waiting (0 to 64)
0x040    ``LOG_LO``            RO      pclk  bits 31:0 of the oldest entry
0x044    ``LOG_HI``            RO      pclk  bits 63:32 of the oldest entry; the
                                             read removes it
=======  ====================  ======  ====  ====================================

Reset values are 0 except ``ID``. Unused bits read as 0 and ignore writes.
Version 4 has the registers and fields of version 3 (release 2.1). Software
that also runs on version 3 avoids three of its cases: a write of ``idle``
that the core takes in a block's cycle 0 can give that block wrong ``eq1``
and ``eq2`` pairs, a block whose projection ends in its cycle-1280 deadline
cycle is abandoned and logged, and a ``CTRL`` write that the core takes as a
projection ends drops that projection from the count that selects logged
blocks.
Access WC means that a read returns the register and a write of any data
clears it.

Event counters
  ``DROP_COUNT``, ``ABANDON_COUNT``, ``TAG_COUNT`` and ``LOG_DROP_COUNT``
  count up and saturate at 0xFFFF. A write of any data to one of them is a
  core access that clears that counter and ends without PSLVERR; the
  other three keep counting. The clear takes effect in the ``clk`` cycle
  in which the core takes the command, and an event of the same counter in
  that cycle is kept, so the counter then holds that event's step and not
  0. The step is the number of blocks or entries that the cycle counts: 1
  for one dropped or abandoned block or one tag error, and 2 for a log
  write refused when the log is full, since a log write carries two
  entries with K = 6. A counter holds the step of an event, and ``EVENT``
  is set, from the second ``clk`` cycle after the port cycle that causes
  it (for a deadline, from the second cycle after the block's cycle 1280).
  ``STATUS[2]`` and the mode in force show an admitted block in the same
  way, from the second cycle after its cycle 0, until its buffer is freed:
  from 5 cycles before its last ``eq1`` pair (``pass1``), from 7 cycles
  before its last ``eq2`` pair (``full``), or from the second cycle after
  the port cycle that drops or abandons it. A written mode counts in the
  mode in force from the cycle after the core takes the write, before the
  write completes.
  ``rst_n`` clears all four. Version 1 of the block (``ID[3:0]`` = 1,
  release 1.1) has read-only counters: a write to them ends with PSLVERR
  and changes nothing.

``EVENT`` flag
  ``STATUS[3]`` is set in every ``clk`` cycle in which ``DROP_COUNT``,
  ``ABANDON_COUNT``, ``TAG_COUNT`` or ``LOG_DROP_COUNT`` takes a step,
  including a step of a saturated counter, which leaves the counter at
  0xFFFF. A read of ``STATUS`` that reaches the core returns the flag as it
  stood and clears it in the ``clk`` cycle in which the core takes the read.
  An event in that cycle sets it again, so that read returns the old value
  and the next one returns 1. A counter clear leaves the flag alone, and
  ``rst_n`` clears it. A read of ``STATUS`` while the core is in reset ends
  with PSLVERR and does not reach the core. Version 2 of the block
  (``ID[3:0]`` = 2, release 2.0) reads 0 in bit 3.

``CTRL`` and ``LOG_CTRL``
  A write updates the register and then sends both registers to the core.
  The write completes when the core has taken them, so a block that starts
  after the write completes is admitted in the new mode. If the core is in
  reset, the write completes at once without error, and the configuration
  is sent when the core leaves reset. A write of ``MODE`` = 3 ends with
  PSLVERR. A write of ``LOG_CTRL`` also restarts the count that selects
  logged blocks: with ``INTERVAL`` = n, the first projection that finishes
  after the write is logged, then every n-th. A write of ``CTRL`` leaves the
  count alone.

Basis tables
  Write ``BASIS_ADDR``, then ``BASIS_WDATA_LO``, then ``BASIS_WDATA_HI``. The
  write of ``BASIS_WDATA_HI`` stores the 64-bit word into both pairs (the
  projection and the pass-2 macro of the selected parity) and increments
  ``BASIS_ADDR[8:0]`` (modulo 512), so 512 such writes load both tables
  from address 0. A read of ``BASIS_RDATA_LO`` reads the word at
  ``BASIS_ADDR[8:0]`` from the pair that ``BASIS_ADDR[9]`` selects and
  returns its low half; a read of ``BASIS_RDATA_HI`` then returns the high
  half and increments ``BASIS_ADDR[8:0]``. A basis access that reaches the
  core (``BASIS_WDATA_HI`` write, ``BASIS_RDATA_LO`` read) is accepted only
  with ``idle`` in force and no block in flight; otherwise it ends with
  PSLVERR and changes neither the tables nor the address.

Log
  ``LOG_COUNT`` gives the entries waiting as seen from ``pclk``; an entry
  written by the core appears there within 4 ``pclk`` cycles. ``LOG_LO``
  and ``LOG_HI`` read the oldest entry; only ``LOG_HI`` removes it. Reading
  either while the log is empty, or while either side is in reset, ends with
  PSLVERR and removes nothing. The log holds 64 entries.

Where requests meet
-------------------

=========================================  ====================================
case                                       outcome
=========================================  ====================================
basis access and a block start in the      decided in the core in one cycle:
same ``clk`` cycle                         with ``idle`` requested no block is
                                           admitted, so the access proceeds;
                                           otherwise PSLVERR
basis access while a block is in flight    PSLVERR, nothing changes
or a mode other than ``idle`` is in force
mode write while a block is arriving       the block keeps the mode it was
                                           admitted in; the next block start
                                           uses the new mode
mode write that the core takes in a        the block is admitted in the mode
block's cycle 0                            requested before the write; the
                                           ports do not show the cycle in which
                                           the core takes it, so a write near
                                           a block start may or may not admit
                                           that block
``CTRL`` or ``LOG_CTRL`` write that the    the projection counts under the
core takes in the cycle in which a         setting before the write; after a
projection ends                            ``LOG_CTRL`` write the next
                                           projection to finish is the first
                                           logged
mode write with no block arriving          applies to the next ``rx_sob``; the
                                           reported mode follows at once if no
                                           block of a higher mode is in flight
log write when the log is full             entries dropped, ``LOG_DROP_COUNT``
                                           counts them
counter clear and an event of the same     the event is kept: the counter
counter in the same ``clk`` cycle          holds the event's step
counter event between the start of a       counted before the clear (and
clear and ``apb_pready``                   cleared) or after it (and kept);
                                           the order is free, since the
                                           ports do not show the cycle in
                                           which the core takes the clear
counter clear and an event of another      the other counter counts as usual
counter in the same ``clk`` cycle
counter clear at 0xFFFF                    the counter goes to 0 (or to the
                                           step of an event in that cycle)
counter read and counter clear             the handshake takes one core access
                                           at a time, so they never meet in the
                                           core; a read returns the value
                                           before a clear that APB issued after
                                           it, and 0 or the events counted
                                           since after one issued before it
counter clear during ``rst_n``             PSLVERR; the counter is 0 from the
                                           reset
``rst_n`` asserted during a ``CTRL`` or    the write completes without
``LOG_CTRL`` write                         PSLVERR, the register holds the new
                                           value, and the core takes it when
                                           it leaves reset
``rst_n`` asserted during a counter        PSLVERR, or no PSLVERR if the core
clear, before it completes                 had already answered; the order is
                                           free, and the counter is 0 from
                                           the reset
``STATUS`` read and a counter event in     the read returns the flag as it was
the same ``clk`` cycle                     before that cycle, and the flag is
                                           set again, so the next read
                                           returns 1
counter clear and a counter event in the   ``EVENT`` is set by the event; the
same ``clk`` cycle                         clear does not change the flag
counter clear with no event                ``EVENT`` keeps its value
``STATUS`` read during ``rst_n``           PSLVERR; the flag is 0 from the
                                           reset
``rst_n`` asserted during a ``STATUS``     PSLVERR, or no PSLVERR if the core
read, before it completes                  had already answered; the order is
                                           free, and the flag is 0 from the
                                           reset
``presetn`` asserted during a ``STATUS``   the flag is cleared if the core
read, with the core out of reset           took the read before the reset
                                           reached the core side, and the
                                           answer is lost with the APB side's
                                           state. If the master holds the
                                           transfer through the reset, the
                                           access starts again when the APB
                                           side leaves reset and returns only
                                           the events since the first take,
                                           so an event can be lost to the
                                           monitor. The order is free
``presetn`` alone                          ``EVENT`` keeps its value
log write and a ``LOG_HI`` read of the     both proceed; the order is free,
same slot region                           and no entry is lost or read twice
log read during either reset               PSLVERR
core access during ``rst_n``               PSLVERR
any access during ``presetn``              ``apb_pready`` stays low until the
                                           APB side leaves reset, then the
                                           access completes
``presetn`` asserted during a counter      the counter is cleared if the core
clear, with the core out of reset          took the command before the reset
                                           reached the core side. If the
                                           master holds the transfer through
                                           the reset, the access starts again
                                           when the APB side leaves reset and
                                           clears the counter then, so events
                                           counted during the reset are lost.
                                           The order is free
both resets asserted during a counter      completes as a clear if ``rst_n``
clear held by the master                   rises no later than ``presetn``;
                                           may end with PSLVERR if
                                           ``presetn`` rises first
access in the first cycles after           completes as usual until the APB
``rst_n`` falls                            side sees the core in reset, at
                                           most 2 ``pclk`` cycles later; then
                                           PSLVERR
access in the first cycles after           may end with PSLVERR until the APB
``rst_n`` rises                            side sees the core out of reset
                                           (at most 8 ``pclk`` cycles); the
                                           order is free. A ``CTRL`` or
                                           ``LOG_CTRL`` write there may
                                           complete at once or through the
                                           handshake; its value is the one
                                           that the core takes
stream with a tag of no waiting block      dropped, ``TAG_COUNT`` +1
``dec_sob`` during a stream                old stream's block abandoned,
                                           ``ABANDON_COUNT`` +1, new stream
                                           judged by its tag
stream not finished by cycle 1280          block abandoned, ``ABANDON_COUNT``
                                           +1, rest of its stream ignored
``rx_valid`` low before a tail UW ends     block dropped, ``DROP_COUNT`` +1
=========================================  ====================================
