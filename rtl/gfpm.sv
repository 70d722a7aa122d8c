// =============================================================================
// gfpm.sv
// GFP-T and GFP-F client mapper top level
// =============================================================================

module gfpm #(
  parameter int NUM_CHANNELS = 12
) (
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         clk_align,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_quarter_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         cli_valid,
  input  logic [3:0]   cli_channel,
  input  logic [63:0]  cli_data,
  input  logic [7:0]   cli_ctrl,
  input  logic [7:0]   cli_viol,

  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [3:0]   pkt_channel,
  input  logic         pkt_sop,
  input  logic         pkt_eop,
  input  logic [3:0]   pkt_empty,
  input  logic [127:0] pkt_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         odu_req_valid,
  input  logic [3:0]   odu_req_channel,
  output logic         odu_rsp_valid,
  output logic [3:0]   odu_rsp_channel,
  output logic [255:0] odu_rsp_data
);

  localparam int N = NUM_CHANNELS;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic       clk_core_root;
  logic       clk_half;
  logic       clk_quarter;
  logic [1:0] phase;

  gfpm_clkgen u_clkgen (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_align     (clk_align),
    .clk_core_root (clk_core_root),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .phase         (phase)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_stop;
  logic core_reset;
  logic half_stop;
  logic half_reset;
  logic quarter_stop;
  logic quarter_reset;

  gfpm_rst_sync u_rst_core (
    .clk   (clk_core_root),
    .rst_n (rst_core_n),
    .stop  (core_stop),
    .reset (core_reset)
  );

  gfpm_rst_sync u_rst_half (
    .clk   (clk_half),
    .rst_n (rst_half_n),
    .stop  (half_stop),
    .reset (half_reset)
  );

  gfpm_rst_sync u_rst_quarter (
    .clk   (clk_quarter),
    .rst_n (rst_quarter_n),
    .stop  (quarter_stop),
    .reset (quarter_reset)
  );

  // ---------------------------------------------------------------------------
  // Reset crossings
  // ---------------------------------------------------------------------------

  // core_reset_qpub is loaded from core_stop, so the read side is held from
  // the core port stop until it reopens, logic reset included.
  logic core_stop_hpub;
  logic core_reset_qpub;
  logic quarter_reset_c;
  logic core_stop_h;
  logic core_reset_q;

  always_ff @(posedge clk_core_root) begin
    if (!phase[0])
      core_stop_hpub <= core_stop;
    if (phase == 2'd0)
      core_reset_qpub <= core_stop;
    quarter_reset_c <= quarter_stop;
  end

  assign core_stop_h  = core_stop_hpub;
  assign core_reset_q = core_reset_qpub;

  core_stop_hpub_phase_rule: assert property (@(posedge clk_core_root)
    ($past(phase[0]) == 1'b0) || (core_stop_hpub == $past(core_stop_hpub)));

  core_reset_qpub_phase_rule: assert property (@(posedge clk_core_root)
    ($past(phase) == 2'd0) || (core_reset_qpub == $past(core_reset_qpub)));

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [N-1:0]   cfg_enable;
  logic [N-1:0]   cfg_mode;
  logic [3*N-1:0] cfg_superblocks;
  logic [N-1:0]   cfg_fcs;
  logic [8*N-1:0] cfg_upi;

  logic           ev_commit_valid;
  logic [3:0]     ev_commit_channel;
  logic           ev_drop_valid;
  logic [3:0]     ev_drop_channel;
  logic           ev_oversize_valid;
  logic [3:0]     ev_oversize_channel;
  logic           ev_viol_valid;
  logic [3:0]     ev_viol_channel;
  logic           ev_cli_discard_valid;
  logic           ev_pkt_discard_valid;

  gfpm_regs #(
    .NUM_CHANNELS (N)
  ) u_regs (
    .clk_half             (clk_half),
    .clk_core             (clk_core_root),
    .test_enable          (scan_en),
    .phase                (phase),
    .half_stop            (half_stop),
    .half_reset           (half_reset),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .cfg_enable           (cfg_enable),
    .cfg_mode             (cfg_mode),
    .cfg_superblocks      (cfg_superblocks),
    .cfg_fcs              (cfg_fcs),
    .cfg_upi              (cfg_upi),
    .ev_commit_valid      (ev_commit_valid),
    .ev_commit_channel    (ev_commit_channel),
    .ev_drop_valid        (ev_drop_valid),
    .ev_drop_channel      (ev_drop_channel),
    .ev_oversize_valid    (ev_oversize_valid),
    .ev_oversize_channel  (ev_oversize_channel),
    .ev_viol_valid        (ev_viol_valid),
    .ev_viol_channel      (ev_viol_channel),
    .ev_cli_discard_valid (ev_cli_discard_valid),
    .ev_pkt_discard_valid (ev_pkt_discard_valid)
  );

  // ---------------------------------------------------------------------------
  // Client ingress
  // ---------------------------------------------------------------------------

  logic        char_valid;
  logic [3:0]  char_channel;
  logic [63:0] char_data;
  logic [7:0]  char_ctrl;
  logic [7:0]  char_viol;

  gfpm_cli_intake #(
    .NUM_CHANNELS (N)
  ) u_cli_intake (
    .clk_core             (clk_core_root),
    .core_reset           (core_reset),
    .core_stop            (core_stop),
    .quarter_reset_c      (quarter_reset_c),
    .cli_valid            (cli_valid),
    .cli_channel          (cli_channel),
    .cli_data             (cli_data),
    .cli_ctrl             (cli_ctrl),
    .cli_viol             (cli_viol),
    .cfg_enable           (cfg_enable),
    .cfg_mode             (cfg_mode),
    .char_valid           (char_valid),
    .char_channel         (char_channel),
    .char_data            (char_data),
    .char_ctrl            (char_ctrl),
    .char_viol            (char_viol),
    .ev_cli_discard_valid (ev_cli_discard_valid)
  );

  logic        block_valid;
  logic [3:0]  block_channel;
  logic        block_flag;
  logic [63:0] block_data;

  gfpm_transcoder u_transcoder (
    .clk_core        (clk_core_root),
    .core_reset      (core_reset),
    .char_valid      (char_valid),
    .char_channel    (char_channel),
    .char_data       (char_data),
    .char_ctrl       (char_ctrl),
    .char_viol       (char_viol),
    .block_valid     (block_valid),
    .block_channel   (block_channel),
    .block_flag      (block_flag),
    .block_data      (block_data),
    .ev_viol_valid   (ev_viol_valid),
    .ev_viol_channel (ev_viol_channel)
  );

  logic         sb_valid;
  logic [3:0]   sb_channel;
  logic         sb_first;
  logic         sb_last;
  logic [63:0]  sb_data;
  logic [23:0]  sb_tail;
  logic [N-1:0] sb_restart;

  gfpm_sb_builder #(
    .NUM_CHANNELS (N)
  ) u_sb_builder (
    .clk_core      (clk_core_root),
    .test_enable   (scan_en),
    .core_reset    (core_reset),
    .block_valid   (block_valid),
    .block_channel (block_channel),
    .block_flag    (block_flag),
    .block_data    (block_data),
    .sb_restart    (sb_restart),
    .sb_valid      (sb_valid),
    .sb_channel    (sb_channel),
    .sb_first      (sb_first),
    .sb_last       (sb_last),
    .sb_data       (sb_data),
    .sb_tail       (sb_tail)
  );

  // ---------------------------------------------------------------------------
  // Packet ingress
  // ---------------------------------------------------------------------------

  logic        pw_valid;
  logic        pw_ready;
  logic [3:0]  pw_channel;
  logic        pw_sop;
  logic        pw_eop;
  logic        pw_abort;
  logic [3:0]  pw_bytes;
  logic [63:0] pw_data;
  logic [31:0] pw_fcs;

  gfpm_pkt_intake #(
    .NUM_CHANNELS (N)
  ) u_pkt_intake (
    .clk_half             (clk_half),
    .clk_core             (clk_core_root),
    .test_enable          (scan_en),
    .half_reset           (half_reset),
    .half_stop            (half_stop),
    .core_stop_h          (core_stop_h),
    .core_reset           (core_reset),
    .core_stop            (core_stop),
    .phase                (phase),
    .cfg_enable           (cfg_enable),
    .cfg_mode             (cfg_mode),
    .pkt_valid            (pkt_valid),
    .pkt_ready            (pkt_ready),
    .pkt_channel          (pkt_channel),
    .pkt_sop              (pkt_sop),
    .pkt_eop              (pkt_eop),
    .pkt_empty            (pkt_empty),
    .pkt_data             (pkt_data),
    .pw_valid             (pw_valid),
    .pw_ready             (pw_ready),
    .pw_channel           (pw_channel),
    .pw_sop               (pw_sop),
    .pw_eop               (pw_eop),
    .pw_abort             (pw_abort),
    .pw_bytes             (pw_bytes),
    .pw_data              (pw_data),
    .pw_fcs               (pw_fcs),
    .ev_pkt_discard_valid (ev_pkt_discard_valid)
  );

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic           flush;
  logic [8*N-1:0] release_word;
  logic [1:0]     hold_release;
  logic           hold_waiting;
  logic [3:0]     fw_channel;
  logic [1:0]     fw_words;
  logic [7:0]     fw_index;
  logic [191:0]   fw_data;
  logic [1:0]     fw_hold;
  logic [2:0]     fw_offset;
  logic           fw_open;
  logic           fw_close;
  logic           fw_drop;
  logic           fw_commit;
  logic [10:0]    fw_pointer;
  logic [55:0]    fw_partial;
  logic [15:0]    fw_pli;

  gfpm_framer #(
    .NUM_CHANNELS (N)
  ) u_framer (
    .clk_core            (clk_core_root),
    .test_enable         (scan_en),
    .core_reset          (core_reset),
    .flush               (flush),
    .cfg_enable          (cfg_enable),
    .cfg_mode            (cfg_mode),
    .cfg_superblocks     (cfg_superblocks),
    .cfg_fcs             (cfg_fcs),
    .cfg_upi             (cfg_upi),
    .sb_valid            (sb_valid),
    .sb_channel          (sb_channel),
    .sb_first            (sb_first),
    .sb_last             (sb_last),
    .sb_data             (sb_data),
    .sb_tail             (sb_tail),
    .sb_restart          (sb_restart),
    .pw_valid            (pw_valid),
    .pw_ready            (pw_ready),
    .pw_channel          (pw_channel),
    .pw_sop              (pw_sop),
    .pw_eop              (pw_eop),
    .pw_abort            (pw_abort),
    .pw_bytes            (pw_bytes),
    .pw_data             (pw_data),
    .pw_fcs              (pw_fcs),
    .release_word        (release_word),
    .hold_release        (hold_release),
    .hold_waiting        (hold_waiting),
    .fw_channel          (fw_channel),
    .fw_words            (fw_words),
    .fw_index            (fw_index),
    .fw_data             (fw_data),
    .fw_hold             (fw_hold),
    .fw_offset           (fw_offset),
    .fw_open             (fw_open),
    .fw_close            (fw_close),
    .fw_drop             (fw_drop),
    .fw_commit           (fw_commit),
    .fw_pointer          (fw_pointer),
    .fw_partial          (fw_partial),
    .fw_pli              (fw_pli),
    .ev_commit_valid     (ev_commit_valid),
    .ev_commit_channel   (ev_commit_channel),
    .ev_drop_valid       (ev_drop_valid),
    .ev_drop_channel     (ev_drop_channel),
    .ev_oversize_valid   (ev_oversize_valid),
    .ev_oversize_channel (ev_oversize_channel)
  );

  logic [15:0]     wr_en;
  logic [27:0]     wr_row;
  logic [255:0]    wr_data;
  logic [11*N-1:0] pub_commit;
  logic [8*N-1:0]  pub_written;
  logic [64*N-1:0] pub_partial;
  logic            pub_flush;
  logic [8*N-1:0]  rel_word;

  gfpm_wr_ctrl #(
    .NUM_CHANNELS (N)
  ) u_wr_ctrl (
    .clk_core        (clk_core_root),
    .test_enable     (scan_en),
    .core_reset      (core_reset),
    .quarter_reset_c (quarter_reset_c),
    .phase           (phase),
    .fw_channel      (fw_channel),
    .fw_words        (fw_words),
    .fw_index        (fw_index),
    .fw_data         (fw_data),
    .fw_hold         (fw_hold),
    .fw_offset       (fw_offset),
    .fw_open         (fw_open),
    .fw_close        (fw_close),
    .fw_drop         (fw_drop),
    .fw_commit       (fw_commit),
    .fw_pointer      (fw_pointer),
    .fw_partial      (fw_partial),
    .fw_pli          (fw_pli),
    .hold_release    (hold_release),
    .hold_waiting    (hold_waiting),
    .rel_word        (rel_word),
    .release_word    (release_word),
    .flush           (flush),
    .wr_en           (wr_en),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .pub_commit      (pub_commit),
    .pub_written     (pub_written),
    .pub_partial     (pub_partial),
    .pub_flush       (pub_flush)
  );

  // ---------------------------------------------------------------------------
  // Buffers and read side
  // ---------------------------------------------------------------------------

  logic [15:0]   rd_en;
  logic [111:0]  rd_row;
  logic [1023:0] rd_data;

  gfpm_rabuf u_rabuf (
    .clk_core    (clk_core_root),
    .clk_quarter (clk_quarter),
    .test_enable (scan_en),
    .phase       (phase),
    .core_reset  (core_reset),
    .wr_en       (wr_en),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .rd_en       (rd_en),
    .rd_row      (rd_row),
    .rd_data     (rd_data)
  );

  logic         req_valid;
  logic [3:0]   req_channel;
  logic         fmt_valid;
  logic [3:0]   fmt_channel;
  logic [319:0] fmt_window;
  logic [5:0]   fmt_carry_len;
  logic [3:0]   fmt_carry_shift;
  logic [5:0]   fmt_resume_start;
  logic [5:0]   fmt_resume_end;
  logic [3:0]   fmt_resume_shift;
  logic [1:0]   fmt_idle_phase;

  gfpm_rd_ctrl #(
    .NUM_CHANNELS (N)
  ) u_rd_ctrl (
    .clk_quarter      (clk_quarter),
    .quarter_reset    (quarter_reset),
    .core_reset_q     (core_reset_q),
    .pub_commit       (pub_commit),
    .pub_written      (pub_written),
    .pub_partial      (pub_partial),
    .pub_flush        (pub_flush),
    .rel_word         (rel_word),
    .req_valid        (req_valid),
    .req_channel      (req_channel),
    .rd_en            (rd_en),
    .rd_row           (rd_row),
    .rd_data          (rd_data),
    .fmt_valid        (fmt_valid),
    .fmt_channel      (fmt_channel),
    .fmt_window       (fmt_window),
    .fmt_carry_len    (fmt_carry_len),
    .fmt_carry_shift  (fmt_carry_shift),
    .fmt_resume_start (fmt_resume_start),
    .fmt_resume_end   (fmt_resume_end),
    .fmt_resume_shift (fmt_resume_shift),
    .fmt_idle_phase   (fmt_idle_phase)
  );

  gfpm_formatter u_formatter (
    .clk_quarter      (clk_quarter),
    .quarter_stop     (quarter_stop),
    .quarter_reset    (quarter_reset),
    .odu_req_valid    (odu_req_valid),
    .odu_req_channel  (odu_req_channel),
    .odu_rsp_valid    (odu_rsp_valid),
    .odu_rsp_channel  (odu_rsp_channel),
    .odu_rsp_data     (odu_rsp_data),
    .req_valid        (req_valid),
    .req_channel      (req_channel),
    .fmt_valid        (fmt_valid),
    .fmt_channel      (fmt_channel),
    .fmt_window       (fmt_window),
    .fmt_carry_len    (fmt_carry_len),
    .fmt_carry_shift  (fmt_carry_shift),
    .fmt_resume_start (fmt_resume_start),
    .fmt_resume_end   (fmt_resume_end),
    .fmt_resume_shift (fmt_resume_shift),
    .fmt_idle_phase   (fmt_idle_phase)
  );

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------

  // Chains are stitched in layout, which drives scan_out and reads scan_in.
  // In RTL the outputs are tied low. scan_en also opens every clock gate, so
  // shift passes scan_clk to every flop.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
