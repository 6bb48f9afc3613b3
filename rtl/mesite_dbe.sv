// Mesite-DBE motion-deblur engine
module mesite_dbe #(
  parameter int         DATA_WIDTH = 14,
  parameter logic [7:0] NODE_ID    = 8'h05
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] pix_in_data,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  output logic [39:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  input  logic [63:0] traj_data,
  input  logic        traj_valid,
  output logic        traj_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int W = DATA_WIDTH;

  // Resets
  logic        rst;
  logic        ring_rst;

  // Ring domain
  logic [7:0]  reg_rd_addr;
  logic [31:0] reg_rd_data;
  logic        reg_rd_known;
  logic        reg_wr_en;
  logic [7:0]  reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic [15:0] ring_cfg_rows;
  logic [15:0] ring_cfg_x0;
  logic [15:0] ring_cfg_y0;
  logic [15:0] ring_cfg_focal;
  logic [15:0] ring_cfg_cx;
  logic [15:0] ring_cfg_cy;
  logic [15:0] ring_cfg_k;
  logic        start_allowed;
  logic        start_request;
  logic        status_busy;
  logic        status_done;
  logic        status_traj_order;
  logic        status_not_valid;
  logic [15:0] status_tiles_done;
  logic [31:0] status_cycle_count;
  logic [31:0] status_last_tile_cycle;
  logic [23:0] status_max_tile_latency;

  // Configuration and status in the core
  logic        stripe_start;
  logic [15:0] cfg_rows;
  logic [15:0] cfg_x0;
  logic [15:0] cfg_y0;
  logic [15:0] cfg_focal;
  logic [15:0] cfg_cx;
  logic [15:0] cfg_cy;
  logic [15:0] cfg_k;
  logic        core_busy;
  logic        core_done;
  logic        core_traj_order;
  logic        core_epoch;
  logic [15:0] core_tiles_done;
  logic [31:0] core_cycle_count;
  logic [31:0] core_last_tile_cycle;
  logic [23:0] core_max_tile_latency;

  // Port handshakes before the reset gate
  logic        pix_in_ready_unit;
  logic        traj_ready_unit;
  logic        pix_out_valid_unit;

  // Front end
  logic        pix_tile_accepted;
  logic [10:0] pix_tiles;
  logic        pix_allow;
  logic        traj_row_accepted;
  logic [7:0]  traj_rows;
  logic        traj_allow;
  logic        traj_order_error;
  logic [10:0] kernels_built;

  // Tile start and fetch
  logic        tile_go;
  logic [7:0]  tile_band;
  logic [2:0]  tile_index;
  logic [1:0]  tile_kslot;
  logic [4:0]  fwd_phase;
  logic        fetch_valid;
  logic        fetch_first;
  logic [W-1:0] fetch_re;
  logic [W-1:0] fetch_im;
  logic        desc_valid;
  logic [7:0]  desc_band;
  logic [2:0]  desc_index;
  logic [15:0] desc_mean;
  logic        desc_first_band;
  logic        desc_last_band;

  // Spectrum
  logic        spec_we;
  logic        spec_half;
  logic        spec_bank;
  logic [7:0]  spec_addr;
  logic [63:0] spec_wdata;
  logic        spec_done;
  logic        spec_done_half;
  logic        spec_rd;
  logic        spec_rd_half;
  logic [7:0]  spec_rd_addr0;
  logic [7:0]  spec_rd_addr1;
  logic [63:0] spec_rd_data0;
  logic [63:0] spec_rd_data1;

  // Inverse path
  logic        wiener_go;
  logic        wiener_half;
  logic        inv_en;
  logic        inv_en_next;
  logic [4:0]  inv_phase;
  logic        inv_ready;
  logic        inv_in_valid;
  logic        inv_in_first;
  logic [W-1:0] inv_in_re;
  logic [W-1:0] inv_in_im;
  logic        inv_out_valid;
  logic        inv_out_first;
  logic [W-1:0] inv_out_re;

  // Overlap-add and output
  logic        tile_done;
  logic        band_ready;
  logic [4:0]  band_row;
  logic        band_last;
  logic        acc_rd_req;
  logic [4:0]  out_row;
  logic [4:0]  out_word;
  logic [31:0] out_pending;
  logic        acc_rd_grant;
  logic [63:0] acc_rd_data;
  logic        stripe_out_done;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  dbe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  dbe_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Refuse transfers in reset
  // The synchronized reset is a flip-flop of the port's own clock, so the
  // gated handshakes change only on that clock's edge.
  assign pix_in_ready  = pix_in_ready_unit & ~rst;
  assign traj_ready    = traj_ready_unit & ~rst;
  assign pix_out_valid = pix_out_valid_unit & ~rst;

  // Tie scan outputs until insertion
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------
  // Ring domain
  // ------------------------------------------------------------------

  dbe_ring_if #(
    .NODE_ID (NODE_ID)
  ) u_ring_if (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .rd_addr        (reg_rd_addr),
    .rd_data        (reg_rd_data),
    .rd_known       (reg_rd_known),
    .wr_en          (reg_wr_en),
    .wr_addr        (reg_wr_addr),
    .wr_data        (reg_wr_data)
  );

  dbe_regs u_regs (
    .clk                     (ring_clk),
    .rst                     (ring_rst),
    .scan_en                 (scan_en),
    .wr_en                   (reg_wr_en),
    .wr_addr                 (reg_wr_addr),
    .wr_data                 (reg_wr_data),
    .rd_addr                 (reg_rd_addr),
    .rd_data                 (reg_rd_data),
    .rd_known                (reg_rd_known),
    .cfg_rows                (ring_cfg_rows),
    .cfg_x0                  (ring_cfg_x0),
    .cfg_y0                  (ring_cfg_y0),
    .cfg_focal               (ring_cfg_focal),
    .cfg_cx                  (ring_cfg_cx),
    .cfg_cy                  (ring_cfg_cy),
    .cfg_k                   (ring_cfg_k),
    .start_allowed           (start_allowed),
    .start_request           (start_request),
    .status_busy             (status_busy),
    .status_done             (status_done),
    .status_traj_order       (status_traj_order),
    .status_not_valid        (status_not_valid),
    .status_tiles_done       (status_tiles_done),
    .status_cycle_count      (status_cycle_count),
    .status_last_tile_cycle  (status_last_tile_cycle),
    .status_max_tile_latency (status_max_tile_latency)
  );

  // ------------------------------------------------------------------
  // Crossing
  // ------------------------------------------------------------------

  dbe_cdc u_cdc (
    .ring_clk                (ring_clk),
    .ring_rst                (ring_rst),
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .start_request           (start_request),
    .ring_cfg_rows           (ring_cfg_rows),
    .ring_cfg_x0             (ring_cfg_x0),
    .ring_cfg_y0             (ring_cfg_y0),
    .ring_cfg_focal          (ring_cfg_focal),
    .ring_cfg_cx             (ring_cfg_cx),
    .ring_cfg_cy             (ring_cfg_cy),
    .ring_cfg_k              (ring_cfg_k),
    .start_allowed           (start_allowed),
    .status_busy             (status_busy),
    .status_done             (status_done),
    .status_traj_order       (status_traj_order),
    .status_not_valid        (status_not_valid),
    .status_tiles_done       (status_tiles_done),
    .status_cycle_count      (status_cycle_count),
    .status_last_tile_cycle  (status_last_tile_cycle),
    .status_max_tile_latency (status_max_tile_latency),
    .stripe_start            (stripe_start),
    .cfg_rows                (cfg_rows),
    .cfg_x0                  (cfg_x0),
    .cfg_y0                  (cfg_y0),
    .cfg_focal               (cfg_focal),
    .cfg_cx                  (cfg_cx),
    .cfg_cy                  (cfg_cy),
    .cfg_k                   (cfg_k),
    .core_busy               (core_busy),
    .core_done               (core_done),
    .core_traj_order         (core_traj_order),
    .core_epoch              (core_epoch),
    .core_tiles_done         (core_tiles_done),
    .core_cycle_count        (core_cycle_count),
    .core_last_tile_cycle    (core_last_tile_cycle),
    .core_max_tile_latency   (core_max_tile_latency)
  );

  // ------------------------------------------------------------------
  // Scheduler
  // ------------------------------------------------------------------

  dbe_sched u_sched (
    .clk              (clk),
    .rst              (rst),
    .stripe_start     (stripe_start),
    .cfg_rows         (cfg_rows),
    .pix_tile_accepted (pix_tile_accepted),
    .pix_tiles        (pix_tiles),
    .pix_allow        (pix_allow),
    .traj_row_accepted (traj_row_accepted),
    .traj_rows        (traj_rows),
    .traj_order_error (traj_order_error),
    .traj_allow       (traj_allow),
    .kernels_built    (kernels_built),
    .tile_go          (tile_go),
    .tile_band        (tile_band),
    .tile_index       (tile_index),
    .tile_kslot       (tile_kslot),
    .spec_done        (spec_done),
    .spec_done_half   (spec_done_half),
    .wiener_go        (wiener_go),
    .wiener_half      (wiener_half),
    .inv_en           (inv_en),
    .inv_in_valid     (inv_in_valid),
    .inv_in_first     (inv_in_first),
    .tile_done        (tile_done),
    .stripe_out_done  (stripe_out_done),
    .busy             (core_busy),
    .done             (core_done),
    .traj_order       (core_traj_order),
    .epoch            (core_epoch),
    .tiles_done       (core_tiles_done),
    .cycle_count      (core_cycle_count),
    .last_tile_cycle  (core_last_tile_cycle),
    .max_tile_latency (core_max_tile_latency)
  );

  // ------------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------------

  dbe_front #(
    .W (W)
  ) u_front (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stripe_start      (stripe_start),
    .cfg_rows          (cfg_rows),
    .cfg_x0            (cfg_x0),
    .cfg_y0            (cfg_y0),
    .cfg_focal         (cfg_focal),
    .cfg_cx            (cfg_cx),
    .cfg_cy            (cfg_cy),
    .pix_in_data       (pix_in_data),
    .pix_in_valid      (pix_in_valid),
    .pix_in_ready      (pix_in_ready_unit),
    .pix_hold          (),
    .pix_tiles         (pix_tiles),
    .pix_tile_accepted (pix_tile_accepted),
    .pix_allow         (pix_allow),
    .pix_stripe_done   (),
    .traj_data         (traj_data),
    .traj_valid        (traj_valid),
    .traj_ready        (traj_ready_unit),
    .traj_hold         (),
    .traj_rows         (traj_rows),
    .traj_row_accepted (traj_row_accepted),
    .traj_allow        (traj_allow),
    .traj_order_error  (traj_order_error),
    .kernels_built     (kernels_built),
    .tile_go           (tile_go),
    .tile_band         (tile_band),
    .tile_index        (tile_index),
    .tile_kslot        (tile_kslot),
    .fwd_phase         (fwd_phase),
    .fetch_valid       (fetch_valid),
    .fetch_first       (fetch_first),
    .fetch_re          (fetch_re),
    .fetch_im          (fetch_im),
    .desc_valid        (desc_valid),
    .desc_band         (desc_band),
    .desc_index        (desc_index),
    .desc_mean         (desc_mean),
    .desc_first_band   (desc_first_band),
    .desc_last_band    (desc_last_band),
    .tiles_fetched     (),
    .rows_released     ()
  );

  // ------------------------------------------------------------------
  // Forward transform and spectrum
  // ------------------------------------------------------------------

  dbe_fwd #(
    .W (W)
  ) u_fwd (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .phase          (fwd_phase),
    .in_valid       (fetch_valid),
    .in_first       (fetch_first),
    .in_re          (fetch_re),
    .in_im          (fetch_im),
    .spec_we        (spec_we),
    .spec_half      (spec_half),
    .spec_bank      (spec_bank),
    .spec_addr      (spec_addr),
    .spec_wdata     (spec_wdata),
    .spec_done      (spec_done),
    .spec_done_half (spec_done_half)
  );

  dbe_spectrum u_spectrum (
    .clk           (clk),
    .spec_we       (spec_we),
    .spec_half     (spec_half),
    .spec_bank     (spec_bank),
    .spec_addr     (spec_addr),
    .spec_wdata    (spec_wdata),
    .spec_rd       (spec_rd),
    .spec_rd_half  (spec_rd_half),
    .spec_rd_addr0 (spec_rd_addr0),
    .spec_rd_addr1 (spec_rd_addr1),
    .spec_rd_data0 (spec_rd_data0),
    .spec_rd_data1 (spec_rd_data1)
  );

  // ------------------------------------------------------------------
  // Inverse path
  // ------------------------------------------------------------------

  dbe_wiener #(
    .W (W)
  ) u_wiener (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .en            (inv_en),
    .en_next       (inv_en_next),
    .go            (wiener_go),
    .go_half       (wiener_half),
    .cfg_k         (cfg_k),
    .inv_phase     (inv_phase),
    .inv_ready     (inv_ready),
    .spec_rd       (spec_rd),
    .spec_rd_half  (spec_rd_half),
    .spec_rd_addr0 (spec_rd_addr0),
    .spec_rd_addr1 (spec_rd_addr1),
    .spec_rd_data0 (spec_rd_data0),
    .spec_rd_data1 (spec_rd_data1),
    .out_valid     (inv_in_valid),
    .out_first     (inv_in_first),
    .out_re        (inv_in_re),
    .out_im        (inv_in_im),
    .busy          ()
  );

  dbe_inv #(
    .W (W)
  ) u_inv (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .en        (inv_en),
    .en_next   (inv_en_next),
    .phase     (inv_phase),
    .in_valid  (inv_in_valid),
    .in_first  (inv_in_first),
    .in_re     (inv_in_re),
    .in_im     (inv_in_im),
    .out_valid (inv_out_valid),
    .out_first (inv_out_first),
    .out_re    (inv_out_re),
    .in_ready  (inv_ready)
  );

  // ------------------------------------------------------------------
  // Overlap-add and output
  // ------------------------------------------------------------------

  dbe_ola #(
    .W (W)
  ) u_ola (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_band       (desc_band),
    .desc_index      (desc_index),
    .desc_mean       (desc_mean),
    .desc_first_band (desc_first_band),
    .desc_last_band  (desc_last_band),
    .in_valid        (inv_out_valid),
    .in_first        (inv_out_first),
    .in_re           (inv_out_re),
    .inv_en          (inv_en),
    .inv_en_next     (inv_en_next),
    .tile_done       (tile_done),
    .tile_done_band  (),
    .tile_done_index (),
    .band_ready      (band_ready),
    .band_row        (band_row),
    .band_last       (band_last),
    .acc_rd_req      (acc_rd_req),
    .out_row         (out_row),
    .out_word        (out_word),
    .out_pending     (out_pending),
    .acc_rd_grant    (acc_rd_grant),
    .acc_rd_data     (acc_rd_data)
  );

  dbe_pix_out u_pix_out (
    .clk             (clk),
    .rst             (rst),
    .stripe_start    (stripe_start),
    .cfg_rows        (cfg_rows),
    .band_ready      (band_ready),
    .band_row        (band_row),
    .band_last       (band_last),
    .acc_rd_req      (acc_rd_req),
    .out_row         (out_row),
    .out_word        (out_word),
    .out_pending     (out_pending),
    .acc_rd_grant    (acc_rd_grant),
    .acc_rd_data     (acc_rd_data),
    .pix_out_data    (pix_out_data),
    .pix_out_valid   (pix_out_valid_unit),
    .pix_out_ready   (pix_out_ready),
    .stripe_out_done (stripe_out_done)
  );

endmodule
