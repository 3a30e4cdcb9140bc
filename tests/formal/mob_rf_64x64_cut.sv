// ===========================================================================
// mob_rf_64x64_cut.sv : record macro wrapper cut out for proofs
// ===========================================================================

(* blackbox *)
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
endmodule
