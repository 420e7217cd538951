// ============================================================================
// frag_reasm_pkg.sv : widths, codes and beat structures
// ============================================================================

package frag_reasm_pkg;

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int KEY_W          = 88;
  localparam int OFFSET_W       = 13;
  localparam int END_W          = 14;
  localparam int CTX_W          = 7;
  localparam int SLOTS          = 4;
  localparam int SLOT_W         = 2;
  localparam int PAGES          = 96;
  localparam int PAGE_W         = 7;
  localparam int PAGE_COUNT_W   = 9;
  localparam int BEATS_W        = 11;
  localparam int FRAG_BEATS_W   = 13;
  localparam int CREDITS        = 16;
  localparam int CREDIT_W       = 6;
  localparam int QUEUE_DEPTH    = 4;
  localparam int REASON_CODE_W  = 2;
  localparam int KEY_GROUP      = 10;

  // ==========================================================================
  // Codes
  // ==========================================================================

  // in_kind
  localparam logic [1:0] KIND_FRAGMENT = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_READ     = 2'd2;

  // out_kind
  localparam logic [1:0] OUT_DATA      = 2'd0;
  localparam logic [1:0] OUT_MARKER    = 2'd1;
  localparam logic [1:0] OUT_REPORT    = 2'd2;
  localparam logic [1:0] OUT_ACK       = 2'd3;

  // Abort reasons are held as a two-bit code, one below the marker value
  localparam logic [1:0] CODE_TIMEOUT  = 2'd0;
  localparam logic [1:0] CODE_SHORTAGE = 2'd1;
  localparam logic [1:0] CODE_LENGTH   = 2'd2;
  localparam logic [1:0] CODE_RECOVERY = 2'd3;

  // ==========================================================================
  // Beats and queue entries
  // ==========================================================================

  typedef struct packed {
    logic [127:0]        data;
    logic                sop;
    logic                eop;
    logic [3:0]          empty;
    logic [1:0]          kind;
    logic [CTX_W-1:0]    ctx;
    logic                sod;
    logic                eod;
    logic [OFFSET_W-1:0] offset;
    logic [31:0]         tstamp;
  } east_beat_t;

  typedef struct packed {
    logic                is_marker;
    logic [CTX_W-1:0]    ctx;
    logic [PAGE_W-1:0]   head_page;
    logic [BEATS_W-1:0]  beats;
    logic [3:0]          empty;
    logic [OFFSET_W-1:0] offset;
    logic [31:0]         tstamp;
    logic                sod;
    logic                eod;
    logic [3:0]          reason;
  } read_entry_t;

  // Beat between M1 and M2; the descriptor fields are meaningful on the
  // first beat of a fragment only. beats is cut to the width of a fragment
  // that fits the store.
  typedef struct packed {
    logic                    fragment;
    logic                    command;
    logic                    command_write;
    logic                    first;
    logic                    last;
    logic                    framing_error;
    logic [127:0]            data;
    logic [OFFSET_W-1:0]     offset;
    logic                    mf;
    logic [31:0]             tstamp;
    logic [BEATS_W-1:0]      beats;
    logic [3:0]              empty;
    logic [PAGE_COUNT_W-1:0] pages;
    logic                    reserved;
  } lane_beat_t;

endpackage
