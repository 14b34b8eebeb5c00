// Single-port 64x256 memory model

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      // Idle: the output holds
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      // A write cycle gives no read data
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      // Unknown enable or address: spoil what may have been written and the output
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int a = 0; a < 64; a++) begin
            mem[a] <= 'x;
          end
        end else begin
          mem[addr_in] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
