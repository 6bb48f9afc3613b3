// Ring node, register and crossing testbench
module tb_ctrl;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [7:0] NODE = 8'h05;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // Move the next rising edge of ring_clk to ring_align_ps after a core
  // edge. The low phase is stretched, never shortened, so no ring cycle is
  // faster than 5 ns.
  int ring_align_ps = -1;

  always begin
    #2500 ring_clk = 1'b1;
    #2500 ring_clk = 1'b0;
    if (ring_align_ps >= 0) begin
      @(posedge clk);
      #(329 + ring_align_ps);
      ring_align_ps = -1;
    end
  end

  // Ring ports
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  // Ring domain
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic        rd_known;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic [15:0] ring_cfg [7];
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

  // Core domain
  logic        stripe_start;
  logic [15:0] cfg [7];
  logic        core_busy;
  logic        core_done;
  logic        core_traj_order;
  logic        core_epoch;
  logic [15:0] core_tiles_done;
  logic [31:0] core_cycle_count;
  logic [31:0] core_last_tile_cycle;
  logic [23:0] core_max_tile_latency;
  logic        pix_allow;
  logic        traj_allow;
  logic        tile_go;
  logic [7:0]  tile_band;
  logic [2:0]  tile_index;
  logic [1:0]  tile_kslot;
  logic        wiener_go;
  logic        wiener_half;

  // Core stimulus
  logic        traj_order_error = 1'b0;
  logic        tile_done = 1'b0;
  logic        stripe_out_done = 1'b0;

  dbe_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst(rst));
  dbe_reset_sync u_ring_reset (.clk(ring_clk), .rst_n(ring_rst_n), .test_mode(1'b0), .rst(ring_rst));

  dbe_ring_if #(
    .NODE_ID (NODE)
  ) u_ring_if (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_known       (rd_known),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  dbe_regs u_regs (
    .clk                     (ring_clk),
    .rst                     (ring_rst),
    .scan_en                 (1'b0),
    .wr_en                   (wr_en),
    .wr_addr                 (wr_addr),
    .wr_data                 (wr_data),
    .rd_addr                 (rd_addr),
    .rd_data                 (rd_data),
    .rd_known                (rd_known),
    .cfg_rows                (ring_cfg[0]),
    .cfg_x0                  (ring_cfg[1]),
    .cfg_y0                  (ring_cfg[2]),
    .cfg_focal               (ring_cfg[3]),
    .cfg_cx                  (ring_cfg[4]),
    .cfg_cy                  (ring_cfg[5]),
    .cfg_k                   (ring_cfg[6]),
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

  dbe_cdc u_cdc (
    .ring_clk                (ring_clk),
    .ring_rst                (ring_rst),
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (1'b0),
    .start_request           (start_request),
    .ring_cfg_rows           (ring_cfg[0]),
    .ring_cfg_x0             (ring_cfg[1]),
    .ring_cfg_y0             (ring_cfg[2]),
    .ring_cfg_focal          (ring_cfg[3]),
    .ring_cfg_cx             (ring_cfg[4]),
    .ring_cfg_cy             (ring_cfg[5]),
    .ring_cfg_k              (ring_cfg[6]),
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
    .cfg_rows                (cfg[0]),
    .cfg_x0                  (cfg[1]),
    .cfg_y0                  (cfg[2]),
    .cfg_focal               (cfg[3]),
    .cfg_cx                  (cfg[4]),
    .cfg_cy                  (cfg[5]),
    .cfg_k                   (cfg[6]),
    .core_busy               (core_busy),
    .core_done               (core_done),
    .core_traj_order         (core_traj_order),
    .core_epoch              (core_epoch),
    .core_tiles_done         (core_tiles_done),
    .core_cycle_count        (core_cycle_count),
    .core_last_tile_cycle    (core_last_tile_cycle),
    .core_max_tile_latency   (core_max_tile_latency)
  );

  dbe_sched u_sched (
    .clk              (clk),
    .rst              (rst),
    .stripe_start     (stripe_start),
    .cfg_rows         (cfg[0]),
    .pix_tile_accepted (1'b0),
    .pix_tiles        (11'd0),
    .pix_allow        (pix_allow),
    .traj_row_accepted (1'b0),
    .traj_rows        (8'd0),
    .traj_order_error (traj_order_error),
    .traj_allow       (traj_allow),
    .kernels_built    (11'd0),
    .tile_go          (tile_go),
    .tile_band        (tile_band),
    .tile_index       (tile_index),
    .tile_kslot       (tile_kslot),
    .spec_done        (1'b0),
    .spec_done_half   (1'b0),
    .wiener_go        (wiener_go),
    .wiener_half      (wiener_half),
    .inv_en           (1'b1),
    .inv_in_valid     (1'b0),
    .inv_in_first     (1'b0),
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
  // Bookkeeping
  // ------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int starts_seen = 0;
  int starts_after_release = 0;
  int stripe_cycles = 3000;
  logic watch_release = 1'b0;
  logic [15:0] last_cfg [7];

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("  FAIL %s (t=%0t)", what, $time);
    end
  endtask

  // Record each stripe start and finish the stripe later
  always @(posedge clk) begin
    if (!rst && stripe_start) begin
      starts_seen++;
      if (watch_release) starts_after_release++;
      for (int i = 0; i < 7; i++) last_cfg[i] = cfg[i];
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (!rst && stripe_start) begin
        fork
          begin
            int n;
            n = stripe_cycles;
            repeat (n) begin
              @(posedge clk);
              if (rst) break;
            end
            if (!rst && core_busy) begin
              #100 stripe_out_done = 1'b1;
              @(posedge clk);
              #100 stripe_out_done = 1'b0;
            end
          end
        join_none
      end
    end
  end

  // No port may carry a transfer while its domain is in reset
  always @(posedge ring_clk) begin
    if (ring_rst && ring_out_valid) begin
      errors++;
      $display("  FAIL ring_out_valid high in reset (t=%0t)", $time);
    end
  end

  // Check the core outputs in reset
  logic core_reset_previous = 1'b0;

  always @(negedge clk) begin
    if (core_reset_previous && rst && (stripe_start || pix_allow || traj_allow || tile_go || wiener_go)) begin
      errors++;
      $display("  FAIL core output high in reset (t=%0t)", $time);
    end
    core_reset_previous <= rst;
  end

  // Check STATUS against the resets on every ring cycle
  // A ring reset clears the snapshot, so STATUS reads 0x80. The ring side
  // sets NOT_VALID while it sees the core in reset, and only a snapshot
  // clears it.
  logic ring_reset_previous = 1'b0;
  logic core_seen_previous = 1'b0;
  logic capture_previous = 1'b0;
  logic not_valid_previous = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_reset_previous && (!status_not_valid || status_busy || status_done || status_traj_order
        || status_tiles_done != 0 || status_cycle_count != 0 || status_last_tile_cycle != 0
        || status_max_tile_latency != 0)) begin
      errors++;
      $display("  FAIL STATUS not 0x80 with cleared counters in ring reset (t=%0t)", $time);
    end
    if (core_seen_previous && !status_not_valid) begin
      errors++;
      $display("  FAIL NOT_VALID clear while the ring side sees the core in reset (t=%0t)", $time);
    end
    if (core_seen_previous && start_allowed) begin
      errors++;
      $display("  FAIL START allowed while the ring side sees the core in reset (t=%0t)", $time);
    end
    if (not_valid_previous && !status_not_valid && !capture_previous) begin
      errors++;
      $display("  FAIL NOT_VALID cleared without a snapshot (t=%0t)", $time);
    end
    ring_reset_previous <= ring_rst;
    core_seen_previous  <= u_cdc.core_reset_ring;
    capture_previous    <= u_cdc.snap_capture;
    not_valid_previous  <= status_not_valid;
  end

  // Hold each bundle from its request to its capture
  // The receiver acts on a request that its first stage sampled two of its
  // edges earlier, so the bundle must not have been loaded since then. A
  // capture enable in reset loads nothing, because the reset wins.
  realtime snap_loaded_at = 0;
  realtime start_loaded_at = 0;
  realtime ring_edge_at [2] = '{0, 0};
  realtime core_edge_at [2] = '{0, 0};

  always @(posedge clk) begin
    if (u_cdc.config_load && !rst && start_loaded_at >= core_edge_at[1]) begin
      errors++;
      $display("  FAIL configuration bundle loaded after the core sampled its request (t=%0t)", $time);
    end
    if (u_cdc.snap_launch)
      snap_loaded_at = $realtime;
    core_edge_at[1] = core_edge_at[0];
    core_edge_at[0] = $realtime;
  end

  always @(posedge ring_clk) begin
    if (u_cdc.snap_capture && !ring_rst && snap_loaded_at >= ring_edge_at[1]) begin
      errors++;
      $display("  FAIL status bundle loaded after the ring side sampled its request (t=%0t)", $time);
    end
    if (u_cdc.start_request)
      start_loaded_at = $realtime;
    ring_edge_at[1] = ring_edge_at[0];
    ring_edge_at[0] = $realtime;
  end

  // Collect packets leaving the node
  typedef byte unsigned packet_t [$];
  packet_t out_packets [$];
  packet_t current;
  logic out_valid_previous = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      current.push_back(ring_out_data);
    end else if (out_valid_previous) begin
      out_packets.push_back(current);
      current = {};
    end
    out_valid_previous <= ring_out_valid;
  end

  // ------------------------------------------------------------------
  // Ring access
  // ------------------------------------------------------------------

  task automatic drive_bytes(input packet_t bytes, input int length);
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      #500;
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(posedge ring_clk);
    #500;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'hxx;
  endtask

  function automatic packet_t make_packet(input byte unsigned node, input byte unsigned addr,
                                         input bit write, input logic [31:0] data);
    packet_t p;
    p = {node, addr, byte'(write), data[7:0], data[15:8], data[23:16], data[31:24]};
    return p;
  endfunction

  // Send a packet and return what left the node for it
  task automatic transact(input packet_t p, output packet_t reply);
    out_packets = {};
    drive_bytes(p, 7);
    repeat (2) @(posedge ring_clk);
    #1;
    if (out_packets.size() == 1) reply = out_packets.pop_front();
    else begin
      reply = {};
      errors++;
      $display("  FAIL expected one packet out, saw %0d (t=%0t)", out_packets.size(), $time);
    end
  endtask

  task automatic reg_read(input byte unsigned addr, output logic [31:0] value, output byte unsigned command);
    packet_t reply;
    transact(make_packet(NODE, addr, 1'b0, 32'h0), reply);
    if (reply.size() == 7) begin
      value   = {reply[6], reply[5], reply[4], reply[3]};
      command = reply[2];
    end else begin
      value   = 'x;
      command = 8'h00;
      errors++;
      $display("  FAIL read of 0x%02x returned %0d bytes", addr, reply.size());
    end
  endtask

  task automatic reg_write(input byte unsigned addr, input logic [31:0] value, output byte unsigned command);
    packet_t reply;
    transact(make_packet(NODE, addr, 1'b1, value), reply);
    command = (reply.size() == 7) ? reply[2] : 8'h00;
    check(reply.size() == 7 && {reply[6], reply[5], reply[4], reply[3]} == value,
          $sformatf("write to 0x%02x passes its data on", addr));
  endtask

  task automatic expect_read(input byte unsigned addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    byte unsigned command;
    reg_read(addr, value, command);
    check(command == 8'h80 && value === expected,
          $sformatf("%s: read 0x%02x gives 0x%08x cmd 0x%02x, expected 0x%08x cmd 0x80",
                    what, addr, value, command, expected));
  endtask

  task automatic write_ok(input byte unsigned addr, input logic [31:0] value);
    byte unsigned command;
    reg_write(addr, value, command);
    check(command == 8'h81, $sformatf("write 0x%02x acknowledged (cmd 0x%02x)", addr, command));
  endtask

  task automatic read_status(output logic [31:0] value);
    byte unsigned command;
    reg_read(8'h02, value, command);
  endtask

  task automatic wait_valid_status(output logic [31:0] value);
    int tries;
    tries = 0;
    do begin
      read_status(value);
      tries++;
    end while (value[7] && tries < 20);
    check(!value[7], "NOT_VALID clears");
  endtask

  task automatic wait_idle;
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      repeat (20) @(posedge ring_clk);
      read_status(value);
      tries++;
    end while ((value[0] || value[7]) && tries < 200);
    check(!value[0] && !value[7], "engine returns to idle");
  endtask

  // Hold a reset for its minimum length
  task automatic pulse_core_reset;
    @(posedge clk);
    #300 rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #300 rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset;
    @(posedge ring_clk);
    #700 ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #700 ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // Resets in each cycle of a crossing
  // ------------------------------------------------------------------

  localparam int SWEEP_PHASES = 12;
  localparam int SWEEP_ROWS = 64;
  localparam int NEXT_ROWS = 80;
  localparam int CORE_PERIOD_PS = 943;
  localparam int RING_PERIOD_PS = 5000;

  typedef enum int {CORE_ALONE, RING_ALONE, BOTH_RESETS} reset_kind_t;
  typedef enum int {START_TRANSFER, SNAPSHOT_TRANSFER} transfer_t;

  int      core_reset_cycles = CORE_RESET_CYCLES;
  realtime settled_at = 0;
  realtime launched_at = 0;
  int      sweep_points = 0;
  int      sweep_failed_points = 0;
  int      ring_edges = 0;
  int      ring_released_edge = 0;
  int      status_valid_edge = 0;

  always @(posedge ring_clk) ring_edges++;
  always @(negedge ring_rst) ring_released_edge = ring_edges;
  always @(negedge status_not_valid) status_valid_edge = ring_edges;

  function automatic string kind_name(input reset_kind_t kind);
    return kind == CORE_ALONE ? "core reset" : kind == RING_ALONE ? "ring reset" : "both resets";
  endfunction

  function automatic string transfer_name(input transfer_t transfer);
    return transfer == START_TRANSFER ? "START" : "snapshot";
  endfunction

  // Bring both domains to one state with ring_clk at a chosen phase
  // Every point of a sweep then sees its transfer at the same time and
  // the same clock relation as the reference.
  task automatic settle(input int phase_ps);
    @(posedge clk);
    #300;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_align_ps = phase_ps;
    wait (ring_align_ps < 0);
    repeat (12) @(posedge ring_clk);
    #700 ring_rst_n = 1'b1;
    @(posedge clk);
    #300 rst_n = 1'b1;
    repeat (24) @(posedge ring_clk);
    settled_at = $realtime;
    check(!status_not_valid && !status_busy && !core_busy, "both domains idle after settling");
  endtask

  // Write START and wait for the edge that launches the transfer
  task automatic launch(input transfer_t transfer);
    write_ok(8'h03, SWEEP_ROWS);
    fork
      drive_bytes(make_packet(NODE, 8'h01, 1'b1, 32'h1), 7);
    join_none
    @(posedge u_cdc.start_req);
    if (transfer == SNAPSHOT_TRANSFER) begin
      @(negedge u_cdc.start_ack_ring);
      repeat (2) @(posedge u_cdc.snap_req);
    end
    launched_at = $realtime;
  endtask

  // Hold each reset for exactly its minimum length at the pin
  task automatic apply_reset(input reset_kind_t kind);
    fork
      if (kind != RING_ALONE) begin
        rst_n = 1'b0;
        #(core_reset_cycles * CORE_PERIOD_PS);
        rst_n = 1'b1;
      end
      if (kind != CORE_ALONE) begin
        ring_rst_n = 1'b0;
        #(RING_RESET_CYCLES * RING_PERIOD_PS);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Run a transfer without reset and measure it
  // first_edge is the time from the launch to the next core edge, length
  // the time to the return of the acknowledge to idle. The two margins are
  // the times from each side's launching edge to the other side's next edge.
  task automatic measure_transfer(input int phase_ps, input transfer_t transfer, output realtime offset,
                                  output realtime first_edge, output realtime length,
                                  output realtime request_margin, output realtime acknowledge_margin);
    logic [31:0] value;
    realtime     mark;
    stripe_cycles = 400;
    settle(phase_ps);
    launch(transfer);
    offset = $realtime - settled_at;
    fork
      begin
        @(posedge clk);
        first_edge = $realtime - launched_at;
      end
      if (transfer == START_TRANSFER) begin
        @(posedge u_cdc.start_ack);
        mark = $realtime;
        @(posedge ring_clk);
        acknowledge_margin = $realtime - mark;
        @(negedge u_cdc.start_ack_ring);
      end else begin
        @(posedge ring_clk);
        request_margin = $realtime - launched_at;
        @(posedge u_cdc.snap_ack);
        mark = $realtime;
        @(posedge clk);
        acknowledge_margin = $realtime - mark;
        @(negedge u_cdc.snap_ack_core);
      end
    join
    length = $realtime - launched_at;
    if (transfer == START_TRANSFER)
      request_margin = first_edge;
    wait_idle();
    read_status(value);
    check(value == 32'h2, $sformatf("reference %s at phase %0d ps: STATUS 0x%02x at the end, expected DONE",
                                    transfer_name(transfer), phase_ps, value));
  endtask

  // Reset in one cycle of a transfer, then check the recovery
  task automatic sweep_point(input int phase_ps, input transfer_t transfer, input reset_kind_t kind,
                             input int cycle, input realtime offset, input realtime first_edge);
    logic [31:0] value;
    packet_t     reply;
    int          starts_at_launch;
    int          errors_before;
    int          previous_starts;
    bit          busy_after;
    string       point;
    point = $sformatf("%s at core cycle %0d of the %s transfer, phase %0d ps",
                      kind_name(kind), cycle, transfer_name(transfer), phase_ps);
    errors_before = errors;
    stripe_cycles = 400;
    settle(phase_ps);
    launch(transfer);
    check($realtime - settled_at == offset, {point, ": transfer launched at the reference time"});
    starts_at_launch = starts_seen;

    // Assert the reset in the chosen cycle
    if (cycle == 0)
      #(first_edge / 2);
    else begin
      repeat (cycle) @(posedge clk);
      #300;
    end
    apply_reset(kind);
    check(starts_seen - starts_at_launch <= 1, {point, ": the core started at most once"});
    busy_after = (kind == RING_ALONE) && (transfer == SNAPSHOT_TRANSFER || starts_seen > starts_at_launch);
    watch_release = 1'b1;
    starts_after_release = 0;

    // Read STATUS in the first ring cycle out of reset
    if (kind != CORE_ALONE) begin
      @(posedge ring_clk);
      transact(make_packet(NODE, 8'h02, 1'b0, 32'h0), reply);
      value = (reply.size() == 7) ? {reply[6], reply[5], reply[4], reply[3]} : 32'hx;
      check(reply.size() == 7 && reply[2] == 8'h80, {point, ": first STATUS read after the release answered"});
      check(value === 32'h80 || value === {31'h0, busy_after},
            $sformatf("%s: first STATUS read after the release gives 0x%02x", point, value));
    end

    // Check that both handshakes settle and NOT_VALID clears
    repeat (30) @(posedge ring_clk);
    check(!u_cdc.start_req && !u_cdc.start_req_core && !u_cdc.start_ack && !u_cdc.start_ack_ring,
          {point, ": START handshake idle after the release"});
    check(!status_not_valid, {point, ": NOT_VALID clear 30 ring cycles after the release"});
    if (kind == RING_ALONE)
      check(status_valid_edge - ring_released_edge <= 8,
            $sformatf("%s: first snapshot %0d ring cycles after the release", point,
                      status_valid_edge - ring_released_edge));
    check(core_busy == busy_after, $sformatf("%s: core busy %0d, expected %0d", point, core_busy, busy_after));
    if (busy_after)
      check(cfg[0] == SWEEP_ROWS, {point, ": core keeps the configuration of its stripe"});

    // Read STATUS and a register
    read_status(value);
    check(value == {31'h0, busy_after}, $sformatf("%s: STATUS 0x%02x after the release", point, value));
    expect_read(8'h03, kind == CORE_ALONE ? SWEEP_ROWS : 32'd48, {point, ": STRIPE_ROWS"});

    // Run the next START
    wait_idle();
    read_status(value);
    check(value == {30'h0, busy_after, 1'b0}, $sformatf("%s: STATUS 0x%02x before the next START", point, value));
    check(starts_after_release == 0, {point, ": no START reached the core after the release"});
    watch_release = 1'b0;
    write_ok(8'h03, NEXT_ROWS);
    previous_starts = starts_seen;
    write_ok(8'h01, 32'h1);
    read_status(value);
    check(value[0] && !value[3], $sformatf("%s: next START accepted, STATUS 0x%02x", point, value));
    repeat (40) @(posedge ring_clk);
    check(starts_seen == previous_starts + 1 && last_cfg[0] == NEXT_ROWS, {point, ": next START reached the core"});
    wait_idle();
    read_status(value);
    check(value == 32'h2, $sformatf("%s: STATUS 0x%02x after the next stripe", point, value));

    sweep_points++;
    if (errors != errors_before) begin
      sweep_failed_points++;
      $display("  FAIL point: %s", point);
    end
  endtask

  task automatic reset_sweep;
    realtime offset;
    realtime first_edge;
    realtime length;
    realtime request_margin;
    realtime acknowledge_margin;
    int      points;
    int      phase_ps;
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      phase_ps = 59 + 431 * phase;
      for (int transfer = START_TRANSFER; transfer <= SNAPSHOT_TRANSFER; transfer++) begin
        measure_transfer(phase_ps, transfer_t'(transfer), offset, first_edge, length, request_margin,
                         acknowledge_margin);

        // Count the core cycles from the launch to the return
        points = 1;
        while (first_edge + (points - 1) * CORE_PERIOD_PS + 300 < length)
          points++;
        $display("tb_ctrl: phase %0d ps, %s transfer of %0.0f ps (%0d core cycles), request sampled %0.0f ps and acknowledge %0.0f ps after launch",
                 phase_ps, transfer_name(transfer_t'(transfer)), length, points, request_margin, acknowledge_margin);
        for (int kind = CORE_ALONE; kind <= BOTH_RESETS; kind++)
          for (int cycle = 0; cycle < points; cycle++)
            sweep_point(phase_ps, transfer_t'(transfer), reset_kind_t'(kind), cycle, offset, first_edge);
      end
    end
    $display("tb_ctrl: reset sweep, %0d points, %0d failed", sweep_points, sweep_failed_points);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  localparam logic [31:0] DEFAULTS [14] = '{32'h44424501, 32'h0, 32'h0, 32'd48, 32'd0, 32'd0, 32'd3000,
                                            32'd2000, 32'd1500, 32'd1024, 32'd0, 32'd0, 32'd0, 32'd0};

  initial begin
    logic [31:0] value;
    logic [31:0] previous_value;
    byte unsigned command;
    packet_t p;
    packet_t reply;

    $display("tb_ctrl: reset both domains");
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #300 rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #700 ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    starts_seen = 0;

    $display("tb_ctrl: first access after ring reset");
    read_status(value);
    check(value == 32'h80 || value == 32'h00, $sformatf("STATUS right after reset is 0x%02x", value));
    wait_valid_status(value);
    check(value == 32'h0, $sformatf("STATUS idle is 0x%08x", value));

    $display("tb_ctrl: register defaults");
    for (int a = 0; a < 14; a++) begin
      if (a == 2 || a == 11) continue;
      expect_read(8'(a), DEFAULTS[a], "default");
    end

    $display("tb_ctrl: write and read back every configuration register");
    for (int a = 3; a <= 9; a++) begin
      write_ok(8'(a), 32'hABCD0000 | 32'(a * 257 + 32));
      expect_read(8'(a), 32'(a * 257 + 32), "read back");
    end
    write_ok(8'h03, 32'd48);

    $display("tb_ctrl: read-only registers ignore writes");
    write_ok(8'h00, 32'h12345678);
    expect_read(8'h00, 32'h44424501, "ID after write");
    write_ok(8'h0A, 32'h5);
    expect_read(8'h0A, 32'h0, "TILES_DONE after write");
    expect_read(8'h01, 32'h0, "CTRL reads 0");

    $display("tb_ctrl: unknown address");
    reg_read(8'h0E, value, command);
    check(command == 8'hC0 && value == 0, $sformatf("read of 0x0E: cmd 0x%02x value 0x%08x", command, value));
    reg_write(8'hFF, 32'hDEADBEEF, command);
    check(command == 8'hC1, $sformatf("write to 0xFF: cmd 0x%02x", command));
    expect_read(8'h09, 32'd9 * 257 + 32, "WIENER_K untouched by unknown write");

    $display("tb_ctrl: CYCLE_COUNT advances");
    reg_read(8'h0B, previous_value, command);
    repeat (20) @(posedge ring_clk);
    reg_read(8'h0B, value, command);
    check(value - previous_value > 32'd100 && value - previous_value < 32'd200,
          $sformatf("CYCLE_COUNT moved by %0d over about 135 core cycles", value - previous_value));

    $display("tb_ctrl: packet to another node passes unchanged");
    for (int k = 0; k < 3; k++) begin
      p = make_packet(8'h10 + 8'(k), 8'h02, k[0], 32'hA5A5_0F0F + 32'(k));
      transact(p, reply);
      check(reply == p, $sformatf("foreign packet %0d unchanged", k));
    end

    $display("tb_ctrl: back-to-back packets with one idle cycle");
    out_packets = {};
    p = make_packet(NODE, 8'h05, 1'b1, 32'h0000_1234);
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk); #500; ring_in_valid = 1'b1; ring_in_data = p[i];
    end
    @(posedge ring_clk); #500; ring_in_valid = 1'b0;
    p = make_packet(NODE, 8'h05, 1'b0, 32'h0);
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk); #500; ring_in_valid = 1'b1; ring_in_data = p[i];
    end
    p = make_packet(8'h07, 8'h05, 1'b0, 32'h0);
    @(posedge ring_clk); #500; ring_in_valid = 1'b0;
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk); #500; ring_in_valid = 1'b1; ring_in_data = p[i];
    end
    @(posedge ring_clk); #500; ring_in_valid = 1'b0;
    repeat (2) @(posedge ring_clk);
    #1;
    check(out_packets.size() == 3, $sformatf("three packets out, saw %0d", out_packets.size()));
    if (out_packets.size() == 3) begin
      check(out_packets[0][2] == 8'h81, "first packet acknowledged");
      check(out_packets[1][2] == 8'h80 && out_packets[1][3] == 8'h34 && out_packets[1][4] == 8'h12,
            "second packet reads the value written by the first");
      check(out_packets[2] == p, "third packet, for another node, unchanged");
    end

    $display("tb_ctrl: aborted packets");
    for (int cut = 1; cut < 7; cut++) begin
      out_packets = {};
      p = make_packet(NODE, 8'h06, 1'b1, 32'h0000_0777);
      drive_bytes(p, cut);
      repeat (2) @(posedge ring_clk);
      #1;
      check(out_packets.size() == 1 && out_packets[0].size() == cut,
            $sformatf("aborted packet of %0d bytes forwarded as %0d bytes", cut, out_packets.size() ? out_packets[0].size() : -1));
      expect_read(8'h06, 32'd6 * 257 + 32, $sformatf("FOCAL unchanged by packet cut after %0d bytes", cut));
    end

    $display("tb_ctrl: START and STATUS right after it");
    write_ok(8'h03, 32'd64);
    write_ok(8'h09, 32'd100);
    out_packets = {};
    p = make_packet(NODE, 8'h01, 1'b1, 32'h1);
    drive_bytes(p, 7);
    p = make_packet(NODE, 8'h02, 1'b0, 32'h0);
    drive_bytes(p, 7);
    repeat (2) @(posedge ring_clk);
    #1;
    check(out_packets.size() == 2, "START and STATUS packets out");
    if (out_packets.size() == 2) begin
      value = {out_packets[1][6], out_packets[1][5], out_packets[1][4], out_packets[1][3]};
      check(value[1:0] == 2'b01, $sformatf("STATUS one idle cycle after START is 0x%02x", value));
    end
    repeat (40) @(posedge ring_clk);
    check(starts_seen == 1, $sformatf("core saw %0d starts", starts_seen));
    check(last_cfg[0] == 16'd64 && last_cfg[6] == 16'd100, "core took the configuration at START");

    $display("tb_ctrl: START while busy");
    write_ok(8'h03, 32'd96);
    write_ok(8'h01, 32'h1);
    read_status(value);
    check(value[3] && value[0], $sformatf("START_IGNORED and BUSY after START while busy: 0x%02x", value));
    repeat (40) @(posedge ring_clk);
    check(starts_seen == 1, "ignored START did not reach the core");
    check(last_cfg[0] == 16'd64, "configuration of the running stripe kept");

    $display("tb_ctrl: counters and DONE");
    @(posedge clk); #100 tile_done = 1'b1;
    @(posedge clk); #100 tile_done = 1'b0;
    @(posedge clk); #100 tile_done = 1'b1;
    @(posedge clk); #100 tile_done = 1'b0;
    wait_idle();
    read_status(value);
    check(value[1:0] == 2'b10 && value[3], $sformatf("DONE with START_IGNORED kept: 0x%02x", value));
    expect_read(8'h0A, 32'd2, "TILES_DONE");
    reg_read(8'h0C, value, command);
    check(value > 0, "LAST_TILE_CYCLE set");

    $display("tb_ctrl: START after DONE clears DONE at once");
    out_packets = {};
    drive_bytes(make_packet(NODE, 8'h01, 1'b1, 32'h1), 7);
    drive_bytes(make_packet(NODE, 8'h02, 1'b0, 32'h0), 7);
    repeat (2) @(posedge ring_clk);
    #1;
    if (out_packets.size() == 2) begin
      value = {out_packets[1][6], out_packets[1][5], out_packets[1][4], out_packets[1][3]};
      check(value[3:0] == 4'b0001, $sformatf("STATUS after second START is 0x%02x", value));
    end else check(0, "START and STATUS packets out");
    repeat (40) @(posedge ring_clk);
    check(starts_seen == 2 && last_cfg[0] == 16'd96, "second stripe took the new STRIPE_ROWS");
    expect_read(8'h0A, 32'd0, "TILES_DONE cleared at START");
    wait_idle();

    $display("tb_ctrl: START with bad geometry");
    write_ok(8'h03, 32'd40);
    write_ok(8'h01, 32'h1);
    read_status(value);
    check(value[3] && !value[0], $sformatf("bad STRIPE_ROWS refused: 0x%02x", value));
    write_ok(8'h03, 32'd48);

    $display("tb_ctrl: ring reset alone in mid-packet, at each byte");
    for (int cut = 0; cut < 7; cut++) begin
      // Start a stripe, so the core stays busy through the ring reset
      stripe_cycles = 4000;
      write_ok(8'h04, 32'd16);
      write_ok(8'h01, 32'h1);
      out_packets = {};
      p = make_packet(NODE, 8'h04, 1'b1, 32'h0000_0099);
      fork
        drive_bytes(p, 7);
        begin
          repeat (cut) @(posedge ring_clk);
          pulse_ring_reset();
        end
      join
      repeat (3) @(posedge ring_clk);
      // Send a packet whose byte 0 meets the release
      check(out_packets.size() <= 1 && (out_packets.size() == 0 || out_packets[0].size() <= cut + 2),
            $sformatf("reset at byte %0d: packet cut, not completed", cut));
      expect_read(8'h04, 32'd0, $sformatf("reset at byte %0d: STRIPE_X0 back to default", cut));
      wait_valid_status(value);
      check(value[0], $sformatf("reset at byte %0d: core still busy after ring reset (0x%02x)", cut, value));
      wait_idle();
    end

    $display("tb_ctrl: ring reset released in mid-packet");
    for (int delay = 3; delay <= 8; delay++) begin
      out_packets = {};
      p = make_packet(NODE, 8'h05, 1'b1, 32'h0000_0055);
      fork
        begin
          @(posedge ring_clk);
          #700 ring_rst_n = 1'b0;
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #700 ring_rst_n = 1'b1;
        end
        begin
          @(posedge ring_clk);
          repeat (delay) @(posedge ring_clk);
          drive_bytes(p, 7);
        end
      join
      repeat (3) @(posedge ring_clk);
      #1;
      check(out_packets.size() == 0, $sformatf("packet started %0d edges into reset: nothing forwarded", delay));
      expect_read(8'h05, 32'd0, $sformatf("packet started %0d edges into reset: STRIPE_Y0 not written", delay));
    end

    $display("tb_ctrl: access in the first cycle after a ring reset");
    out_packets = {};
    @(posedge ring_clk);
    #700 ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #700 ring_rst_n = 1'b1;
    // rst falls two ring edges after the pin; byte 0 meets the first edge out of reset
    @(posedge ring_clk);
    p = make_packet(NODE, 8'h00, 1'b0, 32'h0);
    transact(p, reply);
    check(reply.size() == 7 && reply[2] == 8'h80 && {reply[6], reply[5], reply[4], reply[3]} == 32'h44424501,
          "ID read in the first cycle after ring reset");

    $display("tb_ctrl: core reset alone with a START in flight, at each core cycle");
    for (int delay = 0; delay < 48; delay += 1) begin
      wait_idle();
      stripe_cycles = 3000;
      write_ok(8'h03, 32'd48);
      fork
        drive_bytes(make_packet(NODE, 8'h01, 1'b1, 32'h1), 7);
        begin
          repeat (6) @(posedge ring_clk);
          repeat (delay) @(posedge clk);
          pulse_core_reset();
        end
      join
      watch_release = 1'b1;
      repeat (80) @(posedge ring_clk);
      wait_valid_status(value);
      check(value[1:0] == 2'b00, $sformatf("core reset %0d cycles into START: core idle, STATUS 0x%02x", delay, value));
      check(starts_after_release == 0, $sformatf("core reset %0d cycles into START: no START delivered after release", delay));
      watch_release = 1'b0;
      starts_after_release = 0;
    end

    $display("tb_ctrl: START written while the core is in reset");
    fork
      begin
        @(posedge clk);
        #300 rst_n = 1'b0;
        repeat (200) @(posedge clk);
        #300 rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge ring_clk);
        watch_release = 1'b1;
        write_ok(8'h01, 32'h1);
        read_status(value);
        check(value[3] && value[7], $sformatf("START in core reset ignored: STATUS 0x%02x", value));
      end
    join
    repeat (40) @(posedge ring_clk);
    wait_valid_status(value);
    check(value[1:0] == 2'b00, "core idle after reset");
    check(starts_after_release == 0, "START written in core reset not delivered");
    watch_release = 1'b0;

    $display("tb_ctrl: core reset in mid-stripe, then a new stripe");
    write_ok(8'h01, 32'h1);
    repeat (40) @(posedge ring_clk);
    pulse_core_reset();
    wait_valid_status(value);
    check(value[1:0] == 2'b00, $sformatf("stripe abandoned: STATUS 0x%02x", value));
    previous_value = 32'(starts_seen);
    write_ok(8'h01, 32'h1);
    read_status(value);
    check(value[0] && !value[3], "START accepted after core reset");
    repeat (40) @(posedge ring_clk);
    check(starts_seen == int'(previous_value) + 1, "core took the START");
    wait_idle();

    $display("tb_ctrl: both resets together");
    fork
      pulse_core_reset();
      pulse_ring_reset();
    join
    wait_valid_status(value);
    check(value == 32'h0, $sformatf("STATUS after both resets 0x%08x", value));
    expect_read(8'h03, 32'd48, "STRIPE_ROWS default after both resets");

    $display("tb_ctrl: resets in each cycle of the START and snapshot transfers");
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    reset_sweep();

    $display("tb_ctrl: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS tb_ctrl");
    else $display("FAIL tb_ctrl");
    $finish;
  end

  // Give up on a hang
  initial begin
    #50_000_000_000;
    $display("FAIL tb_ctrl: time-out");
    $finish;
  end

endmodule
