// ===========================================================================
// mob_cq.sv : cluster queue, port registers and store macros
// ===========================================================================

module mob_cq #(
  parameter int BANK_DEPTH = 32,
  parameter int CLUSTER    = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             mbist_mode,

  // cluster request port
  input  logic             req_valid,
  output logic             req_ready,
  input  logic             req_store,
  input  logic [27:0]      req_addr,
  input  logic [15:0]      req_be,
  input  logic [5:0]       req_bundle,
  input  logic [127:0]     req_data,
  input  logic [43:0]      req_payload,

  // cluster response port
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [1:0]       rsp_status,
  output logic [127:0]     rsp_data,
  output logic [43:0]      rsp_payload,

  // ordering state
  input  logic [5:0]       oldest,
  input  logic             sq_commit_valid,
  input  logic [5:0]       sq_commit_bundle,
  input  logic             sq_flush_valid,
  input  logic [5:0]       sq_flush_bundle,
  output logic             head_valid,
  output logic [5:0]       head_bundle,
  output logic             ack,

  // input register to the address crossbar
  output logic             op_valid,
  output logic             op_store,
  output logic             op_stale,
  output logic             op_next,
  output logic             op_room,
  input  logic             op_hold_lost,
  output logic [1:0]       op_bank,
  output logic [5:0]       op_bundle,
  output logic [25:0]      op_tag,
  output logic [15:0]      op_be,
  output logic [4:0]       op_slot,
  input  logic             op_issue,

  // store search finished
  input  logic             store_done,
  input  logic [4:0]       store_done_slot,

  // owner read port
  input  logic             owner_read,
  input  logic [4:0]       owner_read_slot,
  output logic [135:0]     store_read_data,

  // load result (e5) and forward data (e7)
  input  logic             result_valid,
  input  logic [1:0]       result_status,
  input  logic [2:0]       result_cause,
  input  logic [1:0]       result_owner,
  input  logic [4:0]       result_slot,
  input  logic [5:0]       result_bundle,
  input  logic [19:0]      result_address,
  output logic             forward_capture,
  output logic [1:0]       forward_owner,
  input  logic [135:0]     forward_data,

  // slot release and drain progress
  input  logic [3:0]       release_valid,
  input  logic [3:0][1:0]  release_owner,
  input  logic [3:0][4:0]  release_slot,
  input  logic [3:0]       drained_valid,
  input  logic [3:0][1:0]  drained_owner,
  input  logic [4:0]       drain_hwm,
  output logic             drain_urgent,

  // replay events and counters
  output logic             early_event_valid,
  output logic [5:0]       early_event_bundle,
  output logic [2:0]       early_event_cause,
  output logic [19:0]      early_event_address,
  output logic             late_event_valid,
  output logic [5:0]       late_event_bundle,
  output logic [2:0]       late_event_cause,
  output logic [19:0]      late_event_address,
  output logic             replay_counted,
  output logic             forward_counted,

  // BIST
  input  logic             bist_read_enable,
  input  logic [4:0]       bist_read_address,
  input  logic             bist_write_enable,
  input  logic [4:0]       bist_write_address,
  input  logic [45:0]      bist_write_data,
  output logic [183:0]     bist_read_data
);

  localparam logic [1:0] STATUS_NO_MATCH = 2'd1;
  localparam logic [1:0] STATUS_FORWARD  = 2'd2;
  localparam logic [1:0] STATUS_REPLAY   = 2'd3;

  localparam logic [2:0] CAUSE_PARITY    = 3'd3;
  localparam logic [2:0] CAUSE_DROPPED   = 3'd4;

  localparam logic [1:0] SLOT_FREE       = 2'd0;
  localparam logic [1:0] SLOT_BUSY       = 2'd1;
  localparam logic [1:0] SLOT_DONE       = 2'd2;
  localparam logic [1:0] SLOT_ACKED      = 2'd3;

  localparam int SLOTS = 32;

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

  // First set bit at or after start, wrapping round the ring
  function automatic logic [5:0] first_from(input logic [31:0] vector, input logic [4:0] start);
    logic [31:0] upper;
    logic [5:0]  upper_search;
    logic [5:0]  whole_search;
    for (int position = 0; position < 32; position++) begin
      upper[position] = vector[position] && (5'(position) >= start);
    end
    upper_search = lowest_set(upper);
    whole_search = lowest_set(vector);
    return upper_search[5] ? upper_search : whole_search;
  endfunction

  function automatic logic [4:0] ring_next(input logic [4:0] position);
    return (position == 5'(BANK_DEPTH - 1)) ? 5'd0 : position + 5'd1;
  endfunction

  function automatic logic [4:0] ring_previous(input logic [4:0] position);
    return (position == 5'd0) ? 5'(BANK_DEPTH - 1) : position - 5'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Control state resets from the unit's own registered copy of rst_n, a
  // cycle late. The registers that take port inputs, and slot 0 with the
  // tail, stay on rst_n, because the first request after reset is accepted
  // into slot 0 while the copy still holds the unit in reset.
  logic unit_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Ordering state
  // ---------------------------------------------------------------------------
  // Ages are 7-bit keys {bundle < origin, bundle} from a local copy of the
  // oldest held bundle, one cycle old, which is the value that
  // sq_oldest_bundle shows. The commit is checked here too, against the local
  // count of the next bundle to commit.
  // Synthesis keeps these registers, because each unit's copy has to stay
  // beside its unit instead of merging with the copies of the others.
  logic [5:0] origin;
  logic       commit_apply;
  logic [5:0] next_commit;
  logic [5:0] next_commit_next;
  logic       flush_valid;
  logic [6:0] flush_key;
  logic [6:0] commit_key;

  assign next_commit_next = next_commit + 6'(commit_apply);
  assign commit_key       = {next_commit < origin, next_commit};

  (* keep *)
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      origin      <= 6'd0;
      next_commit <= 6'd0;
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
      commit_apply <= sq_commit_valid && (sq_commit_bundle == next_commit_next);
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

  (* keep *) logic [4:0] named_origin_groups;
  (* keep *) logic [4:0] named_commit_groups;
  (* keep *) logic [4:0] named_oldest_groups;
  logic       named_before_origin;
  logic       commit_before_origin;
  logic       flush_raised;
  logic [6:0] flush_key_named;
  logic [6:0] flush_key_commit;

  assign named_origin_groups  = compare_groups(sq_flush_bundle, origin);
  assign named_commit_groups  = compare_groups(sq_flush_bundle, next_commit_next);
  assign named_oldest_groups  = compare_groups(sq_flush_bundle, oldest);
  assign named_before_origin  = groups_below(named_origin_groups);
  assign commit_before_origin = next_commit_next < origin;
  assign flush_raised         = (named_before_origin == commit_before_origin)
                              ? groups_below(named_commit_groups) : commit_before_origin;
  assign flush_key_named      = {groups_below(named_oldest_groups), sq_flush_bundle};
  assign flush_key_commit     = age_key(next_commit_next, oldest);

  // The key is loaded in every cycle, which keeps an enable off this late
  // path. Every use of it is qualified by flush_valid, so only the key of a
  // flush cycle is ever read.
  (* keep *)
  always_ff @(posedge clk) begin
    flush_key <= flush_raised ? flush_key_commit : flush_key_named;
  end

  function automatic logic flushed(input logic [5:0] value);
    return flush_valid && (age_key(value, origin) >= flush_key);
  endfunction

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  logic [BANK_DEPTH-1:0][1:0] slot_state;
  logic [BANK_DEPTH-1:0]      slot_store;
  logic [BANK_DEPTH-1:0][5:0] slot_bundle;
  logic [4:0]                 head;
  logic [4:0]                 tail;
  logic                       full;

  logic [SLOTS-1:0]           occupied;
  logic [SLOTS-1:0]           pending;
  logic [SLOTS-1:0]           done_state;
  logic [SLOTS-1:0]           store_kind;
  logic [SLOTS-1:0][5:0]      bundle;

  for (genvar position = 0; position < SLOTS; position++) begin : g_view
    if (position < BANK_DEPTH) begin : g_real
      assign occupied[position]   = slot_state[position] != SLOT_FREE;
      assign pending[position]    = (slot_state[position] == SLOT_BUSY) || (slot_state[position] == SLOT_DONE);
      assign done_state[position] = slot_state[position] == SLOT_DONE;
      assign store_kind[position] = slot_store[position];
      assign bundle[position]     = slot_bundle[position];
    end else begin : g_pad
      assign occupied[position]   = 1'b0;
      assign pending[position]    = 1'b0;
      assign done_state[position] = 1'b0;
      assign store_kind[position] = 1'b0;
      assign bundle[position]     = 6'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register (e0)
  // ---------------------------------------------------------------------------
  // The slot is taken when the request is accepted, and the store data or
  // load payload is written to the macros on that edge. A request is taken
  // whenever the input register is empty or issuing, so the register only
  // issues while the ring keeps a slot free for the request behind it.
  logic        in_valid;
  logic        in_store;
  logic        in_stale;
  logic        in_next;
  logic [27:0] in_addr;
  logic [15:0] in_be;
  logic [5:0]  in_bundle;
  logic        in_flushed;
  logic        room;
  logic        accept;

  assign room       = !full;
  assign in_flushed = in_valid && flushed(in_bundle);
  assign req_ready  = rst_n && (!in_valid || op_issue);

  // accept leaves out rst_n, which keeps the reset port off the slot logic.
  // Every control register it loads is reset until the first cycle after
  // rst_n, and a macro write during reset stores a don't-care word.
  assign accept = req_valid && (!in_valid || op_issue);

  assign op_valid  = in_valid;
  assign op_store  = in_store;
  assign op_stale  = in_stale;
  assign op_next   = in_next;
  assign op_room   = room;
  assign op_bank   = in_addr[1:0];
  assign op_bundle = in_bundle;
  assign op_tag    = in_addr[27:2];
  assign op_be     = in_be;
  assign op_slot   = ring_previous(tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (accept) begin
      in_valid <= 1'b1;
    end else if (op_issue || in_flushed) begin
      in_valid <= 1'b0;
    end
  end

  // A load that gave up its hold on a drained store while it waited for a
  // slot may have missed that store, so it is answered replay.
  always_ff @(posedge clk) begin
    if (accept) begin
      in_stale <= 1'b0;
    end else if (op_hold_lost) begin
      in_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_store  <= req_store;
      in_addr   <= req_addr;
      in_be     <= req_be;
      in_bundle <= req_bundle;
    end
  end

  // The reserve test of the address crossbar reads this flag rather than
  // comparing bundles in its own cycle.
  always_ff @(posedge clk) begin
    in_next <= (accept ? req_bundle : in_bundle) == next_commit_next;
  end

  // Macro write data with parity
  logic [137:0] store_word;
  logic [45:0]  payload_word;
  logic [7:0]   store_parity;

  always_comb begin
    for (int half = 0; half < 8; half++) begin
      store_parity[half] = ^req_data[16*half +: 16];
    end
  end

  assign store_word   = {2'b00, store_parity, req_data};
  assign payload_word = {^req_payload[43:22], ^req_payload[21:0], req_payload};

  // ---------------------------------------------------------------------------
  // Slot events
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] slot_flushed;
  logic [SLOTS-1:0] slot_committed;
  logic [SLOTS-1:0] slot_released;
  logic             load_done;
  logic [4:0]       load_done_slot;
  logic [4:0]       ack_pointer;
  logic             ack_pending;
  logic             ack_now;

  // A flush never reaches the slot of a committed store, which is older than
  // the next bundle to commit.
  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      slot_flushed[position]   = occupied[position] && flushed(bundle[position])
                              && (age_key(bundle[position], origin) >= commit_key);
      slot_committed[position] = commit_apply && occupied[position] && (bundle[position] == next_commit);
      slot_released[position] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (release_valid[bank] && release_owner[bank] == 2'(CLUSTER) && release_slot[bank] == 5'(position)) begin
          slot_released[position] = 1'b1;
        end
      end
    end
  end

  // Acknowledgement of the oldest operation not yet acknowledged. The
  // pointer is the first pending slot, or the tail when none is pending,
  // because every slot after it up to the tail is pending. A load is
  // acknowledged on the edge its response enters the output register. No
  // acknowledgement leaves in a flush cycle, which keeps the flush test off
  // this path and delays a surviving operation's acknowledgement by a cycle.
  assign ack_pending = pending[ack_pointer];
  assign ack_now     = !flush_valid && ack_pending
                    && (done_state[ack_pointer] || (load_done && load_done_slot == ack_pointer));

  logic acknowledged;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      acknowledged <= 1'b0;
    end else begin
      acknowledged <= ack_now;
    end
  end

  assign ack = rst_n && acknowledged;

  logic [BANK_DEPTH-1:0] slot_rst_n;

  assign slot_rst_n = {{(BANK_DEPTH - 1){unit_rst_n}}, rst_n};

  always_ff @(posedge clk) begin
    for (int position = 0; position < BANK_DEPTH; position++) begin
      if (!slot_rst_n[position]) begin
        slot_state[position] <= SLOT_FREE;
      end else if (accept && tail == 5'(position)) begin
        slot_state[position] <= SLOT_BUSY;
      end else if (slot_flushed[position] || slot_released[position]
                || (slot_committed[position] && !slot_store[position])) begin
        slot_state[position] <= SLOT_FREE;
      end else if (ack_now && ack_pointer == 5'(position)) begin
        slot_state[position] <= SLOT_ACKED;
      end else if (slot_state[position] == SLOT_BUSY
                && ((store_done && store_done_slot == 5'(position))
                 || (load_done && load_done_slot == 5'(position)))) begin
        slot_state[position] <= SLOT_DONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < BANK_DEPTH; position++) begin
      if (accept && tail == 5'(position)) begin
        slot_store[position]  <= req_store;
        slot_bundle[position] <= req_bundle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring pointers
  // ---------------------------------------------------------------------------
  // The head skips released slots, including those freed in this cycle. A
  // flush cuts the ring back to its first flushed slot, and the flushed
  // slots always end the ring because a cluster issues bundles in order.
  logic [SLOTS-1:0] staying;
  logic [5:0]       head_search;
  logic [5:0]       flush_search;
  logic [4:0]       head_next;
  logic [4:0]       tail_next;

  assign staying      = occupied & ~slot_released & ~(slot_committed & ~store_kind);
  assign head_search  = first_from(staying, head);
  assign flush_search = first_from(slot_flushed, head);
  assign head_next    = head_search[5] ? head_search[4:0] : tail;
  assign tail_next    = accept ? ring_next(tail) : tail;

  // A flush that takes the pointer's slot, or finds nothing pending, moves
  // the pointer back to the new tail.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ack_pointer <= 5'd0;
    end else if (ack_now) begin
      ack_pointer <= ring_next(ack_pointer);
    end else if (flush_search[5] && (!ack_pending || slot_flushed[ack_pointer])) begin
      ack_pointer <= flush_search[4:0];
    end
  end

  // The ring is full when the tail meets a head that still holds a slot. A
  // flush always frees a slot.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      head <= 5'd0;
      full <= 1'b0;
    end else begin
      head <= head_next;
      if (flush_search[5]) begin
        full <= 1'b0;
      end else begin
        full <= head_search[5] && (accept ? (head_next == ring_next(tail)) : (head_next == tail));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd0;
    end else if (flush_search[5]) begin
      tail <= flush_search[4:0];
    end else begin
      tail <= tail_next;
    end
  end

  // Registered for the oldest-bundle search, which may lag because heads
  // only move forward.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head != tail) || full;
    end
  end

  always_ff @(posedge clk) begin
    head_bundle <= bundle[head];
  end

  // ---------------------------------------------------------------------------
  // Undrained committed stores
  // ---------------------------------------------------------------------------
  logic [5:0] undrained;
  logic       committed_store;
  logic [2:0] drained_here;

  // A cluster has at most one operation of a bundle, so one commit adds at
  // most one store. The drained reports come registered from the drain.
  assign committed_store = (slot_committed & store_kind) != '0;

  always_comb begin
    drained_here = 3'd0;
    for (int bank = 0; bank < 4; bank++) begin
      drained_here = drained_here + 3'(drained_valid[bank] && drained_owner[bank] == 2'(CLUSTER));
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      undrained <= 6'd0;
    end else begin
      undrained <= undrained + 6'(committed_store) - 6'(drained_here);
    end
  end

  assign drain_urgent = undrained > 6'(drain_hwm);

  // ---------------------------------------------------------------------------
  // Owner read register (e5)
  // ---------------------------------------------------------------------------
  logic       read_valid;
  logic [4:0] read_slot;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= owner_read;
    end
  end

  always_ff @(posedge clk) begin
    if (owner_read) begin
      read_slot <= owner_read_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [45:0] data_read_a;
  logic [45:0] data_read_b;
  logic [45:0] data_read_c;
  logic [45:0] payload_read;
  logic        data_write;
  logic        payload_write;
  logic        e6_valid;
  logic [4:0]  e6_slot;

  assign data_write    = accept && req_store;
  assign payload_write = accept && !req_store;

  mob_rf_32x46 u_rf_data0 (
    .clk                (clk),
    .scan_enable        (scan_enable),
    .mbist_mode         (mbist_mode),
    .read_enable        (read_valid),
    .read_address       (read_slot),
    .read_data          (data_read_a),
    .write_enable       (data_write),
    .write_address      (tail),
    .write_data         (store_word[45:0]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  mob_rf_32x46 u_rf_data1 (
    .clk                (clk),
    .scan_enable        (scan_enable),
    .mbist_mode         (mbist_mode),
    .read_enable        (read_valid),
    .read_address       (read_slot),
    .read_data          (data_read_b),
    .write_enable       (data_write),
    .write_address      (tail),
    .write_data         (store_word[91:46]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  mob_rf_32x46 u_rf_data2 (
    .clk                (clk),
    .scan_enable        (scan_enable),
    .mbist_mode         (mbist_mode),
    .read_enable        (read_valid),
    .read_address       (read_slot),
    .read_data          (data_read_c),
    .write_enable       (data_write),
    .write_address      (tail),
    .write_data         (store_word[137:92]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  mob_rf_32x46 u_rf_payload (
    .clk                (clk),
    .scan_enable        (scan_enable),
    .mbist_mode         (mbist_mode),
    .read_enable        (e6_valid),
    .read_address       (e6_slot),
    .read_data          (payload_read),
    .write_enable       (payload_write),
    .write_address      (tail),
    .write_data         (payload_word),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  assign store_read_data = {data_read_c[43:0], data_read_b, data_read_a};
  assign bist_read_data  = {payload_read, data_read_c, data_read_b, data_read_a};

  // ---------------------------------------------------------------------------
  // e5: load result
  // ---------------------------------------------------------------------------
  logic        e5_valid;
  logic [1:0]  e5_status;
  logic [2:0]  e5_cause;
  logic [1:0]  e5_owner;
  logic [4:0]  e5_slot;
  logic [5:0]  e5_bundle;
  logic [19:0] e5_address;
  logic        e5_live;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      e5_status  <= result_status;
      e5_cause   <= result_cause;
      e5_owner   <= result_owner;
      e5_slot    <= result_slot;
      e5_bundle  <= result_bundle;
      e5_address <= result_address;
    end
  end

  assign e5_live = e5_valid && !flushed(e5_bundle);

  // Replay found by the search or the read-port arbitration. The replay unit
  // clears a flushed bundle's flag in the cycle it would set it, so the
  // events need no flush test.
  assign early_event_valid   = e5_valid && (e5_status == STATUS_REPLAY);
  assign early_event_bundle  = e5_bundle;
  assign early_event_cause   = e5_cause;
  assign early_event_address = e5_address;

  // ---------------------------------------------------------------------------
  // e6: macro read address
  // ---------------------------------------------------------------------------
  logic [1:0]  e6_status;
  logic [1:0]  e6_owner;
  logic [5:0]  e6_bundle;
  logic [19:0] e6_address;
  logic        e6_live;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      e6_valid <= 1'b0;
    end else begin
      e6_valid <= e5_live;
    end
  end

  always_ff @(posedge clk) begin
    if (e5_live) begin
      e6_status  <= e5_status;
      e6_owner   <= e5_owner;
      e6_slot    <= e5_slot;
      e6_bundle  <= e5_bundle;
      e6_address <= e5_address;
    end
  end

  // The forward data register loads for a flushed load too, which does no
  // harm and keeps the flush test off its enable.
  assign e6_live         = e6_valid && !flushed(e6_bundle);
  assign forward_capture = e6_valid && (e6_status == STATUS_FORWARD);
  assign forward_owner   = e6_owner;

  // ---------------------------------------------------------------------------
  // e7: forward data and payload read
  // ---------------------------------------------------------------------------
  logic        e7_valid;
  logic [1:0]  e7_status;
  logic [4:0]  e7_slot;
  logic [5:0]  e7_bundle;
  logic [19:0] e7_address;
  logic        e7_live;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      e7_valid <= 1'b0;
    end else begin
      e7_valid <= e6_live;
    end
  end

  always_ff @(posedge clk) begin
    if (e6_live) begin
      e7_status  <= e6_status;
      e7_slot    <= e6_slot;
      e7_bundle  <= e6_bundle;
      e7_address <= e6_address;
    end
  end

  assign e7_live = e7_valid && !flushed(e7_bundle);

  // Parity
  logic data_error;
  logic payload_error;
  logic parity_error;

  always_comb begin
    data_error = 1'b0;
    for (int half = 0; half < 8; half++) begin
      if (^{forward_data[128+half], forward_data[16*half +: 16]}) begin
        data_error = 1'b1;
      end
    end
  end

  assign payload_error = (^{payload_read[44], payload_read[21:0]}) || (^{payload_read[45], payload_read[43:22]});
  assign parity_error  = ((e7_status == STATUS_FORWARD) && data_error)
                      || ((e7_status != STATUS_REPLAY) && payload_error);

  // ---------------------------------------------------------------------------
  // e8: output register
  // ---------------------------------------------------------------------------
  // A held response of a committed load is never withdrawn. The age test
  // alone cannot show it, because the key of a committed bundle wraps once
  // the origin passes it, so the commit of the held load's bundle is kept in
  // out_committed until the next response is taken.
  logic        out_valid;
  logic        out_committed;
  logic [5:0]  out_bundle;
  logic        withdraw;
  logic        shown;
  logic        busy;
  logic        take;
  logic        dropped;
  logic [1:0]  final_status;

  assign withdraw     = out_valid && !out_committed && flushed(out_bundle)
                     && (age_key(out_bundle, origin) >= commit_key);
  assign shown        = out_valid && !withdraw;
  assign busy         = shown && !rsp_ready;
  assign take         = e7_live && !busy;
  assign dropped      = e7_live && busy;
  assign final_status = parity_error ? STATUS_REPLAY : e7_status;

  assign load_done      = take && (final_status != STATUS_REPLAY);
  assign load_done_slot = e7_slot;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      out_valid  <= 1'b0;
      rsp_status <= STATUS_NO_MATCH;
    end else if (take) begin
      out_valid  <= 1'b1;
      rsp_status <= final_status;
    end else if (withdraw || (shown && rsp_ready)) begin
      out_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n || take) begin
      out_committed <= 1'b0;
    end else if (commit_apply && out_valid && (out_bundle == next_commit)) begin
      out_committed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_bundle  <= e7_bundle;
      rsp_payload <= payload_read[43:0];
    end
    if (take && final_status == STATUS_FORWARD) begin
      rsp_data <= forward_data[127:0];
    end
  end

  assign rsp_valid = rst_n && shown;

  // Late replay record: parity error or dropped response of a load that
  // the search had answered forward or no-match
  logic        late_valid;
  logic [5:0]  late_bundle;
  logic [2:0]  late_cause;
  logic [19:0] late_address;
  logic        late_now;

  assign late_now = e7_live && (e7_status != STATUS_REPLAY) && (parity_error || dropped);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      late_valid      <= 1'b0;
      replay_counted  <= 1'b0;
      forward_counted <= 1'b0;
    end else begin
      late_valid      <= late_now;
      replay_counted  <= e7_live && (dropped || final_status == STATUS_REPLAY);
      forward_counted <= take && (final_status == STATUS_FORWARD);
    end
  end

  always_ff @(posedge clk) begin
    if (late_now) begin
      late_bundle  <= e7_bundle;
      late_cause   <= dropped ? CAUSE_DROPPED : CAUSE_PARITY;
      late_address <= e7_address;
    end
  end

  assign late_event_valid   = late_valid;
  assign late_event_bundle  = late_bundle;
  assign late_event_cause   = late_cause;
  assign late_event_address = late_address;

endmodule
