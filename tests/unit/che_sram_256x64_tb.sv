// Memory wrapper: one-cycle read, and no access while test_mode is high.
`timescale 1ps/1ps

module che_sram_256x64_tb;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        chip_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic [63:0] contents [256];
  int          errors = 0;
  int          flip;

  always #500 clk = ~clk;

  che_sram_256x64 u_sram (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // drive one access away from the edges and return what the macro gives in the next cycle
  task automatic access(input logic enable, input logic write, input logic [7:0] where, input logic [63:0] data,
                        input logic test, output logic [63:0] result);
    #100;
    chip_enable = enable;
    write_enable = write;
    address = where;
    write_data = data;
    test_mode = test;
    @(posedge clk);
    #100;
    chip_enable = 1'b0;
    write_enable = 1'b0;
    test_mode = 1'b0;
    result = read_data;
    @(posedge clk);
  endtask

  initial begin
    logic [63:0] result;
    logic [7:0]  where;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("flip=%d", flip)) flip = -1;
    void'($urandom(seed));
    @(posedge clk);

    // each word written once, since the kit model ORs a second write into the first
    for (int a = 0; a < 256; a++) begin
      contents[a] = {$urandom(), $urandom()} & 64'h5555_5555_5555_5555;
      access(1'b1, 1'b1, 8'(a), contents[a], 1'b0, result);
    end

    // reads, and writes with test_mode high that must not land
    for (int i = 0; i < 4000; i++) begin
      where = 8'($urandom());
      case ($urandom_range(0, 3))
        0: access(1'b1, 1'b1, where, 64'hFFFF_FFFF_FFFF_FFFF, 1'b1, result);
        1: access(1'b0, 1'b1, where, 64'hFFFF_FFFF_FFFF_FFFF, 1'b0, result);
        default: begin
          access(1'b1, 1'b0, where, 64'd0, 1'b0, result);
          // +flip=N expects a wrong word at access N, to show that the check fails the run
          if (result !== (contents[where] ^ {63'd0, i == flip})) begin
            errors++;
            if (errors <= 10) $display("FAIL read %02h: %h, expected %h", where, result, contents[where]);
          end
        end
      endcase
    end

    if (errors != 0) begin
      $fatal(1, "UNIT FAIL che_sram_256x64: %0d errors", errors);
    end
    $display("UNIT PASS che_sram_256x64");
    $finish;
  end

endmodule
