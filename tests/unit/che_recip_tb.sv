// Unit testbench of che_recip, bit-exact against the model's vectors at a fixed latency.
`timescale 1ns/1ps

module che_recip_tb;

  localparam int MAX_VECTORS = 131072;
  localparam int TAG_WIDTH   = 17;
  localparam int LATENCY     = 14;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // VECTORS
  // {expected[31:0], z[31:0]}
  logic [63:0] vectors [MAX_VECTORS];
  logic [31:0] count_word [1];
  int          vector_count;
  string       vector_dir;

  // DUT
  logic                 in_valid;
  logic [31:0]          in_z;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [31:0]          out_c;
  logic [TAG_WIDTH-1:0] out_tag;

  che_recip #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_z      (in_z),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_c     (out_c),
    .out_tag   (out_tag)
  );

  // CHECKER
  // issued[k] is the vector driven k + 1 cycles before the current edge, or -1.
  int issued [LATENCY];
  int failures = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (issued[LATENCY-1] >= 0) begin
        if (!out_valid) begin
          failures++;
          $display("FAIL vector %0d: no result after %0d cycles", issued[LATENCY-1], LATENCY);
        end else if (out_tag != TAG_WIDTH'(issued[LATENCY-1])) begin
          failures++;
          $display("FAIL vector %0d: tag %0d", issued[LATENCY-1], out_tag);
        end else if (out_c != vectors[issued[LATENCY-1]][63:32]) begin
          failures++;
          if (failures < 20) begin
            $display("FAIL vector %0d: z %h gives %h, expected %h", issued[LATENCY-1],
                     vectors[issued[LATENCY-1]][31:0], out_c, vectors[issued[LATENCY-1]][63:32]);
          end
        end else begin
          checked++;
        end
      end else if (out_valid) begin
        failures++;
        $display("FAIL result without an operand");
      end
    end
  end

  // STIMULUS
  int next;
  int gap_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/unit/che_recip";
    end
    $readmemh({vector_dir, "/vectors.hex"}, vectors);
    $readmemh({vector_dir, "/count.hex"}, count_word);
    vector_count = int'(count_word[0]);
    if (vector_count == 0 || vector_count > MAX_VECTORS) begin
      $fatal(1, "BENCH FAIL no vectors in %s", vector_dir);
    end

    for (int k = 0; k < LATENCY; k++) begin
      issued[k] = -1;
    end
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_z     = '0;
    in_tag   = '0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // back to back first, then with random gaps, then drain
    next = 0;
    for (int cycle = 0; next < vector_count || cycle < LATENCY + 2; cycle++) begin
      gap_percent = next < vector_count / 2 ? 0 : 30;
      #0.3;
      if (next < vector_count && ($urandom % 100) >= gap_percent) begin
        in_valid = 1'b1;
        in_z     = vectors[next][31:0];
        in_tag   = TAG_WIDTH'(next);
        next++;
        cycle = 0;
      end else begin
        in_valid = 1'b0;
        in_z     = $urandom;
        in_tag   = '1;
      end
      @(posedge clk);
      #0.1;
      for (int k = LATENCY - 1; k > 0; k--) begin
        issued[k] = issued[k-1];
      end
      issued[0] = in_valid ? next - 1 : -1;
    end
    repeat (2) @(posedge clk);

    $display("che_recip: %0d of %0d vectors checked, %0d failures", checked, vector_count, failures);
    if (failures == 0 && checked == vector_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $finish;
  end

endmodule
