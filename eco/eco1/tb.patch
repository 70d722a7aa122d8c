--- a/tb/gfpm_tb.sv
+++ b/tb/gfpm_tb.sv
@@ -153,7 +153,7 @@
   longint half_edge        = 0;
   longint quarter_edge     = 0;
   logic   stability_armed  = 1'b0;
-  logic [8:0]   half_last    = '0;
+  logic [9:0]   half_last    = '0;
   logic [31:0]  rdata_last   = '0;
   logic [260:0] quarter_last = '0;
   event   tick;
@@ -208,14 +208,16 @@
     -> tick;
   end
 
-  // Outputs of the divided domains may change only on their own edges
+  // Outputs of the divided domains may change only on their own edges. Every
+  // bit is compared with its own last value, both bits of axi_bresp and
+  // axi_rresp included.
   function automatic void check_stability();
-    logic [8:0]   half_now;
+    logic [9:0]   half_now;
     logic [260:0] quarter_now;
-    half_now    = {pkt_ready, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp[0]};
+    half_now    = {pkt_ready, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp};
     quarter_now = {odu_rsp_valid, odu_rsp_channel, odu_rsp_data};
     if (stability_armed) begin
-      if (!half_rise && (half_now != half_last || axi_rdata != rdata_last || axi_rresp[1] != half_last[0]))
+      if (!half_rise && (half_now != half_last || axi_rdata != rdata_last))
         fail($sformatf("clk_half output changed %0d core edges after the strobe was sampled, on no clk_half edge (phase %0d)",
                        cycle - strobe_cycle, divider_phase));
       if (!quarter_rise && quarter_now != quarter_last)
@@ -224,7 +226,6 @@
       if (quarter_now != quarter_last && cycle >= strobe_cycle + 2) quarter_changes++;
     end
     half_last       = half_now;
-    half_last[0]    = axi_rresp[1];
     rdata_last      = axi_rdata;
     quarter_last    = quarter_now;
     stability_armed = 1'b1;
@@ -706,6 +707,115 @@
   logic [31:0] rdata_seen    = '0;
   logic    axi_direct        = 1'b0;
 
