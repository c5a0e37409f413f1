--- a/rtl/che_regbank.sv
+++ b/rtl/che_regbank.sv
@@ -183,62 +183,91 @@
   assign counter_index = start_addr[3:2];
 
   // RESPONSE
+  logic ready_d;
+  logic resp_d;
+
   always_ff @(posedge hclk) begin
     if (!host_rst_n) begin
-      resp_q <= 1'b0;
       rdata_q <= '0;
       if (hready) begin
         state <= (hsel & htrans[1]) ? HELD : IDLE;
-        ready_q <= ~(hsel & htrans[1]);
       end else if (state != HELD) begin
         // Clears a power-up state even while another slave holds hready low
         state <= IDLE;
-        ready_q <= 1'b1;
       end
     end else if (start) begin
       if (good_write) begin
         state <= WRITE;
-        ready_q <= 1'b1;
-        resp_q <= 1'b0;
       end else if (count_read & ~core_in_reset) begin
         state <= COUNT;
-        ready_q <= 1'b0;
-        resp_q <= 1'b0;
       end else if (good_read) begin
         state <= IDLE;
-        ready_q <= 1'b1;
-        resp_q <= 1'b0;
         rdata_q <= read_value;
       end else begin
         state <= ERROR;
-        ready_q <= 1'b0;
-        resp_q <= 1'b1;
       end
     end else if (state == ERROR) begin
       state <= ERROR_END;
-      ready_q <= 1'b1;
     end else if (state == COUNT) begin
       if (core_in_reset) begin
         state <= IDLE;
-        ready_q <= 1'b1;
         rdata_q <= '0;
       end else if (counter_done) begin
         state <= IDLE;
-        ready_q <= 1'b1;
         rdata_q <= counter_value;
       end
     end else if (hready) begin
       state <= IDLE;
-      ready_q <= 1'b1;
-      resp_q <= 1'b0;
     end
+  end
+
+  // RESPONSE FLOPS
+  always_comb begin
+    ready_d = ready_q;
+    resp_d = resp_q;
+    if (!host_rst_n) begin
+      resp_d = 1'b0;
+      if (hready) begin
+        ready_d = ~(hsel & htrans[1]);
+      end else if (state != HELD) begin
+        ready_d = 1'b1;
+      end
+    end else if (start) begin
+      if (good_write) begin
+        ready_d = 1'b1;
+        resp_d = 1'b0;
+      end else if (count_read & ~core_in_reset) begin
+        ready_d = 1'b0;
+        resp_d = 1'b0;
+      end else if (good_read) begin
+        ready_d = 1'b1;
+        resp_d = 1'b0;
+      end else begin
+        ready_d = 1'b0;
+        resp_d = 1'b1;
+      end
+    end else if (state == ERROR) begin
+      ready_d = 1'b1;
+    end else if (state == COUNT) begin
+      if (core_in_reset | counter_done) begin
+        ready_d = 1'b1;
+      end
+    end else if (hready) begin
+      ready_d = 1'b1;
+      resp_d = 1'b0;
+    end
+  end
 
-    // The pin itself idles the response from the first edge of a bus reset, two edges before the
-    // synchronized reset acts, as AHB-Lite asks of a slave in reset. A gate after the flops would
-    // put hresetn on a path to an output pin, which the bound on asynchronous inputs cannot hold.
+  // The pin sets the response idle at once, so that hreadyout is high and hresp OKAY from the
+  // fall of a bus reset, as AHB-Lite asks of a slave in reset. At the release both flops already
+  // hold what their next state gives, because the synchronized reset still holds the bank.
+  always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       ready_q <= 1'b1;
       resp_q <= 1'b0;
+    end else begin
+      ready_q <= ready_d;
+      resp_q <= resp_d;
     end
   end
 
