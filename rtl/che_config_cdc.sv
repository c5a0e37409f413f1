// Configuration copies and event counters of the core, and their crossings to hclk.
module che_config_cdc (
  // CORE SIDE
  input  logic            clk_core,
  input  logic            core_rst_n,
  output logic [1:0][3:0] cfg_thresh,
  output logic [1:0][8:0] cfg_blend,
  output logic [1:0][8:0] cfg_tap0,
  output logic [1:0][8:0] cfg_tap1,
  output logic [1:0][7:0] cfg_chan_en,
  output logic            cfg_current,         // copy a minislot takes when its first pass starts
  output logic            cfg_ready,           // a copy has been loaded since the core reset
  input  logic            minislot_start,
  input  logic            minislot_done,
  input  logic            minislot_done_copy,
  input  logic            minislot_end,
  input  logic            excluded_pulse,
  input  logic            pilot_kept_pulse,

  // HCLK SIDE, TO THE REGISTER BANK
  input  logic            hclk,
  input  logic            host_rst_n,
  input  logic [3:0]      reg_thresh,
  input  logic [8:0]      reg_blend,
  input  logic [8:0]      reg_tap0,
  input  logic [8:0]      reg_tap1,
  input  logic [7:0]      reg_chan_en,
  input  logic            config_write,        // a configuration register is written at this edge
  output logic            load_busy,           // a load is pending or not yet current
  input  logic            counter_request,     // start a counter read at this edge
  input  logic [1:0]      counter_index,       // 0 MINISLOTS, 1 EXCLUDED, 2 PILOT_KEPT
  output logic            counter_done,        // counter_value holds the snapshot
  output logic [31:0]     counter_value,
  output logic            core_in_reset,       // core reset seen on hclk

  input  logic            test_mode
);

  localparam int SET_WIDTH = 39;

  // RESETS BROUGHT ACROSS
  logic host_reset_core_n;
  logic core_reset_host_n;
  logic core_cross_rst_n;
  logic host_cross_rst_n;

  che_reset_sync u_host_reset_core (
    .clk       (clk_core),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_reset_core_n)
  );

  che_reset_sync u_core_reset_host (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_host_n)
  );

  // The toggles take three flops and these resets two, so a reset of either side
  // reaches the crossing before any toggle change that the reset causes.
  assign core_cross_rst_n = core_rst_n & host_reset_core_n;
  assign host_cross_rst_n = host_rst_n & core_reset_host_n;
  assign core_in_reset = ~core_reset_host_n;

  // TOGGLES
  logic load_request;
  logic load_request_seen;
  logic load_ack;
  logic load_ack_seen;
  logic count_request;
  logic count_request_seen;
  logic count_ack;
  logic count_ack_seen;

  che_sync #(
    .WIDTH  (2),
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_cross_rst_n),
    .d     ({count_request, load_request}),
    .q     ({count_request_seen, load_request_seen})
  );

  che_sync #(
    .WIDTH  (2),
    .STAGES (3)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (host_cross_rst_n),
    .d     ({count_ack, load_ack}),
    .q     ({count_ack_seen, load_ack_seen})
  );

  // HCLK SIDE: LOADS
  logic                 load_pending;
  logic                 load_outstanding;
  logic                 load_send;
  logic [SET_WIDTH-1:0] load_set;

  assign load_outstanding = load_request ^ load_ack_seen;
  assign load_send = host_cross_rst_n & load_pending & ~load_outstanding;
  assign load_busy = load_pending | load_outstanding;

  // Either reset leaves a load pending, so the whole set is sent again once both sides are out.
  always_ff @(posedge hclk) begin
    if (!host_cross_rst_n) begin
      load_request <= 1'b0;
      load_pending <= 1'b1;
    end else begin
      load_request <= load_request ^ load_send;
      load_pending <= (load_pending & ~load_send) | config_write;
    end
  end

  // No reset, because the core reads the set only while its request is outstanding
  always_ff @(posedge hclk) begin
    if (load_send) begin
      load_set <= {reg_chan_en, reg_tap1, reg_tap0, reg_blend, reg_thresh};
    end
  end

  // HCLK SIDE: COUNTER READS
  logic       count_busy;
  logic [1:0] count_index;

  assign counter_done = count_busy & ~(count_request ^ count_ack_seen);

  always_ff @(posedge hclk) begin
    if (!host_cross_rst_n) begin
      count_request <= 1'b0;
      count_busy <= 1'b0;
    end else begin
      count_request <= count_request ^ counter_request;
      count_busy <= (count_busy & ~counter_done) | counter_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (counter_request) begin
      count_index <= counter_index;
    end
  end

  // CORE SIDE: LOADS
  logic            load_take;
  logic [1:0][4:0] copy_users;

  assign load_take = core_cross_rst_n & (load_request_seen ^ load_ack) & (copy_users[~cfg_current] == 5'd0);

  always_ff @(posedge clk_core) begin
    if (!core_cross_rst_n) begin
      load_ack <= 1'b0;
    end else begin
      load_ack <= load_ack ^ load_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_current <= 1'b0;
      cfg_ready <= 1'b0;
    end else if (load_take) begin
      cfg_current <= ~cfg_current;
      cfg_ready <= 1'b1;
    end
  end

  // CORE SIDE: COPIES AND THEIR USERS
  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic user_start;
    logic user_done;
    logic copy_write;

    assign user_start = minislot_start & (cfg_current == c[0]);
    assign user_done = minislot_done & (minislot_done_copy == c[0]);
    assign copy_write = load_take & (cfg_current != c[0]);

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        copy_users[c] <= 5'd0;
      end else begin
        copy_users[c] <= copy_users[c] + {4'd0, user_start} - {4'd0, user_done};
      end
    end

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        cfg_thresh[c] <= '0;
        cfg_blend[c] <= '0;
        cfg_tap0[c] <= '0;
        cfg_tap1[c] <= '0;
        cfg_chan_en[c] <= '0;
      end else if (copy_write) begin
        {cfg_chan_en[c], cfg_tap1[c], cfg_tap0[c], cfg_blend[c], cfg_thresh[c]} <= load_set;
      end
    end
  end

  // CORE SIDE: COUNTERS
  logic [31:0] count_minislots;
  logic [31:0] count_excluded;
  logic [31:0] count_pilot_kept;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count_minislots <= '0;
      count_excluded <= '0;
      count_pilot_kept <= '0;
    end else begin
      if (minislot_end) begin
        count_minislots <= count_minislots + 32'd1;
      end
      if (excluded_pulse) begin
        count_excluded <= count_excluded + 32'd1;
      end
      if (pilot_kept_pulse) begin
        count_pilot_kept <= count_pilot_kept + 32'd1;
      end
    end
  end

  // CORE SIDE: SNAPSHOT
  logic        count_take;
  logic [31:0] count_snapshot;

  assign count_take = core_cross_rst_n & (count_request_seen ^ count_ack);

  always_ff @(posedge clk_core) begin
    if (!core_cross_rst_n) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= count_ack ^ count_take;
    end
  end

  // Taken from the counters' outputs, so the increment of this edge is left out
  always_ff @(posedge clk_core) begin
    if (count_take) begin
      if (count_index[1]) begin
        count_snapshot <= count_pilot_kept;
      end else if (count_index[0]) begin
        count_snapshot <= count_excluded;
      end else begin
        count_snapshot <= count_minislots;
      end
    end
  end

  assign counter_value = count_snapshot;

endmodule
