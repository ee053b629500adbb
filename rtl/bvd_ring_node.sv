// Register ring node of Burwell-VD, with the receiving side of both crossings.
// Every ring byte leaves one ring cycle after it arrives, and a complete frame
// with our address is acknowledged and reads or writes the register map.
// The configuration goes to the core as held bits with a toggle, and the core
// sends each window result back the same way.

module bvd_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] status_growth,
  input  logic        status_flag,
  input  logic        status_toggle,
  output logic [3:0]  cfg_window,
  output logic [23:0] cfg_threshold,
  output logic        cfg_load
);

  localparam logic [5:0]  NODE_ADDRESS      = 6'h15;
  localparam logic [7:0]  BLOCK_ID          = 8'hBD;
  localparam logic [3:0]  WINDOW_DEFAULT    = 4'h6;
  localparam logic [23:0] THRESHOLD_DEFAULT = 24'h000240;
  localparam logic [2:0]  SETTLE_CYCLES     = 3'd4;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_WINDOW     = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD0 = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD1 = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD2 = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h05;
  localparam logic [7:0] ADDR_GROWTH0    = 8'h06;
  localparam logic [7:0] ADDR_GROWTH1    = 8'h07;
  localparam logic [7:0] ADDR_GROWTH2    = 8'h08;
  localparam logic [7:0] ADDR_RESULTS    = 8'h09;

  // Frame position
  logic [1:0] byte_index;
  logic       header_byte;
  logic       data_byte;

  assign header_byte = ring_in_valid & (byte_index == 2'd0);
  assign data_byte   = ring_in_valid & (byte_index == 2'd2);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 2'd0;
    end else if (!ring_in_valid || byte_index == 2'd2) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  // Header and register bytes
  logic       address_match;
  logic       frame_ours;
  logic       frame_write;
  logic [7:0] register_address;

  assign address_match = ring_in_data[5:0] == NODE_ADDRESS;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_ours  <= 1'b0;
      frame_write <= 1'b0;
    end else if (header_byte) begin
      frame_ours  <= address_match;
      frame_write <= ring_in_data[7];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      register_address <= 8'h00;
    end else if (ring_in_valid && byte_index == 2'd1) begin
      register_address <= ring_in_data;
    end
  end

  // Register access on the data byte
  logic read_access;
  logic write_access;
  logic config_written;

  assign read_access    = data_byte & frame_ours & ~frame_write;
  assign write_access   = data_byte & frame_ours & frame_write;
  assign config_written = write_access & (register_address >= ADDR_WINDOW) & (register_address <= ADDR_THRESHOLD2);

  // Ring copy of the configuration
  logic [3:0]  window;
  logic [23:0] threshold;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      window    <= WINDOW_DEFAULT;
      threshold <= THRESHOLD_DEFAULT;
    end else if (write_access) begin
      case (register_address)
        ADDR_WINDOW:     window          <= ring_in_data[3:0];
        ADDR_THRESHOLD0: threshold[7:0]   <= ring_in_data;
        ADDR_THRESHOLD1: threshold[15:8]  <= ring_in_data;
        ADDR_THRESHOLD2: threshold[23:16] <= ring_in_data;
        default:         ;
      endcase
    end
  end

  // Configuration toggle
  // config_flip resets to 1 so that the toggle flips once in the first cycle
  // after a ring reset and the core takes the defaults.
  logic config_flip;
  logic config_toggle;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_flip   <= 1'b1;
      config_toggle <= 1'b0;
    end else begin
      config_flip   <= config_written;
      config_toggle <= config_toggle ^ config_flip;
    end
  end

  // Core reset in the ring domain
  logic ring_core_rst_n;

  bvd_reset_sync u_core_reset_sync (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_core_rst_n)
  );

  // Status receiver
  logic        status_toggle_ring;
  logic        status_seen;
  logic [2:0]  status_settle;
  logic        status_capture;
  logic [23:0] result_growth;
  logic        result_flag;
  logic        result_valid;
  logic [7:0]  result_count;

  bvd_sync u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_toggle),
    .q     (status_toggle_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_toggle_ring;
    end
  end

  // While either domain has just left reset the toggle may still move to the
  // core's reset value, so we only follow it for four cycles.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_settle <= 3'd0;
    end else if (!ring_core_rst_n) begin
      status_settle <= 3'd0;
    end else if (status_settle != SETTLE_CYCLES) begin
      status_settle <= status_settle + 3'd1;
    end
  end

  assign status_capture = (status_settle == SETTLE_CYCLES) & (status_toggle_ring != status_seen);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      result_growth <= 24'h000000;
      result_flag   <= 1'b0;
      result_valid  <= 1'b0;
      result_count  <= 8'h00;
    end else if (!ring_core_rst_n) begin
      result_growth <= 24'h000000;
      result_flag   <= 1'b0;
      result_valid  <= 1'b0;
      result_count  <= 8'h00;
    end else if (status_capture) begin
      result_growth <= status_growth;
      result_flag   <= status_flag;
      result_valid  <= 1'b1;
      result_count  <= result_count + 8'h01;
    end
  end

  // Upper growth bytes held by a read of GROWTH0
  logic [15:0] growth_held;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      growth_held <= 16'h0000;
    end else if (read_access && register_address == ADDR_GROWTH0) begin
      growth_held <= result_growth[23:8];
    end
  end

  // Read data
  logic [7:0] read_data;

  always_comb begin
    case (register_address)
      ADDR_ID:         read_data = BLOCK_ID;
      ADDR_WINDOW:     read_data = {4'h0, window};
      ADDR_THRESHOLD0: read_data = threshold[7:0];
      ADDR_THRESHOLD1: read_data = threshold[15:8];
      ADDR_THRESHOLD2: read_data = threshold[23:16];
      ADDR_STATUS:     read_data = {6'b000000, result_valid, result_flag};
      ADDR_GROWTH0:    read_data = result_growth[7:0];
      ADDR_GROWTH1:    read_data = growth_held[7:0];
      ADDR_GROWTH2:    read_data = growth_held[15:8];
      ADDR_RESULTS:    read_data = result_count;
      default:         read_data = 8'h00;
    endcase
  end

  // Forwarding
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (header_byte && address_match) begin
        ring_out_data <= {ring_in_data[7], 1'b1, ring_in_data[5:0]};
      end else if (read_access) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Configuration receiver in the core domain
  logic       config_toggle_core;
  logic       config_seen;
  logic [2:0] core_startup;
  logic       config_load_now;
  logic       config_clk;

  bvd_sync u_config_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (config_toggle),
    .q     (config_toggle_core)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_startup <= 3'd0;
    end else if (core_startup != SETTLE_CYCLES) begin
      core_startup <= core_startup + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_seen <= 1'b0;
    end else begin
      config_seen <= config_toggle_core;
    end
  end

  // The first load takes whatever the ring holds. A toggle that flips around
  // it while the held bits settle differs from config_seen and loads again.
  assign config_load_now = (core_startup == SETTLE_CYCLES - 3'd1)
                         | ((core_startup == SETTLE_CYCLES) & (config_toggle_core != config_seen));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= config_load_now;
    end
  end

  // Core copy of the configuration
  bvd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load_now),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_window    <= WINDOW_DEFAULT;
      cfg_threshold <= THRESHOLD_DEFAULT;
    end else begin
      cfg_window    <= window;
      cfg_threshold <= threshold;
    end
  end

endmodule
