// ============================================================================
// ingress.sv : west port registers, framing and descriptor decode
// ============================================================================

module ingress
  import frag_reasm_pkg::*;
#(
  parameter int KEY_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst_q1,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [127:0]            in_data,
  input  logic                    in_sop,
  input  logic                    in_eop,
  input  logic [3:0]              in_empty,
  input  logic [1:0]              in_kind,
  input  logic [KEY_W-1:0]        in_key,
  input  logic [OFFSET_W-1:0]     in_offset,
  input  logic                    in_mf,
  input  logic [15:0]             in_length,
  input  logic [31:0]             in_tstamp,

  input  logic                    hold,
  input  logic                    command_credit_ok,
  output logic                    command_credit_take,
  output logic                    reserve_valid,
  output logic [PAGE_COUNT_W-1:0] reserve_pages,
  input  logic                    reserve_ok,

  output logic                    m1_valid,
  output lane_beat_t              m1_beat,
  output logic [KEY_W-1:0]        m1_key,
  output logic [KEY_COPIES-1:0][KEY_W-1:0] m1_key_copy,
  output logic [OFFSET_W-1:0]     m1_end,
  output logic                    m1_malformed
);

  // A west beat as it is kept in P or the skid entry, already classified
  typedef struct packed {
    logic [127:0]            data;
    logic                    fragment;
    logic                    command;
    logic                    command_write;
    logic                    first;
    logic                    last;
    logic                    framing_error;
    logic                    empty_by_length;
    logic                    empty_by_frame;
    logic [3:0]              empty;
    logic [3:0]              frame_empty;
    logic                    pad_by_length;
    logic                    pad_by_remaining;
    logic [FRAG_BEATS_W-1:0] remaining;
    logic [KEY_W-1:0]        key;
    logic [OFFSET_W-1:0]     offset;
    logic                    mf;
    logic [15:0]             length;
    logic [31:0]             tstamp;
  } west_beat_t;

  typedef enum logic [1:0] {
    IDLE,
    FRAGMENT,
    DISCARD
  } frame_state_t;

  // Framing at the port
  frame_state_t            state;
  frame_state_t            state_next;
  logic [FRAG_BEATS_W-1:0] remaining;
  logic [FRAG_BEATS_W-1:0] remaining_next;
  logic [3:0]              frame_empty;
  logic [3:0]              frame_empty_next;
  logic                    in_single;
  logic [FRAG_BEATS_W-1:0] in_remaining;
  logic [3:0]              in_last_empty;
  logic                    keep;
  west_beat_t              port_beat;

  // P and skid entry
  west_beat_t              p_beat;
  west_beat_t              skid_beat;
  logic                    p_valid;
  logic                    skid_valid;
  logic                    skid_valid_next;
  logic                    accept;
  logic                    accept_keep;
  logic                    early_end;
  logic                    p_take;
  logic                    p_ready;
  logic                    p_free;
  logic                    p_load;
  logic                    advance;
  logic                    p_stalled;
  logic                    p_tried;
  logic                    p_reserved;

  // Padding
  logic [FRAG_BEATS_W-1:0] pad_count;
  logic                    padding;
  logic                    pad_done;
  logic                    pad_pending;
  logic                    pad_pending_next;
  logic                    pad_clk;
  logic                    ready_advancing;
  logic                    ready_holding;

  // Decode and M1
  logic                    p_empty_wrong;
  logic [FRAG_BEATS_W-1:0] p_pad_after;
  logic [BEATS_W-1:0]      p_beats;
  logic [PAGE_COUNT_W-1:0] p_pages;
  logic [END_W-1:0]        p_units;
  logic                    out_valid;
  lane_beat_t              out_beat;
  logic [END_W-1:0]        m1_units;
  logic                    m1_units_rounded;
  logic                    m1_length_bad;
  logic [END_W-1:0]        m1_sum;
  logic                    m1_overflow;
  logic                    m1_clk;
  logic [KEY_COPIES-1:0]   key_copy_clk;

  // ==========================================================================
  // Framing at the port
  // ==========================================================================

  // Units are classified as they are taken, so that in_ready can fall at
  // once behind a fragment that ends early and needs padding
  // The beats after the first are (length - 1) / 16, one decrement deep
  assign accept         = in_valid && in_ready;
  assign in_single      = (in_length <= 16'd16);
  assign in_remaining   = {1'b0, in_length[15:4] - {11'd0, (in_length[3:0] == 4'd0)}};
  assign in_last_empty  = 4'd0 - in_length[3:0];

  always_comb begin
    state_next              = state;
    remaining_next          = remaining;
    frame_empty_next        = frame_empty;
    keep                    = 1'b0;
    port_beat               = '0;
    port_beat.data          = in_data;
    port_beat.key           = in_key;
    port_beat.offset        = in_offset;
    port_beat.mf            = in_mf;
    port_beat.length        = in_length;
    port_beat.tstamp        = in_tstamp;
    port_beat.empty         = in_empty;
    port_beat.frame_empty   = frame_empty;
    port_beat.remaining     = remaining;

    case (state)
      IDLE: begin
        keep = 1'b1;
        if (!in_sop) begin
          port_beat.framing_error = 1'b1;
        end else if (in_kind == KIND_FRAGMENT) begin
          port_beat.fragment = 1'b1;
          port_beat.first    = 1'b1;
          frame_empty_next   = in_last_empty;
          remaining_next     = in_remaining;
          if (in_single) begin
            port_beat.last            = 1'b1;
            port_beat.framing_error   = !in_eop;
            port_beat.empty_by_length = 1'b1;
            state_next                = in_eop ? IDLE : DISCARD;
          end else if (in_eop) begin
            port_beat.framing_error = 1'b1;
            port_beat.pad_by_length = 1'b1;
          end else begin
            state_next = FRAGMENT;
          end
        end else if ((in_kind == KIND_WRITE) || (in_kind == KIND_READ)) begin
          port_beat.command       = 1'b1;
          port_beat.command_write = (in_kind == KIND_WRITE);
          port_beat.first         = 1'b1;
          port_beat.last          = 1'b1;
          port_beat.framing_error = !in_eop;
          state_next              = in_eop ? IDLE : DISCARD;
        end else begin
          port_beat.framing_error = 1'b1;
          state_next              = in_eop ? IDLE : DISCARD;
        end
      end

      FRAGMENT: begin
        keep               = 1'b1;
        port_beat.fragment = 1'b1;
        port_beat.last     = (remaining == 13'd1);
        remaining_next     = remaining - 13'd1;
        if (remaining == 13'd1) begin
          port_beat.framing_error  = !in_eop;
          port_beat.empty_by_frame = 1'b1;
          state_next               = in_eop ? IDLE : DISCARD;
        end else if (in_eop) begin
          port_beat.framing_error    = 1'b1;
          port_beat.pad_by_remaining = 1'b1;
          state_next                 = IDLE;
        end
      end

      default: begin
        state_next = in_eop ? IDLE : DISCARD;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (accept) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      remaining   <= remaining_next;
      frame_empty <= frame_empty_next;
    end
  end

  // ==========================================================================
  // P register and skid entry
  // ==========================================================================

  assign advance     = !hold;
  assign accept_keep = accept && keep;
  // Early end, kept shallow because it decides in_ready of the next cycle
  assign early_end   = accept && in_eop && (((state == IDLE) && in_sop && (in_kind == KIND_FRAGMENT) && !in_single) || ((state == FRAGMENT) && (remaining != 13'd1)));
  assign p_free      = !p_valid || p_take;
  assign p_load      = p_free && (skid_valid || accept_keep);

  assign skid_valid_next = (skid_valid || accept_keep) && !p_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid    <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (p_load) begin
        p_valid <= 1'b1;
      end else if (p_take) begin
        p_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p_load) begin
      p_beat <= skid_valid ? skid_beat : port_beat;
    end
    // An accepted beat always finds the skid entry empty, since in_ready
    // is low while it is full. Loading it on every kept beat leaves the
    // stall off the enable of its data.
    if (accept_keep) begin
      skid_beat <= port_beat;
    end
  end

  // in_ready stays low from a fragment that ended early until its last
  // padding beat has left P, and it leaves reset one cycle after the rest
  assign pad_pending_next = (pad_pending && !pad_done) || early_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      pad_pending <= 1'b0;
    end else begin
      pad_pending <= pad_pending_next;
    end
  end

  // The hold from M2 comes late, so in_ready is worked out for both of its
  // values and the hold picks one at the end
  assign ready_advancing = !((skid_valid || accept_keep) && p_valid && !p_ready) && !(pad_pending && (pad_count != 13'd1)) && !early_end;
  assign ready_holding   = !((skid_valid || accept_keep) && p_valid) && !pad_pending && !early_end;

  always_ff @(posedge clk) begin
    if (rst_q1 || reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= advance ? ready_advancing : ready_holding;
    end
  end

  // ==========================================================================
  // Descriptor decode and requests from P
  // ==========================================================================

  // The empty check and the padding count of a short fragment are worked
  // out from P, so that the west pins see only the framing state
  assign p_empty_wrong = (p_beat.empty_by_length && (p_beat.length != 16'd0) && (p_beat.empty != (4'd0 - p_beat.length[3:0]))) || (p_beat.empty_by_frame && (p_beat.empty != p_beat.frame_empty));

  always_comb begin
    p_pad_after = '0;
    if (p_beat.pad_by_length) begin
      p_pad_after = {1'b0, p_beat.length[15:4] - {11'd0, (p_beat.length[3:0] == 4'd0)}};
    end else if (p_beat.pad_by_remaining) begin
      p_pad_after = p_beat.remaining - 13'd1;
    end
  end

  // Only a fragment that fits the store needs its beat count, so the count
  // keeps the low bits
  assign p_beats = (p_beat.length == 16'd0) ? 11'd1 : p_beat.length[14:4] + {10'd0, (p_beat.length[3:0] != 4'd0)};
  assign p_pages = {1'b0, p_beat.length[15:8]} + {8'd0, (p_beat.length[7:0] != 8'd0)};
  assign p_units = {1'b0, p_beat.length[15:3]} + {13'd0, (p_beat.length[2:0] != 3'd0)};

  // A command waits in P for its credit
  assign padding   = (pad_count != '0);
  assign pad_done  = advance && (pad_count == 13'd1);
  assign p_stalled = p_beat.command && !command_credit_ok;
  assign p_ready   = p_valid && !padding && !p_stalled;
  assign p_take    = advance && p_ready;

  assign command_credit_take = p_take && p_beat.command;

  // Pages are asked for once, in the first cycle in which a first beat
  // waits in P, so that the request comes from registers only
  assign reserve_valid = p_valid && p_beat.fragment && p_beat.first && !p_tried;
  assign reserve_pages = p_pages;

  always_ff @(posedge clk) begin
    if (p_load) begin
      p_tried <= 1'b0;
    end else if (reserve_valid) begin
      p_tried    <= 1'b1;
      p_reserved <= reserve_ok;
    end
  end

  // The padding count moves only on the advance, so it is clocked through
  // a gate that keeps the late hold off its data. The gate also opens for
  // the reset.
  clock_gate u_pad_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_en),
    .gated_clk   (pad_clk)
  );

  always_ff @(posedge pad_clk) begin
    if (reset) begin
      pad_count <= '0;
    end else if (padding) begin
      pad_count <= pad_count - 13'd1;
    end else if (p_ready) begin
      pad_count <= p_pad_after;
    end
  end

  always_comb begin
    out_valid             = 1'b0;
    out_beat              = '0;
    out_beat.offset       = p_beat.offset;
    out_beat.mf           = p_beat.mf;
    out_beat.tstamp       = p_beat.tstamp;
    out_beat.beats        = p_beats;
    out_beat.empty        = 4'd0 - p_beat.length[3:0];
    out_beat.pages        = p_pages;
    out_beat.reserved     = p_tried ? p_reserved : reserve_ok;
    if (padding) begin
      out_valid         = 1'b1;
      out_beat.fragment = 1'b1;
      out_beat.last     = (pad_count == 13'd1);
    end else if (p_valid && !p_stalled) begin
      out_valid              = 1'b1;
      out_beat.fragment      = p_beat.fragment;
      out_beat.command       = p_beat.command;
      out_beat.command_write = p_beat.command_write;
      out_beat.first         = p_beat.first;
      out_beat.last          = p_beat.last;
      out_beat.framing_error = p_beat.framing_error || p_empty_wrong;
      out_beat.data          = p_beat.data;
    end
  end

  // ==========================================================================
  // M1 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
    end else if (advance) begin
      m1_valid <= out_valid;
    end
  end

  // The M1 registers and each key copy are clocked through gates on the
  // advance, so that the late hold reaches a few gate enables and not the
  // enable of every flop
  clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_beat          <= out_beat;
    m1_key           <= p_beat.key;
    m1_units         <= p_units;
    m1_units_rounded <= (p_beat.length[2:0] != 3'd0);
    m1_length_bad    <= (p_beat.length == 16'd0) || (p_beat.mf && (p_beat.length[2:0] != 3'd0));
  end

  for (genvar k = 0; k < KEY_COPIES; k++) begin : g_key_copy
    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (key_copy_clk[k])
    );

    logic [KEY_W-1:0] copy;

    always_ff @(posedge key_copy_clk[k]) begin
      copy <= p_beat.key;
    end

    assign m1_key_copy[k] = copy;
  end

  // ==========================================================================
  // End offset and length rule
  // ==========================================================================

  // Kogge-Stone carry tree, so that the end offset settles in four levels
  function automatic logic [END_W-1:0] prefix_add(input logic [END_W-1:0] a, input logic [END_W-1:0] b);
    logic [END_W-1:0] half_sum;
    logic [END_W-1:0] carry_generate;
    logic [END_W-1:0] carry_propagate;
    half_sum        = a ^ b;
    carry_generate  = a & b;
    carry_propagate = half_sum;
    for (int distance = 1; distance < END_W; distance = distance * 2) begin
      for (int i = END_W - 1; i >= distance; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];
      end
    end
    return half_sum ^ {carry_generate[END_W-2:0], 1'b0};
  endfunction

  assign m1_sum = prefix_add({1'b0, m1_beat.offset}, m1_units);
  assign m1_end = m1_sum[OFFSET_W-1:0];

  // offset x 8 + length passes 65,535 exactly when offset + length / 8,
  // rounded down, reaches 8192. Only a last fragment can end at 8192, so
  // the end offset that is kept needs 13 bits.
  assign m1_overflow  = m1_sum[END_W-1] && (!m1_units_rounded || (m1_sum[END_W-2:0] != 13'd0));
  assign m1_malformed = m1_length_bad || m1_overflow;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(accept && skid_valid));
    end
  end

endmodule
