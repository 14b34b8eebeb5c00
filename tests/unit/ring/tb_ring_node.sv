// Ring node unit bench

`timescale 1ns/1ps

module tb_ring_node;

  localparam int MAX_CYCLES = 20000;

  logic         clk_ring = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst_ring = 1'b1;
  logic         rst_core = 1'b1;
  logic         core_ready = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [607:0] cfg;
  logic [15:0]  dropped = 16'd0;
  logic [31:0]  visits = 32'd0;
  logic [63:0]  chain_valid = 64'd0;
  logic [31:0]  rejected = 32'd0;
  logic         rb_req;
  logic [5:0]   rb_chain;
  logic         rb_ack = 1'b0;
  logic         rb_valid = 1'b0;
  logic [511:0] rb_data = '0;

  logic [7:0]   stim_ring_reset [MAX_CYCLES];
  logic [7:0]   stim_valid [MAX_CYCLES];
  logic [7:0]   stim_data [MAX_CYCLES];
  logic [15:0]  stim_core_reset [MAX_CYCLES];
  logic [7:0]   stim_status [MAX_CYCLES];
  int           cycles;
  int           cycle = 0;
  int           log_file;
  int           ekf_delay = 2;
  int           ready_delay = 4;
  int           core_reset_length = 0;
  int           core_reset_serial = 0;
  int           core_reset_seen = 0;
  int           core_reset_left = 0;
  int           ready_count = 0;
  int           ekf_count = 0;
  logic         ekf_busy = 1'b0;
  int           status_steps = 0;
  int           status_steps_done = 0;
  logic [607:0] cfg_logged = 'x;

  ring_node dut (
    .clk_ring      (clk_ring),
    .rst_ring      (rst_ring),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .scan_en       (1'b0),
    .core_ready    (core_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .cfg           (cfg),
    .dropped       (dropped),
    .visits        (visits),
    .chain_valid   (chain_valid),
    .rejected      (rejected),
    .rb_req        (rb_req),
    .rb_chain      (rb_chain),
    .rb_ack        (rb_ack),
    .rb_valid      (rb_valid),
    .rb_data       (rb_data)
  );

  // Run the clocks so that their edges never meet
  always #5.0 clk_ring = !clk_ring;

  initial begin
    #0.037;
    forever #0.588 clk_core = !clk_core;
  end

  // Build the record that the filter returns for a chain
  function automatic logic [511:0] record(input logic [5:0] chain);
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = 32'h5A5A0000 ^ ({26'd0, chain} * 32'h01010101) ^ (k * 32'h11111111);
    end
    return value;
  endfunction

  // Load the stimulus
  initial begin
    string stim_name;
    string log_name;
    int    stim_file;
    int    fields;
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("log=%s", log_name)) begin
      $display("FAIL: +stim and +log are needed");
      $finish;
    end
    void'($value$plusargs("ekf_delay=%d", ekf_delay));
    void'($value$plusargs("ready_delay=%d", ready_delay));
    stim_file = $fopen(stim_name, "r");
    cycles = 0;
    while (cycles < MAX_CYCLES) begin
      fields = $fscanf(stim_file, "%h %h %h %h %h\n", stim_ring_reset[cycles], stim_valid[cycles],
                       stim_data[cycles], stim_core_reset[cycles], stim_status[cycles]);
      if (fields != 5) begin
        break;
      end
      cycles++;
    end
    $fclose(stim_file);
    log_file = $fopen(log_name, "w");
    $display("bench: %0d ring cycles, filter delay %0d, ready delay %0d", cycles, ekf_delay, ready_delay);
  end

  // Drive the ring side and log what the ring domain sees at each edge
  always @(posedge clk_ring) begin
    $fwrite(log_file, "S %0d %0d %0d %h %0d %0d %0d %0d %0d %h %0d %0d %0d %h %0d %h\n",
            cycle, rst_ring, ring_in_valid, ring_in_data, dut.core_up, dut.cfg_done_ring,
            dut.status_done_ring, dut.status_ok, dut.status_copy_valid, dut.status_data,
            dut.rb_done_ring, dut.rb_ok, rb_valid, rb_data, ring_out_valid, ring_out_data);
    if (cfg !== cfg_logged) begin
      $fwrite(log_file, "C %0d %h\n", cycle, cfg);
      cfg_logged = cfg;
    end
    if (cycle >= cycles) begin
      $fclose(log_file);
      log_file = 0;
      $display("bench: done after %0d ring cycles", cycle);
      $finish;
    end
    #1.0;
    rst_ring <= stim_ring_reset[cycle][0];
    ring_in_valid <= stim_valid[cycle][0];
    ring_in_data <= stim_data[cycle];
    if (stim_core_reset[cycle] != 16'd0) begin
      core_reset_length = int'(stim_core_reset[cycle]);
      core_reset_serial++;
      $fwrite(log_file, "R %0d %0d\n", cycle, core_reset_length);
    end
    if (stim_status[cycle][0]) begin
      status_steps++;
    end
    cycle++;
  end

  // Hold the core reset and the ready level as the reset controller would
  always @(posedge clk_core) begin
    #0.05;
    if (core_reset_seen != core_reset_serial) begin
      core_reset_seen = core_reset_serial;
      core_reset_left = core_reset_length;
    end
    if (core_reset_left > 0) begin
      rst_core <= 1'b1;
      core_reset_left--;
    end else if (cycle > 2) begin
      rst_core <= 1'b0;
    end
    if (rst_core) begin
      core_ready <= 1'b0;
      ready_count <= 0;
    end else if (ready_count < ready_delay) begin
      ready_count <= ready_count + 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Answer readbacks and count visits as the filter would
  always @(posedge clk_core) begin
    #0.05;
    if (rst_core) begin
      rb_ack <= 1'b0;
      ekf_busy <= 1'b0;
      visits <= 32'd0;
      rejected <= 32'd0;
      chain_valid <= 64'd0;
    end else begin
      if (!ekf_busy && (rb_req != rb_ack)) begin
        ekf_busy <= 1'b1;
        ekf_count <= ekf_delay;
      end else if (ekf_busy && (ekf_count == 0)) begin
        rb_data <= record(rb_chain);
        rb_valid <= ^rb_chain;
        rb_ack <= !rb_ack;
        ekf_busy <= 1'b0;
      end else if (ekf_busy) begin
        ekf_count <= ekf_count - 1;
      end
      if (status_steps_done != status_steps) begin
        status_steps_done = status_steps;
        visits <= visits + 32'd1;
        rejected <= rejected * 32'd3 + 32'd1;
        dropped <= dropped + 16'd7;
        chain_valid <= {chain_valid[62:0], chain_valid[63]} ^ (64'h1 << (visits[5:0]));
      end
    end
  end

  // Log each rise of the ready level
  always @(posedge core_ready) begin
    if (log_file != 0) begin
      $fwrite(log_file, "U %0d\n", cycle);
    end
  end

  // Log each change of the core status
  always @(dropped or visits or chain_valid or rejected) begin
    if (log_file != 0) begin
      $fwrite(log_file, "T %0d %h %h %h %h\n", cycle, dropped, visits, chain_valid, rejected);
    end
  end

endmodule
