// Configuration ring agent

`timescale 1ns/1ps

// Case files are read from CASE_ROOT, which a build from a copy of the sources overrides
`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases/"
`endif

module cal_tracker_ring
  import cal_tracker_tb_pkg::*;
(
  input  logic       clk_ring,
  input  logic       enable,
  input  int         visits_opened,
  input  int         visits_closed,
  input  int         resets_done,
  input  int         words_seen,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid,
  output int         ring_started,
  output int         ring_done,
  output logic       ring_idle,
  output int         errors,
  output logic       load_error
);

  logic [31:0] run_words [0:RUN_WORDS-1];
  logic [31:0] packet_words [0:MAX_PACKETS*PACKET_WORDS-1];
  int packet_count;
  string case_dir;

  function automatic logic [31:0] field(int packet, int index);
    return packet_words[packet * PACKET_WORDS + index];
  endfunction

  // load the case
  initial begin
    int fd;
    load_error = 1'b0;
    packet_count = 0;
    if (!$value$plusargs("test=%s", case_dir)) case_dir = "none";
    case_dir = {`CASE_ROOT, case_dir, "/"};
    fd = $fopen({case_dir, "ring.hex"}, "r");
    if (fd == 0) begin
      load_error = 1'b1;
    end else begin
      $fclose(fd);
      $readmemh({case_dir, "run.hex"}, run_words);
      $readmemh({case_dir, "ring.hex"}, packet_words);
      packet_count = int'(run_words[RUN_RING_PACKETS]);
    end
  end

  // ring cycle count and the reset window
  longint ring_cycle;
  longint reset_edge;
  int reset_low_edges;

  initial begin
    ring_cycle = 0;
    reset_edge = -100;
    reset_low_edges = 0;
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    if (!rst_ring_n) begin
      reset_edge <= ring_cycle;
      reset_low_edges <= reset_low_edges + 1;
    end else begin
      reset_low_edges <= 0;
    end
  end

  // what the design sampled in each recent cycle
  localparam int HISTORY = 16;
  int driven_packet [0:HISTORY-1];
  int driven_byte [0:HISTORY-1];
  int tag_packet;
  int tag_byte;

  // bytes seen of each packet
  logic [7:0] seen_bytes [0:MAX_PACKETS-1][0:RING_MAX_BYTES-1];
  logic seen_valid [0:MAX_PACKETS-1][0:RING_MAX_BYTES-1];
  logic packet_cut [0:MAX_PACKETS-1];
  int packets_checked;

  // drive the packets
  initial begin
    int anchor;
    int arg;
    int offset;
    int length;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    tag_packet = -1;
    tag_byte = 0;
    ring_started = 0;
    ring_done = 0;
    ring_idle = 1'b0;
    #1;
    wait (enable);
    // Drive the ring 1 ns after each edge. A simulator can show a write made at the edge to some
    // flops of that edge and not to others, once a buffer stands between port and flop.
    @(posedge clk_ring) #1;
    for (int p = 0; p < packet_count; p++) begin
      anchor = int'(field(p, P_ANCHOR));
      arg = int'(field(p, P_ARG));
      offset = int'(field(p, P_OFFSET));
      length = int'(field(p, P_LENGTH));

      // reach the anchor
      case (anchor)
        RING_AFTER_OPEN: while (visits_opened <= arg) idle();
        RING_AFTER_LAST: while (visits_closed <= arg) idle();
        RING_AFTER_RESET: while (resets_done <= arg) idle();
        RING_AFTER_WORDS: while (words_seen < arg) idle();
        default: ;
      endcase
      repeat (offset) idle();

      // send the run
      ring_started <= p + 1;
      for (int b = 0; b < length; b++) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= field(p, P_BYTES + b)[7:0];
        tag_packet <= p;
        tag_byte <= b;
        @(posedge clk_ring) #1;
      end
      ring_done <= p + 1;
      idle();
    end
    repeat (8) idle();
    if (packets_checked != packet_count) begin
      $display("ERROR ring: %0d of %0d packets came back", packets_checked, packet_count);
      errors++;
    end
    ring_idle <= 1'b1;
    forever idle();
  end

  task automatic idle();
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'($urandom);
    tag_packet <= -1;
    @(posedge clk_ring) #1;
  endtask

  // A byte sampled at edge n leaves the node from edge n + 1, and the agent sees it at edge n + 2.
  localparam int LATENCY = 2;

  initial errors = 0;

  always @(posedge clk_ring) begin
    int slot;
    int packet;
    int index;
    driven_packet[ring_cycle % HISTORY] = ring_in_valid ? tag_packet : -1;
    driven_byte[ring_cycle % HISTORY] = tag_byte;
    if (enable && ring_cycle > LATENCY) begin
      slot = int'((ring_cycle - LATENCY) % HISTORY);
      packet = driven_packet[slot];
      index = driven_byte[slot];

      // Bytes that meet a ring reset are lost, and the output is quiet once the reset has acted.
      if (!rst_ring_n || ring_cycle - reset_edge <= LATENCY) begin
        if (packet >= 0) begin
          packet_cut[packet] = 1'b1;
          if (index == int'(field(packet, P_LENGTH)) - 1) packets_checked++;
        end
        if (reset_low_edges >= 3 && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)) begin
          $display("ERROR ring: output %b %02h during the ring reset at %0t", ring_out_valid, ring_out_data, $time);
          errors++;
        end
      end else if (packet < 0) begin
        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00) begin
          $display("ERROR ring: output %b %02h in an idle cycle at %0t", ring_out_valid, ring_out_data, $time);
          errors++;
        end
      end else begin
        if (ring_out_valid !== 1'b1 && !lenient(packet)) begin
          $display("ERROR ring: packet %0d byte %0d missing at %0t", packet, index, $time);
          errors++;
        end
        seen_bytes[packet][index] = ring_out_data;
        seen_valid[packet][index] = ring_out_valid;
        if (index == int'(field(packet, P_LENGTH)) - 1) judge(packet);
      end
    end
  end

  // A packet sent just after a ring reset may meet the reset synchronizer, so each of its
  // bytes may be lost, pass unchanged or be answered.
  function automatic logic lenient(int packet);
    return field(packet, P_STATUS_ALT)[9];
  endfunction

  function automatic void judge_lenient(int packet);
    logic [7:0] sent;
    logic [7:0] answer;
    logic [7:0] mask;
    logic [7:0] seen;
    for (int b = 0; b < int'(field(packet, P_LENGTH)); b++) begin
      sent = field(packet, P_BYTES + b)[7:0];
      answer = field(packet, P_EXPECT + b)[7:0];
      mask = field(packet, P_EXPECT + b)[15:8];
      seen = seen_bytes[packet][b];
      if (seen_valid[packet][b] === 1'b0 ? seen !== 8'h00 : !(seen === sent || ((seen ^ answer) & mask) == 8'h00)) begin
        $display("ERROR ring: packet %0d (%s) just after a ring reset, byte %0d is %b %02h", packet, describe(packet), b,
                 seen_valid[packet][b], seen);
        errors++;
      end
    end
  endfunction

  // compare a whole packet with its expectation
  function automatic void judge(int packet);
    int length;
    logic [31:0] value;
    logic [7:0] expected_byte;
    logic [7:0] mask_byte;
    int mode;
    logic good;
    length = int'(field(packet, P_LENGTH));
    packets_checked++;
    if (packet_cut[packet]) return;
    if (lenient(packet)) begin
      judge_lenient(packet);
      return;
    end

    // bytes checked one by one
    for (int b = 0; b < length; b++) begin
      expected_byte = field(packet, P_EXPECT + b)[7:0];
      mask_byte = field(packet, P_EXPECT + b)[15:8];
      if (((seen_bytes[packet][b] ^ expected_byte) & mask_byte) != 8'h00 || $isunknown(seen_bytes[packet][b] & mask_byte)) begin
        if (!(b == 7 && field(packet, P_STATUS_ALT)[8] && seen_bytes[packet][b] == field(packet, P_STATUS_ALT)[7:0])) begin
          $display("ERROR ring: packet %0d (%s) byte %0d is %02h, expected %02h", packet, describe(packet), b,
                   seen_bytes[packet][b], expected_byte);
          errors++;
        end
      end
    end

    // read data that may take one of several values
    mode = int'(field(packet, P_MODE));
    if (mode != VALUE_BYTES && length >= 7) begin
      value = {seen_bytes[packet][3], seen_bytes[packet][4], seen_bytes[packet][5], seen_bytes[packet][6]};
      if (mode == VALUE_RANGE) good = value >= field(packet, P_VALUE_A) && value <= field(packet, P_VALUE_B);
      else good = value == field(packet, P_VALUE_A) || value == field(packet, P_VALUE_B);
      if (!good && !(length == 8 && field(packet, P_STATUS_ALT)[8] && seen_bytes[packet][7] == field(packet, P_STATUS_ALT)[7:0])) begin
        $display("ERROR ring: packet %0d (%s) read %08h, expected %s %08h and %08h", packet, describe(packet), value,
                 mode == VALUE_RANGE ? "between" : "either", field(packet, P_VALUE_A), field(packet, P_VALUE_B));
        errors++;
      end
    end
  endfunction

  function automatic string describe(int packet);
    return $sformatf("node %02h command %02h address %02h", field(packet, P_BYTES)[7:0], field(packet, P_BYTES + 1)[7:0],
                     field(packet, P_BYTES + 2)[7:0]);
  endfunction

  initial begin
    for (int c = 0; c < HISTORY; c++) begin
      driven_packet[c] = -1;
      driven_byte[c] = 0;
    end
    packets_checked = 0;
    for (int p = 0; p < MAX_PACKETS; p++) packet_cut[p] = 1'b0;
  end

endmodule
