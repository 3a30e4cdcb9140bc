// ===========================================================================
// mob_rf_64x64.sv : 64x64 register file with BIST multiplexer
// ===========================================================================

module mob_rf_64x64 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        mbist_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_write_address,
  input  logic [63:0] bist_write_data
);

  logic        macro_read_enable;
  logic [5:0]  macro_read_address;
  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic        read_clk;
  logic        write_clk;

  // BIST multiplexer
  assign macro_read_enable   = mbist_mode ? bist_read_enable   : read_enable;
  assign macro_read_address  = mbist_mode ? bist_read_address  : read_address;
  assign macro_write_enable  = mbist_mode ? bist_write_enable  : write_enable;
  assign macro_write_address = mbist_mode ? bist_write_address : write_address;
  assign macro_write_data    = mbist_mode ? bist_write_data    : write_data;
  assign macro_write_mask    = mbist_mode ? {64{1'b1}}         : write_mask;

  // Port clock gates
  mob_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  mob_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  // Macro
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

endmodule
