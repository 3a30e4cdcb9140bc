// ===========================================================================
// cq_flush_equiv.sv : cluster queue against its flush-search mutant
// ===========================================================================

// STEP starts from any state that meets the invariants (assumed in the first
// step, asserted in the second), TRACE checks the copies from reset under
// the assumptions alone, and COPIES checks the copies given equal searches.
`ifdef TRACE
`define INVARIANT(condition) begin end
`elsif STEP
`define INVARIANT(condition) if ($initstate) assume (condition); else assert (condition)
`else
`define INVARIANT(condition) assert (condition)
`endif

module cq_flush_equiv #(
  parameter DEPTH = 24
) (
  input              clk,
  input              rst_n,
  input              req_valid,
  input  [5:0]       req_bundle,
  input  [5:0]       oldest,
  input              sq_commit_valid,
  input  [5:0]       sq_commit_bundle,
  input              sq_flush_valid,
  input  [5:0]       sq_flush_bundle,
  input              op_issue,
  input  [3:0]       release_valid,
  input  [7:0]       release_owner,
  input  [19:0]      release_slot
);

  localparam CLUSTER = 2;

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------
  // trigger rises when any output, macro pin or register of the two copies
  // differs. Inputs not named here are left free.
  wire                 gold_req_ready;
  wire                 gold_op_valid;
  wire                 gold_op_room;
  wire [5:0]           gold_op_bundle;
  wire                 gold_unit_rst_n;
  wire [2*DEPTH-1:0]   gold_slot_state;
  wire [DEPTH-1:0]     gold_slot_store;
  wire [6*DEPTH-1:0]   gold_slot_bundle;
  wire [4:0]           gold_head;
  wire [4:0]           gold_tail;
  wire                 gold_full;
  wire [5:0]           gold_origin;
  wire [5:0]           gold_next_commit;
  wire                 gold_commit_apply;
  wire                 gold_flush_valid;
  wire [6:0]           gold_flush_key;
  wire                 gold_in_valid;
  wire [5:0]           gold_in_bundle;
  wire [31:0]          gold_slot_flushed;
  wire [5:0]           gold_flush_search;
  wire [31:0]          gold_staying;
  wire [5:0]           gold_head_search;
  wire                 trigger;
  wire [5:0]           mutant_search;

  cq_miter copies (
    .in_clk              (clk),
    .in_rst_n            (rst_n),
    .in_req_valid        (req_valid),
    .in_req_bundle       (req_bundle),
    .in_oldest           (oldest),
    .in_sq_commit_valid  (sq_commit_valid),
    .in_sq_commit_bundle (sq_commit_bundle),
    .in_sq_flush_valid   (sq_flush_valid),
    .in_sq_flush_bundle  (sq_flush_bundle),
    .in_op_issue         (op_issue),
    .in_release_valid    (release_valid),
    .in_release_owner    (release_owner),
    .in_release_slot     (release_slot),
    .gold_req_ready      (gold_req_ready),
    .gold_op_valid       (gold_op_valid),
    .gold_op_room        (gold_op_room),
    .gold_op_bundle      (gold_op_bundle),
    .gold_unit_rst_n     (gold_unit_rst_n),
    .gold_slot_state     (gold_slot_state),
    .gold_slot_store     (gold_slot_store),
    .gold_slot_bundle    (gold_slot_bundle),
    .gold_head           (gold_head),
    .gold_tail           (gold_tail),
    .gold_full           (gold_full),
    .gold_origin         (gold_origin),
    .gold_next_commit    (gold_next_commit),
    .gold_commit_apply   (gold_commit_apply),
    .gold_flush_valid    (gold_flush_valid),
    .gold_flush_key      (gold_flush_key),
    .gold_in_valid       (gold_in_valid),
    .gold_in_bundle      (gold_in_bundle),
    .gold_slot_flushed   (gold_slot_flushed),
    .gold_flush_search   (gold_flush_search),
    .gold_staying        (gold_staying),
    .gold_head_search    (gold_head_search),
    .trigger             (trigger)
  );

  // The mutant's search applied to the original's flushed slots and head
  cq_search_probe probe (
    .vector   (gold_slot_flushed),
    .start    (gold_head),
    .original (),
    .result   (mutant_search)
  );

`ifdef COPIES
  // ---------------------------------------------------------------------------
  // Copies stay equal while the searches agree
  // ---------------------------------------------------------------------------
  always @* begin
    assume (mutant_search == gold_flush_search);
    assert (!trigger);
  end

