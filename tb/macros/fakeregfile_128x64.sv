// Two-clock 128x64 register file model

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // Both ports in one process, so that a write and a read in the same time step meet
  logic        wclk_last;
  logic        rclk_last;
  logic [6:0]  write_addr;
  logic [63:0] write_mask;
  time         write_time;
  logic [6:0]  read_addr;
  time         read_time;
  logic        wrote;
  logic        read;

  function automatic logic [63:0] merge(logic [63:0] old, logic [63:0] data,
                                        logic [63:0] mask);
    for (int i = 0; i < 64; i++) begin
      if (mask[i] === 1'b1) begin
        merge[i] = data[i];
      end else if (mask[i] === 1'b0) begin
        merge[i] = old[i];
      end else begin
        merge[i] = 1'bx;
      end
    end
  endfunction

  function automatic logic [63:0] spoil(logic [63:0] word, logic [63:0] mask);
    for (int i = 0; i < 64; i++) begin
      spoil[i] = (mask[i] !== 1'b0) ? 1'bx : word[i];
    end
  endfunction

  always @(wclk or rclk) begin
    wrote = 1'b0;
    read  = 1'b0;

    // Write port: masked bits, unknown controls spoil what they may reach
    if (wclk === 1'b1 && wclk_last !== 1'b1 && wen_in !== 1'b0) begin
      wrote = 1'b1;
      if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
        mem[waddr_in] <= merge(mem[waddr_in], wdata_in, wmask_in);
      end else if ($isunknown(waddr_in)) begin
        for (int a = 0; a < 128; a++) begin
          mem[a] <= spoil(mem[a], wmask_in);
        end
      end else begin
        mem[waddr_in] <= spoil(mem[waddr_in], wmask_in);
      end
      write_addr = waddr_in;
      write_mask = wmask_in;
      write_time = $time;
    end

    // Read port, data one cycle after the edge
    if (rclk === 1'b1 && rclk_last !== 1'b1 && ren_in !== 1'b0) begin
      read = 1'b1;
      read_addr = raddr_in;
      read_time = $time;
      if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
        rdata_out <= mem[raddr_in];
      end else begin
        rdata_out <= 'x;
      end
    end

    // A read of the word being written returns X in the written bits
    if ((wrote || read) && write_time == read_time
        && (write_addr == read_addr || $isunknown(write_addr))) begin
      rdata_out <= spoil(mem[read_addr], write_mask);
    end

    wclk_last = wclk;
    rclk_last = rclk;
  end

endmodule
