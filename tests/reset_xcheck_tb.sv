// ===========================================================================
// reset_xcheck_tb.sv : four-state check of control outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int IDLE_CYCLES = 64;

  // =========================================================================
  // Ports
  // =========================================================================
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;

  logic         cl0_req_valid,   cl1_req_valid,   cl2_req_valid,   cl3_req_valid;
  wire          cl0_req_ready,   cl1_req_ready,   cl2_req_ready,   cl3_req_ready;
  logic         cl0_req_store,   cl1_req_store,   cl2_req_store,   cl3_req_store;
  logic [27:0]  cl0_req_addr,    cl1_req_addr,    cl2_req_addr,    cl3_req_addr;
  logic [15:0]  cl0_req_be,      cl1_req_be,      cl2_req_be,      cl3_req_be;
  logic [5:0]   cl0_req_bundle,  cl1_req_bundle,  cl2_req_bundle,  cl3_req_bundle;
  logic [127:0] cl0_req_data,    cl1_req_data,    cl2_req_data,    cl3_req_data;
  logic [43:0]  cl0_req_payload, cl1_req_payload, cl2_req_payload, cl3_req_payload;
  wire          cl0_rsp_valid,   cl1_rsp_valid,   cl2_rsp_valid,   cl3_rsp_valid;
  logic         cl0_rsp_ready,   cl1_rsp_ready,   cl2_rsp_ready,   cl3_rsp_ready;
  wire  [1:0]   cl0_rsp_status,  cl1_rsp_status,  cl2_rsp_status,  cl3_rsp_status;
  wire  [127:0] cl0_rsp_data,    cl1_rsp_data,    cl2_rsp_data,    cl3_rsp_data;
  wire  [43:0]  cl0_rsp_payload, cl1_rsp_payload, cl2_rsp_payload, cl3_rsp_payload;

  wire          dc0_valid,  dc1_valid,  dc2_valid,  dc3_valid;
  logic         dc0_ready,  dc1_ready,  dc2_ready,  dc3_ready;
  wire  [27:0]  dc0_addr,   dc1_addr,   dc2_addr,   dc3_addr;
  wire  [15:0]  dc0_be,     dc1_be,     dc2_be,     dc3_be;
  wire  [127:0] dc0_data,   dc1_data,   dc2_data,   dc3_data;
  wire          dc0_poison, dc1_poison, dc2_poison, dc3_poison;

  logic         sq_commit_valid;
  logic [5:0]   sq_commit_bundle;
  logic         sq_flush_valid;
  logic [5:0]   sq_flush_bundle;
  wire  [3:0]   sq_ack;
  wire          sq_replay_valid;
  wire  [5:0]   sq_replay_bundle;
  wire  [5:0]   sq_oldest_bundle;
  wire          sq_flush_done;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  logic         scan_enable;
  logic         mbist_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  wire          irq;

  cobar_mob dut (.*);

  // =========================================================================
  // Clocks
  // =========================================================================
  // clk is 1.111 ns and axi_clk twice that, with the rising edges aligned.
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    axi_clk = 1'b0;
    forever begin
      #0.556 axi_clk = 1'b1;
      #1.111 axi_clk = 1'b0;
      #0.555;
    end
  end

  // =========================================================================
  // Idle inputs
  // =========================================================================
  initial begin
    {cl0_req_valid, cl1_req_valid, cl2_req_valid, cl3_req_valid} = '0;
    {cl0_req_store, cl1_req_store, cl2_req_store, cl3_req_store} = '0;
    {cl0_req_addr, cl1_req_addr, cl2_req_addr, cl3_req_addr} = '0;
    {cl0_req_be, cl1_req_be, cl2_req_be, cl3_req_be} = '0;
    {cl0_req_bundle, cl1_req_bundle, cl2_req_bundle, cl3_req_bundle} = '0;
    {cl0_req_data, cl1_req_data, cl2_req_data, cl3_req_data} = '0;
    {cl0_req_payload, cl1_req_payload, cl2_req_payload, cl3_req_payload} = '0;
    {cl0_rsp_ready, cl1_rsp_ready, cl2_rsp_ready, cl3_rsp_ready} = '1;
    {dc0_ready, dc1_ready, dc2_ready, dc3_ready} = '1;

    sq_commit_valid  = 1'b0;
    sq_commit_bundle = '0;
    sq_flush_valid   = 1'b0;
    sq_flush_bundle  = '0;

    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;

    scan_enable = 1'b0;
    mbist_mode  = 1'b0;
    scan_in     = '0;
  end

  // =========================================================================
  // Check
  // =========================================================================
  // Each control output keeps its first unknown value and the number of
  // cycles in which it was unknown.
  localparam int OUTPUTS = 33;

  string names        [OUTPUTS];
  string first_value  [OUTPUTS];
  int    first_cycle  [OUTPUTS];
  int    unknown_count[OUTPUTS];
  int    output_index;
  int    checked_bits;

  task automatic check(input string name, input logic [63:0] value, input int width, input int cycle);
    bit    unknown;
    string bits;
    unknown = 1'b0;
    bits    = "";
    for (int position = width - 1; position >= 0; position--) begin
      if (value[position] !== 1'b0 && value[position] !== 1'b1) begin
        unknown = 1'b1;
      end
      bits = {bits, $sformatf("%b", value[position])};
    end
    names[output_index] = name;
    if (unknown) begin
      if (unknown_count[output_index] == 0) begin
        first_cycle[output_index] = cycle;
        first_value[output_index] = bits;
      end
      unknown_count[output_index]++;
    end
    checked_bits += width;
    output_index++;
  endtask

  task automatic check_outputs(input int cycle);
    output_index = 0;
    check("cl0_req_ready",    cl0_req_ready,    1, cycle);
    check("cl1_req_ready",    cl1_req_ready,    1, cycle);
    check("cl2_req_ready",    cl2_req_ready,    1, cycle);
    check("cl3_req_ready",    cl3_req_ready,    1, cycle);
    check("cl0_rsp_valid",    cl0_rsp_valid,    1, cycle);
    check("cl1_rsp_valid",    cl1_rsp_valid,    1, cycle);
    check("cl2_rsp_valid",    cl2_rsp_valid,    1, cycle);
    check("cl3_rsp_valid",    cl3_rsp_valid,    1, cycle);
    check("cl0_rsp_status",   cl0_rsp_status,   2, cycle);
    check("cl1_rsp_status",   cl1_rsp_status,   2, cycle);
    check("cl2_rsp_status",   cl2_rsp_status,   2, cycle);
    check("cl3_rsp_status",   cl3_rsp_status,   2, cycle);

    check("dc0_valid",        dc0_valid,        1, cycle);
    check("dc1_valid",        dc1_valid,        1, cycle);
    check("dc2_valid",        dc2_valid,        1, cycle);
    check("dc3_valid",        dc3_valid,        1, cycle);
    check("dc0_poison",       dc0_poison,       1, cycle);
    check("dc1_poison",       dc1_poison,       1, cycle);
    check("dc2_poison",       dc2_poison,       1, cycle);
    check("dc3_poison",       dc3_poison,       1, cycle);

    check("sq_ack",           sq_ack,           4, cycle);
    check("sq_replay_valid",  sq_replay_valid,  1, cycle);
    check("sq_replay_bundle", sq_replay_bundle, 6, cycle);
    check("sq_oldest_bundle", sq_oldest_bundle, 6, cycle);
    check("sq_flush_done",    sq_flush_done,    1, cycle);

    check("s_axi_awready",    s_axi_awready,    1, cycle);
    check("s_axi_wready",     s_axi_wready,     1, cycle);
    check("s_axi_bvalid",     s_axi_bvalid,     1, cycle);
    check("s_axi_bresp",      s_axi_bresp,      2, cycle);
    check("s_axi_arready",    s_axi_arready,    1, cycle);
    check("s_axi_rvalid",     s_axi_rvalid,     1, cycle);
    check("s_axi_rresp",      s_axi_rresp,      2, cycle);
    check("irq",              irq,              1, cycle);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================
  // Both resets start low and end together after four clk edges, which are
  // two axi_clk edges.
  initial begin
    int unknown_outputs;

    rst_n        = 1'b0;
    axi_rst_n    = 1'b0;
    checked_bits = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
    end

    repeat (4) @(posedge clk);
    #0.1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (output_index != OUTPUTS) begin
        $fatal(1, "reset_xcheck_tb: %0d outputs checked, %0d expected", output_index, OUTPUTS);
      end
    end

    unknown_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        unknown_outputs++;
        $display("reset_xcheck_tb: %-16s unknown in %0d of %0d cycles, first in cycle %0d as %s",
                 names[index], unknown_count[index], IDLE_CYCLES, first_cycle[index], first_value[index]);
      end
    end

    if (unknown_outputs == 0) begin
      $display("reset_xcheck_tb: PASS, %0d control outputs (%0d bits) known in each of %0d cycles after reset",
               OUTPUTS, checked_bits / IDLE_CYCLES, IDLE_CYCLES);
    end else begin
      $display("reset_xcheck_tb: FAIL, %0d of %0d control outputs unknown after reset", unknown_outputs, OUTPUTS);
    end
    $finish;
  end

endmodule
