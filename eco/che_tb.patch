--- a/tb/che_tb.sv
+++ b/tb/che_tb.sv
@@ -967,7 +967,6 @@
   int other_left = 0;
   bit host_power_up = 1'b1;
   int host_low_edges = 0;
-  int host_low_since_fall = 0;
 
   int nx_dp_owner = 0;
   logic nx_other_readyout = 1'b1;
@@ -1031,21 +1030,51 @@
     end
   endfunction
 
+  // HOST RESET AT THE PINS
+  // Armed 1.5 ns after each fall of hresetn and held until che takes the address phase of the first
+  // transfer after the release. The reset at power-up is not judged.
+  localparam real HOST_IDLE_NS = 1.5;       // hresetn fall to hreadyout 1 and hresp OKAY
+  real t_pin_fall = 0.0;
+  real t_pin_fall_phase = 0.0;
+  bit idle_held = 1'b0;
+  string fall_text = "";
+
+  initial begin : host_idle_watch
+    forever begin
+      @(negedge hresetn);
+      t_pin_fall = $realtime;
+      t_pin_fall_phase = since_host_edge(t_pin_fall);
+      #(HOST_IDLE_NS);
+      if (!host_power_up) begin
+        if (hreadyout !== 1'b1 || hresp !== 1'b0)
+          fail($sformatf("hreadyout %b and hresp %b 1.5 ns after hresetn fell %.3f ns after an hclk edge%s",
+                         hreadyout, hresp, t_pin_fall_phase, fall_text));
+        idle_held = 1'b1;
+      end
+    end
+  end
+
+  always @(hreadyout or hresp)
+    if (idle_held && (hreadyout !== 1'b1 || hresp !== 1'b0))
+      fail($sformatf("hreadyout %b and hresp %b %.3f ns after hresetn fell, before the first transfer after the release%s",
+                     hreadyout, hresp, $realtime - t_pin_fall, fall_text));
+
   always @(posedge hclk) begin
     bit ready_now;
     h_cyc++;
     if (!hresetn) begin
       host_low_edges++;
