// ===========================================================================
// mob_mbist.sv : March C- memory BIST controller
// ===========================================================================

module mob_mbist #(
  parameter int MACROS       = 4,
  parameter int ADDRESS_BITS = 5,
  parameter int DATA_BITS    = 46
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        busy,
  output logic                        done,
  output logic [MACROS-1:0]           fail,
  output logic                        bist_read_enable,
  output logic [ADDRESS_BITS-1:0]     bist_read_address,
  output logic                        bist_write_enable,
  output logic [ADDRESS_BITS-1:0]     bist_write_address,
  output logic [DATA_BITS-1:0]        bist_write_data,
  input  logic [MACROS*DATA_BITS-1:0] read_data
);

  localparam logic [ADDRESS_BITS-1:0] FIRST_ADDRESS = '0;
  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS  = '1;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Control state resets from the unit's own registered copy of rst_n, a
  // cycle late, which keeps the reset port to a few flops.
  logic unit_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    WRITE_ZERO_UP  = 3'd0,
    READ_ZERO_UP   = 3'd1,
    READ_ONE_UP    = 3'd2,
    READ_ZERO_DOWN = 3'd3,
    READ_ONE_DOWN  = 3'd4,
    CHECK_ZERO_UP  = 3'd5
  } element_t;

  logic                    running;
  element_t                element;
  logic [ADDRESS_BITS-1:0] address;
  logic                    gap;

  logic                    step_read;
  logic                    step_write;
  logic                    step_value;
  logic                    step_expected;
  logic                    step_down;
  logic                    step_last;
  logic                    element_end;

  // Step decode
  assign step_read     = running && !gap && (element != WRITE_ZERO_UP);
  assign step_write    = running && !gap && (element != CHECK_ZERO_UP);
  assign step_value    = (element == READ_ZERO_UP) || (element == READ_ZERO_DOWN);
  assign step_expected = (element == READ_ONE_UP) || (element == READ_ONE_DOWN);
  assign step_down     = (element == READ_ZERO_DOWN) || (element == READ_ONE_DOWN);
  assign element_end   = !gap && (address == (step_down ? FIRST_ADDRESS : LAST_ADDRESS));
  assign step_last     = running && element_end && (element == CHECK_ZERO_UP);

  // Address sequencer
  // The write of a step trails its read by one cycle, so a gap cycle after
  // each element lets its last write land before the next element reads.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      running <= 1'b0;
      gap     <= 1'b0;
    end else if (start && !busy) begin
      running <= 1'b1;
      gap     <= 1'b0;
      element <= WRITE_ZERO_UP;
      address <= FIRST_ADDRESS;
    end else if (running) begin
      gap <= 1'b0;
      if (step_last) begin
        running <= 1'b0;
      end else if (element_end) begin
        gap     <= 1'b1;
        element <= element_t'(element + 3'd1);
        if (element == READ_ONE_UP || element == READ_ZERO_DOWN) begin
          address <= LAST_ADDRESS;
        end else begin
          address <= FIRST_ADDRESS;
        end
      end else if (!gap) begin
        address <= step_down ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------
  logic read_expected;
  logic read_last;
  logic write_pending;
  logic pending_value;
  logic write_value;

  // Read request
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      bist_read_enable <= 1'b0;
      write_pending    <= 1'b0;
      read_last        <= 1'b0;
    end else begin
      bist_read_enable <= step_read;
      write_pending    <= step_write;
      read_last        <= step_last;
    end
  end

  always_ff @(posedge clk) begin
    bist_read_address <= address;
    pending_value     <= step_value;
    read_expected     <= step_expected;
  end

  // Write request, one cycle behind the read of the same word
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      bist_write_enable <= 1'b0;
    end else begin
      bist_write_enable <= write_pending;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_address <= bist_read_address;
    write_value        <= pending_value;
  end

  assign bist_write_data = {DATA_BITS{write_value}};

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // The macro returns read data in the cycle after the read request.
  logic compare_valid;
  logic compare_expected;
  logic compare_last;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      compare_valid <= 1'b0;
      compare_last  <= 1'b0;
    end else begin
      compare_valid <= bist_read_enable;
      compare_last  <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    compare_expected <= read_expected;
  end

  // Status
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (compare_valid) begin
        for (int macro = 0; macro < MACROS; macro++) begin
          if (read_data[macro*DATA_BITS +: DATA_BITS] != {DATA_BITS{compare_expected}}) begin
            fail[macro] <= 1'b1;
          end
        end
      end
      if (compare_last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
