// ============================================================================
// reset_stage.sv : two-stage synchronous reset pipeline
// ============================================================================

module reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic rst_q1,
  output logic rst_q2
);

  always_ff @(posedge clk) begin
    rst_q1 <= !rst_n;
    rst_q2 <= rst_q1;
  end

endmodule
