Microarchitecture
=================

This page fixes the boundaries between the RTL units of ``pnt`` so that each
unit can be written and tested on its own. Numeric formats are in
:doc:`specification`, ports and registers in :doc:`interface`.

Conventions
-----------

* One module per file, ``rtl/pnt_<name>.sv``. Shared constants are in the
  package ``pnt_pkg`` (``rtl/pnt_pkg.sv``).
* Every unit takes the clock named in the table below (a gated clock from
  the top) as ``clk`` and an active-high synchronous reset as ``rst``. No
  flop outside ``pnt_reset_sync`` has an asynchronous reset.
* Every multiply wider than 8 x 8 takes two pipeline stages: partial products
  and carry-save reduction in the first, the final adder in the second (in
  RTL: register the product once it is formed by ``*``, then add). Sine and
  cosine lookup and the complex multiply each get their own stages.
* Registers whose consumer is idle hold their value (enable low), so no
  toggles enter stopped logic. Synthesis turns such enables into leaf clock
  gates.
* Unit clock gates are instantiated in the top (``pnt.sv``) from the
  ``en_*`` outputs of the sequencer, which are flops on the ungated clock,
  loaded one cycle before the unit needs its clock. Macro clock gates are
  instantiated next to their macros (``pnt_buffers``, ``pnt_basis``,
  ``pnt_log``), enabled by the next-cycle chip enable.
* Every clock gate is held open while its domain's reset is asserted.
* Kit cells and macros are named only inside the wrappers
  ``pnt_clock_gate``, ``pnt_sync``, ``pnt_reset_sync``, ``pnt_sram_256x64`` and
  ``pnt_regfile_64x64``.

Clock tree
----------

::

    clk ──┬── tx pipeline, wake logic, synchronizers, gate-enable flops
          └── g_seq ── gclk_blk ──┬── sequencer block state, APB core side,
                                  │   log write side
                                  ├── g_input  ── pnt_input
                                  ├── g_pilot  ── pnt_pilot
                                  ├── g_rd1    ── buffer read port 1 register
                                  ├── g_rd2    ── buffer read port 2 register,
                                  │               pass-2 basis read registers
                                  ├── g_pass1  ── pnt_derot1
                                  ├── g_detect ── pnt_detector
                                  ├── g_proj   ── pnt_projection
                                  ├── g_pass2  ── pnt_pass2
                                  ├── g_buf0 .. g_buf5 ── u_buf0 .. u_buf5
                                  ├── g_basis_proj0/1, g_basis_p2_0/1 ── basis macros
                                  └── g_log_wr ── u_log write clock
    pclk ─── g_apb ── gclk_apb ──┬── APB registers, log read side
                                 └── g_log_rd ── u_log read clock

Units
-----

==================  ==============  ============================================
unit                clock           owner of
==================  ==============  ============================================
``pnt_sequencer``   clk, gclk_blk   block slots, admission, modes, deadlines,
                                    buffer and basis read scheduling, gate
                                    enables, counters, core register reads
``pnt_input``       g_input         ``rx_data`` register, buffer write data
``pnt_pilot``       g_pilot         UW correlator and CORDIC
``pnt_buffers``     gclk_blk        six buffer macros and gates, read muxes
``pnt_derot1``      g_pass1         pass-1 phase, sine/cosine, derotation
``pnt_detector``    g_detect        ``dec_sym``/``dec_hard`` register, phase
                                    error
