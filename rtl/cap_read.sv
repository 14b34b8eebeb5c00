// Capture slot reader

module cap_read (
  input  logic              clk,
  input  logic              rst,
  input  logic              abort,
  input  logic              clear,
  input  logic [1:0]        commit_gray,
  input  logic [11:0]       desc_chain,
  input  logic [63:0]       desc_time,
  input  logic [63:0]       desc_epoch,
  input  logic [31:0]       desc_dropped,
  output logic [1:0]        release_gray,
  output logic              visit_ready,
  output logic              visit_slot,
  output logic [5:0]        visit_chain,
  output logic [31:0]       visit_time,
  output logic [31:0]       visit_epoch,
  output logic [15:0]       visit_dropped,
  input  logic              visit_take,
  input  logic              corr_start,
  input  logic signed [7:0] corr_delay_int,
  output logic              rd_fb_en,
  output logic              rd_fb_slot,
  output logic [7:0]        rd_fb_addr,
  input  logic [63:0]       rd_fb_data,
  output logic              rd_ref_en,
  output logic              rd_ref_slot,
  output logic [7:0]        rd_ref_addr,
  input  logic [63:0]       rd_ref_data,
  output logic              stream_valid,
  output logic              stream_first,
  output logic              stream_last,
  output logic [31:0]       stream_fb,
  output logic [31:0]       stream_ref
);

  logic stop;

  assign stop = rst | abort;

  // synchronize the commit count
  logic [1:0] commit_sync;
  logic [1:0] commit_count;

  cal_sync #(.WIDTH(2), .STAGES(2)) u_commit_sync (
    .clk (clk),
    .d   (commit_gray),
    .q   (commit_sync)
  );

  assign commit_count = {commit_sync[1], commit_sync[1] ^ commit_sync[0]};

  // take and release counts
  logic [1:0] take_count;
  logic [1:0] take_next;
  logic [1:0] release_count;
  logic [1:0] release_next;
  logic       release_step;
  logic       held;
  logic       waiting;

  assign release_count = {release_gray[1], release_gray[1] ^ release_gray[0]};
  assign take_next = take_count + {1'b0, visit_take & visit_ready};
  assign release_next = release_count + {1'b0, release_step};
  assign held = take_count != release_count;
  assign waiting = commit_count != take_next;

  // Clear the counts only on the clear level, not on the own reset or abort alone,
  // because the sample side must never see the release count move backwards.
  always_ff @(posedge clk) begin
    if (clear) begin
      take_count <= 2'd0;
      release_gray <= 2'd0;
      visit_ready <= 1'b0;
      visit_slot <= 1'b0;
    end else if (stop) begin
      visit_ready <= 1'b0;
    end else begin
      take_count <= take_next;
      release_gray <= release_next ^ {1'b0, release_next[1]};
      visit_ready <= waiting & (take_next == release_next);
      visit_slot <= take_next[0];
    end
  end

  // copy the descriptor of a committed slot
  always_ff @(posedge clk) begin
    if (waiting) begin
      visit_chain <= take_next[0] ? desc_chain[11:6] : desc_chain[5:0];
      visit_time <= take_next[0] ? desc_time[63:32] : desc_time[31:0];
      visit_epoch <= take_next[0] ? desc_epoch[63:32] : desc_epoch[31:0];
      visit_dropped <= take_next[0] ? desc_dropped[31:16] : desc_dropped[15:0];
    end
  end

  // issue the reads of each beat
  logic               issuing;
  logic               returning;
  logic               start_accept;
  logic               first_beat;
  logic               stream_slot;
  logic signed [10:0] fb_index;
  logic signed [10:0] ref_index;
  logic               fb_in_range;
  logic               ref_in_range;
  logic               last_issue;

  assign start_accept = corr_start & held & ~issuing & ~returning;
  assign fb_in_range = issuing & ~stop & (fb_index[10:9] == 2'b00);
  assign ref_in_range = issuing & ~stop & (ref_index[10:9] == 2'b00);
  assign last_issue = fb_index == 11'sd511;

  always_ff @(posedge clk) begin
    if (stop) begin
      issuing <= 1'b0;
    end else if (start_accept) begin
      issuing <= 1'b1;
    end else if (last_issue) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      fb_index <= -11'sd3;
      ref_index <= -11'sd2 - 11'(corr_delay_int);
      stream_slot <= release_count[0];
      first_beat <= 1'b1;
    end else if (issuing) begin
      fb_index <= fb_index + 11'sd1;
      ref_index <= ref_index + 11'sd1;
      first_beat <= 1'b0;
    end
  end

  assign rd_fb_en = fb_in_range & ~fb_index[0];
  assign rd_fb_slot = stream_slot;
  assign rd_fb_addr = fb_index[8:1];
  assign rd_ref_en = ref_in_range & (~ref_index[0] | first_beat);
  assign rd_ref_slot = stream_slot;
  assign rd_ref_addr = ref_index[8:1];

  // return stage
  logic return_first;
  logic return_last;
  logic return_fb_in;
  logic return_fb_read;
  logic return_fb_odd;
  logic return_ref_in;
  logic return_ref_read;
  logic return_ref_odd;

  always_ff @(posedge clk) begin
    if (stop) begin
      returning <= 1'b0;
      return_first <= 1'b0;
      return_last <= 1'b0;
      return_fb_in <= 1'b0;
      return_fb_read <= 1'b0;
      return_ref_in <= 1'b0;
      return_ref_read <= 1'b0;
    end else begin
      returning <= issuing;
      return_first <= issuing & (fb_index == 11'sd0);
      return_last <= issuing & last_issue;
      return_fb_in <= fb_in_range;
      return_fb_read <= rd_fb_en;
      return_ref_in <= ref_in_range;
      return_ref_read <= rd_ref_en;
    end
  end

  always_ff @(posedge clk) begin
    return_fb_odd <= fb_index[0];
    return_ref_odd <= ref_index[0];
  end

  // release after the last read has returned
  assign release_step = return_last;

  // pick the half of each word
  logic [31:0] fb_kept;
  logic [31:0] ref_kept;
  logic [31:0] fb_word;
  logic [31:0] ref_word;

  always_comb begin
    fb_word = 32'd0;
    if (return_fb_read) begin
      fb_word = return_fb_odd ? rd_fb_data[63:32] : rd_fb_data[31:0];
    end else if (return_fb_in) begin
      fb_word = fb_kept;
    end
  end

  always_comb begin
    ref_word = 32'd0;
    if (return_ref_read) begin
      ref_word = return_ref_odd ? rd_ref_data[63:32] : rd_ref_data[31:0];
    end else if (return_ref_in) begin
      ref_word = ref_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (return_fb_read) begin
      fb_kept <= rd_fb_data[63:32];
    end
    if (return_ref_read) begin
      ref_kept <= rd_ref_data[63:32];
    end
  end

  // stream registers
  always_ff @(posedge clk) begin
    if (stop) begin
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
      stream_last <= 1'b0;
    end else begin
      stream_valid <= returning;
      stream_first <= return_first;
      stream_last <= return_last;
    end
  end

  always_ff @(posedge clk) begin
    stream_fb <= fb_word;
    stream_ref <= ref_word;
  end

endmodule
