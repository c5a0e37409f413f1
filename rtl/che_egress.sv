// Output buffers of the dec and rc streams, with the port flops at their heads.
module che_egress #(
  parameter int DEC_DEPTH = 6,
  parameter int RC_DEPTH  = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dec_beat_valid,
  input  logic [159:0] dec_beat,
  input  logic         rc_beat_valid,
  input  logic [127:0] rc_beat,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [159:0] dec_data,
  output logic         rc_valid,
  input  logic         rc_ready,
  output logic [127:0] rc_data,
  output logic         dec_pop,
  output logic         rc_pop
);

  // INDEX WIDTHS
  function automatic int width_for(input int values);
    int width;
    width = 1;
    while ((1 << width) < values) begin
      width = width + 1;
    end
    return width;
  endfunction

  // Each buffer holds DEPTH beats, one in the port flops and DEPTH - 1 in a store behind them.
  // Every beat that arrives while the port flops are full is written into the store, whether or
  // not the port pops in that cycle, so that the ready input never reaches a store enable. A pop
  // loads the port flops with the store head (or the arriving beat) and is only registered, and
  // the store gives up that entry in the next cycle. A write into a full buffer is therefore
  // accepted in the cycle after a pop, not in the cycle of the pop.
  localparam int DEC_STORE       = DEC_DEPTH - 1;
  localparam int RC_STORE        = RC_DEPTH - 1;
  localparam int DEC_INDEX_WIDTH = width_for(DEC_STORE);
  localparam int RC_INDEX_WIDTH  = width_for(RC_STORE);
  localparam int DEC_COUNT_WIDTH = width_for(DEC_STORE + 1);
  localparam int RC_COUNT_WIDTH  = width_for(RC_STORE + 1);

  // DEC BUFFER
  logic [159:0]               dec_store [DEC_STORE];
  logic [DEC_INDEX_WIDTH-1:0] dec_read_index;
  logic [DEC_INDEX_WIDTH-1:0] dec_read_following;  // entry after dec_read_index
  logic [DEC_INDEX_WIDTH-1:0] dec_head_index;
  logic [DEC_INDEX_WIDTH-1:0] dec_write_index;
  logic [DEC_COUNT_WIDTH-1:0] dec_stored;
  logic [DEC_COUNT_WIDTH-1:0] dec_waiting;         // entries behind the port flops
  logic                       dec_popped;
  logic                       dec_taken;           // the last pop took the store head
  logic                       dec_store_write;
  logic                       dec_follows;
  logic                       dec_advance;
  logic [159:0]               dec_next;

  // A pop that leaves the port flops valid has taken the store head, since an arriving beat is
  // written into the store too when the port flops are full.
  assign dec_pop         = dec_valid && dec_ready;
  assign dec_taken       = dec_popped && dec_valid;
  assign dec_head_index  = dec_taken ? dec_read_following : dec_read_index;
  assign dec_waiting     = dec_stored - DEC_COUNT_WIDTH'(dec_taken);
  assign dec_store_write = dec_beat_valid && dec_valid;
  assign dec_follows     = (dec_waiting != '0) || dec_beat_valid;
  assign dec_next        = (dec_waiting != '0) ? dec_store[dec_head_index] : dec_beat;
  assign dec_advance     = !dec_valid || dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid          <= 1'b0;
      dec_popped         <= 1'b0;
      dec_stored         <= '0;
      dec_read_index     <= '0;
      dec_read_following <= DEC_INDEX_WIDTH'(1);
      dec_write_index    <= '0;
    end else begin
      dec_popped <= dec_valid && dec_ready;
      if (dec_advance) begin
        dec_valid <= dec_follows;
      end

      dec_stored <= dec_waiting + DEC_COUNT_WIDTH'(dec_store_write);

      if (dec_taken) begin
        dec_read_index     <= dec_read_following;
        dec_read_following <= (dec_read_following == DEC_INDEX_WIDTH'(DEC_STORE - 1)) ? '0 : dec_read_following + 1'b1;
      end

      if (dec_store_write) begin
        dec_write_index <= (dec_write_index == DEC_INDEX_WIDTH'(DEC_STORE - 1)) ? '0 : dec_write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_advance && dec_follows) begin
      dec_data <= dec_next;
    end

    for (int entry = 0; entry < DEC_STORE; entry++) begin
      if (dec_store_write && dec_write_index == DEC_INDEX_WIDTH'(entry)) begin
        dec_store[entry] <= dec_beat;
      end
    end
  end

  // RC BUFFER
  logic [127:0]              rc_store [RC_STORE];
  logic [RC_INDEX_WIDTH-1:0] rc_read_index;
  logic [RC_INDEX_WIDTH-1:0] rc_read_following;
  logic [RC_INDEX_WIDTH-1:0] rc_head_index;
  logic [RC_INDEX_WIDTH-1:0] rc_write_index;
  logic [RC_COUNT_WIDTH-1:0] rc_stored;
  logic [RC_COUNT_WIDTH-1:0] rc_waiting;
  logic                      rc_popped;
  logic                      rc_taken;
  logic                      rc_store_write;
  logic                      rc_follows;
  logic                      rc_advance;
  logic [127:0]              rc_next;

  assign rc_pop         = rc_valid && rc_ready;
  assign rc_taken       = rc_popped && rc_valid;
  assign rc_head_index  = rc_taken ? rc_read_following : rc_read_index;
  assign rc_waiting     = rc_stored - RC_COUNT_WIDTH'(rc_taken);
  assign rc_store_write = rc_beat_valid && rc_valid;
  assign rc_follows     = (rc_waiting != '0) || rc_beat_valid;
  assign rc_next        = (rc_waiting != '0) ? rc_store[rc_head_index] : rc_beat;
  assign rc_advance     = !rc_valid || rc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid          <= 1'b0;
      rc_popped         <= 1'b0;
      rc_stored         <= '0;
      rc_read_index     <= '0;
      rc_read_following <= RC_INDEX_WIDTH'(1);
      rc_write_index    <= '0;
    end else begin
      rc_popped <= rc_valid && rc_ready;
      if (rc_advance) begin
        rc_valid <= rc_follows;
      end

      rc_stored <= rc_waiting + RC_COUNT_WIDTH'(rc_store_write);

      if (rc_taken) begin
        rc_read_index     <= rc_read_following;
        rc_read_following <= (rc_read_following == RC_INDEX_WIDTH'(RC_STORE - 1)) ? '0 : rc_read_following + 1'b1;
      end

      if (rc_store_write) begin
        rc_write_index <= (rc_write_index == RC_INDEX_WIDTH'(RC_STORE - 1)) ? '0 : rc_write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rc_advance && rc_follows) begin
      rc_data <= rc_next;
    end

    for (int entry = 0; entry < RC_STORE; entry++) begin
      if (rc_store_write && rc_write_index == RC_INDEX_WIDTH'(entry)) begin
        rc_store[entry] <= rc_beat;
      end
    end
  end

  // OVERFLOW CHECKS
  // A write into a full buffer is allowed only in the cycle after a pop.
  dec_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(dec_store_write && dec_waiting == DEC_COUNT_WIDTH'(DEC_STORE)));

  rc_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(rc_store_write && rc_waiting == RC_COUNT_WIDTH'(RC_STORE)));

endmodule
