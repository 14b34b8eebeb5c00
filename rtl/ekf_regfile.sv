// Filter register file

module ekf_regfile #(
  parameter int PORTS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic [PORTS-1:0]      write_valid,
  input  logic [PORTS*5-1:0]    write_dest,
  input  logic [PORTS*32-1:0]   write_data,
  input  logic                  load,
  input  logic [511:0]          load_data,
  input  logic                  floor,
  input  logic [31:0]           var_floor,
  output logic [1023:0]         registers
);

  localparam int DIAGONAL [4] = '{4, 8, 11, 13};

  // Row and column of the off-diagonal terms p01, p02, p03, p12, p13 and p23 (registers 5 to 12)
  localparam int ROW [16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 2, 0, 0, 0};
  localparam int COLUMN [16] = '{0, 0, 0, 0, 0, 1, 2, 3, 0, 2, 3, 0, 3, 0, 0, 0};

  logic [3:0] below;
  logic [31:0] enable;
  logic [31:0] next [32];

  // Compare the variances before any of them is raised
  for (genvar i = 0; i < 4; i++) begin : g_below
    ekf_less compare (
      .a   (registers[DIAGONAL[i]*32 +: 32]),
      .b   (var_floor),
      .less(below[i])
    );
  end

  for (genvar r = 0; r < 32; r++) begin : g_register
    logic [PORTS-1:0] hit;
    logic clock_register;
    logic [31:0] port_value;

    for (genvar p = 0; p < PORTS; p++) begin : g_hit
      assign hit[p] = write_valid[p] && write_dest[p*5 +: 5] == r;
    end

    // Select the write port, one hit at most
    always_comb begin
      port_value = '0;
      for (int p = 0; p < PORTS; p++) begin
        port_value = port_value | ({32{hit[p]}} & write_data[p*32 +: 32]);
      end
    end

    // Raise a variance below the floor and clear its row and column
    if (r == 4 || r == 8 || r == 11 || r == 13) begin : g_variance
      logic floor_hit;
      assign floor_hit = floor && below[r == 4 ? 0 : r == 8 ? 1 : r == 11 ? 2 : 3];
      assign enable[r] = (|hit) || load || floor_hit;
      assign next[r] = load ? load_data[r*32 +: 32] : floor_hit ? var_floor : port_value;
    end else if (r >= 5 && r <= 12) begin : g_covariance
      logic floor_clear;
      assign floor_clear = floor && (below[ROW[r]] || below[COLUMN[r]]);
      assign enable[r] = (|hit) || load || floor_clear;
      assign next[r] = load ? load_data[r*32 +: 32] : floor_clear ? 32'd0 : port_value;
    end else if (r < 16) begin : g_record
      assign enable[r] = (|hit) || load;
      assign next[r] = load ? load_data[r*32 +: 32] : port_value;
    end else begin : g_temporary
      assign enable[r] = |hit;
      assign next[r] = port_value;
    end

    // Gate each register on its own write, open during reset
    cal_clock_gate gate (
      .clk        (clk),
      .enable     (enable[r] | rst),
      .test_enable(test_en),
      .gclk       (clock_register)
    );

    logic [31:0] value;

    always_ff @(posedge clock_register) begin
      value <= next[r];
    end

    assign registers[r*32 +: 32] = value;
  end

endmodule