`else
  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  // Order key of a bundle against a reference, as in the queue's own age
  // test. Keys rather than differences keep the solver off carry chains.
  function [6:0] key(input [5:0] value, input [5:0] reference);
    key = {value < reference, value};
  endfunction

  // first comes before second in ring order from start
  function earlier(input [4:0] first, input [4:0] second, input [4:0] start);
    earlier = (first >= start) ? (second < start || first < second) : (second < start && first < second);
  endfunction

  wire [DEPTH-1:0] occupied;
  wire [5:0]       bundle [0:DEPTH-1];

  genvar slot, other;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
      assign occupied[slot] = gold_slot_state[2*slot +: 2] != 2'd0;
      assign bundle[slot]   = gold_slot_bundle[6*slot +: 6];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Every register starts at zero. rst_n is low for the first four cycles,
  // the minimum length, and high from then on.
  reg [2:0] cycle = 3'd0;

  always @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  wire settled = cycle >= 3'd5;

  always @* begin
    assume (rst_n == (cycle >= 3'd4));
  end

  // ---------------------------------------------------------------------------
  // Environment record
  // ---------------------------------------------------------------------------
  // next_commit counts the commits that name the next bundle, as every unit
  // does, and ignores the others. last is the youngest transfer neither
  // flushed nor committed. floor is the flushed bundle the cluster restarts
  // from once a flush has taken its last transfer.
  reg  [5:0] next_commit     = 6'd0;
  reg        last_valid      = 1'b0;
  reg  [5:0] last            = 6'd0;
  reg        floor_valid     = 1'b0;
  reg  [5:0] floor           = 6'd0;
  reg        flush_seen      = 1'b0;
  reg  [5:0] flush_bundle    = 6'd0;
  reg  [5:0] flush_reference = 6'd0;
  reg  [5:0] flush_limit     = 6'd0;
  reg  [5:0] oldest_previous = 6'd0;

  wire       transfer     = req_valid && gold_req_ready;
  wire       commit_taken = sq_commit_valid && sq_commit_bundle == next_commit;
  wire [5:0] commit_after = next_commit + {5'd0, commit_taken};

  // The flushed bundle is measured from the oldest bundle that the port
  // shows in the flush cycle, and a flush of a committed bundle removes every
  // uncommitted operation
  wire [5:0] flush_clamped = (key(sq_flush_bundle, oldest_previous) >= key(next_commit, oldest_previous))
                           ? sq_flush_bundle : next_commit;

  reg        last_valid_next;
  reg  [5:0] last_next;
  reg        floor_valid_next;
  reg  [5:0] floor_next;

  always @* begin
    last_valid_next  = last_valid && !(commit_taken && last == next_commit);
    last_next        = last;
    floor_valid_next = floor_valid && !(commit_taken && floor == next_commit);
    floor_next       = floor;
    if (transfer) begin
      last_valid_next  = 1'b1;
      last_next        = req_bundle;
      floor_valid_next = 1'b0;
    end
    if (sq_flush_valid
        && ((last_valid_next && key(last_next, oldest) >= key(flush_clamped, oldest))
         || (floor_valid_next && key(floor_next, oldest) > key(flush_clamped, oldest)))) begin
      last_valid_next  = 1'b0;
      floor_valid_next = key(flush_clamped, oldest) >= key(commit_after, oldest);
      floor_next       = flush_clamped;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      next_commit     <= 6'd0;
      last_valid      <= 1'b0;
      floor_valid     <= 1'b0;
      flush_seen      <= 1'b0;
      oldest_previous <= 6'd0;
    end else begin
      next_commit     <= commit_after;
      last_valid      <= last_valid_next;
      last            <= last_next;
      floor_valid     <= floor_valid_next;
      floor           <= floor_next;
      flush_seen      <= sq_flush_valid;
      flush_bundle    <= flush_clamped;
      flush_reference <= oldest;
      flush_limit     <= flush_clamped;
      oldest_previous <= oldest;
    end
  end

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  // A commit that names another bundle is ignored by every unit, so commits
  // are otherwise left free.
  integer bank;

  always @* begin
    bank = 0;
    if (rst_n) begin
      // A1 a bundle commits only once each of its operations has been
      // acknowledged, so no operation of a committed bundle, or of the
      // bundle committed in the same cycle, is presented later
      if (transfer) begin
        assume (key(req_bundle, oldest) >= key(commit_after, oldest));
      end

      // A2 bundle order: a transfer is younger than every earlier transfer
      // of the cluster that is neither flushed nor committed. Once a flush
      // has taken the last transfer, the cluster restarts at the flushed
      // bundle, because it presented every older operation before that one.
      if (transfer && last_valid) begin
        assume (key(req_bundle, oldest) > key(last, oldest));
      end
      if (transfer && floor_valid) begin
        assume (key(req_bundle, oldest) >= key(floor, oldest));
      end

      // A3 no operation of a flushed bundle in the cycle after the flush
      // cycle, measured from the oldest bundle of the flush cycle
      if (transfer && flush_seen) begin
        assume (key(req_bundle, flush_reference) >= key(oldest, flush_reference)
                && key(req_bundle, flush_reference) < key(flush_limit, flush_reference));
      end

      // A4 window: the next bundle to commit stays within 64 bundles of the
      // oldest held bundle
      if (commit_taken) begin
        assume (next_commit + 6'd1 != oldest);
      end

      // A5 the operation in the input register has not searched or been
      // answered, so it is not acknowledged and its bundle does not commit
      if (commit_taken) begin
        assume (!(gold_op_valid && gold_op_bundle == sq_commit_bundle));
      end

      // A6 the oldest held bundle only moves forward, and never past the
      // next bundle to commit or a bundle that the queue holds
      assume (key(oldest, oldest_previous) <= key(next_commit, oldest_previous));

      // A7 the input register issues only while the ring has room
      if (op_issue) begin
        assume (gold_op_room);
      end

`ifndef FREE_RELEASE
      // A8 a release for this cluster names a slot of the ring
      for (bank = 0; bank < 4; bank = bank + 1) begin
        if (release_valid[bank] && release_owner[2*bank +: 2] == CLUSTER) begin
          assume (release_slot[5*bank +: 5] < DEPTH);
        end
      end
