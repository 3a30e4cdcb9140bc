// ===========================================================================
// mob_bank.sv : match bank, age pick, drain pick and retention
// ===========================================================================

module mob_bank #(
  parameter int BANK_DEPTH = 32,
  parameter int BANK_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // ordering state, all ages taken from oldest
  input  logic [5:0]  oldest,
  input  logic        commit_apply,
  input  logic [5:0]  commit_bundle,
  input  logic        flush_apply,
  input  logic [5:0]  flush_age,

  // request from the address crossbar (e1)
  input  logic        request_valid,
  input  logic        request_store,
  input  logic        request_allocate,
  input  logic [5:0]  request_bundle,
  input  logic [25:0] request_tag,
  input  logic [15:0] request_be,
  input  logic [1:0]  request_cluster,
  input  logic [4:0]  request_slot,
  output logic        free_plenty,
  output logic        free_any,
  input  logic [3:0]  hold_load,
  input  logic [3:0]  settle_hold,
  input  logic        settle_overlap,
  output logic [3:0]  retaining,

  // search result (e4)
  output logic        result_valid,
  output logic        result_store,
  output logic [1:0]  result_cluster,
  output logic [4:0]  result_slot,
  output logic [5:0]  result_bundle,
  output logic [19:0] result_address,
  output logic [1:0]  result_status,
  output logic [2:0]  result_cause,
  output logic [1:0]  result_owner,
  output logic [4:0]  result_owner_slot,
  output logic        result_violation,
  output logic [5:0]  result_violation_bundle,

  // drain
  output logic        drain_valid,
  output logic [4:0]  drain_entry,
  output logic [1:0]  drain_owner,
  output logic [4:0]  drain_slot,
  input  logic        drain_issue,
  input  logic [4:0]  drain_issue_entry,
  input  logic        drain_discard,
  input  logic [4:0]  drain_discard_entry,
  input  logic        drain_done,
  input  logic [4:0]  drain_done_entry,
  input  logic [4:0]  drain_read_entry,
  output logic [25:0] drain_tag,
  output logic [15:0] drain_be,

  // queue slot release, four cycles after the entry frees
  output logic        release_valid,
  output logic [1:0]  release_owner,
  output logic [4:0]  release_slot
);

  localparam logic [1:0] STATUS_NO_MATCH = 2'd1;
  localparam logic [1:0] STATUS_FORWARD  = 2'd2;
  localparam logic [1:0] STATUS_REPLAY   = 2'd3;

  localparam logic [2:0] CAUSE_NONE      = 3'd0;
  localparam logic [2:0] CAUSE_PARTIAL   = 3'd1;
  localparam logic [2:0] CAUSE_NO_ENTRY  = 3'd6;

  localparam logic [1:0] DRAIN_WAITING   = 2'd0;
  localparam logic [1:0] DRAIN_ISSUED    = 2'd1;
  localparam logic [1:0] DRAIN_SETTLE    = 2'd2;
  localparam logic [1:0] DRAIN_RETAINED  = 2'd3;

  localparam int ENTRIES       = 32;
  localparam int GROUP_SIZE    = (BANK_DEPTH + 3) / 4;
  localparam int RELEASE_DELAY = 4;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [BANK_DEPTH-1:0]       entry_valid;
  logic [BANK_DEPTH-1:0]       entry_store;
  logic [BANK_DEPTH-1:0]       entry_committed;
  logic [BANK_DEPTH-1:0][5:0]  entry_bundle;
  logic [BANK_DEPTH-1:0][25:0] entry_tag;
  logic [BANK_DEPTH-1:0][15:0] entry_be;
  logic [BANK_DEPTH-1:0][1:0]  entry_owner;
  logic [BANK_DEPTH-1:0][4:0]  entry_slot;
  logic [BANK_DEPTH-1:0][1:0]  entry_drain;
  logic [BANK_DEPTH-1:0][3:0]  entry_wait;

  // Per-entry views padded to 32, so the trees below have a fixed shape
  logic [ENTRIES-1:0]          valid;
  logic [ENTRIES-1:0]          store;
  logic [ENTRIES-1:0]          committed;
  logic [ENTRIES-1:0][5:0]     bundle;
  logic [ENTRIES-1:0][5:0]     age;
  logic [ENTRIES-1:0][1:0]     owner;
  logic [ENTRIES-1:0][4:0]     slot;
  logic [ENTRIES-1:0][25:0]    tag;
  logic [ENTRIES-1:0][15:0]    be;
  logic [ENTRIES-1:0][1:0]     drain_state;
  logic [ENTRIES-1:0][3:0]     wait_bits;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_view
    if (entry < BANK_DEPTH) begin : g_real
      assign valid[entry]       = entry_valid[entry];
      assign store[entry]       = entry_store[entry];
      assign committed[entry]   = entry_committed[entry];
      assign bundle[entry]      = entry_bundle[entry];
      assign owner[entry]       = entry_owner[entry];
      assign slot[entry]        = entry_slot[entry];
      assign tag[entry]         = entry_tag[entry];
      assign be[entry]          = entry_be[entry];
      assign drain_state[entry] = entry_drain[entry];
      assign wait_bits[entry]   = entry_wait[entry];
    end else begin : g_pad
      assign valid[entry]       = 1'b0;
      assign store[entry]       = 1'b0;
      assign committed[entry]   = 1'b0;
      assign bundle[entry]      = 6'd0;
      assign owner[entry]       = 2'd0;
      assign slot[entry]        = 5'd0;
      assign tag[entry]         = 26'd0;
      assign be[entry]          = 16'd0;
      assign drain_state[entry] = DRAIN_WAITING;
      assign wait_bits[entry]   = 4'd0;
    end
    assign age[entry] = bundle[entry] - oldest;
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] lowest_set(input logic [31:0] vector);
    logic [15:0]      found1;
    logic [15:0][0:0] index1;
    logic [7:0]       found2;
    logic [7:0][1:0]  index2;
    logic [3:0]       found3;
    logic [3:0][2:0]  index3;
    logic [1:0]       found4;
    logic [1:0][3:0]  index4;
    for (int node = 0; node < 16; node++) begin
      found1[node] = vector[2*node] || vector[2*node+1];
      index1[node] = !vector[2*node];
    end
    for (int node = 0; node < 8; node++) begin
      found2[node] = found1[2*node] || found1[2*node+1];
      index2[node] = found1[2*node] ? {1'b0, index1[2*node]} : {1'b1, index1[2*node+1]};
    end
    for (int node = 0; node < 4; node++) begin
      found3[node] = found2[2*node] || found2[2*node+1];
      index3[node] = found2[2*node] ? {1'b0, index2[2*node]} : {1'b1, index2[2*node+1]};
    end
    for (int node = 0; node < 2; node++) begin
      found4[node] = found3[2*node] || found3[2*node+1];
      index4[node] = found3[2*node] ? {1'b0, index3[2*node]} : {1'b1, index3[2*node+1]};
    end
    return {found4[0] || found4[1], found4[0] ? {1'b0, index4[0]} : {1'b1, index4[1]}};
  endfunction

  function automatic logic [5:0] count_ones(input logic [31:0] vector);
    logic [15:0][1:0] sum1;
    logic [7:0][2:0]  sum2;
    logic [3:0][3:0]  sum3;
    logic [1:0][4:0]  sum4;
    for (int node = 0; node < 16; node++) begin
      sum1[node] = {1'b0, vector[2*node]} + {1'b0, vector[2*node+1]};
    end
    for (int node = 0; node < 8; node++) begin
      sum2[node] = {1'b0, sum1[2*node]} + {1'b0, sum1[2*node+1]};
    end
    for (int node = 0; node < 4; node++) begin
      sum3[node] = {1'b0, sum2[2*node]} + {1'b0, sum2[2*node+1]};
    end
    for (int node = 0; node < 2; node++) begin
      sum4[node] = {1'b0, sum3[2*node]} + {1'b0, sum3[2*node+1]};
    end
    return {1'b0, sum4[0]} + {1'b0, sum4[1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Commit and flush
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] flushed;
  logic [ENTRIES-1:0] commit_hit;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      flushed[entry]    = flush_apply && valid[entry] && !committed[entry] && (age[entry] >= flush_age);
      commit_hit[entry] = commit_apply && valid[entry] && !committed[entry] && (bundle[entry] == commit_bundle);
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  logic [5:0] free_search;
  logic       allocate;
  logic [4:0] allocate_entry;

  assign free_search    = lowest_set(~valid);
  assign allocate       = request_valid && request_allocate && free_search[5];
  assign allocate_entry = free_search[4:0];

  // ---------------------------------------------------------------------------
  // Retention and free
  // ---------------------------------------------------------------------------
  // A drained store is freed once no load accepted by its cache write still
  // has to search it. With no overlapping load in an input register it goes
  // straight from the settle cycle. One entry is freed per cycle so that the
  // slot release to the owner queue is a single message.
  logic [ENTRIES-1:0] free_ready;
  logic [5:0]         free_search_retained;
  logic               free_now;
  logic [4:0]         free_entry;
  logic [ENTRIES-1:0] free_select;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_ready[entry] = valid[entry] && committed[entry]
                       && (((drain_state[entry] == DRAIN_RETAINED) && (wait_bits[entry] == 4'd0))
                        || ((drain_state[entry] == DRAIN_SETTLE) && !settle_overlap));
    end
  end

  assign free_search_retained = lowest_set(free_ready);
  assign free_now             = free_search_retained[5];
  assign free_entry           = free_search_retained[4:0];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_select[entry] = free_now && (free_entry == 5'(entry));
    end
  end

  always_comb begin
    retaining = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid[entry] && drain_state[entry] == DRAIN_RETAINED) begin
        retaining = retaining | wait_bits[entry];
      end
    end
  end

  // Free count for the reserve, registered from the next state
  logic [ENTRIES-1:0] remaining;
  logic [5:0]         free_count;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      remaining[entry] = valid[entry] && !flushed[entry] && !free_select[entry]
                      && !(commit_hit[entry] && !store[entry]);
    end
  end

  assign free_count = count_ones(~remaining) - 6'(ENTRIES - BANK_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_plenty <= 1'b0;
      free_any    <= 1'b0;
    end else begin
      free_plenty <= allocate ? (free_count >= 6'd6) : (free_count >= 6'd5);
      free_any    <= allocate ? (free_count >= 6'd2) : (free_count >= 6'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BANK_DEPTH; entry++) begin
      if (!rst_n) begin
        entry_valid[entry]     <= 1'b0;
        entry_committed[entry] <= 1'b0;
        entry_drain[entry]     <= DRAIN_WAITING;
        entry_wait[entry]      <= 4'd0;
      end else if (allocate && allocate_entry == 5'(entry)) begin
        entry_valid[entry]     <= 1'b1;
        entry_committed[entry] <= 1'b0;
        entry_drain[entry]     <= DRAIN_WAITING;
        entry_wait[entry]      <= 4'd0;
      end else begin
        if (flushed[entry] || free_select[entry] || (commit_hit[entry] && !entry_store[entry])) begin
          entry_valid[entry] <= 1'b0;
        end
        if (commit_hit[entry] && entry_store[entry]) begin
          entry_committed[entry] <= 1'b1;
        end

        case (entry_drain[entry])
          DRAIN_WAITING: begin
            if (drain_issue && drain_issue_entry == 5'(entry)) begin
              entry_drain[entry] <= DRAIN_ISSUED;
            end
          end
          DRAIN_ISSUED: begin
            if (drain_done && drain_done_entry == 5'(entry)) begin
              entry_drain[entry] <= DRAIN_SETTLE;
            end else if (drain_discard && drain_discard_entry == 5'(entry)) begin
              entry_drain[entry] <= DRAIN_WAITING;
            end
          end
          // The cache write is visible from this cycle, so every overlapping
          // load still held in an input register was accepted before it and
          // must search.
          DRAIN_SETTLE: begin
            entry_drain[entry] <= DRAIN_RETAINED;
            entry_wait[entry]  <= settle_hold;
          end
          default: begin
            entry_wait[entry] <= entry_wait[entry] & hold_load;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BANK_DEPTH; entry++) begin
      if (allocate && allocate_entry == 5'(entry)) begin
        entry_store[entry]  <= request_store;
        entry_bundle[entry] <= request_bundle;
        entry_tag[entry]    <= request_tag;
        entry_be[entry]     <= request_be;
        entry_owner[entry]  <= request_cluster;
        entry_slot[entry]   <= request_slot;
      end
    end
  end

  // Release pipeline
  logic [RELEASE_DELAY-1:0]      release_pipe_valid;
  logic [RELEASE_DELAY-1:0][1:0] release_pipe_owner;
  logic [RELEASE_DELAY-1:0][4:0] release_pipe_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pipe_valid <= '0;
    end else begin
      release_pipe_valid <= {release_pipe_valid[RELEASE_DELAY-2:0], free_now};
    end
  end

  always_ff @(posedge clk) begin
    release_pipe_owner <= {release_pipe_owner[RELEASE_DELAY-2:0], owner[free_entry]};
    release_pipe_slot  <= {release_pipe_slot[RELEASE_DELAY-2:0], slot[free_entry]};
  end

  assign release_valid = release_pipe_valid[RELEASE_DELAY-1];
  assign release_owner = release_pipe_owner[RELEASE_DELAY-1];
  assign release_slot  = release_pipe_slot[RELEASE_DELAY-1];

  // ---------------------------------------------------------------------------
  // e1: bank request
  // ---------------------------------------------------------------------------
  logic        e1_valid;
  logic        e1_store;
  logic        e1_search;
  logic [5:0]  e1_bundle;
  logic [25:0] e1_tag;
  logic [15:0] e1_be;
  logic [1:0]  e1_cluster;
  logic [4:0]  e1_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      e1_store   <= request_store;
      e1_search  <= request_allocate;
      e1_bundle  <= request_bundle;
      e1_tag     <= request_tag;
      e1_be      <= request_be;
      e1_cluster <= request_cluster;
      e1_slot    <= request_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // A load searches older stores and a store searches younger loads, so a
  // request never meets its own entry. A load without an entry searches
  // nothing and is answered replay.
  logic [5:0]         e1_age;
  logic               e1_live;
  logic [ENTRIES-1:0] compare_match;
  logic [ENTRIES-1:0] compare_cover;

  assign e1_age  = e1_bundle - oldest;
  assign e1_live = e1_valid && !(flush_apply && e1_age >= flush_age);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic same_line;
      logic overlap;
      logic ordered;
      same_line = tag[entry] == e1_tag;
      overlap   = (be[entry] & e1_be) != 16'd0;
      if (e1_store) begin
        ordered = !committed[entry] && (age[entry] > e1_age);
      end else begin
        ordered = committed[entry] || (age[entry] < e1_age);
      end
      compare_match[entry] = e1_live && e1_search && valid[entry] && !flushed[entry]
                          && (store[entry] != e1_store) && same_line && overlap && ordered;
      compare_cover[entry] = (e1_be & ~be[entry]) == 16'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // e2: compare
  // ---------------------------------------------------------------------------
  logic               e2_valid;
  logic               e2_store;
  logic               e2_search;
  logic [5:0]         e2_bundle;
  logic [17:0]        e2_tag;
  logic [1:0]         e2_cluster;
  logic [4:0]         e2_slot;
  logic [ENTRIES-1:0] e2_match;
  logic [ENTRIES-1:0] e2_cover;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_match <= '0;
    end else begin
      e2_valid <= e1_live;
      e2_match <= compare_match;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_live) begin
      e2_store   <= e1_store;
      e2_search  <= e1_search;
      e2_bundle  <= e1_bundle;
      e2_tag     <= e1_tag[17:0];
      e2_cluster <= e1_cluster;
      e2_slot    <= e1_slot;
      e2_cover   <= compare_cover;
    end
  end

  // ---------------------------------------------------------------------------
  // Pick 1: youngest older store or oldest younger load, per group
  // ---------------------------------------------------------------------------
  // The key is {not committed, age, owner}, so within one bundle the highest
  // cluster is youngest. A store inverts the key and the same tree then
  // finds the smallest. Entry fields are read here, one cycle after the
  // compare, because a freed entry is rewritten two edges after it frees at
  // the earliest.
  logic [5:0]              e2_age;
  logic                    e2_live;
  logic [3:0]              group_found;
  logic [3:0][4:0]         group_entry;

  assign e2_age  = e2_bundle - oldest;
  assign e2_live = e2_valid && !(flush_apply && e2_age >= flush_age);

  always_comb begin
    logic [14:0]      node_valid;
    logic [14:0][8:0] node_rank;
    logic [14:0][4:0] node_entry;
    int               entry;
    for (int group = 0; group < 4; group++) begin
      for (int leaf = 0; leaf < 8; leaf++) begin
        entry = group * GROUP_SIZE + leaf;
        if (leaf < GROUP_SIZE && entry < ENTRIES) begin
          node_valid[7+leaf] = e2_match[entry] && !flushed[entry];
          node_rank[7+leaf]  = {!committed[entry], age[entry], owner[entry]} ^ {9{e2_store}};
          node_entry[7+leaf] = 5'(entry);
        end else begin
          node_valid[7+leaf] = 1'b0;
          node_rank[7+leaf]  = 9'd0;
          node_entry[7+leaf] = 5'd0;
        end
      end
      for (int node = 6; node >= 0; node--) begin
        if (node_valid[2*node+1] && (!node_valid[2*node+2] || node_rank[2*node+1] >= node_rank[2*node+2])) begin
          node_valid[node] = 1'b1;
          node_rank[node]  = node_rank[2*node+1];
          node_entry[node] = node_entry[2*node+1];
        end else begin
          node_valid[node] = node_valid[2*node+2];
          node_rank[node]  = node_rank[2*node+2];
          node_entry[node] = node_entry[2*node+2];
        end
      end
      group_found[group] = node_valid[0];
      group_entry[group] = node_entry[0];
    end
  end

  // ---------------------------------------------------------------------------
  // e3: pick 1
  // ---------------------------------------------------------------------------
  logic             e3_valid;
  logic             e3_store;
  logic             e3_search;
  logic [5:0]       e3_bundle;
  logic [17:0]      e3_tag;
  logic [1:0]       e3_cluster;
  logic [4:0]       e3_slot;
  logic [3:0]       e3_found;
  logic [3:0]       e3_committed;
  logic [3:0][5:0]  e3_candidate_bundle;
  logic [3:0][1:0]  e3_candidate_owner;
  logic [3:0][4:0]  e3_candidate_slot;
  logic [3:0]       e3_candidate_cover;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_found <= 4'd0;
    end else begin
      e3_valid <= e2_live;
      e3_found <= e2_live ? group_found : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_live) begin
      e3_store   <= e2_store;
      e3_search  <= e2_search;
      e3_bundle  <= e2_bundle;
      e3_tag     <= e2_tag;
      e3_cluster <= e2_cluster;
      e3_slot    <= e2_slot;
      for (int group = 0; group < 4; group++) begin
        e3_committed[group]        <= committed[group_entry[group]];
        e3_candidate_bundle[group] <= bundle[group_entry[group]];
        e3_candidate_owner[group]  <= owner[group_entry[group]];
        e3_candidate_slot[group]   <= slot[group_entry[group]];
        e3_candidate_cover[group]  <= e2_cover[group_entry[group]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pick 2 and status
  // ---------------------------------------------------------------------------
  logic [5:0] e3_age;
  logic       e3_live;
  logic       pick_found;
  logic [1:0] pick_group;
  logic [1:0] pick_status;
  logic [2:0] pick_cause;

  assign e3_age  = e3_bundle - oldest;
  assign e3_live = e3_valid && !(flush_apply && e3_age >= flush_age);

  always_comb begin
    logic [6:0]      node_valid;
    logic [6:0][8:0] node_rank;
    logic [6:0][1:0] node_group;
    logic [5:0]      candidate_age;
    for (int group = 0; group < 4; group++) begin
      candidate_age        = e3_candidate_bundle[group] - oldest;
      node_valid[3+group]  = e3_found[group]
                          && !(flush_apply && !e3_committed[group] && candidate_age >= flush_age);
      node_rank[3+group]   = {!e3_committed[group], candidate_age, e3_candidate_owner[group]} ^ {9{e3_store}};
      node_group[3+group]  = 2'(group);
    end
    for (int node = 2; node >= 0; node--) begin
      if (node_valid[2*node+1] && (!node_valid[2*node+2] || node_rank[2*node+1] >= node_rank[2*node+2])) begin
        node_valid[node] = 1'b1;
        node_rank[node]  = node_rank[2*node+1];
        node_group[node] = node_group[2*node+1];
      end else begin
        node_valid[node] = node_valid[2*node+2];
        node_rank[node]  = node_rank[2*node+2];
        node_group[node] = node_group[2*node+2];
      end
    end
    pick_found = node_valid[0];
    pick_group = node_group[0];
  end

  always_comb begin
    pick_status = STATUS_NO_MATCH;
    pick_cause  = CAUSE_NONE;
    if (!e3_search) begin
      pick_status = STATUS_REPLAY;
      pick_cause  = CAUSE_NO_ENTRY;
    end else if (pick_found && e3_candidate_cover[pick_group]) begin
      pick_status = STATUS_FORWARD;
    end else if (pick_found) begin
      pick_status = STATUS_REPLAY;
      pick_cause  = CAUSE_PARTIAL;
    end
  end

  // ---------------------------------------------------------------------------
  // e4: pick 2
  // ---------------------------------------------------------------------------
  logic        e4_valid;
  logic        e4_store;
  logic [5:0]  e4_bundle;
  logic [5:0]  e4_age;
  logic [5:0]  e4_violation_age;
  logic        e4_violation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid     <= 1'b0;
      e4_violation <= 1'b0;
    end else begin
      e4_valid     <= e3_live;
      e4_violation <= e3_live && e3_store && pick_found;
    end
  end

  always_ff @(posedge clk) begin
    if (e3_live) begin
      e4_store                <= e3_store;
      e4_bundle               <= e3_bundle;
      result_cluster          <= e3_cluster;
      result_slot             <= e3_slot;
      result_address          <= {e3_tag, 2'(BANK_INDEX)};
      result_status           <= pick_status;
      result_cause            <= pick_cause;
      result_owner            <= e3_candidate_owner[pick_group];
      result_owner_slot       <= e3_candidate_slot[pick_group];
      result_violation_bundle <= e3_candidate_bundle[pick_group];
    end
  end

  assign e4_age           = e4_bundle - oldest;
  assign e4_violation_age = result_violation_bundle - oldest;

  assign result_valid     = e4_valid && !(flush_apply && e4_age >= flush_age);
  assign result_store     = e4_store;
  assign result_bundle    = e4_bundle;
  assign result_violation = result_valid && e4_violation && !(flush_apply && e4_violation_age >= flush_age);

  // ---------------------------------------------------------------------------
  // Drain pick
  // ---------------------------------------------------------------------------
  // Oldest committed store whose read is not issued, key {age, owner}. Stores
  // committing in this cycle take part. The pick is registered, which is why
  // a bank issues at most every second cycle.
  logic       pick_drain_found;
  logic [4:0] pick_drain_entry;

  always_comb begin
    logic [62:0]      node_valid;
    logic [62:0][7:0] node_key;
    logic [62:0][4:0] node_entry;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      node_valid[31+entry] = valid[entry] && store[entry] && (committed[entry] || commit_hit[entry])
                          && (drain_state[entry] == DRAIN_WAITING);
      node_key[31+entry]   = {age[entry], owner[entry]};
      node_entry[31+entry] = 5'(entry);
    end
    for (int node = 30; node >= 0; node--) begin
      if (node_valid[2*node+1] && (!node_valid[2*node+2] || node_key[2*node+1] <= node_key[2*node+2])) begin
        node_valid[node] = 1'b1;
        node_key[node]   = node_key[2*node+1];
        node_entry[node] = node_entry[2*node+1];
      end else begin
        node_valid[node] = node_valid[2*node+2];
        node_key[node]   = node_key[2*node+2];
        node_entry[node] = node_entry[2*node+2];
      end
    end
    pick_drain_found = node_valid[0];
    pick_drain_entry = node_entry[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= pick_drain_found;
    end
  end

  always_ff @(posedge clk) begin
    drain_entry <= pick_drain_entry;
    drain_owner <= owner[pick_drain_entry];
    drain_slot  <= slot[pick_drain_entry];
  end

  assign drain_tag = tag[drain_read_entry];
  assign drain_be  = be[drain_read_entry];

endmodule
