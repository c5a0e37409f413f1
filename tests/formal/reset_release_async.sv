// The register bank's asynchronously set response flops around a bus reset, with the host reset synchronizer.
module reset_release_async (
  input logic        hclk,
  input logic [1:0]  pin,               // hresetn at the edge that ends this cycle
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
  // The synchronizer's first flop and the master take the pin at the edge, and at a changing edge
  // each resolves to 0 or 1 on its own.
  logic changing;
  logic sync_pin;
  logic response_pin;
  logic master_pin;

  assign changing = (pin == FALLING) || (pin == RISING);
  assign sync_pin = changing ? sync_sample : (pin == HIGH);
  assign master_pin = changing ? master_sample : (pin == HIGH);

  // The proof script makes the set synchronous (async2sync): in a cycle in which response_pin is
  // 0 both flops show their set value, and the edge that ends the cycle loads it. response_pin
  // is 0 from the fall on. In the cycle that ends at the release edge the flops show the set
  // value that the edge before loaded, and response_sample picks whether they miss the release
  // and load it again or take D. One sample serves both, since the proof shows each D equal to its
  // set value there.
  //
  // At the falling edge the flops take D and the set follows at once. A fall just before an edge
  // changes ready_q so late that each flop that reads it may take either value, and the harness
  // may start right after a fall from any state to cover that.
  assign response_pin = (pin == RISING) ? response_sample : (pin == HIGH || pin == FALLING);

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
  // The design starts from any state, with the pin high or right after a fall. A reset may
  // follow a release at once, because the specification gives no minimum high time. The bad
  // cases of a fault start with the pin high, so that they must fail after a fall in the trace.
  logic first_cycle = 1'b1;
  logic [1:0] last_pin;
  logic [1:0] low_edges = 2'd0;

  always_ff @(posedge hclk) begin
    first_cycle <= 1'b0;
    last_pin <= pin;
    if (pin != LOW) begin
      low_edges <= 2'd0;
    end else if (low_edges != 2'd3) begin
      low_edges <= low_edges + 2'd1;
    end
  end

  always_comb begin
    if (first_cycle) begin
`ifdef HIGH_START
      pin_start: assume (last_pin == HIGH);
`else
      pin_start: assume (last_pin == HIGH || last_pin == FALLING);
`endif
    end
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

  // AFTER THE RELEASE
  // held_edge marks a cycle after the release whose starting edge came while the synchronizer
  // still held the bank. addressed marks an address phase to the slave since the release, whose
  // data phase the bank may extend.
  logic since_release = 1'b0;
  logic held_edge = 1'b0;
  logic addressed = 1'b0;

  always_ff @(posedge hclk) begin
    since_release <= (pin == RISING) || (since_release && pin == HIGH);
    held_edge <= since_release && !host_rst_n;
    addressed <= since_release && (addressed || (hready && hsel && htrans[1]));
  end

  // RESPONSE
  // From the fall, after every edge while the pin is low, after the release edge whatever the
  // flops took there, and after every edge while the synchronizer holds the bank, both flops
  // hold 1 and OKAY.
  always_comb begin
    if (last_pin == FALLING || last_pin == LOW) begin
      idle_in_reset: assert (hreadyout && !hresp);
    end
    if (last_pin == RISING) begin
      idle_at_release: assert (hreadyout && !hresp);
    end
    if (held_edge && !addressed) begin
      idle_while_held: assert (hreadyout && !hresp);
    end
`ifdef REACH
    hold_end_reached: assert (!(held_edge && !addressed && host_rst_n));
`endif
  end

endmodule
