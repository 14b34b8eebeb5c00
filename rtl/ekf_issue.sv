// Filter issue stage

module ekf_issue
  import ekf_pkg::*;
#(
  parameter int LANES = 2,
  parameter int FMA_LATENCY = 4,
  parameter int SINCOS_LATENCY = 31,
  parameter int VECTOR_LATENCY = 39,
  parameter int SEED_LATENCY = 1,
  parameter int FROM_INT_LATENCY = 2,
  parameter int TO_FIXED_LATENCY = 2,
  parameter int MISC_LATENCY = 1,
  parameter int INTEGER_LATENCY = 1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            start,
  input  logic                            acc_ready,
  input  logic                            acquire_enable,
  input  logic                            integer_flag,
  input  logic                            integer_close,
  input  logic                            integer_below,
  output logic [LANES*ADDRESS_WIDTH-1:0]  rom_address,
  input  instruction_t [LANES-1:0]        rom_word,
  output logic [LANES-1:0]                lane_valid,
  output instruction_t [LANES-1:0]        lane_op,
  output logic [LANES*3-1:0]              lane_early,
  output logic [LANES*3-1:0]              lane_late,
  output logic [LANES*6-1:0]              lane_port,
  output logic                            aux_valid,
  output instruction_t                    aux_op,
  output logic [1:0]                      aux_early,
  output logic [3:0]                      aux_early_port,
  output logic                            aux_write_valid,
  output logic [5:0]                      aux_write_dest,
  output logic [2:0]                      aux_write_unit,
  output logic                            aux_write_second,
  output logic                            floor_pulse,
  output logic                            end_pulse,
  output logic                            restart,
  output logic                            low,
  output logic                            raised,
  output logic                            outside,
  output logic                            mismatch,
  output logic                            unsettled,
  output logic                            close,
  output logic                            still
);

  localparam int SHORT_LATENCY = FROM_INT_LATENCY > TO_FIXED_LATENCY ? FROM_INT_LATENCY : TO_FIXED_LATENCY;
  localparam int DEPTH = SHORT_LATENCY + 3;
  localparam logic [1:0] AUX_PORT = 2'(LANES);
  localparam logic [1:0] FLAG_NONE = 2'd0;
  localparam logic [1:0] FLAG_RESTART = 2'd1;
  localparam logic [1:0] FLAG_LOW = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [5:0] dest;
    logic [2:0] unit;
    logic [1:0] flag;
  } slot_t;

  // Window of the next instructions, in program order, with the jumps decoded at fetch
  instruction_t window [LANES];
  logic [LANES-1:0] window_jump;
  logic [3:0] window_condition [LANES];
  logic running;
  logic [ADDRESS_WIDTH-1:0] fetch_address;

  // Cycles until the pending result of each register reaches its port, and the port
  logic [5:0] count [32];
  logic [1:0] port_of [32];
  slot_t schedule [DEPTH];
  logic flag_pending;

  // The sine/cosine unit writes its two results outside the schedule, in consecutive cycles
  logic sincos_active;
  logic [5:0] sincos_wait;
  logic [5:0] sincos_first;
  logic [5:0] sincos_second;
  logic sincos_write_first;
  logic sincos_write_second;
  logic sincos_second_pending;

  // Decoded window
  logic [LANES-1:0] is_fma;
  logic [LANES-1:0] is_aux;
  logic [LANES-1:0] is_control;
  logic [LANES-1:0] uses_a;
  logic [LANES-1:0] uses_b;
  logic [LANES-1:0] uses_c;
  logic [LANES-1:0] writes;
  logic [LANES-1:0] writes_second;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] issue;
  logic [5:0] latency [LANES];
  logic [2:0] unit [LANES];
  logic [1:0] flag_of [LANES];
  logic [1:0] issued;
  logic jump_taken;
  logic end_issue;
  logic floor_issue;
  logic control_ok;
  logic condition;
  logic p_settled;
  logic all_settled;

  // Decode every slot
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      is_fma[i] = window[i].kind == KIND_FMA;
      is_aux[i] = window[i].kind >= KIND_SINCOS && window[i].kind <= KIND_INTEGER;
      is_control[i] = !is_fma[i] && !is_aux[i];
      uses_a[i] = is_fma[i] || (is_aux[i] && !(window[i].kind == KIND_FROM_INT && window[i].func[1:0] == FROM_ACC[1:0]));
      uses_b[i] = is_fma[i] || window[i].kind == KIND_MISC || window[i].kind == KIND_INTEGER
                  || (window[i].kind == KIND_SINCOS && window[i].func[0]);
      uses_c[i] = is_fma[i];
      writes[i] = is_fma[i] || (is_aux[i] && !(window[i].kind == KIND_INTEGER
                  && (window[i].func == INT_AGE || window[i].func == INT_LESS)));
      writes_second[i] = window[i].kind == KIND_SINCOS;
      flag_of[i] = FLAG_NONE;
      if (window[i].kind == KIND_INTEGER && window[i].func == INT_AGE) begin
        flag_of[i] = FLAG_RESTART;
      end
      if (window[i].kind == KIND_INTEGER && window[i].func == INT_LESS) begin
        flag_of[i] = FLAG_LOW;
      end
      case (window[i].kind)
        KIND_SINCOS: begin
          latency[i] = window[i].func[0] ? 6'(VECTOR_LATENCY) : 6'(SINCOS_LATENCY);
          unit[i] = UNIT_SINCOS;
        end
        KIND_SEED: begin
          latency[i] = 6'(SEED_LATENCY);
          unit[i] = UNIT_SEED;
        end
        KIND_FROM_INT: begin
          latency[i] = 6'(FROM_INT_LATENCY);
          unit[i] = UNIT_FROM_INT;
        end
        KIND_TO_FIXED: begin
          latency[i] = 6'(TO_FIXED_LATENCY);
          unit[i] = UNIT_TO_FIXED;
        end
        KIND_MISC: begin
          latency[i] = 6'(MISC_LATENCY);
          unit[i] = UNIT_MISC;
        end
        KIND_INTEGER: begin
          latency[i] = 6'(INTEGER_LATENCY);
          unit[i] = UNIT_INTEGER;
        end
        default: begin
          latency[i] = 6'(FMA_LATENCY);
          unit[i] = UNIT_SINCOS;
        end
      endcase
    end
  end

  // Settle checks for the control instructions
  always_comb begin
    flag_pending = 1'b0;
    for (int p = 0; p < DEPTH; p++) begin
      flag_pending = flag_pending | (schedule[p].valid && schedule[p].flag != FLAG_NONE);
    end
    p_settled = 1'b1;
    for (int r = 4; r < 14; r++) begin
      p_settled = p_settled && count[r] == 6'd0;
    end
    all_settled = !sincos_active;
    for (int r = 0; r < 32; r++) begin
      all_settled = all_settled && count[r] == 6'd0;
    end
    for (int p = 0; p < DEPTH; p++) begin
      all_settled = all_settled && !schedule[p].valid;
    end
  end

  always_comb begin
    condition = window_condition[0][0] || (window_condition[0][1] && restart) || (window_condition[0][2] && low)
                || (window_condition[0][3] && restart && acquire_enable);
    case (window[0].kind)
      KIND_JUMP: control_ok = !flag_pending;
      KIND_WAIT: control_ok = acc_ready;
      KIND_FLOOR: control_ok = p_settled;
      default: control_ok = all_settled;
    endcase
  end

  // Issue in program order up to the first instruction that is not ready
  always_comb begin
    logic [5:0] dest;
    logic [5:0] second;
    logic hazard;
    logic earlier_aux;
    logic source_ok;
    logic fma_source;
    for (int i = 0; i < LANES; i++) begin
      dest = window[i].dest;
      second = window[i].c;
      fma_source = is_fma[i];
      hazard = 1'b0;
      earlier_aux = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (writes[j] && !window[j].dest[5]) begin
          hazard = hazard || (uses_a[i] && window[i].a == window[j].dest)
                          || (uses_b[i] && window[i].b == window[j].dest)
                          || (uses_c[i] && window[i].c == window[j].dest)
                          || (writes[i] && dest == window[j].dest)
                          || (writes_second[i] && second == window[j].dest);
        end
        if (writes_second[j]) begin
          hazard = hazard || (uses_a[i] && window[i].a == window[j].c)
                          || (uses_b[i] && window[i].b == window[j].c)
                          || (uses_c[i] && window[i].c == window[j].c)
                          || (writes[i] && dest == window[j].c);
        end
        earlier_aux = earlier_aux || is_aux[j];
      end
      source_ok = 1'b1;
      if (uses_a[i] && !window[i].a[5]) begin
        source_ok = source_ok && (count[window[i].a[4:0]] <= 6'd1
                    || (fma_source && count[window[i].a[4:0]] == 6'd2 && port_of[window[i].a[4:0]] != AUX_PORT));
      end
      if (uses_b[i] && !window[i].b[5]) begin
        source_ok = source_ok && (count[window[i].b[4:0]] <= 6'd1
                    || (fma_source && count[window[i].b[4:0]] == 6'd2 && port_of[window[i].b[4:0]] != AUX_PORT));
      end
      if (uses_c[i] && !window[i].c[5]) begin
        source_ok = source_ok && (count[window[i].c[4:0]] <= 6'd1
                    || (fma_source && count[window[i].c[4:0]] == 6'd2 && port_of[window[i].c[4:0]] != AUX_PORT));
      end
      if (writes[i] && !dest[5]) begin
        source_ok = source_ok && count[dest[4:0]] <= 6'd1;
      end
      if (writes_second[i]) begin
        source_ok = source_ok && count[second[4:0]] <= 6'd1 && !sincos_active;
      end else if (is_aux[i]) begin
        source_ok = source_ok && slot_free(latency[i] + 6'd2)
                    && !(sincos_active && (sincos_wait == latency[i] + 6'd2 || sincos_wait == latency[i] + 6'd1));
      end
      if (is_aux[i]) begin
        source_ok = source_ok && !earlier_aux;
      end
      if (is_control[i]) begin
        ready[i] = running && i == 0 && control_ok;
      end else begin
        ready[i] = running && source_ok && !hazard && !is_control[0];
      end
    end
  end

  always_comb begin
    logic in_order;
    in_order = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      in_order = in_order && ready[i];
      issue[i] = in_order;
    end
    issued = '0;
    for (int i = 0; i < LANES; i++) begin
      issued = issued + 2'(issue[i]);
    end
  end

  // Take a jump from the decoded slot, so that the ROM address does not wait for the issue logic
  assign jump_taken = running && window_jump[0] && !flag_pending && condition;
  assign end_issue = issue[0] && window[0].kind == KIND_END;
  assign floor_issue = issue[0] && window[0].kind == KIND_FLOOR;

  // Read the instructions that refill the window
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      if (start) begin
        rom_address[m*ADDRESS_WIDTH +: ADDRESS_WIDTH] = ADDRESS_WIDTH'(m);
      end else if (jump_taken) begin
        rom_address[m*ADDRESS_WIDTH +: ADDRESS_WIDTH] = window[0].target + ADDRESS_WIDTH'(m);
      end else begin
        rom_address[m*ADDRESS_WIDTH +: ADDRESS_WIDTH] = fetch_address + ADDRESS_WIDTH'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      fetch_address <= '0;
    end else if (start) begin
      running <= 1'b1;
      fetch_address <= ADDRESS_WIDTH'(LANES);
    end else if (end_issue) begin
      running <= 1'b0;
    end else if (jump_taken) begin
      fetch_address <= window[0].target + ADDRESS_WIDTH'(LANES);
    end else begin
      fetch_address <= fetch_address + ADDRESS_WIDTH'(issued);
    end
  end

  // Shift the window by the number issued
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (start || jump_taken) begin
        window[i] <= rom_word[i];
        window_jump[i] <= rom_word[i].kind == KIND_JUMP;
        window_condition[i] <= condition_of(rom_word[i].func);
      end else begin
        for (int k = 0; k <= LANES; k++) begin
          if (int'(issued) == k && i + k < LANES) begin
            window[i] <= window[i + k];
            window_jump[i] <= window_jump[i + k];
            window_condition[i] <= window_condition[i + k];
          end else if (int'(issued) == k) begin
            window[i] <= rom_word[i + k - LANES];
            window_jump[i] <= rom_word[i + k - LANES].kind == KIND_JUMP;
            window_condition[i] <= condition_of(rom_word[i + k - LANES].func);
          end
        end
      end
    end
  end

  function automatic logic [3:0] condition_of(logic [7:0] func);
    case (func)
      JUMP_RESTART: return 4'b0010;
      JUMP_LOW: return 4'b0100;
      JUMP_ACQUIRE: return 4'b1000;
      default: return 4'b0001;
    endcase
  endfunction

  // Scoreboard and result port schedule
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < 32; r++) begin
        count[r] <= '0;
        port_of[r] <= '0;
      end
      for (int p = 0; p < DEPTH; p++) begin
        schedule[p] <= '0;
      end
    end else begin
      for (int r = 0; r < 32; r++) begin
        if (count[r] != 6'd0) begin
          count[r] <= count[r] - 6'd1;
        end
      end
      for (int p = 0; p < DEPTH - 1; p++) begin
        schedule[p] <= schedule[p+1];
      end
      schedule[DEPTH-1] <= '0;
      for (int i = 0; i < LANES; i++) begin
        if (issue[i] && writes[i] && !window[i].dest[5]) begin
          count[window[i].dest[4:0]] <= latency[i] + 6'd1;
        end
        if (issue[i] && writes_second[i]) begin
          count[window[i].c[4:0]] <= latency[i] + 6'd2;
          port_of[window[i].c[4:0]] <= AUX_PORT;
        end
        if (issue[i] && is_aux[i] && writes[i] && !window[i].dest[5]) begin
          port_of[window[i].dest[4:0]] <= AUX_PORT;
        end
        if (issue[i] && is_aux[i] && !writes_second[i]) begin
          schedule[3'(latency[i] + 6'd1)] <= '{valid: 1'b1, dest: window[i].dest, unit: unit[i],
                                          flag: flag_of[i]};
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (issue[i] && is_fma[i]) begin
          port_of[window[i].dest[4:0]] <= 2'(lane_number(i));
        end
      end
    end
  end

  // Result port free in the given cycle from now
  function automatic logic slot_free(logic [5:0] cycles);
    logic free;
    free = 1'b1;
    for (int p = 0; p < DEPTH; p++) begin
      free = free && !(schedule[p].valid && cycles == 6'(p));
    end
    return free;
  endfunction

  // Track the one operation of the sine/cosine unit
  always_ff @(posedge clk) begin
    if (rst) begin
      sincos_active <= 1'b0;
      sincos_wait <= '0;
    end else begin
      if (sincos_wait != 6'd0) begin
        sincos_wait <= sincos_wait - 6'd1;
      end
      if (sincos_write_second) begin
        sincos_active <= 1'b0;
      end
      for (int i = 0; i < LANES; i++) begin
        if (issue[i] && writes_second[i]) begin
          sincos_active <= 1'b1;
          sincos_wait <= latency[i] + 6'd1;
          sincos_first <= window[i].dest;
          sincos_second <= window[i].c;
        end
      end
    end
  end

  assign sincos_write_first = sincos_active && sincos_wait == 6'd0 && !sincos_second_pending;
  assign sincos_write_second = sincos_active && sincos_second_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      sincos_second_pending <= 1'b0;
    end else begin
      sincos_second_pending <= sincos_write_first;
    end
  end

  // Lane of an issued FMA: the number of FMAs issued before it in this cycle
  function automatic int lane_number(int slot);
    int n;
    n = 0;
    for (int j = 0; j < slot; j++) begin
      n = n + int'(is_fma[j]);
    end
    return n;
  endfunction

  // Flags, cleared at the start of a visit
  always_ff @(posedge clk) begin
    if (rst || start) begin
      restart <= 1'b0;
      low <= 1'b0;
    end else if (schedule[0].valid && schedule[0].flag == FLAG_RESTART) begin
      restart <= integer_flag;
    end else if (schedule[0].valid && schedule[0].flag == FLAG_LOW && schedule[0].dest == FLAG_POWER_LOW) begin
      low <= low | integer_flag;
    end
  end

  // Gate flags, from compares that name them in the destination field
  always_ff @(posedge clk) begin
    if (rst || start) begin
      raised <= 1'b0;
      outside <= 1'b0;
      mismatch <= 1'b0;
      unsettled <= 1'b0;
      close <= 1'b0;
      still <= 1'b0;
    end else if (schedule[0].valid && schedule[0].flag == FLAG_LOW) begin
      // The delay step test's compare also tells whether the delay innovation lies within three
      // standard deviations of the delay noise (its operand y_d y_d C_gate - r_delay below zero), and
      // the check's whether 32 c < L
      if (schedule[0].dest == GATE_RAISED) begin
        raised <= integer_flag;
        still <= integer_below;
      end
      if (schedule[0].dest == GATE_OUTSIDE) begin
        outside <= integer_flag;
      end
      if (schedule[0].dest == GATE_MISMATCH) begin
        mismatch <= integer_flag;
        close <= integer_close;
      end
      if (schedule[0].dest == GATE_UNSETTLED) begin
        unsettled <= integer_flag;
      end
    end
  end

  assign aux_write_valid = (schedule[0].valid && schedule[0].flag == FLAG_NONE) || sincos_write_first
                           || sincos_write_second;
  assign aux_write_dest = sincos_write_first ? sincos_first : sincos_write_second ? sincos_second : schedule[0].dest;
  assign aux_write_unit = sincos_write_first || sincos_write_second ? UNIT_SINCOS : schedule[0].unit;
  assign aux_write_second = sincos_write_second;

  // Operand stage registers of the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      aux_valid <= 1'b0;
      floor_pulse <= 1'b0;
      end_pulse <= 1'b0;
    end else begin
      lane_valid <= '0;
      aux_valid <= 1'b0;
      floor_pulse <= floor_issue;
      end_pulse <= end_issue;
      for (int i = 0; i < LANES; i++) begin
        if (issue[i] && is_fma[i]) begin
          lane_valid[lane_number(i)] <= 1'b1;
        end
        if (issue[i] && is_aux[i]) begin
          aux_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (issue[i] && is_fma[i]) begin
        lane_op[lane_number(i)] <= window[i];
        lane_early[lane_number(i)*3 +: 3] <= {early(window[i].c), early(window[i].b), early(window[i].a)};
        lane_late[lane_number(i)*3 +: 3] <= {late(window[i].c), late(window[i].b), late(window[i].a)};
        lane_port[lane_number(i)*6 +: 6] <= {port_of[window[i].c[4:0]], port_of[window[i].b[4:0]],
                                             port_of[window[i].a[4:0]]};
      end
      if (issue[i] && is_aux[i]) begin
        aux_op <= window[i];
        aux_early <= {early(window[i].b), early(window[i].a)};
        aux_early_port <= {port_of[window[i].b[4:0]], port_of[window[i].a[4:0]]};
      end
    end
  end

  // Take a source from its port in the operand stage, or one cycle later at the unit
  function automatic logic early(logic [5:0] source);
    return !source[5] && count[source[4:0]] == 6'd1;
  endfunction

  function automatic logic late(logic [5:0] source);
    return !source[5] && count[source[4:0]] == 6'd2;
  endfunction

endmodule
