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

  // Each buffer holds DEPTH beats, one in the port flops and DEPTH - 1 behind them. A beat that
  // arrives while the port flops are free, or are being emptied with nothing behind them, goes
  // straight into the port flops. The port flops keep the last beat when nothing follows it.
  localparam int DEC_STORE       = DEC_DEPTH - 1;
  localparam int RC_STORE        = RC_DEPTH - 1;
  localparam int DEC_INDEX_WIDTH = width_for(DEC_STORE);
  localparam int RC_INDEX_WIDTH  = width_for(RC_STORE);
  localparam int DEC_COUNT_WIDTH = width_for(DEC_STORE + 1);
  localparam int RC_COUNT_WIDTH  = width_for(RC_STORE + 1);

  // DEC BUFFER
  logic [159:0]                 dec_store [DEC_STORE];
  logic [DEC_INDEX_WIDTH-1:0]   dec_read_index;
  logic [DEC_INDEX_WIDTH-1:0]   dec_write_index;
  logic [DEC_COUNT_WIDTH-1:0]   dec_stored;
  logic                         dec_advance;
  logic                         dec_store_empty;
  logic                         dec_store_read;
  logic                         dec_store_write;
  logic [159:0]                 dec_next;

  assign dec_pop         = dec_valid && dec_ready;
  assign dec_advance     = !dec_valid || dec_ready;
  assign dec_store_empty = (dec_stored == '0);
  assign dec_store_read  = dec_advance && !dec_store_empty;
  assign dec_store_write = dec_beat_valid && !(dec_advance && dec_store_empty);
  assign dec_next        = dec_store_empty ? dec_beat : dec_store[dec_read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid       <= 1'b0;
      dec_stored      <= '0;
      dec_read_index  <= '0;
      dec_write_index <= '0;
    end else begin
      if (dec_advance) begin
        dec_valid <= dec_beat_valid || !dec_store_empty;
      end

      if (dec_store_write && !dec_store_read) begin
        dec_stored <= dec_stored + 1'b1;
      end else if (dec_store_read && !dec_store_write) begin
        dec_stored <= dec_stored - 1'b1;
      end

      if (dec_store_read) begin
        dec_read_index <= (dec_read_index == DEC_INDEX_WIDTH'(DEC_STORE - 1)) ? '0 : dec_read_index + 1'b1;
      end

      if (dec_store_write) begin
        dec_write_index <= (dec_write_index == DEC_INDEX_WIDTH'(DEC_STORE - 1)) ? '0 : dec_write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_advance && (dec_beat_valid || !dec_store_empty)) begin
      dec_data <= dec_next;
    end

    if (dec_store_write) begin
      dec_store[dec_write_index] <= dec_beat;
    end
  end

  // RC BUFFER
  logic [127:0]                 rc_store [RC_STORE];
  logic [RC_INDEX_WIDTH-1:0]    rc_read_index;
  logic [RC_INDEX_WIDTH-1:0]    rc_write_index;
  logic [RC_COUNT_WIDTH-1:0]    rc_stored;
  logic                         rc_advance;
  logic                         rc_store_empty;
  logic                         rc_store_read;
  logic                         rc_store_write;
  logic [127:0]                 rc_next;

  assign rc_pop         = rc_valid && rc_ready;
  assign rc_advance     = !rc_valid || rc_ready;
  assign rc_store_empty = (rc_stored == '0);
  assign rc_store_read  = rc_advance && !rc_store_empty;
  assign rc_store_write = rc_beat_valid && !(rc_advance && rc_store_empty);
  assign rc_next        = rc_store_empty ? rc_beat : rc_store[rc_read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid       <= 1'b0;
      rc_stored      <= '0;
      rc_read_index  <= '0;
      rc_write_index <= '0;
    end else begin
      if (rc_advance) begin
        rc_valid <= rc_beat_valid || !rc_store_empty;
      end

      if (rc_store_write && !rc_store_read) begin
        rc_stored <= rc_stored + 1'b1;
      end else if (rc_store_read && !rc_store_write) begin
        rc_stored <= rc_stored - 1'b1;
      end

      if (rc_store_read) begin
        rc_read_index <= (rc_read_index == RC_INDEX_WIDTH'(RC_STORE - 1)) ? '0 : rc_read_index + 1'b1;
      end

      if (rc_store_write) begin
        rc_write_index <= (rc_write_index == RC_INDEX_WIDTH'(RC_STORE - 1)) ? '0 : rc_write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rc_advance && (rc_beat_valid || !rc_store_empty)) begin
      rc_data <= rc_next;
    end

    if (rc_store_write) begin
      rc_store[rc_write_index] <= rc_beat;
    end
  end

  // OVERFLOW CHECKS
  // A write into a full buffer is allowed only in a cycle where its head beat leaves.
  dec_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(dec_store_write && !dec_store_read && dec_stored == DEC_COUNT_WIDTH'(DEC_STORE)));

  rc_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(rc_store_write && !rc_store_read && rc_stored == RC_COUNT_WIDTH'(RC_STORE)));

endmodule
