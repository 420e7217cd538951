// ============================================================================
// splice_sched.sv : rotating grant over contexts and the read queue
// ============================================================================

module splice_sched
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS = 64
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [CONTEXTS-1:0] slot_request,
  input  logic                claim,
  input  logic                marker_armed,
  input  logic                marker_push,
  input  read_entry_t         marker_entry,
  input  read_entry_t         granted_entry,
  input  logic                rq_pop,
  input  logic                reader_busy,
  input  logic [CTX_W-1:0]    reader_ctx,
  input  logic [CTX_W-1:0]    candidate_index,
  input  logic [CONTEXTS-1:0] candidate_onehot,

  output logic [CONTEXTS-1:0] grant,
  output logic                granted_valid,
  output logic [CONTEXTS-1:0] granted_onehot,
  output logic [CTX_W-1:0]    granted_index,
  output logic                count_done_splice,
  output logic                rq_valid,
  output read_entry_t         rq_entry,
  output logic                rq_busy,
  output logic                rq_room,
  output logic                candidate_queued,
  output logic                ready_work
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic [CONTEXTS-1:0]    pointer;
  logic [CONTEXTS-1:0]    after_pointer;
  logic [CONTEXTS-1:0]    upper_request;
  logic [CONTEXTS-1:0]    pick;
  logic                   grant_enable;

  read_entry_t            queue [QUEUE_DEPTH];
  logic [COUNT_W-1:0]     count;
  logic [COUNT_W-1:0]     count_after_pop;
  logic                   push;
  read_entry_t            push_entry;
  logic [QUEUE_DEPTH-1:0] queue_holds;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Prefix OR of logarithmic depth: bit i is set when any bit at or below i is
  function automatic logic [CONTEXTS-1:0] prefix_or(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] seen;
    seen = bits;
    for (int distance = 1; distance < CONTEXTS; distance = distance * 2) begin
      for (int i = CONTEXTS - 1; i >= distance; i--) begin
        seen[i] = seen[i] | seen[i - distance];
      end
    end
    return seen;
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest_one(input logic [CONTEXTS-1:0] bits);
    return bits & ~(prefix_or(bits) << 1);
  endfunction

  function automatic logic [CTX_W-1:0] encode(input logic [CONTEXTS-1:0] onehot);
    logic [CTX_W-1:0] index;
    index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (onehot[i]) begin
        index = index | CTX_W'(i);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Rotating grant
  // ==========================================================================

  // The mask above the last grant comes from a register, so it settles
  // while the slots compare their offsets. An armed marker may take the
  // queue's write port, and a cut-through or a waiting command owns the
  // output.
  assign after_pointer = ~prefix_or(pointer);
  assign upper_request = slot_request & after_pointer;
  assign pick          = (|upper_request) ? lowest_one(upper_request) : lowest_one(slot_request);
  assign grant_enable  = !reset && !claim && !marker_armed && rq_room;
  assign grant         = pick & {CONTEXTS{grant_enable}};

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (|grant) begin
      pointer <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_valid  <= 1'b0;
      granted_onehot <= '0;
      ready_work     <= 1'b0;
    end else begin
      granted_valid  <= |grant;
      granted_onehot <= grant;
      ready_work     <= |slot_request;
    end
  end

  assign granted_index     = encode(granted_onehot);
  assign count_done_splice = granted_valid && granted_entry.eod;

  // ==========================================================================
  // Read queue
  // ==========================================================================

  // The granted slot is read out of the scoreboard one cycle after its
  // grant, so the room check counts that entry in
  assign push       = granted_valid || marker_push;
  assign push_entry = granted_valid ? granted_entry : marker_entry;

  assign rq_valid        = (count != '0);
  assign rq_entry        = queue[0];
  assign rq_busy         = rq_valid || granted_valid;
  assign rq_room         = ({1'b0, count} + {{COUNT_W{1'b0}}, granted_valid}) < (COUNT_W + 1)'(QUEUE_DEPTH);
  assign count_after_pop = count - {{(COUNT_W-1){1'b0}}, rq_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_after_pop + {{(COUNT_W-1){1'b0}}, push};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (push && (count_after_pop == COUNT_W'(k))) begin
        queue[k] <= push_entry;
      end else if (rq_pop && (k < QUEUE_DEPTH - 1)) begin
        queue[k] <= queue[k + 1];
      end
    end
  end

  // ==========================================================================
  // Abort candidate lookup
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_holds[k] = (COUNT_W'(k) < count) && (queue[k].ctx == candidate_index);
    end
  end

  assign candidate_queued = (|queue_holds) || (granted_valid && (|(granted_onehot & candidate_onehot))) || (reader_busy && (reader_ctx == candidate_index));

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(granted_valid && marker_push));
      assert (!(rq_pop && !rq_valid));
      assert (!(push && (count_after_pop == COUNT_W'(QUEUE_DEPTH))));
      assert ((grant & (grant - 1'b1)) == '0);
    end
  end

endmodule
