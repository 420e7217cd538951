// ============================================================================
// scan_shift_tb.sv : shift test through every stitched scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS  = 8;
  localparam int PATTERN = 256;
  localparam int LONGEST = 65536;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         in_ready;
  logic         out_valid;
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

  // Functional inputs are held at 0, because scan_en selects the scan data
  // input of every flop and opens every clock gate.
  frag_reasm dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (128'd0),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_empty   (4'd0),
    .in_kind    (2'd0),
    .in_key     (88'd0),
    .in_offset  (13'd0),
    .in_mf      (1'b0),
    .in_length  (16'd0),
    .in_tstamp  (32'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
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

  // Shift clock, 40 ns as in the shift mode
  always #20 clk = ~clk;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int lengths [CHAINS];
  int failures;

  task automatic fail(string message);
    failures++;
    $display("FAIL  %s", message);
  endtask

  task automatic read_chains(string path);
    int    handle;
    int    chain;
    int    length;
    string line;
    bit    seen [CHAINS];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL  cannot open the chain list %s", path);
      $fatal(1, "scan_shift: no chain list");
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() == 0 || line[0] == " " || line == "\n")
        continue;
      if ($sscanf(line, "chain %d %d", chain, length) != 2 || chain < 0 || chain >= CHAINS ||
          length < 1 || length > LONGEST || seen[chain]) begin
        $display("FAIL  unreadable line in %s: %s", path, line);
        $fatal(1, "scan_shift: bad chain list");
      end
      seen[chain]    = 1;
      lengths[chain] = length;
    end
    $fclose(handle);
    foreach (seen[chain])
      if (!seen[chain]) begin
        $display("FAIL  chain %0d is missing from %s", chain, path);
        $fatal(1, "scan_shift: bad chain list");
      end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // One xorshift sequence a chain, each from its own seed, so a swap or a
  // short between chains shows as a mismatch too.
  bit    pattern [CHAINS][];
  logic  seen_out [CHAINS][];

  task automatic make_patterns(int cycles);
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1) ^ 32'h5bd1e995;
      pattern[chain]  = new[cycles];
      seen_out[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[31];
      end
    end
  endtask

  // Delay at which the output repeats the pattern, or -1
  function automatic int measured_length(int chain, int cycles);
    for (int delay = 1; delay + PATTERN <= cycles; delay++) begin
      bit match = 1;
      for (int cycle = delay; cycle < delay + PATTERN && match; cycle++)
        match = seen_out[chain][cycle] === logic'(pattern[chain][cycle - delay]);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    string path;
    int    cycles;
    int    longest;
    int    compared [CHAINS];
    int    wrong [CHAINS];
    int    unknown [CHAINS];
    int    first_wrong [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  no chain list given (+chains=FILE)");
      $fatal(1, "scan_shift: no chain list");
    end
    read_chains(path);
    longest = 0;
    foreach (lengths[chain])
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    cycles = longest + PATTERN + 1;
    make_patterns(cycles);

    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain]     = pattern[chain][0];
      first_wrong[chain] = -1;
    end

    // Bit c of the pattern enters at edge c and leaves after L edges, so it
    // stands at scan_out from edge c + L - 1 until edge c + L.
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen_out[chain][cycle] = scan_out[chain];
        if (cycle >= lengths[chain] && cycle < lengths[chain] + PATTERN) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          if (scan_out[chain] !== logic'(pattern[chain][cycle - lengths[chain]])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle - lengths[chain];
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      int    delay;
      result = "pass";
      if (wrong[chain] > 0) begin
        delay  = measured_length(chain, cycles);
        result = (delay < 0) ? "FAIL, the pattern never comes out"
                             : $sformatf("FAIL, the pattern comes out after %0d edges", delay);
      end
      $display("chain %0d  %5d flops  %4d bits compared  %4d wrong  %4d unknown  %s", chain, lengths[chain],
               compared[chain], wrong[chain], unknown[chain], result);
      if (wrong[chain] > 0)
        fail($sformatf("chain %0d of %0d flops: %0d of %0d bits wrong from bit %0d, %0d unknown",
                       chain, lengths[chain], wrong[chain], compared[chain], first_wrong[chain],
                       unknown[chain]));
    end

    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains, %0d shift edges", CHAINS, cycles);
    end else begin
      $display("scan_shift: FAIL, %0d chains wrong", failures);
      $error("scan_shift: %0d failures", failures);
    end
    $finish;
  end

endmodule