`endif
    end
  end

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_assume
      always @* begin
        if (rst_n && occupied[slot]) begin
          assume (key(oldest, oldest_previous) <= key(bundle[slot], oldest_previous));
        end
      end

`ifndef FREE_RELEASE
      // A8 and that slot holds a committed store, which has drained
      for (other = 0; other < 4; other = other + 1) begin : g_release
        always @* begin
          if (rst_n && release_valid[other] && release_owner[2*other +: 2] == CLUSTER
              && release_slot[5*other +: 5] == slot) begin
            assume (occupied[slot] && gold_slot_store[slot]);
            assume (key(bundle[slot], oldest) < key(next_commit, oldest));
          end
        end
      end
`endif
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  // Keys are taken from the queue's origin. A slot is pending while the
  // queue has not yet applied the commit of its bundle, and open while that
  // bundle is not committed at the port.
  wire [4:0]       last_slot  = (gold_tail == 5'd0) ? DEPTH - 1 : gold_tail - 5'd1;
  wire [6:0]       commit_key = key(gold_next_commit, gold_origin);
  wire [6:0]       open_key   = key(next_commit, gold_origin);
  wire [DEPTH-1:0] in_ring;
  wire [DEPTH-1:0] open;
  wire [DEPTH-1:0] pending;
  wire [DEPTH-1:0] flushed_now;

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_view
      assign in_ring[slot]     = gold_full || ((gold_head <= gold_tail) ? (gold_head <= slot && slot < gold_tail)
                                                                    : (gold_head <= slot || slot < gold_tail));
      assign open[slot]        = key(bundle[slot], gold_origin) >= open_key;
      assign pending[slot]     = key(bundle[slot], gold_origin) >= commit_key;
      assign flushed_now[slot] = gold_flush_valid && key(bundle[slot], gold_origin) >= gold_flush_key && pending[slot];
    end
  endgenerate

  // Reset
  always @* begin
    if (cycle >= 3'd1 && cycle <= 3'd4) begin
      `INVARIANT (!gold_unit_rst_n);
      `INVARIANT (gold_tail == 5'd0 && !gold_in_valid && !gold_flush_valid && !gold_commit_apply);
      `INVARIANT (next_commit == 6'd0 && !last_valid && !floor_valid && !flush_seen && oldest_previous == 6'd0);
    end
    if (cycle >= 3'd2 && cycle <= 3'd4) begin
      `INVARIANT (occupied == 0 && gold_head == 5'd0 && !gold_full);
      `INVARIANT (gold_origin == 6'd0 && gold_next_commit == 6'd0);
    end
  end

  // Pointers, counts and the input register
  always @* begin
    if (settled) begin
      `INVARIANT (gold_unit_rst_n);
      `INVARIANT (gold_head < DEPTH && gold_tail < DEPTH);
      `INVARIANT (!gold_full || gold_head == gold_tail);
      `INVARIANT (gold_origin == oldest_previous);
      `INVARIANT (gold_next_commit + {5'd0, gold_commit_apply} == next_commit);
      `INVARIANT (commit_key <= open_key);
      `INVARIANT (flush_seen == gold_flush_valid);
      if (flush_seen) begin
        `INVARIANT (gold_flush_key == key(flush_bundle, gold_origin));
        `INVARIANT (flush_reference == gold_origin);
        `INVARIANT (flush_limit == ((key(flush_bundle, gold_origin) >= commit_key) ? flush_bundle : gold_next_commit));
      end
      if (last_valid) begin
        `INVARIANT (key(last, gold_origin) >= open_key);
      end
      if (floor_valid) begin
        `INVARIANT (key(floor, gold_origin) >= open_key);
      end
      if (gold_full) begin
        `INVARIANT (gold_in_valid);
      end
      if (gold_in_valid) begin
        `INVARIANT (gold_full || gold_head != gold_tail);
        `INVARIANT (key(gold_in_bundle, gold_origin) >= open_key);
      end
    end
  end

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_ring
      always @* begin
        if (settled) begin
          // The input register's operation holds the newest slot
          if (gold_in_valid && last_slot == slot) begin
            `INVARIANT (occupied[slot] && bundle[slot] == gold_in_bundle);
          end

          // Slots outside the ring are free
          if (!in_ring[slot]) begin
            `INVARIANT (!occupied[slot]);
          end

          // A flushed slot took the cluster's last transfer with it
          if (occupied[slot] && flushed_now[slot]) begin
            `INVARIANT (!last_valid);
          end
          if (occupied[slot] && open[slot] && flushed_now[slot]) begin
            `INVARIANT (floor_valid == (key(flush_bundle, gold_origin) >= open_key));
            `INVARIANT (!floor_valid || floor == flush_bundle);
          end

          // Open slots are no younger than the last transfer, or older than
          // the floor
          if (occupied[slot] && open[slot] && !flushed_now[slot]) begin
            if (last_valid) begin
              `INVARIANT (key(bundle[slot], gold_origin) <= key(last, gold_origin));
            end else begin
              `INVARIANT (floor_valid && key(bundle[slot], gold_origin) < key(floor, gold_origin));
            end
          end
        end
      end

      // Bundle order along the ring, no free slot behind a pending one, and
      // the flushed slots end the ring
      for (other = 0; other < DEPTH; other = other + 1) begin : g_pair
        if (other != slot) begin : g_other
          always @* begin
            if (settled && occupied[slot] && earlier(slot, other, gold_head)) begin
              if (occupied[other]) begin
                `INVARIANT (key(bundle[slot], gold_origin) < key(bundle[other], gold_origin));
              end
              if (pending[slot] && in_ring[other]) begin
                `INVARIANT (occupied[other]);
              end
              if (flushed_now[slot] && in_ring[other]) begin
                `INVARIANT (flushed_now[other]);
              end
            end
          end
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Searches
  // ---------------------------------------------------------------------------
  // Both searches return the first set slot from the head, which the search
  // check proves for the function alone. The flushed slots form one run from
  // the head, on which the same check proves the mutant's search equal to
  // the original.
  wire head_first;
  wire flush_first;
  wire flush_convex;

  cq_search_view #(.DEPTH(DEPTH)) head_view (
    .vector (gold_staying),
    .start  (gold_head),
    .result (gold_head_search),
    .first  (head_first),
    .convex ()
  );

  cq_search_view #(.DEPTH(DEPTH)) flush_view (
    .vector (gold_slot_flushed),
    .start  (gold_head),
    .result (gold_flush_search),
    .first  (flush_first),
    .convex (flush_convex)
  );

`ifdef TRACE
  always @* begin
    assert (!trigger);
  end