-      host_low_since_fall++;
-      // The first edge after the fall is where the response flops take the reset, so it sees their old value.
-      if (!host_power_up && host_low_since_fall >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
-        fail($sformatf("hreadyout %b and hresp %b at the second edge or later with hresetn low",
-                       hreadyout, hresp));
+      // The response flops are set and cleared by the pin itself, so without cell delays even an edge
+      // just after the fall must see the idle response.
+      if (!host_power_up && (hreadyout !== 1'b1 || hresp !== 1'b0))
+        fail($sformatf("hreadyout %b and hresp %b at an hclk edge %.3f ns after hresetn fell %.3f ns after an hclk edge%s",
+                       hreadyout, hresp, $realtime - t_pin_fall, t_pin_fall_phase, fall_text));
       if (htrans != T_IDLE || hsel)
         fail("bench: the AHB master drives a transfer while hresetn is low");
     end else begin
       host_power_up = 1'b0;
-      host_low_since_fall = 0;
+      if (hsel && htrans[1] && hready)
+        idle_held = 1'b0;
     end
     ready_now = hready && hresetn;
     while (rq_next < rq_total && rq_done[rq_next])
@@ -2051,6 +2080,12 @@
       reg_write(config_address(k), RESET_TUPLE[32 * k +: 32]);
     wait_load(-1);
     expect_reset_values("at the end");
+
+    // hresetn at each phase in each kind of transfer, the first access after it a read or a write
+    for (int p = 0; p < FALL_PHASES; p++)
+      for (int kind = AT_IDLE; kind <= AT_READ; kind++)
+        host_fall_in_transfer(kind, p, 1'b0, ((p + kind) % 2 == 0) ? FIRST_ID_READ : FIRST_BLEND_WRITE);
+    expect_reset_values("after hresetn in transfers");
   endtask
 
   // RESETS
@@ -2080,6 +2115,11 @@
     return hclk_offset_ns + k * hclk_ns + hclk_ns / 2.0;
   endfunction
 
+  // Time since the last rising hclk edge.
+  function automatic real since_host_edge(real t);
+    return t - next_host_edge(t) + hclk_ns;
+  endfunction
+
   task automatic pulse_core(real t_fall, real length);
     wait_time(t_fall);
     rst_core_n = 1'b0;
@@ -2102,6 +2142,188 @@
     t_host_release = $realtime;
   endtask
 
+  // TRANSFERS CUT BY HRESETN
+  localparam int AT_IDLE = 0;
+  localparam int AT_COUNTER_WAIT = 1;
+  localparam int AT_ERROR_FIRST = 2;
+  localparam int AT_ERROR_SECOND = 3;
+  localparam int AT_WRITE = 4;
+  localparam int AT_READ = 5;
+  localparam int FIRST_ID_READ = 0;
+  localparam int FIRST_COUNTER_READ = 1;
+  localparam int FIRST_BLEND_WRITE = 2;
+  localparam int FALL_PHASES = 4;
+  localparam logic [31:0] CUT_THRESH = 32'h0000000B;
+  localparam logic [31:0] FIRST_BLEND = 32'h00000155;
+
+  function automatic string transfer_text(int kind);
+    case (kind)
+      AT_COUNTER_WAIT: return "a counter read's wait states";
+      AT_ERROR_FIRST: return "the first cycle of an ERROR response";
+      AT_ERROR_SECOND: return "the second cycle of an ERROR response";
+      AT_WRITE: return "a write's data phase";
+      AT_READ: return "a read's data phase";
+      default: return "an idle bus";
+    endcase
+  endfunction
+
+  // Just after a rising hclk edge, a quarter and half a period on, and just before the next edge.
+  function automatic real fall_phase(int p);
+    case (p)
+      0: return 0.02;
+      1: return hclk_ns / 4.0;
+      2: return hclk_ns / 2.0;
+      default: return hclk_ns - 0.02;
+    endcase
+  endfunction
+
+  // MINISLOTS against the minislots seen to end and those taken in since the last core reset.
+  task automatic expect_counter_bounds(string what);
+    logic [31:0] value;
+    int finished;
+    int started;
+    finished = 0;
+    for (int i = epoch_first_inst; i < inst_total; i++)
+      if (inst_done[i] && inst_dec_last[i] < cyc - 40)
+        finished++;
+    reg_read(A_MINISLOTS, value);
+    started = 0;
+    for (int i = epoch_first_inst; i < inst_total; i++)
+      if (inst_last_ms[i] >= 0 && !inst_aborted[i])
+        started++;
+    if (value < finished || value > started)
+      fail($sformatf("%s: MINISLOTS reads %0d while %0d minislots had ended and %0d were in", what, value, finished,
+                     started));
+  endtask
+
+  // hresetn for the minimum time, falling fall_phase(p) after the hclk edge that opens the named cycle of a
+  // transfer to che, with rst_core_n for its minimum time alongside when both is set. An ID read goes just
+  // ahead of the transfer, so that hrdata holds a known value. The first access is queued behind the reset,
+  // so that its address phase comes in the first hclk cycle after the release.
+  // FIRST_BLEND_WRITE changes BLEND outside the configuration timeline, so it is for runs without minislots.
+  task automatic host_fall_in_transfer(int kind, int p, bit both, int first_kind);
+    int id;
+    int first;
+    real phase;
+    real t_edge;
+    real t_data;
+    real tf;
+    logic [31:0] held;
+    logic [31:0] read_value;
+    logic [127:0] cut_tuple;
+    logic ready_before;
+    logic resp_before;
+    bit cleared;
+    string who;
+    string what;
+    phase = fall_phase(p);
+    t_edge = next_host_edge($realtime + 1.5 * hclk_ns);
+    tf = t_edge + hclk_ns + phase;
+    if (kind == AT_ERROR_SECOND)
+      tf = tf + hclk_ns;
+    if (kind == AT_COUNTER_WAIT)
+      tf = tf + 2.0 * hclk_ns;
+
+    // Whole hclk periods later until rst_core_n can fall clear of the clk_core edges.
+    while (both && clear_of_edges(tf, 1'b1, 1'b0) != tf) begin
+      t_edge = t_edge + hclk_ns;
+      tf = tf + hclk_ns;
+    end
+    t_data = t_edge + hclk_ns;
+    who = "hresetn";
+    if (both)
+      who = "both resets";
+    what = $sformatf("%s in %s, %.3f ns after an hclk edge", who, transfer_text(kind), phase);
+
+    // transfer to cut and the first access after the release
+    id = -1;
+    if (kind != AT_IDLE)
+      void'(ahb_push(CHE, T_NONSEQ, A_ID, 1'b0, 3'd2, 32'h0, 0, t_edge - hclk_ns - 0.01));
+    read_value = reg_tuple[31:0];
+    case (kind)
+      AT_COUNTER_WAIT: id = ahb_push(CHE, T_NONSEQ, A_MINISLOTS, 1'b0, 3'd2, 32'h0, 0, t_edge - 0.01);
+      AT_ERROR_FIRST, AT_ERROR_SECOND: id = ahb_push(CHE, T_NONSEQ, A_ID, 1'b1, 3'd2, 32'hFFFFFFFF, 0, t_edge - 0.01);
+      AT_WRITE: id = ahb_push(CHE, T_NONSEQ, A_THRESH, 1'b1, 3'd2, CUT_THRESH, 0, t_edge - 0.01);
+      AT_READ: id = ahb_push(CHE, T_NONSEQ, A_THRESH, 1'b0, 3'd2, 32'h0, 0, t_edge - 0.01);
+      default: ;
+    endcase
+    case (first_kind)
+      FIRST_COUNTER_READ: first = ahb_push(CHE, T_NONSEQ, A_MINISLOTS, 1'b0, 3'd2, 32'h0, 0, tf + 0.01);
+      FIRST_BLEND_WRITE: first = ahb_push(CHE, T_NONSEQ, A_BLEND, 1'b1, 3'd2, FIRST_BLEND, 0, tf + 0.01);
+      default: first = ahb_push(CHE, T_NONSEQ, A_ID, 1'b0, 3'd2, 32'h0, 0, tf + 0.01);
+    endcase
+    first_access = first;
+
+    // response just before the fall
+    wait_time(tf);
+    ready_before = (kind != AT_COUNTER_WAIT && kind != AT_ERROR_FIRST);
+    resp_before = (kind == AT_ERROR_FIRST || kind == AT_ERROR_SECOND);
+    if ((id >= 0 && !near(rq_t_data[id], t_data)) || hreadyout !== ready_before || hresp !== resp_before)
+      fail($sformatf("bench: %s found hreadyout %b and hresp %b, data phase at %.3f ns, expected %.3f ns", what,
+                     hreadyout, hresp, (id >= 0) ? rq_t_data[id] : 0.0, t_data));
+    held = hrdata;
+    if (kind == AT_COUNTER_WAIT && held !== ID_VALUE)
+      fail($sformatf("%s: hrdata %08h in the wait states, expected the last read data %08h", what, held, ID_VALUE));
+    if (kind == AT_WRITE) begin
+      cut_tuple = {reg_tuple[127:32], CUT_THRESH};
+      void'(burst_open(t_data, reg_tuple, reg_tuple, cut_tuple, 1'b1));
+      reg_tuple = cut_tuple;
+    end
+
+    fall_text = {", ", what};
+    fork
+      pulse_host(tf, real'(HOST_RESET_MIN) * hclk_ns);
+      if (both)
+        pulse_core(tf, real'(CORE_RESET_MIN) * period_ns);
+      if (kind == AT_WRITE || kind == AT_READ) begin
+        wait_time(t_data + hclk_ns - 0.005);
+        if (hreadyout !== 1'b1 || hresp !== 1'b0)
+          fail($sformatf("%s: hreadyout %b and hresp %b at the end of the data phase", what, hreadyout, hresp));
+        if (kind == AT_READ && hrdata !== read_value)
+          fail($sformatf("%s: hrdata %08h at the end of the data phase, expected %08h", what, hrdata, read_value));
+      end
+
+      // hrdata from the last read until the bank's reset clears it
+      if (kind == AT_COUNTER_WAIT) begin
+        cleared = 1'b0;
+        @(posedge hclk);
+        while (!hresetn) begin
+          if ((hrdata !== held && hrdata !== 32'h0) || (cleared && hrdata !== 32'h0))
+            fail($sformatf("%s: hrdata %08h with hresetn low, expected %08h or 0", what, hrdata, held));
+          cleared = (hrdata === 32'h0);
+          @(posedge hclk);
+        end
+        if (!cleared)
+          fail($sformatf("%s: hrdata still %08h at the last hclk edge before the release", what, hrdata));
+      end
+    join
+    check_first_access(t_host_release);
+    if (rq_error[first])
+      fail($sformatf("%s: the first access after the release got ERROR", what));
+    case (first_kind)
+      FIRST_COUNTER_READ:
+        if (rq_rdata[first] !== 32'h0 || rq_waits[first] > COUNTER_WAIT_MAX + 3)
+          fail($sformatf("%s: counter read in the first cycle after the release: %08h after %0d wait states", what,
+                         rq_rdata[first], rq_waits[first]));
+      FIRST_BLEND_WRITE: begin
+        reg_expect(A_BLEND, FIRST_BLEND, {what, ", BLEND written in the first cycle after the release"});
+        reg_write(A_BLEND, RESET_TUPLE[63:32]);
+      end
+      default:
+        if (rq_rdata[first] !== ID_VALUE)
+          fail($sformatf("%s: ID read in the first cycle after the release: %08h", what, rq_rdata[first]));
+    endcase
+    fall_text = "";
+
+    if (kind == AT_WRITE)
+      reg_expect(A_THRESH, RESET_TUPLE[31:0], what);
+    if (kind == AT_COUNTER_WAIT)
+      expect_counter_bounds(what);
+    wait_load(host_reset_burst);
+    if (both)
+      check_ready_after_host(1'b0);
+  endtask
+
   task automatic run_reset_core();
     int c;
     int inflight;
@@ -2304,6 +2526,17 @@
       end
     join
     check_counters("after host resets");
+
+    // hresetn at each phase in each kind of transfer, under traffic
+    send_case(c);
+    send_case(c);
+    fork
+      wait_idle(30000);
+      for (int p = 0; p < FALL_PHASES; p++)
+        for (int kind = AT_COUNTER_WAIT; kind <= AT_READ; kind++)
+          host_fall_in_transfer(kind, p, 1'b0, FIRST_ID_READ);
+    join
+    check_counters("after hresetn in transfers");
   endtask
 
   // One reset of the sweep: kind 0 core, 1 host, 2 both; event 0 configuration load, 1 counter read.
@@ -2448,6 +2681,17 @@
       check_counters($sformatf("after both resets %0d", v));
     end
 
+    // both resets at each phase in a counter read, an ERROR response and a write, under traffic
+    for (int p = 0; p < FALL_PHASES; p++)
+      for (int kind = AT_COUNTER_WAIT; kind <= AT_WRITE; kind++) begin
+        send_case(c, $urandom_range(0, case_count[c] - 1), 3);
+        wait_core($urandom_range(100, 400));
+        host_fall_in_transfer(kind, p, 1'b1, (kind % 2 == 0) ? FIRST_ID_READ : FIRST_COUNTER_READ);
+      end
+    send_q.push_back(check);
+    wait_idle(20000);
+    check_counters("after both resets in transfers");
+
     // calibration of the two crossings
     for (int n = 0; n < 4; n++)
       ids[n] = ahb_push(CHE, T_NONSEQ, config_address(n), 1'b1, 3'd2, case_cfg1[c][32 * n +: 32], 0, 0.0);
