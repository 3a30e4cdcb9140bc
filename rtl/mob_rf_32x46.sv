// ===========================================================================
// mob_rf_32x46.sv : 32x46 register file with BIST multiplexer
// ===========================================================================

module mob_rf_32x46 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        mbist_mode,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        bist_read_enable,
  input  logic [4:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [4:0]  bist_write_address,
  input  logic [45:0] bist_write_data
);

  logic        macro_read_enable;
  logic [4:0]  macro_read_address;
  logic        macro_write_enable;
  logic [4:0]  macro_write_address;
  logic [45:0] macro_write_data;
  logic        read_clk;
  logic        write_clk;

  // BIST multiplexer
  assign macro_read_enable   = mbist_mode ? bist_read_enable   : read_enable;
  assign macro_read_address  = mbist_mode ? bist_read_address  : read_address;
  assign macro_write_enable  = mbist_mode ? bist_write_enable  : write_enable;
  assign macro_write_address = mbist_mode ? bist_write_address : write_address;
  assign macro_write_data    = mbist_mode ? bist_write_data    : write_data;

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
  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
