// Configuration ring node

module ssbic_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [3:0]  ring_id,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        write_apply,
  output logic [7:0]  write_start,
  output logic [2:0]  write_last,
  output logic [63:0] write_data,
  output logic [7:0]  read_address,
  input  logic [7:0]  read_data,
  output logic        read_busy
);

  logic       idle_seen;
  logic       receive_valid;
  logic [7:0] receive_data;
  logic       in_frame;
  logic [3:0] byte_index;
  logic [3:0] data_index;
  logic       frame_match;
  logic       frame_write;
  logic [2:0] frame_last;
  logic       header;
  logic       address_byte;
  logic       data_byte;
  logic       replace;
  logic       store;
  logic       forward_valid;
  logic [7:0] forward_data;

  // Sample the ring input
  // After a reset, bytes count only once an idle cycle has been seen, so a
  // frame cut by the reset is never parsed from its middle.
  always_ff @(posedge ring_clk) begin
    receive_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
      receive_valid <= 1'b0;
    end else begin
      idle_seen <= idle_seen || !ring_in_valid;
      receive_valid <= ring_in_valid && idle_seen;
    end
  end

  // Find the header, address and data bytes
  assign header = receive_valid && !in_frame;
  assign address_byte = receive_valid && in_frame && byte_index == 4'd1;
  assign data_index = byte_index - 4'd2;
  assign data_byte = receive_valid && in_frame && byte_index >= 4'd2 && data_index <= {1'b0, frame_last};
  assign replace = data_byte && frame_match && !frame_write;
  assign store = data_byte && frame_match && frame_write;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= receive_valid;
    end
  end

  // Count bytes, holding at 15 past the longest frame
  always_ff @(posedge ring_clk) begin
    if (header) begin
      byte_index <= 4'd1;
    end else if (receive_valid && byte_index != 4'hf) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      frame_match <= receive_data[7:4] == ring_id;
      frame_write <= receive_data[3];
      frame_last <= receive_data[2:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (address_byte) begin
      write_start <= receive_data;
    end
  end

  // Collect write data
  // Give each byte slot its own enable. Yosys writes a part-select write at a variable offset
  // back out as a select that starts below bit 0, and Verilator ignores the offset of that form.
  always_ff @(posedge ring_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (store && data_index[2:0] == 3'(slot)) begin
        write_data[8*slot +: 8] <= receive_data;
      end
    end
  end

  // Apply a write after its last data byte
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      write_apply <= 1'b0;
    end else begin
      write_apply <= store && data_index[2:0] == frame_last;
    end
  end

  assign write_last = frame_last;

  // Hold the monitor results for the length of a read frame
  assign read_busy = in_frame && frame_match && !frame_write;

  // Fill placeholders of a read frame in passing
  assign read_address = write_start + {5'b00000, data_index[2:0]};

  always_ff @(posedge ring_clk) begin
    if (replace) begin
      forward_data <= read_data;
    end else begin
      forward_data <= receive_data;
    end
    ring_out_data <= forward_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      forward_valid <= receive_valid;
      ring_out_valid <= forward_valid;
    end
  end

endmodule
