// ============================================================================
// page_alloc.sv : free page map, owners, chains and reservations
// ============================================================================

module page_alloc
  import frag_reasm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    reserve_valid,
  input  logic [PAGE_COUNT_W-1:0] reserve_pages,
  output logic                    reserve_ok,
  input  logic                    retry_valid,
  input  logic [PAGE_COUNT_W-1:0] retry_pages,
  output logic                    retry_ok,
  input  logic                    unreserve_valid,
  input  logic [PAGE_COUNT_W-1:0] unreserve_pages,

  input  logic                    alloc_valid,
  input  logic [CTX_W-1:0]        alloc_ctx,
  input  logic [SLOT_W-1:0]       alloc_slot,
  input  logic                    link_valid,
  input  logic [PAGE_W-1:0]       link_page,
  output logic [PAGE_W-1:0]       free_page,

  input  logic                    mark_valid,
  input  logic [CTX_W-1:0]        mark_ctx,
  input  logic [SLOT_W-1:0]       mark_slot,

  input  logic [PAGE_W-1:0]       next_page_query,
  output logic [PAGE_W-1:0]       next_page_answer,
  input  logic                    reader_release_valid,
  input  logic [PAGE_W-1:0]       reader_release_page,

  input  logic                    bulk_valid,
  input  logic [CTX_W-1:0]        bulk_ctx,
  output logic                    release_pending
);

  localparam int COUNT_W    = 10;
  localparam int QUARTER    = 16;
  localparam int QUARTERS   = PAGES / QUARTER;

  logic [PAGES-1:0]                   free_map;
  logic [PAGES-1:0]                   queued;
  logic [PAGES-1:0][CTX_W-1:0]        owner_ctx;
  logic [PAGES-1:0][SLOT_W-1:0]       owner_slot;
  logic [PAGES-1:0][PAGE_W-1:0]       next_page;
  logic [PAGE_W-1:0]                  next_page_selected;

  logic [PAGES-1:0]                   alloc_onehot;
  logic [PAGES-1:0]                   reader_onehot;
  logic [PAGES-1:0]                   bulk_onehot;
  logic [PAGES-1:0]                   mark_onehot;
  logic [PAGES-1:0]                   first_free;
  logic [PAGES-1:0]                   second_free;
  logic [PAGES-1:0]                   pick;

  logic [COUNT_W-1:0]                 available;
  logic                               reserve_take;
  logic                               retry_take;
  logic [COUNT_W-1:0]                 gained;
  logic [COUNT_W-1:0]                 minus_reserve;
  logic [COUNT_W-1:0]                 minus_retry;

  logic [PAGE_COUNT_W-1:0]            unreserve_give;
  logic                               reader_event;
  logic [COUNT_W-1:0]                 give_sum;
  logic [6:0]                         bulk_give;

  logic                               bulk_request;
  logic [CTX_W-1:0]                   bulk_owner;
  logic [PAGES-1:0]                   bulk_released;
  logic                               bulk_stage_one;
  logic [QUARTERS-1:0][4:0]           bulk_partial;
  logic                               bulk_stage_two;
  logic                               bulk_stage_three;
  logic                               bulk_stage_four;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [PAGES-1:0] lowest_one(input logic [PAGES-1:0] bits);
    logic [PAGES-1:0] seen;
    seen = bits;
    for (int distance = 1; distance < PAGES; distance = distance * 2) begin
      for (int i = PAGES - 1; i >= distance; i--) begin
        seen[i] = seen[i] | seen[i - distance];
      end
    end
    return bits & ~{seen[PAGES-2:0], 1'b0};
  endfunction

  function automatic logic [PAGE_W-1:0] encode(input logic [PAGES-1:0] onehot);
    logic [PAGE_W-1:0] index;
    index = '0;
    for (int i = 0; i < PAGES; i++) begin
      if (onehot[i]) begin
        index = index | PAGE_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] count_quarter(input logic [QUARTER-1:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < QUARTER; i++) begin
      total = total + {4'd0, bits[i]};
    end
    return total;
  endfunction

  // ==========================================================================
  // Reservations
  // ==========================================================================

  // The M2 retry goes first: a reservation at P fails in a cycle in which
  // M2 retries, so at most one request takes pages. Both requests come from
  // registers, and the differences are formed beside the compares.
  assign retry_ok     = (available >= {1'b0, retry_pages});
  assign reserve_ok   = !retry_valid && (available >= {1'b0, reserve_pages});
  assign reserve_take = reserve_valid && reserve_ok;
  assign retry_take   = retry_valid && retry_ok;

  assign gained        = available + give_sum;
  assign minus_reserve = gained - {1'b0, reserve_pages};
  assign minus_retry   = gained - {1'b0, retry_pages};

  // Returns come one or two cycles late, which only makes the count
  // pessimistic.
  always_ff @(posedge clk) begin
    if (reset) begin
      reader_event <= 1'b0;
      give_sum     <= '0;
    end else begin
      reader_event <= reader_release_valid;
      give_sum     <= {1'b0, unreserve_give} + {9'd0, reader_event} + {3'd0, bulk_give};
    end
  end

  // The addends are zero when they carry no event, so the sum has no select
  always_ff @(posedge clk) begin
    if (reset || !unreserve_valid) begin
      unreserve_give <= '0;
    end else begin
      unreserve_give <= unreserve_pages;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      available <= COUNT_W'(PAGES);
    end else if (reserve_take) begin
      available <= minus_reserve;
    end else if (retry_take) begin
      available <= minus_retry;
    end else begin
      available <= gained;
    end
  end

  // ==========================================================================
  // Page map
  // ==========================================================================

  // The release of an owner's pages is carried out one cycle after the
  // request, because the marker push that requests it comes late in its
  // cycle. The owner's slots are freed in the cycle of the request, and
  // nothing can give the owner a page before the release.
  always_ff @(posedge clk) begin
    if (reset) begin
      bulk_request <= 1'b0;
    end else begin
      bulk_request <= bulk_valid;
    end
  end

  always_ff @(posedge clk) begin
    bulk_owner <= bulk_ctx;
  end

  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      alloc_onehot[p]  = alloc_valid && pick[p];
      reader_onehot[p] = reader_release_valid && (reader_release_page == PAGE_W'(p));
      bulk_onehot[p]   = bulk_request && !free_map[p] && !queued[p] && (owner_ctx[p] == bulk_owner);
      mark_onehot[p]   = mark_valid && !free_map[p] && (owner_ctx[p] == mark_ctx) && (owner_slot[p] == mark_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      queued   <= '0;
    end else begin
      free_map <= (free_map & ~alloc_onehot) | reader_onehot | bulk_onehot;
      queued   <= (queued & ~reader_onehot & ~alloc_onehot) | mark_onehot;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAGES; p++) begin
      if (alloc_onehot[p]) begin
        owner_ctx[p]  <= alloc_ctx;
        owner_slot[p] <= alloc_slot;
      end
      if (link_valid && (link_page == PAGE_W'(p))) begin
        next_page[p] <= free_page;
      end
    end
  end

  always_comb begin
    next_page_selected = '0;
    for (int p = 0; p < PAGES; p++) begin
      if (next_page_query == PAGE_W'(p)) begin
        next_page_selected = next_page[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    next_page_answer <= next_page_selected;
  end

  // ==========================================================================
  // Free page pick
  // ==========================================================================

  // An allocation in this cycle takes the current pick, so the next one is
  // the lowest other free page
  assign first_free  = lowest_one(free_map);
  assign second_free = lowest_one(free_map & ~pick);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick <= '0;
    end else if (alloc_valid) begin
      pick <= second_free;
    end else begin
      pick <= first_free;
    end
  end

  assign free_page = encode(pick);

  // ==========================================================================
  // Count of a bulk release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      bulk_stage_one   <= 1'b0;
      bulk_stage_two   <= 1'b0;
      bulk_stage_three <= 1'b0;
      bulk_stage_four  <= 1'b0;
    end else begin
      bulk_stage_one   <= bulk_request;
      bulk_stage_two   <= bulk_stage_one;
      bulk_stage_three <= bulk_stage_two;
      bulk_stage_four  <= bulk_stage_three;
    end
  end

  always_ff @(posedge clk) begin
    bulk_released <= bulk_onehot;
    for (int q = 0; q < QUARTERS; q++) begin
      bulk_partial[q] <= count_quarter(bulk_released[QUARTER*q +: QUARTER]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !bulk_stage_two) begin
      bulk_give <= '0;
    end else begin
      bulk_give <= {2'd0, bulk_partial[0]} + {2'd0, bulk_partial[1]} + {2'd0, bulk_partial[2]} + {2'd0, bulk_partial[3]} + {2'd0, bulk_partial[4]} + {2'd0, bulk_partial[5]};
    end
  end

  // Released pages reach the count up to five cycles late. Until then admit
  // keeps a fragment that waits for pages instead of dropping it. The flag
  // is registered from the next state of each stage, so that it leaves a
  // flop for admit. Admit adds the unreservation of the previous cycle
  // itself, because that one comes from its own late decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= bulk_valid || bulk_request || bulk_stage_one || bulk_stage_two || bulk_stage_three || reader_release_valid || reader_event || (unreserve_give != '0) || (bulk_give != '0);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (available <= COUNT_W'(PAGES));
      assert (!(alloc_valid && ((pick & free_map) == '0)));
      assert (!(reserve_take && retry_take));
      assert (!(reader_release_valid && free_map[reader_release_page]));
      assert (!(reader_release_valid && !queued[reader_release_page]));
      assert ((mark_onehot & alloc_onehot) == '0);
      assert ($countones(free_map) >= 32'(available));
    end
  end

endmodule
