// Capture buffer writer

module cap_write (
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,
  input  logic         clear,
  input  logic         test_en,

  input  logic         cap_valid,
  input  logic [31:0]  cap_fb_data,
  input  logic [31:0]  cap_ref_data,
  input  logic         cap_visit,
  input  logic [5:0]   cap_visit_chain,
  input  logic [31:0]  cap_visit_time,
  input  logic         cap_visit_invalid,

  output logic         wr_en,
  output logic         wr_slot,
  output logic [7:0]   wr_addr,
  output logic [63:0]  wr_fb,
  output logic [63:0]  wr_ref,

  output logic [1:0]   commit_gray,
  input  logic [1:0]   release_gray,
  output logic [11:0]  desc_chain,
  output logic [63:0]  desc_time,
  output logic [63:0]  desc_epoch,
  output logic [31:0]  desc_dropped
);

  logic        in_valid;
  logic [31:0] in_fb;
  logic [31:0] in_ref;
  logic        in_visit;
  logic [5:0]  in_chain;
  logic [31:0] in_time;
  logic        in_invalid;
  logic        in_clear;
  logic        in_reset;
  logic        in_zero;

  logic [47:0] sample_count;
  logic [1:0]  release_sync;
  logic [1:0]  release_count;

  logic        visit_open;
  logic [8:0]  position;
  logic [1:0]  commit_count;
  logic [15:0] dropped;
  logic [31:0] even_fb;
  logic [31:0] even_ref;

  logic        full;
  logic        opens;
  logic        no_slot;
  logic        active;
  logic [8:0]  start;
  logic        take;
  logic        last;
  logic        even_clk;
  logic        write_clk;

  // Register the west port
  always_ff @(posedge clk) begin
    in_valid   <= cap_valid;
    in_fb      <= cap_fb_data;
    in_ref     <= cap_ref_data;
    in_visit   <= cap_visit;
    in_chain   <= cap_visit_chain;
    in_time    <= cap_visit_time;
    in_invalid <= cap_visit_invalid;
    in_clear   <= rst || abort;
    in_reset   <= rst;
    in_zero    <= clear;
  end

  // Count sample cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 48'd1;
    end
  end

  // Bring the release count over from the core
  cal_sync #(.WIDTH(2), .STAGES(2)) u_release_sync (
    .clk(clk),
    .d  (release_gray),
    .q  (release_sync)
  );

  assign release_count = {release_sync[1], release_sync[1] ^ release_sync[0]};

  // Decide the visit for this port cycle
  assign full    = (commit_count ^ release_count) == 2'b10;
  assign opens   = in_visit && !full;
  assign no_slot = in_visit && full;
  assign active  = (in_visit ? opens : visit_open) && !in_invalid;
  assign start   = in_visit ? 9'd0 : position;
  assign take    = in_valid && active;
  assign last    = take && (start == 9'd511);

  // Advance the visit and the commit count
  always_ff @(posedge clk) begin
    if (in_clear) begin
      visit_open <= 1'b0;
      position   <= '0;
      wr_en      <= 1'b0;
    end else begin
      visit_open <= active && !last;
      position   <= (active && !last) ? start + 9'(take) : 9'd0;
      wr_en      <= take && start[0];
    end
    wr_slot <= commit_count[0];
    wr_addr <= start[8:1];
  end

  // Zero the commit count only while the core side is known to be down
  always_ff @(posedge clk) begin
    if (in_zero) begin
      commit_count <= '0;
      commit_gray  <= '0;
    end else begin
      commit_count <= commit_count + 2'(last && !in_clear);
      commit_gray  <= commit_count ^ {1'b0, commit_count[1]};
    end
  end

  // Count strobes that find no free slot
  always_ff @(posedge clk) begin
    if (in_reset) begin
      dropped <= '0;
    end else if (no_slot && !in_clear && dropped != 16'hFFFF) begin
      dropped <= dropped + 16'd1;
    end
  end

  // Load the descriptor of the slot when its visit opens
  always_ff @(posedge clk) begin
    if (opens && !in_clear) begin
      if (commit_count[0]) begin
        desc_chain[11:6]    <= in_chain;
        desc_time[63:32]    <= in_time;
        desc_epoch[63:32]   <= sample_count[47:16];
        desc_dropped[31:16] <= dropped;
      end else begin
        desc_chain[5:0]     <= in_chain;
        desc_time[31:0]     <= in_time;
        desc_epoch[31:0]    <= sample_count[47:16];
        desc_dropped[15:0]  <= dropped;
      end
    end
  end

  // Hold the even sample, then write the pair
  cal_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (take && !start[0]),
    .test_enable(test_en),
    .gclk       (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_fb  <= in_fb;
    even_ref <= in_ref;
  end

  cal_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (take && start[0]),
    .test_enable(test_en),
    .gclk       (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_fb  <= {in_fb, even_fb};
    wr_ref <= {in_ref, even_ref};
  end

endmodule
