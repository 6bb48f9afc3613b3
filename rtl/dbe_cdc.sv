// Register crossing between ring and core
module dbe_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start_request,
  input  logic [15:0] ring_cfg_rows,
  input  logic [15:0] ring_cfg_x0,
  input  logic [15:0] ring_cfg_y0,
  input  logic [15:0] ring_cfg_focal,
  input  logic [15:0] ring_cfg_cx,
  input  logic [15:0] ring_cfg_cy,
  input  logic [15:0] ring_cfg_k,
  output logic        start_allowed,
  output logic        status_busy,
  output logic        status_done,
  output logic        status_traj_order,
  output logic        status_not_valid,
  output logic [15:0] status_tiles_done,
  output logic [31:0] status_cycle_count,
  output logic [31:0] status_last_tile_cycle,
  output logic [23:0] status_max_tile_latency,

  output logic        stripe_start,
  output logic [15:0] cfg_rows,
  output logic [15:0] cfg_x0,
  output logic [15:0] cfg_y0,
  output logic [15:0] cfg_focal,
  output logic [15:0] cfg_cx,
  output logic [15:0] cfg_cy,
  output logic [15:0] cfg_k,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_traj_order,
  input  logic        core_epoch,
  input  logic [15:0] core_tiles_done,
  input  logic [31:0] core_cycle_count,
  input  logic [31:0] core_last_tile_cycle,
  input  logic [23:0] core_max_tile_latency
);

  localparam int SNAPSHOT_BITS = 108;
  localparam int CONFIG_BITS   = 112;

  // Ring side state
  logic                     core_reset_ring;
  logic                     snap_req_ring;
  logic                     start_ack_ring;
  logic                     snap_ack;
  logic                     snap_capture;
  logic                     not_valid;
  logic                     start_req;
  logic                     start_hold;
  logic                     expected_epoch;
  logic                     snap_busy;
  logic                     snap_done;
  logic                     snap_traj_order;
  logic                     snap_epoch;
  logic                     snapshot_clk;
  logic                     launch_clk;
  logic [CONFIG_BITS-1:0]   start_bundle;

  // Core side state
  logic                     start_req_core;
  logic                     snap_ack_core;
  logic                     start_ack;
  logic                     start_take;
  logic                     config_load;
  logic                     config_clk;
  logic                     snap_req;
  logic                     snap_launch;
  logic                     bundle_clk;
  logic [SNAPSHOT_BITS-1:0] snap_bundle;

  // ------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------

  // Synchronize the core's reset and handshakes
  // These stages have no reset: they keep sampling through a ring reset,
  // so the handshake state is current again at the release.
  dbe_sync #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in ({rst, snap_req, start_ack}),
    .sync_out ({core_reset_ring, snap_req_ring, start_ack_ring})
  );

  // Take a snapshot when the core offers one
  assign snap_capture = snap_req_ring & ~snap_ack & ~core_reset_ring;

  // Hold the acknowledge high through a ring reset
  // The core then withdraws a snapshot offered before or during the reset
  // and offers a fresh one after the release, so the first capture after
  // the reset is never older than the reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_ack  <= 1'b1;
      not_valid <= 1'b1;
    end else if (core_reset_ring) begin
      snap_ack  <= 1'b0;
      not_valid <= 1'b1;
    end else if (snap_capture) begin
      snap_ack  <= 1'b1;
      not_valid <= 1'b0;
    end else if (!snap_req_ring) begin
      snap_ack  <= 1'b0;
    end
  end

  dbe_clock_gate u_snapshot_gate (
    .clk       (ring_clk),
    .enable    (snap_capture | ring_rst),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (ring_rst) begin
      snap_busy               <= 1'b0;
      snap_done               <= 1'b0;
      snap_traj_order         <= 1'b0;
      snap_epoch              <= 1'b0;
      status_tiles_done       <= '0;
      status_cycle_count      <= '0;
      status_last_tile_cycle  <= '0;
      status_max_tile_latency <= '0;
    end else if (snap_capture) begin
      {snap_busy, snap_done, snap_traj_order, snap_epoch, status_tiles_done, status_cycle_count,
       status_last_tile_cycle, status_max_tile_latency} <= snap_bundle;
    end
  end

  // Send START and hold BUSY until the core reports it
  // A START is cancelled when the core is seen in reset, so none can reach
  // the core after its release.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      start_req      <= 1'b0;
      start_hold     <= 1'b0;
      expected_epoch <= 1'b0;
    end else if (core_reset_ring) begin
      start_req  <= 1'b0;
      start_hold <= 1'b0;
    end else if (start_request) begin
      start_req      <= 1'b1;
      start_hold     <= 1'b1;
      expected_epoch <= ~snap_epoch;
    end else begin
      if (start_ack_ring) begin
        start_req <= 1'b0;
      end
      if (snap_capture && snap_bundle[SNAPSHOT_BITS-4] == expected_epoch) begin
        start_hold <= 1'b0;
      end
    end
  end

  // Load the configuration sent with START
  dbe_clock_gate u_launch_gate (
    .clk       (ring_clk),
    .enable    (start_request),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (start_request) begin
      start_bundle <= {ring_cfg_rows, ring_cfg_x0, ring_cfg_y0, ring_cfg_focal, ring_cfg_cx, ring_cfg_cy, ring_cfg_k};
    end
  end

  // Report status
  assign status_busy       = start_hold | snap_busy;
  assign status_done       = ~start_hold & snap_done;
  assign status_traj_order = ~start_hold & snap_traj_order;
  assign status_not_valid  = not_valid;
  assign start_allowed     = ~not_valid & ~status_busy & ~start_req & ~start_ack_ring & ~core_reset_ring;

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  // Synchronize the ring's handshakes
  dbe_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in ({start_req, snap_ack}),
    .sync_out ({start_req_core, snap_ack_core})
  );

  // Take START
  assign start_take  = start_req_core & ~start_ack;
  assign config_load = start_take & ~core_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ack    <= 1'b0;
      stripe_start <= 1'b0;
    end else begin
      stripe_start <= config_load;
      if (start_take) begin
        start_ack <= 1'b1;
      end else if (!start_req_core) begin
        start_ack <= 1'b0;
      end
    end
  end

  dbe_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load | rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_rows  <= 16'd48;
      cfg_x0    <= 16'd0;
      cfg_y0    <= 16'd0;
      cfg_focal <= 16'd3000;
      cfg_cx    <= 16'd2000;
      cfg_cy    <= 16'd1500;
      cfg_k     <= 16'd64;
    end else if (config_load) begin
      {cfg_rows, cfg_x0, cfg_y0, cfg_focal, cfg_cx, cfg_cy, cfg_k} <= start_bundle;
    end
  end

  // Offer a snapshot whenever the previous one is done
  assign snap_launch = ~snap_req & ~snap_ack_core & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else if (snap_launch) begin
      snap_req <= 1'b1;
    end else if (snap_ack_core) begin
      snap_req <= 1'b0;
    end
  end

  // Hold the bundle while it is offered
  // It has no reset and is not loaded in reset, so a core reset cannot
  // change it under a capture that the ring side has already begun.
  dbe_clock_gate u_bundle_gate (
    .clk       (clk),
    .enable    (snap_launch),
    .scan_en   (scan_en),
    .gated_clk (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    if (snap_launch) begin
      snap_bundle <= {core_busy, core_done, core_traj_order, core_epoch, core_tiles_done, core_cycle_count,
                      core_last_tile_cycle, core_max_tile_latency};
    end
  end

endmodule