`else
  always @* begin
    if (gold_head < DEPTH) begin
      assume (head_first);
      assume (flush_first);
    end
    `INVARIANT (flush_convex);
  end
`endif
`endif

endmodule

// ===========================================================================
// Search checks
// ===========================================================================
// first: result is the first set position at or after start in ring order,
// or not found for an empty vector. convex: the set positions form one run
// in ring order from start.
module cq_search_view #(
  parameter DEPTH = 24
) (
  input  [31:0] vector,
  input  [4:0]  start,
  input  [5:0]  result,
  output        first,
  output        convex
);

  function earlier(input [4:0] first, input [4:0] second, input [4:0] start);
    earlier = (first >= start) ? (second < start || first < second) : (second < start && first < second);
  endfunction

  wire [DEPTH-1:0] before;
  wire [DEPTH-1:0] broken;

  genvar slot, other;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
      localparam       NEXT = (slot == DEPTH - 1) ? 0 : slot + 1;
      wire [DEPTH-1:0] after;

      assign before[slot] = vector[slot] && earlier(slot, result[4:0], start);

      for (other = 0; other < DEPTH; other = other + 1) begin : g_other
        assign after[other] = vector[other] && earlier(slot, other, start);
      end

      assign broken[slot] = vector[slot] && !vector[NEXT] && after != 0;
    end
  endgenerate

  assign first  = result[5] ? (result[4:0] < DEPTH && vector >> result[4:0] & 32'd1 && before == 0)
                            : vector[DEPTH-1:0] == 0;
  assign convex = broken == 0;

endmodule

// The original search returns the first set slot, and the mutant's search
// agrees with it on every single run of set slots.
module cq_search_check #(
  parameter DEPTH = 24
) (
  input  [31:0] vector,
  input  [4:0]  start
);

  wire [5:0] original;
  wire [5:0] mutant;
  wire       first;
  wire       convex;

  cq_search_probe probe (
    .vector   (vector),
    .start    (start),
    .original (original),
    .result   (mutant)
  );

  cq_search_view #(.DEPTH(DEPTH)) view (
    .vector (vector),
    .start  (start),
    .result (original),
    .first  (first),
    .convex (convex)
  );

  always @* begin
    if (start < DEPTH && vector[31:DEPTH] == 0) begin
      assert (first);
      if (convex) begin
        assert (mutant == original);
      end
    end
  end

endmodule
