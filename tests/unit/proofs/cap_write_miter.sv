// Miter of cap_write and its mutant

module miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        abort,
  input  logic        clear,
  input  logic        test_en,
  input  logic        cap_valid,
  input  logic [31:0] cap_fb_data,
  input  logic [31:0] cap_ref_data,
  input  logic        cap_visit,
  input  logic [5:0]  cap_visit_chain,
  input  logic [31:0] cap_visit_time,
  input  logic        cap_visit_invalid,
  input  logic [1:0]  release_gray
);

  logic [47:0]  good_count, bad_count;
  logic         good_wr_en, bad_wr_en;
  logic         good_wr_slot, bad_wr_slot;
  logic [7:0]   good_wr_addr, bad_wr_addr;
  logic [63:0]  good_wr_fb, bad_wr_fb;
  logic [63:0]  good_wr_ref, bad_wr_ref;
  logic [1:0]   good_commit_gray, bad_commit_gray;
  logic [11:0]  good_desc_chain, bad_desc_chain;
  logic [63:0]  good_desc_time, bad_desc_time;
  logic [63:0]  good_desc_epoch, bad_desc_epoch;
  logic [31:0]  good_desc_dropped, bad_desc_dropped;

  cap_write good (
    .clk, .rst, .abort, .clear, .test_en, .cap_valid, .cap_fb_data, .cap_ref_data, .cap_visit,
    .cap_visit_chain, .cap_visit_time, .cap_visit_invalid, .release_gray,
    .wr_en(good_wr_en), .wr_slot(good_wr_slot), .wr_addr(good_wr_addr), .wr_fb(good_wr_fb),
    .wr_ref(good_wr_ref), .commit_gray(good_commit_gray), .desc_chain(good_desc_chain),
    .desc_time(good_desc_time), .desc_epoch(good_desc_epoch), .desc_dropped(good_desc_dropped),
    .proof_count(good_count)
  );

  cap_write_mutant bad (
    .clk, .rst, .abort, .clear, .test_en, .cap_valid, .cap_fb_data, .cap_ref_data, .cap_visit,
    .cap_visit_chain, .cap_visit_time, .cap_visit_invalid, .release_gray,
    .wr_en(bad_wr_en), .wr_slot(bad_wr_slot), .wr_addr(bad_wr_addr), .wr_fb(bad_wr_fb),
    .wr_ref(bad_wr_ref), .commit_gray(bad_commit_gray), .desc_chain(bad_desc_chain),
    .desc_time(bad_desc_time), .desc_epoch(bad_desc_epoch), .desc_dropped(bad_desc_dropped),
    .proof_count(bad_count)
  );

  // Compare every output
  always @* begin
    assert (good_wr_en == bad_wr_en);
    assert (good_wr_slot == bad_wr_slot);
    assert (good_wr_addr == bad_wr_addr);
    assert (good_wr_fb == bad_wr_fb);
    assert (good_wr_ref == bad_wr_ref);
    assert (good_commit_gray == bad_commit_gray);
    assert (good_desc_chain == bad_desc_chain);
    assert (good_desc_time == bad_desc_time);
    assert (good_desc_epoch == bad_desc_epoch);
    assert (good_desc_dropped == bad_desc_dropped);
  end

`ifdef HELPER
  // The mutant holds the true count with bit 11 flipped after each odd count. Proving this
  // relation beside the outputs makes the miter 1-step inductive, where it is undecided alone.
  always @* begin
    assert (bad_count == (good_count ^ {36'd0, good_count[0], 11'd0}));
  end
`endif

endmodule
