// Coefficient words and rc beats that one row of a packed minislot needs, and where the next row starts.
module che_row_plan (
  input  logic [4:0] subcarrier,           // subcarrier of the row's first sample
  input  logic [3:0] symbol,               // symbol of the row's first sample
  input  logic [3:0] subcarriers_minus1,
  input  logic [3:0] symbols_minus1,
  input  logic       first_row,
  input  logic       last_row,
  input  logic [1:0] tail,                 // index of the last sample in the last row
  output logic [4:0] next_subcarrier,
  output logic [3:0] next_symbol,
  output logic [2:0] first_pair,
  output logic       two_pairs,            // the row reaches into the next coefficient word
  output logic       reuse,                // the row's first word is the previous row's last word
  output logic [1:0] words,                // coefficient words the row takes from its queue
  output logic [1:0] beats                 // rc beats that the row's estimates complete
);

  logic [4:0] symbol_sum;
  logic [4:0] symbols;
  logic [1:0] last_index;
  logic [4:0] last_subcarrier;
  logic [3:0] last_symbol;
  logic [4:0] step_sum;
  logic [4:0] completed;
  logic [2:0] beats_through;
  logic [2:0] beats_before;

  assign symbols    = {1'b0, symbols_minus1} + 5'd1;
  assign last_index = last_row ? tail : 2'd3;
  assign symbol_sum = {1'b0, symbol} + {3'b000, last_index};
  assign step_sum   = {1'b0, symbol} + 5'd4;

  // LAST SAMPLE OF THE ROW
  always_comb begin
    if (symbols_minus1 == 4'd0) begin
      last_subcarrier = subcarrier + {3'b000, last_index};
      last_symbol     = 4'd0;
    end else if (symbols_minus1 == 4'd1) begin
      last_subcarrier = subcarrier + {3'b000, symbol_sum[2:1]};
      last_symbol     = {3'b000, symbol_sum[0]};
    end else if (symbol_sum >= symbols) begin
      last_subcarrier = subcarrier + 5'd1;
      last_symbol     = 4'(symbol_sum - symbols);
    end else begin
      last_subcarrier = subcarrier;
      last_symbol     = symbol_sum[3:0];
    end
  end

  // FIRST SAMPLE OF THE NEXT ROW
  always_comb begin
    if (symbols_minus1 == 4'd0) begin
      next_subcarrier = subcarrier + 5'd4;
      next_symbol     = 4'd0;
    end else if (symbols_minus1 == 4'd1) begin
      next_subcarrier = subcarrier + 5'd2;
      next_symbol     = symbol;
    end else if (symbols_minus1 == 4'd2) begin
      if (step_sum >= 5'd6) begin
        next_subcarrier = subcarrier + 5'd2;
        next_symbol     = 4'(step_sum - 5'd6);
      end else begin
        next_subcarrier = subcarrier + 5'd1;
        next_symbol     = 4'(step_sum - 5'd3);
      end
    end else if (step_sum >= symbols) begin
      next_subcarrier = subcarrier + 5'd1;
      next_symbol     = 4'(step_sum - symbols);
    end else begin
      next_subcarrier = subcarrier;
      next_symbol     = step_sum[3:0];
    end
  end

  // COEFFICIENT WORDS
  // A word holds subcarriers 2p and 2p + 1. The row shares its first word with the previous row
  // when it starts inside a subcarrier or on an odd one.
  assign first_pair = subcarrier[3:1];
  assign two_pairs  = (last_subcarrier[4:1] != subcarrier[4:1]);
  assign reuse      = !first_row && ((symbol != 4'd0) || subcarrier[0]);
  assign words      = {1'b0, !reuse} + {1'b0, two_pairs};

  // RC BEATS
  // Beat b is complete at the row that holds the last sample of subcarrier 4b + 4, because the
  // refined coefficient of subcarrier 4b + 3 needs its neighbour, or at the minislot's last row.
  // With c subcarriers finished, (c - 1) / 4 beats are complete.
  assign completed     = last_subcarrier + {4'd0, (last_symbol == symbols_minus1)};
  assign beats_through = last_row ? ({1'b0, subcarriers_minus1[3:2]} + 3'd1)
                       : ((completed == 5'd0) ? 3'd0 : 3'((completed - 5'd1) >> 2));
  assign beats_before  = (first_row || subcarrier == 5'd0) ? 3'd0 : 3'((subcarrier - 5'd1) >> 2);
  assign beats         = 2'(beats_through - beats_before);

endmodule
