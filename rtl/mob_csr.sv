// ===========================================================================
// mob_csr.sv : AXI4-Lite slave and configuration registers
// ===========================================================================

module mob_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  input  logic        mbist_mode,
  output logic [4:0]  drain_hwm,
  input  logic        drain_poison_event,
  input  logic        commit_error_event,
  input  logic [2:0]  replay_events,
  input  logic [2:0]  violation_events,
  input  logic [2:0]  forward_events,
  output logic        bist_start,
  input  logic [4:0]  bist_busy,
  input  logic [4:0]  bist_done,
  input  logic [17:0] bist_fail,
  output logic [7:0]  replay_select,
  output logic        replay_select_write,
  input  logic [31:0] replay_record
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  ID              = 4'h0;
  localparam logic [3:0]  CONFIG          = 4'h1;
  localparam logic [3:0]  STATUS          = 4'h2;
  localparam logic [3:0]  IRQ_ENABLE      = 4'h3;
  localparam logic [3:0]  BIST_CONTROL    = 4'h4;
  localparam logic [3:0]  BIST_STATUS     = 4'h5;
  localparam logic [3:0]  BIST_FAIL       = 4'h6;
  localparam logic [3:0]  BIST_CYCLES     = 4'h7;
  localparam logic [3:0]  REPLAY_COUNT    = 4'h8;
  localparam logic [3:0]  VIOLATION_COUNT = 4'h9;
  localparam logic [3:0]  FORWARD_COUNT   = 4'hA;
  localparam logic [3:0]  REPLAY_SELECT   = 4'hC;
  localparam logic [3:0]  REPLAY_RECORD   = 4'hD;

  localparam logic [31:0] ID_VALUE        = 32'h4D4F_4201;
  localparam logic [4:0]  DRAIN_HWM_RESET = 5'd24;

  // Address decode
  function automatic logic register_mapped(input logic [11:0] byte_address);
    logic [3:0] index;
    index = byte_address[5:2];
    return (byte_address[11:6] == 6'd0)
        && (byte_address[1:0] == 2'd0)
        && (index != 4'hB)
        && (index <= REPLAY_RECORD);
  endfunction

  // ===========================================================================
  // axi_clk domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------
  logic       address_held;
  logic [3:0] write_index;
  logic       write_mapped;
  logic       data_held;
  logic [7:0] write_data;
  logic [1:0] write_strobe;
  logic       write_response;
  logic       write_error;
  logic       write_fire;
  logic       write_toggle;

  assign s_axi_awready = axi_rst_n && !address_held;
  assign s_axi_wready  = axi_rst_n && !data_held;
  assign s_axi_bvalid  = axi_rst_n && write_response;
  assign s_axi_bresp   = {write_error, 1'b0};

  assign write_fire = address_held && data_held && !write_response;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      write_response <= 1'b0;
      write_toggle   <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        address_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_held <= 1'b1;
      end
      if (write_fire) begin
        address_held   <= 1'b0;
        data_held      <= 1'b0;
        write_response <= 1'b1;
        write_toggle   <= !write_toggle;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // The clk domain takes a write one clk cycle after it fires, and nothing new
  // is captured before the next axi_clk edge, so these registers are still
  // stable then. Only wdata bits [9:8] and [5:0] are kept, as no register has
  // other writable bits.
  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_index  <= s_axi_awaddr[5:2];
      write_mapped <= register_mapped(s_axi_awaddr);
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= {s_axi_wdata[9:8], s_axi_wdata[5:0]};
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  // Response codes are reset so that no response output is unknown
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_error <= 1'b0;
    end else if (write_fire) begin
      write_error <= !write_mapped;
    end
  end

  // ---------------------------------------------------------------------------
  // CONFIG and IRQ_ENABLE
  // ---------------------------------------------------------------------------
  logic [2:0] irq_enable;
  logic [2:0] status;
  logic       irq_pending;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      drain_hwm  <= DRAIN_HWM_RESET;
      irq_enable <= 3'd0;
    end else if (write_fire && write_mapped && write_strobe[0]) begin
      if (write_index == CONFIG) begin
        drain_hwm <= write_data[4:0];
      end
      if (write_index == IRQ_ENABLE) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  // Interrupt
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq_pending <= 1'b0;
    end else begin
      irq_pending <= |(status & irq_enable);
    end
  end

  assign irq = axi_rst_n && irq_pending;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------
  // The read data is taken at the address handshake, so a write that
  // completes on the same edge is not yet visible.
  logic        read_response;
  logic        read_error;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [3:0]  read_index;
  logic [15:0] bist_cycles;
  logic [31:0] replay_count;
  logic [31:0] violation_count;
  logic [31:0] forward_count;

  assign s_axi_arready = axi_rst_n && !read_response;
  assign s_axi_rvalid  = axi_rst_n && read_response;
  assign s_axi_rdata   = read_data;
  assign s_axi_rresp   = {read_error, 1'b0};

  assign read_index = s_axi_araddr[5:2];

  // clk-domain registers read as their reset value of 0 from the first cycle
  // of rst_n, before the registered copy of the reset has cleared them.
  always_comb begin
    read_value = 32'd0;
    if (register_mapped(s_axi_araddr)) begin
      case (read_index)
        ID:         read_value = ID_VALUE;
        CONFIG:     read_value = {27'd0, drain_hwm};
        IRQ_ENABLE: read_value = {29'd0, irq_enable};
        default:    read_value = 32'd0;
      endcase
      if (rst_n) begin
        case (read_index)
          STATUS:          read_value = {29'd0, status};
          BIST_STATUS:     read_value = {29'd0, |bist_fail, &bist_done, |bist_busy};
          BIST_FAIL:       read_value = {14'd0, bist_fail};
          BIST_CYCLES:     read_value = {16'd0, bist_cycles};
          REPLAY_COUNT:    read_value = replay_count;
          VIOLATION_COUNT: read_value = violation_count;
          FORWARD_COUNT:   read_value = forward_count;
          REPLAY_SELECT:   read_value = {22'd0, replay_select[7:6], 2'd0, replay_select[5:0]};
          REPLAY_RECORD:   read_value = replay_record;
          default:         ;
        endcase
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_response <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      read_response <= 1'b1;
    end else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_data  <= read_value;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_error <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      read_error <= !register_mapped(s_axi_araddr);
    end
  end

  // ===========================================================================
  // clk domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // The clk-domain registers reset from the unit's own registered copy of
  // rst_n, a cycle late. A register write reaches this domain two cycles
  // after its transfer at the earliest, so a write made after rst_n is never
  // lost to the late copy.
  logic unit_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------
  // A write toggles write_toggle on an axi_clk edge and the clk domain acts
  // once on the next clk edge. The axi_clk side holds the address and data
  // until then. The clk side follows the toggle without acting while either
  // domain is in reset, so a reset of write_toggle is never taken as a write.
  logic write_seen;
  logic clk_write;

  assign clk_write = (write_toggle != write_seen) && write_mapped && rst_n && axi_rst_n;

  always_ff @(posedge clk) begin
    write_seen <= write_toggle;
  end

  // Write strobes
  logic status_clear_write;
  logic bist_start_write;
  logic replay_select_update;

  assign status_clear_write   = clk_write && (write_index == STATUS);
  assign bist_start_write     = clk_write && (write_index == BIST_CONTROL) && write_data[0];
  assign replay_select_update = clk_write && (write_index == REPLAY_SELECT);

  // ---------------------------------------------------------------------------
  // STATUS
  // ---------------------------------------------------------------------------
  logic       bist_pass;
  logic       bist_all_done;
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign bist_all_done = &bist_done;
  assign status_set    = {bist_pass && bist_all_done, commit_error_event, drain_poison_event};
  assign status_clear  = status_clear_write ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      status <= 3'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------
  // bist_pass is set by the start pulse itself, because the controllers
  // still show the done of the previous pass in that cycle.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_start_write && mbist_mode && !(|bist_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      bist_pass <= 1'b0;
    end else if (bist_start) begin
      bist_pass <= 1'b1;
    end else if (bist_all_done) begin
      bist_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      bist_cycles <= 16'd0;
    end else if (bist_start) begin
      bist_cycles <= 16'd1;
    end else if (bist_pass && !bist_all_done) begin
      bist_cycles <= bist_cycles + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      replay_count    <= 32'd0;
      violation_count <= 32'd0;
      forward_count   <= 32'd0;
    end else begin
      replay_count    <= replay_count + 32'(replay_events);
      violation_count <= violation_count + 32'(violation_events);
      forward_count   <= forward_count + 32'(forward_events);
    end
  end

  // ---------------------------------------------------------------------------
  // REPLAY_SELECT
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      replay_select       <= 8'd0;
      replay_select_write <= 1'b0;
    end else begin
      replay_select_write <= replay_select_update;
      if (replay_select_update && write_strobe[0]) begin
        replay_select[5:0] <= write_data[5:0];
      end
      if (replay_select_update && write_strobe[1]) begin
        replay_select[7:6] <= write_data[7:6];
      end
    end
  end

endmodule
