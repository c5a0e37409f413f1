// Carry-save reduction of a stack of rows to fewer rows with the same sum, modulo 2**WIDTH.
module che_csa_tree #(
  parameter int WIDTH   = 24,
  parameter int ROWS    = 3,
  parameter int OUTPUTS = 2                            // 2 gives sum and carry
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // Each level turns every group of three rows into two. The rows left over from the grouping are
  // the last ones, so late rows belong at the end of the stack.
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      if (count > OUTPUTS) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // FULL ADDER LEVELS
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [COUNT-1:0][WIDTH-1:0] stack;

    if (l == 0) begin : g_input
      assign stack = rows;
    end else begin : g_reduce
      localparam int GROUPS = rows_after(l - 1) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a            = g_level[l-1].stack[3*g];
        assign b            = g_level[l-1].stack[3*g+1];
        assign c            = g_level[l-1].stack[3*g+2];
        assign stack[2*g]   = a ^ b ^ c;
        assign stack[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                               | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar r = 2 * GROUPS; r < COUNT; r++) begin : g_pass
        assign stack[r] = g_level[l-1].stack[r+GROUPS];
      end
    end
  end

  // OUTPUT ROWS
  for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
    if (r < rows_after(LEVELS)) begin : g_row
      assign reduced[r] = g_level[LEVELS].stack[r];
    end else begin : g_zero
      assign reduced[r] = '0;
    end
  end

endmodule
