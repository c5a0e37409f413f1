// Scan shift testbench of the stitched che netlist.
`timescale 1ns/10ps

module che_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HOST_CHAIN = 15;
  localparam int MAX_CYCLES = 8192;

  logic              clk_core = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // CLOCKS
  // Both shift clocks run at 10 ns, hclk a quarter period behind clk_core.
  initial forever #5 clk_core = ~clk_core;

  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  che u_che (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .ms_valid   (1'b0),
    .ms_data    (128'd0),
    .ms_desc    (32'd0),
    .fc_valid   (1'b0),
    .fc_data    (128'd0),
    .dec_ready  (1'b1),
    .rc_ready   (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // Each chain is flushed with zeros, then takes a single one, then random bits. The zeros fix
  // the chain's polarity and the one gives its length.
  int   flush;
  int   tail;
  int   total;
  int   seed;
  logic driven [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int   done = 0;
  int   state;

  initial begin
    if (!$value$plusargs("flush=%d", flush)) flush = 1200;
    if (!$value$plusargs("tail=%d", tail)) tail = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    total = 2 * flush + tail + 1;
    state = seed;
    if (total > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles asked for, the testbench holds %0d", total, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < total; cycle++) begin
        if (cycle < flush) driven[chain][cycle] = 1'b0;
        else if (cycle == flush) driven[chain][cycle] = 1'b1;
        else driven[chain][cycle] = $random(state) & 1;
      end
    end
  end

  // DRIVE AND SAMPLE
  // At each falling edge the output left by the last shift is recorded and the next input bit is
  // set up for the coming rising edge.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    int cycle = 0;
    if (c == HOST_CHAIN) begin : g_host
      always @(negedge hclk) step();
    end else begin : g_core
      always @(negedge clk_core) step();
    end

    function automatic void step();
      if (cycle > 0 && cycle <= total) seen[c][cycle-1] = scan_out[c];
      if (cycle < total) scan_in[c] = driven[c][cycle];
      if (cycle == total) done++;
      if (c == 0 && cycle % 500 == 0) $display("cycle %0d of %0d at %0t", cycle, total, $time);
      cycle++;
    endfunction
  end

  // CHECK
  int failures = 0;

  initial begin
    wait (done == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      int   wrong;
      logic polarity;
      string kind;

      length = -1;
      wrong = 0;
      polarity = seen[chain][flush - 1];
      if ($isunknown(polarity)) begin
        $display("SCAN FAIL chain %0d: scan_out is %b after %0d cycles of zeros", chain, polarity, flush);
        failures++;
        continue;
      end
      for (int cycle = flush; cycle < total && length < 0; cycle++) begin
        if (seen[chain][cycle] !== polarity) length = cycle - flush + 1;
      end
      if (length < 0 || length > flush) begin
        $display("SCAN FAIL chain %0d: the marker bit did not reach scan_out within %0d cycles", chain, flush);
        failures++;
        continue;
      end
      for (int cycle = flush + length - 1; cycle < total; cycle++) begin
        if (seen[chain][cycle] !== (driven[chain][cycle - length + 1] ^ polarity)) begin
          wrong++;
          if (wrong <= 4) begin
            $display("SCAN FAIL chain %0d: bit %0d out is %b, expected %b", chain, cycle - length + 1 - flush,
                     seen[chain][cycle], driven[chain][cycle - length + 1] ^ polarity);
          end
        end
      end
      if (wrong > 0) failures++;
      kind = polarity ? "inverting" : "non-inverting";
      $display("SCAN CHAIN %0d length %0d %s %0d bits compared %0d wrong", chain, length, kind,
               total - flush - length + 1, wrong);
    end
    if (failures == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