``pnt_projection``  g_proj          K accumulators, coefficients
``pnt_basis``       gclk_blk,       four basis macros and gates, read registers
                    g_rd2           (the pass-2 pair's on g_rd2)
``pnt_pass2``       g_pass2         pass-2 phase rebuild and derotation
``pnt_apb``         pclk, clk       APB slave, registers, handshake both sides
``pnt_log``         gclk_blk, pclk  two-clock FIFO around the log macro
``pnt_tx_pipe``     clk             transmit pipeline
``pnt_reset_ctrl``  clk, pclk       the four reset synchronizers and their
                                    retiming flops
==================  ==============  ============================================

Interfaces
----------

Signals are listed from the unit's side. "Cycle" means a ``clk`` cycle.

Input and pilot
~~~~~~~~~~~~~~~

``pnt_input`` registers ``rx_data`` on every edge of ``g_input`` in which
``rx_valid`` is high (the port register), and gives it to the buffers and the
pilot as ``pair[47:0]`` in the next cycle. The sequencer captures
``rx_valid`` and ``rx_sob`` in its always-on flops at the same edge, so its
view of the port is aligned with ``pair``.

``pnt_pilot`` inputs, in the cycle of ``pair``:

* ``uw_valid``: the pair belongs to a UW window (pairs 0 to 31 of a block,
  or the 32 pairs after a block's cycle 255 when no ``rx_sob`` comes);
* ``uw_first``: first pair of a window (clears the correlator);
* ``uw_last``: 32nd pair of a window.

Output: ``angle_valid`` (one-cycle pulse) with ``angle[15:0]``, at most 13
cycles after the cycle of ``uw_last``. The pilot never stalls; a new window
may start in the cycle after ``uw_last``.

Buffers
~~~~~~~

``pnt_buffers`` has one write port and two read ports, all driven by the
sequencer:

* write: ``wr_en[5:0]`` (one-hot), ``wr_addr[7:0]``, ``wr_data[63:0]``,
  registered so that ``wr_en``, ``wr_addr`` and ``wr_data`` reach the macro
  pins straight from flops;
* read port n (n = 1, 2): ``rdn_en[5:0]`` (one-hot), ``rdn_addr[7:0]``. The
  macro is read at the next edge, and the six-way AND-OR mux output is
  registered, so ``rdn_data[47:0]`` with ``rdn_valid`` appear two cycles
  after ``rdn_en``. The mux select is all zero when the port is idle.

The sequencer never asserts a write and a read, or two reads, on one macro
in the same cycle; ``pnt_buffers`` asserts that.

Pass 1
~~~~~~

``pnt_derot1`` inputs:

* ``start`` with ``theta_h[15:0]``, ``delta[15:0]`` and ``tag[2:0]``, in the
  same cycle as the first word;
* ``word_valid`` and ``word_data[47:0]`` (from read port 1), one word a
  cycle for 256 consecutive cycles, word 0 first.

Outputs are the ports ``eq1_valid``, ``eq1_sob``, ``eq1_tag``, ``eq1_data``,
a fixed number of cycles (at most 10) after the words, from flops. The
sequencer starts pass 1 after ``angle_valid`` of the tail UW, reading word 0
so that it arrives with ``start``.

Decision path
~~~~~~~~~~~~~

``pnt_detector`` registers ``dec_sym`` and ``dec_hard`` from the ports at
every edge of ``g_detect`` in which ``dec_valid`` is high. The sequencer
captures ``dec_valid``, ``dec_sob`` and ``dec_tag`` in its always-on flops at
the same edge. In the following cycle it drives:

* ``beat_valid``: the registered beat belongs to an accepted stream;
* ``beat_index[7:0]``: its beat number j (0 to 255).

The detector returns ``err_valid``, ``err_index[7:0]``, ``err_even[11:0]`` and
``err_odd[11:0]`` exactly ``DET_LATENCY`` cycles after ``beat_valid``
(``pnt_pkg``).

``pnt_basis`` reads word j of the projection pair in response to
``beat_valid``: ``proj_even[63:0]`` and ``proj_odd[63:0]`` (registered
outputs) are valid exactly two cycles after the cycle of ``beat_valid``.

``pnt_projection`` inputs: ``start`` (the cycle of ``beat_valid`` for beat 0:
clears the sums), the detector's error outputs, ``proj_even`` and
``proj_odd``, and ``abort`` (the stream's block is abandoned: stop, give no
result). Output: ``done`` (one-cycle pulse) with ``coef[K*16-1:0]`` (value m
in bits ``16*m+15 : 16*m``), at most 16 cycles after ``err_valid`` for beat
255. ``coef`` holds until the next ``done``.

Pass 2
~~~~~~

``pnt_pass2`` inputs: ``start`` with ``theta_h``, ``delta``, ``tag`` and
``coef[K*16-1:0]``, in the same cycle as the first word; ``word_valid`` and
``word_data[47:0]`` (read port 2); ``p2_even[63:0]`` and ``p2_odd[63:0]``,
the pass-2 pair's words for the same symbols, in the same cycle as the
buffer word. Outputs are the ports ``eq2_*``, from flops, a fixed number of
cycles after the words.

The pass-2 pair's read registers in ``pnt_basis`` take the ``g_rd2`` clock, as
the buffers' port 2 register does, since that gate passes exactly the edges
that capture their words. The port 2 select in ``pnt_buffers`` loads only
while a read is issued or draining. Both sit otherwise on ``gclk_blk``, which
runs through every empty pass-2 slot in ``full`` and all of ``pass1``.

APB and core
~~~~~~~~~~~~

``pnt_apb`` decodes the registers. A core access crosses as a command in the
``clk`` domain:

* ``cmd_valid`` (one-cycle pulse), with ``cmd_write``, ``cmd_addr[11:0]`` and
  ``cmd_wdata[31:0]`` held from the pulse until the response;
* ``cmd_basis_addr[9:0]`` and ``cmd_basis_wdata[31:0]`` (``BASIS_ADDR`` and
  ``BASIS_WDATA_LO``), held like the command, for basis accesses;
* ``cmd_wake``, high from the request's arrival until the response, which
  keeps ``g_seq`` open;
* ``rsp_valid`` (one-cycle pulse, at most 4 cycles after ``cmd_valid``), with
  ``rsp_rdata[31:0]``, ``rsp_rdata_hi[31:0]`` (the upper half of a basis
  word read) and ``rsp_err``.

The configuration is sent as a write command to address 0x004 with
``cmd_wdata[1:0]`` the mode, ``[15:8]`` the log interval and ``[16]`` set
when the log count restarts. The sequencer answers commands to ``STATUS``,
the counters and the configuration; it forwards basis commands to
``pnt_basis`` only when it accepts them. While ``apb_rst_clk`` (from
``pnt_reset_ctrl``) is high, the core side of the handshake is cleared and
the sequencer loads the default configuration.

Log
~~~

``pnt_log`` write side (``gclk_blk``): ``wr_valid`` and ``wr_data[63:0]``
write one entry a cycle; ``wr_space[6:0]`` gives the free entries as seen
from ``clk`` (never more than are free). Read side (``pclk``, driven by
``pnt_apb``): ``rd_count[6:0]``, ``rd_req`` (in the APB setup phase of a
``LOG_LO`` or ``LOG_HI`` read), ``rd_data[63:0]`` (in the access phase),
``rd_pop`` (access phase of a ``LOG_HI`` read), and ``rd_ready`` (both sides
out of reset). The write side is cleared by ``core_rst`` or ``apb_rst_clk``,
the read side by ``apb_rst`` or ``core_rst_pclk``.

Resets
~~~~~~

``pnt_reset_ctrl`` takes ``rst_n``, ``presetn``, ``scan_mode`` and both
clocks, and gives four active-high synchronous resets, each from a reset
synchronizer followed by two ordinary flops: ``core_rst`` (``rst_n`` in
``clk``), ``apb_rst`` (``presetn`` in ``pclk``), ``core_rst_pclk`` (``rst_n``
in ``pclk``) and ``apb_rst_clk`` (``presetn`` in ``clk``). In ``scan_mode``
the synchronizers are bypassed.
