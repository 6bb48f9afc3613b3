// Register file
module dbe_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_known,
  output logic [15:0] cfg_rows,
  output logic [15:0] cfg_x0,
  output logic [15:0] cfg_y0,
  output logic [15:0] cfg_focal,
  output logic [15:0] cfg_cx,
  output logic [15:0] cfg_cy,
  output logic [15:0] cfg_k,
  input  logic        start_allowed,
  output logic        start_request,
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_traj_order,
  input  logic        status_not_valid,
  input  logic [15:0] status_tiles_done,
  input  logic [31:0] status_cycle_count,
  input  logic [31:0] status_last_tile_cycle,
  input  logic [23:0] status_max_tile_latency
);

  localparam logic [7:0]  ADDR_ID               = 8'h00;
  localparam logic [7:0]  ADDR_CTRL             = 8'h01;
  localparam logic [7:0]  ADDR_STATUS           = 8'h02;
  localparam logic [7:0]  ADDR_STRIPE_ROWS      = 8'h03;
  localparam logic [7:0]  ADDR_STRIPE_X0        = 8'h04;
  localparam logic [7:0]  ADDR_STRIPE_Y0        = 8'h05;
  localparam logic [7:0]  ADDR_FOCAL            = 8'h06;
  localparam logic [7:0]  ADDR_CENTER_X         = 8'h07;
  localparam logic [7:0]  ADDR_CENTER_Y         = 8'h08;
  localparam logic [7:0]  ADDR_WIENER_K         = 8'h09;
  localparam logic [7:0]  ADDR_TILES_DONE       = 8'h0A;
  localparam logic [7:0]  ADDR_CYCLE_COUNT      = 8'h0B;
  localparam logic [7:0]  ADDR_LAST_TILE_CYCLE  = 8'h0C;
  localparam logic [7:0]  ADDR_MAX_TILE_LATENCY = 8'h0D;

  localparam logic [31:0] BLOCK_ID = 32'h44424501;

  logic        config_write;
  logic        config_clk;
  logic        start_write;
  logic        geometry_valid;
  logic        start_ignored;
  logic [7:0]  status_value;

  // Gate the configuration bank
  assign config_write = wr_en & (wr_addr >= ADDR_STRIPE_ROWS) & (wr_addr <= ADDR_WIENER_K);

  dbe_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write | rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Configuration registers
  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_rows  <= 16'd48;
      cfg_x0    <= 16'd0;
      cfg_y0    <= 16'd0;
      cfg_focal <= 16'd3000;
      cfg_cx    <= 16'd2000;
      cfg_cy    <= 16'd1500;
      cfg_k     <= 16'd1024;
    end else if (config_write) begin
      case (wr_addr)
        ADDR_STRIPE_ROWS: cfg_rows  <= wr_data[15:0];
        ADDR_STRIPE_X0:   cfg_x0    <= wr_data[15:0];
        ADDR_STRIPE_Y0:   cfg_y0    <= wr_data[15:0];
        ADDR_FOCAL:       cfg_focal <= wr_data[15:0];
        ADDR_CENTER_X:    cfg_cx    <= wr_data[15:0];
        ADDR_CENTER_Y:    cfg_cy    <= wr_data[15:0];
        ADDR_WIENER_K:    cfg_k     <= wr_data[15:0];
        default: ;
      endcase
    end
  end

  // Accept or ignore START
  // A stripe needs a multiple of 16 rows from 32 to 4,096. Fewer leave the
  // engine waiting forever and more overflow its 8-bit band numbers, so
  // such a START is refused like one written while busy.
  assign start_write    = wr_en & (wr_addr == ADDR_CTRL) & wr_data[0];
  assign geometry_valid = (cfg_rows[3:0] == 4'd0) & (cfg_rows[15:5] != 11'd0) & (cfg_rows <= 16'd4096);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_request <= 1'b0;
      start_ignored <= 1'b0;
    end else begin
      start_request <= start_write & start_allowed & geometry_valid;
      if (start_write) begin
        start_ignored <= ~(start_allowed & geometry_valid);
      end
    end
  end

  // Read registers
  assign status_value = {status_not_valid, 3'b000, start_ignored, status_traj_order, status_done, status_busy};

  always_comb begin
    rd_known = 1'b1;
    rd_data  = 32'd0;
    case (rd_addr)
      ADDR_ID:               rd_data = BLOCK_ID;
      ADDR_CTRL:             rd_data = 32'd0;
      ADDR_STATUS:           rd_data = {24'd0, status_value};
      ADDR_STRIPE_ROWS:      rd_data = {16'd0, cfg_rows};
      ADDR_STRIPE_X0:        rd_data = {16'd0, cfg_x0};
      ADDR_STRIPE_Y0:        rd_data = {16'd0, cfg_y0};
      ADDR_FOCAL:            rd_data = {16'd0, cfg_focal};
      ADDR_CENTER_X:         rd_data = {16'd0, cfg_cx};
      ADDR_CENTER_Y:         rd_data = {16'd0, cfg_cy};
      ADDR_WIENER_K:         rd_data = {16'd0, cfg_k};
      ADDR_TILES_DONE:       rd_data = {16'd0, status_tiles_done};
      ADDR_CYCLE_COUNT:      rd_data = status_cycle_count;
      ADDR_LAST_TILE_CYCLE:  rd_data = status_last_tile_cycle;
      ADDR_MAX_TILE_LATENCY: rd_data = {8'd0, status_max_tile_latency};
      default:               rd_known = 1'b0;
    endcase
  end

endmodule
