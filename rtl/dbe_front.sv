// Front end
module dbe_front #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stripe_start,
  input  logic [15:0]  cfg_rows,
  input  logic [15:0]  cfg_x0,
  input  logic [15:0]  cfg_y0,
  input  logic [15:0]  cfg_focal,
  input  logic [15:0]  cfg_cx,
  input  logic [15:0]  cfg_cy,

  input  logic [39:0]  pix_in_data,
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  output logic         pix_hold,
  output logic [10:0]  pix_tiles,
  output logic         pix_tile_accepted,
  input  logic         pix_allow,
  output logic         pix_stripe_done,

  input  logic [63:0]  traj_data,
  input  logic         traj_valid,
  output logic         traj_ready,
  output logic         traj_hold,
  output logic [7:0]   traj_rows,
  output logic         traj_row_accepted,
  input  logic         traj_allow,
  output logic         traj_order_error,

  output logic [10:0]  kernels_built,

  input  logic         tile_go,
  input  logic [7:0]   tile_band,
  input  logic [2:0]   tile_index,
  input  logic [1:0]   tile_kslot,
  input  logic [4:0]   fwd_phase,

  output logic         fetch_valid,
  output logic         fetch_first,
  output logic [W-1:0] fetch_re,
  output logic [W-1:0] fetch_im,
  output logic         desc_valid,
  output logic [7:0]   desc_band,
  output logic [2:0]   desc_index,
  output logic [15:0]  desc_mean,
  output logic         desc_first_band,
  output logic         desc_last_band,
  output logic [10:0]  tiles_fetched,
  output logic [12:0]  rows_released
);

  logic         sb_rd_en;
  logic [9:0]   sb_rd_addr;
  logic [63:0]  sb_rd_data;
  logic         sum_req;
  logic [7:0]   sum_band;
  logic [2:0]   sum_index;
  logic [19:0]  tile_sum;
  logic         tb_rd_en;
  logic [6:0]   tb_rd_addr;
  logic [63:0]  tb_rd_data;
  logic         kb_rd_en;
  logic [5:0]   kb_rd_addr;
  logic [255:0] kb_rd_data;

  dbe_pix_in u_pix_in (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stripe_start      (stripe_start),
    .cfg_rows          (cfg_rows),
    .pix_in_data       (pix_in_data),
    .pix_in_valid      (pix_in_valid),
    .pix_in_ready      (pix_in_ready),
    .pix_hold          (pix_hold),
    .pix_tiles         (pix_tiles),
    .pix_tile_accepted (pix_tile_accepted),
    .pix_allow         (pix_allow),
    .pix_stripe_done   (pix_stripe_done),
    .rows_released     (rows_released),
    .sb_rd_en          (sb_rd_en),
    .sb_rd_addr        (sb_rd_addr),
    .sb_rd_data        (sb_rd_data),
    .sum_req           (sum_req),
    .sum_band          (sum_band),
    .sum_index         (sum_index),
    .tile_sum          (tile_sum)
  );

  dbe_traj_in u_traj_in (
    .clk               (clk),
    .rst               (rst),
    .stripe_start      (stripe_start),
    .cfg_rows          (cfg_rows),
    .traj_data         (traj_data),
    .traj_valid        (traj_valid),
    .traj_ready        (traj_ready),
    .traj_hold         (traj_hold),
    .traj_rows         (traj_rows),
    .traj_row_accepted (traj_row_accepted),
    .traj_allow        (traj_allow),
    .traj_order_error  (traj_order_error),
    .kernels_built     (kernels_built),
    .tb_rd_en          (tb_rd_en),
    .tb_rd_addr        (tb_rd_addr),
    .tb_rd_data        (tb_rd_data)
  );

  dbe_raster #(
    .W (W)
  ) u_raster (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stripe_start  (stripe_start),
    .cfg_rows      (cfg_rows),
    .cfg_x0        (cfg_x0),
    .cfg_y0        (cfg_y0),
    .cfg_focal     (cfg_focal),
    .cfg_cx        (cfg_cx),
    .cfg_cy        (cfg_cy),
    .traj_rows     (traj_rows),
    .tiles_fetched (tiles_fetched),
    .kernels_built (kernels_built),
    .tb_rd_en      (tb_rd_en),
    .tb_rd_addr    (tb_rd_addr),
    .tb_rd_data    (tb_rd_data),
    .kb_rd_en      (kb_rd_en),
    .kb_rd_addr    (kb_rd_addr),
    .kb_rd_data    (kb_rd_data)
  );

  dbe_fetch #(
    .W (W)
  ) u_fetch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stripe_start    (stripe_start),
    .cfg_rows        (cfg_rows),
    .tile_go         (tile_go),
    .tile_band       (tile_band),
    .tile_index      (tile_index),
    .tile_kslot      (tile_kslot),
    .fwd_phase       (fwd_phase),
    .fetch_valid     (fetch_valid),
    .fetch_first     (fetch_first),
    .fetch_re        (fetch_re),
    .fetch_im        (fetch_im),
    .desc_valid      (desc_valid),
    .desc_band       (desc_band),
    .desc_index      (desc_index),
    .desc_mean       (desc_mean),
    .desc_first_band (desc_first_band),
    .desc_last_band  (desc_last_band),
    .tiles_fetched   (tiles_fetched),
    .rows_released   (rows_released),
    .sb_rd_en        (sb_rd_en),
    .sb_rd_addr      (sb_rd_addr),
    .sb_rd_data      (sb_rd_data),
    .sum_req         (sum_req),
    .sum_band        (sum_band),
    .sum_index       (sum_index),
    .tile_sum        (tile_sum),
    .kb_rd_en        (kb_rd_en),
    .kb_rd_addr      (kb_rd_addr),
    .kb_rd_data      (kb_rd_data)
  );

endmodule
