B1 stepping: serial-number boundary test, sticky carry-overflow status bit, and the testbench
that accepts B1's STATUS and runs its cases. Applied with patch -p1 to a copy of the A0 sources
by make b1-rtl.
diff -ru a/rtl/alg_boundary_select.sv b/rtl/alg_boundary_select.sv
--- a/rtl/alg_boundary_select.sv
+++ b/rtl/alg_boundary_select.sv
@@ -8,7 +8,7 @@
   output logic after
 );
 
-  // Revision B1 replaces this select with x ^ low_ge, the serial-number compare.
-  assign after = change_zero | (x ? value_top : low_ge);
+  // Serial-number compare: the low compare is inverted when the top bits differ.
+  assign after = change_zero | (x ^ low_ge);
 
 endmodule
diff -ru a/rtl/alg_regs.sv b/rtl/alg_regs.sv
--- a/rtl/alg_regs.sv
+++ b/rtl/alg_regs.sv
@@ -138,11 +138,34 @@
                || (reg_addr == ADDR_BIND_TIMEOUT)
                || (reg_addr == ADDR_CARRY_AGE);
 
-  // Revision B1 drives overflow_seen from its sticky carry-overflow bit.
+  // sticky carry overflow, cleared by any write to STATUS; a set wins
+  logic status_select;
+  logic overflow_seen;
+  logic overflow_next;
+
+  assign status_select = reg_addr == ADDR_STATUS;
+  assign overflow_next = events.carry_overflow || (overflow_seen && !(taking && reg_write && status_select));
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      overflow_seen <= 1'b0;
+    end else begin
+      overflow_seen <= overflow_next;
+    end
+  end
+
+  // An overflow in the cycle of a STATUS write leaves the bit set. The
+  // testbench cannot see that cycle at the ports, so it is checked here.
+  always_ff @(posedge clk) begin
+    if (~reset) begin
+      assert (!events.carry_overflow || overflow_next);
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
 
diff -ru a/tb/eslate_alg_tb.sv b/tb/eslate_alg_tb.sv
--- a/tb/eslate_alg_tb.sv
+++ b/tb/eslate_alg_tb.sv
@@ -36,6 +36,8 @@
   localparam int OP_RATE = 16;
   localparam int OP_ANCHOR = 17;
   localparam int OP_WAIT_ANCHOR = 18;
+  localparam int OP_APB_POST = 19;
+  localparam int OP_STATUS_SAMPLE = 20;
   localparam int OP_WAIT_EGRESS = 21;
 
   localparam int SEG_CUT = 1;
@@ -68,6 +70,7 @@
   localparam int JOB_SWEEP_CLK = 4;
   localparam int JOB_SWEEP_APB = 5;
   localparam int JOB_PRESET = 6;
+  localparam int JOB_STATUS = 7;
 
   typedef logic [63:0] key_t;
 
@@ -337,6 +340,8 @@
   logic [31:0] known_bind_timeout = 32'h400;
   logic [31:0] known_carry_age = 32'h100;
   int          phigh_edges = 0;
+  bit          overflow_read = 1'b0;
+  int          status_samples [2];
   logic [31:0] last_counter [0:15];
   bit          counter_valid [0:15];
 
@@ -381,6 +386,7 @@
       OP_SEG: return 5 + (int'(mem[pc + 2]) + 3) / 4;
       OP_APB_WRITE: return 4;
       OP_APB_READ: return 5;
+      OP_APB_POST: return 3;
       OP_REGS: return 17;
       OP_CFG: return 3;
       OP_RESET: return 5;
@@ -688,6 +694,7 @@
     end
     known_bind_timeout = 32'h400;
     known_carry_age = 32'h100;
+    overflow_read = 1'b0;
     for (int i = 0; i < 16; i++)
       counter_valid[i] = 1'b0;
   endtask
@@ -1036,6 +1043,30 @@
           end
         end
         OP_APB_RANDOM: apb_random = arg != 0;
+        // The write starts on the next pclk edge, and the source goes on once it has.
+        OP_APB_POST: begin
+          drive_idle();
+          wait_job();
+          job_write = 1'b1;
+          job_address = mem[pc + 1][11:0];
+          job_data = mem[pc + 2];
+          job_error = 1'b0;
+          job = JOB_ACCESS;
+          wait (job_busy);
+        end
+        OP_STATUS_SAMPLE: begin
+          drive_idle();
+          if (arg == 0) begin
+            post_job(JOB_STATUS);
+          end else begin
+            $display("STATUS after a write and an overflow: %0d reads 00000001, %0d reads 00000003",
+                     status_samples[0], status_samples[1]);
+            if (status_samples[0] == 0 || status_samples[1] == 0)
+              fail("the sweep of write and overflow offsets gave only one STATUS value");
+            status_samples[0] = 0;
+            status_samples[1] = 0;
+          end
+        end
         OP_ANCHOR: anchor_cycle = cycle;
         OP_WAIT_ANCHOR: begin
           drive_idle();
@@ -1498,6 +1529,8 @@
       known_bind_timeout = {16'h0, data[15:0]};
     if (address == 12'h00C)
       known_carry_age = {16'h0, data[15:0]};
+    if (address == 12'h004)
+      overflow_read = 1'b0;
   endtask
 
   task automatic random_read();
@@ -1520,7 +1553,15 @@
     end
     case (index)
       0: if (rdata != ID_VALUE) fail($sformatf("ID read %08h", rdata));
-      1: if (rdata != 32'h1) fail($sformatf("STATUS read %08h", rdata));
+      // Bit 1 is set by a carry overflow at a time that the case does not give, and then stays set
+      // until STATUS is written.
+      1: begin
+        if (rdata != 32'h1 && rdata != 32'h3)
+          fail($sformatf("STATUS read %08h", rdata));
+        else if (overflow_read && rdata != 32'h3)
+          fail($sformatf("STATUS read %08h after 00000003 with no write to STATUS between", rdata));
+        overflow_read = rdata == 32'h3;
+      end
       2: if (rdata != known_bind_timeout) fail($sformatf("BIND_TIMEOUT read %08h, written %08h", rdata,
                                                          known_bind_timeout));
       3: if (rdata != known_carry_age) fail($sformatf("CARRY_AGE read %08h, written %08h", rdata, known_carry_age));
@@ -1533,6 +1574,20 @@
     endcase
   endtask
 
+  // A STATUS read whose bit 1 depends on the order of a write and an overflow that the case sets a few
+  // cycles apart. Both outcomes must turn up over a sweep of the offset.
+  task automatic sample_status();
+    logic [31:0] rdata;
+    bit          error;
+    bit          abandoned;
+    bit          overlapped;
+    apb_access(1'b0, 12'h004, 32'h0, rdata, error, abandoned, overlapped);
+    if (abandoned || error || (rdata != 32'h1 && rdata != 32'h3))
+      fail($sformatf("STATUS read %08h (pslverr %0d) after a write and an overflow", rdata, error));
+    else
+      status_samples[rdata[1]]++;
+  endtask
+
   task automatic run_regs();
     logic [31:0] rdata;
     bit          error;
@@ -1730,6 +1785,7 @@
             sweep_apb();
           end
           JOB_PRESET: run_preset();
+          JOB_STATUS: sample_status();
           default: ;
         endcase
         job = JOB_NONE;
