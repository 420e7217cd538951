// ============================================================================
// frag_reasm.sv : IPv4 fragment reassembly engine, top level
// ============================================================================

module frag_reasm
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS = 44
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_data,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [3:0]    in_empty,
  input  logic [1:0]    in_kind,
  input  logic [87:0]   in_key,
  input  logic [12:0]   in_offset,
  input  logic          in_mf,
  input  logic [15:0]   in_length,
  input  logic [31:0]   in_tstamp,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic          out_sop,
  output logic          out_eop,
  output logic [3:0]    out_empty,
  output logic [1:0]    out_kind,
  output logic [6:0]    out_ctx,
  output logic          out_sod,
  output logic          out_eod,
  output logic [12:0]   out_offset,
  output logic [31:0]   out_tstamp
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Reset
  logic                                   rst_q1;
  logic                                   rst_q2;

  // The M1 key has one copy for each group of entries, to shorten its fan-out
  localparam int KEY_COPIES = (CONTEXTS + KEY_GROUP - 1) / KEY_GROUP;

  // Match pipeline
  logic                                   hold;
  logic                                   m1_valid;
  lane_beat_t                             m1_beat;
  logic [KEY_W-1:0]                       m1_key;
  logic [KEY_COPIES-1:0][KEY_W-1:0]       m1_key_copy;
  logic [OFFSET_W-1:0]                    m1_end;
  logic                                   m1_malformed;
  logic                                   m1_first;

  // Context table
  logic                                   alloc;
  logic                                   exp_write;
  logic [OFFSET_W-1:0]                    exp_value;
  logic                                   complete;
  logic                                   abort_request;
  logic [REASON_CODE_W-1:0]               abort_reason;
  logic                                   touch;
  logic [CONTEXTS-1:0]                    hit_next;
  logic                                   m2_bypass;
  logic                                   m2_hit_valid;
  logic [CONTEXTS-1:0]                    m2_hit_onehot;
  logic [CONTEXTS-1:0]                    m2_context_onehot;
  logic [CONTEXTS-1:0]                    m2_target_onehot;
  logic [CTX_W-1:0]                       m2_context_index;
  logic                                   m2_aborting;
  logic                                   m2_in_order;
  logic                                   m2_below;
  logic                                   m2_grant_stale;
  logic                                   m2_touched;
  logic                                   free_valid;
  logic [CONTEXTS-1:0]                    free_onehot;
  logic [CONTEXTS-1:0]                    allocate_onehot;
  logic [CONTEXTS-1:0]                    expected_written;
  logic [CONTEXTS-1:0]                    entry_valid;
  logic [CONTEXTS-1:0]                    entry_aborting;
  logic [CONTEXTS-1:0]                    entry_cleanup;
  logic [CONTEXTS-1:0]                    entry_grantable;
  logic [CONTEXTS-1:0][OFFSET_W-1:0]      expected;
  logic [CONTEXTS-1:0][REASON_CODE_W-1:0] reason;

  // Scoreboard
  logic                                   store_valid;
  logic [SLOT_W-1:0]                      store_slot;
  logic [OFFSET_W-1:0]                    store_offset;
  logic [OFFSET_W-1:0]                    store_end;
  logic [BEATS_W-1:0]                     store_beats;
  logic [3:0]                             store_empty;
  logic                                   store_last;
  logic [31:0]                            store_tstamp;
  logic                                   m2_duplicate;
  logic                                   m2_free_valid;
  logic [SLOT_W-1:0]                      m2_free_slot;
  logic                                   m2_has_match;
  logic [CONTEXTS-1:0]                    slot_request;
  logic                                   ready_any;
  logic [CONTEXTS-1:0][OFFSET_W-1:0]      grant_end;
  logic [CONTEXTS-1:0]                    grant_last;
  logic [SLOT_W-1:0]                      staged_slot;
  logic [CTX_W-1:0]                       staged_ctx;
  read_entry_t                            staged_entry;
  logic [CONTEXTS-1:0]                    writing;
  logic [CONTEXTS-1:0]                    holding;

  // Splice scheduler and read queue
  logic                                   claim;
  logic [CONTEXTS-1:0]                    grant;
  logic                                   granted_valid;
  logic                                   staged_valid;
  logic [CONTEXTS-1:0]                    granted_onehot;
  logic                                   count_done_splice;
  logic                                   rq_valid;
  read_entry_t                            rq_entry;
  logic                                   rq_pop;
  logic                                   rq_busy;
  logic                                   rq_room;
  logic                                   candidate_queued;
  logic                                   ready_work;

  // Pages
  logic                                   reserve_valid;
  logic [PAGE_COUNT_W-1:0]                reserve_pages;
  logic                                   reserve_ok;
  logic                                   retry_valid;
  logic [PAGE_COUNT_W-1:0]                retry_pages;
  logic                                   retry_ok;
  logic                                   unreserve_valid;
  logic [PAGE_COUNT_W-1:0]                unreserve_pages;
  logic                                   alloc_valid;
  logic [CTX_W-1:0]                       alloc_ctx;
  logic [SLOT_W-1:0]                      alloc_slot;
  logic                                   link_valid;
  logic [PAGE_W-1:0]                      link_page;
  logic [PAGE_W-1:0]                      free_page;
  logic                                   release_pending;
  logic [PAGE_W-1:0]                      next_page_query;
  logic [PAGE_W-1:0]                      next_page_answer;
  logic                                   reader_release_valid;
  logic [PAGE_W-1:0]                      reader_release_page;

  // Store writer and page store
  logic                                   st_valid;
  logic                                   st_first;
  logic                                   st_last;
  logic [127:0]                           st_data;
  logic [CTX_W-1:0]                       st_ctx;
  logic [SLOT_W-1:0]                      st_slot;
  logic                                   written_valid;
  logic [CTX_W-1:0]                       written_ctx;
  logic [SLOT_W-1:0]                      written_slot;
  logic [PAGE_W-1:0]                      written_head;
  logic                                   wr_valid;
  logic [PAGE_W-1:0]                      wr_page;
  logic [3:0]                             wr_beat;
  logic [127:0]                           wr_data;
  logic                                   rd_valid;
  logic [PAGE_W-1:0]                      rd_page;
  logic [3:0]                             rd_beat;
  logic [127:0]                           rd_data;

  // Aborts and ageing
  logic [CONTEXTS-1:0]                    timeout;
  logic                                   recovery_request;
  logic [CTX_W-1:0]                       recovery_exclude;
  logic                                   recovery_valid;
  logic [CTX_W-1:0]                       recovery_index;
  logic [CTX_W-1:0]                       candidate_index;
  logic [CONTEXTS-1:0]                    candidate_onehot;
  logic                                   marker_armed;
  logic                                   release_valid;
  logic [CTX_W-1:0]                       release_index;
  logic                                   marker_push;
  logic                                   marker_busy;
  logic                                   marker_done;
  logic                                   owned;
  read_entry_t                            marker_entry;
  logic                                   pages_releasing;
  logic                                   cut_active;
  logic [CTX_W-1:0]                       cut_ctx;

  // Commands and counters
  logic                                   command_credit_ok;
  logic                                   command_credit_take;
  logic                                   command_valid;
  logic                                   command_write;
  logic [7:0]                             command_address;
  logic [15:0]                            command_data;
  logic [31:0]                            command_value;
  logic                                   count_accepted;
  logic                                   count_cut;
  logic                                   count_stored;
  logic                                   count_dup;
  logic                                   count_malformed;
  logic                                   count_no_resource;
  logic                                   count_framing;
  logic                                   count_done;
  logic                                   count_abort_timeout;
  logic                                   count_abort_error;
  logic [15:0]                            tick_cycles;
  logic [7:0]                             timeout_ticks;

  // East stream and credits
  logic                                   ws_valid;
  east_beat_t                             ws_beat;
  logic                                   reader_offer_next;
  logic                                   rs_valid;
  east_beat_t                             rs_beat;
  east_beat_t                             out_beat;
  logic                                   credit_return;
  logic                                   reader_credit_take;
  logic [CREDIT_W-1:0]                    credit_free;
  logic                                   reader_busy;
  logic [CTX_W-1:0]                       reader_ctx;

  // ==========================================================================
  // Reset
  // ==========================================================================

  reset_stage u_reset_stage (
    .clk    (clk),
    .rst_n  (rst_n),
    .rst_q1 (rst_q1),
    .rst_q2 (rst_q2)
  );

  // ==========================================================================
  // West port and match pipeline
  // ==========================================================================

  ingress #(
    .KEY_COPIES (KEY_COPIES)
  ) u_ingress (
    .clk                 (clk),
    .rst_q1              (rst_q1),
    .reset               (rst_q2),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_sop              (in_sop),
    .in_eop              (in_eop),
    .in_empty            (in_empty),
    .in_kind             (in_kind),
    .in_key              (in_key),
    .in_offset           (in_offset),
    .in_mf               (in_mf),
    .in_length           (in_length),
    .in_tstamp           (in_tstamp),
    .hold                (hold),
    .command_credit_ok   (command_credit_ok),
    .command_credit_take (command_credit_take),
    .reserve_valid       (reserve_valid),
    .reserve_pages       (reserve_pages),
    .reserve_ok          (reserve_ok),
    .m1_valid            (m1_valid),
    .m1_beat             (m1_beat),
    .m1_key              (m1_key),
    .m1_key_copy         (m1_key_copy),
    .m1_end              (m1_end),
    .m1_malformed        (m1_malformed)
  );

  assign m1_first = m1_valid && m1_beat.fragment && m1_beat.first;

  context_table #(
    .CONTEXTS   (CONTEXTS),
    .KEY_COPIES (KEY_COPIES)
  ) u_context_table (
    .clk               (clk),
    .reset             (rst_q2),
    .scan_en           (scan_en),
    .hold              (hold),
    .m1_first          (m1_first),
    .m1_key            (m1_key),
    .m1_key_copy       (m1_key_copy),
    .m1_offset         (m1_beat.offset),
    .alloc             (alloc),
    .exp_write         (exp_write),
    .exp_value         (exp_value),
    .complete          (complete),
    .abort_request     (abort_request),
    .abort_reason      (abort_reason),
    .touch             (touch),
    .grant             (grant),
    .grant_end         (grant_end),
    .grant_last        (grant_last),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .timeout           (timeout),
    .recovery_valid    (recovery_valid),
    .recovery_index    (recovery_index),
    .hit_next          (hit_next),
    .m2_bypass         (m2_bypass),
    .m2_hit_valid      (m2_hit_valid),
    .m2_hit_onehot     (m2_hit_onehot),
    .m2_context_onehot (m2_context_onehot),
    .m2_target_onehot  (m2_target_onehot),
    .m2_context_index  (m2_context_index),
    .m2_aborting       (m2_aborting),
    .m2_in_order       (m2_in_order),
    .m2_below          (m2_below),
    .m2_grant_stale    (m2_grant_stale),
    .m2_touched        (m2_touched),
    .free_valid        (free_valid),
    .free_onehot       (free_onehot),
    .allocate_onehot   (allocate_onehot),
    .expected_written  (expected_written),
    .entry_valid       (entry_valid),
    .entry_aborting    (entry_aborting),
    .entry_cleanup     (entry_cleanup),
    .entry_grantable   (entry_grantable),
    .expected          (expected),
    .reason            (reason)
  );

  admit #(
    .CONTEXTS (CONTEXTS)
  ) u_admit (
    .clk                 (clk),
    .reset               (rst_q2),
    .scan_en             (scan_en),
    .m1_valid            (m1_valid),
    .m1_beat             (m1_beat),
    .m1_end              (m1_end),
    .m1_malformed        (m1_malformed),
    .hold                (hold),
    .claim               (claim),
    .owned               (owned),
    .cut_active          (cut_active),
    .cut_ctx             (cut_ctx),
    .m2_hit_valid        (m2_hit_valid),
    .m2_context_index    (m2_context_index),
    .m2_aborting         (m2_aborting),
    .m2_in_order         (m2_in_order),
    .m2_below            (m2_below),
    .m2_grant_stale      (m2_grant_stale),
    .free_valid          (free_valid),
    .alloc               (alloc),
    .exp_write           (exp_write),
    .exp_value           (exp_value),
    .complete            (complete),
    .abort_request       (abort_request),
    .abort_reason        (abort_reason),
    .touch               (touch),
    .m2_duplicate        (m2_duplicate),
    .m2_free_valid       (m2_free_valid),
    .m2_free_slot        (m2_free_slot),
    .m2_has_match        (m2_has_match),
    .store_valid         (store_valid),
    .store_slot          (store_slot),
    .store_offset        (store_offset),
    .store_end           (store_end),
    .store_beats         (store_beats),
    .store_empty         (store_empty),
    .store_last          (store_last),
    .store_tstamp        (store_tstamp),
    .retry_valid         (retry_valid),
    .retry_pages         (retry_pages),
    .retry_ok            (retry_ok),
    .unreserve_valid     (unreserve_valid),
    .unreserve_pages     (unreserve_pages),
    .rq_busy             (rq_busy),
    .ready_work          (ready_work),
    .reader_busy         (reader_busy),
    .pages_releasing     (pages_releasing),
    .release_pending     (release_pending),
    .marker_armed        (marker_armed),
    .marker_busy         (marker_busy),
    .recovery_request    (recovery_request),
    .recovery_exclude    (recovery_exclude),
    .credit_return       (credit_return),
    .reader_credit_take  (reader_credit_take),
    .command_credit_take (command_credit_take),
    .credit_free         (credit_free),
    .command_credit_ok   (command_credit_ok),
    .command_valid       (command_valid),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_data        (command_data),
    .command_value       (command_value),
    .count_accepted      (count_accepted),
    .count_cut           (count_cut),
    .count_stored        (count_stored),
    .count_dup           (count_dup),
    .count_malformed     (count_malformed),
    .count_no_resource   (count_no_resource),
    .count_framing       (count_framing),
    .count_done          (count_done),
    .reader_offer_next   (reader_offer_next),
    .ws_valid            (ws_valid),
    .ws_beat             (ws_beat),
    .st_valid            (st_valid),
    .st_first            (st_first),
    .st_last             (st_last),
    .st_data             (st_data),
    .st_ctx              (st_ctx),
    .st_slot             (st_slot)
  );

  // ==========================================================================
  // Slots and splice scheduling
  // ==========================================================================

  scoreboard #(
    .CONTEXTS (CONTEXTS)
  ) u_scoreboard (
    .clk               (clk),
    .reset             (rst_q2),
    .scan_en           (scan_en),
    .hold              (hold),
    .m1_offset         (m1_beat.offset),
    .hit_next          (hit_next),
    .m2_bypass         (m2_bypass),
    .m2_hit_valid      (m2_hit_valid),
    .m2_hit_onehot     (m2_hit_onehot),
    .m2_context_onehot (m2_context_onehot),
    .free_valid        (free_valid),
    .free_onehot       (free_onehot),
    .m2_target_onehot  (m2_target_onehot),
    .m2_touched        (m2_touched),
    .expected          (expected),
    .expected_written  (expected_written),
    .entry_grantable   (entry_grantable),
    .store_valid       (store_valid),
    .store_slot        (store_slot),
    .store_offset      (store_offset),
    .store_end         (store_end),
    .store_beats       (store_beats),
    .store_empty       (store_empty),
    .store_last        (store_last),
    .store_tstamp      (store_tstamp),
    .written_valid     (written_valid),
    .written_ctx       (written_ctx),
    .written_slot      (written_slot),
    .written_head      (written_head),
    .grant             (grant),
    .granted_valid     (granted_valid),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .m2_duplicate      (m2_duplicate),
    .m2_free_valid     (m2_free_valid),
    .m2_free_slot      (m2_free_slot),
    .m2_has_match      (m2_has_match),
    .slot_request      (slot_request),
    .ready_any         (ready_any),
    .grant_end         (grant_end),
    .grant_last        (grant_last),
    .staged_slot       (staged_slot),
    .staged_entry      (staged_entry),
    .writing           (writing),
    .holding           (holding)
  );

  splice_sched #(
    .CONTEXTS (CONTEXTS)
  ) u_splice_sched (
    .clk               (clk),
    .reset             (rst_q2),
    .slot_request      (slot_request),
    .entry_grantable   (entry_grantable),
    .expected_written  (expected_written),
    .ready_any         (ready_any),
    .claim             (claim),
    .marker_armed      (marker_armed),
    .marker_push       (marker_push),
    .marker_entry      (marker_entry),
    .grant_last        (grant_last),
    .staged_entry      (staged_entry),
    .rq_pop            (rq_pop),
    .reader_busy       (reader_busy),
    .reader_ctx        (reader_ctx),
    .marker_done       (marker_done),
    .candidate_index   (candidate_index),
    .candidate_onehot  (candidate_onehot),
    .grant             (grant),
    .granted_valid     (granted_valid),
    .granted_onehot    (granted_onehot),
    .staged_valid      (staged_valid),
    .staged_ctx        (staged_ctx),
    .count_done_splice (count_done_splice),
    .rq_valid          (rq_valid),
    .rq_entry          (rq_entry),
    .rq_busy           (rq_busy),
    .rq_room           (rq_room),
    .candidate_queued  (candidate_queued),
    .marker_busy       (marker_busy),
    .ready_work        (ready_work)
  );

  // ==========================================================================
  // Pages
  // ==========================================================================

  page_alloc u_page_alloc (
    .clk                  (clk),
    .reset                (rst_q2),
    .reserve_valid        (reserve_valid),
    .reserve_pages        (reserve_pages),
    .reserve_ok           (reserve_ok),
    .retry_valid          (retry_valid),
    .retry_pages          (retry_pages),
    .retry_ok             (retry_ok),
    .unreserve_valid      (unreserve_valid),
    .unreserve_pages      (unreserve_pages),
    .alloc_valid          (alloc_valid),
    .alloc_ctx            (alloc_ctx),
    .alloc_slot           (alloc_slot),
    .link_valid           (link_valid),
    .link_page            (link_page),
    .free_page            (free_page),
    .mark_valid           (staged_valid),
    .mark_ctx             (staged_ctx),
    .mark_slot            (staged_slot),
    .next_page_query      (next_page_query),
    .next_page_answer     (next_page_answer),
    .reader_release_valid (reader_release_valid),
    .reader_release_page  (reader_release_page),
    .bulk_valid           (release_valid),
    .bulk_ctx             (release_index),
    .release_pending      (release_pending)
  );

  store_writer u_store_writer (
    .clk           (clk),
    .reset         (rst_q2),
    .st_valid      (st_valid),
    .st_first      (st_first),
    .st_last       (st_last),
    .st_data       (st_data),
    .st_ctx        (st_ctx),
    .st_slot       (st_slot),
    .free_page     (free_page),
    .alloc_valid   (alloc_valid),
    .alloc_ctx     (alloc_ctx),
    .alloc_slot    (alloc_slot),
    .link_valid    (link_valid),
    .link_page     (link_page),
    .wr_valid      (wr_valid),
    .wr_page       (wr_page),
    .wr_beat       (wr_beat),
    .wr_data       (wr_data),
    .written_valid (written_valid),
    .written_ctx   (written_ctx),
    .written_slot  (written_slot),
    .written_head  (written_head)
  );

  page_store u_page_store (
    .clk      (clk),
    .wr_valid (wr_valid),
    .wr_page  (wr_page),
    .wr_beat  (wr_beat),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_page  (rd_page),
    .rd_beat  (rd_beat),
    .rd_data  (rd_data)
  );

  splice_reader u_splice_reader (
    .clk                (clk),
    .rst_q2             (rst_q2),
    .rq_valid           (rq_valid),
    .rq_entry           (rq_entry),
    .rq_pop             (rq_pop),
    .credit_free        (credit_free),
    .reader_credit_take (reader_credit_take),
    .next_page_query    (next_page_query),
    .next_page_answer   (next_page_answer),
    .release_valid      (reader_release_valid),
    .release_page       (reader_release_page),
    .reader_busy        (reader_busy),
    .reader_ctx         (reader_ctx),
    .rd_valid           (rd_valid),
    .rd_page            (rd_page),
    .rd_beat            (rd_beat),
    .rd_data            (rd_data),
    .offer_next         (reader_offer_next),
    .rs_valid           (rs_valid),
    .rs_beat            (rs_beat),
    .marker_done        (marker_done)
  );

  // ==========================================================================
  // Ageing, aborts and registers
  // ==========================================================================

  age_timer #(
    .CONTEXTS (CONTEXTS)
  ) u_age_timer (
    .clk                 (clk),
    .reset               (rst_q2),
    .scan_en             (scan_en),
    .tick_cycles         (tick_cycles),
    .timeout_ticks       (timeout_ticks),
    .entry_valid         (entry_valid),
    .entry_aborting      (entry_aborting),
    .entry_cleanup       (entry_cleanup),
    .expected            (expected),
    .reason              (reason),
    .allocate_onehot     (allocate_onehot),
    .writing             (writing),
    .holding             (holding),
    .cut_active          (cut_active),
    .cut_ctx             (cut_ctx),
    .owned               (owned),
    .candidate_queued    (candidate_queued),
    .rq_room             (rq_room),
    .grant_push          (staged_valid),
    .recovery_request    (recovery_request),
    .recovery_exclude    (recovery_exclude),
    .timeout             (timeout),
    .recovery_valid      (recovery_valid),
    .recovery_index      (recovery_index),
    .candidate_index     (candidate_index),
    .candidate_onehot    (candidate_onehot),
    .marker_armed        (marker_armed),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .marker_push         (marker_push),
    .marker_entry        (marker_entry),
    .count_abort_timeout (count_abort_timeout),
    .count_abort_error   (count_abort_error),
    .pages_releasing     (pages_releasing)
  );

  csr #(
    .CONTEXTS (CONTEXTS)
  ) u_csr (
    .clk                 (clk),
    .reset               (rst_q2),
    .scan_en             (scan_en),
    .command_valid       (command_valid),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_data        (command_data),
    .command_value       (command_value),
    .count_accepted      (count_accepted),
    .count_cut           (count_cut),
    .count_stored        (count_stored),
    .count_dup           (count_dup),
    .count_malformed     (count_malformed),
    .count_no_resource   (count_no_resource),
    .count_framing       (count_framing),
    .count_done          (count_done),
    .count_done_splice   (count_done_splice),
    .count_abort_timeout (count_abort_timeout),
    .count_abort_error   (count_abort_error),
    .tick_cycles         (tick_cycles),
    .timeout_ticks       (timeout_ticks)
  );

  // ==========================================================================
  // East port
  // ==========================================================================

  egress u_egress (
    .clk           (clk),
    .rst_q1        (rst_q1),
    .rst_q2        (rst_q2),
    .scan_en       (scan_en),
    .ws_valid      (ws_valid),
    .ws_beat       (ws_beat),
    .rs_valid      (rs_valid),
    .rs_beat       (rs_beat),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_beat      (out_beat),
    .credit_return (credit_return)
  );

  assign out_data   = out_beat.data;
  assign out_sop    = out_beat.sop;
  assign out_eop    = out_beat.eop;
  assign out_empty  = out_beat.empty;
  assign out_kind   = out_beat.kind;
  assign out_ctx    = out_beat.ctx;
  assign out_sod    = out_beat.sod;
  assign out_eod    = out_beat.eod;
  assign out_offset = out_beat.offset;
  assign out_tstamp = out_beat.tstamp;

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

endmodule
