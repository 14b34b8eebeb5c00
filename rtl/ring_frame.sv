// Ring packet pipeline

module ring_frame
  import ring_pkg::*;
#(
  parameter logic [7:0] NODE_ADDRESS = 8'hCA
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic [2:0]  read_code,
  output logic        write_strobe,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  input  logic [2:0]  write_code,
  output logic        packet_active
);

  localparam logic [3:0] OUTSIDE = 4'd8;

  logic [7:0]  in_data;
  logic        in_valid;
  logic        port_valid;
  logic [3:0]  position;
  logic        addressed;
  logic        is_read;
  logic        is_write;
  logic [2:0]  read_status;
  logic [31:0] word;
  logic        node_match;
  logic        data_byte;
  logic        status_byte;
  logic [2:0]  status_code;

  // Sample the ring port
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    port_valid <= ring_in_valid;
  end

  // Count the bytes of each run, and ignore a run that began during reset
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      position <= OUTSIDE;
    end else begin
      in_valid <= ring_in_valid;
      if (!port_valid) begin
        position <= 4'd0;
      end else if (position != OUTSIDE) begin
        position <= position + 4'd1;
      end
    end
  end

  assign node_match = in_data == NODE_ADDRESS;
  assign data_byte = in_valid && addressed && (position >= 4'd3) && (position <= 4'd6);
  assign status_byte = in_valid && addressed && (position == 4'd7);

  // Decode address, command and register
  always_ff @(posedge clk) begin
    if (rst) begin
      addressed <= 1'b0;
    end else if (in_valid && (position == 4'd0)) begin
      addressed <= node_match;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (position == 4'd1)) begin
      is_read <= in_data == 8'h01;
      is_write <= in_data == 8'h02;
    end
    if (in_valid && (position == 4'd2)) begin
      write_address <= in_data;
      read_status <= read_code;
    end
  end

  // Load the read value, then shift the data bytes through
  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (position == 4'd2) begin
        word <= (read_code == 3'd0) ? read_data : 32'd0;
      end else begin
        word <= {word[23:0], in_data};
      end
    end
  end

  assign read_address = in_data;
  assign write_data = word;
  assign write_strobe = status_byte && is_write;

  // Choose the status of the request
  always_comb begin
    if (is_read) begin
      status_code = read_status;
    end else if (is_write) begin
      status_code = write_code;
    end else begin
      status_code = CODE_UNKNOWN_COMMAND;
    end
  end

  // Drive the ring from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= in_valid;
      if (!in_valid) begin
        ring_out_data <= 8'h00;
      end else if (status_byte) begin
        ring_out_data <= {5'b10000, status_code};
      end else if (data_byte && is_read) begin
        ring_out_data <= word[31:24];
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

  // Flag a packet that can still write a register
  assign packet_active = in_valid && ((position == 4'd0) ? node_match : (addressed && (position <= 4'd7)));

endmodule
