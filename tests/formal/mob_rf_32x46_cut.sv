// ===========================================================================
// mob_rf_32x46_cut.sv : queue macro wrapper cut out for proofs
// ===========================================================================

(* blackbox *)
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
endmodule
