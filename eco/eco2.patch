diff -ruN a/rtl/pnt_apb.sv b/rtl/pnt_apb.sv
--- a/rtl/pnt_apb.sv	2026-12-24 22:08:49.243517845 +0000
+++ b/rtl/pnt_apb.sv	2026-12-24 22:28:56.890053523 +0000
@@ -65,7 +65,7 @@
   // Version field from tie cells, which a metal-only change can rewire to a new value
   logic [3:0] id_version;
 
-  pnt_tie_low  u_id_bit0 (.value(id_version[0]));
+  pnt_tie_high u_id_bit0 (.value(id_version[0]));
   pnt_tie_high u_id_bit1 (.value(id_version[1]));
   pnt_tie_low  u_id_bit2 (.value(id_version[2]));
   pnt_tie_low  u_id_bit3 (.value(id_version[3]));
diff -ruN a/rtl/pnt_sequencer.sv b/rtl/pnt_sequencer.sv
--- a/rtl/pnt_sequencer.sv	2026-12-24 22:08:49.244063743 +0000
+++ b/rtl/pnt_sequencer.sv	2026-12-24 22:08:54.534315063 +0000
@@ -475,6 +475,7 @@
   logic       config_valid;
   logic [1:0] mode_in_force;
   logic [31:0] local_rdata;
+  logic       event_q;
   logic       local_err;
 
   assign cmd_take = cmd_valid & ~apb_rst;
@@ -496,7 +497,7 @@
       local_err = !((cmd_config && config_valid) || cmd_counter);
     end else begin
       case (cmd_addr)
-        ADDR_STATUS: local_rdata = {29'd0, any_busy, mode_in_force};
+        ADDR_STATUS: local_rdata = {28'd0, event_q, any_busy, mode_in_force};
         ADDR_DROP: local_rdata = {16'd0, drop_count};
         ADDR_ABANDON: local_rdata = {16'd0, abandon_count};
         ADDR_TAG: local_rdata = {16'd0, tag_count};
@@ -817,6 +818,23 @@
     end
   end
 
+  // Event flag
+  // A read of STATUS returns the flag and clears it, and an event of the read's own
+  // cycle sets it again. A counter clear leaves it alone.
+  logic any_step;
+  logic status_read;
+
+  assign any_step = drop_step != 3'd0 || abandon_step != 3'd0 || tag_error || log_drop_step != 3'd0;
+  assign status_read = cmd_take && !cmd_write && cmd_addr == ADDR_STATUS;
+
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      event_q <= 1'b0;
+    end else begin
+      event_q <= any_step || (event_q && !status_read);
+    end
+  end
+
   // ---------------------------------------------------------------------
   // Log entries
 
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-24 22:08:49.247321454 +0000
+++ b/doc/interface.rst	2026-12-24 22:40:47.494271865 +0000
@@ -103,11 +103,12 @@
 =======  ====================  ======  ====  ====================================
 offset   name                  access  side  content
 =======  ====================  ======  ====  ====================================
-0x000    ``ID``                RO      pclk  31:8 ``0x504E54``, 7:4 K, 3:0 version 2
+0x000    ``ID``                RO      pclk  31:8 ``0x504E54``, 7:4 K, 3:0 version 3
 0x004    ``CTRL``              RW      pclk  1:0 ``MODE``: 0 idle, 1 pass1, 2 full
 0x008    ``LOG_CTRL``          RW      pclk  7:0 ``INTERVAL``: 0 off, n logs one
                                              block in n
-0x00C    ``STATUS``            RO      core  1:0 mode in force, 2 a block in flight
+0x00C    ``STATUS``            RO      core  1:0 mode in force, 2 a block in flight,
+                                             3 ``EVENT``, a counter has stepped
 0x010    ``DROP_COUNT``        WC      core  15:0 blocks dropped
 0x014    ``ABANDON_COUNT``     WC      core  15:0 blocks abandoned
 0x018    ``TAG_COUNT``         WC      core  15:0 streams with no waiting block
@@ -144,6 +145,18 @@
   release 1.1) has read-only counters: a write to them ends with PSLVERR
   and changes nothing.
 
+``EVENT`` flag
+  ``STATUS[3]`` is set in every ``clk`` cycle in which ``DROP_COUNT``,
+  ``ABANDON_COUNT``, ``TAG_COUNT`` or ``LOG_DROP_COUNT`` takes a step,
+  including a step of a saturated counter, which leaves the counter at
+  0xFFFF. A read of ``STATUS`` that reaches the core returns the flag as it
+  stood and clears it in the ``clk`` cycle in which the core takes the read.
+  An event in that cycle sets it again, so that read returns the old value
+  and the next one returns 1. A counter clear leaves the flag alone, and
+  ``rst_n`` clears it. A read of ``STATUS`` while the core is in reset ends
+  with PSLVERR and does not reach the core. Version 2 of the block
+  (``ID[3:0]`` = 2, release 2.0) reads 0 in bit 3.
+
 ``CTRL`` and ``LOG_CTRL``
   A write updates the register and then sends both registers to the core.
   The write completes when the core has taken them, so a block that starts
@@ -217,6 +230,31 @@
 clear, before it completes                 had already answered; the order is
                                            free, and the counter is 0 from
                                            the reset
+``STATUS`` read and a counter event in    the read returns the flag as it was
+the same ``clk`` cycle                     before that cycle, and the flag is
+                                           set again, so the next read
+                                           returns 1
+counter clear and a counter event in the   ``EVENT`` is set by the event; the
+same ``clk`` cycle                         clear does not change the flag
+counter clear with no event                ``EVENT`` keeps its value
+``STATUS`` read during ``rst_n``           PSLVERR; the flag is 0 from the
+                                           reset
+``rst_n`` asserted during a ``STATUS``     PSLVERR, or no PSLVERR if the core
+read, before it completes                  had already answered; the order is
+                                           free, and the flag is 0 from the
+                                           reset
+``presetn`` asserted during a ``STATUS``   the flag is cleared if the core
+read, with the core out of reset           took the read before the reset
+                                           reached the core side, and the
+                                           answer is lost with the APB side's
+                                           state. If the master holds the
+                                           transfer through the reset, the
+                                           access starts again when the APB
+                                           side leaves reset and returns only
+                                           the events since the first take,
+                                           so an event can be lost to the
+                                           monitor. The order is free
+``presetn`` alone                          ``EVENT`` keeps its value
 log write and a ``LOG_HI`` read of the     both proceed; the order is free,
 same slot region                           and no entry is lost or read twice
 log read during either reset               PSLVERR
