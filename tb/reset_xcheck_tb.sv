// ============================================================================
// reset_xcheck_tb.sv : control outputs known after reset, from all-X
// ============================================================================

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EDGE_LIMIT  = 4000;
  localparam int SHOWN       = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [3:0]   in_empty;
  logic [1:0]   in_kind;
  logic [87:0]  in_key;
  logic [12:0]  in_offset;
  logic         in_mf;
  logic [15:0]  in_length;
  logic [31:0]  in_tstamp;

  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [3:0]   out_empty;
  logic [1:0]   out_kind;
  logic [6:0]   out_ctx;
  logic         out_sod;
  logic         out_eod;
  logic [12:0]  out_offset;
  logic [31:0]  out_tstamp;

  frag_reasm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_empty   (in_empty),
    .in_kind    (in_kind),
    .in_key     (in_key),
    .in_offset  (in_offset),
    .in_mf      (in_mf),
    .in_length  (in_length),
    .in_tstamp  (in_tstamp),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_sop    (out_sop),
    .out_eop    (out_eop),
    .out_empty  (out_empty),
    .out_kind   (out_kind),
    .out_ctx    (out_ctx),
    .out_sod    (out_sod),
    .out_eod    (out_eod),
    .out_offset (out_offset),
    .out_tstamp (out_tstamp)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // West beats
  // ==========================================================================

  // Inputs that the interface ignores are driven unknown, so that an
  // unknown reaching control state from them is seen too.
  typedef struct {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   empty;
    logic [1:0]   kind;
    logic [87:0]  key;
    logic [12:0]  offset;
    logic         mf;
    logic [15:0]  length;
    logic [31:0]  tstamp;
  } beat_t;

  beat_t west_queue [$];
  int    serial;

  function automatic beat_t unknown_beat();
    beat_t beat;
    beat.data   = 'x;
    beat.sop    = 'x;
    beat.eop    = 'x;
    beat.empty  = 'x;
    beat.kind   = 'x;
    beat.key    = 'x;
    beat.offset = 'x;
    beat.mf     = 'x;
    beat.length = 'x;
    beat.tstamp = 'x;
    return beat;
  endfunction

  function automatic void push_fragment(int datagram, int offset, int length, bit mf);
    int    beats;
    beat_t beat;
    beats = (length <= 16) ? 1 : (length + 15) / 16;
    serial++;
    for (int index = 0; index < beats; index++) begin
      beat      = unknown_beat();
      beat.data = {4{serial[15:0], 16'(index)}};
      beat.sop  = (index == 0);
      beat.eop  = (index == beats - 1);
      if (index == beats - 1)
        beat.empty = 4'((16 - length % 16) % 16);
      if (index == 0) begin
        beat.kind   = 2'd0;
        beat.key    = {24'hc0a800, 8'(datagram), 24'h0a0000, 8'(datagram), 8'd17, 16'(datagram * 7)};
        beat.offset = 13'(offset);
        beat.mf     = mf;
        beat.length = 16'(length);
        beat.tstamp = 32'(serial);
      end
      west_queue.push_back(beat);
    end
  endfunction

  function automatic void push_command(int kind, int address, int value = 0);
    beat_t beat;
    beat              = unknown_beat();
    beat.data[7:0]    = 8'(address);
    beat.data[63:32]  = 32'(value);
    beat.sop          = 1'b1;
    beat.eop          = 1'b1;
    beat.kind         = 2'(kind);
    west_queue.push_back(beat);
  endfunction

  // A beat without in_sop while idle, then a reserved unit of two beats
  function automatic void push_framing_faults();
    beat_t beat;
    beat      = unknown_beat();
    beat.data = '0;
    beat.sop  = 1'b0;
    beat.eop  = 1'b1;
    west_queue.push_back(beat);
    beat      = unknown_beat();
    beat.sop  = 1'b1;
    beat.eop  = 1'b0;
    beat.kind = 2'd3;
    west_queue.push_back(beat);
    beat      = unknown_beat();
    beat.eop  = 1'b1;
    west_queue.push_back(beat);
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  int  reset_edges;
  bit  reset_unknown = 1;
  int  edge_count;
  int  reset_end = -1;
  int  west_beats;
  int  east_beats;
  int  east_kinds [4];
  bit  offered;

  // Inputs change at the falling edge.
  always @(negedge clk) begin
    beat_t beat;

    if (reset_unknown) begin
      rst_n = 1'bx;
    end else if (reset_edges > 0) begin
      rst_n       = 1'b0;
      reset_edges = reset_edges - 1;
    end else begin
      rst_n = 1'b1;
    end
    // East sink stalls for 20 cycles in every 200, and at random otherwise
    if (!reset_unknown) begin
      scan_en   = 1'b0;
      out_ready = edge_count % 200 >= 20 && next_random() % 4 != 0;
    end

    offered  = 0;
    beat     = unknown_beat();
    in_valid = reset_unknown ? 1'bx : 1'b0;
    if (!reset_unknown && rst_n === 1'b1 && west_queue.size() > 0 && next_random() % 8 != 0) begin
      beat     = west_queue[0];
      in_valid = 1'b1;
      offered  = 1;
    end
    in_data   = beat.data;
    in_sop    = beat.sop;
    in_eop    = beat.eop;
    in_empty  = beat.empty;
    in_kind   = beat.kind;
    in_key    = beat.key;
    in_offset = beat.offset;
    in_mf     = beat.mf;
    in_length = beat.length;
    in_tstamp = beat.tstamp;
  end

  always @(posedge clk) begin
    edge_count++;
    if (reset_end < 0 && rst_n === 1'b1)
      reset_end = edge_count;
    if (offered && in_ready === 1'b1) begin
      void'(west_queue.pop_front());
      west_beats++;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      east_beats++;
      if (!$isunknown(out_kind))
        east_kinds[out_kind]++;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checked in the middle of every cycle from the first edge at which rst_n
  // is sampled high.
  string names [9] = '{"in_ready", "out_valid", "out_sop", "out_eop", "out_sod", "out_eod", "out_empty", "out_kind", "out_ctx"};
  int    unknown_cycles [9];
  int    unknown_offered [9];
  int    first_unknown [9] = '{-1, -1, -1, -1, -1, -1, -1, -1, -1};
  int    checked;
  int    shown;

  always @(negedge clk) begin
    logic [8:0] unknown;
    unknown = {$isunknown(out_ctx), $isunknown(out_kind), $isunknown(out_empty), $isunknown(out_eod),
               $isunknown(out_sod), $isunknown(out_eop), $isunknown(out_sop), $isunknown(out_valid),
               $isunknown(in_ready)};
    if (reset_end >= 0) begin
      checked++;
      for (int index = 0; index < 9; index++) begin
        if (!unknown[index])
          continue;
        unknown_cycles[index]++;
        if (out_valid === 1'b1)
          unknown_offered[index]++;
        if (first_unknown[index] < 0)
          first_unknown[index] = edge_count;
        if (shown < SHOWN) begin
          shown++;
          $display("FAIL  %s is unknown after edge %0d, %0d edges after reset ended, out_valid %b", names[index],
                   edge_count, edge_count - reset_end, out_valid);
        end
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_west_empty();
    while (west_queue.size() > 0 && edge_count < EDGE_LIMIT)
      @(posedge clk);
  endtask

  task automatic reset_for(int edges);
    reset_edges = edges;
    wait_edges(edges + 1);
  endtask

  initial begin
    int failures;
    int stalled;

    // All-X start, then reset
    wait_edges(3);
    reset_unknown = 0;
    reset_for(4);
    wait_edges(4);

    // Short ticks, so that a context times out within the run
    push_command(1, 8'h00, 9);
    push_command(1, 8'h01, 4);
    push_command(2, 8'h02);

    // In order, cut through
    push_fragment(1, 0, 64, 1);
    push_fragment(1, 8, 64, 1);
    push_fragment(1, 16, 40, 0);

    // Out of order, stored and spliced
    push_fragment(2, 8, 64, 1);
    push_fragment(2, 16, 32, 0);
    push_fragment(2, 0, 64, 1);

    // Never completed, so it times out with an abort marker
    push_fragment(3, 8, 64, 1);

    // Malformed, duplicate and framing faults
    push_fragment(4, 0, 0, 0);
    push_fragment(5, 0, 48, 1);
    push_fragment(5, 0, 48, 1);
    push_fragment(5, 6, 300, 0);
    push_framing_faults();
    wait_west_empty();
    wait_edges(150);

    // Reset of one edge in the middle of traffic
    push_fragment(6, 16, 64, 1);
    push_fragment(6, 0, 128, 1);
    push_fragment(7, 0, 200, 1);
    wait_edges(6);
    reset_for(1);
    push_fragment(8, 0, 64, 1);
    push_fragment(8, 8, 16, 0);
    push_fragment(9, 8, 64, 1);
    push_fragment(9, 0, 64, 1);

    // Counters
    for (int address = 8'h10; address <= 8'h19; address++)
      push_command(2, address);
    push_command(2, 8'h55);
    wait_west_empty();
    wait_edges(200);

    // Results
    stalled = west_queue.size();
    $display("xcheck: %0d cycles checked after reset, %0d west beats and %0d east beats transferred",
             checked, west_beats, east_beats);
    $display("xcheck: east beats by kind: %0d data, %0d abort markers, %0d counter reports, %0d write acknowledges",
             east_kinds[0], east_kinds[1], east_kinds[2], east_kinds[3]);
    foreach (names[index]) begin
      $display("xcheck: %s unknown in %0d cycles, %0d of them with out_valid high%s", names[index],
               unknown_cycles[index], unknown_offered[index],
               (first_unknown[index] < 0) ? "" : $sformatf(", first after edge %0d", first_unknown[index]));
      if (unknown_cycles[index] > 0)
        failures++;
    end
    if (stalled > 0) begin
      $display("FAIL  %0d west beats were never taken", stalled);
      failures++;
    end
    if (east_beats == 0) begin
      $display("FAIL  no beat left on the east port");
      failures++;
    end
    if (failures == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
      $error("xcheck: %0d failures", failures);
    end
    $finish;
  end

endmodule