+  // ===========================================================================
+  // Register map responses (interface specification, sections 6 and 7)
+  // ===========================================================================
+
+  localparam logic [1:0] RESP_OKAY   = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
+  // The address of each write and read is taken from the port at its
+  // handshake, from the queued and the directed master alike. A response
+  // takes its value at the edge at which its valid rises and keeps it until
+  // the next response of its channel.
+  logic        write_owed     = 1'b0;
+  logic        read_owed      = 1'b0;
+  logic [11:0] write_address  = '0;
+  logic [11:0] read_address   = '0;
+  logic [1:0]  bresp_held     = RESP_OKAY;
+  logic [1:0]  rresp_held     = RESP_OKAY;
+  logic        write_counted  = 1'b0;
+  logic        read_counted   = 1'b0;
+  longint      writes_judged  = 0;
+  longint      reads_judged   = 0;
+  longint      writes_slverr  = 0;
+  longint      reads_slverr   = 0;
+
+  // OKAY for ID, CHANNELS, CNT_DISCARD and the registers of a channel below
+  // NUM_CHANNELS, SLVERR for every other word. Address bits [1:0] are ignored.
+  function automatic logic [1:0] register_response(logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    if (word == ADDR_ID || word == ADDR_CHANNELS || word == ADDR_CNT_DISCARD) return RESP_OKAY;
+    if (word >= ADDR_CH_CFG && word < ADDR_CH_CFG + 12'(4 * num_channels)) return RESP_OKAY;
+    if (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 12'(16 * num_channels)) return RESP_OKAY;
+    return RESP_SLVERR;
+  endfunction
+
+  // Both responses are 00 from the rst_half_n logic reset until the first
+  // response after it. The logic reset acts from the seventh clk_half edge
+  // after the fall (block specification, section 8.1), and a response owed
+  // at the fall keeps its value until then.
+  function automatic void axi_judge_responses();
+    logic [1:0] expected;
+    if (axi_bresp[0] !== 1'b0) fail($sformatf("bresp %02b has bit 0 set", axi_bresp));
+    if (axi_rresp[0] !== 1'b0) fail($sformatf("rresp %02b has bit 0 set", axi_rresp));
+    if (half_reset_edges >= 7) begin
+      if (axi_bresp !== RESP_OKAY || axi_rresp !== RESP_OKAY)
+        fail($sformatf("bresp %02b and rresp %02b %0d clk_half edges into rst_half_n, in the logic reset",
+                       axi_bresp, axi_rresp, half_reset_edges));
+      write_owed = 1'b0;
+      read_owed  = 1'b0;
+      bresp_held = RESP_OKAY;
+      rresp_held = RESP_OKAY;
+      return;
+    end
+
+    // write response
+    if (axi_bvalid) begin
+      if (!write_owed) begin
+        fail("bvalid with no write taken");
+      end else begin
+        expected = register_response(write_address);
+        if (axi_bresp !== expected)
+          fail($sformatf("bresp %02b for a write of %03x, register map %02b", axi_bresp, write_address, expected));
+        if (!write_counted) begin
+          writes_judged++;
+          if (expected == RESP_SLVERR) writes_slverr++;
+          write_counted = 1'b1;
+        end
+      end
+      bresp_held = axi_bresp;
+      if (axi_bready) write_owed = 1'b0;
+    end else if (axi_bresp !== bresp_held) begin
+      fail($sformatf("bresp changed from %02b to %02b with no write response", bresp_held, axi_bresp));
+      bresp_held = axi_bresp;
+    end
+    if (axi_awvalid && axi_wvalid && axi_awready) begin
+      write_owed    = 1'b1;
+      write_counted = 1'b0;
+      write_address = axi_awaddr;
+    end
+
+    // read response
+    if (axi_rvalid) begin
+      if (!read_owed) begin
+        fail("rvalid with no read taken");
+      end else begin
+        expected = register_response(read_address);
+        if (axi_rresp !== expected)
+          fail($sformatf("rresp %02b for a read of %03x, register map %02b", axi_rresp, read_address, expected));
+        if (expected == RESP_SLVERR && axi_rdata !== 32'h0)
+          fail($sformatf("rdata %08x with SLVERR for a read of %03x", axi_rdata, read_address));
+        if (!read_counted) begin
+          reads_judged++;
+          if (expected == RESP_SLVERR) reads_slverr++;
+          read_counted = 1'b1;
+        end
+      end
+      rresp_held = axi_rresp;
+      if (axi_rready) read_owed = 1'b0;
+    end else if (axi_rresp !== rresp_held) begin
+      fail($sformatf("rresp changed from %02b to %02b with no read response", rresp_held, axi_rresp));
+      rresp_held = axi_rresp;
+    end
+    if (axi_arvalid && axi_arready) begin
+      read_owed    = 1'b1;
+      read_counted = 1'b0;
+      read_address = axi_araddr;
+    end
+  endfunction
+
   function automatic void axi_sample();
     logic losing;
     losing = half_reset_edges > 0 || half_released_edges < 2;
@@ -717,13 +827,13 @@
     if (axi_arready && axi_rvalid) fail("arready high while a read response is pending");
     if ((half_reset_edges >= 3 || (half_released_edges >= 1 && half_released_edges <= 4)) && (axi_awready || axi_arready))
       fail("AXI ready high while the rst_half_n port stop is asserted");
+    axi_judge_responses();
     if (axi_direct) return;
 
     // write response
     if (bvalid_seen && !axi_bready && !axi_bvalid && !losing) fail("bvalid dropped before bready");
     if (axi_bvalid) begin
       if (!(axi_stage == 2 && axi_op.write)) fail("bvalid without an outstanding write");
-      if (axi_bresp != 2'b00) fail($sformatf("bresp %0d for address %03x", axi_bresp, axi_op.address));
     end
     bvalid_seen = axi_bvalid && !axi_bready;
 
@@ -732,7 +842,6 @@
       fail("rvalid or rdata changed before rready");
     if (axi_rvalid) begin
       if (!(axi_stage == 2 && !axi_op.write)) fail("rvalid without an outstanding read");
-      if (axi_rresp != 2'b00) fail($sformatf("rresp %0d for address %03x", axi_rresp, axi_op.address));
     end
     rvalid_seen = axi_rvalid && !axi_rready;
     rdata_seen  = axi_rdata;
@@ -2147,6 +2256,9 @@
     axi_conflicts();
     writes_around_reset();
     response_lost_in_reset();
+
+    // error responses (interface specification, section 9.1.1)
+    address_errors();
   endtask
 
   // A clearing write lands while discard events arrive on every core cycle;
@@ -2559,6 +2671,545 @@
   endtask
 
   // ===========================================================================
+  // Registers: error responses, the second part of the axi run
+  // ===========================================================================
+
+  // The cases of the interface specification, section 9.1.1, are given for
+  // the build, which has 12 channels.
+  localparam int BUILD_CHANNELS = 12;
+
+  // A directed access. Edges are counted as half_edge: the write is taken at
+  // write_edge (W) and the read at read_edge (A), and bvalid and rvalid rise
+  // at bvalid_edge and rvalid_edge. bresp, rresp and rdata are those after
+  // the edge at which each valid rose. bresp_early_edge and rresp_early_edge
+  // give the first edge before it at which the response differed from the
+  // last answer of its channel, with the value then, or -1.
+  typedef struct {
+    longint      write_edge;
+    longint      read_edge;
+    longint      bvalid_edge;
+    longint      rvalid_edge;
+    logic [1:0]  bresp;
+    logic [1:0]  rresp;
+    logic [31:0] rdata;
+    longint      bresp_early_edge;
+    longint      rresp_early_edge;
+    logic [1:0]  bresp_early;
+    logic [1:0]  rresp_early;
+  } directed_t;
+
+  // Last response of each channel as the port gave it, and the responses
+  // whose expected value differed from the last one and came at the edge at
+  // which their valid rose
+  logic [1:0]  last_bresp    = RESP_OKAY;
+  logic [1:0]  last_rresp    = RESP_OKAY;
+  int          bresp_changes = 0;
+  int          rresp_changes = 0;
+
+  // The registers of the build and the values they must read
+  logic [11:0] listed_words [$];
+  logic [31:0] register_image [logic [11:0]];
+
+  function automatic string register_name(logic [11:0] address);
+    string       names [4] = '{"CNT_FRAMES", "CNT_DROP", "CNT_OVERSIZE", "CNT_VIOL"};
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    if (word == ADDR_ID) return "ID";
+    if (word == ADDR_CHANNELS) return "CHANNELS";
+    if (word == ADDR_CNT_DISCARD) return "CNT_DISCARD";
+    if (word >= ADDR_CH_CFG && word < ADDR_CH_CFG + 12'h040) return $sformatf("CH_CFG[%0d]", (word - ADDR_CH_CFG) / 4);
+    if (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 12'h100)
+      return $sformatf("%s[%0d]", names[((word - ADDR_COUNTERS) / 4) % 4], (word - ADDR_COUNTERS) / 16);
+    return $sformatf("address %03x", address);
+  endfunction
+
+  // Directed master: a write, a read or both, the read presented so that it
+  // is taken lag clk_half edges after the write (before it when lag is
+  // negative), each as soon as the port allows. With hold_ready, bready and
+  // rready stay low and the task returns once the valids have risen, still
+  // in direct mode; otherwise both are high and each response is taken at
+  // the edge after its valid rose.
+  task automatic axi_directed(logic do_write, logic [11:0] waddr, logic [31:0] wdata, logic [3:0] wstrb,
+                              logic do_read, logic [11:0] raddr, int lag, logic hold_ready,
+                              output directed_t r);
+    int write_from;
+    int read_from;
+    int step;
+
+    axi_wait_all();
+    axi_direct  = 1'b1;
+    axi_bready  = !hold_ready;
+    axi_rready  = !hold_ready;
+    axi_awvalid = 1'b0;
+    axi_wvalid  = 1'b0;
+    axi_arvalid = 1'b0;
+
+    // awready rises one edge after both valids are seen, so the write is
+    // taken at the second edge after they are presented, the read at the first
+    write_from         = (do_write && lag < -1) ? -1 - lag : 0;
+    read_from          = do_write ? write_from + 1 + lag : 0;
+    r.write_edge       = -1;
+    r.read_edge        = -1;
+    r.bvalid_edge      = -1;
+    r.rvalid_edge      = -1;
+    r.bresp            = 'x;
+    r.rresp            = 'x;
+    r.rdata            = 'x;
+    r.bresp_early_edge = -1;
+    r.rresp_early_edge = -1;
+    r.bresp_early      = 'x;
+    r.rresp_early      = 'x;
+    step               = 0;
+    while (((do_write && r.bvalid_edge < 0) || (do_read && r.rvalid_edge < 0)) && step < 40) begin
+      half_drive_point();
+      if (do_write && r.bvalid_edge < 0) begin
+        if (r.write_edge >= 0 && axi_bvalid) begin
+          r.bvalid_edge = half_edge;
+          r.bresp       = axi_bresp;
+        end else if (axi_bresp !== last_bresp && r.bresp_early_edge < 0) begin
+          r.bresp_early_edge = half_edge;
+          r.bresp_early      = axi_bresp;
+        end
+      end
+      if (do_read && r.rvalid_edge < 0) begin
+        if (r.read_edge >= 0 && axi_rvalid) begin
+          r.rvalid_edge = half_edge;
+          r.rresp       = axi_rresp;
+          r.rdata       = axi_rdata;
+        end else if (axi_rresp !== last_rresp && r.rresp_early_edge < 0) begin
+          r.rresp_early_edge = half_edge;
+          r.rresp_early      = axi_rresp;
+        end
+      end
+
+      axi_awvalid = do_write && r.write_edge < 0 && step >= write_from;
+      axi_wvalid  = axi_awvalid;
+      axi_awaddr  = waddr;
+      axi_wdata   = wdata;
+      axi_wstrb   = wstrb;
+      axi_arvalid = do_read && r.read_edge < 0 && step >= read_from;
+      axi_araddr  = raddr;
+      if (axi_awvalid && axi_awready) r.write_edge = half_edge + 1;
+      if (axi_arvalid && axi_arready) r.read_edge = half_edge + 1;
+      step++;
+    end
+    axi_awvalid = 1'b0;
+    axi_wvalid  = 1'b0;
+    axi_arvalid = 1'b0;
+    if (do_write && r.bvalid_edge < 0) fail($sformatf("directed write of %03x not answered", waddr));
+    if (do_read && r.rvalid_edge < 0) fail($sformatf("directed read of %03x not answered", raddr));
+
+    // the last response is taken at the next edge
+    if (!hold_ready) begin
+      half_drive_point();
+      axi_direct = 1'b0;
+    end
+    bvalid_seen = 1'b0;
+    rvalid_seen = 1'b0;
+  endtask
+
+  // bresp takes the answer of the write at W + 1 and holds the last answer
+  // until then
+  function automatic void judge_write(directed_t r, logic [11:0] address, logic [1:0] expected, string what);
+    if (r.bvalid_edge < 0) return;
+    if (r.bvalid_edge != r.write_edge + 1)
+      fail($sformatf("%s: write of %03x taken at clk_half edge %0d, bvalid rose at %0d, not at W + 1",
+                     what, address, r.write_edge, r.bvalid_edge));
+    if (r.bresp !== expected)
+      fail($sformatf("%s: bresp %02b for a write of %03x (%s), expected %02b",
+                     what, r.bresp, address, register_name(address), expected));
+    if (r.bresp_early_edge >= 0)
+      fail($sformatf("%s: bresp %02b at clk_half edge %0d, before bvalid rose at %0d for the write of %03x; the last answer was %02b",
+                     what, r.bresp_early, r.bresp_early_edge, r.bvalid_edge, address, last_bresp));
+    if (r.bresp === expected && expected !== last_bresp) bresp_changes++;
+    last_bresp = r.bresp;
+  endfunction
+
+  // rresp and rdata take the answer of the read at A + 1, and rresp holds
+  // the last answer until then
+  function automatic void judge_read(directed_t r, logic [11:0] address, logic [1:0] expected,
+                                     logic [31:0] expected_data, string what);
+    if (r.rvalid_edge < 0) return;
+    if (r.rvalid_edge != r.read_edge + 1)
+      fail($sformatf("%s: read of %03x taken at clk_half edge %0d, rvalid rose at %0d, not at A + 1",
+                     what, address, r.read_edge, r.rvalid_edge));
+    if (r.rresp !== expected)
+      fail($sformatf("%s: rresp %02b for a read of %03x (%s), expected %02b",
+                     what, r.rresp, address, register_name(address), expected));
+    if (r.rdata !== expected_data)
+      fail($sformatf("%s: read of %03x (%s) returns %08x, expected %08x",
+                     what, address, register_name(address), r.rdata, expected_data));
+    if (r.rresp_early_edge >= 0)
+      fail($sformatf("%s: rresp %02b at clk_half edge %0d, before rvalid rose at %0d for the read of %03x; the last answer was %02b",
+                     what, r.rresp_early, r.rresp_early_edge, r.rvalid_edge, address, last_rresp));
+    if (r.rresp === expected && expected !== last_rresp) rresp_changes++;
+    last_rresp = r.rresp;
+  endfunction
+
+  task automatic directed_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
+                                logic [1:0] expected, string what);
+    directed_t r;
+    axi_directed(1'b1, address, data, strobe, 1'b0, 12'h000, 0, 1'b0, r);
+    judge_write(r, address, expected, what);
+  endtask
+
+  task automatic directed_read(logic [11:0] address, logic [1:0] expected, logic [31:0] expected_data, string what);
+    directed_t r;
+    axi_directed(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, address, 0, 1'b0, r);
+    judge_read(r, address, expected, expected_data, what);
+  endtask
+
+  // With no transfer, the valids stay low and each response keeps the last
+  // answer of its channel
+  task automatic responses_held(int edges, string what);
+    for (int i = 0; i < edges; i++) begin
+      half_drive_point();
+      if (axi_bvalid || axi_rvalid)
+        fail($sformatf("%s: bvalid %0d rvalid %0d with no transfer", what, axi_bvalid, axi_rvalid));
+      if (axi_bresp !== last_bresp || axi_rresp !== last_rresp)
+        fail($sformatf("%s: bresp %02b rresp %02b with no transfer, the last answers were %02b and %02b",
+                       what, axi_bresp, axi_rresp, last_bresp, last_rresp));
+    end
+  endtask
+
+  // The value a listed register holds after a write
+  function automatic void image_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
+    logic [11:0] word;
+    logic [31:0] mask;
+    word = {address[11:2], 2'b00};
+    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
+    if (word >= ADDR_CH_CFG && word < ADDR_CH_CFG + 12'(4 * BUILD_CHANNELS))
+      register_image[word] = ((register_image[word] & ~mask) | (data & mask)) & CH_CFG_FIELDS;
+    else if (strobe != 4'h0 && ((word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 12'(16 * BUILD_CHANNELS)) ||
+                                word == ADDR_CNT_DISCARD))
+      register_image[word] = 32'h0;
+  endfunction
+
+  // The registers of the build
+  function automatic void list_registers();
+    listed_words.delete();
+    listed_words.push_back(ADDR_ID);
+    listed_words.push_back(ADDR_CHANNELS);
+    for (int c = 0; c < BUILD_CHANNELS; c++) listed_words.push_back(ADDR_CH_CFG + 12'(4 * c));
+    for (int c = 0; c < BUILD_CHANNELS; c++)
+      for (int k = 0; k < 4; k++) listed_words.push_back(counter_address(c, k));
+    listed_words.push_back(ADDR_CNT_DISCARD);
+  endfunction
+
+  // Reads every register of the build
+  task automatic image_take();
+    foreach (listed_words[i]) begin
+      directed_t r;
+      axi_directed(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, listed_words[i], 0, 1'b0, r);
+      judge_read(r, listed_words[i], RESP_OKAY, r.rdata, "register of the build");
+      register_image[listed_words[i]] = r.rdata;
+    end
+  endtask
+
+  // Every register of the build reads its image value
+  task automatic image_check(string what);
+    foreach (listed_words[i])
+      directed_read(listed_words[i], RESP_OKAY, register_image[listed_words[i]], what);
+  endtask
+
+  // GFP-F oversize packets sent on every channel of the build
+  localparam int OVERSIZE_PER_CHANNEL = 2;
+
+  // Counts in every counter type: GFP-F packets on every channel, two
+  // oversize packets each (1,100 bytes, and 1,009 bytes, the shortest
+  // payload whose frame passes 1,016 bytes without FCS), then on channels 0,
+  // 4 and 8 a packet cut by the next pkt_sop and a whole one. The two
+  // oversize packets of a channel lie whole packets apart on the port, so
+  // that their drops come in different clk_half cycles. Then two
+  // GFP-T frames of blocks with a code violation on every channel and client
+  // cycles of channel 13, which are discarded. Each group of frames is
+  // drained, so that the counters can be judged against the events sent.
+  // The channels are then disabled, so that every register keeps its value
+  // and CH_CFG may take any value.
+  task automatic error_counts();
+    for (int c = 0; c < BUILD_CHANNELS; c++) framed(c, 1'b0);
+    for (int c = 0; c < BUILD_CHANNELS; c++) packet_jobs.push_back(new_packet(c, 1100));
+    for (int c = 0; c < BUILD_CHANNELS; c++) packet_jobs.push_back(new_packet(c, largest_payload(c) + 1));
+    for (int c = 0; c < BUILD_CHANNELS; c += 4) begin
+      packet_jobs.push_back(truncated_packet(c, 2));
+      packet_jobs.push_back(new_packet(c, 64));
+    end
+    wait_until_port_free(8000);
+    wait_cycles(100);
+    drain();
+
+    for (int c = 0; c < BUILD_CHANNELS; c++) begin
+      transparent(c, 2);
+      client_profile[c] = 3;
+    end
+    client_pattern.delete();
+    for (int c = 0; c < BUILD_CHANNELS; c++) client_pattern.push_back(c);
+    client_pattern.push_back(13);
+    client_pattern_index = 0;
+    request_mode         = REQUEST_OFF;
+    client_mode          = CLIENT_PATTERN;
+    wait_cycles(client_pattern.size() * 32);
+    client_mode = CLIENT_OFF;
+    wait_cycles(100);
+    drain();
+    for (int c = 0; c < BUILD_CHANNELS; c++) disable_channel(c);
+    wait_cycles(40);
+  endtask
+
+  // An unmapped write and read are answered, and then rst_half_n is applied
+  // for 16 clk_half edges. With owed, bready and rready stay low, so both
+  // responses are owed when it falls. Both responses keep SLVERR up to edge
+  // E6 and are 00 from E7, the logic reset, through the release.
+  task automatic errors_then_half_reset(logic owed, logic [11:0] waddr, logic [11:0] raddr);
+    directed_t r;
+    string     what;
+    what = owed ? "SLVERR responses owed at rst_half_n" : "SLVERR responses before rst_half_n";
+    axi_directed(1'b1, waddr, 32'hFFFF_FFFF, 4'hF, 1'b1, raddr, 0, owed, r);
+    judge_write(r, waddr, RESP_SLVERR, what);
+    judge_read(r, raddr, RESP_SLVERR, 32'h0, what);
+    if (!owed) responses_held(2, what);
+
+    reset_assert(RESET_HALF);
+    for (int k = 1; k <= 24; k++) begin
+      half_drive_point();
+      if (k <= 16 && half_reset_edges != k)
+        fail($sformatf("%s: clk_half edge %0d of rst_half_n counted as %0d", what, k, half_reset_edges));
+      if (k <= 6) begin
+        if (axi_bresp !== RESP_SLVERR || axi_rresp !== RESP_SLVERR)
+          fail($sformatf("%s: bresp %02b rresp %02b at E%0d, before the logic reset; both answers were 10",
+                         what, axi_bresp, axi_rresp, k));
+        if (owed && !(axi_bvalid && axi_rvalid))
+          fail($sformatf("%s: bvalid %0d rvalid %0d at E%0d, before the logic reset", what, axi_bvalid, axi_rvalid, k));
+      end else if (axi_bresp !== RESP_OKAY || axi_rresp !== RESP_OKAY) begin
+        fail($sformatf("%s: bresp %02b rresp %02b at %s%0d, from the logic reset on they are 00",
+                       what, axi_bresp, axi_rresp, (k <= 16) ? "E" : "R", (k <= 16) ? k : k - 16));
+      end
+      if (k == 16) reset_release(RESET_HALF);
+    end
+    axi_direct = 1'b0;
+    last_bresp = RESP_OKAY;
+    last_rresp = RESP_OKAY;
+    set_policy(STRICT);
+  endtask
+
+  // CH_CFG[c] takes a nonzero value with all strobes, and that write is the
+  // last one before rst_half_n, applied at its minimum length; the read
+  // between them leaves the write address and data in place. After the
+  // release every register of the build reads its reset value, every CH_CFG
+  // 0 (block specification, section 8.2; interface specification, section 7).
+  task automatic config_then_half_reset(int c);
+    logic [11:0] address;
+    logic [31:0] data;
+    string       what;
+    address = ADDR_CH_CFG + 12'(4 * c);
+    data    = {16'h0, 8'hA0 + 8'(c), 8'h3E};
+    what    = $sformatf("rst_half_n after a write to CH_CFG[%0d]", c);
+    directed_write(address, data, 4'hF, RESP_OKAY, what);
+    image_write(address, data, 4'hF);
+    directed_read(address, RESP_OKAY, register_image[address], what);
+    reset_pulse(RESET_HALF, 0);
+    wait_cycles(16);
+    axi_direct = 1'b0;
+    last_bresp = RESP_OKAY;
+    last_rresp = RESP_OKAY;
+    set_policy(STRICT);
+    image_after_reset();
+    image_check(what);
+  endtask
+
+  // After rst_half_n every register of the build holds its reset value
+  function automatic void image_after_reset();
+    foreach (listed_words[i]) register_image[listed_words[i]] = 32'h0;
+    register_image[ADDR_ID]       = ID_VALUE;
+    register_image[ADDR_CHANNELS] = BUILD_CHANNELS;
+  endfunction
+
+  // The three resets are applied first, at their minimum lengths, so that
+  // the part starts as after power-up, whatever the first part of the run
+  // left: no frame in the buffers, every register at its reset value and
+  // both responses 00.
+  task automatic address_errors();
+    logic [11:0] slverr_words [11] = '{12'h008, 12'h0FC, 12'h130, 12'h1FC, 12'h2C0, 12'h2FC,
+                                       12'h304, 12'h400, 12'h500, 12'hB00, 12'hFFC};
+    logic [11:0] okay_words   [9]  = '{12'h000, 12'h004, 12'h003, 12'h100, 12'h12C, 12'h200,
+                                       12'h2BC, 12'h302, 12'h300};
+    logic [11:0] channel_12   [5]  = '{12'h130, 12'h2C0, 12'h2C4, 12'h2C8, 12'h2CC};
+    logic [11:0] pair_unmapped_w [3] = '{12'h0FC, 12'h2C4, 12'hB00};
+    logic [11:0] pair_unmapped_r [3] = '{12'h304, 12'h13C, 12'h800};
+    string       pair_timing     [3] = '{"read taken one edge before the write", "taken at the same edge",
+                                         "read taken one edge after the write"};
+    directed_t   r;
+
+    if (num_channels != BUILD_CHANNELS)
+      fail($sformatf("CHANNELS reads %0d; the error cases are those of the build, with %0d channels",
+                     num_channels, BUILD_CHANNELS));
+
+    // start: the three resets, then every register at its reset value
+    axi_wait_all();
+    traffic_off();
+    wait_cycles(40);
+    reset_pulse(RESET_CORE | RESET_HALF | RESET_QUARTER, 2);
+    wait_cycles(40);
+    set_policy(STRICT);
+    last_bresp = RESP_OKAY;
+    last_rresp = RESP_OKAY;
+    responses_held(2, "after the resets, before the error cases");
+    list_registers();
+    image_after_reset();
+    image_check("after the resets, before the error cases");
+
+    // registers with values: every counter type counts, and every CH_CFG
+    // differs. The counters hold the events sent since the reset.
+    counters_begin();
+    error_counts();
+    counters_check("before the error cases");
+    image_take();
+    if (register_image[ADDR_ID] != ID_VALUE) fail($sformatf("ID reads %08x", register_image[ADDR_ID]));
+    if (register_image[ADDR_CHANNELS] != BUILD_CHANNELS)
+      fail($sformatf("CHANNELS reads %0d", register_image[ADDR_CHANNELS]));
+    for (int c = 0; c < BUILD_CHANNELS; c++) begin
+      logic [11:0] address;
+      address = ADDR_CH_CFG + 12'(4 * c);
+      if (register_image[address] != (shadow_cfg[c] & CH_CFG_FIELDS))
+        fail($sformatf("CH_CFG[%0d] reads %08x, written %08x", c, register_image[address], shadow_cfg[c] & CH_CFG_FIELDS));
+      for (int k = 0; k < 4; k++) begin
+        address = counter_address(c, k);
+        if (register_image[address] == 0 && (k == CNT_FRAMES || k == CNT_VIOL || c % 4 == 0))
+          fail($sformatf("%s reads 0 before the error cases, so a write that cleared it would not show",
+                         register_name(address)));
+      end
+    end
+    if (register_image[ADDR_CNT_DISCARD] == 0)
+      fail("CNT_DISCARD reads 0 before the error cases, so a write that cleared it would not show");
+
+    // each oversize drop adds one to CNT_OVERSIZE of its channel
+    for (int c = 0; c < BUILD_CHANNELS; c++) begin
+      logic [11:0] address;
+      address = counter_address(c, CNT_OVERSIZE);
+      if (chk[c].oversize - oversize_base[c] != OVERSIZE_PER_CHANNEL)
+        fail($sformatf("channel %0d dropped %0d oversize packets, %0d were sent",
+                       c, chk[c].oversize - oversize_base[c], OVERSIZE_PER_CHANNEL));
+      if (register_image[address] != OVERSIZE_PER_CHANNEL)
+        fail($sformatf("%s reads %0d after %0d oversize packets since rst_half_n",
+                       register_name(address), register_image[address], OVERSIZE_PER_CHANNEL));
+    end
+
+    // writes with strobes 0000 write nothing and clear nothing
+    directed_write(ADDR_CH_CFG, ~register_image[ADDR_CH_CFG], 4'h0, RESP_OKAY, "CH_CFG[0] with strobes 0000");
+    directed_write(counter_address(0, CNT_FRAMES), 32'hFFFF_FFFF, 4'h0, RESP_OKAY, "CNT_FRAMES[0] with strobes 0000");
+    directed_write(12'h0FC, 32'hFFFF_FFFF, 4'h0, RESP_SLVERR, "address 0fc with strobes 0000");
+    directed_read(ADDR_CH_CFG, RESP_OKAY, register_image[ADDR_CH_CFG], "CH_CFG[0] after a write with strobes 0000");
+    directed_read(counter_address(0, CNT_FRAMES), RESP_OKAY, register_image[counter_address(0, CNT_FRAMES)],
+                  "CNT_FRAMES[0] after a write with strobes 0000");
+    directed_read(12'h0FC, RESP_SLVERR, 32'h0, "address 0fc after a write with strobes 0000");
+
+    // writes to ID and CHANNELS are answered OKAY and ignored
+    directed_write(ADDR_ID, 32'h1234_5678, 4'hF, RESP_OKAY, "write to ID");
+    directed_read(ADDR_ID, RESP_OKAY, ID_VALUE, "ID after a write");
+    directed_write(ADDR_CHANNELS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "write to CHANNELS");
+    directed_read(ADDR_CHANNELS, RESP_OKAY, BUILD_CHANNELS, "CHANNELS after a write");
+
+    // the registers of channel 12
+    foreach (channel_12[i]) begin
+      directed_read(channel_12[i], RESP_SLVERR, 32'h0, "register of channel 12");
+      directed_write(channel_12[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "register of channel 12");
+      directed_read(channel_12[i], RESP_SLVERR, 32'h0, "register of channel 12 after a write");
+    end
+    image_check("after writes to the registers of channel 12");
+
+    // SLVERR boundary addresses, each followed by a listed read and write
+    foreach (slverr_words[i]) begin
+      logic [11:0] listed;
+      listed = listed_words[(5 * i + 2) % listed_words.size()];
+      directed_read(slverr_words[i], RESP_SLVERR, 32'h0, "SLVERR boundary address");
+      directed_write(slverr_words[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "SLVERR boundary address");
+      directed_read(slverr_words[i], RESP_SLVERR, 32'h0, "SLVERR boundary address after a write");
+      directed_read(listed, RESP_OKAY, register_image[listed], "listed read after an unmapped access");
+      directed_write(ADDR_ID, 32'(i), 4'hF, RESP_OKAY, "listed write after an unmapped access");
+    end
+    image_check("after writes to the SLVERR boundary addresses");
+
+    // OKAY boundary addresses, each followed by an unmapped read and write
+    foreach (okay_words[i]) begin
+      logic [11:0] word;
+      logic [31:0] data;
+      word = {okay_words[i][11:2], 2'b00};
+      data = {16'h0, 8'h90 + 8'(i), 8'h1C};
+      directed_read(okay_words[i], RESP_OKAY, register_image[word], "OKAY boundary address");
+      directed_write(okay_words[i], data, 4'hF, RESP_OKAY, "OKAY boundary address");
+      image_write(okay_words[i], data, 4'hF);
+      directed_read(okay_words[i], RESP_OKAY, register_image[word], "OKAY boundary address after a write");
+      directed_read(12'h0FC, RESP_SLVERR, 32'h0, "unmapped read after a listed access");
+      directed_write(12'h0FC, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write after a listed access");
+    end
+    image_check("after writes to the OKAY boundary addresses");
+
+    // the four pairs of a write and a read outstanding together, taken at
+    // the same edge and one edge apart
+    for (int lag = -1; lag <= 1; lag++) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        logic        write_listed;
+        logic        read_listed;
+        logic [11:0] waddr;
+        logic [11:0] raddr;
+        logic [31:0] wdata;
+        string       write_kind;
+        string       read_kind;
+        string       what;
+        write_listed = kind == 1 || kind == 3;
+        read_listed  = kind == 1 || kind == 2;
+        write_kind   = write_listed ? "listed" : "unmapped";
+        read_kind    = read_listed ? "listed" : "unmapped";
+        waddr = write_listed ? ADDR_CH_CFG + 12'(4 * (2 + 2 * (lag + 1) + kind / 2)) : pair_unmapped_w[lag + 1];
+        raddr = read_listed ? counter_address(1 + 2 * (lag + 1) + kind / 2, CNT_VIOL) : pair_unmapped_r[lag + 1];
+        wdata = write_listed ? {16'h0, 8'hC0 + 8'(4 * (lag + 1) + kind), 8'h2C} : 32'hFFFF_FFFF;
+        what  = $sformatf("%s write and %s read, %s", write_kind, read_kind, pair_timing[lag + 1]);
+        axi_directed(1'b1, waddr, wdata, 4'hF, 1'b1, raddr, lag, 1'b0, r);
+        if (r.read_edge - r.write_edge != lag)
+          fail($sformatf("%s: read taken at clk_half edge %0d, write at %0d", what, r.read_edge, r.write_edge));
+        judge_write(r, waddr, write_listed ? RESP_OKAY : RESP_SLVERR, what);
+        judge_read(r, raddr, read_listed ? RESP_OKAY : RESP_SLVERR, read_listed ? register_image[raddr] : 32'h0, what);
+        if (write_listed) image_write(waddr, wdata, 4'hF);
+        responses_held(3, what);
+      end
+    end
+    image_check("after the pairs of a write and a read");
+
+    // rst_half_n after answered SLVERR responses; listed accesses first
+    errors_then_half_reset(1'b0, 12'h2C8, 12'h0FC);
+    image_after_reset();
+    axi_directed(1'b1, ADDR_CH_CFG + 12'd4, 32'h0000_5A1C, 4'hF, 1'b1, counter_address(11, CNT_VIOL), 0, 1'b0, r);
+    judge_write(r, ADDR_CH_CFG + 12'd4, RESP_OKAY, "first write after rst_half_n, listed");
+    judge_read(r, counter_address(11, CNT_VIOL), RESP_OKAY, 32'h0, "first read after rst_half_n, listed");
+    image_write(ADDR_CH_CFG + 12'd4, 32'h0000_5A1C, 4'hF);
+    axi_directed(1'b1, 12'h400, 32'hFFFF_FFFF, 4'hF, 1'b1, 12'h1FC, 0, 1'b0, r);
+    judge_write(r, 12'h400, RESP_SLVERR, "unmapped write after rst_half_n");
+    judge_read(r, 12'h1FC, RESP_SLVERR, 32'h0, "unmapped read after rst_half_n");
+    image_check("after rst_half_n");
+
+    // rst_half_n with SLVERR responses owed; unmapped accesses first
+    errors_then_half_reset(1'b1, 12'hFFC, 12'h2C0);
+    image_after_reset();
+    axi_directed(1'b1, 12'h130, 32'hFFFF_FFFF, 4'hF, 1'b1, 12'h008, 0, 1'b0, r);
+    judge_write(r, 12'h130, RESP_SLVERR, "first write after rst_half_n, unmapped");
+    judge_read(r, 12'h008, RESP_SLVERR, 32'h0, "first read after rst_half_n, unmapped");
+    axi_directed(1'b1, ADDR_CH_CFG + 12'd44, 32'h0000_A53C, 4'hF, 1'b1, ADDR_ID, 0, 1'b0, r);
+    judge_write(r, ADDR_CH_CFG + 12'd44, RESP_OKAY, "listed write after rst_half_n");
+    judge_read(r, ADDR_ID, RESP_OKAY, ID_VALUE, "listed read after rst_half_n");
+    image_write(ADDR_CH_CFG + 12'd44, 32'h0000_A53C, 4'hF);
+    image_check("after rst_half_n with responses owed");
+    responses_held(4, "end of the error cases");
+
+    // rst_half_n after a write to each CH_CFG in turn
+    for (int c = 0; c < BUILD_CHANNELS; c++) config_then_half_reset(c);
+
+    if (bresp_changes == 0 || rresp_changes == 0)
+      fail($sformatf("bresp changed at %0d write responses and rresp at %0d read responses; the edge of a change went unchecked",
+                     bresp_changes, rresp_changes));
+    note($sformatf("error cases: bresp changed at %0d write responses, rresp at %0d read responses", bresp_changes, rresp_changes));
+  endtask
+
+  // ===========================================================================
   // Requests meeting a reset
   // ===========================================================================
 
@@ -3164,6 +3815,8 @@
                        c, chk[c].frames, chk[c].dropped, chk[c].oversize, chk[c].malformed, chk[c].restart_drops, chk[c].lost));
     end
     note($sformatf("%0d responses, %0d client cycles, %0d packets", responses, client_cycles, packets_accepted));
+    note($sformatf("AXI responses judged against the register map: %0d writes (%0d SLVERR), %0d reads (%0d SLVERR)",
+                   writes_judged, writes_slverr, reads_judged, reads_slverr));
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0) begin
       $display("BENCH PASS");
