// ============================================================================
// page_store.sv : three banks of page memory with read capture
// ============================================================================

module page_store (
  input  logic         clk,
  input  logic         wr_valid,
  input  logic [6:0]   wr_page,
  input  logic [3:0]   wr_beat,
  input  logic [127:0] wr_data,
  input  logic         rd_valid,
  input  logic [6:0]   rd_page,
  input  logic [3:0]   rd_beat,
  output logic [127:0] rd_data
);

  logic [2:0]   bank_write;
  logic [2:0]   bank_read;
  logic [8:0]   write_address;
  logic [8:0]   read_address;
  logic [2:0]       read_select_q1;
  logic [3:0][2:0]  read_select_q2;
  logic [127:0] macro_data  [3];
  logic [127:0] capture     [3];

  // Bank decode
  assign write_address = {wr_page[4:0], wr_beat};
  assign read_address  = {rd_page[4:0], rd_beat};

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_write[b] = wr_valid && (wr_page[6:5] == 2'(b));
      bank_read[b]  = rd_valid && (rd_page[6:5] == 2'(b));
    end
  end

  // Macros
  sram_512x32 u_bank_0_lane_0 (
    .clk           (clk),
    .write_enable  (bank_write[0]),
    .write_address (write_address),
    .write_data    (wr_data[31:0]),
    .read_enable   (bank_read[0]),
    .read_address  (read_address),
    .read_data     (macro_data[0][31:0])
  );

  sram_512x32 u_bank_0_lane_1 (
    .clk           (clk),
    .write_enable  (bank_write[0]),
    .write_address (write_address),
    .write_data    (wr_data[63:32]),
    .read_enable   (bank_read[0]),
    .read_address  (read_address),
    .read_data     (macro_data[0][63:32])
  );

  sram_512x32 u_bank_0_lane_2 (
    .clk           (clk),
    .write_enable  (bank_write[0]),
    .write_address (write_address),
    .write_data    (wr_data[95:64]),
    .read_enable   (bank_read[0]),
    .read_address  (read_address),
    .read_data     (macro_data[0][95:64])
  );

  sram_512x32 u_bank_0_lane_3 (
    .clk           (clk),
    .write_enable  (bank_write[0]),
    .write_address (write_address),
    .write_data    (wr_data[127:96]),
    .read_enable   (bank_read[0]),
    .read_address  (read_address),
    .read_data     (macro_data[0][127:96])
  );

  sram_512x32 u_bank_1_lane_0 (
    .clk           (clk),
    .write_enable  (bank_write[1]),
    .write_address (write_address),
    .write_data    (wr_data[31:0]),
    .read_enable   (bank_read[1]),
    .read_address  (read_address),
    .read_data     (macro_data[1][31:0])
  );

  sram_512x32 u_bank_1_lane_1 (
    .clk           (clk),
    .write_enable  (bank_write[1]),
    .write_address (write_address),
    .write_data    (wr_data[63:32]),
    .read_enable   (bank_read[1]),
    .read_address  (read_address),
    .read_data     (macro_data[1][63:32])
  );

  sram_512x32 u_bank_1_lane_2 (
    .clk           (clk),
    .write_enable  (bank_write[1]),
    .write_address (write_address),
    .write_data    (wr_data[95:64]),
    .read_enable   (bank_read[1]),
    .read_address  (read_address),
    .read_data     (macro_data[1][95:64])
  );

  sram_512x32 u_bank_1_lane_3 (
    .clk           (clk),
    .write_enable  (bank_write[1]),
    .write_address (write_address),
    .write_data    (wr_data[127:96]),
    .read_enable   (bank_read[1]),
    .read_address  (read_address),
    .read_data     (macro_data[1][127:96])
  );

  sram_512x32 u_bank_2_lane_0 (
    .clk           (clk),
    .write_enable  (bank_write[2]),
    .write_address (write_address),
    .write_data    (wr_data[31:0]),
    .read_enable   (bank_read[2]),
    .read_address  (read_address),
    .read_data     (macro_data[2][31:0])
  );

  sram_512x32 u_bank_2_lane_1 (
    .clk           (clk),
    .write_enable  (bank_write[2]),
    .write_address (write_address),
    .write_data    (wr_data[63:32]),
    .read_enable   (bank_read[2]),
    .read_address  (read_address),
    .read_data     (macro_data[2][63:32])
  );

  sram_512x32 u_bank_2_lane_2 (
    .clk           (clk),
    .write_enable  (bank_write[2]),
    .write_address (write_address),
    .write_data    (wr_data[95:64]),
    .read_enable   (bank_read[2]),
    .read_address  (read_address),
    .read_data     (macro_data[2][95:64])
  );

  sram_512x32 u_bank_2_lane_3 (
    .clk           (clk),
    .write_enable  (bank_write[2]),
    .write_address (write_address),
    .write_data    (wr_data[127:96]),
    .read_enable   (bank_read[2]),
    .read_address  (read_address),
    .read_data     (macro_data[2][127:96])
  );

  // Read capture
  // Each macro output drives only its capture register, because dout1 is
  // rated for 27.6 fF. The bank select follows the registers.
  always_ff @(posedge clk) begin
    read_select_q1 <= bank_read;
    read_select_q2 <= {4{read_select_q1}};
    capture        <= macro_data;
  end

  // Bank select
  // The select is one-hot and empty for a cycle without a read, so rd_data
  // is zero then and the reader needs no mux for markers. Each lane has its
  // own copy of the select, beside its macros.
  always_comb begin
    rd_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 0; b < 3; b++) begin
        rd_data[32*lane +: 32] = rd_data[32*lane +: 32] | (capture[b][32*lane +: 32] & {32{read_select_q2[lane][b]}});
      end
    end
  end

endmodule
