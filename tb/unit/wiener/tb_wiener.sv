// Wiener unit testbench
`timescale 1ns / 1ps

module tb_wiener;

  parameter int W = 16;
  localparam int LATENCY = 21;
  localparam int MAX_CASES = 32;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         en = 1'b0;
  logic         en_next = 1'b0;
  logic         go = 1'b0;
  logic         go_half = 1'b0;
  logic [15:0]  cfg_k = '0;
  logic [4:0]   inv_phase = '0;
  logic         inv_ready = 1'b0;
  logic         spec_we = 1'b0;
  logic         spec_half = 1'b0;
  logic         spec_bank = 1'b0;
  logic [7:0]   spec_addr = '0;
  logic [63:0]  spec_wdata = '0;
  logic         spec_rd;
  logic         spec_rd_half;
  logic [7:0]   spec_rd_addr0;
  logic [7:0]   spec_rd_addr1;
  logic [63:0]  spec_rd_data0;
  logic [63:0]  spec_rd_data1;
  logic         out_valid;
  logic         out_first;
  logic [W-1:0] out_re;
  logic [W-1:0] out_im;
  logic         busy;

  always #1 clk = ~clk;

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

  dbe_wiener #(.W(W)) u_wiener (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .en            (en),
    .en_next       (en_next),
    .go            (go),
    .go_half       (go_half),
    .cfg_k         (cfg_k),
    .inv_phase     (inv_phase),
    .inv_ready     (inv_ready),
    .spec_rd       (spec_rd),
    .spec_rd_half  (spec_rd_half),
    .spec_rd_addr0 (spec_rd_addr0),
    .spec_rd_addr1 (spec_rd_addr1),
    .spec_rd_data0 (spec_rd_data0),
    .spec_rd_data1 (spec_rd_data1),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_re        (out_re),
    .out_im        (out_im),
    .busy          (busy)
  );

  // Case data
  string       folder;
  int          case_count;
  logic [15:0] case_k [MAX_CASES];
  logic [63:0] image [512];
  logic [63:0] expected [MAX_CASES][1024];

  // Run state
  int  errors = 0;
  int  cycle = 0;
  int  enabled_cycles = 0;
  int  stall_mode = 0;
  int  ready_mode = 0;
  int  cases_done = 0;
  int  cases_started = 0;
  int  sample = -1;
  int  out_case = 0;
  int  last_progress = 0;
  int  go_enabled [MAX_CASES];
  bit  go_idle [MAX_CASES];
  int  idle_start_min = 1 << 30;
  int  idle_start_max = 0;
  int  first_read_enabled [MAX_CASES];
  int  start_min = 1 << 30;
  int  start_max = 0;
  int  read_latency_min = 1 << 30;
  int  read_latency_max = 0;
  int  idle_edges = 0;
  int  reads = 0;
  bit  ready_history [int];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Drive the enable, phase and ready at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (en) begin
      inv_phase = inv_phase + 5'd1;
      enabled_cycles++;
    end
    en = en_next;
    case (stall_mode)
      0: en_next = 1'b1;
      1: en_next = ($urandom_range(9) != 0);
      2: en_next = $urandom_range(1);
      default: en_next = en_next ? ($urandom_range(40) != 0) : ($urandom_range(12) == 0);
    endcase
    if (rst)
      en_next = 1'b0;
    case (ready_mode)
      0: inv_ready = 1'b1;
      default: inv_ready = inv_ready ? ($urandom_range(60) != 0) : ($urandom_range(20) == 0);
    endcase
    if (en)
      ready_history[enabled_cycles] = inv_ready;
    check_outputs();
  end

  // Check one enabled cycle of output
  task automatic check_outputs();
    logic [W-1:0] want_re;
    logic [W-1:0] want_im;
    int           start;
    if (!en)
      return;
    if (out_valid && out_first) begin
      if (sample >= 0)
        fail($sformatf("first sample of case %0d inside case %0d", out_case + 1, out_case));
      if (inv_phase != 5'd0)
        fail($sformatf("out_first at inverse phase %0d", inv_phase));
      if (!ready_history.exists(enabled_cycles - LATENCY) || !ready_history[enabled_cycles - LATENCY])
        fail("launch without inv_ready");
      start = enabled_cycles - go_enabled[out_case];
      start_min = start < start_min ? start : start_min;
      start_max = start > start_max ? start : start_max;
      if (go_idle[out_case]) begin
        idle_start_min = start < idle_start_min ? start : idle_start_min;
        idle_start_max = start > idle_start_max ? start : idle_start_max;
      end
      start = enabled_cycles - first_read_enabled[out_case];
      read_latency_min = start < read_latency_min ? start : read_latency_min;
      read_latency_max = start > read_latency_max ? start : read_latency_max;
      sample = 0;
    end
    if (sample >= 0) begin
      if (!out_valid) begin
        fail($sformatf("gap at sample %0d of case %0d", sample, out_case));
        sample = -1;
        return;
      end
      want_re = expected[out_case][sample][W-1:0];
      want_im = expected[out_case][sample][32+W-1:32];
      if (out_re !== want_re || out_im !== want_im)
        fail($sformatf("case %0d sample %0d (k1 %0d, k2 %0d): got %0d %0d, want %0d %0d",
                       out_case, sample, bitrev5(sample / 32), bitrev5(sample % 32),
                       $signed(out_re), $signed(out_im), $signed(want_re), $signed(want_im)));
      sample++;
      last_progress = cycle;
      if (sample == 1024) begin
        $display("case %2d done at cycle %0d, errors so far %0d", out_case, cycle, errors);
        sample = -1;
        out_case++;
        cases_done++;
      end
    end else if (out_valid) begin
      fail("output outside a tile");
    end
  endtask

  function automatic int bitrev5(input int value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Note go and the data cycle of each case's first read, once the inputs of the cycle have settled
  always begin
    @(negedge clk);
    #0.5;
    if (go) begin
      go_enabled[cases_started] = enabled_cycles;
      go_idle[cases_started] = !busy;
    end
    if (spec_rd) begin
      if (reads % 512 == 0)
        first_read_enabled[reads / 512] = enabled_cycles + (en ? 1 : 0);
      reads++;
    end
  end

  // The gated clock must stop while the unit is idle
  always @(posedge u_wiener.gated_clk) begin
    if (!rst && !busy && !go)
      idle_edges++;
  end

  // Watch for a hang
  always @(posedge clk) begin
    if (cycle - last_progress > 20000) begin
      $display("ERROR: no output for 20000 cycles after cycle %0d", last_progress);
      $display("FAIL tb_wiener W %0d", W);
      $finish;
    end
  end

  task automatic load_case(input int number);
    string name;
    int    handle;
    name = $sformatf("%s/spec_%02d.hex", folder, number);
    handle = $fopen(name, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", name);
    $fclose(handle);
    $readmemh(name, image);
  endtask

  task automatic write_half(input int half);
    for (int index = 0; index < 512; index++) begin
      @(negedge clk);
      spec_we = 1'b1;
      spec_half = half[0];
      spec_bank = index[8];
      spec_addr = index[7:0];
      spec_wdata = image[index];
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
        spec_we = 1'b0;
      end
    end
    @(negedge clk);
    spec_we = 1'b0;
  endtask

  initial begin
    string name;
    int    handle;
    if (!$value$plusargs("dir=%s", folder))
      $fatal(1, "missing +dir=<case folder>");
    name = {folder, "/cases.hex"};
    handle = $fopen(name, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", name);
    case_count = 0;
    while (!$feof(handle) && case_count < MAX_CASES) begin
      if ($fscanf(handle, "%h\n", case_k[case_count]) == 1)
        case_count++;
    end
    $fclose(handle);
    if (case_count == 0)
      $fatal(1, "no cases in %s", name);
    for (int number = 0; number < case_count; number++) begin
      name = $sformatf("%s/out_%02d.hex", folder, number);
      handle = $fopen(name, "r");
      if (handle == 0)
        $fatal(1, "cannot open %s", name);
      for (int index = 0; index < 1024; index++) begin
        if ($fscanf(handle, "%h\n", expected[number][index]) != 1)
          $fatal(1, "short file %s", name);
      end
      $fclose(handle);
    end
    $display("W %0d: %0d cases from %s, latency %0d", W, case_count, folder, LATENCY);

    // Reset
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int number = 0; number < case_count; number++) begin
      stall_mode = number % 4;
      ready_mode = (number / 2) % 2;

      // Wait until the half is read out
      while (cases_done < number - 1)
        @(negedge clk);

      // Change K only while idle
      if (case_k[number] != cfg_k) begin
        while (cases_done < number || busy)
          @(negedge clk);
        cfg_k = case_k[number];
      end

      load_case(number);
      write_half(number % 2);

      // Give go once the previous tile has started
      while (number > 0 && cases_done < number && sample < 0)
        @(negedge clk);
      @(negedge clk);
      go = 1'b1;
      go_half = number[0];
      $display("case %2d: go at cycle %0d, half %0d, K %0d, stall mode %0d, ready mode %0d",
               number, cycle, number % 2, case_k[number], stall_mode, ready_mode);
      @(negedge clk);
      go = 1'b0;
      cases_started++;
    end

    while (cases_done < case_count)
      @(negedge clk);
    repeat (40) @(negedge clk);
    if (busy)
      fail("busy after the last output");
    if (reads != case_count * 512)
      fail($sformatf("%0d reads for %0d cases", reads, case_count));
    if (idle_edges != 0)
      fail($sformatf("%0d gated clock edges while idle", idle_edges));
    $display("go to out_first: %0d to %0d enabled cycles, %0d to %0d from idle", start_min, start_max,
             idle_start_min, idle_start_max);
    $display("first read data to out_first: %0d to %0d enabled cycles", read_latency_min, read_latency_max);
    if (errors == 0)
      $display("PASS tb_wiener W %0d: %0d cases, %0d samples", W, case_count, case_count * 1024);
    else
      $display("FAIL tb_wiener W %0d: %0d errors", W, errors);
    $finish;
  end

endmodule
