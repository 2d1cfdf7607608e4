B1 stepping: serial-number boundary test and sticky carry-overflow status bit.
Applied with patch -p1 to a copy of the A0 sources by make b1.
diff -ru a/rtl/alg_boundary_select.sv b/rtl/alg_boundary_select.sv
--- a/rtl/alg_boundary_select.sv	2026-12-25 09:28:39.142034063 +0000
+++ b/rtl/alg_boundary_select.sv	2026-12-25 09:28:39.347417644 +0000
@@ -8,7 +8,7 @@
   output logic after
 );
 
-  // Revision B1 replaces this select with x ^ low_ge, the serial-number compare.
-  assign after = change_zero | (x ? value_top : low_ge);
+  // Serial-number compare: the low compare is inverted when the top bits differ.
+  assign after = change_zero | (x ^ low_ge);
 
 endmodule
diff -ru a/rtl/alg_regs.sv b/rtl/alg_regs.sv
--- a/rtl/alg_regs.sv	2026-12-25 09:28:39.142126511 +0000
+++ b/rtl/alg_regs.sv	2026-12-25 09:28:39.347645277 +0000
@@ -101,11 +101,24 @@
                || (reg_addr == ADDR_BIND_TIMEOUT)
                || (reg_addr == ADDR_CARRY_AGE);
 
-  // Revision B1 drives overflow_seen from its sticky carry-overflow bit.
+  // sticky carry overflow, cleared by any write to STATUS; a set wins
+  logic status_select;
+  logic overflow_seen;
+
+  assign status_select = reg_addr == ADDR_STATUS;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      overflow_seen <= 1'b0;
+    end else begin
+      overflow_seen <= events.carry_overflow || (overflow_seen && !(taking && reg_write && status_select));
+    end
+  end
+
   alg_status_mux u_status_mux (
-    .select        (reg_addr == ADDR_STATUS),
+    .select        (status_select),
     .tables_cleared(init_done),
-    .overflow_seen (1'b0),
+    .overflow_seen (overflow_seen),
     .value         (status_value)
   );
 
