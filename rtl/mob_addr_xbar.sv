// ===========================================================================
// mob_addr_xbar.sv : request routing and round-robin bank arbitration
// ===========================================================================

module mob_addr_xbar (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  flush_apply,
  input  logic [5:0]            next_commit,

  // input registers
  input  logic [3:0]            op_valid,
  input  logic [3:0]            op_store,
  input  logic [3:0]            op_stale,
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
  input  logic [3:0][15:0]      settle_be,
  input  logic [3:0][3:0]       retaining,
  output logic [3:0][3:0]       settle_hold,
  output logic [3:0]            settle_overlap,
  output logic [3:0]            hold_lost
);

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------
  // Four entries of each bank are kept for the next bundle to commit. A store
  // that cannot take an entry waits. A load always enters and, without an
  // entry, is answered replay. An operation also waits while a flush applies
  // and while its queue has no slot for the request behind it.
  logic [3:0]      commits_next;
  logic [3:0][3:0] entry_allowed;
  logic [3:0][3:0] wanted;

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_oldest
    assign commits_next[cluster] = op_bundle[cluster] == next_commit;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar cluster = 0; cluster < 4; cluster++) begin : g_cluster
      assign entry_allowed[bank][cluster] = free_plenty[bank] || (free_any[bank] && commits_next[cluster]);
      assign wanted[bank][cluster]        = op_valid[cluster] && op_room[cluster] && !flush_apply
                                         && (op_bank[cluster] == 2'(bank))
                                         && (!op_store[cluster] || entry_allowed[bank][cluster]);
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin per bank
  // ---------------------------------------------------------------------------
  logic [3:0][1:0] pointer;
  logic [3:0]      granted;
  logic [3:0][1:0] winner;

  always_comb begin
    logic [1:0] position;
    logic [3:0] candidates;
    for (int bank = 0; bank < 4; bank++) begin
      granted[bank] = 1'b0;
      winner[bank]  = 2'd0;
      candidates    = wanted[bank];
      for (int step = 3; step >= 0; step--) begin
        position = pointer[bank] + 2'(step);
        if (candidates[position]) begin
          granted[bank] = 1'b1;
          winner[bank]  = position;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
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
    logic [3:0] allowed;
    op_issue = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      allowed = entry_allowed[bank];
      if (granted[bank]) begin
        op_issue[winner[bank]] = 1'b1;
      end
      request_valid[bank]    = granted[bank];
      request_store[bank]    = op_store[winner[bank]];
      request_allocate[bank] = (op_store[winner[bank]] || !op_stale[winner[bank]])
                            && allowed[winner[bank]];
      request_bundle[bank]   = op_bundle[winner[bank]];
      request_tag[bank]      = op_tag[winner[bank]];
      request_be[bank]       = op_be[winner[bank]];
      request_cluster[bank]  = winner[bank];
      request_slot[bank]     = op_slot[winner[bank]];
    end
  end

  // ---------------------------------------------------------------------------
  // Retention
  // ---------------------------------------------------------------------------
  // A drained store is kept for each load waiting in an input register that
  // overlaps it, until that load issues. A load that waits for a queue slot
  // gives up its hold, because the slot may be held by that very store, and
  // if it held one it is answered replay.
  logic [3:0][3:0] settle_match;

  for (genvar bank = 0; bank < 4; bank++) begin : g_retention
    for (genvar cluster = 0; cluster < 4; cluster++) begin : g_cluster
      assign settle_match[bank][cluster] = settle_valid[bank] && op_valid[cluster] && !op_store[cluster]
                                        && (op_bank[cluster] == 2'(bank)) && (op_tag[cluster] == settle_tag[bank])
                                        && ((op_be[cluster] & settle_be[bank]) != 16'd0);
      assign hold_load[bank][cluster]    = op_valid[cluster] && !op_store[cluster] && op_room[cluster]
                                        && (op_bank[cluster] == 2'(bank)) && !op_issue[cluster];
      assign settle_hold[bank][cluster]  = settle_match[bank][cluster] && hold_load[bank][cluster];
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
