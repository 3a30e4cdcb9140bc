// ===========================================================================
// mob_drain.sv : drain reads and data-cache write registers
// ===========================================================================

module mob_drain (
  input  logic                  clk,
  input  logic                  rst_n,

  // bank drain picks
  input  logic [3:0]            pick_valid,
  input  logic [3:0][4:0]       pick_entry,
  input  logic [3:0][1:0]       pick_owner,
  input  logic [3:0][4:0]       pick_slot,
  input  logic [3:0]            next_valid,
  input  logic [3:0][4:0]       next_entry,
  input  logic [3:0][1:0]       next_owner,
  input  logic [3:0][4:0]       next_slot,

  // read-port arbitration
  output logic [3:0]            request,
  output logic [3:0][1:0]       request_owner,
  output logic [3:0][4:0]       request_slot,
  input  logic [3:0]            grant,
  input  logic [3:0][135:0]     store_read_data,

  // entry state in the banks
  output logic [3:0]            issue,
  output logic [3:0][4:0]       issue_entry,
  output logic [3:0]            discard,
  output logic [3:0][4:0]       discard_entry,
  output logic [3:0]            done,
  output logic [3:0][4:0]       done_entry,
  output logic [3:0]            drained_valid,
  output logic [3:0][1:0]       drained_owner,
  output logic [3:0][4:0]       read_entry,
  input  logic [3:0][25:0]      entry_tag,
  input  logic [3:0][15:0]      entry_be,

  // data-cache write ports
  output logic [3:0]            dc_valid,
  input  logic [3:0]            dc_ready,
  output logic [3:0][27:0]      dc_addr,
  output logic [3:0][15:0]      dc_be,
  output logic [3:0][127:0]     dc_data,
  output logic [3:0]            dc_poison,
  output logic                  poison_event,

  // line of the store that drained on the last edge
  output logic [3:0]            settle_valid,
  output logic [3:0][25:0]      settle_tag
);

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
  // Read pipeline per bank
  // ---------------------------------------------------------------------------
  // The read is issued into the owner read register, the macro samples it
  // on the next edge and the data lands in the write register on the edge
  // after. A bank can issue every cycle. The bank is told of an issue a cycle
  // late, from issue_valid, which keeps the grant off its entries, so in the
  // cycle after an issue the bank's second held pick is offered.
  //
  // A read that returns while the write register is full and not taken by
  // the cache is discarded, and so is every later read in flight for the
  // bank: the one in issue_valid is never reported to the bank and the one
  // granted in that cycle never starts. Their stores go back to waiting for
  // a new pick, so the stores of one bank reach the cache in pick order. A
  // bank whose write register was refused on the last edge does not issue.
  logic [3:0]      offer_valid;
  logic [3:0][4:0] offer_entry;
  logic [3:0][1:0] offer_owner;
  logic [3:0]      granted;
  logic [3:0]      issue_valid;
  logic [3:0][1:0] issue_owner;
  logic [3:0][4:0] issued_entry;
  logic [3:0]      read_valid;
  logic [3:0][1:0] read_owner;
  logic [3:0]      write_valid;
  logic [3:0]      write_refused;
  logic [3:0][4:0] write_entry;
  logic [3:0][1:0] write_owner;
  logic [3:0]      write_poison;
  logic [3:0]      handshake;
  logic [3:0]      capture;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      offer_valid[bank]   = issue_valid[bank] ? next_valid[bank] : pick_valid[bank];
      offer_entry[bank]   = issue_valid[bank] ? next_entry[bank] : pick_entry[bank];
      offer_owner[bank]   = issue_valid[bank] ? next_owner[bank] : pick_owner[bank];
      request[bank]       = offer_valid[bank] && !write_refused[bank];
      request_owner[bank] = offer_owner[bank];
      request_slot[bank]  = issue_valid[bank] ? next_slot[bank] : pick_slot[bank];
      granted[bank]       = request[bank] && grant[bank];
      handshake[bank]     = write_valid[bank] && dc_ready[bank];
      capture[bank]       = read_valid[bank] && (!write_valid[bank] || dc_ready[bank]);
      discard[bank]       = read_valid[bank] && write_valid[bank] && !dc_ready[bank];
      discard_entry[bank] = read_entry[bank];
      issue[bank]         = issue_valid[bank] && !discard[bank];
      issue_entry[bank]   = issued_entry[bank];
      done[bank]          = handshake[bank];
      done_entry[bank]    = write_entry[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      issue_valid <= 4'd0;
      read_valid  <= 4'd0;
    end else begin
      issue_valid <= granted & ~discard;
      read_valid  <= issue_valid & ~discard;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (granted[bank]) begin
        issue_owner[bank]  <= offer_owner[bank];
        issued_entry[bank] <= offer_entry[bank];
      end
      if (issue_valid[bank]) begin
        read_owner[bank] <= issue_owner[bank];
        read_entry[bank] <= issued_entry[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write registers
  // ---------------------------------------------------------------------------
  // The write register valid drives dc*_valid and resets on rst_n itself,
  // which keeps the reset port off the path to the cache ports. In the first
  // cycle of rst_n the unit still runs, so a write offered then is a
  // committed store, and a cache that takes it completes a normal handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (capture[bank]) begin
          write_valid[bank] <= 1'b1;
        end else if (handshake[bank]) begin
          write_valid[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_refused <= write_valid & ~dc_ready;
  end

  // The parity is checked on the returned data, so the poison port leaves a
  // register.
  logic [3:0][135:0] returned;
  logic [3:0][7:0]   half_error;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign returned[bank] = store_read_data[read_owner[bank]];

    for (genvar half = 0; half < 8; half++) begin : g_half
      assign half_error[bank][half] = ^{returned[bank][128+half], returned[bank][16*half +: 16]};
    end

    always_ff @(posedge clk) begin
      if (capture[bank]) begin
        write_entry[bank]  <= read_entry[bank];
        write_owner[bank]  <= read_owner[bank];
        dc_addr[bank]      <= {entry_tag[bank], 2'(bank)};
        dc_be[bank]        <= entry_be[bank];
        dc_data[bank]      <= returned[bank][127:0];
        write_poison[bank] <= half_error[bank] != 8'd0;
      end
    end

    // Ports
    assign dc_valid[bank]  = write_valid[bank];
    assign dc_poison[bank] = write_valid[bank] && write_poison[bank];
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      poison_event <= 1'b0;
      settle_valid <= 4'd0;
    end else begin
      poison_event <= |(handshake & dc_poison);
      settle_valid <= handshake;
    end
  end

  // The queues count their undrained stores from this registered copy of the
  // handshakes, which keeps the cache ready inputs off the counters.
  // The write register may take the next store on the handshake edge, so the
  // line and owner of the drained store are kept for its settle cycle.
  always_ff @(posedge clk) begin
    drained_owner <= write_owner;
    for (int bank = 0; bank < 4; bank++) begin
      settle_tag[bank] <= dc_addr[bank][27:2];
    end
  end

  assign drained_valid = settle_valid;

endmodule
