// Four-state reset testbench of che: every flop starts unknown.
`timescale 1ns/1ps

module che_fourstate_tb;

  localparam real CORE_HALF = 0.47059;
  localparam real HOST_HALF = 1.25;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  HOST_RESET_CYCLES = 4;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         ms_ready;
  logic         fc_ready;
  logic         dec_valid;
  logic [159:0] dec_data;
  logic         rc_valid;
  logic [127:0] rc_data;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;

  // CLOCKS
  // hclk starts a third of a period late, so the two clocks never share an edge at the start.
  initial forever #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #0.83;
    forever #(HOST_HALF) hclk = ~hclk;
  end

  che u_che (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ms_valid   (1'b0),
    .ms_ready   (ms_ready),
    .ms_data    (128'd0),
    .ms_desc    (32'd0),
    .fc_valid   (1'b0),
    .fc_ready   (fc_ready),
    .fc_data    (128'd0),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b1),
    .dec_data   (dec_data),
    .rc_valid   (rc_valid),
    .rc_ready   (1'b1),
    .rc_data    (rc_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // RESET SEQUENCE
  // +order=core_first holds hresetn until the core has been out of reset for 40 cycles.
  string order;
  int    run_cycles;
  int    core_cycle = 0;
  int    host_cycle = 0;
  int    core_release = -1;
  int    host_release = -1;
  bit    host_checked = 1'b0;
  int    errors = 0;
  int    ms_ready_first = -1;

  always @(posedge clk_core) core_cycle++;

  always @(posedge hclk) begin
    host_cycle++;
    if (host_cycle == HOST_RESET_CYCLES) host_checked = 1'b1;
  end

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "host_first";
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 600;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.2 rst_core_n = 1'b1;
        core_release = core_cycle;
      end
      begin
        if (order == "core_first") begin
          wait (core_release >= 0);
          repeat (40) @(posedge clk_core);
        end
        repeat (HOST_RESET_CYCLES) @(posedge hclk);
        #0.7 hresetn = 1'b1;
        host_release = host_cycle;
      end
    join
    repeat (run_cycles) @(posedge clk_core);

    if (ms_ready_first < 0) begin
      $display("FOURSTATE FAIL ms_ready never rose in %0d cycles after both resets", run_cycles);
      errors++;
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS order %s, %0d clk_core cycles after both resets, ms_ready first high %0d cycles after the core reset",
               order, run_cycles, ms_ready_first - core_release);
    end else begin
      $display("FOURSTATE FAIL order %s, %0d unknown samples", order, errors);
    end
    $finish;
  end

  // CHECKS
  // Samples are taken half a period after each edge. The core handshakes are gated at their pins,
  // so they are checked from time zero, and the bus outputs from the fourth hclk edge of reset.
  task automatic check(input string name, input logic value, input string domain, input int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 5) $display("FOURSTATE FAIL %s is %b at %0.3f ns (%s cycle %0d)", name, value, $realtime, domain, cycle);
    end
  endtask

  always @(negedge clk_core) begin
    check("ms_ready", ms_ready, "clk_core", core_cycle);
    check("fc_ready", fc_ready, "clk_core", core_cycle);
    check("dec_valid", dec_valid, "clk_core", core_cycle);
    check("rc_valid", rc_valid, "clk_core", core_cycle);
    for (int chain = 0; chain < 16; chain++) begin
      check($sformatf("scan_out[%0d]", chain), scan_out[chain], "clk_core", core_cycle);
    end
    if (ms_ready === 1'b1 && ms_ready_first < 0) ms_ready_first = core_cycle;
  end

  always @(negedge hclk) begin
    if (host_checked) begin
      check("hreadyout", hreadyout, "hclk", host_cycle);
      check("hresp", hresp, "hclk", host_cycle);
    end
  end

endmodule
