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
  input  logic [CONTEXTS-1:0] entry_grantable,
  input  logic [CONTEXTS-1:0] expected_written,
  input  logic                ready_any,
  input  logic                claim,
  input  logic                marker_armed,
  input  logic                marker_push,
  input  read_entry_t         marker_entry,
  input  logic [CONTEXTS-1:0] grant_last,
  input  read_entry_t         staged_entry,
  input  logic                rq_pop,
  input  logic                reader_busy,
  input  logic [CTX_W-1:0]    reader_ctx,
  input  logic                marker_done,
  input  logic [CTX_W-1:0]    candidate_index,
  input  logic [CONTEXTS-1:0] candidate_onehot,

  output logic [CONTEXTS-1:0] grant,
  output logic                granted_valid,
  output logic [CONTEXTS-1:0] granted_onehot,
  output logic                staged_valid,
  output logic [CTX_W-1:0]    staged_ctx,
  output logic                count_done_splice,
  output logic                rq_valid,
  output read_entry_t         rq_entry,
  output logic                rq_busy,
  output logic                rq_room,
  output logic                candidate_queued,
  output logic                marker_busy,
  output logic                ready_work
);

  localparam int COUNT_W   = $clog2(QUEUE_DEPTH + 1);
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  logic [CONTEXTS-1:0]    pointer;
  logic [CONTEXTS-1:0]    after_pointer;
  logic [CONTEXTS-1:0]    request;
  logic [CONTEXTS-1:0]    upper_request;
  logic [CONTEXTS-1:0]    pick;
  logic                   grant_enable;
  logic                   grant_any;
  logic [CONTEXTS-1:0]    granted_last;

  read_entry_t            queue [QUEUE_DEPTH];
  logic [COUNT_W-1:0]     count;
  logic [COUNT_W-1:0]     count_after_pop;
  logic [COUNT_W:0]       load_next;
  logic [POINTER_W-1:0]   read_pointer;
  logic [POINTER_W-1:0]   write_pointer;
  logic                   rq_full;
  logic [POINTER_W-1:0]   queue_fill;
  logic                   ring_write;
  logic [QUEUE_DEPTH-1:0][POINTER_W-1:0] ring_place;
  logic                   push;
  read_entry_t            push_entry;
  logic [QUEUE_DEPTH-1:0] queue_holds;
  logic [3:0]             markers;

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
  // An aborting context and one whose expected offset was rewritten by M2
  // in the previous cycle are masked here, next to the arbiter.
  assign request       = slot_request & entry_grantable & ~expected_written;
  assign after_pointer = prefix_or(pointer) << 1;
  assign upper_request = request & after_pointer;
  assign pick          = (|upper_request) ? lowest_one(upper_request) : lowest_one(request);
  assign grant_enable  = !reset && !claim && !marker_armed && rq_room;
  assign grant         = pick & {CONTEXTS{grant_enable}};
  assign grant_any     = (|request) && grant_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (grant_any) begin
      pointer <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_valid  <= 1'b0;
      granted_onehot <= '0;
      ready_work     <= 1'b0;
    end else begin
      granted_valid  <= grant_any;
      granted_onehot <= grant;
      ready_work     <= ready_any;
    end
  end

  // The last flags are registered for every context, so that the
  // completion count is picked by the granted context in the next cycle
  // and the grant does not reach the counter
  always_ff @(posedge clk) begin
    granted_last <= grant_last;
  end

  assign count_done_splice = |(granted_onehot & granted_last);

  // ==========================================================================
  // Read queue
  // ==========================================================================

  // The granted slot is read out of the scoreboard in the two cycles after
  // its grant, because the read spans every context. The room check counts
  // both stages in.
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= granted_valid;
    end
  end

  // The context of the staged slot is kept here as well, so that the abort
  // lookup and the page mark do not wait for the read-out across the
  // scoreboard
  always_ff @(posedge clk) begin
    staged_ctx <= encode(granted_onehot);
  end

  assign push       = staged_valid || marker_push;
  assign push_entry = staged_valid ? staged_entry : marker_entry;

  assign rq_valid        = (count != '0);
  assign rq_entry        = queue[read_pointer];
  assign rq_busy         = rq_valid || granted_valid || staged_valid;
  assign rq_room         = !rq_full;
  assign count_after_pop = count - {{(COUNT_W-1){1'b0}}, rq_pop};

  // The room for the next cycle is registered. Only the grant of this
  // cycle comes late, so it picks between two compares made in advance.
  assign load_next = {1'b0, count_after_pop} + {{COUNT_W{1'b0}}, push} + {{COUNT_W{1'b0}}, granted_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      rq_full       <= 1'b0;
    end else begin
      count         <= count_after_pop + {{(COUNT_W-1){1'b0}}, push};
      read_pointer  <= read_pointer + POINTER_W'(rq_pop);
      write_pointer <= write_pointer + POINTER_W'(push);
      rq_full       <= grant_any ? (load_next >= (COUNT_W + 1)'(QUEUE_DEPTH - 1)) : (load_next >= (COUNT_W + 1)'(QUEUE_DEPTH));
    end
  end

  // The queue is a ring, so a pop moves only the read pointer. The entry
  // at the write pointer is free whenever there is room, so it is written
  // for an armed marker before the output claim decides the push, and only
  // the pointer and the count wait for that decision.
  assign ring_write = staged_valid || (marker_armed && rq_room);

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (ring_write && (write_pointer == POINTER_W'(k))) begin
        queue[k] <= push_entry;
      end
    end
  end

  // Markers from the push until the reader has offered their beat
  always_ff @(posedge clk) begin
    if (reset) begin
      markers <= '0;
    end else begin
      markers <= markers + {3'd0, marker_push} - {3'd0, marker_done};
    end
  end

  assign marker_busy = (markers != '0);

  // ==========================================================================
  // Abort candidate lookup
  // ==========================================================================

  // Place of each ring entry behind the read pointer
  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      ring_place[k]  = POINTER_W'(k) - read_pointer;
      queue_holds[k] = ({1'b0, ring_place[k]} < count) && (queue[k].ctx == candidate_index);
    end
  end

  assign queue_fill = write_pointer - read_pointer;

  assign candidate_queued = (|queue_holds) || (granted_valid && (|(granted_onehot & candidate_onehot))) || (staged_valid && (staged_ctx == candidate_index)) || (reader_busy && (reader_ctx == candidate_index));

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Rotation by index: the grant goes to the first requester after the
  // last grant, wrapping round to entry 0.
  function automatic logic [CONTEXTS-1:0] rotation_pick(input logic [CONTEXTS-1:0] requests,
                                                        input logic [CONTEXTS-1:0] last);
    int last_index;
    int candidate;
    logic [CONTEXTS-1:0] onehot;
    last_index = -1;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (last[i]) begin
        last_index = i;
      end
    end
    onehot = '0;
    for (int step = CONTEXTS; step >= 1; step--) begin
      candidate = (last_index + step) % CONTEXTS;
      if (requests[candidate]) begin
        onehot = '0;
        onehot[candidate] = 1'b1;
      end
    end
    return onehot;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!grant_any || (grant == rotation_pick(request, pointer)));
      assert (!(staged_valid && marker_push));
      assert (!(push && !ring_write));
      assert (!(rq_pop && !rq_valid));
      assert (!(push && (count_after_pop == COUNT_W'(QUEUE_DEPTH))));
      assert (rq_room == (({1'b0, count} + {{COUNT_W{1'b0}}, granted_valid} + {{COUNT_W{1'b0}}, staged_valid}) < (COUNT_W + 1)'(QUEUE_DEPTH)));
      assert (queue_fill == count[POINTER_W-1:0]);
      assert ((grant & (grant - 1'b1)) == '0);
      assert (grant_any == (|grant));
      assert (!(count_done_splice && !granted_valid));
      assert (!(staged_valid && (staged_ctx != staged_entry.ctx)));
      assert (!(marker_done && (markers == '0) && !marker_push));
      assert (markers <= 4'(QUEUE_DEPTH + 4));
    end
  end

endmodule
