// ===========================================================================
// fakeregfile_64x64.sv : simulation model of the 64x64 register file
// ===========================================================================

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  localparam int WORDS = 64;
  localparam int BITS  = 64;

  logic [BITS-1:0] memory [WORDS];

  // ---------------------------------------------------------------------------
  // Fault injection
  // ---------------------------------------------------------------------------
  // +rf_fault=TEXT selects every instance whose path contains TEXT. Bit
  // +rf_fault_bit of word +rf_fault_word is then stored inverted by every
  // write whose mask enables it.
  bit          fault_enable = 1'b0;
  int unsigned fault_word   = 0;
  int unsigned fault_bit    = 0;
  string       pattern;
  string       path;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("rf_fault=%s", pattern)) begin
      for (int position = 0; position + pattern.len() <= path.len(); position++) begin
        if (path.substr(position, position + pattern.len() - 1) == pattern) begin
          fault_enable = 1'b1;
        end
      end
    end

    if (fault_enable) begin
      void'($value$plusargs("rf_fault_word=%d", fault_word));
      void'($value$plusargs("rf_fault_bit=%d", fault_bit));
      if (fault_word >= WORDS || fault_bit >= BITS) begin
        $fatal(1, "%s: fault word %0d bit %0d is outside the macro", path, fault_word, fault_bit);
      end
      $display("%s: fault injected, word %0d bit %0d stored inverted", path, fault_word, fault_bit);
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  always @(posedge wclk) begin
    logic [BITS-1:0] word;

    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      word = (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      if (fault_enable && waddr_in == fault_word[5:0] && wmask_in[fault_bit] === 1'b1) begin
        word[fault_bit] = ~word[fault_bit];
      end
      memory[waddr_in] <= word;
    end else if (wen_in !== 1'b0) begin
      // An unknown enable or address may hit any word, so all of them are lost.
      for (int index = 0; index < WORDS; index++) begin
        memory[index] <= 'x;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  // A read and a write of one word at the same edge return the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
