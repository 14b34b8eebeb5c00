// Correlator engine

module corr_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,
  input  logic         test_en,
  input  logic         corr_start,
  input  logic [15:0]  corr_delay_frac,
  input  logic         stream_valid,
  input  logic         stream_first,
  input  logic         stream_last,
  input  logic [31:0]  stream_fb,
  input  logic [31:0]  stream_ref,
  output logic         corr_done,
  output logic [383:0] corr_acc
);

  logic clear;

  assign clear = rst | abort;

  // track the visit and the sample window
  logic       busy;
  logic       window;
  logic       stream_term;
  logic [3:0] term_valid;
  logic [3:0] term_first;
  logic [3:0] term_last;

  assign stream_term = stream_valid & (stream_first | window);

  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
      window <= 1'b0;
      term_valid <= 4'd0;
      term_first <= 4'd0;
      term_last <= 4'd0;
      corr_done <= 1'b0;
    end else begin
      if (corr_start) begin
        busy <= 1'b1;
      end else if (corr_done) begin
        busy <= 1'b0;
      end
      if (stream_valid & stream_first) begin
        window <= 1'b1;
      end else if (stream_valid & stream_last) begin
        window <= 1'b0;
      end
      term_valid <= {term_valid[2:0], stream_term};
      term_first <= {term_first[2:0], stream_term & stream_first};
      term_last <= {term_last[2:0], stream_term & stream_last};
      corr_done <= term_valid[3] & term_last[3];
    end
  end

  // gate the datapath and the accumulators
  logic datapath_clk;
  logic accum_clk;

  cal_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (corr_start | busy | rst),
    .test_enable (test_en),
    .gclk        (datapath_clk)
  );

  cal_clock_gate u_accum_gate (
    .clk         (clk),
    .enable      (term_valid[3] | rst),
    .test_enable (test_en),
    .gclk        (accum_clk)
  );

  // weights
  logic [15:0] weight_a;
  logic [16:0] weight_b;
  logic [15:0] weight_c;
  logic [17:0] weight_d;

  corr_weights u_weights (
    .clk        (datapath_clk),
    .start      (corr_start),
    .delay_frac (corr_delay_frac),
    .weight_a   (weight_a),
    .weight_b   (weight_b),
    .weight_c   (weight_c),
    .weight_d   (weight_d)
  );

  // interpolate the reference
  logic signed [16:0] value_i;
  logic signed [16:0] value_q;
  logic signed [17:0] slope_i;
  logic signed [17:0] slope_q;

  corr_farrow u_farrow_i (
    .clk      (datapath_clk),
    .sample   (stream_ref[31:16]),
    .weight_a (weight_a),
    .weight_b (weight_b),
    .weight_c (weight_c),
    .weight_d (weight_d),
    .value    (value_i),
    .slope    (slope_i)
  );

  corr_farrow u_farrow_q (
    .clk      (datapath_clk),
    .sample   (stream_ref[15:0]),
    .weight_a (weight_a),
    .weight_b (weight_b),
    .weight_c (weight_c),
    .weight_d (weight_d),
    .value    (value_q),
    .slope    (slope_q)
  );

  // delay the feedback to the interpolated stage
  logic [31:0] fb_coef;
  logic [31:0] fb_product;
  logic [31:0] fb_interp;

  always_ff @(posedge datapath_clk) begin
    fb_coef <= stream_fb;
    fb_product <= fb_coef;
    fb_interp <= fb_product;
  end

  // complex products
  logic signed [32:0] prompt_ii;
  logic signed [32:0] prompt_qq;
  logic signed [32:0] prompt_qi;
  logic signed [32:0] prompt_iq;
  logic signed [33:0] deriv_ii;
  logic signed [33:0] deriv_qq;
  logic signed [33:0] deriv_qi;
  logic signed [33:0] deriv_iq;
  logic signed [34:0] cross_ii;
  logic signed [34:0] cross_qq;
  logic signed [34:0] cross_qi;
  logic signed [34:0] cross_iq;
  logic signed [33:0] ref_power_i;
  logic signed [33:0] ref_power_q;
  logic signed [35:0] deriv_power_i;
  logic signed [35:0] deriv_power_q;

  corr_cmul #(.X_BITS(16), .Y_BITS(17)) u_prompt (
    .clk        (datapath_clk),
    .x_i        (fb_interp[31:16]),
    .x_q        (fb_interp[15:0]),
    .y_i        (value_i),
    .y_q        (value_q),
    .product_ii (prompt_ii),
    .product_qq (prompt_qq),
    .product_qi (prompt_qi),
    .product_iq (prompt_iq)
  );

  corr_cmul #(.X_BITS(16), .Y_BITS(18)) u_deriv (
    .clk        (datapath_clk),
    .x_i        (fb_interp[31:16]),
    .x_q        (fb_interp[15:0]),
    .y_i        (slope_i),
    .y_q        (slope_q),
    .product_ii (deriv_ii),
    .product_qq (deriv_qq),
    .product_qi (deriv_qi),
    .product_iq (deriv_iq)
  );

  corr_cmul #(.X_BITS(17), .Y_BITS(18)) u_cross (
    .clk        (datapath_clk),
    .x_i        (value_i),
    .x_q        (value_q),
    .y_i        (slope_i),
    .y_q        (slope_q),
    .product_ii (cross_ii),
    .product_qq (cross_qq),
    .product_qi (cross_qi),
    .product_iq (cross_iq)
  );

  corr_power #(.BITS(17)) u_ref_power (
    .clk      (datapath_clk),
    .x_i      (value_i),
    .x_q      (value_q),
    .square_i (ref_power_i),
    .square_q (ref_power_q)
  );

  corr_power #(.BITS(18)) u_deriv_power (
    .clk      (datapath_clk),
    .x_i      (slope_i),
    .x_q      (slope_q),
    .square_i (deriv_power_i),
    .square_q (deriv_power_q)
  );

  // accumulators
  corr_accum #(.P_BITS(33), .SUBTRACT(1'b0)) u_prompt_i (
    .clk       (accum_clk),
    .load      (term_first[3]),
    .product_a (prompt_ii),
    .product_b (prompt_qq),
    .sum       (corr_acc[47:0])
  );

  corr_accum #(.P_BITS(33), .SUBTRACT(1'b1)) u_prompt_q (
    .clk       (accum_clk),
    .load      (term_first[3]),
    .product_a (prompt_qi),
    .product_b (prompt_iq),
    .sum       (corr_acc[95:48])
  );

  corr_accum #(.P_BITS(34), .SUBTRACT(1'b0)) u_deriv_i (
    .clk       (accum_clk),
    .load      (term_first[3]),
    .product_a (deriv_ii),
    .product_b (deriv_qq),
    .sum       (corr_acc[143:96])
  );

  corr_accum #(.P_BITS(34), .SUBTRACT(1'b1)) u_deriv_q (
    .clk       (accum_clk),
    .load      (term_first[3]),
    .product_a (deriv_qi),
    .product_b (deriv_iq),
    .sum       (corr_acc[191:144])
  );

  corr_accum #(.P_BITS(35), .SUBTRACT(1'b0)) u_cross_i (
    .clk       (accum_clk),
    .load      (term_first[3]),
    .product_a (cross_ii),
    .product_b (cross_qq),
    .sum       (corr_acc[239:192])
  );

  corr_accum #(.P_BITS(35), .SUBTRACT(1'b1)) u_cross_q (
    .clk       (accum_clk),
    .load      (term_first[3]),
    .product_a (cross_qi),
    .product_b (cross_iq),
    .sum       (corr_acc[287:240])
  );

  corr_accum #(.P_BITS(34), .SUBTRACT(1'b0)) u_ref_power_sum (
    .clk       (accum_clk),
    .load      (term_first[3]),
    .product_a (ref_power_i),
    .product_b (ref_power_q),
    .sum       (corr_acc[335:288])
  );

  corr_accum #(.P_BITS(36), .SUBTRACT(1'b0)) u_deriv_power_sum (
    .clk       (accum_clk),
    .load      (term_first[3]),
    .product_a (deriv_power_i),
    .product_b (deriv_power_q),
    .sum       (corr_acc[383:336])
  );

endmodule
