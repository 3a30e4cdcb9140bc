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
  output logic [5:0]      sq_oldest_bundle,
  output logic            sq_flush_done,

  // oldest occupied slot of each cluster queue, one cycle old
  input  logic [3:0]      head_valid,
  input  logic [3:0][5:0] head_bundle,

  // broadcast to the block
  output logic [5:0]      oldest,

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
  // Reset
  // ---------------------------------------------------------------------------
  // Control state resets from the unit's own registered copy of rst_n, a
  // cycle late. The registers that take the sequencer port stay on rst_n, so
  // that a commit or flush in the first cycle after reset holds.
  logic unit_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  // The commit is checked on its way in, against the value that the next
  // bundle to commit will have. Every unit makes the same check on its own
  // copy of the next bundle to commit, and this one serves the error report
  // and the oldest bundle.
  logic       commit_valid;
  logic       commit_apply;
  logic [5:0] next_commit;
  logic [5:0] next_commit_next;

  assign next_commit_next = commit_apply ? next_commit + 6'd1 : next_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_apply <= 1'b0;
    end else begin
      commit_valid <= sq_commit_valid;
      commit_apply <= sq_commit_valid && (sq_commit_bundle == next_commit_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      next_commit <= 6'd0;
    end else begin
      next_commit <= next_commit_next;
    end
  end

  assign commit_error_event = commit_valid && !commit_apply;

  // ---------------------------------------------------------------------------
  // Oldest held bundle
  // ---------------------------------------------------------------------------
  // The oldest of the next bundle to commit and the queue heads, by their
  // distance from the present value. Every unit keeps a registered copy as
  // its origin, and the port shows a copy of the same age, so the reported
  // bundle is never younger than an origin in use.
  logic [4:0]      candidate_valid;
  logic [4:0][5:0] candidate_bundle;
  logic [4:0][5:0] candidate_distance;
  logic [4:0]      candidate_first;
  logic [5:0]      oldest_next;

  always_comb begin
    candidate_valid[0]  = 1'b1;
    candidate_bundle[0] = next_commit;
    for (int cluster = 0; cluster < 4; cluster++) begin
      candidate_valid[cluster+1]  = head_valid[cluster];
      candidate_bundle[cluster+1] = head_bundle[cluster];
    end
    for (int index = 0; index < 5; index++) begin
      candidate_distance[index] = candidate_bundle[index] - oldest;
    end
  end

  // Ties go to the lower index, so exactly one candidate is first
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      candidate_first[index] = candidate_valid[index];
      for (int other = 0; other < 5; other++) begin
        if (other < index && candidate_valid[other]
            && candidate_distance[other] <= candidate_distance[index]) begin
          candidate_first[index] = 1'b0;
        end
        if (other > index && candidate_valid[other]
            && candidate_distance[other] < candidate_distance[index]) begin
          candidate_first[index] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_next = 6'd0;
    for (int index = 0; index < 5; index++) begin
      oldest_next = oldest_next | (candidate_bundle[index] & {6{candidate_first[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      oldest           <= 6'd0;
      sq_oldest_bundle <= 6'd0;
    end else begin
      oldest           <= oldest_next;
      sq_oldest_bundle <= oldest;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------
  // Every unit registers the flush port itself and applies the flush in the
  // next cycle. Only sq_flush_done is made here.
  logic flush_apply;
  logic flush_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_apply <= 1'b0;
    end else begin
      flush_apply <= sq_flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= flush_apply;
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
    if (!unit_rst_n) begin
      violation_seen <= 4'd0;
    end else begin
      violation_seen <= violation_found;
    end
  end

  assign replay_events    = count_four(replay_counted);
  assign forward_events   = count_four(forward_counted);
  assign violation_events = count_four(violation_seen);

endmodule
