// Filter engine

module ekf_engine
  import ekf_pkg::*;
#(
  parameter int FMA_COUNT = 2,
  parameter int FMA_LATENCY = 4,
  parameter int SINCOS_LATENCY = 31,
  parameter int VECTOR_LATENCY = 39,
  parameter int SEED_LATENCY = 1,
  parameter int FROM_INT_LATENCY = 2,
  parameter int TO_FIXED_LATENCY = 2,
  parameter int MISC_LATENCY = 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,
  input  logic          abort,
  input  logic [607:0]  cfg,
  input  logic          visit_ready,
  input  logic [5:0]    visit_chain,
  input  logic [31:0]   visit_time,
  input  logic [31:0]   visit_epoch,
  input  logic [15:0]   visit_dropped,
  output logic          visit_take,
  output logic          corr_start,
  output logic [7:0]    corr_delay_int,
  output logic [15:0]   corr_delay_frac,
  input  logic          corr_done,
  input  logic [383:0]  corr_acc,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [15:0]   out_gain_i,
  output logic [15:0]   out_gain_q,
  output logic [15:0]   out_delay,
  output logic [5:0]    out_chain,
  output logic [31:0]   out_time,
  output logic          ram_ce,
  output logic          ram_we,
  output logic [5:0]    ram_addr,
  output logic [511:0]  ram_wdata,
  input  logic [511:0]  ram_rdata,
  input  logic          rb_req,
  input  logic [5:0]    rb_chain,
  output logic          rb_ack,
  output logic          rb_valid,
  output logic [511:0]  rb_data,
  output logic [63:0]   chain_valid,
  output logic [31:0]   visits,
  output logic [31:0]   rejected,
  output logic [15:0]   dropped,
  output logic          engine_idle
);

  localparam int LANES = FMA_COUNT;
  localparam int PORTS = FMA_COUNT + 1;

  // Aborted operations leave the units with the reset
  logic unit_rst;
  assign unit_rst = rst | abort;

  logic [1023:0] registers;
  logic [1023:0] operands;
  logic [31:0] init_delay;
  logic [31:0] var_floor;
  logic acquire_enable;
  logic gate_off;
  logic config_load;
  logic record_load;
  logic floor_pulse;
  logic end_pulse;
  logic program_start;
  logic acc_ready;
  logic restart;
  logic low;
  logic raised;
  logic outside;
  logic mismatch;
  logic unsettled;
  logic close;
  logic still;
  logic valid_write;
  logic [CHAIN_STATE_BITS-1:0] state_value;
  logic [64*CHAIN_STATE_BITS-1:0] chain_state;
  logic ram_read;
  logic ram_write;
  logic [5:0] chain;
  logic [31:0] time_word;
  logic [31:0] epoch_word;
  logic [31:0] corr_delay;
  logic convert_valid;
  logic [31:0] convert_value;

  // Issue and operand stage signals
  logic [LANES*ADDRESS_WIDTH-1:0] rom_address;
  instruction_t [LANES-1:0] rom_word;
  logic [LANES-1:0] lane_valid;
  instruction_t [LANES-1:0] lane_op;
  logic [LANES*3-1:0] lane_early;
  logic [LANES*3-1:0] lane_late;
  logic [LANES*6-1:0] lane_port;
  logic aux_valid;
  instruction_t aux_op;
  logic [1:0] aux_early;
  logic [3:0] aux_early_port;
  logic aux_write_valid;
  logic [5:0] aux_write_dest;
  logic [2:0] aux_write_unit;
  logic aux_write_second;

  // Unit signals
  logic [LANES-1:0] fma_valid;
  logic [LANES*2-1:0] fma_op;
  logic [LANES*32-1:0] fma_a;
  logic [LANES*32-1:0] fma_b;
  logic [LANES*32-1:0] fma_c;
  logic [LANES*5-1:0] fma_tag;
  logic [LANES-1:0] fma_out_valid;
  logic [LANES*32-1:0] fma_result;
  logic [LANES*5-1:0] fma_out_tag;
  logic [5:0] unit_valid;
  logic [47:0] unit_a;
  logic [31:0] unit_b;
  logic [7:0] unit_func;
  logic sincos_busy;
  logic sincos_valid;
  logic [31:0] sincos_first;
  logic [31:0] sincos_second;
  logic seed_valid;
  logic [31:0] seed_result;
  logic from_int_valid;
  logic [31:0] from_int_result;
  logic to_fixed_in_valid;
  logic [31:0] to_fixed_a;
  logic [4:0] to_fixed_frac;
  logic [4:0] to_fixed_msb;
  logic to_fixed_valid;
  logic [31:0] to_fixed_result;
  logic misc_valid;
  logic [31:0] misc_result;
  logic [31:0] integer_result;
  logic integer_flag;
  logic integer_close;
  logic integer_below;
  logic [31:0] aux_data;
  logic [PORTS-1:0] write_valid;
  logic [PORTS*5-1:0] write_dest;
  logic [PORTS*32-1:0] write_data;

  ekf_sequencer #(
    .TO_FIXED_LATENCY(TO_FIXED_LATENCY)
  ) sequencer (
    .clk            (clk),
    .rst            (rst),
    .abort          (abort),
    .visit_ready    (visit_ready),
    .visit_chain    (visit_chain),
    .visit_time     (visit_time),
    .visit_epoch    (visit_epoch),
    .visit_dropped  (visit_dropped),
    .visit_take     (visit_take),
    .chain_valid    (chain_valid),
    .chain_state    (chain_state),
    .valid_write    (valid_write),
    .state_value    (state_value),
    .config_load    (config_load),
    .init_delay     (init_delay),
    .registers      (registers),
    .record_load    (record_load),
    .convert_valid  (convert_valid),
    .convert_value  (convert_value),
    .convert_result (to_fixed_result),
    .corr_start     (corr_start),
    .corr_delay_int (corr_delay_int),
    .corr_delay_frac(corr_delay_frac),
    .corr_delay     (corr_delay),
    .corr_done      (corr_done),
    .program_start  (program_start),
    .acc_ready      (acc_ready),
    .end_pulse      (end_pulse),
    .restart        (restart),
    .low            (low),
    .raised         (raised),
    .outside        (outside),
    .mismatch       (mismatch),
    .unsettled      (unsettled),
    .close          (close),
    .still          (still),
    .gate_off       (gate_off),
    .acquire        (acquire_enable),
    .result_valid   (aux_write_valid && aux_write_dest[5]),
    .result_dest    (aux_write_dest[1:0]),
    .result_data    (aux_data),
    .ram_read       (ram_read),
    .ram_write      (ram_write),
    .chain          (chain),
    .time_word      (time_word),
    .epoch_word     (epoch_word),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_gain_i     (out_gain_i),
    .out_gain_q     (out_gain_q),
    .out_delay      (out_delay),
    .out_time       (out_time),
    .visits         (visits),
    .rejected       (rejected),
    .dropped        (dropped),
    .engine_idle    (engine_idle)
  );

  assign out_chain = chain;

  ekf_chain_valid valid_bits (
    .clk        (clk),
    .clear_all  (rst | abort),
    .write      (valid_write),
    .write_chain(chain),
    .write_state(state_value),
    .valid      (chain_valid),
    .state      (chain_state)
  );

  ekf_config configuration (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .load       (config_load),
    .cfg        (cfg),
    .visit_time (time_word),
    .visit_epoch(epoch_word),
    .corr_delay (corr_delay),
    .operands   (operands),
    .init_delay (init_delay),
    .var_floor  (var_floor),
    .acquire    (acquire_enable),
    .gate_off   (gate_off)
  );

  ekf_state_port state_port (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .abort       (abort),
    .filter_read (ram_read),
    .filter_write(ram_write),
    .filter_chain(ram_read ? visit_chain : chain),
    .record      ({epoch_word, time_word, registers[447:0]}),
    .chain_valid (chain_valid),
    .rb_req      (rb_req),
    .rb_chain    (rb_chain),
    .rb_ack      (rb_ack),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .ram_ce      (ram_ce),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (ram_rdata)
  );

  // Microsequence, one ROM port for each instruction of the window
  for (genvar m = 0; m < LANES; m++) begin : g_rom
    ekf_program program_rom (
      .address(rom_address[m*ADDRESS_WIDTH +: ADDRESS_WIDTH]),
      .word   (rom_word[m])
    );
  end

  ekf_issue #(
    .LANES           (LANES),
    .FMA_LATENCY     (FMA_LATENCY),
    .SINCOS_LATENCY  (SINCOS_LATENCY),
    .VECTOR_LATENCY  (VECTOR_LATENCY),
    .SEED_LATENCY    (SEED_LATENCY),
    .FROM_INT_LATENCY(FROM_INT_LATENCY),
    .TO_FIXED_LATENCY(TO_FIXED_LATENCY),
    .MISC_LATENCY    (MISC_LATENCY),
    .INTEGER_LATENCY (1)
  ) issue_stage (
    .clk             (clk),
    .rst             (unit_rst),
    .start           (program_start),
    .acc_ready       (acc_ready),
    .acquire_enable  (acquire_enable),
    .integer_flag    (integer_flag),
    .integer_close   (integer_close),
    .integer_below   (integer_below),
    .rom_address     (rom_address),
    .rom_word        (rom_word),
    .lane_valid      (lane_valid),
    .lane_op         (lane_op),
    .lane_early      (lane_early),
    .lane_late       (lane_late),
    .lane_port       (lane_port),
    .aux_valid       (aux_valid),
    .aux_op          (aux_op),
    .aux_early       (aux_early),
    .aux_early_port  (aux_early_port),
    .aux_write_valid (aux_write_valid),
    .aux_write_dest  (aux_write_dest),
    .aux_write_unit  (aux_write_unit),
    .aux_write_second(aux_write_second),
    .floor_pulse     (floor_pulse),
    .end_pulse       (end_pulse),
    .restart         (restart),
    .low             (low),
    .raised          (raised),
    .outside         (outside),
    .mismatch        (mismatch),
    .unsettled       (unsettled),
    .close           (close),
    .still           (still)
  );

  // Result ports: one for each FMA, then the shared one
  for (genvar j = 0; j < LANES; j++) begin : g_port
    assign write_valid[j] = fma_out_valid[j];
    assign write_dest[j*5 +: 5] = fma_out_tag[j*5 +: 5];
    assign write_data[j*32 +: 32] = fma_result[j*32 +: 32];
  end
  assign write_valid[LANES] = aux_write_valid && !aux_write_dest[5];
  assign write_dest[LANES*5 +: 5] = aux_write_dest[4:0];
  assign write_data[LANES*32 +: 32] = aux_data;

  always_comb begin
    case (aux_write_unit)
      UNIT_SINCOS: aux_data = aux_write_second ? sincos_second : sincos_first;
      UNIT_SEED: aux_data = seed_result;
      UNIT_FROM_INT: aux_data = from_int_result;
      UNIT_TO_FIXED: aux_data = to_fixed_result;
      UNIT_MISC: aux_data = misc_result;
      default: aux_data = integer_result;
    endcase
  end

  ekf_regfile #(
    .PORTS(PORTS)
  ) register_file (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .write_valid(write_valid),
    .write_dest (write_dest),
    .write_data (write_data),
    .load       (record_load),
    .load_data  (ram_rdata),
    .floor      (floor_pulse),
    .var_floor  (var_floor),
    .registers  (registers)
  );

  ekf_operands #(
    .LANES(LANES)
  ) operand_stage (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .registers     (registers),
    .operands      (operands),
    .port_data     (write_data),
    .corr_acc      (corr_acc),
    .lane_valid    (lane_valid),
    .lane_op       (lane_op),
    .lane_early    (lane_early),
    .lane_late     (lane_late),
    .lane_port     (lane_port),
    .aux_valid     (aux_valid),
    .aux_op        (aux_op),
    .aux_early     (aux_early),
    .aux_early_port(aux_early_port),
    .fma_valid     (fma_valid),
    .fma_op        (fma_op),
    .fma_a         (fma_a),
    .fma_b         (fma_b),
    .fma_c         (fma_c),
    .fma_tag       (fma_tag),
    .unit_valid    (unit_valid),
    .unit_a        (unit_a),
    .unit_b        (unit_b),
    .unit_func     (unit_func)
  );

  // Arithmetic units
  for (genvar j = 0; j < LANES; j++) begin : g_fma
    fp_fma #(
      .TAG_WIDTH(5)
    ) fma (
      .clk       (clk),
      .rst       (unit_rst),
      .scan_en   (test_en),
      .in_valid  (fma_valid[j]),
      .in_op     (fma_op[j*2 +: 2]),
      .in_a      (fma_a[j*32 +: 32]),
      .in_b      (fma_b[j*32 +: 32]),
      .in_c      (fma_c[j*32 +: 32]),
      .in_tag    (fma_tag[j*5 +: 5]),
      .out_valid (fma_out_valid[j]),
      .out_result(fma_result[j*32 +: 32]),
      .out_tag   (fma_out_tag[j*5 +: 5])
    );
  end

  // The sine/cosine unit holds its results until its next operation
  fp_sincos sincos (
    .clk      (clk),
    .rst      (unit_rst),
    .scan_en  (test_en),
    .in_valid (unit_valid[UNIT_SINCOS]),
    .in_vector(unit_func[0]),
    .in_a     (unit_a[31:0]),
    .in_b     (unit_b),
    .busy     (sincos_busy),
    .out_valid(sincos_valid),
    .out_a    (sincos_first),
    .out_b    (sincos_second)
  );

  fp_recip_seed seed (
    .clk       (clk),
    .rst       (unit_rst),
    .scan_en   (test_en),
    .in_valid  (unit_valid[UNIT_SEED]),
    .in_a      (unit_a[31:0]),
    .out_valid (seed_valid),
    .out_result(seed_result)
  );

  fp_from_int from_int (
    .clk       (clk),
    .rst       (unit_rst),
    .scan_en   (test_en),
    .in_valid  (unit_valid[UNIT_FROM_INT]),
    .in_value  (unit_a),
    .out_valid (from_int_valid),
    .out_result(from_int_result)
  );

  // The sequencer converts the correlator delay before the program starts
  assign to_fixed_in_valid = unit_valid[UNIT_TO_FIXED] || convert_valid;
  assign to_fixed_a = convert_valid ? convert_value : unit_a[31:0];
  assign to_fixed_frac = convert_valid ? 5'd16 : unit_func[4:0];
  assign to_fixed_msb = convert_valid || unit_func[5] ? 5'd31 : 5'd15;

  fp_to_fixed to_fixed (
    .clk       (clk),
    .rst       (unit_rst),
    .scan_en   (test_en),
    .in_valid  (to_fixed_in_valid),
    .in_a      (to_fixed_a),
    .in_frac   (to_fixed_frac),
    .in_msb    (to_fixed_msb),
    .out_valid (to_fixed_valid),
    .out_result(to_fixed_result)
  );

  fp_misc misc (
    .clk       (clk),
    .rst       (unit_rst),
    .scan_en   (test_en),
    .in_valid  (unit_valid[UNIT_MISC]),
    .in_op     (unit_func[2:0]),
    .in_a      (unit_a[31:0]),
    .in_b      (unit_b),
    .out_valid (misc_valid),
    .out_result(misc_result),
    .out_less  (),
    .out_finite()
  );

  ekf_integer integer_unit (
    .clk        (clk),
    .in_valid   (unit_valid[UNIT_INTEGER]),
    .op         (unit_func),
    .a          (unit_a[31:0]),
    .b          (unit_b),
    .chain_valid(chain_valid[chain]),
    .result     (integer_result),
    .flag       (integer_flag),
    .close      (integer_close),
    .below      (integer_below)
  );

  // Check that every unit delivers in the cycle that the schedule expects
  always_ff @(posedge clk) begin
    if (!unit_rst && aux_write_valid) begin
      case (aux_write_unit)
        UNIT_SINCOS: assert (aux_write_second || sincos_valid);
        UNIT_SEED: assert (seed_valid);
        UNIT_FROM_INT: assert (from_int_valid);
        UNIT_TO_FIXED: assert (to_fixed_valid);
        UNIT_MISC: assert (misc_valid);
        default: ;
      endcase
    end
    if (!unit_rst) begin
      assert (!(unit_valid[UNIT_SINCOS] && sincos_busy));
    end
  end

endmodule
