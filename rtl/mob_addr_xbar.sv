// ===========================================================================
// mob_addr_xbar.sv : request routing and round-robin bank arbitration
// ===========================================================================

module mob_addr_xbar (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  sq_flush_valid,

  // input registers
  input  logic [3:0]            op_valid,
  input  logic [3:0]            op_store,
  input  logic [3:0]            op_stale,
  input  logic [3:0]            op_next,
  input  logic [3:0]            op_room,
  input  logic [3:0][1:0]       op_bank,
  input  logic [3:0][5:0]       op_bundle,
  input  logic [3:0][25:0]      op_tag,
  input  logic [3:0][15:0]      op_be,
  input  logic [3:0][4:0]       op_slot,
  output logic [3:0]            op_issue,

  // banks
  input  logic [3:0]            free_plenty,
  input  logic [3:0]            free_any,
  output logic [3:0]            request_valid,
  output logic [3:0]            request_store,
  output logic [3:0]            request_allocate,
  output logic [3:0][5:0]       request_bundle,
  output logic [3:0][25:0]      request_tag,
  output logic [3:0][15:0]      request_be,
  output logic [3:0][1:0]       request_cluster,
  output logic [3:0][4:0]       request_slot,
  output logic [3:0][3:0]       hold_load,

  // retention of drained stores
  input  logic [3:0]            settle_valid,
  input  logic [3:0][25:0]      settle_tag,
  input  logic [3:0][3:0]       retaining,
  output logic [3:0][3:0]       settle_hold,
  output logic [3:0]            settle_overlap,
  output logic [3:0]            hold_lost
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // The round-robin pointers reset from the unit's own registered copy of
  // rst_n, a cycle late. The flush register takes the sequencer port and
  // stays on rst_n.
  logic unit_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------
  // Four entries of each bank are kept for the next bundle to commit. A store
  // that cannot take an entry waits. A load always enters and, without an
  // entry, is answered replay. An operation also waits while a flush applies
  // and while its queue has no slot for the request behind it.
  logic            flush_apply;
  logic [3:0][3:0] entry_allowed;
  logic [3:0]      wanted;

  // Kept as the crossbar's own copy, beside the arbitration
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_apply <= 1'b0;
    end else begin
      flush_apply <= sq_flush_valid;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar cluster = 0; cluster < 4; cluster++) begin : g_cluster
      assign entry_allowed[bank][cluster] = free_plenty[bank] || (free_any[bank] && op_next[cluster]);
    end
  end

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_wanted
    assign wanted[cluster] = op_valid[cluster] && op_room[cluster]
                          && (!op_store[cluster] || entry_allowed[op_bank[cluster]][cluster]);
  end

  // ---------------------------------------------------------------------------
  // Round-robin per bank
  // ---------------------------------------------------------------------------
  // The order of the clusters is decoded from each pointer ahead of the
  // requests, and each cluster checks the clusters ahead of it at its own
  // bank. The flush is applied last, which keeps it off the request path.
  logic [3:0][1:0]      pointer;
  logic [3:0][3:0][3:0] ahead;
  logic [3:0]           blocked;
  logic [3:0][3:0]      grant;
  logic [3:0]           granted;
  logic [3:0][1:0]      winner;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          ahead[bank][first][second] = 2'(2'(first) - pointer[bank]) < 2'(2'(second) - pointer[bank]);
        end
      end
    end
    for (int cluster = 0; cluster < 4; cluster++) begin
      blocked[cluster] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other != cluster && wanted[other] && op_bank[other] == op_bank[cluster]
            && ahead[op_bank[cluster]][other][cluster]) begin
          blocked[cluster] = 1'b1;
        end
      end
      op_issue[cluster] = wanted[cluster] && !blocked[cluster] && !flush_apply;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        grant[bank][cluster] = op_issue[cluster] && (op_bank[cluster] == 2'(bank));
      end
      granted[bank] = grant[bank] != 4'd0;
      winner[bank]  = {grant[bank][2] || grant[bank][3], grant[bank][1] || grant[bank][3]};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!unit_rst_n) begin
        pointer[bank] <= 2'd0;
      end else if (granted[bank]) begin
        pointer[bank] <= winner[bank] + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Routing
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      request_valid[bank]    = granted[bank];
      request_store[bank]    = 1'b0;
      request_allocate[bank] = 1'b0;
      request_bundle[bank]   = 6'd0;
      request_tag[bank]      = 26'd0;
      request_be[bank]       = 16'd0;
      request_slot[bank]     = 5'd0;
      request_cluster[bank]  = winner[bank];
      for (int cluster = 0; cluster < 4; cluster++) begin
        if (grant[bank][cluster]) begin
          request_store[bank]    = request_store[bank] | op_store[cluster];
          request_allocate[bank] = request_allocate[bank]
                                 | ((op_store[cluster] || !op_stale[cluster]) && entry_allowed[bank][cluster]);
          request_bundle[bank]   = request_bundle[bank] | op_bundle[cluster];
          request_tag[bank]      = request_tag[bank] | op_tag[cluster];
          request_be[bank]       = request_be[bank] | op_be[cluster];
          request_slot[bank]     = request_slot[bank] | op_slot[cluster];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retention
  // ---------------------------------------------------------------------------
  // A drained store is kept for each load to its line in an input register
  // in its settle cycle, including a load issuing in that cycle, until that
  // load has compared. The bytes are not compared, so every store of a line
  // drained while a load waits stays as long as the older ones, and a later
  // load never forwards an older store's byte that a younger drained store
  // has already overwritten in the cache. A load that waits for a queue slot
  // gives up its hold, because the slot may be held by that very store, and
  // if it held one it is answered replay.
  logic [3:0][3:0] settle_match;

  for (genvar bank = 0; bank < 4; bank++) begin : g_retention
    for (genvar cluster = 0; cluster < 4; cluster++) begin : g_cluster
      assign settle_match[bank][cluster] = settle_valid[bank] && op_valid[cluster] && !op_store[cluster]
                                        && (op_bank[cluster] == 2'(bank)) && (op_tag[cluster] == settle_tag[bank]);
      assign hold_load[bank][cluster]    = op_valid[cluster] && !op_store[cluster] && op_room[cluster]
                                        && (op_bank[cluster] == 2'(bank)) && !op_issue[cluster];
      assign settle_hold[bank][cluster]  = settle_match[bank][cluster] && op_room[cluster];
    end
    assign settle_overlap[bank] = settle_match[bank] != 4'd0;
  end

  always_comb begin
    logic [3:0] retained;
    logic [3:0] settling;
    for (int cluster = 0; cluster < 4; cluster++) begin
      retained           = retaining[op_bank[cluster]];
      settling           = settle_match[op_bank[cluster]];
      hold_lost[cluster] = op_valid[cluster] && !op_store[cluster] && !op_room[cluster]
                        && (retained[cluster] || settling[cluster]);
    end
  end

endmodule
