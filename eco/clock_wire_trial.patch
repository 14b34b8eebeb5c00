diff --git a/rtl/ring_regs.sv b/rtl/ring_regs.sv
index 292ae89..a66922d 100644
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -49,6 +49,7 @@ module ring_regs
   logic         rb_answer_valid;
   logic         rb_ready;
   logic         rb_chain_valid;
+  logic         rb_cut_off;
   logic         words_loaded;
   logic         words_enable;
   logic         status_enable;
@@ -158,6 +159,7 @@ module ring_regs
       rb_answered <= 1'b0;
       rb_ready <= 1'b0;
       rb_chain_valid <= 1'b0;
+      rb_cut_off <= 1'b0;
       words_loaded <= 1'b0;
     end else begin
       rb_answered <= rb_req && rb_done;
@@ -166,6 +168,7 @@ module ring_regs
         rb_chain <= write_data[5:0];
         rb_ready <= 1'b0;
         rb_chain_valid <= 1'b0;
+        rb_cut_off <= 1'b0;
       end else if (rb_req && rb_done) begin
         rb_req <= 1'b0;
       end
@@ -174,6 +177,10 @@ module ring_regs
         rb_chain_valid <= rb_answer_valid;
         words_loaded <= 1'b1;
       end
+      // Keep a cut-off answer visible until the next request
+      if (rb_answered && !rb_answer_ok) begin
+        rb_cut_off <= 1'b1;
+      end
     end
   end
 
@@ -217,7 +224,7 @@ module ring_regs
     end else if (read_address == 8'h18) begin
       read_data = {26'd0, rb_chain};
     end else if (read_address == 8'h19) begin
-      read_data = {29'd0, rb_req || rb_answered, rb_chain_valid, rb_ready};
+      read_data = {28'd0, rb_cut_off, rb_req || rb_answered, rb_chain_valid, rb_ready};
     end else if (read_address == 8'h1B) begin
       read_data = status_copy[143:112];
     end else if ((read_address[7:4] == 4'h2) && words_loaded) begin
