// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv : quiet simulation model of the macro
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  parameter int HOLD_DELAY = 1;
  parameter int READ_DELAY = 3;

  logic [31:0] memory [512];
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;
  logic        collision;

  // Port 0 input registers
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0    <= #(HOLD_DELAY) 'x;
  end

  // Port 1 input registers
  always @(posedge clk1) begin
    csb1_q    <= csb1;
    addr1_q   <= addr1;
    collision <= !csb0 && !web0 && !csb1 && (addr0 == addr1);
    dout1     <= #(HOLD_DELAY) 'x;
  end

  // Array access at the falling edge
  // A read of the word that port 0 writes in the same cycle returns unknown
  // data, as the macro gives no read-through.
  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= #(READ_DELAY) memory[addr0_q];
    end
    if (!csb0_q && !web0_q) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_q[i]) begin
          memory[addr0_q][8*i +: 8] <= din0_q[8*i +: 8];
        end
      end
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #(READ_DELAY) (collision ? 'x : memory[addr1_q]);
    end
  end

endmodule
