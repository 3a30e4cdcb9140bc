// ===========================================================================
// cobar_mob_tb.sv : self-checking testbench of the memory-order buffer
// ===========================================================================

`timescale 1ns / 1ps

module cobar_mob_tb;

  import mob_ref_model::*;

  // =========================================================================
  // Register map
  // =========================================================================
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_CONFIG          = 12'h004;
  localparam bit [11:0] REG_STATUS          = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE      = 12'h00C;
  localparam bit [11:0] REG_BIST_CONTROL    = 12'h010;
  localparam bit [11:0] REG_BIST_STATUS     = 12'h014;
  localparam bit [11:0] REG_BIST_FAIL       = 12'h018;
  localparam bit [11:0] REG_BIST_CYCLES     = 12'h01C;
  localparam bit [11:0] REG_REPLAY_COUNT    = 12'h020;
  localparam bit [11:0] REG_VIOLATION_COUNT = 12'h024;
  localparam bit [11:0] REG_FORWARD_COUNT   = 12'h028;
  localparam bit [11:0] REG_REPLAY_SELECT   = 12'h030;
  localparam bit [11:0] REG_REPLAY_RECORD   = 12'h034;

  localparam bit [31:0] ID_VALUE       = 32'h4D4F_4201;
  localparam bit [31:0] CONFIG_RESET   = 32'd24;
  localparam bit [1:0]  RESP_OKAY      = 2'b00;
  localparam bit [1:0]  RESP_SLVERR    = 2'b10;

  localparam int CAUSE_PARTIAL   = 1;
  localparam int CAUSE_PORT      = 2;
  localparam int CAUSE_PARITY    = 3;
  localparam int CAUSE_DROPPED   = 4;
  localparam int CAUSE_VIOLATION = 5;
  localparam int CAUSE_NO_ENTRY  = 6;

  localparam int GEN_NONE     = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_CONFLICT = 2;
  localparam int GEN_RANDOM   = 3;

  // Bundles the bench keeps outstanding from the oldest held bundle. One
  // short of the 64 allowed, so the 6-bit report never aliases.
  localparam int WINDOW = 63;

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  real  period_ns = 1.111;
  real  high_ns;
  real  low_ns;
  real  drive_ns;
  real  sample_ns;

  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;

  initial begin : clock_generator
    string text;

    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    high_ns   = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns    = period_ns - high_ns;
    drive_ns  = $floor(period_ns * 250.0 + 0.5) / 1000.0;
    sample_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;

    // axi_clk is clk divided by two, rising with every other clk edge
    forever begin
      #(low_ns);
      axi_clk = ~axi_clk;
      clk     = 1'b1;
      #(high_ns);
      clk     = 1'b0;
    end
  end

  // =========================================================================
  // Design ports
  // =========================================================================
  logic         req_valid   [4];
  logic         req_ready   [4];
  logic         req_store   [4];
  logic [27:0]  req_addr    [4];
  logic [15:0]  req_be      [4];
  logic [5:0]   req_bundle  [4];
  logic [127:0] req_data    [4];
  logic [43:0]  req_payload [4];
  logic         rsp_valid   [4];
  logic         rsp_ready   [4];
  logic [1:0]   rsp_status  [4];
  logic [127:0] rsp_data    [4];
  logic [43:0]  rsp_payload [4];

  logic         dc_valid    [4];
  logic         dc_ready    [4];
  logic [27:0]  dc_addr     [4];
  logic [15:0]  dc_be       [4];
  logic [127:0] dc_data     [4];
  logic         dc_poison   [4];

  logic         sq_commit_valid;
  logic [5:0]   sq_commit_bundle;
  logic         sq_flush_valid;
  logic [5:0]   sq_flush_bundle;
  logic [3:0]   sq_ack;
  logic         sq_replay_valid;
  logic [5:0]   sq_replay_bundle;
  logic [5:0]   sq_oldest_bundle;
  logic         sq_flush_done;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_enable = 1'b0;
  logic         mbist_mode  = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;
  logic         irq;

  cobar_mob dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),

    .cl0_req_valid    (req_valid[0]),
    .cl0_req_ready    (req_ready[0]),
    .cl0_req_store    (req_store[0]),
    .cl0_req_addr     (req_addr[0]),
    .cl0_req_be       (req_be[0]),
    .cl0_req_bundle   (req_bundle[0]),
    .cl0_req_data     (req_data[0]),
    .cl0_req_payload  (req_payload[0]),
    .cl0_rsp_valid    (rsp_valid[0]),
    .cl0_rsp_ready    (rsp_ready[0]),
    .cl0_rsp_status   (rsp_status[0]),
    .cl0_rsp_data     (rsp_data[0]),
    .cl0_rsp_payload  (rsp_payload[0]),

    .cl1_req_valid    (req_valid[1]),
    .cl1_req_ready    (req_ready[1]),
    .cl1_req_store    (req_store[1]),
    .cl1_req_addr     (req_addr[1]),
    .cl1_req_be       (req_be[1]),
    .cl1_req_bundle   (req_bundle[1]),
    .cl1_req_data     (req_data[1]),
    .cl1_req_payload  (req_payload[1]),
    .cl1_rsp_valid    (rsp_valid[1]),
    .cl1_rsp_ready    (rsp_ready[1]),
    .cl1_rsp_status   (rsp_status[1]),
    .cl1_rsp_data     (rsp_data[1]),
    .cl1_rsp_payload  (rsp_payload[1]),

    .cl2_req_valid    (req_valid[2]),
    .cl2_req_ready    (req_ready[2]),
    .cl2_req_store    (req_store[2]),
    .cl2_req_addr     (req_addr[2]),
    .cl2_req_be       (req_be[2]),
    .cl2_req_bundle   (req_bundle[2]),
    .cl2_req_data     (req_data[2]),
    .cl2_req_payload  (req_payload[2]),
    .cl2_rsp_valid    (rsp_valid[2]),
    .cl2_rsp_ready    (rsp_ready[2]),
    .cl2_rsp_status   (rsp_status[2]),
    .cl2_rsp_data     (rsp_data[2]),
    .cl2_rsp_payload  (rsp_payload[2]),

    .cl3_req_valid    (req_valid[3]),
    .cl3_req_ready    (req_ready[3]),
    .cl3_req_store    (req_store[3]),
    .cl3_req_addr     (req_addr[3]),
    .cl3_req_be       (req_be[3]),
    .cl3_req_bundle   (req_bundle[3]),
    .cl3_req_data     (req_data[3]),
    .cl3_req_payload  (req_payload[3]),
    .cl3_rsp_valid    (rsp_valid[3]),
    .cl3_rsp_ready    (rsp_ready[3]),
    .cl3_rsp_status   (rsp_status[3]),
    .cl3_rsp_data     (rsp_data[3]),
    .cl3_rsp_payload  (rsp_payload[3]),

    .dc0_valid        (dc_valid[0]),
    .dc0_ready        (dc_ready[0]),
    .dc0_addr         (dc_addr[0]),
    .dc0_be           (dc_be[0]),
    .dc0_data         (dc_data[0]),
    .dc0_poison       (dc_poison[0]),

    .dc1_valid        (dc_valid[1]),
    .dc1_ready        (dc_ready[1]),
    .dc1_addr         (dc_addr[1]),
    .dc1_be           (dc_be[1]),
    .dc1_data         (dc_data[1]),
    .dc1_poison       (dc_poison[1]),

    .dc2_valid        (dc_valid[2]),
    .dc2_ready        (dc_ready[2]),
    .dc2_addr         (dc_addr[2]),
    .dc2_be           (dc_be[2]),
    .dc2_data         (dc_data[2]),
    .dc2_poison       (dc_poison[2]),

    .dc3_valid        (dc_valid[3]),
    .dc3_ready        (dc_ready[3]),
    .dc3_addr         (dc_addr[3]),
    .dc3_be           (dc_be[3]),
    .dc3_data         (dc_data[3]),
    .dc3_poison       (dc_poison[3]),

    .sq_commit_valid  (sq_commit_valid),
    .sq_commit_bundle (sq_commit_bundle),
    .sq_flush_valid   (sq_flush_valid),
    .sq_flush_bundle  (sq_flush_bundle),
    .sq_ack           (sq_ack),
    .sq_replay_valid  (sq_replay_valid),
    .sq_replay_bundle (sq_replay_bundle),
    .sq_oldest_bundle (sq_oldest_bundle),
    .sq_flush_done    (sq_flush_done),

    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),

    .scan_enable      (scan_enable),
    .mbist_mode       (mbist_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .irq              (irq)
  );

  // =========================================================================
  // Bench state
  // =========================================================================
  string       test_name;
  int          seed;
  bit [63:0]   random_state;
  int          cycle;
  int          cycle_limit;
  mob_ref      model;

  // traffic and port behaviour
  int          gen_mode;
  int          gen_limit;
  int          gen_tag;
  int          idle_percent       [4];
  int          rsp_ready_percent  [4];
  bit          rsp_ready_forced   [4];
  bit          rsp_ready_value    [4];
  int          dc_ready_percent   [4];
  bit          dc_hold            [4];
  int          dc_grant           [4];
  int          dc_burst_left      [4];
  int          dc_burst_permille;
  bit          cluster_hold       [4];
  bit          reset_garbage;

  // sequencer
  bit          auto_commit;
  bit          auto_flush;
  bit          auto_reissue;
  int          commit_limit;
  int          random_flush_permille;
  bit          force_commit;
  bit [5:0]    force_commit_bundle;
  bit          force_flush;
  int          force_flush_bundle;
  bit          drove_commit;
  bit          drove_commit_legal;
  bit          drove_flush;
  int          drove_flush_bundle;
  int          next_commit;
  int          gen_next;
  int          last_flush_cycle;
  int          last_flush_bundle;
  int          flushes;
  int          commit_errors_driven;
  mob_op       bundle_ops [int][$];
  mob_op       templates  [int][$];
  int unsigned next_id;

  // cluster side
  mob_op       pending    [4][$];
  mob_op       presented  [4];
  mob_op       inreg      [4];
  mob_op       ackq       [4][$];
  mob_op       rspq       [4][$];
  bit          rsp_busy   [4];
  mob_op       rsp_shown  [4];
  logic [1:0]  held_status  [4];
  logic [127:0] held_data   [4];
  logic [43:0] held_payload [4];

  // banks
  mob_op       bank_loads [4][$];
  mob_op       violation_checks [$];
  mob_op       replay_expect [$];
  int          replay_deadline [$];

  // cache
  bit [127:0]  cache        [bit [27:0]];
  bit [15:0]   cache_poison [bit [27:0]];
  bit          dc_busy      [4];
  logic [27:0] dc_held_addr [4];
  logic [15:0] dc_held_be   [4];
  logic [127:0] dc_held_data [4];
  logic        dc_held_poison [4];

  // reports seen on the sequencer port
  int          oldest_abs;
  bit          replay_seen;
  int          replay_seen_abs;
  int          replay_seen_cycle;
  int          max_accepted_bundle;

  // reset tracking
  bit          rst_was_low;
  int          rst_release_cycle;
  int          rst_low_left;
  int          axi_rst_low_left;
  bit          axi_phase_high;

  // statistics
  int          accepted_ops;
  int          committed_ops;
  int          forwards_seen;
  int          replays_seen;
  int          drops_seen;
  int          flushed_at_output;
  int          violations_certain;
  int          violations_possible;
  int          poison_writes;
  int          last_progress_cycle;
  int          stall_limit;

  // =========================================================================
  // Reporting
  // =========================================================================
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // =========================================================================
  // Pseudo-random numbers
  // =========================================================================
  // An own generator keeps the stimulus identical on every simulator and
  // netlist, whatever state $urandom starts from.
  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic bit [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic bit [27:0] line_addr(int tag, int bank);
    return {tag[25:0], bank[1:0]};
  endfunction

  // =========================================================================
  // Cache model
  // =========================================================================
  function automatic bit [127:0] cache_read(bit [27:0] addr);
    if (cache.exists(addr)) begin
      return cache[addr];
    end
    return mob_ref::initial_line(addr);
  endfunction

  function automatic void cache_write(bit [27:0] addr, bit [15:0] be, bit [127:0] data, bit poison);
    bit [127:0] mask;
    mask        = mob_ref::byte_mask(be);
    cache[addr] = (cache_read(addr) & ~mask) | (data & mask);
    if (!cache_poison.exists(addr)) begin
      cache_poison[addr] = '0;
    end
    cache_poison[addr] = poison ? (cache_poison[addr] | be) : (cache_poison[addr] & ~be);
  endfunction

  // =========================================================================
  // Operations and bundles
  // =========================================================================
  function automatic mob_op make_live(mob_op request);
    mob_op op;
    op                = request.copy_request();
    op.id             = next_id++;
    op.payload        = {12'(rand32()), op.id};
    op.expect_status  = request.expect_status;
    op.source_cluster = request.source_cluster;
    op.expect_poison  = request.expect_poison;
    return op;
  endfunction

  // A template is kept per bundle so a flushed bundle can be reissued.
  function automatic mob_op add_op(int bundle, int cluster, bit store, bit [27:0] addr, bit [15:0] be,
                                   bit [127:0] data);
    mob_op request;
    mob_op op;
    request         = new();
    request.cluster = cluster;
    request.store   = store;
    request.addr    = addr;
    request.be      = be;
    request.bundle  = bundle;
    request.data    = data;
    templates[bundle].push_back(request);
    op = make_live(request);
    bundle_ops[bundle].push_back(op);
    pending[cluster].push_back(op);
    if (gen_next <= bundle) begin
      gen_next = bundle + 1;
    end
    return op;
  endfunction

  function automatic mob_op add_load(int bundle, int cluster, bit [27:0] addr, bit [15:0] be);
    return add_op(bundle, cluster, 1'b0, addr, be, rand128());
  endfunction

  function automatic mob_op add_store(int bundle, int cluster, bit [27:0] addr, bit [15:0] be,
                                      bit [127:0] data);
    return add_op(bundle, cluster, 1'b1, addr, be, data);
  endfunction

  // Live operation of a bundle and cluster, after any reissue
  function automatic mob_op live_op(int bundle, int cluster);
    if (bundle_ops.exists(bundle)) begin
      foreach (bundle_ops[bundle][i]) begin
        if (bundle_ops[bundle][i].cluster == cluster) begin
          return bundle_ops[bundle][i];
        end
      end
    end
    return null;
  endfunction

  function automatic int modulo64(int value);
    return ((value % 64) + 64) % 64;
  endfunction

  // Absolute bundle of a 6-bit number, at or after base
  function automatic int resolve_bundle(bit [5:0] number, int base);
    return base + modulo64(int'(number) - base);
  endfunction

  function automatic void drop_from(ref mob_op queue[$], input mob_op op);
    for (int i = 0; i < queue.size(); i++) begin
      if (queue[i] == op) begin
        queue.delete(i);
        return;
      end
    end
  endfunction

  function automatic bit bundle_complete(int bundle);
    if (bundle >= gen_next) begin
      return 1'b0;
    end
    if (!bundle_ops.exists(bundle)) begin
      return 1'b1;
    end
    foreach (bundle_ops[bundle][i]) begin
      mob_op op;
      op = bundle_ops[bundle][i];
      if (!op.accepted || !op.acked) begin
        return 1'b0;
      end
      if (!op.store && (!op.responded || op.status == STATUS_REPLAY)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit bundle_flagged(int bundle);
    return replay_seen && replay_seen_abs <= bundle;
  endfunction

  function automatic int oldest_undrained();
    int oldest;
    oldest = next_commit;
    for (int bank = 0; bank < 4; bank++) begin
      if (model.drain_queue[bank].size() > 0 && model.drain_queue[bank][0].bundle < oldest) begin
        oldest = model.drain_queue[bank][0].bundle;
      end
    end
    return oldest;
  endfunction

  function automatic bit work_pending();
    if (next_commit < gen_next || model.undrained() != 0) begin
      return 1'b1;
    end
    for (int c = 0; c < 4; c++) begin
      if (pending[c].size() != 0 || presented[c] != null || inreg[c] != null ||
          ackq[c].size() != 0 || rspq[c].size() != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // =========================================================================
  // Traffic generators
  // =========================================================================
  // Workload: every cluster every cycle, the four on four different banks,
  // every line used once. Three operations in eight are stores, spread so
  // that each bank gets three stores in eight cycles, never two in a row.
  localparam bit [3:0] STORE_BANKS [8] = '{4'b0001, 4'b0110, 4'b1000, 4'b0011,
                                           4'b0100, 4'b1001, 4'b0010, 4'b1100};
  int store_tag [int];

  function automatic void generate_workload(int bundle, bit conflict);
    for (int c = 0; c < 4; c++) begin
      int        bank;
      int        tag;
      bit        store;
      bit [15:0] be;
      mob_op     op;

      bank  = (c + bundle) % 4;
      store = STORE_BANKS[bundle % 8][bank];
      tag   = gen_tag++;
      be    = (conflict || chance(75)) ? 16'hFFFF : 16'(rand32() | 1);
      if (store) begin
        store_tag[4 * bundle + c] = tag;
      end

      // Conflict: two loads of one bundle forward from cluster 2's stores
      // every eighth bundle, and one load every other fourth bundle.
      if (conflict && bundle >= 8 && bundle % 8 == 0 && c == 2) begin
        tag = store_tag[4 * (bundle - 4) + 2];
        be  = 16'h00FF;
      end else if (conflict && bundle >= 8 && bundle % 8 == 0 && c == 3) begin
        tag = store_tag[4 * (bundle - 3) + 2];
        be  = 16'hFF00;
      end else if (conflict && bundle >= 8 && bundle % 8 == 4 && c == 1) begin
        tag = store_tag[4 * (bundle - 1) + 2];
        be  = 16'h0FF0;
      end
      op = add_op(bundle, c, store, line_addr(tag, bank), be, rand128());
      if (tag != gen_tag - 1) begin
        op.source_cluster = 2;
        templates[bundle][templates[bundle].size() - 1].source_cluster = 2;
      end
    end
  endfunction

  // Random: a few lines per bank so that operations overlap often.
  function automatic bit [15:0] random_be();
    case (urange(0, 7))
      0, 1:    return 16'hFFFF;
      2:       return 16'h00FF << (8 * urange(0, 1));
      3:       return 16'h000F << (4 * urange(0, 3));
      4:       return 16'h0001 << urange(0, 15);
      5:       return 16'h0003 << (2 * urange(0, 7));
      default: return 16'(rand32() | (1 << urange(0, 15)));
    endcase
  endfunction

  function automatic void generate_random(int bundle);
    for (int c = 0; c < 4; c++) begin
      if (chance(80)) begin
        bit [27:0] addr;
        addr = line_addr(urange(0, 3), urange(0, 3));
        void'(add_op(bundle, c, chance(40), addr, random_be(), rand128()));
      end
    end
  endfunction

  function automatic void generate_traffic();
    while (gen_mode != GEN_NONE && gen_next < gen_limit && gen_next < next_commit + 80) begin
      int bundle;
      bundle = gen_next;
      case (gen_mode)
        GEN_WORKLOAD: generate_workload(bundle, 1'b0);
        GEN_CONFLICT: generate_workload(bundle, 1'b1);
        default:      generate_random(bundle);
      endcase
      if (gen_next <= bundle) begin
        gen_next = bundle + 1;
      end
    end
  endfunction

  // =========================================================================
  // Drive, a quarter period after the rising edge
  // =========================================================================
  function automatic bit can_present(mob_op op);
    if (cycle < op.not_before) begin
      return 1'b0;
    end
    if (op.bundle > oldest_abs + WINDOW - 1) begin
      return 1'b0;
    end
    // no operation of a flushed bundle until the flush is done
    if (cycle <= last_flush_cycle + 2 && op.bundle >= last_flush_bundle) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drive_resets();
    if (rst_low_left > 0) begin
      rst_n = 1'b0;
      rst_low_left--;
    end else begin
      rst_n = 1'b1;
    end
    if (axi_phase_high) begin
      if (axi_rst_low_left > 0) begin
        axi_rst_n = 1'b0;
        axi_rst_low_left--;
      end else begin
        axi_rst_n = 1'b1;
      end
    end
  endfunction

  function automatic void drive_clusters();
    for (int c = 0; c < 4; c++) begin
      mob_op op;

      if (!rst_n) begin
        presented[c]   = null;
        req_valid[c]   = reset_garbage ? 1'(rand32()) : 1'b0;
        req_store[c]   = 1'(rand32());
        req_addr[c]    = rand32();
        req_be[c]      = rand32();
        req_bundle[c]  = rand32();
        req_data[c]    = rand128();
        req_payload[c] = {rand32(), rand32()};
        continue;
      end

      if (presented[c] != null && presented[c].flushed) begin
        presented[c] = null;
      end
      if (presented[c] == null && pending[c].size() != 0 && !cluster_hold[c] && !mbist_mode) begin
        if (can_present(pending[c][0]) && !chance(idle_percent[c])) begin
          presented[c] = pending[c].pop_front();
        end
      end

      op = presented[c];
      if (op != null) begin
        req_valid[c]   = 1'b1;
        req_store[c]   = op.store;
        req_addr[c]    = op.addr;
        req_be[c]      = op.be;
        req_bundle[c]  = op.bundle[5:0];
        req_data[c]    = op.store ? op.data : rand128();
        req_payload[c] = op.store ? {rand32(), rand32()} : op.payload;
      end else begin
        req_valid[c]   = 1'b0;
        req_store[c]   = 1'(rand32());
        req_addr[c]    = rand32();
        req_be[c]      = rand32();
        req_bundle[c]  = rand32();
        req_data[c]    = rand128();
        req_payload[c] = {rand32(), rand32()};
      end
    end
  endfunction

  function automatic void drive_ready();
    for (int c = 0; c < 4; c++) begin
      if (rsp_ready_forced[c]) begin
        rsp_ready[c] = rsp_ready_value[c];
      end else begin
        rsp_ready[c] = chance(rsp_ready_percent[c]);
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (dc_burst_left[b] > 0) begin
        dc_burst_left[b]--;
      end else if (dc_burst_permille > 0 && (rand32() % 1000) < dc_burst_permille) begin
        dc_burst_left[b] = urange(10, 60);
      end
      if (dc_hold[b]) begin
        dc_ready[b] = dc_grant[b] > 0;
        if (dc_grant[b] > 0) begin
          dc_grant[b]--;
        end
      end else begin
        dc_ready[b] = dc_burst_left[b] == 0 && chance(dc_ready_percent[b]);
      end
    end
  endfunction

  function automatic void drive_sequencer();
    bit flush_allowed;

    sq_commit_valid    = 1'b0;
    sq_flush_valid     = 1'b0;
    sq_commit_bundle   = rand32();
    sq_flush_bundle    = rand32();
    drove_commit       = 1'b0;
    drove_commit_legal = 1'b0;
    drove_flush        = 1'b0;

    if (!rst_n) begin
      if (reset_garbage) begin
        sq_commit_valid = 1'(rand32());
        sq_flush_valid  = 1'(rand32());
      end
      force_commit = 1'b0;
      force_flush  = 1'b0;
      return;
    end

    // commit
    if (force_commit) begin
      drove_commit       = 1'b1;
      drove_commit_legal = force_commit_bundle == next_commit[5:0];
      sq_commit_bundle   = force_commit_bundle;
      force_commit       = 1'b0;
    end else if (auto_commit && next_commit < commit_limit && bundle_complete(next_commit) &&
                 !bundle_flagged(next_commit)) begin
      drove_commit       = 1'b1;
      drove_commit_legal = 1'b1;
      sq_commit_bundle   = next_commit[5:0];
    end

    // flush
    flush_allowed = cycle >= last_flush_cycle + 3;
    if (force_flush) begin
      drove_flush        = 1'b1;
      drove_flush_bundle = force_flush_bundle;
      force_flush        = 1'b0;
    end else if (auto_flush && flush_allowed && replay_seen && replay_seen_cycle >= last_flush_cycle + 3) begin
      drove_flush        = 1'b1;
      drove_flush_bundle = replay_seen_abs;
    end else if (flush_allowed && random_flush_permille > 0 && (rand32() % 1000) < random_flush_permille) begin
      int lowest;
      lowest = next_commit + (drove_commit ? 1 : 0);
      if (lowest < gen_next) begin
        drove_flush        = 1'b1;
        drove_flush_bundle = urange(lowest, gen_next - 1);
      end
    end
    if (drove_flush && drove_commit && drove_commit_legal && drove_flush_bundle <= next_commit) begin
      drove_commit = 1'b0;
    end

    sq_commit_valid = drove_commit;
    sq_flush_valid  = drove_flush;
    if (drove_flush) begin
      sq_flush_bundle = drove_flush_bundle[5:0];
    end
  endfunction

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================
  bit          wr_active;
  bit          wr_done;
  bit [11:0]   wr_addr;
  bit [31:0]   wr_data;
  bit [3:0]    wr_strb;
  int          wr_aw_delay;
  int          wr_w_delay;
  int          wr_start;
  bit          wr_aw_sent;
  bit          wr_w_sent;
  bit [1:0]    wr_resp;
  bit          rd_active;
  bit          rd_done;
  bit [11:0]   rd_addr;
  int          rd_delay;
  int          rd_start;
  bit          rd_ar_sent;
  bit [31:0]   rd_data;
  bit [1:0]    rd_resp;
  int          axi_cycle;
  int          bready_percent;
  int          rready_percent;
  bit          b_wait;
  bit          r_wait;
  logic [1:0]  b_held_resp;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;
  int          axi_release_cycle;

  function automatic void drive_axi();
    bit aw_go;
    bit w_go;
    bit ar_go;

    aw_go = axi_rst_n && wr_active && !wr_aw_sent && axi_cycle >= wr_start + wr_aw_delay;
    w_go  = axi_rst_n && wr_active && !wr_w_sent  && axi_cycle >= wr_start + wr_w_delay;
    ar_go = axi_rst_n && rd_active && !rd_ar_sent && axi_cycle >= rd_start + rd_delay;

    s_axi_awvalid = aw_go;
    s_axi_awaddr  = aw_go ? wr_addr : 12'(rand32());
    s_axi_wvalid  = w_go;
    s_axi_wdata   = w_go ? wr_data : rand32();
    s_axi_wstrb   = w_go ? wr_strb : 4'(rand32());
    s_axi_arvalid = ar_go;
    s_axi_araddr  = ar_go ? rd_addr : 12'(rand32());
    s_axi_bready  = chance(bready_percent);
    s_axi_rready  = chance(rready_percent);
  endfunction

  // Sampled in the second clk cycle of each axi_clk cycle
  function automatic void sample_axi();
    axi_cycle++;

    if (!axi_rst_n) begin
      if (cycle > 4 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)) begin
        fail($sformatf("AXI4-Lite outputs not low in reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      end
      if (wr_active || rd_active) begin
        note("AXI4-Lite transfer abandoned by axi_rst_n");
      end
      wr_active         = 1'b0;
      rd_active         = 1'b0;
      b_wait            = 1'b0;
      r_wait            = 1'b0;
      axi_release_cycle = axi_cycle + 1;
      return;
    end

    // responses held with ready low must not change
    if (b_wait && (!s_axi_bvalid || s_axi_bresp != b_held_resp)) begin
      fail("write response changed or withdrawn before bready");
    end
    if (r_wait && (!s_axi_rvalid || s_axi_rdata != r_held_data || s_axi_rresp != r_held_resp)) begin
      fail("read data changed or withdrawn before rready");
    end

    if (s_axi_bvalid) begin
      if (!(wr_active && wr_aw_sent && wr_w_sent)) begin
        fail("write response without a complete write address and data");
      end
      if (s_axi_bready) begin
        wr_resp   = s_axi_bresp;
        wr_active = 1'b0;
        wr_done   = 1'b1;
      end
    end
    if (s_axi_rvalid) begin
      if (!(rd_active && rd_ar_sent)) begin
        fail("read data without a read address");
      end
      if (s_axi_rready) begin
        rd_data   = s_axi_rdata;
        rd_resp   = s_axi_rresp;
        rd_active = 1'b0;
        rd_done   = 1'b1;
      end
    end

    if (s_axi_awvalid && s_axi_awready) begin
      wr_aw_sent = 1'b1;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      wr_w_sent = 1'b1;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      rd_ar_sent = 1'b1;
    end

    b_wait      = s_axi_bvalid && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_wait      = s_axi_rvalid && !s_axi_rready;
    r_held_data = s_axi_rdata;
    r_held_resp = s_axi_rresp;
  endfunction

  // =========================================================================
  // Sample, three quarters of a period after the rising edge
  // =========================================================================
  function automatic void reset_model();
    for (int c = 0; c < 4; c++) begin
      pending[c].delete();
      presented[c] = null;
      inreg[c]     = null;
      ackq[c].delete();
      rspq[c].delete();
      rsp_busy[c]  = 1'b0;
      bank_loads[c].delete();
      dc_busy[c]   = 1'b0;
    end
    bundle_ops.delete();
    templates.delete();
    violation_checks.delete();
    replay_expect.delete();
    replay_deadline.delete();
    model.resync(cache);
    next_commit          = 0;
    gen_next             = 0;
    oldest_abs           = 0;
    replay_seen          = 1'b0;
    max_accepted_bundle  = -1;
    last_flush_cycle     = -1000;
    last_flush_bundle    = 0;
    force_commit         = 1'b0;
    force_flush          = 1'b0;
    forwards_seen        = 0;
    replays_seen         = 0;
    drops_seen           = 0;
    flushed_at_output    = 0;
    violations_certain   = 0;
    violations_possible  = 0;
    commit_errors_driven = 0;
    poison_writes        = 0;
  endfunction

  function automatic void check_reset_outputs();
    bit quiet;
    // gate-level runs start from a random state, so the first cycles are not judged
    if (cycle <= 2) begin
      return;
    end
    quiet = !sq_replay_valid && !sq_flush_done && sq_ack == 4'b0;
    for (int i = 0; i < 4; i++) begin
      quiet &= !req_ready[i] && !rsp_valid[i] && !dc_valid[i];
    end
    if (!quiet) begin
      fail($sformatf("outputs not low during rst_n: req_ready %b%b%b%b rsp_valid %b%b%b%b dc_valid %b%b%b%b ack %b replay %b flush_done %b",
                     req_ready[3], req_ready[2], req_ready[1], req_ready[0],
                     rsp_valid[3], rsp_valid[2], rsp_valid[1], rsp_valid[0],
                     dc_valid[3], dc_valid[2], dc_valid[1], dc_valid[0],
                     sq_ack, sq_replay_valid, sq_flush_done));
    end
  endfunction

  // -------------------------------------------------------------------------
  // Requests and bank entry
  // -------------------------------------------------------------------------
  function automatic void sample_requests();
    bit [3:0] bank_taken;
    mob_op    entering [4];
    mob_op    accepted [4];

    bank_taken = '0;
    for (int c = 0; c < 4; c++) begin
      entering[c] = null;
      accepted[c] = null;

      // a flushed operation leaves the input register by the second cycle
      if (inreg[c] != null && inreg[c].flushed && cycle >= inreg[c].flush_cycle + 2) begin
        inreg[c] = null;
      end

      if (req_valid[c] && req_ready[c]) begin
        if (presented[c] == null) begin
          fail($sformatf("cluster %0d request accepted with nothing presented", c));
        end
        accepted[c] = presented[c];
        presented[c] = null;
      end

      if (req_ready[c]) begin
        if (inreg[c] != null && !inreg[c].flushed) begin
          entering[c] = inreg[c];
        end
        inreg[c] = null;
      end else if (inreg[c] == null && req_valid[c]) begin
        fail($sformatf("cluster %0d req_ready low with its input register empty", c));
      end

      if (accepted[c] != null) begin
        mob_op op;
        op              = accepted[c];
        op.accepted     = 1'b1;
        op.accept_cycle = cycle;
        if (!op.store) begin
          op.cache_data = cache_read(op.addr);
        end
        ackq[c].push_back(op);
        inreg[c] = op;
        accepted_ops++;
        last_progress_cycle = cycle;
        if (op.bundle > max_accepted_bundle) begin
          max_accepted_bundle = op.bundle;
        end
      end
    end

    // one operation enters each bank per cycle
    for (int c = 0; c < 4; c++) begin
      mob_op op;
      int    bank;
      op = entering[c];
      if (op == null) begin
        continue;
      end
      bank = op.bank();
      if (bank_taken[bank]) begin
        fail($sformatf("two operations enter bank %0d in one cycle, one is %s", bank, op.describe()));
      end
      bank_taken[bank] = 1'b1;
      op.in_bank    = 1'b1;
      op.bank_cycle = cycle + 1;
      if (op.store) begin
        foreach (bank_loads[bank][i]) begin
          mob_op load;
          load = bank_loads[bank][i];
          if (load.bundle > op.bundle && mob_ref::overlap(load, op) && !load.flushed) begin
            op.victims.push_back(load);
          end
        end
        if (op.victims.size() != 0) begin
          violations_possible++;
        end
      end else begin
        op.due_cycle = cycle + 8;
        rspq[c].push_back(op);
        bank_loads[bank].push_back(op);
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Load responses
  // -------------------------------------------------------------------------
  function automatic void expect_replay_record(mob_op op);
    replay_expect.push_back(op);
    replay_deadline.push_back(cycle + 4);
  endfunction

  function automatic void sample_responses();
    for (int c = 0; c < 4; c++) begin
      mob_op due;

      due = null;
      if (rspq[c].size() != 0) begin
        if (rspq[c][0].due_cycle < cycle) begin
          fail($sformatf("cluster %0d response of %s overdue", c, rspq[c][0].describe()));
        end
        if (rspq[c][0].due_cycle == cycle) begin
          due = rspq[c].pop_front();
        end
      end

      if (rsp_busy[c]) begin
        mob_op held;
        held = rsp_shown[c];
        if (held.flushed && held.flush_cycle == cycle - 1) begin
          if (rsp_valid[c]) begin
            fail($sformatf("cluster %0d held response of flushed %s not withdrawn", c, held.describe()));
          end
        end else if (!rsp_valid[c] || rsp_status[c] != held_status[c] || rsp_data[c] != held_data[c] ||
                     rsp_payload[c] != held_payload[c]) begin
          fail($sformatf("cluster %0d held response of %s changed or withdrawn before rsp_ready", c,
                         held.describe()));
        end
        if (due != null) begin
          due.dropped = 1'b1;
          drops_seen++;
          drop_from(ackq[c], due);
          expect_replay_record(due);
        end
      end else if (due != null) begin
        if (!rsp_valid[c] || rsp_payload[c] != due.payload) begin
          fail($sformatf("cluster %0d response of %s missing at its cycle (valid %b payload %011h)", c,
                         due.describe(), rsp_valid[c], rsp_payload[c]));
        end
        due.responded = 1'b1;
        due.rsp_cycle = cycle;
        due.status    = rsp_status[c];
        due.rsp_data  = rsp_data[c];
        rsp_shown[c]  = due;
        case (rsp_status[c])
          STATUS_NO_MATCH: ;
          STATUS_FORWARD:  forwards_seen++;
          STATUS_REPLAY: begin
            replays_seen++;
            drop_from(ackq[c], due);
            expect_replay_record(due);
          end
          default: fail($sformatf("cluster %0d illegal status %b for %s", c, rsp_status[c], due.describe()));
        endcase
        if (due.expect_status >= 0 && due.status != 2'(due.expect_status)) begin
          fail($sformatf("%s answered %b, expected %b", due.describe(), due.status, 2'(due.expect_status)));
        end
      end else if (rsp_valid[c]) begin
        fail($sformatf("cluster %0d response (payload %011h) with no load due", c, rsp_payload[c]));
      end

      rsp_busy[c]     = rsp_valid[c] && !rsp_ready[c];
      held_status[c]  = rsp_status[c];
      held_data[c]    = rsp_data[c];
      held_payload[c] = rsp_payload[c];
    end

    check_port_conflicts();
  endfunction

  // Two forward reads of one owner in one cycle: at most one may forward.
  function automatic void check_port_conflicts();
    for (int c = 0; c < 4; c++) begin
      mob_op a;
      a = rsp_shown[c];
      if (a == null || a.rsp_cycle != cycle || a.source_cluster < 0 || a.status != STATUS_FORWARD) begin
        continue;
      end
      for (int d = c + 1; d < 4; d++) begin
        mob_op b;
        b = rsp_shown[d];
        if (b != null && b.rsp_cycle == cycle && b.source_cluster == a.source_cluster &&
            b.bank_cycle == a.bank_cycle && b.status == STATUS_FORWARD) begin
          fail($sformatf("%s and %s both forwarded from cluster %0d in one cycle", a.describe(),
                         b.describe(), a.source_cluster));
        end
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Commit and flush
  // -------------------------------------------------------------------------
  function automatic void sample_commit();
    string error;
    mob_op ops [$];

    if (!drove_commit) begin
      return;
    end
    if (!drove_commit_legal) begin
      commit_errors_driven++;
      return;
    end
    if (bundle_ops.exists(next_commit)) begin
      ops = bundle_ops[next_commit];
    end
    error = model.commit(ops);
    if (error != "") begin
      fail(error);
    end
    foreach (ops[i]) begin
      ops[i].committed = 1'b1;
      if (!ops[i].store) begin
        drop_from(bank_loads[ops[i].bank()], ops[i]);
      end
    end
    committed_ops += ops.size();
    bundle_ops.delete(next_commit);
    templates.delete(next_commit);
    next_commit++;
    last_progress_cycle = cycle;
  endfunction

  function automatic void flush_op(mob_op op);
    op.flushed     = 1'b1;
    op.flush_cycle = cycle;
    drop_from(pending[op.cluster], op);
    drop_from(ackq[op.cluster], op);
    drop_from(bank_loads[op.bank()], op);
    if (!op.store && op.in_bank && !op.responded && !op.dropped) begin
      drop_from(rspq[op.cluster], op);
      // its response may already sit in the output register
      if (op.due_cycle == cycle + 1) begin
        flushed_at_output++;
      end
    end
  endfunction

  function automatic void sample_flush();
    int flush_bundle;
    int top;

    if (!drove_flush) begin
      return;
    end
    flush_bundle = drove_flush_bundle;
    if (flush_bundle < next_commit) begin
      fail($sformatf("bench flushed committed bundle %0d", flush_bundle));
    end
    last_flush_cycle  = cycle;
    last_flush_bundle = flush_bundle;
    flushes++;

    top = gen_next;
    for (int bundle = flush_bundle; bundle < top; bundle++) begin
      if (bundle_ops.exists(bundle)) begin
        foreach (bundle_ops[bundle][i]) begin
          flush_op(bundle_ops[bundle][i]);
        end
        bundle_ops.delete(bundle);
      end
    end
    for (int i = replay_expect.size() - 1; i >= 0; i--) begin
      if (replay_expect[i].bundle >= flush_bundle) begin
        replay_expect.delete(i);
        replay_deadline.delete(i);
      end
    end
    if (max_accepted_bundle >= flush_bundle) begin
      max_accepted_bundle = flush_bundle - 1;
    end

    // reissue in bundle order, after sq_flush_done
    if (auto_reissue) begin
      for (int bundle = flush_bundle; bundle < top; bundle++) begin
        if (templates.exists(bundle)) begin
          foreach (templates[bundle][i]) begin
            mob_op op;
            op            = make_live(templates[bundle][i]);
            op.not_before = cycle + 3;
            bundle_ops[bundle].push_back(op);
            pending[op.cluster].push_back(op);
          end
        end
      end
    end else begin
      for (int bundle = flush_bundle; bundle < top; bundle++) begin
        templates.delete(bundle);
      end
      gen_next = flush_bundle;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Acknowledgements
  // -------------------------------------------------------------------------
  function automatic void sample_acks();
    for (int c = 0; c < 4; c++) begin
      mob_op op;
      if (!sq_ack[c]) begin
        continue;
      end
      if (ackq[c].size() == 0) begin
        // before sq_flush_done an acknowledgement may belong to a flushed operation
        if (cycle <= last_flush_cycle + 1) begin
          continue;
        end
        fail($sformatf("cluster %0d acknowledgement with no operation outstanding", c));
      end
      op = ackq[c][0];
      if (op.store) begin
        if (!op.in_bank || cycle < op.bank_cycle + 2) begin
          fail($sformatf("%s acknowledged before its search", op.describe()));
        end
      end else if (!op.responded) begin
        fail($sformatf("%s acknowledged before its response", op.describe()));
      end
      void'(ackq[c].pop_front());
      op.acked     = 1'b1;
      op.ack_cycle = cycle;
      if (op.store && op.victims.size() != 0) begin
        op.ack_replay_valid  = sq_replay_valid;
        op.ack_replay_bundle = resolve_bundle(sq_replay_bundle, next_commit);
        violation_checks.push_back(op);
      end
    end
  endfunction

  // A store that found a younger load already in its bank must show the
  // violation no later than its acknowledgement. Only loads answered
  // forward or no-match are judged, because they surely held an entry.
  function automatic void check_violations();
    for (int i = violation_checks.size() - 1; i >= 0; i--) begin
      mob_op store;
      bit    open;
      store = violation_checks[i];
      open  = 1'b0;
      foreach (store.victims[j]) begin
        mob_op load;
        load = store.victims[j];
        if (load == null) begin
          continue;
        end
        if (load.flushed || load.dropped || (load.responded && load.status == STATUS_REPLAY)) begin
          store.victims[j] = null;
        end else if (load.responded) begin
          if (!store.ack_replay_valid || store.ack_replay_bundle > load.bundle) begin
            fail($sformatf("%s acknowledged at cycle %0d without reporting the violation of %s (replay %b bundle %0d)",
                           store.describe(), store.ack_cycle, load.describe(), store.ack_replay_valid,
                           store.ack_replay_bundle));
          end
          if (store.ack_cycle > 0) begin
            violations_certain++;
            store.ack_cycle = -store.ack_cycle;
          end
          store.victims[j] = null;
        end else begin
          open = 1'b1;
        end
      end
      if (!open) begin
        violation_checks.delete(i);
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Cache writes
  // -------------------------------------------------------------------------
  function automatic void sample_cache();
    for (int b = 0; b < 4; b++) begin
      if (dc_busy[b] && (!dc_valid[b] || dc_addr[b] != dc_held_addr[b] || dc_be[b] != dc_held_be[b] ||
                         dc_data[b] != dc_held_data[b] || dc_poison[b] != dc_held_poison[b])) begin
        fail($sformatf("cache bank %0d write changed or withdrawn before dc_ready", b));
      end
      if (dc_valid[b] && model.drain_queue[b].size() == 0) begin
        fail($sformatf("cache bank %0d write of addr %07h with no committed store", b, dc_addr[b]));
      end
      if (dc_valid[b] && dc_ready[b]) begin
        mob_op op;
        string error;
        error = model.drain(b, dc_addr[b], dc_be[b], dc_data[b], dc_poison[b], op);
        if (error != "") begin
          fail(error);
        end
        op.drained     = 1'b1;
        op.drain_cycle = cycle;
        cache_write(dc_addr[b], dc_be[b], dc_data[b], dc_poison[b]);
        if (dc_poison[b]) begin
          poison_writes++;
        end
        last_progress_cycle = cycle;
      end
      dc_busy[b]        = dc_valid[b] && !dc_ready[b];
      dc_held_addr[b]   = dc_addr[b];
      dc_held_be[b]     = dc_be[b];
      dc_held_data[b]   = dc_data[b];
      dc_held_poison[b] = dc_poison[b];
    end
  endfunction

  // -------------------------------------------------------------------------
  // Sequencer reports
  // -------------------------------------------------------------------------
  function automatic void check_oldest(int commit_before);
    int oldest;
    oldest = commit_before - modulo64(commit_before - int'(sq_oldest_bundle));
    if (oldest < oldest_abs) begin
      fail($sformatf("sq_oldest_bundle moved back from %0d to %0d", oldest_abs, oldest));
    end
    if (oldest > oldest_undrained()) begin
      fail($sformatf("sq_oldest_bundle %0d is past bundle %0d, which still has a store to drain", oldest,
                     oldest_undrained()));
    end
    oldest_abs = oldest;
  endfunction

  function automatic void check_replay_report(int commit_before);
    int shown;

    if (sq_flush_done != (cycle == last_flush_cycle + 2)) begin
      fail($sformatf("sq_flush_done %b, flush seen at cycle %0d", sq_flush_done, last_flush_cycle));
    end

    shown = resolve_bundle(sq_replay_bundle, commit_before);
    if (sq_replay_valid && cycle > last_flush_cycle + 2) begin
      if (shown > max_accepted_bundle) begin
        fail($sformatf("sq_replay_bundle shows bundle %0d, nothing of it is held", shown));
      end
      if (cycle <= last_flush_cycle + 5 && shown >= last_flush_bundle) begin
        fail($sformatf("sq_replay_bundle still shows flushed bundle %0d", shown));
      end
    end
    replay_seen       = sq_replay_valid;
    replay_seen_abs   = shown;
    replay_seen_cycle = cycle;

    for (int i = replay_expect.size() - 1; i >= 0; i--) begin
      if (sq_replay_valid && shown <= replay_expect[i].bundle) begin
        replay_expect.delete(i);
        replay_deadline.delete(i);
      end else if (cycle > replay_deadline[i]) begin
        fail($sformatf("replay of %s never reported", replay_expect[i].describe()));
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // One sample
  // -------------------------------------------------------------------------
  function automatic void sample();
    int commit_before;

    if (!axi_phase_high) begin
      sample_axi();
    end

    if (!rst_n) begin
      check_reset_outputs();
      reset_model();
      rst_was_low = 1'b1;
      return;
    end
    if (rst_was_low) begin
      rst_was_low       = 1'b0;
      rst_release_cycle = cycle;
      if (sq_oldest_bundle != 6'd0) begin
        fail($sformatf("sq_oldest_bundle %0d after rst_n", sq_oldest_bundle));
      end
    end

    commit_before = next_commit;
    sample_requests();
    sample_responses();
    check_oldest(commit_before);
    sample_commit();
    sample_flush();
    sample_acks();
    check_violations();
    sample_cache();
    check_replay_report(commit_before);
    generate_traffic();

    if (work_pending() && cycle > last_progress_cycle + stall_limit) begin
      fail($sformatf("no progress for %0d cycles: next commit %0d of %0d, %0d stores undrained", stall_limit,
                     next_commit, gen_next, model.undrained()));
    end
  endfunction

  // =========================================================================
  // One clk cycle
  // =========================================================================
  task automatic tick();
    @(posedge clk);
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
    end
    #(drive_ns);
    axi_phase_high = axi_clk;
    drive_resets();
    drive_clusters();
    drive_ready();
    drive_sequencer();
    if (axi_phase_high) begin
      drive_axi();
    end
    #(sample_ns);
    sample();
  endtask

  task automatic run(int cycles);
    repeat (cycles) tick();
  endtask

  // =========================================================================
  // AXI4-Lite accesses
  // =========================================================================
  task automatic axi_start_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int aw_delay, int w_delay);
    while (wr_active) tick();
    while (!axi_phase_high) tick();
    wr_addr     = addr;
    wr_data     = data;
    wr_strb     = strb;
    wr_aw_delay = aw_delay;
    wr_w_delay  = w_delay;
    wr_start    = axi_cycle + 1;
    wr_aw_sent  = 1'b0;
    wr_w_sent   = 1'b0;
    wr_done     = 1'b0;
    wr_active   = 1'b1;
  endtask

  task automatic axi_start_read(bit [11:0] addr, int delay);
    while (rd_active) tick();
    while (!axi_phase_high) tick();
    rd_addr    = addr;
    rd_delay   = delay;
    rd_start   = axi_cycle + 1;
    rd_ar_sent = 1'b0;
    rd_done    = 1'b0;
    rd_active  = 1'b1;
  endtask

  task automatic axi_wait();
    while (wr_active || rd_active) tick();
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, output bit [1:0] resp);
    axi_start_write(addr, data, strb, 0, 0);
    while (wr_active) tick();
    if (!wr_done) begin
      fail($sformatf("write of %03h abandoned", addr));
    end
    resp = wr_resp;
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    axi_start_read(addr, 0);
    while (rd_active) tick();
    if (!rd_done) begin
      fail($sformatf("read of %03h abandoned", addr));
    end
    data = rd_data;
    resp = rd_resp;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write of register %03h answered %b", addr, resp));
    end
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of register %03h answered %b", addr, resp));
    end
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != value) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
    end
  endtask

  task automatic read_record(int bundle, int cluster, output bit [31:0] record);
    reg_write(REG_REPLAY_SELECT, {22'h0, 2'(cluster), 2'b00, 6'(bundle)});
    run(8);
    reg_read(REG_REPLAY_RECORD, record);
  endtask

  // The record of a replayed or violating load: valid, cause, address
  task automatic expect_record(mob_op load, int cause, int store_cluster, int store_bundle);
    bit [31:0] record;
    read_record(load.bundle, load.cluster, record);
    if (!record[31] || record[30:28] != 3'(cause) || record[19:0] != load.addr[19:0]) begin
      fail($sformatf("replay record of %s reads %08h, expected cause %0d address %05h", load.describe(), record,
                     cause, load.addr[19:0]));
    end
    if (cause == CAUSE_VIOLATION && (record[27:26] != 2'(store_cluster) || record[25:20] != 6'(store_bundle))) begin
      fail($sformatf("violation record of %s reads %08h, expected store cluster %0d bundle %0d", load.describe(),
                     record, store_cluster, store_bundle & 63));
    end
  endtask

  // =========================================================================
  // Waits and settings
  // =========================================================================
  task automatic wait_accepted(mob_op op);
    while (!op.accepted) tick();
  endtask

  task automatic wait_response(mob_op op);
    while (!op.responded && !op.dropped && !op.flushed) tick();
  endtask

  task automatic wait_committed(int bundle);
    while (next_commit <= bundle) tick();
  endtask

  task automatic wait_replay_shown(int bundle);
    while (!(replay_seen && replay_seen_abs == bundle)) tick();
  endtask

  function automatic void traffic_defaults();
    for (int i = 0; i < 4; i++) begin
      idle_percent[i]      = 0;
      rsp_ready_percent[i] = 100;
      rsp_ready_forced[i]  = 1'b0;
      dc_ready_percent[i]  = 100;
      dc_hold[i]           = 1'b0;
      dc_grant[i]          = 0;
      dc_burst_left[i]     = 0;
      cluster_hold[i]      = 1'b0;
    end
    dc_burst_permille     = 0;
    gen_mode              = GEN_NONE;
    gen_limit             = 0;
    auto_commit           = 1'b1;
    auto_flush            = 1'b1;
    auto_reissue          = 1'b1;
    commit_limit          = 1 << 30;
    random_flush_permille = 0;
    reset_garbage         = 1'b0;
    stall_limit           = 3000;
  endfunction

  // Let every operation finish, then check the block has nothing left.
  task automatic settle(string what);
    int start;
    start = cycle;
    while (work_pending()) tick();
    run(24);
    if (work_pending()) begin
      fail($sformatf("%s: new work after settling", what));
    end
    if (sq_oldest_bundle != next_commit[5:0]) begin
      fail($sformatf("%s: sq_oldest_bundle %0d at rest, next bundle to commit %0d", what, sq_oldest_bundle,
                     next_commit & 63));
    end
    if (sq_replay_valid) begin
      fail($sformatf("%s: sq_replay_valid high at rest", what));
    end
    for (int i = 0; i < 4; i++) begin
      if (dc_valid[i] || rsp_valid[i]) begin
        fail($sformatf("%s: cluster or cache port %0d active at rest", what, i));
      end
    end
    foreach (model.memory[addr]) begin
      bit [127:0] mask;
      mask = ~mob_ref::byte_mask(cache_poison.exists(addr) ? cache_poison[addr] : 16'h0);
      if ((cache_read(addr) & mask) != (model.memory[addr] & mask)) begin
        fail($sformatf("%s: cache line %07h holds %032h, sequential order gives %032h", what, addr,
                       cache_read(addr), model.memory[addr]));
      end
    end
  endtask

  // Counters against what the ports showed, with a margin for responses
  // that a flush met in the output register.
  task automatic check_counters(string what);
    bit [31:0] value;
    reg_read(REG_FORWARD_COUNT, value);
    if (value < forwards_seen || value > forwards_seen + drops_seen + flushed_at_output) begin
      fail($sformatf("%s: FORWARD_COUNT %0d, %0d forwards seen", what, value, forwards_seen));
    end
    reg_read(REG_REPLAY_COUNT, value);
    if (value < replays_seen + drops_seen || value > replays_seen + 2 * drops_seen + flushed_at_output) begin
      fail($sformatf("%s: REPLAY_COUNT %0d, %0d replays and %0d drops seen", what, value, replays_seen, drops_seen));
    end
    reg_read(REG_VIOLATION_COUNT, value);
    if (value < violations_certain || value > violations_possible) begin
      fail($sformatf("%s: VIOLATION_COUNT %0d, between %0d and %0d expected", what, value, violations_certain,
                     violations_possible));
    end
  endtask

  task automatic pulse_reset(int cycles);
    rst_low_left = cycles;
    run(cycles + 1);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================
  `include "cobar_mob_tb_tests.svh"

  // =========================================================================
  // Main
  // =========================================================================
  initial begin : main
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(rand32());

    model            = new();
    cycle            = 0;
    cycle_limit      = 200000;
    next_id          = 1;
    gen_tag          = 4096;
    bready_percent   = 100;
    rready_percent   = 100;
    rst_low_left     = 8;
    axi_rst_low_left = 4;
    last_flush_cycle = -1000;
    traffic_defaults();
    reset_model();
    for (int i = 0; i < 4; i++) begin
      req_valid[i] = 1'b0;
      rsp_ready[i] = 1'b0;
      dc_ready[i]  = 1'b0;
    end
    sq_commit_valid = 1'b0;
    sq_flush_valid  = 1'b0;
    s_axi_awvalid   = 1'b0;
    s_axi_wvalid    = 1'b0;
    s_axi_arvalid   = 1'b0;
    s_axi_bready    = 1'b0;
    s_axi_rready    = 1'b0;

    run(12);
    note($sformatf("test %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload":       test_workload();
      "conflict":       test_conflict();
      "directed_order": test_directed_order();
      "directed_drain": test_directed_drain();
      "directed_flush": test_directed_flush();
      "random":         test_random();
      "resets":         test_resets();
      "axi":            test_axi();
      "bist":           test_bist();
      "bist_fault":     test_bist_fault();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d operations accepted, %0d committed, %0d flushes", accepted_ops, committed_ops, flushes));
    $display("BENCH PASS");
    $finish;
  end

endmodule
