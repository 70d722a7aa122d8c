// =============================================================================
// gfpm_rd_ctrl.sv
// Read pointers, residue words and buffer reads
// =============================================================================

module gfpm_rd_ctrl #(
  parameter int NUM_CHANNELS = 12
) (
  input  logic                       clk_quarter,
  input  logic                       quarter_reset,
  input  logic                       core_reset_q,

  input  logic [11*NUM_CHANNELS-1:0] pub_commit,
  input  logic [8*NUM_CHANNELS-1:0]  pub_written,
  input  logic [64*NUM_CHANNELS-1:0] pub_partial,
  input  logic                       pub_flush,
  output logic [8*NUM_CHANNELS-1:0]  rel_word,

  input  logic                       req_valid,
  input  logic [3:0]                 req_channel,

  output logic [15:0]                rd_en,
  output logic [111:0]               rd_row,
  input  logic [1023:0]              rd_data,

  output logic                       fmt_valid,
  output logic [3:0]                 fmt_channel,
  output logic [319:0]               fmt_window,
  output logic [5:0]                 fmt_carry_len,
  output logic [3:0]                 fmt_carry_shift,
  output logic [5:0]                 fmt_resume_start,
  output logic [5:0]                 fmt_resume_end,
  output logic [3:0]                 fmt_resume_shift,
  output logic [1:0]                 fmt_idle_phase
);

  localparam logic [15:0] CHANNEL_MASK = 16'((32'd1 << NUM_CHANNELS) - 1);

  // Lookup result, one cycle after the request register
  typedef struct packed {
    logic        valid;
    logic        active;
    logic        release_ok;
    logic [3:0]  channel;
    logic [5:0]  available;
    logic        idle;
    logic [1:0]  idle_phase;
    logic [2:0]  offset;
    logic        partial;
    logic [2:0]  residue_left;
    logic [2:0]  resume_offset;
    logic [3:0]  resume_start;
    logic [1:0]  base_lane;
    logic [3:0]  partial_slots;
    logic [63:0] partial_word;
    logic [7:0]  release_word;
  } lookup_t;

  // Formatter controls, from two cycles after the request register on
  typedef struct packed {
    logic        valid;
    logic        active;
    logic        release_ok;
    logic [3:0]  channel;
    logic [5:0]  carry_len;
    logic [3:0]  carry_shift;
    logic [5:0]  resume_start;
    logic [5:0]  resume_end;
    logic [3:0]  resume_shift;
    logic [1:0]  idle_phase;
    logic [1:0]  base_lane;
    logic [3:0]  partial_slots;
    logic [63:0] partial_word;
    logic [7:0]  release_word;
  } plan_t;

  logic clear;

  assign clear = quarter_reset || core_reset_q || pub_flush;

  // ---------------------------------------------------------------------------
  // Channel state
  // ---------------------------------------------------------------------------

  logic [10:0] read_pointer  [NUM_CHANNELS];
  logic        in_idle       [NUM_CHANNELS];
  logic [1:0]  idle_phase    [NUM_CHANNELS];
  logic [3:0]  residue_count [NUM_CHANNELS];
  logic [63:0] residue_word  [NUM_CHANNELS];
  logic [7:0]  release_word  [NUM_CHANNELS];

  logic [10:0] look_pointer;
  logic        look_idle;
  logic [1:0]  look_phase;
  logic [3:0]  look_count;
  logic [10:0] look_commit;
  logic [7:0]  look_written;
  logic [63:0] look_partial;

  always_comb begin
    look_pointer = '0;
    look_idle    = 1'b1;
    look_phase   = '0;
    look_count   = '0;
    look_commit  = '0;
    look_written = '0;
    look_partial = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (req_channel == 4'(c)) begin
        look_pointer = read_pointer[c];
        look_idle    = in_idle[c];
        look_phase   = idle_phase[c];
        look_count   = residue_count[c];
        look_commit  = pub_commit[11*c +: 11];
        look_written = pub_written[8*c +: 8];
        look_partial = pub_partial[64*c +: 64];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer update
  // ---------------------------------------------------------------------------

  logic        look_active;
  logic [2:0]  offset;
  logic [7:0]  word;
  logic [10:0] available;
  logic [5:0]  available_sat;
  logic        keep_residue;
  logic        partial_residue;
  logic [2:0]  residue_left;
  logic [7:0]  fetch_base;

  logic [2:0]  resume_offset;
  logic [1:0]  resume_phase;
  logic [1:0]  resume_pad;
  logic [3:0]  resume_start;
  logic [5:0]  fill_need;
  logic        fills;
  logic        resumed;
  logic [10:0] fill_pointer;
  logic [1:0]  run_end;

  logic [10:0] next_pointer;
  logic        next_idle;
  logic [1:0]  next_phase;

  assign look_active   = req_valid && CHANNEL_MASK[req_channel] && !clear;
  assign offset        = look_pointer[2:0];
  assign word          = look_pointer[10:3];
  assign available     = look_commit - look_pointer;
  assign available_sat = (|available[10:6]) ? 6'd63 : available[5:0];

  // A residue word taken from the published partial word holds the stream
  // only up to the commit of that time. Its bytes are sent, then the word is
  // fetched again and the next frame resumes behind idle.
  assign keep_residue    = !look_idle && offset != 3'd0 && look_count[3];
  assign partial_residue = !look_idle && offset != 3'd0 && !look_count[3];
  assign residue_left    = (partial_residue && look_count[2:0] > offset) ? 3'(look_count[2:0] - offset) : 3'd0;
  assign fetch_base      = word + {7'd0, keep_residue};

  // Resume at the first idle boundary at or after the frame's byte offset
  assign resume_offset = look_idle ? offset : look_count[2:0];
  assign resume_phase  = look_idle ? look_phase : 2'(-residue_left);
  assign resume_pad    = 2'(-resume_phase - resume_offset[1:0]);
  assign resume_start  = {1'b0, resume_offset} + {2'd0, resume_pad};

  // Every position reachable by a response is known before the commit
  // pointer arrives, so only one compare with it stays in the loop.
  always_comb begin
    if (look_idle) begin
      fill_need = 6'd32 - {2'd0, resume_start};
    end else if (partial_residue) begin
      fill_need = 6'd32 - {2'd0, resume_start} + {3'd0, residue_left};
    end else begin
      fill_need = 6'd32;
    end

    if (look_idle || partial_residue) begin
      fill_pointer = {word + 8'd4, 3'd0} - {9'd0, resume_pad};
    end else begin
      fill_pointer = look_pointer + 11'd32;
    end
  end

  assign fills   = available_sat >= fill_need;
  assign resumed = look_idle ? (available_sat != 6'd0) : (partial_residue && available_sat > {3'd0, residue_left});
  assign run_end = resumed ? 2'(available_sat[1:0] + resume_start[1:0] - residue_left[1:0]) : available_sat[1:0];

  assign next_pointer = fills ? fill_pointer : look_commit;
  assign next_idle    = !fills;
  assign next_phase   = (look_idle && !resumed) ? look_phase : 2'(-run_end);

  // Fetched words, written or published partial
  logic [7:0]  fetch_word    [4];
  logic [3:0]  written_words;
  logic [3:0]  partial_slots;
  logic [10:0] partial_diff;
  logic [3:0]  partial_count;
  logic [3:0]  last_count;

  assign partial_diff  = look_commit - {look_written, 3'd0};
  assign partial_count = (partial_diff <= 11'd8) ? partial_diff[3:0] : 4'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fetch_word[i]    = fetch_base + 8'(i);
      written_words[i] = !(8'(look_written - fetch_word[i] - 8'd1) >= 8'd128);
      partial_slots[i] = fetch_word[i] == look_written;
    end
  end

  // A response that ends inside a frame always ends in the last fetched word.
  assign last_count = written_words[3] ? 4'd8 : partial_slots[3] ? partial_count : 4'd0;

  // A channel already in idle keeps its idle phase through a core reset or a
  // flush, so its idle frames stay whole. Its pointer restarts at 0
  // regardless, which can leave later responses starting in mid-word. The
  // read side's own reset clears the phase, which gives it a value at
  // power-up.
  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        read_pointer[c]  <= '0;
        residue_count[c] <= '0;
        in_idle[c]       <= 1'b1;
        if (quarter_reset || !in_idle[c]) begin
          idle_phase[c] <= '0;
        end
      end
    end else if (look_active) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (req_channel == 4'(c)) begin
          read_pointer[c]  <= next_pointer;
          in_idle[c]       <= next_idle;
          idle_phase[c]    <= next_phase;
          residue_count[c] <= last_count;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer read addresses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    for (int m = 0; m < 16; m++) begin
      rd_en[m] <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (m / 4 == int'(req_channel[1:0]) && m % 4 == int'(fetch_word[i][1:0])) begin
          rd_en[m] <= look_active && written_words[i];
          if (look_active && written_words[i]) begin
            rd_row[7*m +: 7] <= {req_channel[3:2], fetch_word[i][6:2]};
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response plan
  // ---------------------------------------------------------------------------

  lookup_t lookup;
  plan_t   plan;
  plan_t   plan_register;
  plan_t   plan_read;

  always_ff @(posedge clk_quarter) begin
    lookup.valid         <= req_valid;
    lookup.active        <= look_active;
    lookup.release_ok    <= look_active;
    lookup.channel       <= req_channel;
    lookup.available     <= available_sat;
    lookup.idle          <= look_idle;
    lookup.idle_phase    <= look_phase;
    lookup.offset        <= offset;
    lookup.partial       <= partial_residue;
    lookup.residue_left  <= residue_left;
    lookup.resume_offset <= resume_offset;
    lookup.resume_start  <= resume_start;
    lookup.base_lane     <= fetch_base[1:0];
    lookup.partial_slots <= partial_slots & ~written_words;
    lookup.partial_word  <= look_partial;
    lookup.release_word  <= next_pointer[10:3];
  end

  logic [5:0] carry_len;
  logic [5:0] rest;
  logic       resume;
  logic [6:0] resume_reach;

  always_comb begin
    if (!lookup.active || lookup.idle) begin
      carry_len = 6'd0;
    end else if (lookup.partial) begin
      carry_len = (lookup.available < {3'd0, lookup.residue_left}) ? lookup.available : {3'd0, lookup.residue_left};
    end else begin
      carry_len = (lookup.available < 6'd32) ? lookup.available : 6'd32;
    end
  end

  assign rest         = lookup.available - carry_len;
  assign resume       = lookup.active && (lookup.idle || lookup.partial) && rest != 6'd0;
  assign resume_reach = {3'd0, lookup.resume_start} + {1'b0, rest};

  always_comb begin
    plan.valid         = lookup.valid;
    plan.active        = lookup.active;
    plan.release_ok    = lookup.release_ok;
    plan.channel       = lookup.channel;
    plan.carry_len     = carry_len;
    plan.carry_shift   = (lookup.offset == 3'd0) ? 4'd8 : {1'b0, lookup.offset};
    plan.resume_start  = resume ? {2'd0, lookup.resume_start} : 6'd32;
    plan.resume_end    = (resume && resume_reach < 7'd32) ? resume_reach[5:0] : 6'd32;
    plan.resume_shift  = 4'd8 + {1'b0, lookup.resume_offset} - lookup.resume_start;
    plan.idle_phase    = lookup.idle ? lookup.idle_phase : 2'(-carry_len[1:0]);
    plan.base_lane     = lookup.base_lane;
    plan.partial_slots = lookup.partial_slots;
    plan.partial_word  = lookup.partial_word;
    plan.release_word  = lookup.release_word;
  end

  // A reset seen in flight cancels the release but not the response, so the
  // residue words still follow every request looked up before it.
  always_ff @(posedge clk_quarter) begin
    plan_register            <= plan;
    plan_register.release_ok <= plan.release_ok && !clear;
    plan_read                <= plan_register;
    plan_read.release_ok     <= plan_register.release_ok && !clear;
  end

  // ---------------------------------------------------------------------------
  // Window assembly
  // ---------------------------------------------------------------------------

  logic [63:0] lane_word    [4];
  logic [63:0] fetched_word [4];
  logic [63:0] old_residue;
  logic        read_update;
  logic        release_update;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_word[l] = '0;
      for (int g = 0; g < 4; g++) begin
        if (plan_read.channel[1:0] == 2'(g)) begin
          lane_word[l] = rd_data[64*(4*g+l) +: 64];
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      fetched_word[i] = lane_word[2'(plan_read.base_lane + 2'(i))];
      if (plan_read.partial_slots[i]) begin
        fetched_word[i] = plan_read.partial_word;
      end
    end

    old_residue = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (plan_read.channel == 4'(c)) begin
        old_residue = residue_word[c];
      end
    end
  end

  assign read_update    = plan_read.valid && plan_read.active;
  assign release_update = plan_read.valid && plan_read.release_ok && !clear;

  always_ff @(posedge clk_quarter) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (read_update && plan_read.channel == 4'(c)) begin
        residue_word[c] <= fetched_word[3];
      end
    end
  end

  // Release from the stage after the macro read
  always_ff @(posedge clk_quarter) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (clear) begin
        release_word[c] <= '0;
      end else if (release_update && plan_read.channel == 4'(c)) begin
        release_word[c] <= plan_read.release_word;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      rel_word[8*c +: 8] = release_word[c];
    end
  end

  // ---------------------------------------------------------------------------
  // Formatter handoff
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    fmt_valid <= plan_read.valid;
    if (plan_read.valid) begin
      fmt_channel      <= plan_read.channel;
      fmt_window       <= {old_residue, fetched_word[0], fetched_word[1], fetched_word[2], fetched_word[3]};
      fmt_carry_len    <= plan_read.carry_len;
      fmt_carry_shift  <= plan_read.carry_shift;
      fmt_resume_start <= plan_read.resume_start;
      fmt_resume_end   <= plan_read.resume_end;
      fmt_resume_shift <= plan_read.resume_shift;
      fmt_idle_phase   <= plan_read.idle_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Interface checks
  // ---------------------------------------------------------------------------

  logic quarter_reset_seen;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      quarter_reset_seen <= 1'b1;
    end
  end

  // The commit pointer is never behind the read pointer, and the writer is
  // never more than a buffer and two words ahead of it.
  commit_ahead: assert property (@(posedge clk_quarter) !quarter_reset_seen || quarter_reset
    || !(look_active && available > 11'd1040));

endmodule
