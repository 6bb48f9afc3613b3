// Register ring node
module dbe_ring_if #(
  parameter logic [7:0] NODE_ID = 8'h05
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  input  logic        rd_known,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  localparam logic [2:0] LAST_BYTE = 3'd6;
  localparam logic [2:0] PAST_END  = 3'd7;

  logic        valid_previous;
  logic        in_packet;
  logic [2:0]  byte_next;
  logic        addressed;
  logic        is_write;
  logic [31:0] read_value;
  logic [23:0] write_low;
  logic        packet_start;
  logic        answering;
  logic [7:0]  byte_out;
  logic        out_valid;

  // Sample valid even in reset, so that a packet already running at the
  // release shows no rising edge and is neither decoded nor forwarded.
  always_ff @(posedge clk) begin
    valid_previous <= ring_in_valid;
  end

  // Frame packets
  assign packet_start = ring_in_valid & ~valid_previous;
  assign answering    = ring_in_valid & in_packet & addressed;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      byte_next <= '0;
      addressed <= 1'b0;
    end else if (packet_start) begin
      in_packet <= 1'b1;
      byte_next <= 3'd1;
      addressed <= (ring_in_data == NODE_ID);
    end else if (!ring_in_valid) begin
      in_packet <= 1'b0;
      byte_next <= '0;
      addressed <= 1'b0;
    end else if (in_packet && byte_next != PAST_END) begin
      byte_next <= byte_next + 3'd1;
    end
  end

  // Decode the addressed packet
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_addr    <= '0;
      is_write   <= 1'b0;
      read_value <= '0;
      write_low  <= '0;
    end else if (answering) begin
      case (byte_next)
        3'd1: rd_addr <= ring_in_data;
        3'd2: begin
          is_write   <= ring_in_data[0];
          read_value <= rd_known ? rd_data : 32'd0;
        end
        3'd3: write_low[7:0]   <= ring_in_data;
        3'd4: write_low[15:8]  <= ring_in_data;
        3'd5: write_low[23:16] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Issue the write once byte 6 is in
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en   <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_en <= answering & is_write & (byte_next == LAST_BYTE);
      if (answering && byte_next == LAST_BYTE) begin
        wr_addr <= rd_addr;
        wr_data <= {ring_in_data, write_low};
      end
    end
  end

  // Fill in the answer
  always_comb begin
    byte_out = ring_in_data;
    if (answering) begin
      case (byte_next)
        3'd2: byte_out = ring_in_data | {1'b1, ~rd_known, 6'b0};
        3'd3: byte_out = is_write ? ring_in_data : read_value[7:0];
        3'd4: byte_out = is_write ? ring_in_data : read_value[15:8];
        3'd5: byte_out = is_write ? ring_in_data : read_value[23:16];
        3'd6: byte_out = is_write ? ring_in_data : read_value[31:24];
        default: ;
      endcase
    end
  end

  // Pass every byte on one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid     <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid     <= ring_in_valid & (packet_start | in_packet);
      ring_out_data <= byte_out;
    end
  end

  assign ring_out_valid = out_valid & ~rst;

endmodule
