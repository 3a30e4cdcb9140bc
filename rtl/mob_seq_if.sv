// ===========================================================================
// mob_seq_if.sv : commit, flush and oldest held bundle
// ===========================================================================

module mob_seq_if (
  input  logic            clk,
  input  logic            rst_n,

  // sequencer port
  input  logic            sq_commit_valid,
  input  logic [5:0]      sq_commit_bundle,
  input  logic            sq_flush_valid,
  input  logic [5:0]      sq_flush_bundle,
  output logic [5:0]      sq_oldest_bundle,
  output logic            sq_flush_done,

  // oldest occupied slot of each cluster queue
  input  logic [3:0]      head_valid,
  input  logic [3:0][5:0] head_bundle,

  // broadcast to the block
  output logic [5:0]      oldest,
  output logic [5:0]      next_commit,
  output logic            commit_apply,
  output logic [5:0]      commit_bundle,
  output logic            flush_apply,
  output logic [5:0]      flush_age,

  // event counts for the configuration registers
  input  logic [3:0]      replay_counted,
  input  logic [3:0]      forward_counted,
  input  logic [3:0]      violation_found,
  output logic            commit_error_event,
  output logic [2:0]      replay_events,
  output logic [2:0]      violation_events,
  output logic [2:0]      forward_events
);

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  logic       commit_valid;
  logic [5:0] commit_request;
  logic [5:0] next_commit_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= sq_commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sq_commit_valid) begin
      commit_request <= sq_commit_bundle;
    end
  end

  // A commit that is not of the next bundle is dropped and reported
  assign commit_apply       = commit_valid && (commit_request == next_commit);
  assign commit_bundle      = next_commit;
  assign commit_error_event = commit_valid && !commit_apply;
  assign next_commit_next   = commit_apply ? next_commit + 6'd1 : next_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_commit <= 6'd0;
    end else begin
      next_commit <= next_commit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest held bundle
  // ---------------------------------------------------------------------------
  logic [5:0] oldest_next;

  always_comb begin
    logic [5:0] nearest;
    logic [5:0] distance;
    nearest = next_commit - oldest;
    for (int cluster = 0; cluster < 4; cluster++) begin
      distance = head_bundle[cluster] - oldest;
      if (head_valid[cluster] && distance < nearest) begin
        nearest = distance;
      end
    end
    oldest_next = oldest + nearest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 6'd0;
    end else begin
      oldest <= oldest_next;
    end
  end

  assign sq_oldest_bundle = oldest;

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------
  // The age of the flushed bundle is taken here against the next values of
  // the oldest bundle and the next bundle to commit, and a flush never
  // reaches below the next bundle to commit, so committed work stays.
  logic       flush_done;
  logic [5:0] flush_distance;
  logic [5:0] commit_distance;

  assign flush_distance  = sq_flush_bundle - oldest_next;
  assign commit_distance = next_commit_next - oldest_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_apply <= 1'b0;
      flush_done  <= 1'b0;
    end else begin
      flush_apply <= sq_flush_valid;
      flush_done  <= flush_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (sq_flush_valid) begin
      flush_age <= (flush_distance > commit_distance) ? flush_distance : commit_distance;
    end
  end

  assign sq_flush_done = rst_n && flush_done;

  // ---------------------------------------------------------------------------
  // Event counts
  // ---------------------------------------------------------------------------
  function automatic logic [2:0] count_four(input logic [3:0] flags);
    return 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
  endfunction

  logic [3:0] violation_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      violation_seen <= 4'd0;
    end else begin
      violation_seen <= violation_found;
    end
  end

  assign replay_events    = count_four(replay_counted);
  assign forward_events   = count_four(forward_counted);
  assign violation_events = count_four(violation_seen);

endmodule
