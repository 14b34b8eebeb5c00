// Correction FIFO and east port

module corr_out (
  input  logic        clk_core,
  input  logic        abort_core,
  input  logic        clear_core,
  input  logic        clk_sample,
  input  logic        rst_sample,
  input  logic        abort_sample,
  input  logic        clear_sample,
  input  logic        test_en,

  input  logic        out_valid,
  output logic        out_ready,
  input  logic [15:0] out_gain_i,
  input  logic [15:0] out_gain_q,
  input  logic [15:0] out_delay,
  input  logic [5:0]  out_chain,
  input  logic [31:0] out_time,

  output logic        corr_valid,
  output logic [15:0] corr_gain_i,
  output logic [15:0] corr_gain_q,
  output logic [15:0] corr_delay,
  output logic [5:0]  corr_chain,
  output logic [31:0] corr_time
);

  localparam int WORD = 86;

  logic [WORD-1:0] entry [4];
  logic [2:0]      write_count;
  logic [2:0]      write_gray;
  logic [2:0]      read_gray_core;
  logic [2:0]      read_count_core;
  logic            full;
  logic            push;

  logic [2:0]      read_count;
  logic [2:0]      read_gray;
  logic [2:0]      write_gray_sample;
  logic [2:0]      write_count_sample;
  logic            pop;
  logic            load_clk;
  logic [WORD-1:0] head;

  function automatic logic [2:0] to_gray(logic [2:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [2:0] from_gray(logic [2:0] code);
    return {code[2], code[2] ^ code[1], code[2] ^ code[1] ^ code[0]};
  endfunction

  // Write side: accept a word while not full and not aborted. Both pointers go to zero
  // only while the other side is known to be down.
  cal_sync #(.WIDTH(3), .STAGES(2)) u_read_sync (
    .clk(clk_core),
    .d  (read_gray),
    .q  (read_gray_core)
  );

  assign read_count_core = from_gray(read_gray_core);
  assign full            = (write_count ^ read_count_core) == 3'b100;
  assign out_ready       = !full && !abort_core;
  assign push            = out_valid && out_ready;

  always_ff @(posedge clk_core) begin
    if (clear_core) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (push) begin
      write_count <= write_count + 3'd1;
      write_gray  <= to_gray(write_count + 3'd1);
    end
  end

  // Store each entry behind its own gate. The entries have no reset, and their gates stay
  // shut during a core reset, so that a word still being read out is not overwritten.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic            entry_clk;
    logic [WORD-1:0] word;

    cal_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (push && write_count[1:0] == 2'(e)),
      .test_enable(test_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {out_gain_i, out_gain_q, out_delay, out_chain, out_time};
    end

    assign entry[e] = word;
  end

  // Read side: one word a sample cycle while not empty
  cal_sync #(.WIDTH(3), .STAGES(2)) u_write_sync (
    .clk(clk_sample),
    .d  (write_gray),
    .q  (write_gray_sample)
  );

  assign write_count_sample = from_gray(write_gray_sample);
  assign pop                = (write_count_sample != read_count) && !abort_sample;
  assign head               = entry[read_count[1:0]];

  always_ff @(posedge clk_sample) begin
    if (clear_sample) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (pop) begin
      read_count <= read_count + 3'd1;
      read_gray  <= to_gray(read_count + 3'd1);
    end
  end

  always_ff @(posedge clk_sample) begin
    if (rst_sample) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= pop;
    end
  end

  // Load the east port registers
  cal_clock_gate u_load_gate (
    .clk        (clk_sample),
    .enable     (rst_sample || pop),
    .test_enable(test_en),
    .gclk       (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst_sample) begin
      {corr_gain_i, corr_gain_q, corr_delay, corr_chain, corr_time} <= '0;
    end else begin
      {corr_gain_i, corr_gain_q, corr_delay, corr_chain, corr_time} <= head;
    end
  end

endmodule
