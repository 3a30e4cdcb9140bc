// ===========================================================================
// mob_replay.sv : replay flags, oldest report and record macros
// ===========================================================================

module mob_replay (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  mbist_mode,

  // ordering state
  input  logic [5:0]            oldest,
  input  logic                  sq_commit_valid,
  input  logic [5:0]            sq_commit_bundle,
  input  logic                  sq_flush_valid,
  input  logic [5:0]            sq_flush_bundle,

  // violations found by the banks
  input  logic [3:0]            violation_valid,
  input  logic [3:0][5:0]       violation_bundle,
  input  logic [3:0][1:0]       violation_cluster,
  input  logic [3:0][1:0]       violation_store_cluster,
  input  logic [3:0][5:0]       violation_store_bundle,
  input  logic [3:0][19:0]      violation_address,

  // load replays per cluster, from the search and from the output register
  input  logic [3:0]            early_valid,
  input  logic [3:0][5:0]       early_bundle,
  input  logic [3:0][2:0]       early_cause,
  input  logic [3:0][19:0]      early_address,
  input  logic [3:0]            late_valid,
  input  logic [3:0][5:0]       late_bundle,
  input  logic [3:0][2:0]       late_cause,
  input  logic [3:0][19:0]      late_address,

  // sequencer report
  output logic                  sq_replay_valid,
  output logic [5:0]            sq_replay_bundle,

  // record read
  input  logic [7:0]            replay_select,
  input  logic                  replay_select_write,
  output logic [31:0]           replay_record,

  // BIST
  input  logic                  bist_read_enable,
  input  logic [5:0]            bist_read_address,
  input  logic                  bist_write_enable,
  input  logic [5:0]            bist_write_address,
  input  logic [63:0]           bist_write_data,
  output logic [127:0]          bist_read_data
);

  localparam logic [2:0] CAUSE_VIOLATION = 3'd5;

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

  assign next_commit_next = next_commit + 6'(commit_apply);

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

  function automatic logic [6:0] lowest_set_wide(input logic [63:0] vector);
    logic [5:0] lower;
    logic [5:0] upper;
    lower = lowest_set(vector[31:0]);
    upper = lowest_set(vector[63:32]);
    return {lower[5] || upper[5], lower[5] ? {1'b0, lower[4:0]} : {1'b1, upper[4:0]}};
  endfunction

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  // Twelve sources: a violation from each bank, and per cluster a replay
  // from the search and a parity error or dropped response from the
  // output register. An event of a bundle flushed in this cycle sets a flag
  // that the flush clears at once.
  localparam int SOURCES = 12;

  logic [SOURCES-1:0]       event_valid;
  logic [SOURCES-1:0][5:0]  event_bundle;
  logic [SOURCES-1:0][1:0]  event_cluster;
  logic [SOURCES-1:0][31:0] event_field;
  logic [SOURCES-1:0]       event_macro;
  logic [SOURCES-1:0]       event_upper;

  for (genvar source = 0; source < SOURCES; source++) begin : g_event
    assign event_macro[source] = event_cluster[source][1];
    assign event_upper[source] = event_cluster[source][0];
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      event_valid[bank]   = violation_valid[bank];
      event_bundle[bank]  = violation_bundle[bank];
      event_cluster[bank] = violation_cluster[bank];
      event_field[bank]   = {1'b1, CAUSE_VIOLATION, violation_store_cluster[bank],
                             violation_store_bundle[bank], violation_address[bank]};
    end
    for (int cluster = 0; cluster < 4; cluster++) begin
      event_valid[4+cluster]   = early_valid[cluster];
      event_bundle[4+cluster]  = early_bundle[cluster];
      event_cluster[4+cluster] = 2'(cluster);
      event_field[4+cluster]   = {1'b1, early_cause[cluster], 8'd0, early_address[cluster]};
      event_valid[8+cluster]   = late_valid[cluster];
      event_bundle[8+cluster]  = late_bundle[cluster];
      event_cluster[8+cluster] = 2'(cluster);
      event_field[8+cluster]   = {1'b1, late_cause[cluster], 8'd0, late_address[cluster]};
    end
  end

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------
  logic [63:0] flag;
  logic [63:0] flag_set;
  logic [63:0] flag_clear;
  logic [63:0] flag_kept;

  always_comb begin
    flag_set = 64'd0;
    for (int source = 0; source < SOURCES; source++) begin
      if (event_valid[source]) begin
        flag_set[event_bundle[source]] = 1'b1;
      end
    end
    for (int number = 0; number < 64; number++) begin
      flag_clear[number] = (flush_valid && age_key(6'(number), origin) >= flush_key)
                        || (commit_apply && 6'(number) == next_commit);
    end
  end

  assign flag_kept = flag & ~flag_clear;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      flag <= 64'd0;
    end else begin
      flag <= (flag | flag_set) & ~flag_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest flagged bundle
  // ---------------------------------------------------------------------------
  // The first flag at or after the origin, else the first from bundle 0. The
  // report leaves out the bundles cleared in the same cycle, so a flushed
  // bundle is gone from the port by the sq_flush_done cycle.
  logic [63:0] flag_upper;
  logic [6:0]  upper_search;
  logic [6:0]  whole_search;
  logic        report_valid;

  always_comb begin
    for (int number = 0; number < 64; number++) begin
      flag_upper[number] = flag_kept[number] && (6'(number) >= origin);
    end
  end

  assign upper_search = lowest_set_wide(flag_upper);
  assign whole_search = lowest_set_wide(flag_kept);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      report_valid     <= 1'b0;
      sq_replay_bundle <= 6'd0;
    end else begin
      report_valid     <= whole_search[6];
      sq_replay_bundle <= upper_search[6] ? upper_search[5:0] : whole_search[5:0];
    end
  end

  assign sq_replay_valid = rst_n && report_valid;

  // ---------------------------------------------------------------------------
  // Record writes
  // ---------------------------------------------------------------------------
  // Each macro holds two clusters and takes one write per cycle, the event
  // of the oldest bundle. The pick is registered and written on the next
  // edge, unless its bundle clears in that cycle. The first write of a bundle
  // since its flag was cleared writes the whole word, so the other cluster's
  // field reads zero.
  logic [1:0][63:0]  written;
  logic [1:0]        record_pending;
  logic [1:0][5:0]   record_bundle;
  logic [1:0][31:0]  record_field;
  logic [1:0]        record_upper;
  logic [1:0]        record_write;
  logic [1:0][5:0]   record_address;
  logic [1:0][63:0]  record_data;
  logic [1:0][63:0]  record_mask;

  for (genvar macro = 0; macro < 2; macro++) begin : g_record
    logic [7:0]       leaf_valid;
    logic [7:0][3:0]  leaf_source;
    logic [7:0][6:0]  leaf_key;
    logic [7:0]       leaf_flushed;
    logic [7:0]       leaf_winner;
    logic             pick_found;
    logic [5:0]       pick_bundle;
    logic [31:0]      pick_field;
    logic             pick_upper;

    // Ties go to the lower leaf, so exactly one leaf wins. A flushed event is
    // younger than every event that survives, so it only wins when every
    // event is flushed, and then nothing is written.
    always_comb begin
      for (int leaf = 0; leaf < 8; leaf++) begin
        if (leaf < 4) begin
          leaf_source[leaf] = 4'(leaf);
        end else begin
          leaf_source[leaf] = 4'(4 + 2 * macro + (leaf - 4) % 2 + 4 * ((leaf - 4) / 2));
        end
        leaf_valid[leaf]   = event_valid[leaf_source[leaf]] && (event_macro[leaf_source[leaf]] == 1'(macro));
        leaf_key[leaf]     = age_key(event_bundle[leaf_source[leaf]], origin);
        leaf_flushed[leaf] = flush_valid && (leaf_key[leaf] >= flush_key);
      end
      for (int leaf = 0; leaf < 8; leaf++) begin
        leaf_winner[leaf] = leaf_valid[leaf];
        for (int other = 0; other < 8; other++) begin
          if (other < leaf && leaf_valid[other] && leaf_key[other] <= leaf_key[leaf]) begin
            leaf_winner[leaf] = 1'b0;
          end
          if (other > leaf && leaf_valid[other] && leaf_key[other] < leaf_key[leaf]) begin
            leaf_winner[leaf] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      pick_bundle = 6'd0;
      pick_field  = 32'd0;
      pick_upper  = 1'b0;
      for (int leaf = 0; leaf < 8; leaf++) begin
        pick_bundle = pick_bundle | (event_bundle[leaf_source[leaf]] & {6{leaf_winner[leaf]}});
        pick_field  = pick_field | (event_field[leaf_source[leaf]] & {32{leaf_winner[leaf]}});
        pick_upper  = pick_upper | (event_upper[leaf_source[leaf]] && leaf_winner[leaf]);
      end
      pick_found = (leaf_valid != 8'd0) && ((leaf_winner & leaf_flushed) == 8'd0);
    end

    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        record_pending[macro] <= 1'b0;
      end else begin
        record_pending[macro] <= pick_found;
      end
    end

    always_ff @(posedge clk) begin
      if (pick_found) begin
        record_bundle[macro] <= pick_bundle;
        record_field[macro]  <= pick_field;
        record_upper[macro]  <= pick_upper;
      end
    end

    assign record_write[macro]   = record_pending[macro] && !flag_clear[record_bundle[macro]];
    assign record_address[macro] = record_bundle[macro];
    assign record_data[macro]    = record_upper[macro] ? {record_field[macro], 32'd0}
                                                       : {32'd0, record_field[macro]};
    assign record_mask[macro]    = !written[macro][record_address[macro]] ? {64{1'b1}}
                                 : record_upper[macro] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        written[macro] <= 64'd0;
      end else begin
        for (int number = 0; number < 64; number++) begin
          if (flag_clear[number]) begin
            written[macro][number] <= 1'b0;
          end else if (record_write[macro] && record_address[macro] == 6'(number)) begin
            written[macro][number] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record read
  // ---------------------------------------------------------------------------
  logic [1:0]       read_enable;
  logic [1:0][63:0] read_data;
  logic             read_pending;
  logic             read_upper;
  logic             read_macro;
  logic             read_written;
  logic [63:0]      written_selected;
  logic [63:0]      read_selected;

  assign written_selected = replay_select[7] ? written[1] : written[0];
  assign read_selected    = read_macro ? read_data[1] : read_data[0];

  always_comb begin
    read_enable[0] = replay_select_write && !replay_select[7];
    read_enable[1] = replay_select_write && replay_select[7];
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= replay_select_write;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_select_write) begin
      read_upper   <= replay_select[6];
      read_macro   <= replay_select[7];
      read_written <= written_selected[replay_select[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      replay_record <= 32'd0;
    end else if (read_pending) begin
      if (!read_written) begin
        replay_record <= 32'd0;
      end else if (read_upper) begin
        replay_record <= read_selected[63:32];
      end else begin
        replay_record <= read_selected[31:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  mob_rf_64x64 u_rf_record0 (
    .clk                (clk),
    .scan_enable        (scan_enable),
    .mbist_mode         (mbist_mode),
    .read_enable        (read_enable[0]),
    .read_address       (replay_select[5:0]),
    .read_data          (read_data[0]),
    .write_enable       (record_write[0]),
    .write_address      (record_address[0]),
    .write_data         (record_data[0]),
    .write_mask         (record_mask[0]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  mob_rf_64x64 u_rf_record1 (
    .clk                (clk),
    .scan_enable        (scan_enable),
    .mbist_mode         (mbist_mode),
    .read_enable        (read_enable[1]),
    .read_address       (replay_select[5:0]),
    .read_data          (read_data[1]),
    .write_enable       (record_write[1]),
    .write_address      (record_address[1]),
    .write_data         (record_data[1]),
    .write_mask         (record_mask[1]),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  assign bist_read_data = {read_data[1], read_data[0]};

endmodule
