--- a/rtl/gfpm_regs.sv
+++ b/rtl/gfpm_regs.sv
@@ -168,10 +168,28 @@
     end
   end
 
+  // ECO 1: a write or a read of an address that is not a register of the
+  // build is answered SLVERR (interface specification, section 6). The flag is
+  // taken with the response and kept until the next one, as the read data is.
+  function automatic logic word_mapped(logic [9:0] word);
+    return word == WORD_ID || word == WORD_CHANNELS || word == WORD_DISCARD
+        || (word >= WORD_CH_CFG && word < WORD_CH_CFG + 10'(NUM_CHANNELS))
+        || (word >= WORD_COUNTERS && word < WORD_COUNTERS + 10'(KINDS * NUM_CHANNELS));
+  endfunction
+
+  logic write_error;
+
+  always_ff @(posedge clk_half) begin
+    if (half_reset)
+      write_error <= 1'b0;
+    else if (write_apply)
+      write_error <= ~word_mapped(write_word);
+  end
+
   assign axi_awready = write_ready;
   assign axi_wready  = write_ready;
   assign axi_bvalid  = write_response;
-  assign axi_bresp   = 2'b00;
+  assign axi_bresp   = {write_error, 1'b0};
 
   // ---------------------------------------------------------------------------
   // Channel configuration
@@ -345,10 +363,20 @@
       read_word <= axi_araddr[11:2];
   end
 
+  // ECO 1: the read's error flag, taken with the read data
+  logic read_error;
+
+  always_ff @(posedge clk_half) begin
+    if (half_reset)
+      read_error <= 1'b0;
+    else if (read_pending)
+      read_error <= ~word_mapped(read_word);
+  end
+
   assign axi_arready = read_ready;
   assign axi_rvalid  = read_response;
   assign axi_rdata   = read_data;
-  assign axi_rresp   = 2'b00;
+  assign axi_rresp   = {read_error, 1'b0};
 
   // ---------------------------------------------------------------------------
   // Unread inputs
