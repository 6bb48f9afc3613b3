// FFT path unit testbench
package tb_fft_pkg;
  int unsigned macro_conflicts = 0;
endpackage

// Count cycles in which a macro is asked for a read and a write
module fft_macro_monitor (
  input logic clk,
  input logic rd_en,
  input logic wr_en
);
  always @(posedge clk) begin
    if (rd_en && wr_en) begin
      tb_fft_pkg::macro_conflicts++;
      $display("ERROR %m: read and write in one cycle at %0t", $time);
    end
  end
endmodule

bind dbe_sram_256x64 fft_macro_monitor u_monitor (.clk(clk), .rd_en(rd_en), .wr_en(wr_en));

module tb_fft;

  parameter int W = 16;
  localparam int MAX_TILES = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  longint unsigned cycle = 0;
  int tiles = 10;
  string dir = ".";
  int errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load the golden files
  logic [2*W-1:0] fwd_in     [MAX_TILES*1024];
  logic [75:0]    fwd_expect [MAX_TILES*512];
  logic [2*W-1:0] inv_in     [MAX_TILES*1024];
  logic [W-1:0]   inv_expect [MAX_TILES*1024];

  initial begin
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("dir=%s", dir));
    if (tiles > MAX_TILES) begin
      $display("FAIL tb_fft: %0d tiles exceed %0d", tiles, MAX_TILES);
      $finish;
    end
    $readmemh({dir, "/fwd_in.hex"}, fwd_in, 0, tiles * 1024 - 1);
    $readmemh({dir, "/fwd_expect.hex"}, fwd_expect, 0, tiles * 512 - 1);
    $readmemh({dir, "/inv_in.hex"}, inv_in, 0, tiles * 1024 - 1);
    $readmemh({dir, "/inv_expect.hex"}, inv_expect, 0, tiles * 1024 - 1);
    $display("tb_fft W=%0d: %0d tiles from %s", W, tiles, dir);
  end

  // Devices under test
  logic [4:0]   fwd_phase;
  logic         fwd_valid;
  logic         fwd_first;
  logic [W-1:0] fwd_re;
  logic [W-1:0] fwd_im;
  logic         spec_we;
  logic         spec_half;
  logic         spec_bank;
  logic [7:0]   spec_addr;
  logic [63:0]  spec_wdata;
  logic         spec_done;
  logic         spec_done_half;

  dbe_fwd #(.W(W)) u_fwd (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .phase          (fwd_phase),
    .in_valid       (fwd_valid),
    .in_first       (fwd_first),
    .in_re          (fwd_re),
    .in_im          (fwd_im),
    .spec_we        (spec_we),
    .spec_half      (spec_half),
    .spec_bank      (spec_bank),
    .spec_addr      (spec_addr),
    .spec_wdata     (spec_wdata),
    .spec_done      (spec_done),
    .spec_done_half (spec_done_half)
  );

  logic         en = 1'b0;
  logic         en_next = 1'b0;
  logic [4:0]   inv_phase;
  logic         inv_valid;
  logic         inv_first;
  logic [W-1:0] inv_re;
  logic [W-1:0] inv_im;
  logic         out_valid;
  logic         out_first;
  logic [W-1:0] out_re;
  logic         in_ready;

  dbe_inv #(.W(W)) u_inv (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .en        (en),
    .en_next   (en_next),
    .phase     (inv_phase),
    .in_valid  (inv_valid),
    .in_first  (inv_first),
    .in_re     (inv_re),
    .in_im     (inv_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_re    (out_re),
    .in_ready  (in_ready)
  );

  // Forward source: tiles start at phase 0, back to back or after a few idle frames
  int              fwd_tile = 0;
  int              fwd_index = 0;
  longint unsigned fwd_earliest = 0;
  longint unsigned fwd_start [MAX_TILES];

  always @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
      fwd_first <= 1'b0;
      fwd_re    <= '0;
      fwd_im    <= '0;
    end else if (fwd_valid && fwd_index != 1023) begin
      fwd_index <= fwd_index + 1;
      fwd_first <= 1'b0;
      {fwd_re, fwd_im} <= fwd_in[fwd_tile * 1024 + fwd_index + 1];
    end else if (fwd_valid) begin
      fwd_valid    <= 1'b0;
      fwd_re       <= '0;
      fwd_im       <= '0;
      fwd_tile     <= fwd_tile + 1;
      fwd_earliest <= fwd_start[fwd_tile] + 2048 + 32 * (($urandom % 2) * $urandom_range(1, 3));
    end else if (fwd_tile < tiles && cycle + 1 >= fwd_earliest && fwd_phase == 5'd31) begin
      fwd_valid           <= 1'b1;
      fwd_first           <= 1'b1;
      fwd_index           <= 0;
      {fwd_re, fwd_im}    <= fwd_in[fwd_tile * 1024];
      fwd_start[fwd_tile] <= cycle + 1;
    end
  end

  // Forward check: every spectrum write in order, spec_done on each tile's last one
  int              spec_count = 0;
  longint unsigned spec_latency = 0;

  always @(posedge clk) begin
    if (!rst && spec_we) begin
      if ({spec_half, spec_bank, spec_addr, spec_wdata} !== fwd_expect[spec_count][73:0]) begin
        errors++;
        if (errors < 10)
          $display("ERROR fwd word %0d: got %0d %0d %02x %016x, expected %0d %0d %02x %016x", spec_count,
                   spec_half, spec_bank, spec_addr, spec_wdata, fwd_expect[spec_count][73], fwd_expect[spec_count][72],
                   fwd_expect[spec_count][71:64], fwd_expect[spec_count][63:0]);
      end
      if (spec_done != (spec_count % 512 == 511) || (spec_done && spec_done_half != spec_half)) begin
        errors++;
        $display("ERROR fwd word %0d: spec_done %0d half %0d", spec_count, spec_done, spec_done_half);
      end
      if (spec_done) begin
        if (spec_latency != 0 && spec_latency != cycle - fwd_start[spec_count / 512]) begin
          errors++;
          $display("ERROR fwd tile %0d: spec_done after %0d cycles", spec_count / 512, cycle - fwd_start[spec_count / 512]);
        end
        spec_latency = cycle - fwd_start[spec_count / 512];
        $display("fwd tile %0d/%0d checked, spec_done at in_first + %0d", spec_count / 512 + 1, tiles, spec_latency);
      end
      spec_count++;
    end else if (!rst && spec_done) begin
      errors++;
      $display("ERROR fwd: spec_done without a write");
    end
  end

  // Enable pattern of the inverse path: random drops and a few long stalls
  int stall = 0;

  always @(posedge clk) begin
    en <= en_next;
    if (stall > 0) begin
      stall <= stall - 1;
      en_next <= 1'b0;
    end else if ($urandom % 200 == 0) begin
      stall <= $urandom_range(1, 80);
      en_next <= 1'b0;
    end else begin
      en_next <= ($urandom % 4) != 0;
    end
  end

  // Inverse source: sends on enabled cycles, starts a tile when ready at phase 31
  int              inv_tile = 0;
  int              inv_index = 0;
  longint unsigned enabled_cycles = 0;
  longint unsigned inv_start [MAX_TILES];

  always @(posedge clk) begin
    if (rst) begin
      inv_valid <= 1'b0;
      inv_first <= 1'b0;
      inv_re    <= '0;
      inv_im    <= '0;
    end else if (en) begin
      enabled_cycles <= enabled_cycles + 1;
      if (inv_valid && inv_first)
        inv_start[inv_tile] <= enabled_cycles;
      if (inv_valid && inv_index != 1023) begin
        inv_index <= inv_index + 1;
        inv_first <= 1'b0;
        {inv_re, inv_im} <= inv_in[inv_tile * 1024 + inv_index + 1];
      end else if (inv_valid) begin
        inv_valid <= 1'b0;
        inv_re    <= '0;
        inv_im    <= '0;
        inv_tile  <= inv_tile + 1;
      end else if (inv_tile < tiles && in_ready && inv_phase == 5'd31 && ($urandom % 3) != 0) begin
        inv_valid        <= 1'b1;
        inv_first        <= 1'b1;
        inv_index        <= 0;
        {inv_re, inv_im} <= inv_in[inv_tile * 1024];
      end
    end
  end

  // Inverse check: every output sample in order, taken on enabled cycles
  int              out_count = 0;
  longint unsigned out_latency = 0;

  always @(posedge clk) begin
    if (!rst && en && out_valid) begin
      if (out_re !== inv_expect[out_count]) begin
        errors++;
        if (errors < 10)
          $display("ERROR inv sample %0d (tile %0d y %0d x %0d): got %0x, expected %0x", out_count, out_count / 1024,
                   (out_count / 32) % 32, out_count % 32, out_re, inv_expect[out_count]);
      end
      if (out_first != (out_count % 1024 == 0)) begin
        errors++;
        $display("ERROR inv sample %0d: out_first %0d", out_count, out_first);
      end
      if (out_first) begin
        if (out_latency != 0 && out_latency != enabled_cycles - inv_start[out_count / 1024]) begin
          errors++;
          $display("ERROR inv tile %0d: out_first after %0d enabled cycles", out_count / 1024,
                   enabled_cycles - inv_start[out_count / 1024]);
        end
        out_latency = enabled_cycles - inv_start[out_count / 1024];
      end
      if (out_count % 1024 == 1023)
        $display("inv tile %0d/%0d checked, out_first at in_first + %0d enabled cycles", out_count / 1024 + 1, tiles,
                 out_latency);
      out_count++;
    end
  end

  // Count slipped transpose writes
  int fwd_slips = 0;
  int inv_slips = 0;

  always @(posedge clk) begin
    if (u_fwd.u_transpose.slip_valid)
      fwd_slips++;
    if (u_inv.u_transpose.slip_valid && en)
      inv_slips++;
  end

  // Run, then report
  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    while ((spec_count < tiles * 512 || out_count < tiles * 1024) && cycle < 64'(tiles) * 20000 + 20000)
      @(posedge clk);
    repeat (4) @(posedge clk);
    $display("fwd: %0d of %0d spectrum words, %0d slipped transpose writes", spec_count, tiles * 512, fwd_slips);
    $display("inv: %0d of %0d samples, %0d slipped transpose writes, %0d enabled of %0d cycles", out_count,
             tiles * 1024, inv_slips, enabled_cycles, cycle);
    $display("macro read/write conflicts: %0d", tb_fft_pkg::macro_conflicts);
    if (errors == 0 && tb_fft_pkg::macro_conflicts == 0 && spec_count == tiles * 512 && out_count == tiles * 1024)
      $display("PASS tb_fft W=%0d", W);
    else
      $display("FAIL tb_fft W=%0d: %0d errors", W, errors);
    $finish;
  end

endmodule
