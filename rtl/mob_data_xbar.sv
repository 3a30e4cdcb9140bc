// ===========================================================================
// mob_data_xbar.sv : read-port arbitration and forward data path
// ===========================================================================

module mob_data_xbar (
  input  logic                  clk,
  input  logic                  rst_n,

  // bank results (e4)
  input  logic [3:0]            bank_present,
  input  logic [3:0]            bank_valid,
  input  logic [3:0]            bank_store,
  input  logic [3:0][1:0]       bank_cluster,
  input  logic [3:0][4:0]       bank_slot,
  input  logic [3:0][5:0]       bank_bundle,
  input  logic [3:0][19:0]      bank_address,
  input  logic [3:0][1:0]       bank_status,
  input  logic [3:0][2:0]       bank_cause,
  input  logic [3:0][1:0]       bank_owner,
  input  logic [3:0][4:0]       bank_owner_slot,

  // drain reads, one per bank
  input  logic [3:0]            drain_request,
  input  logic [3:0][1:0]       drain_owner,
  input  logic [3:0][4:0]       drain_slot,
  output logic [3:0]            drain_grant,
  input  logic [3:0]            drain_urgent,

  // owner read ports
  output logic [3:0]            owner_read,
  output logic [3:0][4:0]       owner_read_slot,

  // per requester
  output logic [3:0]            result_valid,
  output logic [3:0][1:0]       result_status,
  output logic [3:0][2:0]       result_cause,
  output logic [3:0][1:0]       result_owner,
  output logic [3:0][4:0]       result_slot,
  output logic [3:0][5:0]       result_bundle,
  output logic [3:0][19:0]      result_address,
  output logic [3:0]            store_done,
  output logic [3:0][4:0]       store_done_slot,

  // forward data (e7)
  input  logic [3:0]            forward_capture,
  input  logic [3:0][1:0]       forward_owner,
  input  logic [3:0][135:0]     store_read_data,
  output logic [3:0][135:0]     forward_data
);

  localparam logic [1:0] STATUS_FORWARD = 2'd2;
  localparam logic [1:0] STATUS_REPLAY  = 2'd3;
  localparam logic [2:0] CAUSE_CONFLICT = 3'd2;

  function automatic logic [2:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [2:0] choice;
    logic [1:0] position;
    choice = 3'd0;
    for (int step = 3; step >= 0; step--) begin
      position = pointer + 2'(step);
      if (request[position]) begin
        choice = {1'b1, position};
      end
    end
    return choice;
  endfunction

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
  // Read-port arbitration per owner
  // ---------------------------------------------------------------------------
  // Forward reads go first, round-robin by bank. A drain read takes the
  // port when nothing forwards, or first when the owner holds more
  // undrained committed stores than the high-water mark. A forward read
  // that loses is answered replay.
  logic [3:0]      forward_request;
  logic [3:0][3:0] forward_want;
  logic [3:0][3:0] drain_want;
  logic [3:0][1:0] forward_pointer;
  logic [3:0][1:0] drain_pointer;
  logic [3:0]      forward_found;
  logic [3:0][1:0] forward_bank;
  logic [3:0]      drain_found;
  logic [3:0][1:0] drain_bank;
  logic [3:0]      drain_wins;
  logic [3:0]      forward_wins;
  logic [3:0]      forward_lost;

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    assign forward_request[bank] = bank_valid[bank] && !bank_store[bank] && (bank_status[bank] == STATUS_FORWARD);
  end

  for (genvar owner = 0; owner < 4; owner++) begin : g_owner
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign forward_want[owner][bank] = forward_request[bank] && (bank_owner[bank] == 2'(owner));
      assign drain_want[owner][bank]   = drain_request[bank] && (drain_owner[bank] == 2'(owner));
    end

    assign {forward_found[owner], forward_bank[owner]} = round_robin(forward_want[owner], forward_pointer[owner]);
    assign {drain_found[owner], drain_bank[owner]}     = round_robin(drain_want[owner], drain_pointer[owner]);

    assign drain_wins[owner]      = drain_found[owner] && (drain_urgent[owner] || !forward_found[owner]);
    assign forward_wins[owner]    = forward_found[owner] && !drain_wins[owner];
    assign owner_read[owner]      = drain_wins[owner] || forward_wins[owner];
    assign owner_read_slot[owner] = drain_wins[owner] ? drain_slot[drain_bank[owner]]
                                                      : bank_owner_slot[forward_bank[owner]];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_outcome
    assign drain_grant[bank]  = drain_request[bank] && drain_wins[drain_owner[bank]]
                             && (drain_bank[drain_owner[bank]] == 2'(bank));
    assign forward_lost[bank] = forward_request[bank] && !(forward_wins[bank_owner[bank]]
                             && (forward_bank[bank_owner[bank]] == 2'(bank)));
  end

  always_ff @(posedge clk) begin
    for (int owner = 0; owner < 4; owner++) begin
      if (!unit_rst_n) begin
        forward_pointer[owner] <= 2'd0;
        drain_pointer[owner]   <= 2'd0;
      end else begin
        if (forward_wins[owner]) begin
          forward_pointer[owner] <= forward_bank[owner] + 2'd1;
        end
        if (drain_wins[owner]) begin
          drain_pointer[owner] <= drain_bank[owner] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Results to the requesters
  // ---------------------------------------------------------------------------
  // A cluster issues one operation per cycle, so at most one bank holds an
  // operation of a given cluster in each stage.
  always_comb begin
    for (int requester = 0; requester < 4; requester++) begin
      result_valid[requester]    = 1'b0;
      result_status[requester]   = bank_status[0];
      result_cause[requester]    = bank_cause[0];
      result_owner[requester]    = bank_owner[0];
      result_slot[requester]     = bank_slot[0];
      result_bundle[requester]   = bank_bundle[0];
      result_address[requester]  = bank_address[0];
      store_done[requester]      = 1'b0;
      store_done_slot[requester] = bank_slot[0];
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_present[bank] && bank_cluster[bank] == 2'(requester)) begin
          if (bank_store[bank]) begin
            store_done[requester]      = 1'b1;
            store_done_slot[requester] = bank_slot[bank];
          end else begin
            result_valid[requester]   = bank_valid[bank];
            result_status[requester]  = forward_lost[bank] ? STATUS_REPLAY : bank_status[bank];
            result_cause[requester]   = forward_lost[bank] ? CAUSE_CONFLICT : bank_cause[bank];
            result_owner[requester]   = bank_owner[bank];
            result_slot[requester]    = bank_slot[bank];
            result_bundle[requester]  = bank_bundle[bank];
            result_address[requester] = bank_address[bank];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forward data register (e7)
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int requester = 0; requester < 4; requester++) begin
      if (forward_capture[requester]) begin
        forward_data[requester] <= store_read_data[forward_owner[requester]];
      end
    end
  end

endmodule
