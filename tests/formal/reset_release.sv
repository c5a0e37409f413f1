// The register bank's response flops at the edges where hresetn changes, with the host reset synchronizer.
module reset_release (
  input logic        hclk,
  input logic [1:0]  pin,               // hresetn at this edge
  input logic        sync_sample,       // what each reader takes at a changing edge
  input logic        response_sample,
  input logic        master_sample,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic        load_busy,
  input logic        counter_done,
  input logic [31:0] counter_value,
  input logic        core_in_reset
);

  localparam logic [1:0] HIGH    = 2'd0;
  localparam logic [1:0] FALLING = 2'd1;
  localparam logic [1:0] LOW     = 2'd2;
  localparam logic [1:0] RISING  = 2'd3;

  // Settled low edges of the shortest reset: a pulse of 4 hclk cycles whose fall and rise both
  // land on an edge leaves three edges between them.
`ifdef SHORT_RESET
  localparam int MIN_LOW = `SHORT_RESET;
`else
  localparam int MIN_LOW = 3;
`endif

  // PIN AT EACH READER
  // At a changing edge every flop that takes the pin resolves to 0 or 1 on its own. The master
  // counts as one more reader.
  logic changing;
  logic sync_pin;
  logic response_pin;
  logic master_pin;

  assign changing = (pin == FALLING) || (pin == RISING);
  assign sync_pin = changing ? sync_sample : (pin == HIGH);
  assign response_pin = changing ? response_sample : (pin == HIGH);
  assign master_pin = changing ? master_sample : (pin == HIGH);

  // DESIGN
  logic host_rst_n;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [3:0] reg_thresh;
  logic [8:0] reg_blend;
  logic [8:0] reg_tap0;
  logic [8:0] reg_tap1;
  logic [7:0] reg_chan_en;
  logic config_write;
  logic counter_request;
  logic [1:0] counter_index;

`ifdef BYPASS
  localparam logic TEST_MODE = 1'b1;
`else
  localparam logic TEST_MODE = 1'b0;
`endif

  che_reset_sync u_host_reset_sync (
    .clk       (hclk),
    .rst_n_in  (sync_pin),
    .test_mode (TEST_MODE),
    .rst_n_out (host_rst_n)
  );

  che_regbank u_regbank (
    .hclk            (hclk),
    .host_rst_n      (host_rst_n),
    .hresetn         (response_pin),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .reg_thresh      (reg_thresh),
    .reg_blend       (reg_blend),
    .reg_tap0        (reg_tap0),
    .reg_tap1        (reg_tap1),
    .reg_chan_en     (reg_chan_en),
    .config_write    (config_write),
    .load_busy       (load_busy),
    .counter_request (counter_request),
    .counter_index   (counter_index),
    .counter_done    (counter_done),
    .counter_value   (counter_value),
    .core_in_reset   (core_in_reset)
  );

  // PIN SEQUENCE
  // The design starts from any state with the pin high. A reset may follow a release at once,
  // because the specification gives no minimum high time.
  logic [1:0] last_pin = HIGH;
  logic [1:0] low_edges = 2'd0;

  always_ff @(posedge hclk) begin
    last_pin <= pin;
    if (pin != LOW) begin
      low_edges <= 2'd0;
    end else if (low_edges != 2'd3) begin
      low_edges <= low_edges + 2'd1;
    end
  end

  always_comb begin
    case (last_pin)
      HIGH, RISING: pin_sequence: assume (pin == HIGH || pin == FALLING);
      FALLING: pin_fall: assume (pin == LOW);
      default: pin_low: assume (pin == LOW || (pin == RISING && low_edges >= MIN_LOW));
    endcase
  end

  // MASTER
  // A master that took the pin low at an edge drives IDLE in the next cycle.
  logic master_in_reset = 1'b0;

  always_ff @(posedge hclk) begin
    master_in_reset <= !master_pin;
  end

`ifndef BUSY_MASTER
  always_comb begin
    if (master_in_reset) begin
      master_idle: assume (htrans == 2'b00);
    end
  end
`endif

  // RESPONSE
  // After a settled low edge and after the release edge both flops hold 1 and OKAY, whatever the
  // response flops took at the release. The edge of the fall is left free.
  logic after_low = 1'b0;
  logic after_release = 1'b0;

  always_ff @(posedge hclk) begin
    after_low <= (pin == LOW);
    after_release <= (pin == RISING);
  end

  always_comb begin
    if (after_low) begin
      idle_in_reset: assert (hreadyout && !hresp);
    end
    if (after_release) begin
      idle_at_release: assert (hreadyout && !hresp);
    end
`ifdef REACH
    release_reached: assert (!after_release);
`endif
  end

endmodule
