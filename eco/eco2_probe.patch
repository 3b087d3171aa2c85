diff -ruN pa/rtl/pnt_sequencer.sv pb/rtl/pnt_sequencer.sv
--- a/rtl/pnt_sequencer.sv	2026-12-24 22:43:22.662001517 +0000
+++ b/rtl/pnt_sequencer.sv	2026-12-24 22:43:22.691425709 +0000
@@ -476,6 +476,7 @@
   logic [1:0] mode_in_force;
   logic [31:0] local_rdata;
   logic       event_q;
+  logic       probe_xor;
   logic       local_err;
 
   assign cmd_take = cmd_valid & ~apb_rst;
@@ -513,7 +514,7 @@
 
   assign rsp_valid = rsp_local_valid | basis_rsp_valid;
   assign rsp_rdata = basis_rsp_valid ? basis_rsp_rdata : rsp_local_rdata;
-  assign rsp_err = rsp_local_err;
+  assign rsp_err = rsp_local_err ^ probe_xor;
 
   // Mode register and log selection
   logic [1:0] mode_req_next;
@@ -818,6 +819,33 @@
     end
   end
 
+  // Probe registers
+  // The change's planning script finds the released netlist's nets by their function,
+  // so each term it needs is held in a register here, and the registers are kept by
+  // feeding the response error.
+  logic             probe_admit_refused_q;
+  logic [SLOTS-1:0] probe_dropv_q;
+  logic [SLOTS-1:0] probe_abandonv_q;
+  logic             probe_tag_q;
+  logic             probe_logdrop_q;
+  logic             probe_rst_q;
+  logic             probe_take_q;
+  logic             probe_addr_status_q;
+
+  always_ff @(posedge gclk) begin
+    probe_admit_refused_q <= admit_refused;
+    probe_dropv_q <= drop;
+    probe_abandonv_q <= abandon;
+    probe_tag_q <= tag_error;
+    probe_logdrop_q <= log_drop_step != 3'd0;
+    probe_rst_q <= rst;
+    probe_take_q <= cmd_take;
+    probe_addr_status_q <= cmd_addr == ADDR_STATUS;
+  end
+
+  assign probe_xor = ^{probe_admit_refused_q, probe_dropv_q, probe_abandonv_q, probe_tag_q, probe_logdrop_q,
+                       probe_rst_q, probe_take_q, probe_addr_status_q};
+
   // Event flag
   // A read of STATUS returns the flag and clears it, and an event of the read's own
   // cycle sets it again. A counter clear leaves it alone.
