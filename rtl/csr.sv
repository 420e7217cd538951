// ============================================================================
// csr.sv : configuration registers and event counters
// ============================================================================

module csr
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [7:0]  command_address,
  input  logic [15:0] command_data,
  output logic [31:0] command_value,

  input  logic        count_accepted,
  input  logic        count_cut,
  input  logic        count_stored,
  input  logic        count_dup,
  input  logic        count_malformed,
  input  logic        count_no_resource,
  input  logic        count_framing,
  input  logic        count_done,
  input  logic        count_done_splice,
  input  logic        count_abort_timeout,
  input  logic        count_abort_error,

  output logic [15:0] tick_cycles,
  output logic [7:0]  timeout_ticks
);

  localparam int COUNTERS = 10;

  // Register map
  localparam logic [7:0] ADDRESS_TICK_CYCLES   = 8'h00;
  localparam logic [7:0] ADDRESS_TIMEOUT_TICKS = 8'h01;
  localparam logic [7:0] ADDRESS_CONTEXTS      = 8'h02;
  localparam logic [7:0] ADDRESS_FIRST_COUNTER = 8'h10;

  // Counter order follows the register map from 0x10 on
  localparam int FRAG_ACCEPTED    = 0;
  localparam int FRAG_CUT         = 1;
  localparam int FRAG_STORED      = 2;
  localparam int FRAG_DUP         = 3;
  localparam int FRAG_MALFORMED   = 4;
  localparam int FRAG_NO_RESOURCE = 5;
  localparam int FRAMING_ERROR    = 6;
  localparam int DATAGRAM_DONE    = 7;
  localparam int ABORT_TIMEOUT    = 8;
  localparam int ABORT_ERROR      = 9;

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][31:0] counter_next;
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0]       counter_clk;
  logic                      done_twice;
  logic [31:0]               read_value;
  logic [31:0]               done_ahead;
  logic [7:0]                counter_index;
  logic [COUNTERS-1:0]       select_counter;
  logic                      select_tick_cycles;
  logic                      select_timeout_ticks;
  logic                      select_contexts;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_cycles   <= 16'd9999;
      timeout_ticks <= 8'd100;
    end else if (command_valid && command_write) begin
      if (command_address == ADDRESS_TICK_CYCLES) begin
        tick_cycles <= command_data[15:0];
      end
      if (command_address == ADDRESS_TIMEOUT_TICKS) begin
        timeout_ticks <= command_data[7:0];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_comb begin
    counter_event[FRAG_ACCEPTED]    = count_accepted;
    counter_event[FRAG_CUT]         = count_cut;
    counter_event[FRAG_STORED]      = count_stored;
    counter_event[FRAG_DUP]         = count_dup;
    counter_event[FRAG_MALFORMED]   = count_malformed;
    counter_event[FRAG_NO_RESOURCE] = count_no_resource;
    counter_event[FRAMING_ERROR]    = count_framing;
    counter_event[DATAGRAM_DONE]    = count_done || count_done_splice;
    counter_event[ABORT_TIMEOUT]    = count_abort_timeout;
    counter_event[ABORT_ERROR]      = count_abort_error;
  end

  // A cut-through and a spliced fragment can complete datagrams in one cycle
  assign done_twice = count_done && count_done_splice;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_next[c] = counter[c] + 32'd1;
    end
    if (done_twice) begin
      counter_next[DATAGRAM_DONE] = counter[DATAGRAM_DONE] + 32'd2;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[c] || reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[c])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[c]) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= counter_next[c];
      end
    end

    assign counter[c] = count;
  end

  // ==========================================================================
  // Command response
  // ==========================================================================

  // The read select is decoded from the M2 address, which is a register,
  // so the select needs no M2 hold
  assign counter_index = command_address - ADDRESS_FIRST_COUNTER;

  always_comb begin
    select_tick_cycles   = (command_address == ADDRESS_TICK_CYCLES);
    select_timeout_ticks = (command_address == ADDRESS_TIMEOUT_TICKS);
    select_contexts      = (command_address == ADDRESS_CONTEXTS);
    for (int c = 0; c < COUNTERS; c++) begin
      select_counter[c] = (counter_index == 8'(c));
    end
  end

  // A completion at a grant is counted one cycle after the grant, so a
  // read in that cycle adds it in. A read is never decided together with a
  // completion by M2, so one is enough.
  assign done_ahead = counter[DATAGRAM_DONE] + 32'd1;

  always_comb begin
    read_value = '0;
    read_value = read_value | ({16'd0, tick_cycles} & {32{select_tick_cycles}});
    read_value = read_value | ({24'd0, timeout_ticks} & {32{select_timeout_ticks}});
    read_value = read_value | (32'(CONTEXTS) & {32{select_contexts}});
    for (int c = 0; c < COUNTERS; c++) begin
      if ((c == DATAGRAM_DONE) && count_done_splice) begin
        read_value = read_value | (done_ahead & {32{select_counter[c]}});
      end else begin
        read_value = read_value | (counter[c] & {32{select_counter[c]}});
      end
    end
  end

  // A write answers with the register as it will be after the write
  always_comb begin
    command_value = read_value;
    if (command_write && select_tick_cycles) begin
      command_value = {16'd0, command_data[15:0]};
    end
    if (command_write && select_timeout_ticks) begin
      command_value = {24'd0, command_data[7:0]};
    end
  end

endmodule
