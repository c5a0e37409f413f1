// Hard decision and reliability of an equalized sample for QPSK up to 4096-QAM.
module che_slicer #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 x_valid,
  input  logic [23:0]          x,              // [11:0] xI, [23:12] xQ
  input  logic [2:0]           order,          // bits per axis, 1 to 6
  input  logic [TAG_WIDTH-1:0] x_tag,
  output logic                 decision_valid,
  output logic [39:0]          decision,       // xI, xQ, label, reliability
  output logic [TAG_WIDTH-1:0] decision_tag
);

  localparam int LATENCY = 2;

  // AXIS DECISION
  // The cell index is the top m bits of the axis value, and the five bits below it are the
  // offset in the cell scaled to the reliability's step. Codes 0 and 7 are taken as 1 and 6.
  function automatic logic [9:0] slice_axis(input logic [11:0] value, input logic [2:0] bits);
    logic [5:0] label;
    logic [5:0] label_max;
    logic [4:0] window;
    logic [4:0] distance;
    logic [3:0] reliability;

    case (bits)
      3'd0, 3'd1: begin
        label     = {5'd0, !value[11]};
        label_max = 6'd1;
        window    = value[10:6];
      end
      3'd2: begin
        label     = {4'd0, !value[11], value[10]};
        label_max = 6'd3;
        window    = value[9:5];
      end
      3'd3: begin
        label     = {3'd0, !value[11], value[10:9]};
        label_max = 6'd7;
        window    = value[8:4];
      end
      3'd4: begin
        label     = {2'd0, !value[11], value[10:8]};
        label_max = 6'd15;
        window    = value[7:3];
      end
      3'd5: begin
        label     = {1'd0, !value[11], value[10:7]};
        label_max = 6'd31;
        window    = value[6:2];
      end
      default: begin
        label     = {!value[11], value[10:6]};
        label_max = 6'd63;
        window    = value[5:1];
      end
    endcase

    // The outer cells measure towards the inner boundary only, which can exceed 15.
    if (label == 6'd0) begin
      distance = ~window;
    end else if (label == label_max) begin
      distance = window;
    end else if (window[4]) begin
      distance = {1'b0, ~window[3:0]};
    end else begin
      distance = {1'b0, window[3:0]};
    end

    if (distance[4]) begin
      reliability = 4'd15;
    end else begin
      reliability = distance[3:0];
    end

    return {reliability, label};
  endfunction

  // STAGE 1, PER AXIS
  logic [9:0]  axis_i;
  logic [9:0]  axis_q;
  logic [11:0] label_packed;

  assign axis_i = slice_axis(x[11:0], order);
  assign axis_q = slice_axis(x[23:12], order);

  always_comb begin
    case (order)
      3'd0, 3'd1: label_packed = {10'd0, axis_q[0], axis_i[0]};
      3'd2:       label_packed = {8'd0, axis_q[1:0], axis_i[1:0]};
      3'd3:       label_packed = {6'd0, axis_q[2:0], axis_i[2:0]};
      3'd4:       label_packed = {4'd0, axis_q[3:0], axis_i[3:0]};
      3'd5:       label_packed = {2'd0, axis_q[4:0], axis_i[4:0]};
      default:    label_packed = {axis_q[5:0], axis_i[5:0]};
    endcase
  end

  logic                 valid_axis;
  logic [23:0]          x_axis;
  logic [11:0]          label_axis;
  logic [3:0]           reliability_i;
  logic [3:0]           reliability_q;
  logic [TAG_WIDTH-1:0] tag_axis;

  always_ff @(posedge clk) begin
    x_axis        <= x;
    label_axis    <= label_packed;
    reliability_i <= axis_i[9:6];
    reliability_q <= axis_q[9:6];
    tag_axis      <= x_tag;
  end

  // STAGE 2, COMBINE
  logic [3:0] reliability;

  assign reliability = (reliability_q < reliability_i) ? reliability_q : reliability_i;

  always_ff @(posedge clk) begin
    decision     <= {reliability, label_axis, x_axis};
    decision_tag <= tag_axis;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_axis     <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      valid_axis     <= x_valid;
      decision_valid <= valid_axis;
    end
  end

endmodule
