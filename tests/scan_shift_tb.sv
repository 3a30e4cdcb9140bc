// ===========================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 1000;
  localparam int PATTERN    = 64;
  localparam real PERIOD    = 10.0;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        scan_enable;
  logic        mbist_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Only the clock, reset and test ports are driven. In shift every scan
  // flop takes its scan input, so the other inputs do not matter.
  cobar_mob dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .scan_enable (scan_enable),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks shift at 100 MHz with rising edges aligned.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk     = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  int          expected_length [CHAINS];
  int          expected_invert [CHAINS];
  int          expected_flops;
  int          length          [CHAINS];
  logic        invert          [CHAINS];
  logic [PATTERN-1:0] pattern  [CHAINS];
  int          failures;

  task automatic fail(input string message);
    $display("scan_shift_tb: %s", message);
    failures++;
  endtask

  // The outputs are read at the falling edge, half a period after the
  // rising edge that shifted them.
  task automatic shift(input logic [15:0] value);
    scan_in = value;
    @(posedge clk);
    @(negedge clk);
  endtask

  initial begin : run
    int edges;
    int total;
    logic [15:0] flushed;
    logic [15:0] found;
    logic [15:0] value;
    int          given;

    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), given) ? given : -1;
      expected_invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), given) ? given : -1;
      pattern[chain] = {$urandom, $urandom};
      pattern[chain][0] = 1'b1;
    end
    if (!$value$plusargs("flops=%d", expected_flops)) expected_flops = -1;

    failures    = 0;
    scan_enable = 1'b1;
    mbist_mode  = 1'b0;
    rst_n       = 1'b1;
    axi_rst_n   = 1'b1;
    scan_in     = '0;
    @(negedge clk);

    // Flush every chain with zeros. A chain of length L then shows L mod 2
    // at its output, because every SDFH inverts.
    for (int cycle = 0; cycle <= MAX_LENGTH; cycle++) shift('0);
    flushed = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert[chain] = flushed[chain];
      length[chain] = 0;
      if ($isunknown(flushed[chain])) fail($sformatf("chain %0d is unknown at scan_out after %0d zeros", chain, MAX_LENGTH + 1));
    end

    // Shift the pattern, whose first bit is a one. The edge on which it
    // reaches scan_out gives the length, and every later bit must follow it
    // with the chain's inversion.
    found = '0;
    for (edges = 1; edges <= MAX_LENGTH + PATTERN; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) value[chain] = edges <= PATTERN ? pattern[chain][edges - 1] : 1'b0;
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(flushed[chain])) continue;
        if (!found[chain]) begin
          if (scan_out[chain] !== flushed[chain]) begin
            found[chain]  = 1'b1;
            length[chain] = edges;
          end
        end else if (edges - length[chain] < PATTERN) begin
          if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ invert[chain]))
            fail($sformatf("chain %0d: bit %0d of the pattern came out as %b", chain, edges - length[chain], scan_out[chain]));
        end
      end
    end

    // Lengths and inversion against the stitching report
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(flushed[chain])) continue;
      if (!found[chain]) begin
        fail($sformatf("chain %0d: the pattern never reached scan_out", chain));
        continue;
      end
      total += length[chain];
      $display("scan_shift_tb: chain %0d length %0d inverts %s", chain, length[chain], invert[chain] ? "yes" : "no");
      if (invert[chain] !== ((length[chain] % 2) == 1))
        fail($sformatf("chain %0d: inversion %b does not follow its length %0d", chain, invert[chain], length[chain]));
      if (length[chain] > MAX_LENGTH)
        fail($sformatf("chain %0d holds %0d flops, over %0d", chain, length[chain], MAX_LENGTH));
      if (expected_length[chain] >= 0 && length[chain] != expected_length[chain])
        fail($sformatf("chain %0d: length %0d, the stitching report gives %0d", chain, length[chain], expected_length[chain]));
      if (expected_invert[chain] >= 0 && invert[chain] !== (expected_invert[chain] == 1))
        fail($sformatf("chain %0d: inversion %b, the stitching report gives %0d", chain, invert[chain], expected_invert[chain]));
    end
    if (expected_flops >= 0 && total != expected_flops)
      fail($sformatf("the chains hold %0d flops, the netlist has %0d scan flops", total, expected_flops));

    if (failures == 0) $display("scan_shift_tb: PASS %0d chains, %0d flops", CHAINS, total);
    else $display("scan_shift_tb: FAIL %0d findings", failures);
    $finish;
  end

endmodule
