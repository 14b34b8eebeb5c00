// Miter of ekf_issue and its mutant, each with the ROM

module miter
  import ekf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic acc_ready,
  input  logic acquire_enable,
  input  logic integer_flag,
  input  logic integer_close,
  input  logic integer_below
);

  logic [ADDRESS_WIDTH-1:0] good_address, bad_address;
  instruction_t [0:0]       good_word, bad_word;
  logic                     good_lane_valid, bad_lane_valid;
  instruction_t [0:0]       good_lane_op, bad_lane_op;
  logic [2:0]               good_early, bad_early;
  logic [2:0]               good_late, bad_late;
  logic [5:0]               good_port, bad_port;
  logic                     good_aux_valid, bad_aux_valid;
  instruction_t             good_aux_op, bad_aux_op;
  logic [1:0]               good_aux_early, bad_aux_early;
  logic [3:0]               good_aux_port, bad_aux_port;
  logic [2:0]               good_unit, bad_unit;
  logic [17:0]              good_rest, bad_rest;

  ekf_program good_program (.address(good_address), .word(good_word[0]));
  ekf_program bad_program (.address(bad_address), .word(bad_word[0]));

  ekf_issue #(.LANES(1)) good (
    .clk, .rst, .start, .acc_ready, .acquire_enable, .integer_flag, .integer_close, .integer_below,
    .rom_address(good_address), .rom_word(good_word), .lane_valid(good_lane_valid),
    .lane_op(good_lane_op), .lane_early(good_early), .lane_late(good_late), .lane_port(good_port),
    .aux_valid(good_aux_valid), .aux_op(good_aux_op), .aux_early(good_aux_early),
    .aux_early_port(good_aux_port), .aux_write_valid(good_rest[0]), .aux_write_dest(good_rest[6:1]),
    .aux_write_unit(good_unit), .aux_write_second(good_rest[7]), .floor_pulse(good_rest[8]),
    .end_pulse(good_rest[9]), .restart(good_rest[10]), .low(good_rest[11]), .raised(good_rest[12]),
    .outside(good_rest[13]), .mismatch(good_rest[14]), .unsettled(good_rest[15]), .close(good_rest[16]),
    .still(good_rest[17])
  );

  ekf_issue_mutant #(.LANES(1)) bad (
    .clk, .rst, .start, .acc_ready, .acquire_enable, .integer_flag, .integer_close, .integer_below,
    .rom_address(bad_address), .rom_word(bad_word), .lane_valid(bad_lane_valid),
    .lane_op(bad_lane_op), .lane_early(bad_early), .lane_late(bad_late), .lane_port(bad_port),
    .aux_valid(bad_aux_valid), .aux_op(bad_aux_op), .aux_early(bad_aux_early),
    .aux_early_port(bad_aux_port), .aux_write_valid(bad_rest[0]), .aux_write_dest(bad_rest[6:1]),
    .aux_write_unit(bad_unit), .aux_write_second(bad_rest[7]), .floor_pulse(bad_rest[8]),
    .end_pulse(bad_rest[9]), .restart(bad_rest[10]), .low(bad_rest[11]), .raised(bad_rest[12]),
    .outside(bad_rest[13]), .mismatch(bad_rest[14]), .unsettled(bad_rest[15]), .close(bad_rest[16]),
    .still(bad_rest[17])
  );

  // Compare every output. A port number counts only where its operand is taken from a port.
  always @* begin
    assert (good_address == bad_address);
    assert (good_lane_valid == bad_lane_valid);
    assert (good_lane_op == bad_lane_op);
    assert (good_early == bad_early);
    assert (good_late == bad_late);
    for (int k = 0; k < 3; k++) begin
      if (good_early[k] || good_late[k]) assert (good_port[k*2 +: 2] == bad_port[k*2 +: 2]);
    end
    assert (good_aux_valid == bad_aux_valid);
    assert (good_aux_op == bad_aux_op);
    assert (good_aux_early == bad_aux_early);
    for (int k = 0; k < 2; k++) begin
      if (good_aux_early[k]) assert (good_aux_port[k*2 +: 2] == bad_aux_port[k*2 +: 2]);
    end
    assert (good_unit == bad_unit);
    assert (good_rest == bad_rest);
  end

`ifdef HELPER
  // Read the ROM word before the fetch address
  instruction_t fetched;
  ekf_program check_program (.address(good.fetch_address - 9'd1), .word(fetched));

  // Hold both copies equal but for the pending result of R29
  always @* begin
    if (good.running) assert (good.window[0] == fetched);
    assert (good.window[0] == bad.window[0]);
    assert (good.window_jump == bad.window_jump);
    assert (good.window_condition[0] == bad.window_condition[0]);
    assert (good.running == bad.running);
    assert (good.fetch_address == bad.fetch_address);
    for (int r = 0; r < 32; r++) begin
      if (r != 29) assert (good.count[r] == bad.count[r]);
      if (r != 29) assert (good.port_of[r] == bad.port_of[r]);
    end
    for (int p = 0; p < 5; p++) assert (good.schedule[p] == bad.schedule[p]);
    assert (good.sincos_active == bad.sincos_active);
    assert (good.sincos_wait == bad.sincos_wait);
    assert (good.sincos_first == bad.sincos_first);
    assert (good.sincos_second == bad.sincos_second);
    assert (good.sincos_second_pending == bad.sincos_second_pending);
  end

  // Bound the difference in the count of R29
  always @* begin
    assert (good.count[29] <= 6'd5);
    assert (good.count[29] == bad.count[29]
            || (bad.count[29] == 6'd0 && good.count[29] <= 6'd3
                && good.schedule[good.count[29]].valid && good.schedule[good.count[29]].dest == 6'd29));
    if (bad.count[29] != 6'd0) assert (good.port_of[29] == bad.port_of[29]);
  end

  // The addresses are those of the shipped ROM: the fromint.acc writes of R29 at 64 and 287, the
  // jump target 382 that follows them, and the restart from 0. A new microsequence must check them.
  always @* begin
    if (good.count[29] != bad.count[29]) begin
      assert ((good.fetch_address >= 9'd66 && good.fetch_address <= 9'd69)
              || (good.fetch_address >= 9'd289 && good.fetch_address <= 9'd292)
              || (good.fetch_address >= 9'd383 && good.fetch_address <= 9'd385)
              || (good.fetch_address >= 9'd1 && good.fetch_address <= 9'd3));
    end
  end
`endif

endmodule
