// ===========================================================================
// mob_bank.sv : match bank, age pick, drain pick and retention
// ===========================================================================

module mob_bank #(
  parameter int BANK_DEPTH = 32,
  parameter int BANK_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // ordering state
  input  logic [5:0]  oldest,
  input  logic        sq_commit_valid,
  input  logic [5:0]  sq_commit_bundle,
  input  logic        sq_flush_valid,
  input  logic [5:0]  sq_flush_bundle,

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
  output logic        result_present,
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
  output logic        counted_violation,
  output logic [5:0]  result_violation_bundle,

  // drain
  output logic        drain_valid,
  output logic [4:0]  drain_entry,
  output logic [1:0]  drain_owner,
  output logic [4:0]  drain_slot,
  output logic        drain_next_valid,
  output logic [4:0]  drain_next_entry,
  output logic [1:0]  drain_next_owner,
  output logic [4:0]  drain_next_slot,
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
  // Reset
  // ---------------------------------------------------------------------------
  // Control state resets from the unit's own registered copy of rst_n, a
  // cycle late. Only the registers that take the sequencer port stay on
  // rst_n, so that a commit or flush in the first cycle after reset holds.
  logic unit_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Ordering state
  // ---------------------------------------------------------------------------
  // Ages are 7-bit keys {bundle < origin, bundle}, which order like
  // (bundle - origin) mod 64 without a subtraction. The origin is a local copy
  // of the oldest held bundle, one cycle old, which is the value that
  // sq_oldest_bundle shows. The commit is checked here too, against the local
  // count of the next bundle to commit.
  // Synthesis keeps these registers, because each unit's copy has to stay
  // beside its unit instead of merging with the copies of the others.
  logic [5:0] origin;
  logic       commit_apply;
  logic [6:0] next_commit;
  logic [6:0] next_commit_next;
  logic       flush_valid;
  logic [6:0] flush_key;

  assign next_commit_next = next_commit + 7'(commit_apply);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      origin      <= 6'd0;
      next_commit <= 7'd0;
    end else begin
      origin      <= oldest;
      next_commit <= next_commit_next;
    end
  end

  // Sequencer port
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_apply <= 1'b0;
      flush_valid  <= 1'b0;
    end else begin
      commit_apply <= sq_commit_valid && (sq_commit_bundle == next_commit_next[5:0]);
      flush_valid  <= sq_flush_valid;
    end
  end

  function automatic logic [6:0] age_key(input logic [5:0] value, input logic [5:0] reference);
    return {value < reference, value};
  endfunction

  // The flushed bundle is measured from the origin that the port shows in the
  // flush cycle and raised to the next bundle to commit. The key is then
  // taken against the origin of the next cycle, in which the flush applies.
  // Measured from that later origin, a named bundle that it has passed would
  // wrap to the youngest age and remove nothing.
  // The port's bundle arrives late, so the key of the named bundle and the
  // key of the next bundle to commit are formed beside the test that chooses
  // between them. Synthesis sees no input delay and builds a comparison as a
  // ripple chain, so the comparisons with the port's bundle keep their
  // two-bit groups (less than, equal) as wires.
  function automatic logic [4:0] compare_groups(input logic [5:0] left, input logic [5:0] right);
    logic [2:0] less;
    logic [2:1] equal;
    for (int group = 0; group < 3; group++) begin
      less[group] = (!left[2*group+1] && right[2*group+1])
                 || ((left[2*group+1] == right[2*group+1]) && !left[2*group] && right[2*group]);
    end
    for (int group = 1; group < 3; group++) begin
      equal[group] = left[2*group+1 -: 2] == right[2*group+1 -: 2];
    end
    return {less, equal};
  endfunction

  function automatic logic groups_below(input logic [4:0] groups);
    return groups[4] || (groups[1] && (groups[3] || (groups[0] && groups[2])));
  endfunction

  function automatic logic key_less(input logic left_wrap, input logic right_wrap, input logic value_below);
    return (left_wrap == right_wrap) ? value_below : right_wrap;
  endfunction

  (* keep *) logic [4:0] named_origin_groups;
  (* keep *) logic [4:0] named_commit_groups;
  (* keep *) logic [4:0] named_oldest_groups;
  logic       flush_raised;
  logic [6:0] flush_key_named;
  logic [6:0] flush_key_commit;

  assign named_origin_groups = compare_groups(sq_flush_bundle, origin);
  assign named_commit_groups = compare_groups(sq_flush_bundle, next_commit_next[5:0]);
  assign named_oldest_groups = compare_groups(sq_flush_bundle, oldest);
  assign flush_raised        = key_less(groups_below(named_origin_groups), next_commit_next[5:0] < origin,
                                        groups_below(named_commit_groups));
  assign flush_key_named     = {groups_below(named_oldest_groups), sq_flush_bundle};
  assign flush_key_commit    = age_key(next_commit_next[5:0], oldest);

  // The key is loaded in every cycle, which keeps an enable off this late
  // path. Every use of it is qualified by flush_valid, so only the key of a
  // flush cycle is ever read.
  (* keep *)
  always_ff @(posedge clk) begin
    flush_key <= flush_raised ? flush_key_commit : flush_key_named;
  end

  function automatic logic flushed_by(input logic apply, input logic [6:0] key, input logic [6:0] threshold);
    return apply && (key >= threshold);
  endfunction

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

  // Per-entry views padded to 32
  logic [ENTRIES-1:0]          valid;
  logic [ENTRIES-1:0]          store;
  logic [ENTRIES-1:0]          committed;
  logic [ENTRIES-1:0][5:0]     bundle;
  logic [ENTRIES-1:0][6:0]     key;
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
      assign key[entry]         = age_key(entry_bundle[entry], origin);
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
      assign key[entry]         = 7'd0;
      assign owner[entry]       = 2'd0;
      assign slot[entry]        = 5'd0;
      assign tag[entry]         = 26'd0;
      assign be[entry]          = 16'd0;
      assign drain_state[entry] = DRAIN_WAITING;
      assign wait_bits[entry]   = 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit and flush
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] flushed;
  logic [ENTRIES-1:0] commit_hit;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      flushed[entry]    = valid[entry] && !committed[entry] && flushed_by(flush_valid, key[entry], flush_key);
      commit_hit[entry] = commit_apply && valid[entry] && !committed[entry] && (bundle[entry] == next_commit[5:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // e1: bank request
  // ---------------------------------------------------------------------------
  logic        e1_valid;
  logic        e1_store;
  logic        e1_search;
  logic        e1_wrap;
  logic [5:0]  e1_bundle;
  logic [25:0] e1_tag;
  logic [15:0] e1_be;
  logic [1:0]  e1_cluster;
  logic [4:0]  e1_slot;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      e1_store   <= request_store;
      e1_search  <= request_allocate;
      e1_wrap    <= request_bundle < oldest;
      e1_bundle  <= request_bundle;
      e1_tag     <= request_tag;
      e1_be      <= request_be;
      e1_cluster <= request_cluster;
      e1_slot    <= request_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  // The entry is written from the e1 register at the end of the compare, so
  // the crossbar's grant stops at that register. A request still compares
  // against every entry of the requests that entered the bank before it.
  logic       e1_flushed;
  logic       e1_entry;
  logic [5:0] free_search;
  logic       allocate;
  logic [4:0] allocate_entry;

  assign e1_flushed     = flushed_by(flush_valid, {e1_wrap, e1_bundle}, flush_key);
  assign free_search    = lowest_set(~valid);
  assign e1_entry       = e1_search && free_search[5];
  assign allocate       = e1_valid && e1_entry && !e1_flushed;
  assign allocate_entry = free_search[4:0];

  // ---------------------------------------------------------------------------
  // Retention and free
  // ---------------------------------------------------------------------------
  // A drained store is freed once no load accepted by its cache write still
  // has to search it. With no overlapping load in an input register it goes
  // straight from the settle cycle. One entry is freed per cycle so that the
  // slot release to the owner queue is a single message. A retained entry
  // goes first, which leaves the late overlap test to choose only between
  // the settling entry and nothing. At most one entry settles per cycle.
  //
  // Retained entries of one line may be freed in any order, because an
  // entry leaves the compare as soon as its wait bits are clear. A wait bit
  // therefore clears on the edge after its load issues, from the registered
  // hold, so the load still finds the entry when it compares.
  logic [3:0]         hold_last;
  logic [ENTRIES-1:0] free_ready;
  logic [ENTRIES-1:0] settling;
  logic [5:0]         free_search_retained;
  logic               retained_now;
  logic [4:0]         retained_entry;
  logic               settle_now;
  logic [1:0]         settle_owner;
  logic [4:0]         settle_slot;
  logic               free_now;
  logic [1:0]         free_owner;
  logic [4:0]         free_slot;
  logic [ENTRIES-1:0] free_select;

  always_comb begin
    settle_owner = 2'd0;
    settle_slot  = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_ready[entry] = valid[entry] && committed[entry]
                       && (drain_state[entry] == DRAIN_RETAINED) && (wait_bits[entry] == 4'd0);
      settling[entry]   = valid[entry] && (drain_state[entry] == DRAIN_SETTLE);
      settle_owner      = settle_owner | (owner[entry] & {2{settling[entry]}});
      settle_slot       = settle_slot | (slot[entry] & {5{settling[entry]}});
    end
  end

  assign free_search_retained = lowest_set(free_ready);
  assign retained_now         = free_search_retained[5];
  assign retained_entry       = free_search_retained[4:0];
  assign settle_now           = !retained_now && (settling != '0) && !settle_overlap;
  assign free_now             = retained_now || settle_now;
  assign free_owner           = retained_now ? owner[retained_entry] : settle_owner;
  assign free_slot            = retained_now ? slot[retained_entry] : settle_slot;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_select[entry] = (retained_now && (retained_entry == 5'(entry))) || (settle_now && settling[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      hold_last <= 4'd0;
    end else begin
      hold_last <= hold_load;
    end
  end

  always_comb begin
    retaining = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid[entry] && drain_state[entry] == DRAIN_RETAINED) begin
        retaining = retaining | wait_bits[entry];
      end
    end
    retaining = retaining & hold_last;
  end

  // ---------------------------------------------------------------------------
  // Free count
  // ---------------------------------------------------------------------------
  // The free count for the reserve is kept in a register. Loads freed by a
  // commit and the entry freed after retention count on their edge. Entries
  // removed by a flush are left out, and the count is taken again from the
  // entries in the cycle after the flush, so for that one cycle the reserve
  // is larger than needed. free_plenty and free_any hold for the request
  // granted in the next cycle, after this edge's allocation and that of the
  // request granted in this cycle. They reset high, the value for an empty
  // bank, because a request accepted in the first cycle after rst_n is
  // granted in the cycle after, and the unit reset still holds them then.
  logic [5:0]      free_count;
  logic            free_recount;
  logic [5:0]      free_known;
  logic [3:0]      commit_owner;
  logic [2:0]      commit_loads;
  logic [2:0]      commit_freed;
  logic [5:0]      free_base;
  logic [5:0]      free_next;
  logic            granted_entry;
  logic [1:0]      free_taken;
  logic [2:0]      free_shift;
  logic [7:0]      free_above;

  // The loads that a commit will free are counted a cycle ahead, from the
  // bundle that the next cycle's commit can only be.
  always_comb begin
    commit_owner = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid[entry] && !store[entry] && !flushed[entry] && (bundle[entry] == next_commit_next[5:0])) begin
        commit_owner[owner[entry]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    commit_loads <= 3'(commit_owner[0]) + 3'(commit_owner[1]) + 3'(commit_owner[2]) + 3'(commit_owner[3]);
  end

  // This edge's allocation, the free after retention and the granted request
  // arrive late, so they only choose among thresholds taken in advance.
  assign commit_freed  = commit_apply ? commit_loads : 3'd0;
  assign free_known    = free_recount ? count_ones(~valid) - 6'(ENTRIES - BANK_DEPTH) : free_count;
  assign free_base     = free_known + 6'(commit_freed);
  assign granted_entry = request_valid && request_allocate;
  assign free_taken    = 2'(allocate) + 2'(granted_entry);
  assign free_shift    = 3'(free_taken) + 3'(!free_now);

  always_comb begin
    for (int threshold = 0; threshold < 8; threshold++) begin
      free_above[threshold] = free_base >= 6'(threshold);
    end
    case ({free_now, allocate})
      2'b10:   free_next = free_base + 6'd1;
      2'b01:   free_next = free_base - 6'd1;
      default: free_next = free_base;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      free_count   <= 6'(BANK_DEPTH);
      free_recount <= 1'b0;
      free_plenty  <= 1'b1;
      free_any     <= 1'b1;
    end else begin
      free_count   <= free_next;
      free_recount <= flush_valid;
      free_plenty  <= free_above[3'd4 + free_shift];
      free_any     <= free_above[free_shift];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BANK_DEPTH; entry++) begin
      if (!unit_rst_n) begin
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
          // The cache write is visible from this cycle, so every load of the
          // line still in an input register, issuing or not, was accepted
          // before it and must search.
          DRAIN_SETTLE: begin
            entry_drain[entry] <= DRAIN_RETAINED;
            entry_wait[entry]  <= settle_hold;
          end
          default: begin
            entry_wait[entry] <= entry_wait[entry] & hold_last;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BANK_DEPTH; entry++) begin
      if (allocate && allocate_entry == 5'(entry)) begin
        entry_store[entry]  <= e1_store;
        entry_bundle[entry] <= e1_bundle;
        entry_tag[entry]    <= e1_tag;
        entry_be[entry]     <= e1_be;
        entry_owner[entry]  <= e1_cluster;
        entry_slot[entry]   <= e1_slot;
      end
    end
  end

  // Release pipeline
  logic [RELEASE_DELAY-1:0]      release_pipe_valid;
  logic [RELEASE_DELAY-1:0][1:0] release_pipe_owner;
  logic [RELEASE_DELAY-1:0][4:0] release_pipe_slot;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      release_pipe_valid <= '0;
    end else begin
      release_pipe_valid <= {release_pipe_valid[RELEASE_DELAY-2:0], free_now};
    end
  end

  always_ff @(posedge clk) begin
    release_pipe_owner <= {release_pipe_owner[RELEASE_DELAY-2:0], free_owner};
    release_pipe_slot  <= {release_pipe_slot[RELEASE_DELAY-2:0], free_slot};
  end

  assign release_valid = release_pipe_valid[RELEASE_DELAY-1];
  assign release_owner = release_pipe_owner[RELEASE_DELAY-1];
  assign release_slot  = release_pipe_slot[RELEASE_DELAY-1];

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // A load searches older stores and a store searches younger loads, so a
  // request never meets its own entry. A load without an entry searches
  // nothing and is answered replay. A retained store whose wait bits are
  // clear is left out, because every load that compares from then on was
  // accepted after its cache write.
  logic [6:0]         e1_key;
  logic               e1_live;
  logic [ENTRIES-1:0] compare_match;

  assign e1_key  = {e1_wrap, e1_bundle};
  assign e1_live = e1_valid && !e1_flushed;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic same_line;
      logic overlap;
      logic ordered;
      same_line = tag[entry] == e1_tag;
      overlap   = (be[entry] & e1_be) != 16'd0;
      if (e1_store) begin
        ordered = !committed[entry] && (key[entry] > e1_key);
      end else begin
        ordered = committed[entry] || (key[entry] < e1_key);
      end
      compare_match[entry] = e1_live && e1_entry && valid[entry] && !flushed[entry] && !free_ready[entry]
                          && (store[entry] != e1_store) && same_line && overlap && ordered;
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
  logic [15:0]        e2_be;
  logic [ENTRIES-1:0] e2_match;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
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
      e2_search  <= e1_entry;
      e2_bundle  <= e1_bundle;
      e2_tag     <= e1_tag[17:0];
      e2_cluster <= e1_cluster;
      e2_slot    <= e1_slot;
      e2_be      <= e1_be;
    end
  end

  // ---------------------------------------------------------------------------
  // Pick 1: youngest older store or oldest younger load, per group
  // ---------------------------------------------------------------------------
  // The key is {not committed, age, owner}, so within one bundle the highest
  // cluster is youngest. A load takes the largest key and a store the
  // smallest. Every pair of entries in a group is ranked from the entries
  // alone, so the ranking does not wait for the match, and the winner is the
  // match that beats every other match. Ties go to the lower entry, so there
  // is exactly one winner. Entry fields are read here, one cycle after the
  // compare, because a freed entry is rewritten two edges after it frees at
  // the earliest. A winner flushed in this cycle leaves its group empty,
  // because every match beyond it is flushed too.
  logic                    e2_live;
  logic [3:0]              group_found;
  logic [3:0]              group_committed;
  logic [3:0]              group_wrap;
  logic [3:0]              group_flushed;
  logic [3:0]              group_cover;
  logic [3:0][5:0]         group_bundle;
  logic [3:0][1:0]         group_owner;
  logic [3:0][4:0]         group_slot;

  assign e2_live = e2_valid && !flushed_by(flush_valid, age_key(e2_bundle, origin), flush_key);

  for (genvar group = 0; group < 4; group++) begin : g_pick
    logic [7:0]       leaf_match;
    logic [7:0][9:0]  leaf_rank;
    logic [7:0][7:0]  leaf_beats;
    logic [7:0]       leaf_winner;

    always_comb begin
      int entry;
      for (int leaf = 0; leaf < 8; leaf++) begin
        entry = group * GROUP_SIZE + leaf;
        if (leaf < GROUP_SIZE && entry < BANK_DEPTH) begin
          leaf_match[leaf] = e2_match[entry];
          leaf_rank[leaf]  = {!committed[entry], key[entry], owner[entry]};
        end else begin
          leaf_match[leaf] = 1'b0;
          leaf_rank[leaf]  = 10'd0;
        end
      end
      for (int leaf = 0; leaf < 8; leaf++) begin
        for (int other = 0; other < 8; other++) begin
          if (other > leaf) begin
            leaf_beats[leaf][other] = (leaf_rank[leaf] >= leaf_rank[other]) ^ e2_store;
          end else begin
            leaf_beats[leaf][other] = 1'b1;
          end
        end
      end
      for (int leaf = 0; leaf < 8; leaf++) begin
        for (int other = 0; other < leaf; other++) begin
          leaf_beats[leaf][other] = !leaf_beats[other][leaf];
        end
      end
      for (int leaf = 0; leaf < 8; leaf++) begin
        leaf_winner[leaf] = leaf_match[leaf];
        for (int other = 0; other < 8; other++) begin
          if (other != leaf && leaf_match[other] && !leaf_beats[leaf][other]) begin
            leaf_winner[leaf] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      int entry;
      group_found[group]     = |leaf_match;
      group_committed[group] = 1'b0;
      group_wrap[group]      = 1'b0;
      group_flushed[group]   = 1'b0;
      group_cover[group]     = 1'b0;
      group_bundle[group]    = 6'd0;
      group_owner[group]     = 2'd0;
      group_slot[group]      = 5'd0;
      for (int leaf = 0; leaf < 8; leaf++) begin
        entry = group * GROUP_SIZE + leaf;
        if (leaf < GROUP_SIZE && entry < BANK_DEPTH) begin
          group_committed[group] = group_committed[group] | (leaf_winner[leaf] && committed[entry]);
          group_wrap[group]      = group_wrap[group]      | (leaf_winner[leaf] && key[entry][6]);
          group_flushed[group]   = group_flushed[group]   | (leaf_winner[leaf] && flushed[entry]);
          group_cover[group]     = group_cover[group]     | (leaf_winner[leaf] && ((e2_be & ~be[entry]) == 16'd0));
          group_bundle[group]    = group_bundle[group]    | (bundle[entry] & {6{leaf_winner[leaf]}});
          group_owner[group]     = group_owner[group]     | (owner[entry] & {2{leaf_winner[leaf]}});
          group_slot[group]      = group_slot[group]      | (slot[entry] & {5{leaf_winner[leaf]}});
        end
      end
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
  logic [3:0]       e3_wrap;
  logic [3:0][5:0]  e3_candidate_bundle;
  logic [3:0][1:0]  e3_candidate_owner;
  logic [3:0][4:0]  e3_candidate_slot;
  logic [3:0]       e3_candidate_cover;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      e3_valid <= 1'b0;
      e3_found <= 4'd0;
    end else begin
      e3_valid <= e2_live;
      e3_found <= e2_live ? (group_found & ~group_flushed) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_live) begin
      e3_store            <= e2_store;
      e3_search           <= e2_search;
      e3_bundle           <= e2_bundle;
      e3_tag              <= e2_tag;
      e3_cluster          <= e2_cluster;
      e3_slot             <= e2_slot;
      e3_committed        <= group_committed;
      e3_wrap             <= group_wrap;
      e3_candidate_bundle <= group_bundle;
      e3_candidate_owner  <= group_owner;
      e3_candidate_slot   <= group_slot;
      e3_candidate_cover  <= group_cover;
    end
  end

  // ---------------------------------------------------------------------------
  // Pick 2 and status
  // ---------------------------------------------------------------------------
  // The four candidates carry the wrap bits of the edge that captured them,
  // which rank them among themselves whatever the origin has done since. The
  // flush test takes the present origin.
  logic       e3_live;
  logic [3:0] candidate_winner;
  logic [3:0] candidate_flushed;
  logic       pick_found;
  logic       pick_flushed;
  logic       pick_committed;
  logic       pick_cover;
  logic [5:0] pick_bundle;
  logic [1:0] pick_owner;
  logic [4:0] pick_slot;
  logic [1:0] pick_status;
  logic [2:0] pick_cause;

  assign e3_live = e3_valid && !flushed_by(flush_valid, age_key(e3_bundle, origin), flush_key);

  always_comb begin
    logic [3:0][9:0] rank;
    logic [3:0][3:0] beats;
    for (int group = 0; group < 4; group++) begin
      rank[group]              = {!e3_committed[group], e3_wrap[group], e3_candidate_bundle[group],
                                  e3_candidate_owner[group]};
      candidate_flushed[group] = !e3_committed[group]
                              && flushed_by(flush_valid, age_key(e3_candidate_bundle[group], origin), flush_key);
    end
    for (int group = 0; group < 4; group++) begin
      for (int other = 0; other < 4; other++) begin
        if (other > group) begin
          beats[group][other] = (rank[group] >= rank[other]) ^ e3_store;
        end else begin
          beats[group][other] = 1'b1;
        end
      end
    end
    for (int group = 0; group < 4; group++) begin
      for (int other = 0; other < group; other++) begin
        beats[group][other] = !beats[other][group];
      end
    end
    for (int group = 0; group < 4; group++) begin
      candidate_winner[group] = e3_found[group];
      for (int other = 0; other < 4; other++) begin
        if (other != group && e3_found[other] && !beats[group][other]) begin
          candidate_winner[group] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pick_flushed   = 1'b0;
    pick_committed = 1'b0;
    pick_cover     = 1'b0;
    pick_bundle    = 6'd0;
    pick_owner     = 2'd0;
    pick_slot      = 5'd0;
    for (int group = 0; group < 4; group++) begin
      pick_flushed   = pick_flushed   | (candidate_winner[group] && candidate_flushed[group]);
      pick_committed = pick_committed | (candidate_winner[group] && e3_committed[group]);
      pick_cover     = pick_cover     | (candidate_winner[group] && e3_candidate_cover[group]);
      pick_bundle    = pick_bundle    | (e3_candidate_bundle[group] & {6{candidate_winner[group]}});
      pick_owner     = pick_owner     | (e3_candidate_owner[group] & {2{candidate_winner[group]}});
      pick_slot      = pick_slot      | (e3_candidate_slot[group] & {5{candidate_winner[group]}});
    end
    pick_found = (e3_found != 4'd0) && !pick_flushed;
  end

  always_comb begin
    pick_status = STATUS_NO_MATCH;
    pick_cause  = CAUSE_NONE;
    if (!e3_search) begin
      pick_status = STATUS_REPLAY;
      pick_cause  = CAUSE_NO_ENTRY;
    end else if (pick_found && pick_cover) begin
      pick_status = STATUS_FORWARD;
    end else if (pick_found) begin
      pick_status = STATUS_REPLAY;
      pick_cause  = CAUSE_PARTIAL;
    end
  end

  // ---------------------------------------------------------------------------
  // e4: pick 2
  // ---------------------------------------------------------------------------
  // The crossbar arbitrates on result_valid, so the flush test of e4 is
  // taken a cycle early from the flush port, against the origin that the
  // next cycle will use.
  logic        e4_valid;
  logic        e4_flushed;
  (* keep *) logic [4:0] e3_named_groups;

  assign e3_named_groups = compare_groups(e3_bundle, sq_flush_bundle);
  logic        e4_store;
  logic [5:0]  e4_bundle;
  logic        e4_violation;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      e4_valid     <= 1'b0;
      e4_flushed   <= 1'b0;
      e4_violation <= 1'b0;
    end else begin
      e4_valid     <= e3_live;
      e4_flushed   <= sq_flush_valid && !(flush_raised ? (age_key(e3_bundle, oldest) < flush_key_commit)
                                                        : key_less(e3_bundle < oldest, flush_key_named[6],
                                                                   groups_below(e3_named_groups)));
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
      result_owner            <= pick_owner;
      result_owner_slot       <= pick_slot;
      result_violation_bundle <= pick_bundle;
    end
  end

  // The crossbar selects a requester's result by result_present and takes
  // the flush test only where it decides, in result_valid. A flushed store's
  // slot frees in this cycle whatever its done report, and the replay unit
  // clears a flushed bundle's flag in the cycle it would set it, so only the
  // count leaves out a violation of a flushed store or load.
  assign result_present = e4_valid;
  assign result_valid   = e4_valid && !e4_flushed;
  assign result_store   = e4_store;
  assign result_bundle  = e4_bundle;

  assign result_violation  = e4_valid && e4_violation;
  assign counted_violation = result_violation
                          && !flushed_by(flush_valid, age_key(result_violation_bundle, origin), flush_key);

  // ---------------------------------------------------------------------------
  // Drain pick
  // ---------------------------------------------------------------------------
  // Committed stores drain oldest first, a bundle at a time in owner order.
  // The drain bundle is the oldest bundle that may still hold a committed
  // store waiting for its read, so the pick only looks at that bundle and the
  // next. It is counted in 7 bits against the local count of commits, so a
  // drain bundle 64 behind is not taken for the next bundle to commit.
  //
  // The pick takes two cycles: the first names the bundle and owner of the
  // oldest waiting store, the second finds its entry. Up to two picks are
  // held in order, so the drain can issue the second in the cycle after the
  // first, before the bank is told of that issue. A held pick leaves when the
  // drain reports it issued, one cycle after the issue. Neither a held store
  // nor a named store being taken counts as waiting, so a new pick is named
  // every cycle. A discarded read sends the drain bundle back to the
  // discarded store's bundle and drops the held picks and the named store.
  logic [6:0]              drain_bundle;
  logic [6:0]              drain_bundle_next;
  logic [ENTRIES-1:0]      drain_waiting;
  logic [ENTRIES-1:0]      named_match;
  logic                    named_taking;
  logic [ENTRIES-1:0]      drain_other;
  (* keep *) logic [7:0]   class_other;
  (* keep *) logic         named_waiting;
  logic [7:0]              named_class;
  logic [7:0]              class_kept;
  logic [7:0]              class_taken;
  logic                    named_valid;
  logic [5:0]              named_bundle;
  logic [1:0]              named_owner;
  logic [ENTRIES-1:0]      drain_select;
  logic                    pick_drain_found;
  logic [4:0]              pick_drain_entry;
  logic [4:0]              pick_drain_slot;

  assign drain_bundle_next = drain_bundle + 7'd1;

  // named_taking follows the cache's ready of this cycle through the drain's
  // issue report, so every register that the classes feed is formed for both
  // of its values and selects between the two last. The classes are searched
  // without the named store, which joins its own class only while it is not
  // being taken.
  assign named_taking = named_valid && (!drain_next_valid || drain_issue);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drain_waiting[entry] = valid[entry] && store[entry] && (committed[entry] || commit_hit[entry])
                          && (drain_state[entry] == DRAIN_WAITING)
                          && !(drain_valid && drain_entry == 5'(entry))
                          && !(drain_next_valid && drain_next_entry == 5'(entry));
      named_match[entry]   = (bundle[entry] == named_bundle) && (owner[entry] == named_owner);
      drain_other[entry]   = drain_waiting[entry] && !named_match[entry];
    end
    for (int class_index = 0; class_index < 8; class_index++) begin
      class_other[class_index] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (drain_other[entry]
            && (bundle[entry] == (class_index < 4 ? drain_bundle[5:0] : drain_bundle_next[5:0]))
            && (owner[entry] == 2'(class_index % 4))) begin
          class_other[class_index] = 1'b1;
        end
      end
      named_class[class_index] = (named_bundle == (class_index < 4 ? drain_bundle[5:0] : drain_bundle_next[5:0]))
                              && (named_owner == 2'(class_index % 4));
    end
    named_waiting = (drain_waiting & named_match) != '0;
    class_kept    = class_other | (named_class & {8{named_waiting}});
    class_taken   = class_other;
  end

  // The owner of the first class that holds a store
  function automatic logic [1:0] first_owner_of(input logic [7:0] classes);
    logic [1:0] owner_found;
    owner_found = 2'd0;
    for (int class_index = 7; class_index >= 0; class_index--) begin
      if (classes[class_index]) begin
        owner_found = 2'(class_index % 4);
      end
    end
    return owner_found;
  endfunction

  // The next name for each value of named_taking: valid, bundle and owner
  (* keep *) logic [8:0] name_kept;
  (* keep *) logic [8:0] name_taken;

  assign name_kept  = {class_kept != 8'd0,
                       (class_kept[3:0] != 4'd0) ? drain_bundle[5:0] : drain_bundle_next[5:0],
                       first_owner_of(class_kept)};
  assign name_taken = {class_taken != 8'd0,
                       (class_taken[3:0] != 4'd0) ? drain_bundle[5:0] : drain_bundle_next[5:0],
                       first_owner_of(class_taken)};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      named_valid <= 1'b0;
    end else begin
      named_valid <= (named_taking ? name_taken[8] : name_kept[8]) && !drain_discard;
    end
  end

  always_ff @(posedge clk) begin
    named_bundle <= named_taking ? name_taken[7:2] : name_kept[7:2];
    named_owner  <= named_taking ? name_taken[1:0] : name_kept[1:0];
  end

  always_comb begin
    pick_drain_entry = 5'd0;
    pick_drain_slot  = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drain_select[entry] = named_valid && drain_waiting[entry] && named_match[entry];
      pick_drain_entry    = pick_drain_entry | (5'(entry) & {5{drain_select[entry]}});
      pick_drain_slot     = pick_drain_slot | (slot[entry] & {5{drain_select[entry]}});
    end
    pick_drain_found = named_valid && named_waiting;
  end

  // A bundle is passed once it is committed and holds no waiting store.
  // Stores committing in this cycle take part.
  logic       first_committed;
  logic       second_committed;
  (* keep *) logic [6:0] advance_kept;
  (* keep *) logic [6:0] advance_taken;

  assign first_committed  = (drain_bundle != next_commit) || commit_apply;
  assign second_committed = (drain_bundle != next_commit)
                         && ((drain_bundle_next != next_commit) || commit_apply);

  // The drain bundle after the bundles passed, for each value of named_taking
  function automatic logic [6:0] advance(input logic [7:0] classes, input logic [6:0] current,
                                         input logic first_done, input logic second_done);
    logic first_passed;
    first_passed = first_done && (classes[3:0] == 4'd0);
    if (first_passed && second_done && (classes[7:4] == 4'd0)) begin
      return current + 7'd2;
    end else if (first_passed) begin
      return current + 7'd1;
    end
    return current;
  endfunction

  assign advance_kept  = advance(class_kept, drain_bundle, first_committed, second_committed);
  assign advance_taken = advance(class_taken, drain_bundle, first_committed, second_committed);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      drain_bundle <= 7'd0;
    end else if (drain_discard) begin
      drain_bundle <= drain_bundle - 7'((drain_bundle[5:0] - bundle[drain_discard_entry]) & 6'h3F);
    end else begin
      drain_bundle <= named_taking ? advance_taken : advance_kept;
    end
  end

  // Held picks
  logic first_load;
  logic second_load;

  assign first_load  = !drain_valid || drain_issue;
  assign second_load = drain_valid && (!drain_next_valid || drain_issue);

  always_ff @(posedge clk) begin
    if (!unit_rst_n || drain_discard) begin
      drain_valid      <= 1'b0;
      drain_next_valid <= 1'b0;
    end else if (drain_issue) begin
      drain_valid      <= drain_next_valid || pick_drain_found;
      drain_next_valid <= drain_next_valid && pick_drain_found;
    end else if (!drain_valid) begin
      drain_valid      <= pick_drain_found;
    end else if (!drain_next_valid) begin
      drain_next_valid <= pick_drain_found;
    end
  end

  always_ff @(posedge clk) begin
    if (first_load) begin
      if (drain_issue && drain_next_valid) begin
        drain_entry <= drain_next_entry;
        drain_owner <= drain_next_owner;
        drain_slot  <= drain_next_slot;
      end else begin
        drain_entry <= pick_drain_entry;
        drain_owner <= named_owner;
        drain_slot  <= pick_drain_slot;
      end
    end
    if (second_load) begin
      drain_next_entry <= pick_drain_entry;
      drain_next_owner <= named_owner;
      drain_next_slot  <= pick_drain_slot;
    end
  end

  assign drain_tag = tag[drain_read_entry];
  assign drain_be  = be[drain_read_entry];

endmodule
