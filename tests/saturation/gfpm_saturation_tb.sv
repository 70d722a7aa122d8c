// =============================================================================
// gfpm_saturation_tb.sv
// Counter saturation testbench of gfpm
// =============================================================================

`timescale 1ns / 1ps

// Counters are preset a few counts below FFFFFFFF by a hierarchical deposit
// into dut.u_regs, because the ports need 2^32 events to get there. Each
// deposit is printed and read back through the register port, so one that
// does not land fails the run. The paths exist in the RTL alone: against a
// netlist, flat or mapped, the build stops on the missing scope. Sign-off's
// benches may not reach inside the design, so this bench is run by make
// saturation and not by sign-off.

module gfpm_saturation_tb;

  import gfpm_check_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string  test_name   = "saturation";
  real    period_ns   = 0.94118;
  longint cycle_limit = 40000;

  localparam logic [31:0] TOP = 32'hFFFF_FFFF;

  // channel roles
  localparam int FRAMES_CHANNEL   = 2;
  localparam int VIOL_CHANNEL     = 3;
  localparam int PACKET_CHANNEL   = 4;
  localparam int OVERSIZE_CHANNEL = 5;
  localparam int DISABLED_CHANNEL = 6;
  localparam int HOLD_CHANNEL     = 8;
  localparam int FULL_CHANNEL     = 9;

  localparam int DISCARD = 4;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk_core        = 1'b0;
  logic         scan_clk        = 1'b0;
  logic         clk_align       = 1'b0;
  logic         rst_core_n      = 1'b0;
  logic         rst_half_n      = 1'b0;
  logic         rst_quarter_n   = 1'b0;
  logic         scan_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;
  logic [15:0]  scan_out;
  logic         cli_valid       = 1'b0;
  logic [3:0]   cli_channel     = '0;
  logic [63:0]  cli_data        = '0;
  logic [7:0]   cli_ctrl        = '0;
  logic [7:0]   cli_viol        = '0;
  logic         pkt_valid       = 1'b0;
  logic         pkt_ready;
  logic [3:0]   pkt_channel     = '0;
  logic         pkt_sop         = 1'b0;
  logic         pkt_eop         = 1'b0;
  logic [3:0]   pkt_empty       = '0;
  logic [127:0] pkt_data        = '0;
  logic         axi_awvalid     = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr      = '0;
  logic         axi_wvalid      = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata       = '0;
  logic [3:0]   axi_wstrb       = '0;
  logic         axi_bvalid;
  logic         axi_bready      = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid     = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr      = '0;
  logic         axi_rvalid;
  logic         axi_rready      = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         odu_req_valid   = 1'b0;
  logic [3:0]   odu_req_channel = '0;
  logic         odu_rsp_valid;
  logic [3:0]   odu_rsp_channel;
  logic [255:0] odu_rsp_data;

  gfpm dut (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .clk_align       (clk_align),
    .rst_core_n      (rst_core_n),
    .rst_half_n      (rst_half_n),
    .rst_quarter_n   (rst_quarter_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cli_valid       (cli_valid),
    .cli_channel     (cli_channel),
    .cli_data        (cli_data),
    .cli_ctrl        (cli_ctrl),
    .cli_viol        (cli_viol),
    .pkt_valid       (pkt_valid),
    .pkt_ready       (pkt_ready),
    .pkt_channel     (pkt_channel),
    .pkt_sop         (pkt_sop),
    .pkt_eop         (pkt_eop),
    .pkt_empty       (pkt_empty),
    .pkt_data        (pkt_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .odu_req_valid   (odu_req_valid),
    .odu_req_channel (odu_req_channel),
    .odu_rsp_valid   (odu_rsp_valid),
    .odu_rsp_channel (odu_rsp_channel),
    .odu_rsp_data    (odu_rsp_data)
  );

  // ===========================================================================
  // Clock and phase count
  // ===========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  int   phase         = 0;
  logic aligned       = 1'b0;
  logic align_request = 1'b0;
  event tick;

  // Inputs change at the falling edge and outputs are read there. Counted
  // from the strobe, a clk_half edge lies between an odd and an even phase.
  always @(negedge clk_core) begin
    cycle++;
    if (clk_align) begin
      phase   = 0;
      aligned = 1'b1;
    end else begin
      phase = (phase + 1) % 4;
    end
    clk_align     = align_request;
    align_request = 1'b0;

    if (aligned) begin
      if (phase % 2 == 1) packet_sample();
      if (phase % 2 == 0) packet_drive();
    end
    client_drive();
    -> tick;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_phase(int target);
    do @(tick); while (phase != target);
  endtask

  // Just after a clk_half edge: inputs set here are taken at the next edge
  task automatic half_drive_point();
    do @(tick); while (phase % 2 != 0);
  endtask

  // Just before a clk_half edge: ready and valid seen here meet at that edge
  task automatic half_sample_point();
    do @(tick); while (phase % 2 != 1);
  endtask

  // ===========================================================================
  // Client port (clk_core)
  // ===========================================================================

  // One entry a core cycle: a channel, or -1 for no cycle
  typedef struct {
    int         channel;
    logic [7:0] violation;
  } client_cycle_t;

  client_cycle_t client_queue [$];
  int            client_hold = -1;

  function automatic void client_drive();
    client_cycle_t entry;
    entry = '{-1, 8'h00};
    if (client_queue.size() > 0) entry = client_queue.pop_front();
    else if (client_hold >= 0) entry = '{client_hold, 8'h00};

    cli_valid   = entry.channel >= 0;
    cli_channel = 4'(entry.channel);
    cli_data    = {random32(), random32()};
    cli_ctrl    = 8'h00;
    cli_viol    = entry.violation;
  endfunction

  task automatic client_cycles(int c, int count, logic [7:0] violation, int spacing = 1);
    for (int i = 0; i < count; i++) begin
      client_queue.push_back('{c, violation});
      for (int j = 1; j < spacing; j++) client_queue.push_back('{-1, 8'h00});
    end
  endtask

  task automatic client_wait();
    while (client_queue.size() > 0) @(tick);
  endtask

  // ===========================================================================
  // Packet port (clk_half)
  // ===========================================================================

  typedef struct {
    int           channel;
    logic         sop;
    logic         eop;
    int           empty;
    logic [127:0] data;
  } beat_t;

  beat_t beat_queue [$];
  logic  beat_taken = 1'b0;

  function automatic void packet_sample();
    if (pkt_valid && pkt_ready) begin
      beat_taken = 1'b1;
      void'(beat_queue.pop_front());
    end
  endfunction

  function automatic void packet_drive();
    if (pkt_valid && !beat_taken) return;
    beat_taken = 1'b0;
    pkt_valid  = 1'b0;
    if (beat_queue.size() == 0) return;
    pkt_valid   = 1'b1;
    pkt_channel = 4'(beat_queue[0].channel);
    pkt_sop     = beat_queue[0].sop;
    pkt_eop     = beat_queue[0].eop;
    pkt_empty   = 4'(beat_queue[0].empty);
    pkt_data    = beat_queue[0].data;
  endfunction

  // A packet of length bytes, or only its first beats when eop is left out
  task automatic packet(int c, int length, logic eop = 1'b1, int beats = 0);
    int count;
    count = (length + 15) / 16;
    if (!eop) count = beats;
    for (int b = 0; b < count; b++) begin
      beat_t beat;
      beat.channel = c;
      beat.sop     = b == 0;
      beat.eop     = eop && b == count - 1;
      beat.empty   = beat.eop ? 16 * count - length : 0;
      beat.data    = {random32(), random32(), random32(), random32()};
      beat_queue.push_back(beat);
    end
  endtask

  task automatic packet_wait();
    while (beat_queue.size() > 0 || pkt_valid) @(tick);
  endtask

  // ===========================================================================
  // AXI4-Lite master (clk_half)
  // ===========================================================================

  logic [31:0] axi_rdata_seen = '0;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int waited;
    half_drive_point();
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    waited      = 0;
    do begin
      half_sample_point();
      waited++;
    end while (!axi_awready && waited < 64);
    if (!axi_awready) fail($sformatf("write of %03x not taken", address));
    half_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    response_wait(1'b1, 1'b0);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    half_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    waited      = 0;
    do begin
      half_sample_point();
      waited++;
    end while (!axi_arready && waited < 64);
    if (!axi_arready) fail($sformatf("read of %03x not taken", address));
    half_drive_point();
    axi_arvalid = 1'b0;
    response_wait(1'b0, 1'b1);
    data = axi_rdata_seen;
  endtask

  // A clearing write and a read of one counter taken at the same clk_half
  // edge. awready rises one edge after the write valids are seen, so the
  // read is presented one edge later.
  task automatic axi_clear_and_read(logic [11:0] address, output logic [31:0] data);
    half_drive_point();
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = address;
    axi_wdata   = random32();
    axi_wstrb   = 4'hF;
    half_sample_point();
    half_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    half_sample_point();
    if (!(axi_awready && axi_arready))
      fail($sformatf("clear and read of %03x not taken at one edge (awready %0d, arready %0d)",
                     address, axi_awready, axi_arready));
    half_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    response_wait(1'b1, 1'b1);
    data = axi_rdata_seen;
  endtask

  task automatic response_wait(logic write, logic read);
    logic write_seen;
    logic read_seen;
    int   waited;
    write_seen = !write;
    read_seen  = !read;
    waited     = 0;
    while (!(write_seen && read_seen) && waited < 64) begin
      half_sample_point();
      waited++;
      if (axi_bvalid) begin
        if (!write || write_seen) fail("bvalid without an outstanding write");
        if (axi_bresp != 2'b00) fail($sformatf("bresp %0d", axi_bresp));
        write_seen = 1'b1;
      end
      if (axi_rvalid) begin
        if (!read || read_seen) fail("rvalid without an outstanding read");
        if (axi_rresp != 2'b00) fail($sformatf("rresp %0d", axi_rresp));
        axi_rdata_seen = axi_rdata;
        read_seen      = 1'b1;
      end
    end
    if (!(write_seen && read_seen)) fail("AXI response missing");
  endtask

  task automatic axi_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) fail($sformatf("%s: %03x reads %08x, expected %08x", what, address, value, expected));
  endtask

  // ===========================================================================
  // Counters
  // ===========================================================================

  function automatic logic [11:0] address_of(int c, int kind);
    if (kind == DISCARD) return ADDR_CNT_DISCARD;
    return ADDR_COUNTERS + 12'(16 * c + 4 * kind);
  endfunction

  function automatic string name_of(int c, int kind);
    case (kind)
      CNT_FRAMES:   return $sformatf("CNT_FRAMES[%0d]", c);
      CNT_DROP:     return $sformatf("CNT_DROP[%0d]", c);
      CNT_OVERSIZE: return $sformatf("CNT_OVERSIZE[%0d]", c);
      CNT_VIOL:     return $sformatf("CNT_VIOL[%0d]", c);
      default:      return "CNT_DISCARD";
    endcase
  endfunction

  function automatic logic [31:0] saturated(logic [31:0] start, longint events);
    longint sum;
    sum = longint'(start) + events;
    return (sum > longint'(TOP)) ? TOP : sum[31:0];
  endfunction

  int deposits = 0;

  // Deposit between clk_half edges, with no event of the counter in flight.
  // The register port must then read the deposited value.
  task automatic deposit(int c, int kind, logic [31:0] value);
    wait_cycles(48);
    half_drive_point();
    if (kind == DISCARD) begin
      dut.u_regs.discard_counter = value;
      $display("DEPOSIT dut.u_regs.discard_counter = %08x (%s)", value, name_of(c, kind));
    end else begin
      dut.u_regs.counter[c][kind] = value;
      $display("DEPOSIT dut.u_regs.counter[%0d][%0d] = %08x (%s)", c, kind, value, name_of(c, kind));
    end
    deposits++;
    axi_expect(address_of(c, kind), value, $sformatf("%s after a deposit", name_of(c, kind)));
  endtask

  // ===========================================================================
  // Channel setup
  // ===========================================================================

  task automatic transparent(int c);
    axi_write(ADDR_CH_CFG + 12'(4 * c), {16'h0, 8'h20 + 8'(c), 8'b0000_1001});
  endtask

  task automatic framed(int c);
    axi_write(ADDR_CH_CFG + 12'(4 * c), {16'h0, 8'h80 + 8'(c), 8'b0000_0011});
  endtask

  // ===========================================================================
  // Every counter at the top
  // ===========================================================================

  // Each counter is deposited with its own value near FFFFFFFF and must hold
  // it, with no event, until every other counter has been set. A clearing
  // write then takes each back to 0. Counter i is kind i mod 4 of channel
  // i / 4, and the last one is CNT_DISCARD.
  task automatic every_counter(int channels);
    int count;
    int kind;
    count = 4 * channels + 1;
    for (int i = 0; i < count; i++) begin
      kind = (i == count - 1) ? DISCARD : i % 4;
      deposit(i / 4, kind, TOP - 32'(i));
    end
    for (int i = 0; i < count; i++) begin
      kind = (i == count - 1) ? DISCARD : i % 4;
      axi_expect(address_of(i / 4, kind), TOP - 32'(i), $sformatf("%s with every counter deposited", name_of(i / 4, kind)));
    end
    for (int i = 0; i < count; i++) begin
      kind = (i == count - 1) ? DISCARD : i % 4;
      axi_write(address_of(i / 4, kind), random32());
      axi_expect(address_of(i / 4, kind), 32'h0, $sformatf("%s cleared at the top with no event", name_of(i / 4, kind)));
    end
  endtask

  // ===========================================================================
  // Single events up to the top
  // ===========================================================================

  // One event of the counter, alone in its clk_half cycle
  task automatic one_event(int kind);
    case (kind)
      CNT_FRAMES: begin
        client_cycles(FRAMES_CHANNEL, 16, 8'h00);
        client_wait();
      end
      CNT_DROP: begin
        packet(PACKET_CHANNEL, 32, 1'b0, 1);
        packet(PACKET_CHANNEL, 8);
        packet_wait();
      end
      CNT_OVERSIZE: begin
        packet(OVERSIZE_CHANNEL, 1024);
        packet_wait();
      end
      CNT_VIOL: begin
        client_cycles(VIOL_CHANNEL, 1, 8'h10);
        client_wait();
      end
      default: begin
        client_cycles(DISABLED_CHANNEL, 1, 8'h00);
        client_wait();
      end
    endcase
    wait_cycles(64);
  endtask

  // From a few counts below the top, each event is read back: the counter
  // steps to FFFFFFFF exactly and stays there.
  task automatic single_steps(int c, int kind, int below, int events);
    logic [31:0] start;
    start = TOP - 32'(below);
    deposit(c, kind, start);
    for (int i = 1; i <= events; i++) begin
      one_event(kind);
      axi_expect(address_of(c, kind), saturated(start, i), $sformatf("%s after %0d single events", name_of(c, kind), i));
    end
  endtask

  // ===========================================================================
  // Several events in one clk_half cycle
  // ===========================================================================

  // Blocks or discards in consecutive core cycles come two to a clk_half
  // cycle. Reads while they arrive must never see the count fall.
  task automatic client_burst(int c, int kind, logic [31:0] start, int count, logic [7:0] violation);
    logic [31:0] value;
    logic [31:0] previous;
    deposit(c, kind, start);
    client_cycles((kind == DISCARD) ? DISABLED_CHANNEL : c, count, violation);
    previous = start;
    while (client_queue.size() > 0) begin
      axi_read(address_of(c, kind), value);
      if (value < previous)
        fail($sformatf("%s went from %08x to %08x while events arrived", name_of(c, kind), previous, value));
      previous = value;
    end
    wait_cycles(64);
    axi_expect(address_of(c, kind), saturated(start, count),
               $sformatf("%s after %0d events in consecutive core cycles from %08x", name_of(c, kind), count, start));
  endtask

  // Client cycles and packet words of a disabled channel in the same core
  // cycles. A packet beat is two words, so this gives three discards in a
  // clk_half cycle with a client cycle every other core cycle, and four with
  // one in every core cycle.
  task automatic discard_both_ports(logic [31:0] start, int cycles, int spacing, int packets);
    logic [31:0] value;
    logic [31:0] previous;
    deposit(0, DISCARD, start);
    client_cycles(DISABLED_CHANNEL, cycles, 8'h00, spacing);
    for (int i = 0; i < packets; i++) packet(DISABLED_CHANNEL, 64);
    previous = start;
    while (client_queue.size() > 0 || beat_queue.size() > 0) begin
      axi_read(ADDR_CNT_DISCARD, value);
      if (value < previous)
        fail($sformatf("CNT_DISCARD went from %08x to %08x while discards arrived", previous, value));
      previous = value;
    end
    packet_wait();
    wait_cycles(64);
    axi_expect(ADDR_CNT_DISCARD, saturated(start, cycles + 8 * packets),
               $sformatf("CNT_DISCARD after %0d client cycles and %0d packet words from %08x", cycles, 8 * packets, start));
  endtask

  // One-word packets held back behind client blocks of another channel, then
  // let through one a core cycle, so that their frame ends come back to back
  task automatic held_packets(int c, int kind, logic [31:0] start, int count);
    deposit(c, kind, start);
    client_hold = HOLD_CHANNEL;
    for (int i = 0; i < count; i++) packet(c, 8);
    wait_cycles(4 * count + 16);
    client_hold = -1;
    packet_wait();
    wait_cycles(64);
    axi_expect(address_of(c, kind), saturated(start, count),
               $sformatf("%s after %0d held frames from %08x", name_of(c, kind), count, start));
  endtask

  // With no request on the east edge the buffer of a GFP-F channel fills, and
  // every later packet is dropped for no room. Held packets then give drops
  // back to back. A packet that still fits is committed, and CNT_FRAMES tells
  // how many did.
  task automatic held_drops(logic [31:0] start, int count);
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    int          drops;
    for (int i = 0; i < 3; i++) packet(FULL_CHANNEL, 1000);
    packet_wait();
    wait_cycles(64);
    axi_read(address_of(FULL_CHANNEL, CNT_FRAMES), frames_before);
    deposit(FULL_CHANNEL, CNT_DROP, start);

    client_hold = HOLD_CHANNEL;
    for (int i = 0; i < count; i++) packet(FULL_CHANNEL, 8);
    wait_cycles(4 * count + 16);
    client_hold = -1;
    packet_wait();
    wait_cycles(64);

    axi_read(address_of(FULL_CHANNEL, CNT_FRAMES), frames_after);
    drops = count - int'(frames_after - frames_before);
    if (drops < count - 1)
      fail($sformatf("CNT_FRAMES[%0d] rose by %0d for %0d packets into a full buffer",
                     FULL_CHANNEL, frames_after - frames_before, count));
    axi_expect(address_of(FULL_CHANNEL, CNT_DROP), saturated(start, drops),
               $sformatf("%s after %0d held drops from %08x", name_of(FULL_CHANNEL, CNT_DROP), drops, start));
  endtask

  // ===========================================================================
  // Clear at the top
  // ===========================================================================

  // The same events and clearing write are sent twice, from a low count and
  // from FFFFFFFF. A clear leaves the events of its own cycle whatever the
  // count was, so both end on the same count, and from the low count the
  // read taken with the clear and the final count add up to the events sent.
  task automatic clear_pass(int c, int kind, logic [31:0] start, int lead, int spacing, int packets,
                            output logic [31:0] with_clear, output logic [31:0] after, output int sent);
    deposit(c, kind, start);
    wait_phase(0);
    if (kind == DISCARD) begin
      client_cycles(DISABLED_CHANNEL, 48 / spacing, 8'h00, spacing);
      for (int i = 0; i < packets; i++) packet(DISABLED_CHANNEL, 64);
    end else begin
      client_cycles(c, 48 / spacing, 8'h01, spacing);
    end
    sent = 48 / spacing + 8 * packets;
    wait_cycles(lead);
    axi_clear_and_read(address_of(c, kind), with_clear);
    client_wait();
    packet_wait();
    wait_cycles(64);
    axi_read(address_of(c, kind), after);
  endtask

  task automatic clear_at_top(int c, int kind, int spacing, int packets = 0);
    logic [31:0] low_with;
    logic [31:0] low_after;
    logic [31:0] top_with;
    logic [31:0] top_after;
    logic [31:0] low;
    int          sent;
    for (int lead = 8; lead < 12; lead++) begin
      low = 32'h0000_1000 + 32'(random_range(0, 255));
      clear_pass(c, kind, low, lead, spacing, packets, low_with, low_after, sent);
      clear_pass(c, kind, TOP, lead, spacing, packets, top_with, top_after, sent);
      note($sformatf("%s cleared %0d cycles into %0d events: from %08x read %08x then %0d, from FFFFFFFF read %08x then %0d",
                     name_of(c, kind), lead, sent, low, low_with, low_after, top_with, top_after));
      if (low_with - low + low_after != 32'(sent))
        fail($sformatf("%s from %08x: read %08x with the clear and %0d after it for %0d events",
                       name_of(c, kind), low, low_with, low_after, sent));
      if (top_with != TOP)
        fail($sformatf("%s from FFFFFFFF: read taken with the clear returned %08x", name_of(c, kind), top_with));
      if (top_after != low_after)
        fail($sformatf("%s cleared at FFFFFFFF reads %08x, cleared at %08x in the same cycle reads %08x",
                       name_of(c, kind), top_after, low, low_after));
      if (top_after == 0 || top_after > 32'(sent))
        fail($sformatf("%s cleared at FFFFFFFF among %0d events reads %08x", name_of(c, kind), sent, top_after));
    end
  endtask

  // ===========================================================================
  // Power-up
  // ===========================================================================

  // All three resets are low from time 0 and the divider is strobed while
  // they are
  task automatic power_up();
    logic [31:0] value;
    repeat (3) @(negedge clk_core);
    align_request = 1'b1;
    repeat (2) @(negedge clk_core);
    @(tick);
    wait_phase(0);
    wait_cycles(96);
    rst_core_n    = 1'b1;
    rst_half_n    = 1'b1;
    rst_quarter_n = 1'b1;
    wait_cycles(24);
    $asserton;
    axi_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  // ===========================================================================
  // Test: saturation
  // ===========================================================================

  task automatic test_saturation();
    logic [31:0] channels;
    axi_read(ADDR_CHANNELS, channels);
    note($sformatf("%0d channels", channels));
    if (channels != 12 && channels != 16) fail($sformatf("CHANNELS reads %0d", channels));
    every_counter(int'(channels));

    transparent(FRAMES_CHANNEL);
    transparent(VIOL_CHANNEL);
    transparent(HOLD_CHANNEL);
    framed(PACKET_CHANNEL);
    framed(OVERSIZE_CHANNEL);
    framed(FULL_CHANNEL);

    // single events
    single_steps(FRAMES_CHANNEL,   CNT_FRAMES,   2, 3);
    single_steps(PACKET_CHANNEL,   CNT_DROP,     2, 3);
    single_steps(OVERSIZE_CHANNEL, CNT_OVERSIZE, 2, 3);
    single_steps(VIOL_CHANNEL,     CNT_VIOL,     3, 5);
    single_steps(0,                DISCARD,      3, 5);

    // two events in a clk_half cycle
    client_burst(VIOL_CHANNEL, CNT_VIOL, TOP - 32'd6, 8, 8'h81);
    client_burst(VIOL_CHANNEL, CNT_VIOL, TOP - 32'd1, 8, 8'h01);
    client_burst(VIOL_CHANNEL, CNT_VIOL, TOP, 8, 8'h01);
    client_burst(0, DISCARD, TOP - 32'd6, 8, 8'h00);
    client_burst(0, DISCARD, TOP - 32'd1, 8, 8'h00);
    client_burst(0, DISCARD, TOP, 8, 8'h00);
    held_packets(PACKET_CHANNEL, CNT_FRAMES, TOP - 32'd5, 8);
    held_packets(PACKET_CHANNEL, CNT_FRAMES, TOP, 8);
    held_drops(TOP - 32'd3, 8);
    held_drops(TOP, 8);

    // three and four discards in a clk_half cycle
    discard_both_ports(TOP - 32'd40, 32, 2, 4);
    discard_both_ports(TOP - 32'd2, 32, 2, 4);
    discard_both_ports(TOP - 32'd40, 64, 1, 4);
    discard_both_ports(TOP - 32'd3, 64, 1, 4);
    discard_both_ports(TOP, 64, 1, 4);

    // clear in the same cycle as events, one and two a clk_half cycle
    clear_at_top(VIOL_CHANNEL, CNT_VIOL, 1);
    clear_at_top(VIOL_CHANNEL, CNT_VIOL, 2);
    clear_at_top(0, DISCARD, 1);
    clear_at_top(0, DISCARD, 2);
    clear_at_top(0, DISCARD, 1, 6);

    if (deposits == 0) fail("no counter was deposited");
    note($sformatf("%0d deposits", deposits));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : watchdog
    void'($value$plusargs("cycles=%d", cycle_limit));
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog: run still going after %0d core cycles", cycle_limit));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL %s", first_error);
    $fatal(1, "watchdog");
  end

  initial begin : main
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    power_up();

    case (test_name)
      "saturation": test_saturation();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(40);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("bench failed");
    end
    $finish;
  end

endmodule
