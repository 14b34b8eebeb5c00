// Ring node registers

module ring_regs
  import ring_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   read_address,
  output logic [31:0]  read_data,
  output logic [2:0]   read_code,
  input  logic         write_strobe,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,
  output logic [2:0]   write_code,
  input  logic         packet_active,
  input  logic         core_up,
  output logic [577:0] config_bits,
  output logic         cfg_req,
  input  logic         cfg_done,
  output logic         status_req,
  input  logic         status_done,
  input  logic         status_ok,
  input  logic         status_copy_valid,
  input  logic [143:0] status_data,
  output logic         rb_req,
  output logic [5:0]   rb_chain,
  input  logic         rb_done,
  input  logic         rb_ok,
  input  logic         rb_valid,
  input  logic [511:0] rb_data
);

  logic         write_accept;
  logic [1:0]   control;
  logic [31:0]  config_word [19];
  logic [31:0]  word_data [16];
  logic         dirty;
  logic         status_loaded;
  logic         status_fresh;
  logic         status_good;
  logic         status_core_valid;
  logic [143:0] status_copy;
  logic         status_register;
  logic         status_readable;
  logic         rb_idle;
  logic         rb_answered;
  logic         rb_answer_ok;
  logic         rb_answer_valid;
  logic         rb_ready;
  logic         rb_chain_valid;
  logic         words_loaded;
  logic         words_enable;
  logic         status_enable;
  logic         status_gclk;
  logic         words_gclk;

  assign write_accept = write_strobe && (write_code == CODE_DONE);

  // Hold 0x01 to 0x12 behind one gate each
  for (genvar index = 0; index < 18; index++) begin : g_config
    logic        gclk;
    logic [31:0] value;

    cal_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst || (write_accept && (write_address == 8'(index + 1)))),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        value <= CONFIG_RESET[32*index +: 32];
      end else begin
        value <= write_data;
      end
    end

    assign config_word[index] = value;
    assign config_bits[32*index +: 32] = value;
  end

  // Keep control bits 1:0 only
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= CONFIG_RESET[577:576];
    end else if (write_accept && (write_address == 8'h13)) begin
      control <= write_data[1:0];
    end
  end

  assign config_word[18] = {30'd0, control};
  assign config_bits[577:576] = control;

  // Send the configuration when no write can land before the core has taken it
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req <= 1'b0;
      dirty <= 1'b1;
    end else begin
      if (!cfg_req && !cfg_done && dirty && core_up && !packet_active) begin
        cfg_req <= 1'b1;
        dirty <= 1'b0;
      end else if (cfg_req && cfg_done) begin
        cfg_req <= 1'b0;
      end
      if (write_accept && (write_address >= 8'h01) && (write_address <= 8'h13)) begin
        dirty <= 1'b1;
      end
      if (status_fresh && (!status_good || !status_core_valid)) begin
        dirty <= 1'b1;
      end
    end
  end

  // Refresh the status copy continuously
  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
      status_fresh <= 1'b0;
      status_loaded <= 1'b0;
    end else begin
      status_fresh <= status_req && status_done;
      if (!status_req && !status_done) begin
        status_req <= 1'b1;
      end else if (status_req && status_done) begin
        status_req <= 1'b0;
        status_loaded <= 1'b1;
      end
    end
  end

  assign status_enable = status_req && status_done;

  cal_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (status_enable),
    .test_enable(scan_en),
    .gclk       (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    status_good <= status_ok;
    status_core_valid <= status_copy_valid;
    status_copy <= status_data;
  end

  assign status_readable = core_up && status_loaded && status_good;

  // Run the readback request
  assign rb_idle = !rb_req && !rb_done && !rb_answered;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_req <= 1'b0;
      rb_chain <= 6'd0;
      rb_answered <= 1'b0;
      rb_ready <= 1'b0;
      rb_chain_valid <= 1'b0;
      words_loaded <= 1'b0;
    end else begin
      rb_answered <= rb_req && rb_done;
      if (write_accept && (write_address == 8'h18)) begin
        rb_req <= 1'b1;
        rb_chain <= write_data[5:0];
        rb_ready <= 1'b0;
        rb_chain_valid <= 1'b0;
      end else if (rb_req && rb_done) begin
        rb_req <= 1'b0;
      end
      if (rb_answered && rb_answer_ok) begin
        rb_ready <= 1'b1;
        rb_chain_valid <= rb_answer_valid;
        words_loaded <= 1'b1;
      end
    end
  end

  // Take the answer flags first, and the record one cycle later
  always_ff @(posedge clk) begin
    if (rb_req && rb_done) begin
      rb_answer_ok <= rb_ok;
      rb_answer_valid <= rb_valid;
    end
  end

  assign words_enable = rb_answered && rb_answer_ok;

  cal_clock_gate u_words_gate (
    .clk        (clk),
    .enable     (words_enable),
    .test_enable(scan_en),
    .gclk       (words_gclk)
  );

  for (genvar index = 0; index < 16; index++) begin : g_words
    always_ff @(posedge words_gclk) begin
      word_data[index] <= rb_data[32*index +: 32];
    end
  end

  // Select the read value
  always_comb begin
    read_data = 32'd0;
    if (read_address == 8'h00) begin
      read_data = ID;
    end else if (read_address <= 8'h13) begin
      read_data = config_word[read_address[4:0] - 5'd1];
    end else if (read_address <= 8'h17) begin
      case (read_address[1:0])
        2'd0: read_data = {16'd0, status_copy[15:0]};
        2'd1: read_data = status_copy[47:16];
        2'd2: read_data = status_copy[79:48];
        default: read_data = status_copy[111:80];
      endcase
    end else if (read_address == 8'h18) begin
      read_data = {26'd0, rb_chain};
    end else if (read_address == 8'h19) begin
      read_data = {29'd0, rb_req || rb_answered, rb_chain_valid, rb_ready};
    end else if (read_address == 8'h1B) begin
      read_data = status_copy[143:112];
    end else if ((read_address[7:4] == 4'h2) && words_loaded) begin
      read_data = word_data[read_address[3:0]];
    end
  end

  assign status_register = ((read_address >= 8'h14) && (read_address <= 8'h17)) || (read_address == 8'h1B);

  always_comb begin
    if ((read_address > 8'h2F) || ((read_address > 8'h19) && (read_address < 8'h20) && (read_address != 8'h1B))) begin
      read_code = CODE_NO_REGISTER;
    end else if (status_register && !status_readable) begin
      read_code = CODE_CORE_NOT_READY;
    end else begin
      read_code = CODE_DONE;
    end
  end

  // Check a write against the register map
  always_comb begin
    if ((write_address > 8'h2F) || ((write_address > 8'h19) && (write_address < 8'h20) && (write_address != 8'h1B))) begin
      write_code = CODE_NO_REGISTER;
    end else if ((write_address == 8'h00) || (write_address >= 8'h19) ||
                 ((write_address >= 8'h14) && (write_address <= 8'h17))) begin
      write_code = CODE_READ_ONLY;
    end else if ((write_address == 8'h18) && !core_up) begin
      write_code = CODE_CORE_NOT_READY;
    end else if ((write_address == 8'h18) && !rb_idle) begin
      write_code = CODE_BUSY;
    end else begin
      write_code = CODE_DONE;
    end
  end

endmodule
