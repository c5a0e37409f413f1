// Row position of one pass in the token pipeline: the row that enters next and the row held now.
module che_row_stream (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       capture_desc,         // register the descriptor of next_minislot
  input  logic       capture_plan,         // register the plan of the next row
  input  logic       advance,              // the next row enters this position
  input  logic [3:0] desc_subcarriers_minus1,
  input  logic [3:0] desc_symbols_minus1,
  input  logic [5:0] desc_rows_minus1,
  input  logic [1:0] desc_tail,
  input  logic [2:0] desc_order,
  input  logic [2:0] desc_channel,
  input  logic       desc_copy,
  output logic [4:0] next_minislot,
  output logic [5:0] next_row,
  output logic [1:0] next_words,           // plan of the next row, before it is registered
  output logic [1:0] next_beats,
  output logic [4:0] current_minislot,
  output logic [5:0] current_row,
  output logic       current_first,
  output logic       current_last,
  output logic [4:0] current_subcarrier,
  output logic [3:0] current_symbol,
  output logic [3:0] current_subcarriers_minus1,
  output logic [3:0] current_symbols_minus1,
  output logic [1:0] current_tail,
  output logic [2:0] current_order,
  output logic [2:0] current_channel,
  output logic       current_copy,
  output logic [2:0] current_first_pair,
  output logic       current_two_pairs,
  output logic       current_reuse,
  output logic [1:0] current_words,
  output logic [1:0] current_beats
);

  // NEXT ROW
  logic [4:0] next_subcarrier;
  logic [3:0] next_symbol;
  logic [3:0] next_subcarriers_minus1;
  logic [3:0] next_symbols_minus1;
  logic [5:0] next_rows_minus1;
  logic [1:0] next_tail;
  logic [2:0] next_order;
  logic [2:0] next_channel;
  logic       next_copy;
  logic       next_first;
  logic       next_last;

  assign next_first = (next_row == 6'd0);
  assign next_last  = (next_row == next_rows_minus1);

  always_ff @(posedge clk) begin
    if (capture_desc) begin
      next_subcarriers_minus1 <= desc_subcarriers_minus1;
      next_symbols_minus1     <= desc_symbols_minus1;
      next_rows_minus1        <= desc_rows_minus1;
      next_tail               <= desc_tail;
      next_order              <= desc_order;
      next_channel            <= desc_channel;
      next_copy               <= desc_copy;
    end
  end

  // PLAN
  logic [4:0] plan_next_subcarrier;
  logic [3:0] plan_next_symbol;
  logic [2:0] plan_first_pair;
  logic       plan_two_pairs;
  logic       plan_reuse;

  che_row_plan u_plan (
    .subcarrier         (next_subcarrier),
    .symbol             (next_symbol),
    .subcarriers_minus1 (next_subcarriers_minus1),
    .symbols_minus1     (next_symbols_minus1),
    .first_row          (next_first),
    .last_row           (next_last),
    .tail               (next_tail),
    .next_subcarrier    (plan_next_subcarrier),
    .next_symbol        (plan_next_symbol),
    .first_pair         (plan_first_pair),
    .two_pairs          (plan_two_pairs),
    .reuse              (plan_reuse),
    .words              (next_words),
    .beats              (next_beats)
  );

  logic [4:0] planned_subcarrier;
  logic [3:0] planned_symbol;
  logic [2:0] planned_first_pair;
  logic       planned_two_pairs;
  logic       planned_reuse;
  logic [1:0] planned_words;
  logic [1:0] planned_beats;
  logic       planned_last;

  always_ff @(posedge clk) begin
    if (capture_plan) begin
      planned_subcarrier <= plan_next_subcarrier;
      planned_symbol     <= plan_next_symbol;
      planned_first_pair <= plan_first_pair;
      planned_two_pairs  <= plan_two_pairs;
      planned_reuse      <= plan_reuse;
      planned_words      <= next_words;
      planned_beats      <= next_beats;
      planned_last       <= next_last;
    end
  end

  // ADVANCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_minislot   <= '0;
      next_row        <= '0;
      next_subcarrier <= '0;
      next_symbol     <= '0;
    end else if (advance) begin
      if (planned_last) begin
        next_minislot   <= next_minislot + 5'd1;
        next_row        <= '0;
        next_subcarrier <= '0;
        next_symbol     <= '0;
      end else begin
        next_row        <= next_row + 6'd1;
        next_subcarrier <= planned_subcarrier;
        next_symbol     <= planned_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_minislot           <= next_minislot;
      current_row                <= next_row;
      current_first              <= next_first;
      current_last               <= planned_last;
      current_subcarrier         <= next_subcarrier;
      current_symbol             <= next_symbol;
      current_subcarriers_minus1 <= next_subcarriers_minus1;
      current_symbols_minus1     <= next_symbols_minus1;
      current_tail               <= next_tail;
      current_order              <= next_order;
      current_channel            <= next_channel;
      current_copy               <= next_copy;
      current_first_pair         <= planned_first_pair;
      current_two_pairs          <= planned_two_pairs;
      current_reuse              <= planned_reuse;
      current_words              <= planned_words;
      current_beats              <= planned_beats;
    end
  end

endmodule
