// Received-sample memory: four banks of two 256x64 macros, the bank mux and the three row registers.
module che_sample_mem (
  input  logic         clk,
  input  logic         test_mode,
  input  logic [3:0]   bank_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  input  logic [2:0]   read_target,        // first pass, re-estimate, second pass
  output logic [127:0] first_row,
  output logic [127:0] reestimate_row,
  output logic [127:0] second_row
);

  // BANKS
  // Both halves of a bank share its address, so a bank holds one 128-bit row per word.
  logic [3:0][127:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      che_sram_256x64 u_sram (
        .clk          (clk),
        .test_mode    (test_mode),
        .chip_enable  (bank_enable[b]),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[64*h +: 64]),
        .read_data    (bank_data[b][64*h +: 64])
      );
    end
  end

  // BANK MUX AND ROW REGISTERS
  // The macro's output is valid only in the cycle after its access, so the bank and the reading
  // stream are registered alongside the access.
  logic [1:0]   read_bank;
  logic [2:0]   read_load;
  logic [127:0] read_row;

  always_ff @(posedge clk) begin
    read_load <= read_target;
    read_bank <= {bank_enable[3] || bank_enable[2], bank_enable[3] || bank_enable[1]};
  end

  assign read_row = bank_data[read_bank];

  always_ff @(posedge clk) begin
    if (read_load[0]) begin
      first_row <= read_row;
    end
    if (read_load[1]) begin
      reestimate_row <= read_row;
    end
    if (read_load[2]) begin
      second_row <= read_row;
    end
  end

endmodule
