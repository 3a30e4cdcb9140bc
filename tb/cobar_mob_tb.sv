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
  localparam int GEN_RATE     = 4;

  // Bundles the bench keeps outstanding from the oldest held bundle. One
  // short of the 64 allowed, so the 6-bit report never aliases. Case F1
  // takes +window=64 to show the alias.
  int WINDOW = 63;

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
  // Mode pins
  // =========================================================================
  // The constraints time no path from mbist_mode or scan_enable, so either
  // pin may change only while rst_n is low, which clears what it disturbed.
  mode_pins_static: assert property (@(posedge clk) !rst_n || ($stable(mbist_mode) && $stable(scan_enable)))
    else $error("mode pin changed while rst_n was high: mbist_mode %b to %b, scan_enable %b to %b",
                $past(mbist_mode), mbist_mode, $past(scan_enable), scan_enable);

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
  bit [63:0]   dc_pattern         [4];
  int          dc_pattern_left    [4];
  bit          cluster_hold       [4];
  bit          lockstep;
  bit          reset_garbage;

  // sequencer
  bit          auto_commit;
  bit          auto_flush;
  bit          auto_reissue;
  int          commit_limit;
  int          random_flush_permille;
  bit          force_commit;
  bit [5:0]    force_commit_bundle = '0;
  bit          force_flush;
  bit          force_flush_oldest;
  int          force_flush_bundle = 0;
  int          committed_flush_percent;
  bit          drove_commit = 1'b0;
  bit          drove_commit_legal = 1'b0;
  bit          drove_flush = 1'b0;
  int          drove_flush_bundle = 0;
  int          next_commit;
  int          gen_next;
  int          last_flush_cycle;
  int          last_flush_bundle;
  int          flushes = 0;
  mob_op       flushed_last [$];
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
  int          replay_seen_abs = 0;
  int          replay_seen_cycle = 0;
  int          max_accepted_bundle;

  // reset tracking
  bit          rst_was_low = 1'b0;
  bit          rst_n_before = 1'b0;
  int          rst_release_cycle = 0;
  int          rst_low_left;
  int          axi_rst_low_left;
  bit          axi_phase_high = 1'b0;

  // cache writes in the first cycle of rst_n
  bit          reset_ready_forced = 1'b0;
  bit [3:0]    reset_ready_value  = '0;
  bit [3:0]    reset_offered      = '0;
  bit [3:0]    reset_taken        = '0;
  int          reset_writes_taken   = 0;
  int          reset_writes_dropped = 0;

  // statistics
  int          accepted_ops = 0;
  int          committed_ops = 0;
  int          forwards_seen;
  int          replays_seen;
  int          drops_seen;
  int          flushed_at_output;
  int          violations_certain;
  int          violations_possible;
  int          poison_writes;
  int          last_progress_cycle = 0;
  int          stall_limit;

  // =========================================================================
  // Reporting
  // =========================================================================
  bit    failed = 1'b0;
  string case_name = "";

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL cycle %0d (%s%s): %s", cycle, test_name, case_name == "" ? "" : {", ", case_name},
               message);
    end
    failed = 1'b1;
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
      if (model.drain_queue[bank].size() > 0) begin
        if (model.drain_queue[bank][0].bundle < oldest) begin
          oldest = model.drain_queue[bank][0].bundle;
        end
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

  int random_lines         = 4;
  int random_store_percent = 40;
  int random_full_percent  = 0;

  function automatic void generate_random(int bundle);
    for (int c = 0; c < 4; c++) begin
      if (chance(80)) begin
        bit [27:0] addr;
        bit [15:0] be;
        addr = line_addr(urange(0, random_lines - 1), urange(0, 3));
        be   = chance(random_full_percent) ? 16'hFFFF : random_be();
        void'(add_op(bundle, c, chance(random_store_percent), addr, be, rand128()));
      end
    end
  endfunction

  // Rate: one bundle a cycle, cluster c on bank (first + c) mod 4, every
  // line used once, each operation a store with a fixed chance.
  int rate_store_percent = 0;

  function automatic void generate_rate(int bundle);
    int first;
    first = urange(0, 3);
    for (int c = 0; c < 4; c++) begin
      bit        store;
      bit [15:0] be;
      bit [27:0] addr;
      store = chance(rate_store_percent);
      be    = 16'(rand32());
      if (be == '0) begin
        be = 16'h0001 << urange(0, 15);
      end
      addr = line_addr(gen_tag, (first + c) % 4);
      gen_tag++;
      void'(add_op(bundle, c, store, addr, be, rand128()));
    end
  endfunction

  function automatic void generate_traffic();
    while (gen_mode != GEN_NONE && gen_next < gen_limit && gen_next < next_commit + 80) begin
      int bundle;
      bundle = gen_next;
      case (gen_mode)
        GEN_WORKLOAD: generate_workload(bundle, 1'b0);
        GEN_CONFLICT: generate_workload(bundle, 1'b1);
        GEN_RATE:     generate_rate(bundle);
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
    // no operation of a flushed bundle in the cycle after the flush
    if (cycle <= last_flush_cycle + 1 && op.bundle >= last_flush_bundle) begin
      return 1'b0;
    end
    // lockstep: every operation of the older bundles accepted first
    if (lockstep) begin
      for (int d = 0; d < 4; d++) begin
        if ((presented[d] != null && presented[d].bundle < op.bundle) ||
            (pending[d].size() != 0 && pending[d][0].bundle < op.bundle)) begin
          return 1'b0;
        end
      end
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

      if (presented[c] != null) begin
        if (presented[c].flushed) begin
          presented[c] = null;
        end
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
      if (dc_pattern_left[b] > 0) begin
        dc_ready[b]   = dc_pattern[b][0];
        dc_pattern[b] = dc_pattern[b] >> 1;
        dc_pattern_left[b]--;
      end else if (dc_hold[b]) begin
        dc_ready[b] = dc_grant[b] > 0;
        if (dc_grant[b] > 0) begin
          dc_grant[b]--;
        end
      end else begin
        dc_ready[b] = dc_burst_left[b] == 0 && chance(dc_ready_percent[b]);
      end
      if (reset_ready_forced && !rst_n && !rst_was_low) begin
        dc_ready[b] = reset_ready_value[b];
      end
    end
  endfunction

  // Oldest held bundle as the port shows it in this cycle
  function automatic int shown_oldest();
    return oldest_abs + modulo64(int'(sq_oldest_bundle) - oldest_abs);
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
      force_commit       = 1'b0;
      force_flush        = 1'b0;
      force_flush_oldest = 1'b0;
      return;
    end

    // commit, within the window. An empty bundle has no operation for the
    // window to hold back, so the check is made here as well.
    if (force_commit) begin
      drove_commit       = 1'b1;
      drove_commit_legal = force_commit_bundle == next_commit[5:0];
      sq_commit_bundle   = force_commit_bundle;
      force_commit       = 1'b0;
    end else if (auto_commit && next_commit < commit_limit && next_commit <= oldest_abs + WINDOW - 1 &&
                 bundle_complete(next_commit) && !bundle_flagged(next_commit)) begin
      drove_commit       = 1'b1;
      drove_commit_legal = 1'b1;
      sq_commit_bundle   = next_commit[5:0];
    end

    // flush, never in the cycle after a flush; the report is trusted only
    // from the cycle after sq_flush_done, when it has seen the flush
    flush_allowed = cycle >= last_flush_cycle + 2;
    if (force_flush) begin
      drove_flush        = 1'b1;
      drove_flush_bundle = force_flush_oldest ? shown_oldest() : force_flush_bundle;
      force_flush        = 1'b0;
      force_flush_oldest = 1'b0;
    end else if (auto_flush && replay_seen && replay_seen_cycle >= last_flush_cycle + 3) begin
      drove_flush        = 1'b1;
      drove_flush_bundle = replay_seen_abs;
    end else if (flush_allowed && random_flush_permille > 0 && (rand32() % 1000) < random_flush_permille) begin
      int lowest;
      int highest;
      lowest  = next_commit + (drove_commit ? 1 : 0);
      highest = gen_next - 1 < oldest_abs + WINDOW - 1 ? gen_next - 1 : oldest_abs + WINDOW - 1;
      // some mispredicts name the committed bundle that the port still shows
      if (shown_oldest() < next_commit && chance(committed_flush_percent)) begin
        drove_flush        = 1'b1;
        drove_flush_bundle = shown_oldest();
      end else if (lowest <= highest) begin
        drove_flush        = 1'b1;
        drove_flush_bundle = urange(lowest, highest);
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
  bit          wr_active = 1'b0;
  bit          wr_done   = 1'b0;
  bit [11:0]   wr_addr;
  bit [31:0]   wr_data;
  bit [3:0]    wr_strb;
  int          wr_aw_delay;
  int          wr_w_delay;
  int          wr_start;
  bit          wr_aw_sent;
  bit          wr_w_sent;
  bit [1:0]    wr_resp;
  bit          rd_active = 1'b0;
  bit          rd_done   = 1'b0;
  bit [11:0]   rd_addr;
  int          rd_delay;
  int          rd_start;
  bit          rd_ar_sent;
  bit [31:0]   rd_data;
  bit [1:0]    rd_resp;
  int          axi_cycle = 0;
  int          bready_percent;
  int          rready_percent;
  bit          b_wait = 1'b0;
  bit          r_wait = 1'b0;
  logic [1:0]  b_held_resp;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;
  int          wr_edge = 0;
  int          wr_b_edge = 0;
  bit          wr_b_seen = 1'b0;
  int          wr_b_cycle = 0;
  bit          wr_b_applies = 1'b0;
  int          wr_complete = 0;
  int          rd_edge = 0;
  int          rd_cycle = 0;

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
        wr_b_edge = cycle + 1;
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
        rd_edge   = cycle + 1;
        rd_data   = s_axi_rdata;
        rd_resp   = s_axi_rresp;
        rd_active = 1'b0;
        rd_done   = 1'b1;
      end
    end

    // edges count in clk cycles: the transfer takes place on the next edge
    if (s_axi_awvalid && s_axi_awready) begin
      wr_aw_sent = 1'b1;
      if (wr_w_sent || (s_axi_wvalid && s_axi_wready)) begin
        wr_edge     = cycle + 1;
        wr_complete = axi_cycle;
      end
    end
    if (s_axi_wvalid && s_axi_wready) begin
      if (wr_aw_sent && !(s_axi_awvalid && s_axi_awready)) begin
        wr_edge     = cycle + 1;
        wr_complete = axi_cycle;
      end
      wr_w_sent = 1'b1;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      rd_ar_sent = 1'b1;
      rd_cycle   = axi_cycle;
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
    flushed_last.delete();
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
    force_flush_oldest   = 1'b0;
    forwards_seen        = 0;
    replays_seen         = 0;
    drops_seen           = 0;
    flushed_at_output    = 0;
    violations_certain   = 0;
    violations_possible  = 0;
    poison_writes        = 0;
  endfunction

  // dc*_valid comes from a register and may still be high in the first
  // cycle of rst_n. Every other handshake output is gated from that cycle.
  function automatic void check_reset_outputs(bit first);
    bit quiet;
    // gate-level runs start from a random state, so the first cycles are not judged
    if (cycle <= 2) begin
      return;
    end
    quiet = !sq_replay_valid && !sq_flush_done && sq_ack == 4'b0;
    for (int i = 0; i < 4; i++) begin
      quiet &= !req_ready[i] && !rsp_valid[i] && (first || !dc_valid[i]);
    end
    if (!quiet) begin
      fail($sformatf("outputs not low %s of rst_n: req_ready %b%b%b%b rsp_valid %b%b%b%b dc_valid %b%b%b%b ack %b replay %b flush_done %b",
                     first ? "in the first cycle" : "after the first cycle", req_ready[3], req_ready[2], req_ready[1], req_ready[0],
                     rsp_valid[3], rsp_valid[2], rsp_valid[1], rsp_valid[0],
                     dc_valid[3], dc_valid[2], dc_valid[1], dc_valid[0],
                     sq_ack, sq_replay_valid, sq_flush_done));
    end
  endfunction

  // A write offered in the first cycle of rst_n is that of a committed store.
  // Taken, it drains the oldest undrained store of its bank like any other
  // write. Not taken, it is lost with the rest of the undrained stores.
  function automatic void sample_reset_cache();
    reset_offered = '0;
    reset_taken   = '0;
    if (cycle <= 2) begin
      return;
    end
    for (int b = 0; b < 4; b++) begin
      if (dc_busy[b] && (!dc_valid[b] || dc_addr[b] != dc_held_addr[b] || dc_be[b] != dc_held_be[b] ||
                         dc_data[b] != dc_held_data[b] || dc_poison[b] != dc_held_poison[b])) begin
        fail($sformatf("cache bank %0d write changed or withdrawn in the first cycle of rst_n", b));
      end
      if (!dc_valid[b]) begin
        continue;
      end
      reset_offered[b] = 1'b1;
      if (model.drain_queue[b].size() == 0) begin
        fail($sformatf("cache bank %0d write of addr %07h in the first cycle of rst_n with no committed store", b,
                       dc_addr[b]));
      end
      if (dc_ready[b]) begin
        mob_op op;
        string error;
        error = model.drain(b, dc_addr[b], dc_be[b], dc_data[b], dc_poison[b], op);
        if (error != "") begin
          fail({"first cycle of rst_n: ", error});
        end
        op.drained     = 1'b1;
        op.drain_cycle = cycle;
        cache_write(dc_addr[b], dc_be[b], dc_data[b], dc_poison[b]);
        reset_taken[b] = 1'b1;
        reset_writes_taken++;
      end else begin
        reset_writes_dropped++;
      end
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
      if (inreg[c] != null) begin
        if (inreg[c].flushed && cycle >= inreg[c].flush_cycle + 2) begin
          inreg[c] = null;
        end
      end

      if (req_valid[c] && req_ready[c]) begin
        if (presented[c] == null) begin
          fail($sformatf("cluster %0d request accepted with nothing presented", c));
        end
        accepted[c] = presented[c];
        presented[c] = null;
      end

      if (req_ready[c]) begin
        if (inreg[c] != null) begin
          if (!inreg[c].flushed) begin
            entering[c] = inreg[c];
          end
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
        foreach (flushed_last[i]) begin
          if (!flushed_last[i].store && flushed_last[i].payload == rsp_payload[c]) begin
            fail($sformatf("cluster %0d response of %s, removed by the flush at cycle %0d", c,
                           flushed_last[i].describe(), flushed_last[i].flush_cycle));
          end
        end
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
      if (a == null) begin
        continue;
      end
      if (a.rsp_cycle != cycle || a.source_cluster < 0 || a.status != STATUS_FORWARD) begin
        continue;
      end
      for (int d = c + 1; d < 4; d++) begin
        mob_op b;
        b = rsp_shown[d];
        if (b == null) begin
          continue;
        end
        if (b.rsp_cycle == cycle && b.source_cluster == a.source_cluster &&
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
    flushed_last.push_back(op);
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
    if (drove_flush_bundle < oldest_abs) begin
      fail($sformatf("bench flushed bundle %0d, older than the oldest held bundle %0d", drove_flush_bundle,
                     oldest_abs));
    end
    flush_bundle = mob_ref::flush_start(drove_flush_bundle, next_commit);
    flushed_last.delete();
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

    // reissue in bundle order, from the sq_flush_done cycle on
    if (auto_reissue) begin
      for (int bundle = flush_bundle; bundle < top; bundle++) begin
        if (templates.exists(bundle)) begin
          foreach (templates[bundle][i]) begin
            mob_op op;
            op            = make_live(templates[bundle][i]);
            op.not_before = cycle + 2;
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
  // An acknowledgement carries no identity, so a stray one is reported
  // against the oldest operation of the cluster that the last flush removed
  // before it was acknowledged.
  function automatic string removed_unacked(int cluster);
    foreach (flushed_last[i]) begin
      if (flushed_last[i].cluster == cluster && flushed_last[i].accepted && !flushed_last[i].acked) begin
        return $sformatf(", oldest unacknowledged operation removed by the flush at cycle %0d is %s",
                         flushed_last[i].flush_cycle, flushed_last[i].describe());
      end
    end
    return "";
  endfunction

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
        fail($sformatf("cluster %0d acknowledgement with no operation outstanding%s", c, removed_unacked(c)));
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
  // One line per cycle between +trace_from and +trace_to
  int trace_from = -1;
  int trace_to   = -1;

  function automatic void trace_ports();
    string line;
    line = $sformatf("%0d rst %b%b", cycle, rst_n, axi_rst_n);
    for (int c = 0; c < 4; c++) begin
      line = {line, $sformatf(" | c%0d req %b%b %s b%0d %07h/%04h rsp %b%b %b %08h", c, req_valid[c], req_ready[c],
                              req_store[c] ? "S" : "L", req_bundle[c], req_addr[c], req_be[c], rsp_valid[c],
                              rsp_ready[c], rsp_status[c], rsp_payload[c][31:0])};
    end
    line = {line, $sformatf(" | ack %b commit %b/%0d flush %b/%0d done %b replay %b/%0d oldest %0d", sq_ack,
                            sq_commit_valid, sq_commit_bundle, sq_flush_valid, sq_flush_bundle, sq_flush_done,
                            sq_replay_valid, sq_replay_bundle, sq_oldest_bundle)};
    for (int b = 0; b < 4; b++) begin
      line = {line, $sformatf(" | dc%0d %b%b %07h", b, dc_valid[b], dc_ready[b], dc_addr[b])};
    end
    line = {line, $sformatf(" | axi %b aw %b%b %03h w %b%b %08h b %b%b %b ar %b%b %03h r %b%b %08h irq %b", axi_clk,
                            s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata,
                            s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr,
                            s_axi_rvalid, s_axi_rready, s_axi_rdata, irq)};
    $display("%s", line);
  endfunction

  function automatic void sample();
    int commit_before;

    if (cycle >= trace_from && cycle <= trace_to) begin
      trace_ports();
    end
    // first cycle of the write response, and rst_n in it and the cycle before
    if (cycle > 2 && s_axi_bvalid && wr_active && wr_aw_sent && wr_w_sent && !wr_b_seen) begin
      wr_b_seen    = 1'b1;
      wr_b_cycle   = cycle;
      wr_b_applies = rst_n && rst_n_before;
    end
    rst_n_before = rst_n;

    if (!axi_phase_high) begin
      sample_axi();
    end

    if (!rst_n) begin
      check_reset_outputs(!rst_was_low);
      if (!rst_was_low) begin
        sample_reset_cache();
      end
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

    if (sq_flush_done != (cycle == last_flush_cycle + 2)) begin
      fail($sformatf("sq_flush_done %b, flush seen at cycle %0d", sq_flush_done, last_flush_cycle));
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
  // The cycle engine runs as its own process, so drive and sample exist
  // once; tests wait for the end of each sample.
  event cycle_done;
  bit   engine_ready = 1'b0;

  initial begin : engine
    wait (engine_ready);
    forever begin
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
      ->cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  // Tests and their helpers are methods of one class, so each becomes a
  // function of its own in the simulator rather than one expanded process.
  class mob_tests;

    task automatic run(int cycles);
      repeat (cycles) tick();
    endtask

    // =========================================================================
    // AXI4-Lite accesses
    // =========================================================================
    // The request goes out on the next axi_clk cycle that is still to be driven.
    function automatic int next_axi_cycle();
      return axi_cycle + (axi_phase_high ? 1 : 0);
    endfunction

    function automatic void request_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int aw_delay,
                                          int w_delay);
      wr_addr     = addr;
      wr_data     = data;
      wr_strb     = strb;
      wr_aw_delay = aw_delay;
      wr_w_delay  = w_delay;
      wr_start    = next_axi_cycle();
      wr_aw_sent  = 1'b0;
      wr_w_sent   = 1'b0;
      wr_b_seen   = 1'b0;
      wr_done     = 1'b0;
      wr_active   = 1'b1;
    endfunction

    function automatic void request_read(bit [11:0] addr, int delay);
      rd_addr    = addr;
      rd_delay   = delay;
      rd_start   = next_axi_cycle();
      rd_ar_sent = 1'b0;
      rd_done    = 1'b0;
      rd_active  = 1'b1;
    endfunction

    function automatic bit [1:0] write_result();
      if (!wr_done) begin
        fail($sformatf("write of %03h abandoned", wr_addr));
      end
      return wr_resp;
    endfunction

    function automatic bit [1:0] read_result();
      if (!rd_done) begin
        fail($sformatf("read of %03h abandoned", rd_addr));
      end
      return rd_resp;
    endfunction

    // A write to a clk-domain register takes effect at the end of the first
    // cycle of its write response, unless rst_n is low in that cycle or the
    // one before.
    function automatic bit write_takes_effect();
      if (!wr_b_seen) begin
        fail($sformatf("write of %03h: no write response seen", wr_addr));
      end
      return wr_b_applies;
    endfunction

    function automatic void expect_okay(bit [1:0] resp, bit [11:0] addr);
      if (resp != RESP_OKAY) begin
        fail($sformatf("access to register %03h answered %b", addr, resp));
      end
    endfunction

    function automatic void expect_value(bit [11:0] addr, bit [31:0] data, bit [31:0] value, string what);
      if (data != value) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
      end
    endfunction

    task automatic axi_start_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int aw_delay, int w_delay);
      while (wr_active) tick();
      request_write(addr, data, strb, aw_delay, w_delay);
    endtask

    task automatic axi_start_read(bit [11:0] addr, int delay);
      while (rd_active) tick();
      request_read(addr, delay);
    endtask

    task automatic axi_wait();
      while (wr_active || rd_active) tick();
    endtask

    task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, output bit [1:0] resp);
      while (wr_active) tick();
      request_write(addr, data, strb, 0, 0);
      while (wr_active) tick();
      resp = write_result();
    endtask

    task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
      while (rd_active) tick();
      request_read(addr, 0);
      while (rd_active) tick();
      resp = read_result();
      data = rd_data;
    endtask

    task automatic reg_write(bit [11:0] addr, bit [31:0] data);
      while (wr_active) tick();
      request_write(addr, data, 4'hF, 0, 0);
      while (wr_active) tick();
      expect_okay(write_result(), addr);
    endtask

    task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
      while (rd_active) tick();
      request_read(addr, 0);
      while (rd_active) tick();
      expect_okay(read_result(), addr);
      data = rd_data;
    endtask

    task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string what);
      while (rd_active) tick();
      request_read(addr, 0);
      while (rd_active) tick();
      expect_okay(read_result(), addr);
      expect_value(addr, rd_data, value, what);
    endtask

    // The record of a replayed or violating load: valid, cause, address
    function automatic void check_record(mob_op load, bit [31:0] record, int cause, int store_cluster,
                                         int store_bundle);
      if (!record[31] || record[30:28] != 3'(cause) || record[19:0] != load.addr[19:0]) begin
        fail($sformatf("replay record of %s reads %08h, expected cause %0d address %05h", load.describe(), record,
                       cause, load.addr[19:0]));
      end
      if (cause == CAUSE_VIOLATION && (record[27:26] != 2'(store_cluster) || record[25:20] != 6'(store_bundle))) begin
        fail($sformatf("violation record of %s reads %08h, expected store cluster %0d bundle %0d", load.describe(),
                       record, store_cluster, store_bundle & 63));
      end
    endfunction

    task automatic expect_record(mob_op load, int cause, int store_cluster, int store_bundle);
      bit [31:0] record;
      reg_write(REG_REPLAY_SELECT, {22'h0, 2'(load.cluster), 2'b00, 6'(load.bundle)});
      run(8);
      reg_read(REG_REPLAY_RECORD, record);
      check_record(load, record, cause, store_cluster, store_bundle);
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
        dc_pattern[i]        = '0;
        dc_pattern_left[i]   = 0;
        cluster_hold[i]      = 1'b0;
      end
      dc_burst_permille       = 0;
      gen_mode                = GEN_NONE;
      lockstep                = 1'b0;
      gen_limit               = 0;
      auto_commit             = 1'b1;
      auto_flush              = 1'b1;
      auto_reissue            = 1'b1;
      commit_limit            = 1 << 30;
      random_flush_permille   = 0;
      committed_flush_percent = 20;
      reset_garbage           = 1'b0;
      stall_limit             = 3000;
    endfunction

    // Let every operation finish, then check the block has nothing left.
    function automatic void check_at_rest(string what);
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
    endfunction

    // Let every operation finish, then check the block has nothing left.
    task automatic settle(string what);
      while (work_pending()) tick();
      run(24);
      check_at_rest(what);
    endtask

    // Counters against what the ports showed, with a margin for responses
    // that a flush met in the output register.
    function automatic void check_count(string what, string name, bit [31:0] value, int low, int high);
      if (value < low || value > high) begin
        fail($sformatf("%s: %s %0d, expected %0d to %0d", what, name, value, low, high));
      end
    endfunction

    task automatic check_counters(string what);
      bit [31:0] value;
      reg_read(REG_FORWARD_COUNT, value);
      check_count(what, "FORWARD_COUNT", value, forwards_seen, forwards_seen + drops_seen + flushed_at_output);
      reg_read(REG_REPLAY_COUNT, value);
      check_count(what, "REPLAY_COUNT", value, replays_seen + drops_seen,
                  replays_seen + 2 * drops_seen + flushed_at_output);
      reg_read(REG_VIOLATION_COUNT, value);
      check_count(what, "VIOLATION_COUNT", value, violations_certain, violations_possible);
    endtask

    task automatic pulse_reset(int cycles);
      rst_low_left = cycles;
      run(cycles + 1);
    endtask

    // =========================================================================
    // Tests
    // =========================================================================
    // =========================================================================
    // Test helpers
    // =========================================================================
    function automatic bit stuck(int cluster);
      if (inreg[cluster] == null) begin
        return 1'b0;
      end
      return !inreg[cluster].in_bank && !req_ready[cluster];
    endfunction

    // Wait until a cluster cannot take its presented operation for a while.
    task automatic wait_stuck(int cluster, int cycles);
      int quiet;
      quiet = 0;
      while (quiet < cycles) begin
        tick();
        quiet = stuck(cluster) ? quiet + 1 : 0;
      end
    endtask

    task automatic wait_dc_valid(int bank);
      while (!dc_valid[bank]) tick();
    endtask

    // Bundle number that is congruent to residue, at or after the next free one
    function automatic int bundle_at(int residue);
      return gen_next + modulo64(residue - gen_next);
    endfunction

    task automatic wait_flush_done();
      while (cycle <= last_flush_cycle + 2) tick();
    endtask

    task automatic flush_now(int bundle);
      while (cycle < last_flush_cycle + 2) tick();
      force_flush        = 1'b1;
      force_flush_bundle = bundle;
      tick();
    endtask

    task automatic expect_status_register(bit [31:0] value, string what);
      reg_expect(REG_STATUS, value, what);
    endtask

    // irq follows STATUS and IRQ_ENABLE within a few axi_clk cycles
    task automatic expect_irq(bit value, string what);
      run(8);
      if (irq != value) begin
        fail($sformatf("%s: irq %b, expected %b", what, irq, value));
      end
    endtask

    // =========================================================================
    // Sustained workload and read-port conflicts
    // =========================================================================
    task automatic measure_rate(int from_bundle, int to_bundle, output real rate);
      int start_cycle;
      int start_ops;
      wait_committed(from_bundle);
      start_cycle = cycle;
      start_ops   = committed_ops;
      wait_committed(to_bundle);
      rate = real'(committed_ops - start_ops) / real'(cycle - start_cycle);
    endtask

    // Sustained rate from an empty block: a warm-up, then the operations
    // accepted and those committed over the window, whichever is fewer.
    localparam int RATE_WARMUP = 100;
    localparam int RATE_WINDOW = 3000;

    task automatic rate_phase(int store_percent, output int operations);
      int accepted_start;
      int committed_start;

      rate_store_percent = store_percent;
      lockstep           = 1'b1;
      gen_mode           = GEN_RATE;
      gen_limit          = 1 << 30;
      run(RATE_WARMUP);
      accepted_start  = accepted_ops;
      committed_start = committed_ops;
      run(RATE_WINDOW);
      operations = accepted_ops - accepted_start;
      if (committed_ops - committed_start < operations) begin
        operations = committed_ops - committed_start;
      end

      gen_limit = gen_next;
      settle($sformatf("rate with %0d%% stores", store_percent));
      gen_mode = GEN_NONE;
      lockstep = 1'b0;
    endtask

    task automatic test_workload();
      real    rate;
      longint shaped_start;
      longint shaped_end;
      int     percents [4] = '{0, 25, 50, 100};
      int     operations;
      real    least;
      bit     below;
      string  summary;

      // shaped traffic, the activity for power; +rate_only leaves it out
      // for the depth table, whose smaller depths fail it
      if (!$test$plusargs("rate_only")) begin
        gen_mode  = GEN_WORKLOAD;
        gen_limit = 3300;
        wait_committed(299);
        shaped_start = $time;
        measure_rate(299, 3199, rate);
        shaped_end = $time;
        settle("workload");

        // nothing overlaps and every port is ready, so nothing forwards,
        // violates or replays, and the rate is the specification's four
        reg_expect(REG_FORWARD_COUNT, 0, "workload");
        reg_expect(REG_VIOLATION_COUNT, 0, "workload");
        reg_expect(REG_REPLAY_COUNT, 0, "workload");
        $display("FIGURE shaped_ops_per_cycle %0.3f", rate);
        $display("FIGURE shaped_start_ns %0d", shaped_start);
        $display("FIGURE shaped_end_ns %0d", shaped_end);
        if (replays_seen != 0 || drops_seen != 0 || flushes != 0) begin
          fail($sformatf("workload: %0d replays, %0d drops, %0d flushes", replays_seen, drops_seen, flushes));
        end
        if (rate < 3.999) begin
          fail($sformatf("workload sustains %0.3f operations per cycle, 4 expected", rate));
        end
      end

      // sustained rate at each store share
      least   = 4.0;
      below   = 1'b0;
      summary = "";
      foreach (percents[i]) begin
        rate_phase(percents[i], operations);
        rate = real'(operations) / real'(RATE_WINDOW);
        $display("FIGURE ops_per_cycle_stores_%0d %0.3f", percents[i], rate);
        if (i != 0) begin
          summary = {summary, ", "};
        end
        summary = {summary, $sformatf("%0d%% stores %0.3f", percents[i], rate)};
        if (rate < least) begin
          least = rate;
        end
        if (operations < 4 * RATE_WINDOW) begin
          below = 1'b1;
        end
      end
      $display("FIGURE ops_per_cycle %0.3f", least);
      if (below) begin
        fail($sformatf("sustained rate below 4 operations per cycle: %s", summary));
      end
    endtask

    task automatic test_conflict();
      real rate;

      gen_mode  = GEN_CONFLICT;
      gen_limit = 1400;
      measure_rate(199, 1199, rate);
      settle("conflict");
      check_counters("conflict");
      if (forwards_seen == 0 || replays_seen == 0) begin
        fail($sformatf("conflict traffic gave %0d forwards and %0d replays", forwards_seen, replays_seen));
      end
      note($sformatf("conflict: %0d forwards, %0d replays, %0d flushes", forwards_seen, replays_seen, flushes));
      $display("FIGURE conflict_ops_per_cycle %0.3f", rate);
    endtask

    // =========================================================================
    // Random traffic
    // =========================================================================
    // Seed 1 spreads traffic over four lines a bank. Seed 2 crowds one line a
    // bank with stores that mostly cover it and holds the cache banks often,
    // so every pick has many candidates, and lets the drain take the read
    // ports early. Seed 3 flushes often and drops many responses.
    task automatic test_random();
      int bundles;

      bundles = 2400;
      gen_mode              = GEN_RANDOM;
      gen_limit             = bundles;
      random_flush_permille = 4;
      dc_burst_permille     = 3;
      for (int i = 0; i < 4; i++) begin
        idle_percent[i]      = 25;
        rsp_ready_percent[i] = 85;
        dc_ready_percent[i]  = 75;
      end
      case (seed)
        2: begin
          random_lines         = 1;
          random_store_percent = 55;
          random_full_percent  = 50;
          reg_write(REG_CONFIG, 32'd1);
          dc_burst_permille = 20;
          for (int i = 0; i < 4; i++) begin
            rsp_ready_percent[i] = 95;
            dc_ready_percent[i]  = 40;
          end
        end
        3: begin
          random_lines          = 2;
          random_flush_permille = 20;
          for (int i = 0; i < 4; i++) begin
            idle_percent[i]      = 40;
            rsp_ready_percent[i] = 70;
            dc_ready_percent[i]  = 90;
          end
        end
        default: ;
      endcase

      // busy phase, then a full-speed phase
      wait_committed(bundles / 2);
      for (int i = 0; i < 4; i++) begin
        idle_percent[i]      = 0;
        rsp_ready_percent[i] = 100;
        dc_ready_percent[i]  = 100;
      end
      dc_burst_permille = 0;
      wait_committed(bundles - 1);
      settle("random");
      check_counters("random");
      note($sformatf("random: %0d forwards, %0d replays, %0d drops, %0d violations, %0d flushes",
                     forwards_seen, replays_seen, drops_seen, violations_certain, flushes));
      if (forwards_seen == 0 || replays_seen == 0 || drops_seen == 0 || violations_certain == 0) begin
        fail("random traffic missed forwards, replays, drops or violations");
      end
    endtask

    // =========================================================================
    // Directed cases: ordering
    // =========================================================================
    task automatic case_forward();
      int        b;
      bit [27:0] x;
      mob_op     s;
      mob_op     l;

      b = gen_next;
      x = line_addr(100, 1);
      cluster_hold[1] = 1'b1;
      dc_hold[1]      = 1'b1;
      s = add_store(b, 0, x, 16'hFFFF, rand128());
      l = add_load(b + 1, 1, x, 16'h0FF0);
      l.expect_status = STATUS_FORWARD;
      wait_accepted(s);
      run(2);
      cluster_hold[1] = 1'b0;
      wait_response(l);
      dc_hold[1] = 1'b0;
      settle("forward");
    endtask

    task automatic case_partial();
      int        b;
      bit [27:0] x;
      mob_op     s;
      mob_op     l;

      b = gen_next;
      x = line_addr(101, 2);
      cluster_hold[1] = 1'b1;
      dc_hold[2]      = 1'b1;
      auto_flush      = 1'b0;
      s = add_store(b, 0, x, 16'h00F0, rand128());
      l = add_load(b + 1, 1, x, 16'h0FF0);
      l.expect_status = STATUS_REPLAY;
      wait_accepted(s);
      run(2);
      cluster_hold[1] = 1'b0;
      wait_response(l);
      wait_replay_shown(b + 1);
      expect_record(l, CAUSE_PARTIAL, 0, 0);
      auto_flush = 1'b1;
      run(40);
      dc_hold[2] = 1'b0;
      settle("partial overlap");
    endtask

    // A younger load reaches the bank before the older store of another cluster.
    task automatic case_violation(int b);
      bit [27:0] x;
      mob_op     s;
      mob_op     l;
      bit [31:0] count_before;
      bit [31:0] count_after;

      reg_read(REG_VIOLATION_COUNT, count_before);
      x = line_addr(102 + b % 7, 3);
      cluster_hold[0] = 1'b1;
      s = add_store(b, 0, x, 16'hFFFF, rand128());
      l = add_load(b + 1, 1, x, 16'h00FF);
      l.expect_status = STATUS_NO_MATCH;
      wait_response(l);
      auto_flush      = 1'b0;
      cluster_hold[0] = 1'b0;
      wait_accepted(s);
      wait_replay_shown(b + 1);
      expect_record(l, CAUSE_VIOLATION, 0, b);
      auto_flush = 1'b1;
      settle("violation");
      reg_read(REG_VIOLATION_COUNT, count_after);
      if (count_after != count_before + 1) begin
        fail($sformatf("VIOLATION_COUNT went from %0d to %0d for one violation", count_before, count_after));
      end
    endtask

    // Operations of one bundle see memory as before the bundle.
    task automatic case_same_bundle();
      int        b;
      int        flushes_before;
      bit [27:0] x;
      bit [27:0] y;
      bit [27:0] z;
      mob_op     s;
      mob_op     l;
      mob_op     stores [4];
      mob_op     loads  [4];

      b = gen_next;
      x = line_addr(110, 0);
      y = line_addr(111, 1);
      z = line_addr(112, 2);
      flushes_before = flushes;
      dc_hold[0] = 1'b1;
      dc_hold[1] = 1'b1;
      dc_hold[2] = 1'b1;

      // partial overlap, store first
      cluster_hold[1] = 1'b1;
      s = add_store(b, 0, x, 16'h000F, rand128());
      l = add_load(b, 1, x, 16'h00FF);
      l.expect_status = STATUS_NO_MATCH;
      wait_accepted(s);
      run(2);
      cluster_hold[1] = 1'b0;
      wait_response(l);

      // full overlap, load first
      cluster_hold[0] = 1'b1;
      s = add_store(b + 1, 0, y, 16'hFFFF, rand128());
      l = add_load(b + 1, 1, y, 16'hFFFF);
      l.expect_status = STATUS_NO_MATCH;
      wait_response(l);
      cluster_hold[0] = 1'b0;
      wait_accepted(s);

      // four stores of one bundle to one line, then loads that pick among them
      stores[0] = add_store(b + 2, 0, z, 16'hFFFF, rand128());
      stores[1] = add_store(b + 2, 1, z, 16'h00FF, rand128());
      stores[2] = add_store(b + 2, 2, z, 16'hFF00, rand128());
      stores[3] = add_store(b + 2, 3, z, 16'h0FF0, rand128());
      for (int c = 0; c < 4; c++) begin
        wait_accepted(stores[c]);
      end
      run(3);
      loads[0] = add_load(b + 3, 0, z, 16'h0FF0);
      loads[1] = add_load(b + 3, 1, z, 16'h000F);
      loads[2] = add_load(b + 3, 2, z, 16'hF000);
      loads[3] = add_load(b + 3, 3, z, 16'h00F0);
      // the youngest overlapping store is cluster 3's, 1's, 2's and 3's
      for (int c = 0; c < 4; c++) begin
        mob_op held [$];
        mob_op source;
        int    youngest [4] = '{3, 1, 2, 3};
        held = '{stores[0], stores[1], stores[2], stores[3]};
        loads[c].expect_status = mob_ref::predict(loads[c], held, source);
        if (loads[c].expect_status != STATUS_FORWARD || source != stores[youngest[c]]) begin
          fail($sformatf("reference model picks the wrong store for %s", loads[c].describe()));
        end
      end
      for (int c = 0; c < 4; c++) begin
        wait_response(loads[c]);
      end
      dc_hold[0] = 1'b0;
      dc_hold[1] = 1'b0;
      dc_hold[2] = 1'b0;
      settle("same bundle");
      if (flushes != flushes_before) begin
        fail("operations of one bundle caused a replay");
      end
    endtask

    // Two forwards from cluster 0's macros in one cycle: one replays, and
    // round-robin by bank gives the next conflict to the other bank.
    task automatic case_port_conflict();
      int        b;
      int        winner;
      int        flush_seen;
      bit [27:0] x;
      bit [27:0] y;
      mob_op     l [4];

      b = gen_next;
      x = line_addr(120, 0);
      y = line_addr(121, 1);
      dc_hold[0] = 1'b1;
      dc_hold[1] = 1'b1;
      cluster_hold[2] = 1'b1;
      cluster_hold[3] = 1'b1;
      auto_flush = 1'b0;
      void'(add_store(b, 0, x, 16'hFFFF, rand128()));
      void'(add_store(b + 1, 0, y, 16'hFFFF, rand128()));
      l[2] = add_load(b + 2, 2, x, 16'hFFFF);
      l[3] = add_load(b + 2, 3, y, 16'hFFFF);
      templates[b + 2][0].source_cluster = 0;
      templates[b + 2][1].source_cluster = 0;
      l[2].source_cluster = 0;
      l[3].source_cluster = 0;
      run(12);
      cluster_hold[2] = 1'b0;
      cluster_hold[3] = 1'b0;

      winner = -1;
      for (int round = 0; round < 2; round++) begin
        int now_winner;
        wait_response(l[2]);
        wait_response(l[3]);
        if (l[2].bank_cycle != l[3].bank_cycle) begin
          fail("conflicting loads did not enter their banks together");
        end
        if (l[2].status == STATUS_FORWARD && l[3].status == STATUS_REPLAY) begin
          now_winner = 2;
        end else if (l[3].status == STATUS_FORWARD && l[2].status == STATUS_REPLAY) begin
          now_winner = 3;
        end else begin
          fail($sformatf("read-port conflict answered %b and %b", l[2].status, l[3].status));
        end
        if (round == 0) begin
          wait_replay_shown(b + 2);
          expect_record(l[5 - now_winner], CAUSE_PORT, 0, 0);
        end else if (now_winner == winner) begin
          fail($sformatf("cluster %0d won the read port twice in a row", winner));
        end
        winner = now_winner;
        if (round == 0) begin
          flush_seen = flushes;
          auto_flush = 1'b1;
          while (flushes == flush_seen) tick();
          auto_flush = 1'b0;
          wait_flush_done();
          l[2] = live_op(b + 2, 2);
          l[3] = live_op(b + 2, 3);
        end
      end
      auto_flush = 1'b1;
      dc_hold[0] = 1'b0;
      dc_hold[1] = 1'b0;
      settle("read-port conflict");
    endtask

    // Fill one bank with committed stores held by its cache bank, until the
    // next store of cluster 0 waits in its input register.
    task automatic fill_bank(int bank, int tag, output mob_op waiting);
      mob_op op;
      int    count;
      dc_hold[bank] = 1'b1;
      count = 0;
      do begin
        op = add_store(gen_next, 0, line_addr(tag + count, bank), 16'hFFFF, rand128());
        wait_accepted(op);
        run(12);
        count++;
      end while (op.in_bank && count < 40);
      if (op.in_bank) begin
        fail($sformatf("bank %0d took 40 stores without filling", bank));
      end
      note($sformatf("bank %0d full after %0d stores", bank, count - 1));
      bank_entries = count - 1;
      waiting = op;
    endtask

    // A store waits at its queue head behind a full bank while a younger
    // load of its address is answered; the load's bundle must wait for it.
    task automatic case_held_store();
      mob_op     waiting;
      mob_op     s;
      mob_op     l;
      bit [27:0] x;

      x = line_addr(130, 0);
      fill_bank(2, 1300, waiting);
      s = add_store(gen_next, 0, x, 16'hFFFF, rand128());
      l = add_load(gen_next, 1, x, 16'hFFFF);
      l.expect_status = STATUS_NO_MATCH;
      wait_response(l);
      run(30);
      if (next_commit > waiting.bundle || s.accepted) begin
        fail("bundles committed past a store still waiting at its queue head");
      end
      dc_hold[2] = 1'b0;
      settle("held store");
    endtask

    // A drained store kept for a load, with a younger committed store of the
    // same bytes still undrained: the load must take the younger one.
    task automatic case_ages(int offset);
      int        n;
      int        bank;
      bit [27:0] x;
      mob_op     a;
      mob_op     b;
      mob_op     l;

      n    = bundle_at(62);
      bank = 3;
      x    = line_addr(140 + offset + 4, bank);
      gen_next = n;
      dc_hold[bank]   = 1'b1;
      cluster_hold[2] = 1'b1;
      a = add_store(n, 0, x, 16'hFFFF, rand128());
      b = add_store(n + 1, 1, x, 16'hFFFF, rand128());
      l = add_load(n + 2, 2, x, 16'h0FF0);
      l.expect_status = STATUS_FORWARD;
      wait_committed(n + 1);
      wait_dc_valid(bank);
      if (offset < 0) begin
        cluster_hold[2] = 1'b0;
        run(-offset);
        dc_grant[bank] = 1;
      end else begin
        dc_grant[bank] = 1;
        run(offset);
        cluster_hold[2] = 1'b0;
      end
      wait_response(l);
      dc_hold[bank] = 1'b0;
      settle("ages");
    endtask

    // Every bundle commits in the cycle after it is complete while younger
    // loads forward. Cluster 1 forwards from cluster 0 and cluster 2 from
    // cluster 3 in one bundle of four each, which leaves the owners' read
    // ports free enough for their drains.
    task automatic case_commit_every_cycle();
      int b;
      int start;
      int flushes_before;

      b = gen_next;
      flushes_before = flushes;
      cluster_hold[1] = 1'b1;
      cluster_hold[2] = 1'b1;
      for (int i = 0; i < 96; i++) begin
        mob_op op;
        if (i % 4 == 0) begin
          void'(add_store(b + i, 0, line_addr(600 + (i / 4) % 6, 0), 16'hFFFF, rand128()));
        end else begin
          void'(add_load(b + i, 0, line_addr(3100 + i, i % 4), 16'hFFFF));
        end
        if (i % 4 == 2) begin
          void'(add_store(b + i, 3, line_addr(700 + (i / 4) % 6, 3), 16'hFFFF, rand128()));
        end else begin
          void'(add_load(b + i, 3, line_addr(3200 + i, (i + 1) % 4), 16'hFFFF));
        end
        if (i % 4 == 1) begin
          op = add_load(b + i, 1, line_addr(600 + (i / 4) % 6, 0), 16'hFFFF);
          op.expect_status = STATUS_FORWARD;
        end else begin
          void'(add_load(b + i, 1, line_addr(3300 + i, (i + 3) % 4), 16'hFFFF));
        end
        if (i % 4 == 3) begin
          op = add_load(b + i, 2, line_addr(700 + (i / 4) % 6, 3), 16'hFFFF);
          op.expect_status = STATUS_FORWARD;
        end else begin
          void'(add_load(b + i, 2, line_addr(3400 + i, i % 4), 16'hFFFF));
        end
      end

      // the loads trail the stores by one cycle, so the four clusters use
      // four banks in every cycle
      tick();
      cluster_hold[1] = 1'b0;
      cluster_hold[2] = 1'b0;
      wait_committed(b);
      start = cycle;
      wait_committed(b + 95);
      note($sformatf("96 bundles committed in %0d cycles", cycle - start));
      settle("commit every cycle");
      if (flushes != flushes_before) begin
        fail("forwarding with a commit every cycle caused a replay");
      end
    endtask

    // Entries of a bank, measured by the first bank that is filled, because
    // the bench does not read the depth parameter
    int bank_entries = 0;

    // Issue one operation and wait until it has entered its bank.
    task automatic issue_one(int bundle, int cluster, bit store, bit [27:0] addr, bit [127:0] data,
                             int expected);
      mob_op op;
      op = add_op(bundle, cluster, store, addr, 16'hFFFF, data);
      op.expect_status = expected;
      while (!op.in_bank) tick();
      tick();
    endtask

    // Nearly every entry of a bank in turn forwards to a load. Stores of one
    // line are held by the cache bank, each followed by a load of the line
    // that must pick the newest. Loads free their entries at commit, so
    // later stores land below earlier ones. The first pass starts from an
    // empty bank, the second behind eight held stores of other lines.
    task automatic case_forward_sweep(int bank);
      int        tag;
      bit [27:0] x;

      if (bank_entries == 0) begin
        fail("forward sweep needs the bank depth from a filled bank");
      end
      tag = 5000 + 200 * bank;
      dc_hold[bank] = 1'b1;
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 8 * pass; i++) begin
          issue_one(gen_next, i % 4, 1'b1, line_addr(tag++, bank), rand128(), -1);
        end
        x = line_addr(tag++, bank);
        for (int i = 0; i < bank_entries - 1 - 8 * pass; i++) begin
          issue_one(gen_next, i % 4, 1'b1, x, rand128(), -1);

          // as the oldest bundle the load may take the last entries
          wait_committed(gen_next - 1);
          issue_one(gen_next, (i + 1) % 4, 1'b0, x, '0, STATUS_FORWARD);
        end
        dc_hold[bank] = 1'b0;
        settle("forward sweep");
        dc_hold[bank] = 1'b1;
      end
      dc_hold[bank] = 1'b0;
    endtask

    // With commits held, one of every eight operations is a load and the
    // rest are stores of one line, sixteen in all, so that the smallest bank
    // takes them outside its reserve. Commits then run up to the last load, so the loads
    // leave, the stores below them are committed and those above are not.
    // A younger store refills each hole below or among older stores, and a
    // load must pick it over committed and uncommitted ones alike. Eight
    // passes put the hole at every place in a run of eight entries.
    task automatic case_pick_layout(int bank);
      int        tag;
      int        last_hole;
      bit [27:0] x;

      tag = 5800 + 100 * bank;
      dc_hold[bank] = 1'b1;
      for (int hole = 0; hole < 8; hole++) begin
        x            = line_addr(tag++, bank);
        commit_limit = gen_next;
        for (int i = 0; i < 16; i++) begin
          if (i % 8 == hole) begin
            last_hole = gen_next;
            issue_one(gen_next, i % 4, 1'b0, line_addr(tag++, bank), '0, STATUS_NO_MATCH);
          end else begin
            issue_one(gen_next, i % 4, 1'b1, x, rand128(), -1);
          end
        end
        commit_limit = last_hole + 1;
        wait_committed(last_hole);
        for (int i = 0; i < 2; i++) begin
          issue_one(gen_next, i % 4, 1'b1, x, rand128(), -1);
          issue_one(gen_next, (i + 1) % 4, 1'b0, x, '0, STATUS_FORWARD);
        end
        commit_limit = 1 << 30;
        dc_hold[bank] = 1'b0;
        settle("pick layout");
        dc_hold[bank] = 1'b1;
      end
      dc_hold[bank] = 1'b0;
    endtask

    // Under DRAIN_HWM 0 an owner with committed stores is urgent, but this
    // one cannot issue another drain read while its first store holds its
    // bank's write register. Its read port then serves a stream of
    // forwards, while every other owner drains a store through every other
    // bank. No forward may lose the port to another owner's drain read.
    task automatic case_drain_beside_forwards(int owner, int bank);
      int        n;
      int        stores;
      bit [27:0] y;

      reg_write(REG_CONFIG, 32'd0);
      n = gen_next;
      y = line_addr(7000 + 64 * owner + 16 * bank, bank);
      dc_hold[bank] = 1'b1;
      void'(add_store(n, owner, line_addr(7001 + 64 * owner + 16 * bank, bank), 16'hFFFF, rand128()));
      void'(add_store(n + 1, owner, y, 16'hFFFF, rand128()));
      wait_committed(n + 1);
      wait_dc_valid(bank);

      stores = 0;
      for (int i = 0; i < 30; i++) begin
        for (int other = 1; other < 4; other++) begin
          mob_op op;
          int    c;
          c = (owner + other) % 4;
          if (i % 3 == 1 && i < 9) begin
            void'(add_store(n + 2 + i, c, line_addr(7002 + 64 * owner + 16 * bank + stores,
                                                    (bank + 1 + (i / 3 + other) % 3) % 4), 16'hFFFF, rand128()));
            stores++;
          end else begin
            op = add_load(n + 2 + i, c, y, 16'hFFFF);
            op.expect_status  = STATUS_FORWARD;
            op.source_cluster = owner;
            templates[n + 2 + i][templates[n + 2 + i].size() - 1].source_cluster = owner;
          end
        end
      end
      wait_committed(n + 31);
      dc_hold[bank] = 1'b0;
      settle("drain beside forwards");
      reg_write(REG_CONFIG, CONFIG_RESET);
    endtask

    task automatic test_directed_order();
      note("case forward");
      case_forward();
      note("case partial");
      case_partial();
      note($sformatf("case violation %0d", gen_next));
      case_violation(gen_next);
      note($sformatf("case violation %0d", bundle_at(63)));
      case_violation(bundle_at(63));
      note("case same bundle");
      case_same_bundle();
      note("case port conflict");
      case_port_conflict();
      note("case held store");
      case_held_store();
      note($sformatf("case ages %0d", 0));
      case_ages(0);
      note($sformatf("case ages %0d", -1));
      case_ages(-1);
      note($sformatf("case ages %0d", 2));
      case_ages(2);
      note("case commit every cycle");
      case_commit_every_cycle();
      for (int bank = 0; bank < 4; bank++) begin
        note($sformatf("case forward sweep %0d", bank));
        case_forward_sweep(bank);
        note($sformatf("case pick layout %0d", bank));
        case_pick_layout(bank);
      end
      for (int owner = 0; owner < 4; owner++) begin
        for (int pass = 0; pass < 2; pass++) begin
          note($sformatf("case drain beside forwards %0d bank %0d", owner, (owner + 2 * pass) % 4));
          case_drain_beside_forwards(owner, (owner + 2 * pass) % 4);
        end
      end
      check_counters("directed order");
    endtask

    // =========================================================================
    // Directed cases: drain
    // =========================================================================
    // Parity error on cluster 3's first store: forward read replays, drain
    // write is poisoned. Needs +rf_fault on store data word 0 of cluster 3.
    task automatic case_parity();
      bit [27:0] x;
      mob_op     s;
      mob_op     l;

      if (!$test$plusargs("rf_fault=")) begin
        fail("directed_drain needs +rf_fault on a store data macro of cluster 3, word 0");
      end
      pulse_reset(4);
      x = line_addr(150, 1);
      dc_hold[1]      = 1'b1;
      cluster_hold[0] = 1'b1;
      auto_flush      = 1'b0;
      auto_reissue    = 1'b0;
      s = add_store(0, 3, x, 16'hFFFF, rand128());
      s.expect_poison = 1'b1;
      l = add_load(1, 0, x, 16'hFFFF);
      l.expect_status = STATUS_REPLAY;
      wait_accepted(s);
      run(2);
      cluster_hold[0] = 1'b0;
      wait_response(l);
      wait_replay_shown(1);
      expect_record(l, CAUSE_PARITY, 0, 0);
      flush_now(1);
      wait_committed(0);
      dc_hold[1] = 1'b0;
      while (!s.drained) tick();
      run(8);
      expect_status_register(32'h1, "after the poisoned write");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      expect_irq(1'b1, "DRAIN_POISON enabled");
      reg_write(REG_STATUS, 32'h6);
      expect_status_register(32'h1, "write of other STATUS bits");
      reg_write(REG_STATUS, 32'h1);
      expect_status_register(32'h0, "DRAIN_POISON cleared");
      expect_irq(1'b0, "DRAIN_POISON cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      auto_flush   = 1'b1;
      auto_reissue = 1'b1;
      settle("parity");
      if (poison_writes != 1) begin
        fail($sformatf("%0d poisoned writes, expected 1", poison_writes));
      end
    endtask

    // A committed store held by its cache bank while younger loads, a flush
    // and the bundle-number wrap arrive.
    task automatic case_cache_held();
      int        n;
      int        bank;
      bit [27:0] x;
      mob_op     s;
      mob_op     t;

      n    = bundle_at(58);
      bank = 0;
      x    = line_addr(160, bank);
      gen_next = n;
      dc_hold[bank] = 1'b1;
      s = add_store(n, 0, x, 16'hFFFF, rand128());
      wait_committed(n);
      for (int i = 1; i < 40; i++) begin
        mob_op op;
        op = add_load(n + i, 1 + i % 3, x, 16'h1 << (i % 16));
        if (i < 20) begin
          op.expect_status = STATUS_FORWARD;
        end
        void'(add_store(n + i, 0, line_addr(161 + i, 1 + i % 3), 16'hFFFF, rand128()));
        if (i == 20) begin
          t = add_store(n + i, 2, x, 16'h00FF, rand128());
        end
      end
      commit_limit = n + 20;
      run(60);
      if (sq_oldest_bundle != 6'(n)) begin
        fail($sformatf("sq_oldest_bundle %0d while the store of bundle %0d waits for its cache bank",
                       sq_oldest_bundle, n & 63));
      end
      flush_now(n + 25);
      commit_limit = 1 << 30;
      run(40);
      if (s.drained) begin
        fail("store drained while its cache bank held ready low");
      end
      dc_hold[bank] = 1'b0;
      settle("cache bank held");
    endtask

    // A load held in its input register by bank arbitration while the store
    // it needs drains.
    task automatic case_drain_race(int offset);
      int        n;
      int        bank;
      bit [27:0] x;
      mob_op     s;
      mob_op     l;

      bank = 2;
      x    = line_addr(170 + offset + 4, bank);
      n    = gen_next;
      dc_hold[bank]   = 1'b1;
      cluster_hold[1] = 1'b1;
      s = add_store(n, 0, x, 16'hFFFF, rand128());
      wait_committed(n);
      wait_dc_valid(bank);
      for (int i = 1; i <= 12; i++) begin
        void'(add_load(n + i, 0, line_addr(180 + i, bank), 16'hFFFF));
        void'(add_load(n + i, 2, line_addr(200 + i, bank), 16'hFFFF));
        void'(add_load(n + i, 3, line_addr(220 + i, bank), 16'hFFFF));
      end
      l = add_load(n + 2, 1, x, 16'hFFFF);
      run(3);
      if (offset < 0) begin
        dc_grant[bank] = 1;
        run(-offset);
        cluster_hold[1] = 1'b0;
      end else begin
        cluster_hold[1] = 1'b0;
        run(offset);
        dc_grant[bank] = 1;
      end
      wait_response(l);
      note($sformatf("drain race %0d: load accepted %0d, entered %0d, store drained %0d, status %b", offset,
                     l.accept_cycle, l.bank_cycle, s.drain_cycle, l.status));

      // round-robin among four requesters lets the load in within four cycles
      if (l.bank_cycle > l.accept_cycle + 5) begin
        fail($sformatf("load waited %0d cycles for bank %0d against three requesters",
                       l.bank_cycle - l.accept_cycle - 1, bank));
      end
      dc_hold[bank] = 1'b0;
      settle("drain race");
    endtask

    // Queue full: a store drains as a load of its address is accepted, and
    // the next store of the owner waits for the freed slot.
    task automatic case_slot_reuse(int offset);
      int        n;
      int        bank;
      bit [27:0] x;
      mob_op     s;
      mob_op     l;

      bank = 1;
      n    = gen_next;
      x    = line_addr(240 + offset + 4, bank);
      dc_hold[bank]   = 1'b1;
      cluster_hold[1] = 1'b1;
      commit_limit    = n + 1;
      s = add_store(n, 0, x, 16'hFFFF, rand128());
      l = add_load(n + 1, 1, x, 16'hFFFF);
      l.expect_status = STATUS_FORWARD;
      for (int i = 1; i <= 40; i++) begin
        void'(add_store(n + i, 0, line_addr(250 + i, (bank + 1 + i % 3) % 4), 16'hFFFF, rand128()));
      end
      wait_committed(n);
      wait_stuck(0, 20);
      wait_dc_valid(bank);
      if (offset < 0) begin
        cluster_hold[1] = 1'b0;
        run(-offset);
        dc_grant[bank] = 1;
      end else begin
        cluster_hold[1] = 1'b0;
        dc_grant[bank]  = 1;
      end
      wait_response(l);
      note($sformatf("slot reuse %0d: load accepted %0d, store drained %0d", offset, l.accept_cycle, s.drain_cycle));
      commit_limit  = 1 << 30;
      dc_hold[bank] = 1'b0;
      settle("slot reuse");
    endtask

    // A load waits in its input register for a queue slot while a store of
    // its line drains. Slots free at the given offset from the handshake.
    // A load still waiting after the settle cycle has given up its hold and
    // must be answered replay with cause 6. One that issued in time must
    // forward, and the commit check catches a stale no-match either way.
    task automatic case_hold_lost(int depth, int offset);
      int        n;
      int        bank;
      bit [27:0] x;
      mob_op     s;
      mob_op     l;

      bank = 2;
      n    = gen_next;
      x    = line_addr(4100 + offset + 8, bank);
      dc_hold[bank] = 1'b1;
      auto_flush    = 1'b0;
      commit_limit  = n + 1;
      s = add_store(n, 0, x, 16'hFFFF, rand128());
      for (int i = 1; i <= depth; i++) begin
        void'(add_load(n + i, 1, line_addr(4120 + i, (bank + 1 + i % 3) % 4), 16'hFFFF));
      end
      l = add_load(n + depth + 1, 1, x, 16'h0FF0);
      if (offset >= 2) begin
        l.expect_status = STATUS_REPLAY;
      end
      wait_committed(n);
      wait_stuck(1, 10);
      if (inreg[1] != l) begin
        fail($sformatf("cluster 1 waits with %s, expected %s behind %0d loads",
                       inreg[1] == null ? "nothing" : inreg[1].describe(), l.describe(), depth));
      end
      wait_dc_valid(bank);
      if (offset < 0) begin
        commit_limit = 1 << 30;
        run(-offset);
        dc_grant[bank] = 1;
      end else begin
        dc_grant[bank] = 1;
        run(offset);
        commit_limit = 1 << 30;
      end
      wait_response(l);
      note($sformatf("hold lost %0d: store drained %0d, load entered %0d, status %b", offset, s.drain_cycle,
                     l.bank_cycle, l.status));
      if (l.status == STATUS_REPLAY) begin
        wait_replay_shown(l.bundle);
        expect_record(l, CAUSE_NO_ENTRY, 0, 0);
      end else if (l.status != STATUS_FORWARD) begin
        fail($sformatf("%s answered %b after waiting for a slot, expected forward or replay", l.describe(),
                       l.status));
      end
      auto_flush    = 1'b1;
      dc_hold[bank] = 1'b0;
      settle("hold lost");
    endtask

    // A full bank answers a load replay without an entry; its stores drain
    // and the reissued load finishes.
    task automatic case_full_bank();
      mob_op waiting;
      mob_op l;

      fill_bank(3, 2600, waiting);
      auto_flush = 1'b0;
      l = add_load(gen_next, 1, line_addr(299, 3), 16'hFFFF);
      l.expect_status = STATUS_REPLAY;
      wait_response(l);
      wait_replay_shown(l.bundle);
      expect_record(l, CAUSE_NO_ENTRY, 0, 0);
      auto_flush = 1'b1;
      run(30);
      dc_hold[3] = 1'b0;
      settle("full bank");
    endtask

    // The oldest bundle still finds an entry in a bank that younger
    // uncommitted stores have filled.
    task automatic case_reserve();
      int    n;
      mob_op l;

      n = gen_next;
      cluster_hold[3] = 1'b1;
      l = add_load(n, 3, line_addr(310, 0), 16'hFFFF);
      l.expect_status = STATUS_NO_MATCH;
      for (int i = 1; i <= 36; i++) begin
        for (int c = 0; c < 3; c++) begin
          void'(add_store(n + i, c, line_addr(320 + 3 * i + c, 0), 16'hFFFF, rand128()));
        end
      end
      wait_stuck(0, 10);
      wait_stuck(1, 10);
      wait_stuck(2, 10);
      cluster_hold[3] = 1'b0;
      wait_response(l);
      settle("reserved entries");
    endtask

    // DRAIN_HWM 0 lets the drain take cluster 0's read port from a forward,
    // while a high mark leaves every forward its port.
    task automatic hwm_phase(int hwm, output int replays);
      int n;
      int replays_before;

      reg_write(REG_CONFIG, hwm);
      replays_before = replays_seen;
      n = gen_next;
      for (int i = 0; i < 4; i++) begin
        dc_ready_percent[i] = 50;
      end
      auto_flush      = 1'b1;
      cluster_hold[1] = 1'b1;
      for (int i = 0; i < 160; i++) begin
        if (i % 2 == 0) begin
          void'(add_store(n + i, 0, line_addr(400 + i, (i / 2) % 4), 16'hFFFF, rand128()));
        end else begin
          mob_op op;
          op = add_load(n + i, 1, line_addr(400 + i - 1, ((i - 1) / 2) % 4), 16'hFFFF);
          op.source_cluster = 0;
          templates[n + i][0].source_cluster = 0;
        end
      end
      run(2);
      cluster_hold[1] = 1'b0;
      settle("drain high-water mark");
      for (int i = 0; i < 4; i++) begin
        dc_ready_percent[i] = 100;
      end
      replays = replays_seen - replays_before;
      note($sformatf("DRAIN_HWM %0d: %0d replays", hwm, replays));
    endtask

    task automatic case_drain_hwm();
      int replays;
      // the high mark must stay below the bank depth, at least 20
      hwm_phase(19, replays);
      if (replays != 0) begin
        fail($sformatf("%0d forwards replayed under DRAIN_HWM 19", replays));
      end
      hwm_phase(0, replays);
      if (replays == 0) begin
        fail("no forward lost its read port to the drain under DRAIN_HWM 0");
      end
      reg_write(REG_CONFIG, CONFIG_RESET);
    endtask

    // Stores and loads take alternate entries, the loads leave at commit and
    // younger stores refill the holes and then the whole bank, so the drain
    // must pick oldest first among scattered entries.
    task automatic case_drain_order(int bank);
      int n;

      n = gen_next;
      dc_hold[bank] = 1'b1;
      for (int i = 0; i < 24; i++) begin
        void'(add_op(n + i, i % 2, i % 2 == 0, line_addr(3500 + 64 * bank + i, bank), 16'hFFFF, rand128()));
      end
      wait_committed(n + 23);
      for (int i = 24; i < 60; i++) begin
        void'(add_store(n + i, 2, line_addr(3500 + 64 * bank + i, bank), 16'hFFFF, rand128()));
      end
      wait_stuck(2, 10);
      dc_hold[bank] = 1'b0;
      settle("drain order");
    endtask

    // A stream of forwards from one owner holds its drains back, because a
    // drain read loses the owner's read port to a forward read.
    task automatic case_drain_against_forward(int owner);
      int        n;
      int        load_bank;
      bit [27:0] x;
      mob_op     first;

      n         = gen_next;
      load_bank = (owner + 1) % 4;
      x         = line_addr(3800 + owner, load_bank);
      dc_hold[load_bank] = 1'b1;
      for (int c = 0; c < 4; c++) begin
        cluster_hold[c] = c != owner;
      end
      first = add_store(n, owner, x, 16'hFFFF, rand128());
      for (int i = 1; i <= 4; i++) begin
        void'(add_store(n + i, owner, line_addr(3810 + 8 * owner + i, owner), 16'hFFFF, rand128()));
      end
      for (int i = 5; i < 41; i++) begin
        mob_op op;
        op = add_load(n + i, (owner + 1 + i % 3) % 4, x, 16'hFFFF);
        op.expect_status  = STATUS_FORWARD;
        op.source_cluster = owner;
        templates[n + i][0].source_cluster = owner;
      end
      wait_accepted(first);
      run(2);
      for (int c = 0; c < 4; c++) begin
        cluster_hold[c] = 1'b0;
      end
      wait_committed(n + 40);
      dc_hold[load_bank] = 1'b0;
      settle("drain against forward");
    endtask

    // Cycles from the commit of a store's bundle to its cache write
    task automatic drain_latency(mob_op store, output int latency);
      int commit_cycle;
      wait_committed(store.bundle);
      commit_cycle = cycle;
      while (!store.drained) tick();
      latency = store.drain_cycle - commit_cycle;
    endtask

    // A load leaves its bank at commit and is never a drain candidate, so a
    // load of cluster 0 committed with a store of cluster 1 in one bundle
    // must not move the store's cache write. Younger loads of clusters 2
    // and 3 fill the entries below the pair, so that the load takes each
    // entry in turn up to the first of the reserve. The first store drains
    // alone and sets the latency for the case.
    task automatic case_drain_beside_load(int bank, inout int reference);
      int        tag;
      int        n;
      int        latency;
      mob_op     l;
      mob_op     s;
      mob_op     fillers [$];

      if (bank_entries == 0) begin
        fail("drain beside load needs the bank depth from a filled bank");
      end
      tag = 9000 + 100 * bank;
      s   = add_store(gen_next, 1, line_addr(tag++, bank), 16'hFFFF, rand128());
      drain_latency(s, latency);
      if (reference < 0) begin
        reference = latency;
        note($sformatf("drain beside load: a lone store drains %0d cycles after its commit", reference));
      end
      if (latency != reference) begin
        fail($sformatf("bank %0d: a lone store drained %0d cycles after its commit, bank 0 took %0d", bank,
                       latency, reference));
      end
      while (work_pending()) tick();
      run(4);

      for (int depth = 0; depth <= bank_entries - 3; depth++) begin
        n = gen_next;
        cluster_hold[0] = 1'b1;
        cluster_hold[1] = 1'b1;
        l = add_load(n, 0, line_addr(tag++, bank), 16'hFFFF);
        l.expect_status = STATUS_NO_MATCH;
        s = add_store(n, 1, line_addr(tag++, bank), 16'hFFFF, rand128());
        fillers.delete();
        for (int i = 0; i < depth; i++) begin
          fillers.push_back(add_load(n + 1 + i / 2, 2 + i % 2, line_addr(tag++, bank), 16'hFFFF));
        end
        foreach (fillers[i]) begin
          while (!fillers[i].in_bank) tick();
        end

        cluster_hold[0] = 1'b0;
        while (!l.in_bank) tick();
        cluster_hold[1] = 1'b0;
        drain_latency(s, latency);
        if (latency != reference) begin
          fail($sformatf("bank %0d, %0d entries below: store of bundle %0d drained %0d cycles after commit beside a load, %0d alone",
                         bank, depth, n, latency, reference));
        end
        while (work_pending()) tick();
        run(4);
      end
      settle("drain beside load");
    endtask

    task automatic test_directed_drain();
      int queue_depth;
      int unused_depth;
      int drain_reference;

      note("case parity");
      case_parity();
      note("case cache held");
      case_cache_held();
      for (int offset = -2; offset <= 3; offset++) begin
        note($sformatf("case drain race %0d", offset));
        case_drain_race(offset);
      end
      for (int offset = -2; offset <= 0; offset++) begin
        note($sformatf("case slot reuse %0d", offset));
        case_slot_reuse(offset);
      end
      measure_depth(0, 1, gen_next, unused_depth, queue_depth);
      for (int offset = -3; offset <= 6; offset++) begin
        note($sformatf("case hold lost %0d", offset));
        case_hold_lost(queue_depth, offset);
      end
      note("case full bank");
      case_full_bank();
      note("case reserve");
      case_reserve();
      note("case drain hwm");
      case_drain_hwm();
      for (int bank = 0; bank < 4; bank++) begin
        note($sformatf("case drain order %0d", bank));
        case_drain_order(bank);
        note($sformatf("case drain against forward %0d", bank));
        case_drain_against_forward(bank);
      end
      drain_reference = -1;
      for (int bank = 0; bank < 4; bank++) begin
        note($sformatf("case drain beside load %0d", bank));
        case_drain_beside_load(bank, drain_reference);
      end
      check_counters("directed drain");
    endtask
    // =========================================================================
    // Directed cases: flush
    // =========================================================================
    // A held response is withdrawn by a flush of its bundle and kept by a
    // flush of a younger one.
    task automatic case_flush_held();
      int    b;
      mob_op l;

      b = gen_next;
      commit_limit        = b + 1;
      rsp_ready_forced[1] = 1'b1;
      rsp_ready_value[1]  = 1'b0;
      void'(add_store(b, 0, line_addr(500, 0), 16'hFFFF, rand128()));
      void'(add_store(b + 1, 0, line_addr(501, 1), 16'hFFFF, rand128()));
      l = add_load(b + 2, 1, line_addr(502, 2), 16'hFFFF);
      void'(add_load(b + 3, 2, line_addr(503, 3), 16'hFFFF));
      wait_response(l);
      run(4);
      flush_now(b + 3);
      run(6);
      if (!rsp_valid[1]) begin
        fail("held response withdrawn by the flush of a younger bundle");
      end
      flush_now(b + 1);
      run(6);
      l = live_op(b + 2, 1);
      wait_response(l);
      run(5);
      commit_limit        = 1 << 30;
      rsp_ready_forced[1] = 1'b0;
      settle("flush against a held response");
    endtask

    // A response that meets a held one is dropped, never acknowledged, and
    // its bundle is recorded.
    task automatic case_dropped();
      int    b;
      mob_op first;
      mob_op second;

      b = gen_next;
      rsp_ready_forced[2] = 1'b1;
      rsp_ready_value[2]  = 1'b0;
      auto_flush          = 1'b0;
      first  = add_load(b, 2, line_addr(510, 0), 16'hFFFF);
      second = add_load(b + 1, 2, line_addr(511, 1), 16'hFFFF);
      void'(add_store(b + 1, 3, line_addr(512, 2), 16'hFFFF, rand128()));
      wait_response(first);
      wait_response(second);
      if (!second.dropped) begin
        fail("second response not dropped behind a held one");
      end
      wait_replay_shown(b + 1);
      expect_record(second, CAUSE_DROPPED, 0, 0);
      run(20);
      if (next_commit > b + 1) begin
        fail("bundle of a dropped response committed");
      end
      rsp_ready_forced[2] = 1'b0;
      auto_flush          = 1'b1;
      settle("dropped response");
    endtask

    // Commit of the oldest bundle and a flush of a younger one in one cycle.
    task automatic case_commit_and_flush(int distance);
      int b;

      b = gen_next;
      auto_commit = 1'b0;
      for (int i = 0; i < 6; i++) begin
        for (int c = 0; c < 4; c++) begin
          void'(add_op(b + i, c, (i + c) % 3 == 0, line_addr(520 + 4 * i + c, c), 16'hFFFF, rand128()));
        end
      end
      while (!bundle_complete(b) || bundle_flagged(b)) tick();
      force_commit        = 1'b1;
      force_commit_bundle = 6'(b);
      force_flush         = 1'b1;
      force_flush_bundle  = b + distance;
      tick();
      if (next_commit != b + 1 || last_flush_cycle != cycle) begin
        fail("commit and flush in one cycle not both applied");
      end
      auto_commit = 1'b1;
      settle("commit and flush in one cycle");
    endtask

    // Flushes that meet operations at every stage, with acknowledgements
    // flowing around sq_flush_done.
    task automatic case_flush_stages();
      for (int offset = 0; offset <= 12; offset++) begin
        int    b;
        mob_op marker;
        b = gen_next;
        for (int i = 0; i < 5; i++) begin
          for (int c = 0; c < 4; c++) begin
            mob_op op;
            op = add_op(b + i, c, (i + c) % 2 == 0, line_addr(560 + 4 * i + c, (c + i) % 4), 16'hFFFF, rand128());
            if (i == 1 && c == 0) begin
              marker = op;
            end
          end
        end
        commit_limit = b + 1;
        wait_accepted(marker);
        run(offset);
        flush_now(b + 1 + offset % 3);
        commit_limit = 1 << 30;
        settle("flush in flight");
      end
    endtask

    // A commit of a bundle other than the oldest is ignored and sets
    // STATUS.COMMIT_ERROR.
    task automatic case_commit_error();
      int b;

      reg_write(REG_IRQ_ENABLE, 32'h2);
      expect_irq(1'b0, "no error yet");
      b = gen_next;
      auto_commit = 1'b0;
      for (int i = 0; i < 3; i++) begin
        void'(add_store(b + i, i, line_addr(590 + i, i), 16'hFFFF, rand128()));
        void'(add_load(b + i, 3, line_addr(590 + i, i), 16'hFFFF));
      end
      run(30);
      force_commit        = 1'b1;
      force_commit_bundle = 6'(b + 1);
      tick();
      run(4);
      auto_commit = 1'b1;
      expect_status_register(32'h2, "commit of a younger bundle");
      expect_irq(1'b1, "COMMIT_ERROR enabled");
      reg_write(REG_STATUS, 32'h2);
      expect_status_register(32'h0, "COMMIT_ERROR cleared");
      expect_irq(1'b0, "COMMIT_ERROR cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      settle("commit error");
    endtask

    // Loads that never commit fill two cluster queues; the number taken
    // before a load waits in its input register is the room left in each.
    // Commits stop at bundle hold.
    task automatic measure_depth(int low, int high, int hold, output int low_depth, output int high_depth);
      int first;

      first        = gen_next;
      commit_limit = hold;
      for (int i = 0; i < 40; i++) begin
        void'(add_load(first + i, low, line_addr(6000 + i, i % 4), 16'hFFFF));
        void'(add_load(first + i, high, line_addr(6100 + i, (i + 2) % 4), 16'hFFFF));
      end
      wait_stuck(low, 10);
      wait_stuck(high, 10);
      low_depth  = 0;
      high_depth = 0;
      for (int i = 0; i < 40; i++) begin
        low_depth  += live_op(first + i, low).in_bank;
        high_depth += live_op(first + i, high).in_bank;
      end
      commit_limit = 1 << 30;
      settle("queue depth");
    endtask

    // Three bundles are flushed just after acceptance on every cluster while
    // an older one stays uncommitted, so after the reissue each queue holds
    // four slots. Two queues are then filled: each must take all but those
    // four. Over the iterations the flushed slots visit every place in the
    // ring, the ring's wrap included.
    task automatic case_flush_slots();
      int depth [4];
      int low_depth;
      int high_depth;

      measure_depth(0, 1, gen_next, depth[0], depth[1]);
      measure_depth(2, 3, gen_next, depth[2], depth[3]);
      note($sformatf("queue depths %0d %0d %0d %0d", depth[0], depth[1], depth[2], depth[3]));
      for (int position = 0; position < 66; position++) begin
        int    b;
        int    low;
        mob_op ops [4];
        b = gen_next;
        for (int c = 0; c < 4; c++) begin
          void'(add_load(b, c, line_addr(3900 + c, c), 16'hFFFF));
          for (int i = 1; i <= 3; i++) begin
            ops[c] = add_load(b + i, c, line_addr(3900 + 4 * i + c, (c + i) % 4), 16'hFFFF);
          end
        end
        commit_limit = b;
        for (int c = 0; c < 4; c++) begin
          wait_accepted(ops[c]);
        end
        run(1 + position % 5);
        flush_now(b + 1);
        low = 2 * (position % 2);
        measure_depth(low, low + 1, b, low_depth, high_depth);
        if (low_depth != depth[low] - 4 || high_depth != depth[low + 1] - 4) begin
          fail($sformatf("queues of clusters %0d and %0d take %0d and %0d behind four held slots, %0d and %0d when empty",
                         low, low + 1, low_depth, high_depth, depth[low], depth[low + 1]));
        end
      end
    endtask

    // Dropped-response records in bundles whose numbers set and clear each
    // bit in turn, read while their bundle is flagged.
    task automatic case_records();
      int residues [12] = '{1, 2, 4, 8, 16, 32, 62, 61, 59, 55, 47, 31};
      foreach (residues[k]) begin
        int    b;
        int    c;
        mob_op first;
        mob_op second;
        c        = k % 4;
        b        = bundle_at(residues[k] - 1);
        gen_next = b;
        rsp_ready_forced[c] = 1'b1;
        rsp_ready_value[c]  = 1'b0;
        auto_flush          = 1'b0;
        first  = add_load(b, c, line_addr(4000 + 2 * k, c), 16'hFFFF);
        second = add_load(b + 1, c, line_addr(4001 + 2 * k, (c + 1) % 4), 16'hFFFF);
        wait_response(first);
        wait_response(second);
        wait_replay_shown(b + 1);
        expect_record(second, CAUSE_DROPPED, 0, 0);
        rsp_ready_forced[c] = 1'b0;
        auto_flush          = 1'b1;
        settle("records");
      end
    endtask

    // Two drops reach one record macro in one cycle: the older bundle's is
    // written. The older one is on the lower cluster of macro 0 and on the
    // higher cluster of macro 1.
    task automatic case_record_pair(int low, int high);
      int    b;
      mob_op dropped [4];

      b = gen_next;
      rsp_ready_forced[low]  = 1'b1;
      rsp_ready_forced[high] = 1'b1;
      rsp_ready_value[low]   = 1'b0;
      rsp_ready_value[high]  = 1'b0;
      auto_flush             = 1'b0;
      void'(add_load(b, low, line_addr(4100 + 4 * low, 0), 16'hFFFF));
      void'(add_load(b + 1, high, line_addr(4101 + 4 * low, 1), 16'hFFFF));
      dropped[low]  = add_load(b + 2, low, line_addr(4102 + 4 * low, 2), 16'hFFFF);
      dropped[high] = add_load(b + 3, high, line_addr(4103 + 4 * low, 3), 16'hFFFF);
      wait_response(dropped[low]);
      wait_response(dropped[high]);
      if (!dropped[low].dropped || !dropped[high].dropped || dropped[low].due_cycle != dropped[high].due_cycle) begin
        fail("record pair: the two responses were not dropped in one cycle");
      end
      wait_replay_shown(b + 2);
      expect_record(dropped[low], CAUSE_DROPPED, 0, 0);
      rsp_ready_forced[low]  = 1'b0;
      rsp_ready_forced[high] = 1'b0;
      auto_flush             = 1'b1;
      settle("record pair");
    endtask

    // A dropped response on cluster 0 and a partial-overlap replay on
    // cluster 1 reach record macro 0 about the same cycle; the record of the
    // older bundle must hold its own event.
    task automatic case_record_mix(int order, int delay);
      int        b;
      bit [27:0] y;
      mob_op     dropped;
      mob_op     partial;

      b = gen_next;
      y = line_addr(4200 + 4 * delay + order, 2);
      rsp_ready_forced[0] = 1'b1;
      rsp_ready_value[0]  = 1'b0;
      cluster_hold[1]     = 1'b1;
      auto_flush          = 1'b0;
      dc_hold[2]          = 1'b1;
      void'(add_store(b, 2, y, 16'h000F, rand128()));
      run(4);
      void'(add_load(b + 1, 0, line_addr(4300 + 4 * delay + order, 0), 16'hFFFF));
      dropped = add_load(b + 3 - order, 0, line_addr(4301 + 4 * delay + order, 1), 16'hFFFF);
      partial = add_load(b + 2 + order, 1, y, 16'h00FF);
      partial.expect_status = STATUS_REPLAY;
      wait_accepted(dropped);
      run(delay - 1);
      cluster_hold[1] = 1'b0;
      wait_response(dropped);
      wait_response(partial);
      wait_replay_shown(b + 2);
      if (dropped.bundle == b + 2) begin
        expect_record(dropped, CAUSE_DROPPED, 0, 0);
      end else begin
        expect_record(partial, CAUSE_PARTIAL, 0, 0);
      end
      rsp_ready_forced[0] = 1'b0;
      auto_flush          = 1'b1;
      dc_hold[2]          = 1'b0;
      settle("record mix");
    endtask

    // A violation is recorded after a dropped response of a younger bundle
    // on the other cluster of the same record macro, with no event of that
    // cluster in flight. Each record must hold its own event alone.
    task automatic case_record_violation(int bank, int load_cluster);
      int        b;
      int        drop_cluster;
      int        store_cluster;
      bit [27:0] x;
      mob_op     s;
      mob_op     l;
      mob_op     second;

      b             = gen_next;
      drop_cluster  = load_cluster ^ 1;
      store_cluster = load_cluster ^ 2;
      x             = line_addr(4400 + 4 * bank + load_cluster, bank);
      rsp_ready_forced[drop_cluster] = 1'b1;
      rsp_ready_value[drop_cluster]  = 1'b0;
      cluster_hold[store_cluster]    = 1'b1;
      auto_flush                     = 1'b0;
      s = add_store(b, store_cluster, x, 16'hFFFF, rand128());
      void'(add_load(b + 1, drop_cluster, line_addr(4500 + 4 * bank + load_cluster, (bank + 1) % 4), 16'hFFFF));
      second = add_load(b + 2, drop_cluster, line_addr(4600 + 4 * bank + load_cluster, (bank + 2) % 4), 16'hFFFF);
      l = add_load(b + 1, load_cluster, x, 16'h0FF0);
      l.expect_status = STATUS_NO_MATCH;
      wait_response(second);
      wait_response(l);
      if (!second.dropped) begin
        fail("record violation: the response behind a held one was not dropped");
      end

      cluster_hold[store_cluster] = 1'b0;
      wait_accepted(s);
      wait_replay_shown(b + 1);
      expect_record(l, CAUSE_VIOLATION, store_cluster, b);
      expect_record(second, CAUSE_DROPPED, 0, 0);
      rsp_ready_forced[drop_cluster] = 1'b0;
      auto_flush                     = 1'b1;
      settle("record violation");
    endtask

    // The sequencer flushes the committed bundle that sq_oldest_bundle shows
    // while that bundle's store drains, so the port moves on around the
    // flush. The store of bundle b is held at cache bank 0 with b+1 and b+2
    // committed. Bundles b+3 to b+7 enter in the five cycles before the
    // flush, cluster 3 on each and cluster 1 on two, and must all be
    // removed. The drain write is granted in cycle grant and the flush sent
    // in cycle grant + offset. Moved tells whether the port had passed b.
    task automatic case_flush_oldest(int offset, bit stores, output bit moved);
      int        b;
      int        tag;
      int        grant;
      int        flush;
      mob_op     held;
      mob_op     flushed [$];
      bit [27:0] lines [$];

      b   = gen_next;
      tag = 7000 + 16 * (2 * (offset + 4) + stores);
      dc_hold[0]   = 1'b1;
      dc_grant[0]  = 0;
      commit_limit = b + 3;
      held = add_store(b, 0, line_addr(tag, 0), 16'hFFFF, rand128());
      void'(add_load(b + 1, 1, line_addr(tag + 1, 1), 16'hFFFF));
      void'(add_load(b + 2, 2, line_addr(tag + 2, 2), 16'hFFFF));
      wait_committed(b + 2);
      wait_dc_valid(0);

      // flushed bundles, held back until their cycles
      cluster_hold[1] = 1'b1;
      cluster_hold[3] = 1'b1;
      for (int i = 0; i < 5; i++) begin
        bit store;
        store = stores && i % 2 == 1;
        flushed.push_back(add_op(b + 3 + i, 3, store, line_addr(tag + 3 + i, (i + 1) % 4), 16'hFFFF, rand128()));
        if (store) begin
          lines.push_back(line_addr(tag + 3 + i, (i + 1) % 4));
        end
        if (i == 1 || i == 3) begin
          flushed.push_back(add_op(b + 3 + i, 1, stores, line_addr(tag + 9 + i, (i + 2) % 4), 16'hFFFF, rand128()));
          if (stores) begin
            lines.push_back(line_addr(tag + 9 + i, (i + 2) % 4));
          end
        end
      end

      grant = cycle + 8 + (offset < 0 ? -offset : 0);
      flush = grant + offset;
      while (cycle < flush || cycle < grant) begin
        if (cycle == grant - 1) begin
          dc_grant[0] = 1;
        end
        if (cycle == flush - 6) begin
          cluster_hold[1] = 1'b0;
          cluster_hold[3] = 1'b0;
        end
        if (cycle == flush - 1) begin
          force_flush        = 1'b1;
          force_flush_oldest = 1'b1;
        end
        tick();
      end
      moved = drove_flush_bundle > b;
      if (!held.drained || held.drain_cycle != grant || last_flush_cycle != flush) begin
        fail($sformatf("flush of the oldest bundle: drain at cycle %0d, flush at %0d, planned %0d and %0d",
                       held.drain_cycle, last_flush_cycle, grant, flush));
      end
      foreach (flushed[i]) begin
        if (!flushed[i].flushed) begin
          fail($sformatf("flush of bundle %0d at cycle %0d kept %s", last_flush_bundle, flush, flushed[i].describe()));
        end
      end
      dc_hold[0]   = 1'b0;
      commit_limit = 1 << 30;
      settle("flush of the oldest bundle");

      // a flushed store left behind would still forward to a younger load
      b = gen_next;
      foreach (lines[i]) begin
        mob_op probe;
        probe = add_load(b + i, 2, lines[i], 16'hFFFF);
        probe.expect_status = STATUS_NO_MATCH;
      end
      settle("loads behind a flushed store");
    endtask

    task automatic test_directed_flush();
      int offset;
      int after;
      bit moved;

      note("case flush held");
      case_flush_held();
      note("case dropped");
      case_dropped();
      note($sformatf("case commit and flush %0d", 1));
      case_commit_and_flush(1);
      note($sformatf("case commit and flush %0d", 3));
      case_commit_and_flush(3);
      note("case flush stages");
      case_flush_stages();
      note("case commit error");
      case_commit_error();
      note("case flush slots");
      case_flush_slots();
      note("case records");
      case_records();
      note("case record pair");
      case_record_pair(0, 1);
      case_record_pair(3, 2);
      for (int delay = 2; delay <= 6; delay++) begin
        note($sformatf("case record mix %0d", delay));
        case_record_mix(0, delay);
        case_record_mix(1, delay);
      end
      for (int bank = 0; bank < 4; bank++) begin
        for (int c = 0; c < 4; c++) begin
          note($sformatf("case record violation bank %0d cluster %0d", bank, c));
          case_record_violation(bank, c);
        end
      end

      // from before the drain to three flushes after the port moves
      offset = -3;
      after  = 0;
      while (after < 3) begin
        note($sformatf("case flush oldest, offset %0d", offset));
        case_flush_oldest(offset, 1'b0, moved);
        case_flush_oldest(offset, 1'b1, moved);
        after  = moved ? after + 1 : 0;
        offset = offset + 1;
        if (offset > 40) begin
          fail("flush of the oldest bundle: sq_oldest_bundle never moved past the drained store");
        end
      end

      // bundle-number wrap with flushes from the sequencer
      gen_mode              = GEN_RANDOM;
      gen_limit             = gen_next + 300;
      random_flush_permille = 30;
      for (int i = 0; i < 4; i++) begin
        idle_percent[i]      = 10;
        rsp_ready_percent[i] = 95;
      end
      wait_committed(gen_limit - 1);
      settle("flush with wrap");
      check_counters("directed flush");

      // directed cases across the wrap
      traffic_defaults();
      test_directed_flush_wrap();
    endtask

    // =========================================================================
    // Directed cases: flush across the bundle-number wrap
    // =========================================================================
    // Each case starts at bundle 60 with every cache bank held, so the stores
    // of bundle 60 keep sq_oldest_bundle at 60 once committed. Cluster c of
    // bundle offset i (from 60) goes to bank (i + c + rotation) mod 4. A load
    // reads the line stored at the offset that wrap_source gives, in its own
    // bank, so the loads of one bundle forward from different owners and
    // never meet on a read port. A source of -1 marks a bundle of stores.
    // Layout 0 is case A (60 to 2), layout 1 cases B and C (60 to 5).
    // Every uncommitted bundle also holds a store to a line of its own,
    // because a load that was already answered and acknowledged shows
    // nothing at the ports when it is removed, while a store must drain.
    string wrap_names   [3]     = '{"A", "B", "C"};
    int    wrap_source  [2][10] = '{'{-1, 0, -1, 2, 0, 2, 0, 0, 0, 0},
                                    '{-1, 0, 0, -1, 3, 0, -1, 6, 3, 6}};
    int    wrap_delay   [8]     = '{-1, 0, 3, 6, 7, 8, 10, 16};
    int    wrap_named_c [8]     = '{2, 0, 3, 4, 5, 1, 2, 0};

    // operations of each case by group, cluster and bank
    string wrap_groups [3] = '{"kept", "committed stores held", "removed"};
    int    wrap_count  [3][3][4][4];

    function automatic mob_op wrap_op(int first, int layout, int offset, int committed, int cluster, int rotation,
                                      int tag);
      int        bank;
      int        source;
      bit [15:0] be;
      mob_op     op;

      bank   = (offset + cluster + rotation) % 4;
      source = wrap_source[layout][offset];
      if (source < 0 || (offset >= committed && (offset + cluster) % 4 == 1)) begin
        return add_store(first + offset, cluster, line_addr(tag + 16 * offset + cluster, bank), 16'hFFFF,
                         rand128());
      end
      be = (offset + cluster) % 2 == 0 ? 16'hFFFF : 16'h0FF0;
      if ((offset + cluster) % 4 == 3) begin
        op = add_load(first + offset, cluster, line_addr(tag + 16 * offset + 8 + cluster, bank), be);
        op.expect_status = STATUS_NO_MATCH;
      end else begin
        op = add_load(first + offset, cluster,
                      line_addr(tag + 16 * source + (cluster + offset - source) % 4, bank), be);
        op.expect_status = STATUS_FORWARD;
      end
      templates[op.bundle][templates[op.bundle].size() - 1].expect_status = op.expect_status;
      return op;
    endfunction

    function automatic string progress(mob_op op);
      if (op.flushed) begin
        return $sformatf("removed by the flush at cycle %0d", op.flush_cycle);
      end else if (!op.accepted) begin
        return "never accepted";
      end else if (!op.store && op.dropped) begin
        return "response dropped";
      end else if (!op.store && !op.responded) begin
        return "never answered";
      end else if (!op.store && op.status == STATUS_REPLAY) begin
        return "answered replay";
      end else if (!op.acked) begin
        return "never acknowledged";
      end else if (!op.committed) begin
        return "never committed";
      end
      return "never drained";
    endfunction

    function automatic string kind(mob_op op);
      return op.store ? "store" : "load";
    endfunction

    function automatic bit reached(mob_op op, int stage);
      case (stage)
        0:       return op.accepted;
        1:       return op.committed;
        default: return op.drained;
      endcase
    endfunction

    // Wait until every listed operation is accepted (stage 0), committed (1)
    // or drained (2), and name the first one still short of it after the limit.
    task automatic wait_ops(mob_op ops [$], int stage, int limit);
      int start;
      start = cycle;
      foreach (ops[i]) begin
        while (!reached(ops[i], stage)) begin
          if (cycle > start + limit) begin
            fail($sformatf("cluster %0d bundle %0d: %s %s after %0d cycles", ops[i].cluster, ops[i].bundle % 64,
                           kind(ops[i]), progress(ops[i]), limit));
          end
          tick();
        end
      end
    endtask

    // Case A keeps 62 to 0 and removes 1 and 2 (flush of 1). Cases B and C
    // hold 2 to 5 uncommitted behind the committed 60 to 1. B flushes 4 and
    // keeps 2 and 3, and C names a committed bundle and removes 2 to 5. The
    // removed bundles are reissued, and the cache banks are released only
    // once everything has committed, so every load forwards or misses as
    // planned.
    task automatic case_flush_wrap(int scenario, int pass);
      string name;
      int    layout;
      int    committed;
      int    bundles;
      int    named;
      int    first_removed;
      int    rotation;
      int    tag;
      int    first;
      int    kept_in    [2][4];
      int    removed_in [2][4];
      mob_op older   [$];
      mob_op held    [$];
      mob_op kept    [$];
      mob_op removed [$];
      mob_op reissued [$];
      mob_op stores   [$];

      name          = wrap_names[scenario];
      layout        = scenario == 0 ? 0 : 1;
      committed     = scenario == 0 ? 2 : 6;
      bundles       = scenario == 0 ? 7 : 10;
      named         = scenario == 0 ? 5 : (scenario == 1 ? 8 : wrap_named_c[pass]);
      first_removed = scenario == 0 ? 5 : (scenario == 1 ? 8 : 6);
      rotation      = pass % 4;
      tag           = 9000 + 256 * (8 * scenario + pass);
      first         = bundle_at(60);
      gen_next      = first;
      case_name     = $sformatf("case %s pass %0d", name, pass);
      note($sformatf("case %s: flush of bundle %0d at last acceptance + %0d, banks rotated by %0d", name,
                     (60 + named) % 64, wrap_delay[pass] + 1, rotation));

      for (int b = 0; b < 4; b++) begin
        dc_hold[b]  = 1'b1;
        dc_grant[b] = 0;
      end
      auto_flush   = 1'b0;
      lockstep     = 1'b1;
      commit_limit = first + committed;

      // committed bundles
      for (int i = 0; i < committed; i++) begin
        for (int c = 0; c < 4; c++) begin
          mob_op op;
          op = wrap_op(first, layout, i, committed, c, rotation, tag);
          older.push_back(op);
          if (op.store) begin
            held.push_back(op);
            stores.push_back(op);
          end
        end
      end
      wait_ops(older, 1, 200);

      // uncommitted bundles
      for (int i = committed; i < bundles; i++) begin
        for (int c = 0; c < 4; c++) begin
          mob_op op;
          op = wrap_op(first, layout, i, committed, c, rotation, tag);
          if (i < first_removed) begin
            kept.push_back(op);
            if (op.store) begin
              stores.push_back(op);
            end
          end else begin
            removed.push_back(op);
          end
        end
      end
      // a delay of -1 sends the flush in the cycle the last bundle is accepted
      if (wrap_delay[pass] < 0) begin
        wait_ops(removed[0:removed.size() - 5], 0, 200);
      end else begin
        wait_ops(removed, 0, 200);
        run(wrap_delay[pass]);
      end

      // state at the flush
      if (sq_oldest_bundle != 6'd60 || next_commit != first + committed) begin
        fail($sformatf("before the flush sq_oldest_bundle is %0d and the next bundle to commit %0d, expected 60 and %0d",
                       sq_oldest_bundle, next_commit % 64, (60 + committed) % 64));
      end
      foreach (held[i]) begin
        if (held[i].drained) begin
          fail($sformatf("cluster %0d bundle %0d: committed store drained with its cache bank held",
                         held[i].cluster, held[i].bundle % 64));
        end
      end

      flush_now(first + named);
      if (wrap_delay[pass] < 0) begin
        for (int i = removed.size() - 4; i < removed.size(); i++) begin
          if (!removed[i].accepted || removed[i].accept_cycle != last_flush_cycle) begin
            fail($sformatf("cluster %0d bundle %0d: %s not accepted in the flush cycle", removed[i].cluster,
                           removed[i].bundle % 64, kind(removed[i])));
          end
        end
      end
      if (last_flush_bundle != first + first_removed) begin
        fail($sformatf("flush of bundle %0d starts at bundle %0d, expected %0d", (60 + named) % 64,
                       last_flush_bundle % 64, (60 + first_removed) % 64));
      end
      foreach (kept[i]) begin
        if (kept[i].flushed) begin
          fail($sformatf("cluster %0d bundle %0d: surviving %s taken as flushed", kept[i].cluster,
                         kept[i].bundle % 64, kind(kept[i])));
        end
      end
      foreach (removed[i]) begin
        if (!removed[i].flushed) begin
          fail($sformatf("cluster %0d bundle %0d: %s not taken as flushed", removed[i].cluster,
                         removed[i].bundle % 64, kind(removed[i])));
        end
        reissued.push_back(live_op(removed[i].bundle, removed[i].cluster));
        if (removed[i].store) begin
          stores.push_back(reissued[$]);
        end
      end

      // every cluster and bank holds kept and removed operations
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 2; k++) begin
          kept_in[k][j]    = 0;
          removed_in[k][j] = 0;
        end
      end
      foreach (kept[i]) begin
        wrap_count[scenario][0][kept[i].cluster][kept[i].bank()]++;
        kept_in[0][kept[i].cluster]++;
        kept_in[1][kept[i].bank()]++;
      end
      foreach (held[i]) begin
        wrap_count[scenario][1][held[i].cluster][held[i].bank()]++;
        if (scenario == 2) begin
          kept_in[0][held[i].cluster]++;
          kept_in[1][held[i].bank()]++;
        end
      end
      foreach (removed[i]) begin
        wrap_count[scenario][2][removed[i].cluster][removed[i].bank()]++;
        removed_in[0][removed[i].cluster]++;
        removed_in[1][removed[i].bank()]++;
      end
      for (int j = 0; j < 4; j++) begin
        if (kept_in[0][j] == 0 || removed_in[0][j] == 0 || kept_in[1][j] == 0 || removed_in[1][j] == 0) begin
          fail($sformatf("cluster or bank %0d holds no kept or no removed operation", j));
        end
      end

      // survivors and reissued bundles commit, then the stores drain
      commit_limit = 1 << 30;
      wait_ops(kept, 1, 300);
      wait_ops(reissued, 1, 300);
      for (int b = 0; b < 4; b++) begin
        dc_hold[b] = 1'b0;
      end
      wait_ops(stores, 2, 200);
      settle($sformatf("flush across the wrap, case %s", name));
      lockstep   = 1'b0;
      auto_flush = 1'b1;
      case_name  = "";
    endtask

    // =========================================================================
    // Directed cases: every flushed bundle number below the oldest held one
    // =========================================================================
    // Each queue and bank finds for each of the 64 bundle numbers whether a
    // flush naming it is raised to the next bundle to commit, so one wrong
    // entry removes the survivors of that unit alone. Every number k below the
    // oldest held bundle H inside the window is flushed once. In sweep 1 the next bundle to commit n has wrapped as well
    // (H 63, n 0, k 1 to 61). In sweep 2 it has not (H 60, n 62, k 0 to 58,
    // and for k 59 to 61 H is k + 2 and n the larger of 62 and H). Numbers 62
    // and 63 are never below H within 63 bundles of it.
    //
    // A committed store of bundle H is held at its cache bank. Bundle n holds
    // a store on every cluster, and bundle k - 1 a load on every cluster that
    // forwards from the store of bundle n in its bank. The flush comes before
    // those loads are answered, so a unit that removes them leaves a response
    // missing, and one that removes the stores leaves a forward or a drain
    // missing. Bundle k holds a store or a load on every cluster and is
    // removed and reissued. For k = n + 1 the even clusters keep the stores
    // and the odd clusters loads that miss.
    int sweep_delay [4] = '{-1, 0, 1, 3};

    function automatic mob_op sweep_load(int bundle, int cluster, bit [27:0] addr, bit [1:0] status);
      mob_op op;
      op = add_load(bundle, cluster, addr, 16'hFFFF);
      op.expect_status = status;
      templates[bundle][templates[bundle].size() - 1].expect_status = status;
      return op;
    endfunction

    task automatic case_flush_sweep(int sweep, int named);
      int    oldest;
      int    next_bundle;
      int    first;
      int    next_abs;
      int    named_abs;
      int    rotation;
      int    delay;
      int    tag;
      bit    apart;
      int    kept_in  [2][4];
      mob_op anchor;
      mob_op stores   [$];
      mob_op kept     [$];
      mob_op loads    [$];
      mob_op removed  [$];
      mob_op reissued [$];

      oldest      = sweep == 1 ? 63 : (named + 2 > 60 ? named + 2 : 60);
      next_bundle = sweep == 1 ? 0 : (oldest > 62 ? oldest : 62);
      rotation    = named % 4;
      delay       = sweep_delay[(named / 4) % 4];
      tag         = 20000 + 16 * (64 * sweep + named);
      first       = bundle_at(oldest);
      next_abs    = first + modulo64(next_bundle - oldest);
      named_abs   = first + modulo64(named - oldest);
      apart       = named_abs - 1 > next_abs;
      gen_next    = first;
      case_name   = $sformatf("sweep %0d, flush of %0d", sweep, named);
      note($sformatf("sweep %0d: flush of bundle %0d with %0d held and %0d next to commit, at last acceptance + %0d",
                     sweep, named, oldest, next_bundle, delay + 1));

      for (int b = 0; b < 4; b++) begin
        dc_hold[b]  = 1'b1;
        dc_grant[b] = 0;
      end
      auto_flush   = 1'b0;
      lockstep     = 1'b1;
      commit_limit = next_abs;

      // committed store that holds the oldest bundle
      anchor = null;
      if (next_abs > first) begin
        anchor = add_store(first, rotation, line_addr(tag, rotation), 16'hFFFF, rand128());
        stores.push_back(anchor);
      end
      gen_next = next_abs;
      wait_committed(next_abs - 1);
      run(3);

      // survivors
      for (int c = 0; c < 4; c++) begin
        if (apart || c % 2 == 0) begin
          mob_op op;
          op = add_store(next_abs, c, line_addr(tag + 1 + c, (c + rotation) % 4), 16'hFFFF, rand128());
          kept.push_back(op);
          stores.push_back(op);
        end
      end
      for (int c = 0; c < 4; c++) begin
        mob_op op;
        if (apart) begin
          op = sweep_load(named_abs - 1, c, line_addr(tag + 1 + (c + 2) % 4, (c + rotation + 2) % 4),
                          STATUS_FORWARD);
        end else if (c % 2 == 1) begin
          op = sweep_load(next_abs, c, line_addr(tag + 5 + c, (c + rotation + 2) % 4), STATUS_NO_MATCH);
        end else begin
          continue;
        end
        kept.push_back(op);
        loads.push_back(op);
      end

      // removed bundle
      for (int c = 0; c < 4; c++) begin
        bit [27:0] addr;
        addr = line_addr(tag + 9 + c, (c + rotation + 1) % 4);
        if (c % 2 == 0) begin
          removed.push_back(add_store(named_abs, c, addr, 16'hFFFF, rand128()));
        end else begin
          removed.push_back(sweep_load(named_abs, c, addr, STATUS_NO_MATCH));
        end
      end

      // a delay of -1 sends the flush in the cycle the removed bundle is accepted
      wait_ops(kept, 0, 200);
      if (delay >= 0) begin
        wait_ops(removed, 0, 200);
        run(delay);
      end

      // state at the flush
      if (sq_oldest_bundle != 6'(oldest) || next_commit != next_abs) begin
        fail($sformatf("before the flush sq_oldest_bundle is %0d and the next bundle to commit %0d, expected %0d and %0d",
                       sq_oldest_bundle, next_commit % 64, oldest, next_bundle));
      end
      if (anchor != null && anchor.drained) begin
        fail("committed store of the oldest bundle drained with its cache bank held");
      end
      foreach (loads[i]) begin
        if (loads[i].responded) begin
          fail($sformatf("cluster %0d bundle %0d: surviving load answered before the flush", loads[i].cluster,
                         loads[i].bundle % 64));
        end
      end

      flush_now(named_abs);
      if (delay < 0) begin
        foreach (removed[i]) begin
          if (!removed[i].accepted || removed[i].accept_cycle != last_flush_cycle) begin
            fail($sformatf("cluster %0d bundle %0d: %s not accepted in the flush cycle", removed[i].cluster,
                           named, kind(removed[i])));
          end
        end
      end
      if (last_flush_bundle != named_abs) begin
        fail($sformatf("flush of bundle %0d starts at bundle %0d", named, last_flush_bundle % 64));
      end
      foreach (kept[i]) begin
        if (kept[i].flushed) begin
          fail($sformatf("cluster %0d bundle %0d: surviving %s taken as flushed", kept[i].cluster,
                         kept[i].bundle % 64, kind(kept[i])));
        end
      end
      foreach (removed[i]) begin
        if (!removed[i].flushed) begin
          fail($sformatf("cluster %0d bundle %0d: %s not taken as flushed", removed[i].cluster, named,
                         kind(removed[i])));
        end
        reissued.push_back(live_op(removed[i].bundle, removed[i].cluster));
        if (removed[i].store) begin
          stores.push_back(reissued[$]);
        end
      end

      // a survivor in every cluster and bank
      for (int j = 0; j < 4; j++) begin
        kept_in[0][j] = 0;
        kept_in[1][j] = 0;
      end
      foreach (kept[i]) begin
        kept_in[0][kept[i].cluster]++;
        kept_in[1][kept[i].bank()]++;
      end
      for (int j = 0; j < 4; j++) begin
        if (kept_in[0][j] == 0 || kept_in[1][j] == 0) begin
          fail($sformatf("cluster or bank %0d holds no surviving operation", j));
        end
      end

      // survivors and the reissued bundle commit, then the stores drain
      commit_limit = 1 << 30;
      wait_ops(kept, 1, 300);
      wait_ops(reissued, 1, 300);
      for (int b = 0; b < 4; b++) begin
        dc_hold[b] = 1'b0;
      end
      wait_ops(stores, 2, 200);
      lockstep   = 1'b0;
      auto_flush = 1'b1;
      case_name  = "";
    endtask

    task automatic test_directed_flush_wrap();
      for (int scenario = 0; scenario < 3; scenario++) begin
        for (int pass = 0; pass < 8; pass++) begin
          case_flush_wrap(scenario, pass);
        end
      end
      for (int named = 1; named <= 61; named++) begin
        case_flush_sweep(1, named);
      end
      settle("flush sweep 1");
      for (int named = 0; named <= 61; named++) begin
        case_flush_sweep(2, named);
      end
      settle("flush sweep 2");

      // operations per cluster, by bank
      for (int scenario = 0; scenario < 3; scenario++) begin
        for (int c = 0; c < 4; c++) begin
          string line;
          string separator;
          line      = $sformatf("case %s cluster %0d, banks 0 to 3:", wrap_names[scenario], c);
          separator = " ";
          for (int group = 0; group < 3; group++) begin
            line = {line, separator, $sformatf("%s %0d %0d %0d %0d", wrap_groups[group],
                                               wrap_count[scenario][group][c][0], wrap_count[scenario][group][c][1],
                                               wrap_count[scenario][group][c][2], wrap_count[scenario][group][c][3])};
            separator = ", ";
          end
          note(line);
        end
      end
      check_counters("directed flush wrap");
    endtask

    // =========================================================================
    // Resets
    // =========================================================================
    // rst_n alone, mid-traffic, then an operation on every cluster in the
    // first cycle after it ends.
    task automatic reset_in_traffic(int length, int lead, bit busy);
      mob_op ops [4];

      gen_mode  = busy ? GEN_WORKLOAD : GEN_RANDOM;
      gen_limit = 1 << 30;
      for (int i = 0; i < 4; i++) begin
        idle_percent[i]      = busy ? 0 : 15;
        rsp_ready_percent[i] = busy ? 100 : 90;
        dc_ready_percent[i]  = busy ? 100 : 80;
      end
      run(lead);
      gen_mode      = GEN_NONE;
      reset_garbage = 1'b1;
      for (int i = 0; i < 4; i++) begin
        idle_percent[i] = 0;
      end
      rst_low_left  = length;
      run(length);
      reset_garbage = 1'b0;
      for (int c = 0; c < 4; c++) begin
        ops[c] = add_op(0, c, c % 2 == 0, line_addr(800 + c, c), 16'hFFFF, rand128());
      end
      tick();
      for (int c = 0; c < 4; c++) begin
        if (!ops[c].accepted || ops[c].accept_cycle != rst_release_cycle) begin
          fail($sformatf("cluster %0d request not taken in the first cycle after rst_n", c));
        end
      end
      for (int i = 0; i < 4; i++) begin
        rsp_ready_percent[i] = 100;
        dc_ready_percent[i]  = 100;
      end
      settle("after rst_n");
    endtask

    task automatic expect_clk_registers_reset(string what);
      reg_expect(REG_STATUS, 0, what);
      reg_expect(REG_BIST_STATUS, 0, what);
      reg_expect(REG_BIST_FAIL, 0, what);
      reg_expect(REG_REPLAY_SELECT, 0, what);
      reg_expect(REG_REPLAY_COUNT, 0, what);
      reg_expect(REG_VIOLATION_COUNT, 0, what);
      reg_expect(REG_FORWARD_COUNT, 0, what);
    endtask

    // Start axi_rst_n on the next axi_clk cycle and return after its last.
    task automatic axi_reset(int axi_cycles);
      while (!axi_phase_high) tick();
      axi_rst_low_left = axi_cycles;
      tick();
      while (!(axi_rst_low_left == 0 && !axi_rst_n && !axi_phase_high)) tick();
    endtask

    // rst_n at its minimum length in traffic, then a commit, a flush or both
    // in the first cycle after it, beside an operation of the given bundle on
    // each cluster (-1 for none)
    task automatic first_cycle_sequencer(string what, int commit_bundle, int flush_bundle, int op_bundle [4]);
      mob_op ops [4];

      gen_mode  = GEN_RANDOM;
      gen_limit = 1 << 30;
      run(40);
      gen_mode      = GEN_NONE;
      reset_garbage = 1'b1;
      rst_low_left  = 4;
      run(4);
      reset_garbage = 1'b0;

      for (int c = 0; c < 4; c++) begin
        ops[c] = null;
        if (op_bundle[c] >= 0) begin
          ops[c] = add_op(op_bundle[c], c, c % 2 == 0, line_addr(840 + c, (c + 1) % 4), 16'hFFFF, rand128());
        end
      end
      if (commit_bundle >= 0) begin
        force_commit        = 1'b1;
        force_commit_bundle = 6'(commit_bundle);
      end
      if (flush_bundle >= 0) begin
        force_flush        = 1'b1;
        force_flush_bundle = flush_bundle;
      end
      tick();

      if (cycle != rst_release_cycle || rst_n != 1'b1) begin
        fail($sformatf("%s: cycle %0d is not the first after rst_n (%0d)", what, cycle, rst_release_cycle));
      end
      if (sq_commit_valid != (commit_bundle >= 0) || sq_flush_valid != (flush_bundle >= 0)) begin
        fail($sformatf("%s: sequencer port not driven in the first cycle after rst_n", what));
      end
      for (int c = 0; c < 4; c++) begin
        if (ops[c] != null && (!ops[c].accepted || ops[c].accept_cycle != rst_release_cycle)) begin
          fail($sformatf("%s: cluster %0d request not taken in the first cycle after rst_n", what, c));
        end
      end

      note($sformatf("%s in cycle %0d, the first after rst_n", what, cycle));

      // A commit of bundle 0 makes bundle 1 the oldest held one long before
      // the operations of bundle 1 can commit.
      if (commit_bundle == 0) begin
        while (cycle < rst_release_cycle + 6) tick();
        if (next_commit != 1 || sq_oldest_bundle != 6'd1) begin
          fail($sformatf("%s: sq_oldest_bundle %0d in cycle %0d after a commit of bundle 0 in the first cycle",
                         what, sq_oldest_bundle, cycle - rst_release_cycle));
        end
      end
      for (int i = 0; i < 4; i++) begin
        rsp_ready_percent[i] = 100;
        dc_ready_percent[i]  = 100;
        idle_percent[i]      = 0;
      end
      settle($sformatf("%s in the first cycle after rst_n", what));
    endtask

    // rst_n of length cycles, with a register write whose address and data
    // transfer on the first axi_clk edge after rst_n ends. An even length
    // puts that edge at the end of the first cycle after rst_n, an odd one a
    // cycle later. bist selects mbist_mode inside the reset.
    task automatic first_cycle_write(bit [11:0] addr, bit [31:0] data, int length, bit bist);
      int handshake;

      axi_wait();
      while (!axi_phase_high) tick();
      rst_low_left = length;
      run(2);
      mbist_mode = bist;
      run(length - 3);
      request_write(addr, data, 4'hF, 0, 0);
      while (wr_active) tick();
      expect_okay(write_result(), addr);

      handshake = rst_release_cycle + 1 + length % 2;
      note($sformatf("write of %03h after rst_n of %0d cycles: first cycle %0d, transfer on edge %0d", addr, length,
                     rst_release_cycle, wr_edge));
      if (wr_edge != handshake) begin
        fail($sformatf("write of %03h transferred on edge %0d, the first axi_clk edge after rst_n is %0d", addr,
                       wr_edge, handshake));
      end
      if (!write_takes_effect()) begin
        fail($sformatf("write of %03h made in the first axi_clk cycle after rst_n has its response from cycle %0d, first cycle after rst_n %0d",
                       addr, wr_b_cycle, rst_release_cycle));
      end
    endtask

    // write responses against the last cycle of rst_n, bit 8 for that cycle
    int        last_reset_cycle;
    bit [15:0] response_at;

    // A register write with rst_n asserted for 4 cycles from offset cycles
    // after the write starts. kept tells whether the write takes effect
    // after the reset, which alone leaves it visible.
    task automatic write_across_reset(bit [11:0] addr, bit [31:0] data, int offset, output bit kept);
      int position;

      axi_start_write(addr, data, 4'hF, offset % 2, 0);
      run(offset);
      last_reset_cycle = cycle + 4;
      rst_low_left     = 4;
      while (wr_active) tick();
      expect_okay(write_result(), addr);
      while (cycle < last_reset_cycle + 2) tick();
      kept = write_takes_effect() && wr_b_cycle > last_reset_cycle;

      position = wr_b_cycle - last_reset_cycle + 8;
      if (position >= 0 && position < 16) begin
        response_at[position] = 1'b1;
      end
    endtask

    // The loop must place a write response in the last cycle of rst_n and
    // in each of the two cycles after it.
    function automatic void expect_response_positions(string what, bit [15:0] seen);
      string cycles;
      cycles = "";
      for (int i = 0; i < 16; i++) begin
        if (seen[i]) begin
          cycles = {cycles, $sformatf(" %0d", i - 8)};
        end
      end
      note($sformatf("%s: write responses start in cycles%s from the last cycle of rst_n", what, cycles));
      if (seen[8] != 1'b1 || seen[9] != 1'b1 || seen[10] != 1'b1) begin
        fail($sformatf("%s: write responses relative to the last cycle of rst_n %b, cycles 0, 1 and 2 are needed",
                       what, seen));
      end
    endfunction

    // rst_n with a committed store waiting at every cache bank and a second
    // one behind it. The cache takes the write in the first cycle of the
    // reset on the banks set in take.
    task automatic reset_with_writes(bit [3:0] take);
      mob_op first  [4];
      mob_op behind [4];
      int    n;

      n = gen_next;
      for (int b = 0; b < 4; b++) begin
        dc_hold[b]  = 1'b1;
        dc_grant[b] = 0;
      end
      for (int b = 0; b < 4; b++) begin
        first[b]  = add_store(n, b, line_addr(870 + b, b), random_be(), rand128());
        behind[b] = add_store(n + 1, (b + 1) % 4, line_addr(880 + b, b), 16'hFFFF, rand128());
      end
      wait_committed(n + 1);
      for (int b = 0; b < 4; b++) begin
        wait_dc_valid(b);
      end
      run(3);

      reset_garbage      = 1'b1;
      reset_ready_forced = 1'b1;
      reset_ready_value  = take;
      rst_low_left       = 4;
      tick();
      note($sformatf("first cycle of rst_n: cache writes offered %b, taken %b", reset_offered, reset_taken));
      if (reset_offered != 4'hF || reset_taken != take) begin
        fail($sformatf("first cycle of rst_n: cache writes offered %b taken %b, expected offered 1111 taken %b",
                       reset_offered, reset_taken, take));
      end
      for (int b = 0; b < 4; b++) begin
        if (first[b].drained != take[b] || behind[b].drained) begin
          fail($sformatf("first cycle of rst_n: bank %0d wrote the wrong store", b));
        end
      end
      while (!rst_n) tick();
      reset_garbage      = 1'b0;
      reset_ready_forced = 1'b0;
      for (int b = 0; b < 4; b++) begin
        dc_hold[b] = 1'b0;
      end
      settle($sformatf("cache writes taken on %b in the first cycle of rst_n", take));
    endtask

    task automatic first_cycle_start(int length);
      int        cycles;
      int        elapsed;
      bit [31:0] fail_bits;

      first_cycle_write(REG_BIST_CONTROL, 32'h1, length, 1'b1);
      bist_finish(wr_edge, cycles, elapsed, fail_bits);
      if (fail_bits != 0) begin
        fail($sformatf("BIST_FAIL %05h after START in the first cycle after rst_n", fail_bits));
      end
      expect_status_register(32'h4, "BIST_DONE after START in the first cycle");
    endtask

    task automatic test_resets();
      bit kept;

      // rst_n alone at its minimum length, in both axi_clk phases
      for (int i = 0; i < 8; i++) begin
        reg_write(REG_REPLAY_SELECT, 32'h215 + i);
        reset_in_traffic(4, 60 + 23 * i + i % 2, i % 2 == 0);
        expect_clk_registers_reset("rst_n in traffic");
      end

      // the AXI4-Lite slave keeps working through rst_n: clk-domain reads give
      // reset values and writes to them are ignored
      reg_write(REG_CONFIG, 32'h11);
      reg_write(REG_REPLAY_SELECT, 32'h12A);
      rst_low_left = 40;
      run(2);
      reg_expect(REG_CONFIG, 32'h11, "CONFIG during rst_n");
      reg_expect(REG_REPLAY_SELECT, 0, "REPLAY_SELECT during rst_n");
      reg_write(REG_REPLAY_SELECT, 32'h13B);
      if (write_takes_effect()) begin
        fail($sformatf("write of REPLAY_SELECT during rst_n has its response from cycle %0d, after rst_n", wr_b_cycle));
      end
      reg_expect(REG_REPLAY_SELECT, 0, "REPLAY_SELECT written during rst_n");
      while (!rst_n) tick();
      reg_expect(REG_REPLAY_SELECT, 0, "REPLAY_SELECT after rst_n");
      reg_expect(REG_CONFIG, 32'h11, "CONFIG after rst_n");

      // axi_rst_n alone at its minimum length in each cycle of a write and a
      // read, with traffic running, and a read in the first cycle after it
      gen_mode  = GEN_RANDOM;
      gen_limit = 1 << 30;
      reg_write(REG_REPLAY_SELECT, 32'h207);
      for (int offset = 0; offset < 8; offset++) begin
        reg_write(REG_IRQ_ENABLE, 32'h5);
        axi_start_write(REG_CONFIG, 32'h0B, 4'hF, offset % 3, (offset / 3) % 3);
        axi_start_read(REG_REPLAY_SELECT, offset % 2);
        run(offset);
        axi_reset(2);
        axi_start_read(REG_CONFIG, 0);
        axi_wait();
        if (rd_data != CONFIG_RESET || rd_resp != RESP_OKAY) begin
          fail($sformatf("CONFIG reads %08h after axi_rst_n", rd_data));
        end
        reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after axi_rst_n");
        reg_expect(REG_REPLAY_SELECT, 32'h207, "REPLAY_SELECT across axi_rst_n");
      end
      gen_mode = GEN_NONE;
      settle("axi_rst_n in traffic");

      // rst_n in each cycle of a register write that crosses into clk
      response_at = '0;
      for (int offset = 0; offset < 14; offset++) begin
        bit [31:0] written;
        bit [31:0] expected;
        written = 32'h100 + offset;
        write_across_reset(REG_REPLAY_SELECT, written, offset, kept);
        expected = kept ? written & 32'h33F : 0;
        reg_expect(REG_REPLAY_SELECT, expected, $sformatf("REPLAY_SELECT with its write response from cycle %0d, rst_n low in %0d to %0d",
                                                          wr_b_cycle, last_reset_cycle - 3, last_reset_cycle));
      end
      expect_response_positions("REPLAY_SELECT", response_at);

      // rst_n in each cycle of a REPLAY_RECORD read
      for (int offset = 0; offset < 8; offset++) begin
        reg_write(REG_REPLAY_SELECT, 32'h101);
        axi_start_read(REG_REPLAY_RECORD, 0);
        run(offset);
        rst_low_left = 4;
        axi_wait();
        if (rd_resp != RESP_OKAY) begin
          fail("REPLAY_RECORD read across rst_n failed");
        end
        run(6);
      end

      // both resets together at their minimum lengths, then accesses at once
      reg_write(REG_CONFIG, 32'h3);
      reg_write(REG_REPLAY_SELECT, 32'h3);
      gen_mode  = GEN_RANDOM;
      gen_limit = 1 << 30;
      run(97);
      gen_mode = GEN_NONE;
      while (!axi_phase_high) tick();
      reset_garbage = 1'b1;
      rst_low_left  = 4;
      axi_reset(2);
      reset_garbage = 1'b0;
      axi_start_read(REG_CONFIG, 0);
      axi_wait();
      if (rd_data != CONFIG_RESET) begin
        fail($sformatf("CONFIG reads %08h after both resets", rd_data));
      end
      settle("both resets");
      expect_clk_registers_reset("both resets");
      reg_expect(REG_IRQ_ENABLE, 0, "both resets");

      // cache writes in the first cycle of rst_n, taken, dropped and mixed
      reset_with_writes(4'b1111);
      reset_with_writes(4'b0000);
      reset_with_writes(4'b0101);

      // the sequencer port and register writes in the first cycle after rst_n
      first_cycle_sequencer("commit", 0, -1, '{1, 1, 1, 1});
      expect_status_register(0, "commit in the first cycle");
      first_cycle_sequencer("commit error", 5, -1, '{0, 0, 0, 0});
      expect_status_register(32'h2, "commit of the wrong bundle in the first cycle");
      reg_write(REG_STATUS, 32'h2);
      expect_status_register(0, "COMMIT_ERROR cleared");
      first_cycle_sequencer("flush", -1, 0, '{0, 0, 0, 0});
      first_cycle_sequencer("commit and flush", 0, 2, '{1, 1, 2, 2});
      expect_status_register(0, "commit and flush in the first cycle");
      for (int length = 4; length <= 5; length++) begin
        first_cycle_write(REG_REPLAY_SELECT, 32'hFFFF_F2A5, length, 1'b0);
        reg_expect(REG_REPLAY_SELECT, 32'h225, $sformatf("REPLAY_SELECT written with rst_n of %0d cycles", length));
      end
      for (int length = 4; length <= 5; length++) begin
        first_cycle_start(length);
      end

      // rst_n in each cycle of a START write. A pass that starts before the
      // reset is stopped by it, and one that starts after it is stopped by
      // another reset.
      response_at = '0;
      for (int offset = 0; offset < 14; offset++) begin
        write_across_reset(REG_BIST_CONTROL, 32'h1, offset, kept);
        reg_expect(REG_BIST_STATUS, kept ? 32'h1 : 32'h0, $sformatf("BIST_STATUS after START with its write response from cycle %0d, rst_n low in %0d to %0d",
                                                                  wr_b_cycle, last_reset_cycle - 3, last_reset_cycle));
        if (kept) begin
          pulse_reset(4);
        end
      end
      expect_response_positions("START", response_at);
      set_bist_mode(1'b0);

      // traffic after every reset
      reset_in_traffic(4, 60, 1'b0);
      check_counters("resets");

      note($sformatf("cache writes in the first cycle of rst_n: %0d taken, %0d dropped", reset_writes_taken,
                     reset_writes_dropped));
      if (reset_writes_taken == 0 || reset_writes_dropped == 0) begin
        fail("a cache write in the first cycle of rst_n was not both taken and dropped");
      end
    endtask
    // =========================================================================
    // AXI4-Lite registers
    // =========================================================================
    task automatic expect_rw(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, bit [31:0] value, string what);
      bit [1:0] resp;
      axi_write(addr, data, strb, resp);
      if (resp != RESP_OKAY) begin
        fail($sformatf("%s: write answered %b", what, resp));
      end
      reg_expect(addr, value, what);
    endtask

    task automatic test_axi();
      bit [31:0] value;
      bit [1:0]  resp;
      bit [11:0] unmapped [8] = '{12'h02C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
      bit [11:0] read_only [8] = '{REG_ID, REG_BIST_STATUS, REG_BIST_FAIL, REG_REPLAY_COUNT,
                                   REG_VIOLATION_COUNT, REG_FORWARD_COUNT, REG_REPLAY_RECORD, REG_BIST_CYCLES};

      // reset values
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_CONFIG, CONFIG_RESET, "CONFIG reset");
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset");
      expect_clk_registers_reset("reset");
      if (irq) begin
        fail("irq high after reset");
      end

      // read-write fields and byte strobes
      expect_rw(REG_CONFIG, 32'hFFFF_FFFF, 4'hF, 32'h1F, "CONFIG all ones");
      expect_rw(REG_CONFIG, 32'h0000_0000, 4'hF, 32'h00, "CONFIG zero");
      expect_rw(REG_CONFIG, 32'h0000_0015, 4'h0, 32'h00, "CONFIG no strobe");
      expect_rw(REG_CONFIG, 32'hFFFF_FF0A, 4'hE, 32'h00, "CONFIG upper strobes");
      expect_rw(REG_CONFIG, 32'h0000_0015, 4'h1, 32'h15, "CONFIG byte 0");
      expect_rw(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, 32'h7, "IRQ_ENABLE all ones");
      expect_rw(REG_IRQ_ENABLE, 32'hFFFF_FFFA, 4'hE, 32'h7, "IRQ_ENABLE upper strobes");
      expect_rw(REG_IRQ_ENABLE, 32'h0000_0005, 4'hF, 32'h5, "IRQ_ENABLE");
      expect_rw(REG_IRQ_ENABLE, 32'h0000_0000, 4'hF, 32'h0, "IRQ_ENABLE zero");
      expect_rw(REG_REPLAY_SELECT, 32'hFFFF_FFFF, 4'hF, 32'h33F, "REPLAY_SELECT all ones");
      expect_rw(REG_REPLAY_SELECT, 32'h0000_0015, 4'h1, 32'h315, "REPLAY_SELECT byte 0");
      expect_rw(REG_REPLAY_SELECT, 32'h0000_0100, 4'h2, 32'h115, "REPLAY_SELECT byte 1");
      expect_rw(REG_REPLAY_SELECT, 32'h0000_022A, 4'hC, 32'h115, "REPLAY_SELECT upper strobes");
      expect_rw(REG_REPLAY_SELECT, 32'h0000_022A, 4'hF, 32'h22A, "REPLAY_SELECT");

      // read-only registers ignore writes
      foreach (read_only[i]) begin
        bit [31:0] old_value;
        bit [31:0] new_value;
        reg_read(read_only[i], old_value);
        reg_write(read_only[i], ~old_value);
        reg_read(read_only[i], new_value);
        if (new_value != old_value && read_only[i] != REG_REPLAY_RECORD) begin
          fail($sformatf("read-only register %03h changed from %08h to %08h", read_only[i], old_value, new_value));
        end
      end
      expect_rw(REG_ID, 32'h0, 4'hF, ID_VALUE, "ID write");

      // unmapped addresses
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], value, resp);
        if (resp != RESP_SLVERR || value != 0) begin
          fail($sformatf("read of unmapped %03h answered %b with %08h", unmapped[i], resp, value));
        end
        axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
        if (resp != RESP_SLVERR) begin
          fail($sformatf("write of unmapped %03h answered %b", unmapped[i], resp));
        end
      end
      reg_expect(REG_CONFIG, 32'h15, "CONFIG after unmapped writes");
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after unmapped writes");
      reg_expect(REG_REPLAY_SELECT, 32'h22A, "REPLAY_SELECT after unmapped writes");
      reg_expect(REG_STATUS, 0, "STATUS after unmapped writes");

      // write address before data, data before address, both together
      for (int aw_delay = 0; aw_delay <= 3; aw_delay++) begin
        for (int w_delay = 0; w_delay <= 3; w_delay++) begin
          bit [31:0] data;
          data = 32'(aw_delay * 4 + w_delay + 1);
          axi_start_write(REG_CONFIG, data, 4'hF, aw_delay, w_delay);
          axi_wait();
          if (wr_resp != RESP_OKAY) begin
            fail("delayed write not OKAY");
          end
          reg_expect(REG_CONFIG, data & 32'h1F, $sformatf("CONFIG after address delay %0d data delay %0d",
                                                          aw_delay, w_delay));
        end
      end

      // a read and a write of one register in one cycle
      for (int delay = 0; delay <= 2; delay++) begin
        reg_write(REG_CONFIG, 32'h0A);
        axi_start_write(REG_CONFIG, 32'h1C, 4'hF, delay, delay);
        axi_start_read(REG_CONFIG, 0);
        axi_wait();
        if (rd_cycle <= wr_complete && rd_data != 32'h0A) begin
          fail($sformatf("read beside a write returned %08h, not the old value", rd_data));
        end
        if (rd_cycle > wr_complete + 1 && rd_data != 32'h1C) begin
          fail($sformatf("read after a write returned %08h, not the new value", rd_data));
        end
        if (rd_data != 32'h0A && rd_data != 32'h1C) begin
          fail($sformatf("read beside a write returned %08h", rd_data));
        end
        reg_expect(REG_CONFIG, 32'h1C, "CONFIG after a write beside a read");
      end

      // response back-pressure
      bready_percent = 40;
      rready_percent = 40;
      for (int i = 0; i < 24; i++) begin
        bit [31:0] data;
        data = rand32();
        reg_write(REG_REPLAY_SELECT, data);
        reg_expect(REG_REPLAY_SELECT, data & 32'h33F, "REPLAY_SELECT under back-pressure");
        reg_expect(REG_ID, ID_VALUE, "ID under back-pressure");
      end
      bready_percent = 100;
      rready_percent = 100;

      // START is ignored with mbist_mode low
      reg_write(REG_BIST_CONTROL, 32'h1);
      run(40);
      reg_expect(REG_BIST_STATUS, 0, "START with mbist_mode low");

      // STATUS is write-one-to-clear, and irq follows its enables
      force_commit        = 1'b1;
      force_commit_bundle = next_commit[5:0] + 6'd5;
      tick();
      run(4);
      reg_expect(REG_STATUS, 32'h2, "COMMIT_ERROR");
      expect_irq(1'b0, "COMMIT_ERROR not enabled");
      reg_write(REG_IRQ_ENABLE, 32'h5);
      expect_irq(1'b0, "other enables");
      reg_write(REG_IRQ_ENABLE, 32'h2);
      expect_irq(1'b1, "COMMIT_ERROR enabled");
      reg_write(REG_STATUS, 32'h0);
      reg_expect(REG_STATUS, 32'h2, "STATUS written with zero");
      reg_write(REG_STATUS, 32'hFFFF_FFFD);
      reg_expect(REG_STATUS, 32'h2, "STATUS written with other ones");
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h0, "COMMIT_ERROR cleared");
      expect_irq(1'b0, "COMMIT_ERROR cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // counters count what the ports show
      gen_mode  = GEN_RANDOM;
      gen_limit = 300;
      for (int i = 0; i < 4; i++) begin
        rsp_ready_percent[i] = 90;
      end
      wait_committed(gen_limit - 1);
      settle("traffic for the counters");
      check_counters("axi");
    endtask

    // =========================================================================
    // Memory BIST
    // =========================================================================
    // Enter or leave BIST: mbist_mode only changes under rst_n.
    task automatic set_bist_mode(bit value);
      rst_low_left = 6;
      run(2);
      mbist_mode = value;
      run(6);
    endtask

    task automatic bist_pass(output int cycles, output int elapsed, output bit [31:0] fail_bits);
      reg_write(REG_BIST_CONTROL, 32'h1);
      bist_finish(wr_edge, cycles, elapsed, fail_bits);
    endtask

    // Follow a pass from the write of START that took place on edge start
    task automatic bist_finish(int start, output int cycles, output int elapsed, output bit [31:0] fail_bits);
      bit [31:0] status;

      reg_read(REG_BIST_STATUS, status);
      if (status[1:0] != 2'b01) begin
        fail($sformatf("BIST_STATUS %08h after START, BUSY expected", status));
      end
      do begin
        reg_read(REG_BIST_STATUS, status);
        if (status[31:3] != 0 || (status[0] && status[1])) begin
          fail($sformatf("BIST_STATUS %08h", status));
        end
      end while (status[0]);
      elapsed = rd_edge - start;
      if (!status[1]) begin
        fail($sformatf("BIST_STATUS %08h at the end of a pass", status));
      end
      reg_read(REG_BIST_FAIL, fail_bits);
      reg_read(REG_BIST_CYCLES, status);
      cycles = status;
      if (status[31:16] != 0 || cycles < 6 * 64 || cycles >= 20000) begin
        fail($sformatf("BIST_CYCLES %08h", status));
      end
      if (elapsed < cycles || elapsed > cycles + 24) begin
        fail($sformatf("BIST pass seen over %0d cycles, BIST_CYCLES %0d", elapsed, cycles));
      end
      reg_expect(REG_BIST_STATUS, {29'h0, fail_bits != 0, 2'b10}, "BIST_STATUS after a pass");
    endtask

    task automatic test_bist();
      int        cycles;
      int        again;
      int        elapsed;
      int        start;
      bit [31:0] fail_bits;
      bit [31:0] status;

      set_bist_mode(1'b1);
      reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS before START");
      reg_write(REG_IRQ_ENABLE, 32'h4);
      bist_pass(cycles, elapsed, fail_bits);
      if (fail_bits != 0) begin
        fail($sformatf("BIST_FAIL %05h with no fault", fail_bits));
      end
      reg_expect(REG_STATUS, 32'h4, "BIST_DONE");
      expect_irq(1'b1, "BIST_DONE enabled");
      reg_write(REG_STATUS, 32'h4);
      expect_irq(1'b0, "BIST_DONE cleared");
      $display("FIGURE bist_cycles %0d", cycles);

      // START while BUSY is ignored: the pass ends as an undisturbed one
      reg_write(REG_BIST_CONTROL, 32'h1);
      start = wr_edge;
      run(100);
      reg_write(REG_BIST_CONTROL, 32'h1);
      do begin
        reg_read(REG_BIST_STATUS, status);
      end while (status[0]);
      elapsed = rd_edge - start;
      reg_read(REG_BIST_CYCLES, status);
      again = status;
      if (again != cycles || elapsed > cycles + 24) begin
        fail($sformatf("START while BUSY changed the pass: %0d cycles, seen over %0d", again, elapsed));
      end

      // rst_n stops a pass and clears its status
      reg_write(REG_BIST_CONTROL, 32'h1);
      run(150);
      pulse_reset(4);
      reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after rst_n in a pass");
      reg_expect(REG_BIST_FAIL, 0, "BIST_FAIL after rst_n in a pass");
      reg_expect(REG_STATUS, 0, "STATUS after rst_n in a pass");
      run(cycles);
      reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS stays idle after rst_n");
      bist_pass(again, elapsed, fail_bits);
      if (again != cycles || fail_bits != 0) begin
        fail($sformatf("pass after rst_n: %0d cycles, BIST_FAIL %05h", again, fail_bits));
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // functional use after a reset
      set_bist_mode(1'b0);
      gen_mode  = GEN_RANDOM;
      gen_limit = 200;
      wait_committed(gen_limit - 1);
      settle("after BIST");
    endtask

    task automatic test_bist_fault();
      int        cycles;
      int        elapsed;
      int        expected_bit;
      bit [31:0] fail_bits;

      if (!$test$plusargs("rf_fault=") || !$value$plusargs("bist_fail_bit=%d", expected_bit)) begin
        fail("bist_fault needs +rf_fault and +bist_fail_bit");
      end
      set_bist_mode(1'b1);
      bist_pass(cycles, elapsed, fail_bits);
      if (fail_bits != 32'(1) << expected_bit) begin
        fail($sformatf("BIST_FAIL %05h, expected bit %0d alone", fail_bits, expected_bit));
      end
      note($sformatf("fault caught on BIST_FAIL bit %0d in %0d cycles", expected_bit, cycles));
    endtask

    // =========================================================================
    // Mode pin outside reset
    // =========================================================================
    // Run by +test=mode_pins and kept out of the listed runs, because it
    // must fail: a mode pin (+pin=mbist_mode or scan_enable) rises with
    // rst_n high in mid-traffic, and the mode-pin assertion has to end the run.
    task automatic test_mode_pins();
      string pin;

      pin = "mbist_mode";
      void'($value$plusargs("pin=%s", pin));
      gen_mode  = GEN_RANDOM;
      gen_limit = 40;
      run(20);
      note($sformatf("%s rises with rst_n high", pin));
      case (pin)
        "mbist_mode":  mbist_mode  = 1'b1;
        "scan_enable": scan_enable = 1'b1;
        default:       fail($sformatf("unknown mode pin %s", pin));
      endcase
      run(4);
      fail($sformatf("%s rose with rst_n high and the mode-pin assertion did not fire", pin));
    endtask

    // =========================================================================
    // Ordering-model cases F1 to F7
    // =========================================================================
    // Run by +test=probe_models +case=F1 to F7 and kept out of the listed
    // runs, because these cases probe open ordering faults and one of them
    // may fail on a given RTL.

    // F1: the store of bundle n is held by its cache bank while the rest of
    // the window commits, and the last bundle of the window stores to the
    // same byte. sq_oldest_bundle must stay at n and the cache must end with
    // the younger byte.
    task automatic probe_f1();
      int        n;
      int        bank;
      int        last;
      int        forwarded;
      string     remark;
      bit [27:0] a;
      mob_op     first;
      mob_op     final_store;
      mob_op     loads [$];

      bank = 2;
      n    = bundle_at(40);
      last = n + WINDOW - 1;
      a    = line_addr(8000, bank);
      gen_next = n;
      wait_committed(n - 1);
      run(4);

      dc_hold[bank] = 1'b1;
      first = add_store(n, 1, a, 16'h0001, rand128());
      for (int i = 1; i < WINDOW - 1; i++) begin
        loads.push_back(add_load(n + i, 2 + i % 2, a, 16'h0001));
        void'(add_store(n + i, 0, line_addr(8001 + i, (bank + 1 + i % 3) % 4), 16'hFFFF, rand128()));
      end
      final_store = add_store(last, 1, a, 16'h0001, rand128());
      loads.push_back(add_load(last, 2, a, 16'h0001));
      void'(add_load(last + 1, 3, a, 16'h0001));

      wait_committed(n);
      while (next_commit <= last) begin
        tick();
        if (sq_oldest_bundle != 6'(n)) begin
          fail($sformatf("F1: sq_oldest_bundle %0d while the store of bundle %0d is held, next commit %0d",
                         sq_oldest_bundle, n & 63, next_commit & 63));
        end
      end
      run(20);

      forwarded = 0;
      foreach (loads[i]) begin
        forwarded += loads[i].committed && loads[i].status == STATUS_FORWARD;
      end
      note($sformatf("F1: %0d of %0d loads of the held byte forwarded on their first issue", forwarded, loads.size()));
      if (sq_oldest_bundle != 6'(n) || first.drained) begin
        fail($sformatf("F1: sq_oldest_bundle %0d with every bundle to %0d committed and bundle %0d held",
                       sq_oldest_bundle, last & 63, n & 63));
      end
      remark = next_commit[5:0] == 6'(n) ? ", the port cannot tell a full window from an empty one" : "";
      note($sformatf("F1: window %0d, bundles %0d to %0d committed, store of %0d held, sq_oldest_bundle %0d, next commit %0d%s",
                     WINDOW, n & 63, last & 63, n & 63, sq_oldest_bundle, next_commit & 63, remark));

      dc_hold[bank] = 1'b0;
      settle("F1");
      if (cache_read(a)[7:0] != final_store.data[7:0]) begin
        fail($sformatf("F1: byte 0 of line %07h holds %02h, the store of bundle %0d wrote %02h", a,
                       cache_read(a)[7:0], last & 63, final_store.data[7:0]));
      end
    endtask

    // F2: S1 (bytes 0 and 1) drains while load L of byte 1 waits in its input
    // register, so S1 is retained. S2 (byte 0) completes its cache write
    // two cycles after S1 and leaves. L3 of byte 0 is accepted after it and
    // compares while S1 is still held, so it must see the byte of S2.
    //
    // The cache bank is ready from cycle r, S1 completes its write in r+4
    // (c1) and S2 in r+6. A flush of an empty bundle in c1 stops every issue
    // in c1+1. The bank pointer, left at the cluster of L, then lets clusters
    // 3, 0 and 1 in ahead of L in c1+2 to c1+4. The flushed bundle still
    // waits at cluster 3 and is reissued. +shift moves the release of L.
    task automatic probe_f2(int shift);
      int        n;
      int        bank;
      int        ready_cycle;
      bit [27:0] a;
      mob_op     s1;
      mob_op     s2;
      mob_op     l;
      mob_op     l3;

      bank = 1;
      n    = gen_next;
      a    = line_addr(8204 + shift, bank);
      dc_hold[bank] = 1'b1;
      void'(add_store(n, 3, line_addr(8214 + shift, bank), 16'hFFFF, rand128()));
      s1 = add_store(n + 1, 0, a, 16'h0003, rand128());
      s2 = add_store(n + 2, 1, a, 16'h0001, rand128());
      wait_committed(n + 2);
      wait_dc_valid(bank);
      run(12);

      for (int c = 0; c < 4; c++) begin
        cluster_hold[c] = 1'b1;
      end
      void'(add_load(n + 3, 2, line_addr(8224 + shift, bank), 16'hFFFF));
      l  = add_load(n + 4, 2, a, 16'h0002);
      void'(add_load(n + 5, 3, line_addr(8234 + shift, bank), 16'hFFFF));
      void'(add_load(n + 5, 0, line_addr(8244 + shift, bank), 16'hFFFF));
      l3 = add_load(n + 5, 1, a, 16'h0001);
      void'(add_load(n + 6, 3, line_addr(8254 + shift, 0), 16'hFFFF));
      if (shift <= 0) begin
        l.expect_status = STATUS_FORWARD;
      end
      commit_limit = n + 5;

      dc_hold[bank] = 1'b0;
      tick();
      ready_cycle = cycle;
      run(2 + shift);
      cluster_hold[2] = 1'b0;
      tick();
      cluster_hold[0]    = 1'b0;
      cluster_hold[3]    = 1'b0;
      force_flush        = 1'b1;
      force_flush_bundle = n + 6;
      tick();
      run(2);
      cluster_hold[1] = 1'b0;
      wait_response(l3);
      wait_response(l);

      note($sformatf("F2 shift %0d: ready from %0d, S1 written %0d, S2 written %0d, flush %0d, L accepted %0d entered %0d, L3 accepted %0d entered %0d status %b",
                     shift, ready_cycle, s1.drain_cycle, s2.drain_cycle, last_flush_cycle, l.accept_cycle,
                     l.bank_cycle, l3.accept_cycle, l3.bank_cycle, l3.status));
      note($sformatf("F2: S1 byte 0 %02h, S2 byte 0 %02h, L3 cache byte 0 %02h, L3 forwarded byte 0 %02h",
                     s1.data[7:0], s2.data[7:0], l3.cache_data[7:0], l3.rsp_data[7:0]));
      if (l3.status == STATUS_FORWARD && s2.drained && l3.accept_cycle > s2.drain_cycle &&
          l3.rsp_data[7:0] != s2.data[7:0]) begin
        fail($sformatf("F2: %s accepted at %0d after S2 (bundle %0d) was written at %0d forwarded byte 0 %02h of the older S1 (bundle %0d), S2 wrote %02h",
                       l3.describe(), l3.accept_cycle, s2.bundle & 63, s2.drain_cycle, l3.rsp_data[7:0],
                       s1.bundle & 63, s2.data[7:0]));
      end
      commit_limit = 1 << 30;
      settle("F2");
    endtask

    // F3: a load commits while its response is held, sq_oldest_bundle moves
    // past its bundle, and a younger bundle is flushed. The committed
    // response must stay until it is taken.
    task automatic probe_f3(int distance);
      int    b;
      mob_op l;

      b = gen_next;
      rsp_ready_forced[1] = 1'b1;
      rsp_ready_value[1]  = 1'b0;
      l = add_load(b, 1, line_addr(8300, 2), 16'hFFFF);
      for (int i = 1; i <= 3; i++) begin
        void'(add_store(b + i, 0, line_addr(8300 + i, i % 4), 16'hFFFF, rand128()));
      end
      for (int i = 4; i <= 6; i++) begin
        void'(add_load(b + i, 3, line_addr(8300 + i, i % 4), 16'hFFFF));
      end
      commit_limit = b + 4;
      wait_response(l);
      wait_committed(b + 3);
      while (oldest_abs <= b) tick();
      run(4);

      note($sformatf("F3: load of bundle %0d committed, response held since %0d, sq_oldest_bundle %0d, flushing %0d",
                     b & 63, l.rsp_cycle, sq_oldest_bundle, (b + 3 + distance) & 63));
      if (!rsp_valid[1] || rsp_payload[1] != l.payload) begin
        fail("F3: held response lost before the flush");
      end
      flush_now(b + 3 + distance);
      for (int i = 0; i < 8; i++) begin
        if (!rsp_valid[1] || rsp_payload[1] != l.payload) begin
          fail($sformatf("F3: held response of committed %s withdrawn in cycle %0d, flush of bundle %0d in cycle %0d",
                         l.describe(), cycle, (b + 3 + distance) & 63, last_flush_cycle));
        end
        tick();
      end

      rsp_ready_forced[1] = 1'b0;
      tick();
      if (rsp_payload[1] != l.payload) begin
        fail("F3: committed response taken with the wrong payload");
      end
      commit_limit = 1 << 30;
      settle("F3");
    endtask

    // F4: an operation of cluster 2 is flushed so that its acknowledgement
    // would be made on the edge that applies the flush. Cluster 2 has nothing
    // else outstanding and nothing is reissued, so no acknowledgement may
    // appear from the sq_flush_done cycle on. A delay below zero measures the
    // acknowledgement of an unflushed operation instead.
    task automatic probe_f4_one(bit store, int delay, output int ack_offset);
      int    b;
      int    accepted;
      mob_op op;

      b  = gen_next;
      op = add_op(b, 2, store, line_addr(8400 + delay + 40 * store, (delay + 1) % 4), 16'hFFFF, rand128());
      ack_offset = -1;
      if (delay < 0) begin
        wait_accepted(op);
        accepted = cycle;
        while (!sq_ack[2]) tick();
        ack_offset = cycle - accepted;
        settle("F4 reference");
        return;
      end

      auto_reissue = 1'b0;
      commit_limit = b;
      wait_accepted(op);
      accepted = cycle;
      run(delay);
      flush_now(b);
      for (int i = 0; i < 12; i++) begin
        tick();
        if (sq_ack[2]) begin
          if (cycle >= last_flush_cycle + 2) begin
            fail($sformatf("F4: sq_ack[2] in cycle %0d for flushed %s, flush in %0d, sq_flush_done in %0d",
                           cycle, op.describe(), last_flush_cycle, last_flush_cycle + 2));
          end
          ack_offset = cycle - accepted;
        end
      end
      note($sformatf("F4 %s delay %0d: accepted %0d, flush %0d, flush done %0d, acknowledgement %s",
                     store ? "store" : "load", delay, accepted, last_flush_cycle, last_flush_cycle + 2,
                     ack_offset < 0 ? "none" : $sformatf("%0d", accepted + ack_offset)));
      auto_reissue = 1'b1;
      commit_limit = 1 << 30;
      settle("F4");
    endtask

    task automatic probe_f4();
      int reference;
      int unused;

      for (int store = 0; store < 2; store++) begin
        probe_f4_one(store, -1, reference);
        note($sformatf("F4: unflushed %s acknowledged %0d cycles after acceptance", store ? "store" : "load",
                       reference));
        // The flush is sampled delay + 1 cycles after acceptance, so delay
        // reference - 3 puts the acknowledgement in the sq_flush_done cycle.
        for (int delay = 0; delay <= reference + 1; delay++) begin
          probe_f4_one(store, delay, unused);
        end
      end
    endtask

    // F5: three committed stores of one bank, the last two to the same bytes,
    // with the cache ready driven from a bit pattern so that drain reads
    // return to a busy write register in every phase.
    //
    // The discarded drain read stays inside the block, so the case judges
    // only what the ports show. Every write is checked against the bank's
    // drain order and data as it is made, and the cache contents at rest.
    task automatic probe_f5_one(int pattern, int width, bit steady, bit same_owner);
      int        n;
      int        bank;
      bit [27:0] a;

      bank = 3;
      n    = gen_next;
      a    = line_addr(8500 + pattern % 16, bank);
      if (steady) begin
        dc_hold[bank] = 1'b1;
      end else begin
        dc_pattern[bank]      = 64'(pattern);
        dc_pattern_left[bank] = width;
      end
      void'(add_store(n, 0, line_addr(8520 + pattern % 16, bank), 16'hFFFF, rand128()));
      void'(add_store(n + 1, 1, a, 16'h00FF, rand128()));
      void'(add_store(n + 2, same_owner ? 1 : 2, a, 16'h00FF, rand128()));
      void'(add_store(n + 3, 3, a, 16'h000F, rand128()));
      if (steady) begin
        wait_committed(n + 3);
        run(8);
        dc_pattern[bank]      = 64'(pattern);
        dc_pattern_left[bank] = width;
        dc_hold[bank]         = 1'b0;
      end
      settle("F5");
    endtask

    task automatic probe_f5();
      for (int pattern = 0; pattern < 1024; pattern++) begin
        probe_f5_one(pattern, 10, 1'b1, pattern[0]);
      end
      for (int round = 0; round < 256; round++) begin
        probe_f5_one(int'(rand32() & 32'h00FF_FFFF), 24, 1'b0, round[0]);
      end
    endtask

    // F6: the queue of cluster 1 fills as its next load, to the bytes of a
    // draining store, is taken into the input register. The cache bank
    // completes the write of the store offset cycles after that load is
    // accepted, so offset 0 is the handshake edge itself. A load accepted no
    // later than the write must be answered replay.
    task automatic probe_f6(int depth, int offset);
      int        n;
      int        bank;
      int        start;
      bit [27:0] a;
      mob_op     s;
      mob_op     l;
      mob_op     fill;

      bank = 2;
      n    = gen_next;
      a    = line_addr(8608 + offset, bank);
      dc_hold[bank] = 1'b1;
      auto_flush    = 1'b0;
      commit_limit  = n + 1;
      s = add_store(n, 0, a, 16'hFFFF, rand128());
      wait_committed(n);
      wait_dc_valid(bank);
      for (int i = 1; i < depth; i++) begin
        fill = add_load(n + i, 1, line_addr(8620 + i, (bank + 1 + i % 3) % 4), 16'hFFFF);
      end
      while (!fill.in_bank) tick();
      run(4);

      cluster_hold[1] = 1'b1;
      fill = add_load(n + depth, 1, line_addr(8668 + offset, (bank + 1) % 4), 16'hFFFF);
      l    = add_load(n + depth + 1, 1, a, 16'h0FF0);
      if (offset >= 0) begin
        l.expect_status = STATUS_REPLAY;
      end
      tick();
      start = cycle;
      cluster_hold[1] = 1'b0;
      if (offset < 0) begin
        dc_grant[bank] = 1;
      end
      while (cycle < start + 1 + offset) tick();
      if (offset >= 0) begin
        dc_grant[bank] = 1;
      end
      wait_accepted(l);
      while (!s.drained) tick();
      run(12);
      if (!stuck(1) || inreg[1] != l) begin
        fail($sformatf("F6 offset %0d: %s is not waiting for a slot", offset, l.describe()));
      end

      commit_limit = 1 << 30;
      wait_response(l);
      note($sformatf("F6 offset %0d: load accepted %0d, store written %0d, load entered %0d, status %b", offset,
                     l.accept_cycle, s.drain_cycle, l.bank_cycle, l.status));
      if (offset == 0 && l.accept_cycle != s.drain_cycle) begin
        fail("F6: load not taken on the handshake edge of the store");
      end
      if (l.status == STATUS_REPLAY) begin
        wait_replay_shown(l.bundle);
        expect_record(l, CAUSE_NO_ENTRY, 0, 0);
      end
      auto_flush    = 1'b1;
      dc_hold[bank] = 1'b0;
      settle("F6");
    endtask

    // F7: S1 (bytes 0 and 1) and the younger S2 (byte 0) of one line drain
    // while load L of byte 8 of that line waits in its input register, so
    // both are retained and both become free when L issues. L waits behind
    // one load of each other cluster, and a flush of an unused bundle in its
    // first and third cycle stops every issue in the cycle after each. The
    // cache bank is ready from ready_at cycles after L is presented. L3 of
    // byte 0 follows L on cluster 2, held back for offset cycles. With
    // order 1, S2 enters the bank before S1 and so takes the lower entry.
    // L3 is accepted after the cache write of S2, so it must answer no-match
    // or forward the byte of S2.
    task automatic probe_f7(int order, int ready_at, int offset);
      int        n;
      int        bank;
      int        start;
      bit [27:0] a;
      mob_op     s1;
      mob_op     s2;
      mob_op     l;
      mob_op     l3;

      bank = 0;
      n    = gen_next;
      a    = line_addr(8702 + 16 * order + ready_at, bank);
      dc_hold[bank] = 1'b1;
      if (order == 1) begin
        cluster_hold[0] = 1'b1;
      end
      s1 = add_store(n, 0, a, 16'h0003, rand128());
      s2 = add_store(n + 1, 1, a, 16'h0001, rand128());
      if (s2.data[7:0] == s1.data[7:0]) begin
        s2.data[7:0] = ~s1.data[7:0];
        templates[n + 1][0].data[7:0] = s2.data[7:0];
      end
      if (order == 1) begin
        while (!s2.in_bank) tick();
        run(2);
        cluster_hold[0] = 1'b0;
      end
      wait_committed(n + 1);
      wait_dc_valid(bank);
      run(12);

      // L waits behind clusters 3, 0 and 1
      for (int c = 0; c < 4; c++) begin
        cluster_hold[c] = 1'b1;
      end
      void'(add_load(n + 2, 2, line_addr(8740 + offset, bank), 16'hFFFF));
      l = add_load(n + 3, 2, a, 16'h0100);
      void'(add_load(n + 3, 3, line_addr(8750 + offset, bank), 16'hFFFF));
      void'(add_load(n + 3, 0, line_addr(8760 + offset, bank), 16'hFFFF));
      void'(add_load(n + 3, 1, line_addr(8770 + offset, bank), 16'hFFFF));
      l3 = add_load(n + 4, 2, a, 16'h0001);
      commit_limit = n + 4;

      // cluster 2 sends its first load at step -2, and L beside the others
      // at step -1
      cluster_hold[2] = 1'b0;
      start = cycle;
      for (int step = -2; step < 12; step++) begin
        if (step == -1) begin
          cluster_hold[0] = 1'b0;
          cluster_hold[1] = 1'b0;
          cluster_hold[3] = 1'b0;
        end
        if (step == 0) begin
          cluster_hold[2] = 1'b1;
          start = cycle;
        end
        if (step == ready_at) begin
          dc_hold[bank] = 1'b0;
        end
        if (step == offset) begin
          cluster_hold[2] = 1'b0;
        end
        if (step == 0 || step == 2) begin
          force_flush        = 1'b1;
          force_flush_bundle = n + 5;
        end
        tick();
      end
      dc_hold[bank]   = 1'b0;
      cluster_hold[2] = 1'b0;
      wait_response(l);
      wait_response(l3);

      note($sformatf("F7 order %0d ready %0d offset %0d: L accepted %0d entered %0d, S1 written %0d, S2 written %0d, L3 accepted %0d entered %0d status %b byte 0 %02h",
                     order, ready_at, offset, l.accept_cycle - start, l.bank_cycle - start,
                     s1.drain_cycle - start, s2.drain_cycle - start, l3.accept_cycle - start,
                     l3.bank_cycle - start, l3.status, l3.rsp_data[7:0]));
      if (l3.status == STATUS_FORWARD && s2.drained && l3.accept_cycle > s2.drain_cycle &&
          l3.rsp_data[7:0] != s2.data[7:0]) begin
        fail($sformatf("F7: load of byte 0 (cluster 2, bundle %0d) accepted at %0d after S2 (bundle %0d) was written at %0d forwarded byte 0 %02h of the older S1 (bundle %0d), S2 wrote %02h (order %0d, ready %0d, offset %0d)",
                       l3.bundle & 63, l3.accept_cycle, s2.bundle & 63, s2.drain_cycle, l3.rsp_data[7:0],
                       s1.bundle & 63, s2.data[7:0], order, ready_at, offset));
      end
      commit_limit = 1 << 30;
      settle("F7");
    endtask

    task automatic test_probe_models();
      string which;
      int    shift;
      int    queue_depth;
      int    unused_depth;

      which = "all";
      shift = 0;
      void'($value$plusargs("case=%s", which));
      void'($value$plusargs("shift=%d", shift));
      if (!(which inside {"F1", "F2", "F3", "F4", "F5", "F6", "F7", "all"})) begin
        fail($sformatf("unknown case %s", which));
      end

      if (which == "F1" || which == "all") begin
        note("case F1");
        probe_f1();
      end
      if (which == "F2" || which == "all") begin
        note("case F2");
        probe_f2(shift);
      end
      if (which == "F3" || which == "all") begin
        for (int distance = 1; distance <= 3; distance++) begin
          note($sformatf("case F3 %0d", distance));
          probe_f3(distance);
        end
      end
      if (which == "F4" || which == "all") begin
        note("case F4");
        probe_f4();
      end
      if (which == "F5" || which == "all") begin
        note("case F5");
        probe_f5();
      end
      if (which == "F6" || which == "all") begin
        measure_depth(0, 1, gen_next, unused_depth, queue_depth);
        for (int offset = -1; offset <= 2; offset++) begin
          note($sformatf("case F6 %0d", offset));
          probe_f6(queue_depth, offset);
        end
      end
      if (which == "F7" || which == "all") begin
        for (int order = 0; order < 2; order++) begin
          for (int ready_at = -2; ready_at < 6; ready_at++) begin
            for (int offset = 0; offset < 10; offset++) begin
              note($sformatf("case F7 %0d %0d %0d", order, ready_at, offset));
              probe_f7(order, ready_at, offset);
            end
          end
        end
      end
      check_counters("probe models");
    endtask

  endclass

  // =========================================================================
  // Main
  // =========================================================================
  initial begin : main
    mob_tests tests;

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("window=%d", WINDOW));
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
    tests = new();
    tests.traffic_defaults();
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
    engine_ready    = 1'b1;

    tests.run(12);
    note($sformatf("test %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    // watchdog, about three times what each run needs
    case (test_name)
      "workload":       cycle_limit = 50000;
      "bist_fault":     cycle_limit = 12000;
      "random":         cycle_limit = 60000;
      "directed_flush": cycle_limit = 90000;
      "probe_models":   cycle_limit = 240000;
      default:          cycle_limit = 25000;
    endcase

    case (test_name)
      "workload":       tests.test_workload();
      "conflict":       tests.test_conflict();
      "directed_order": tests.test_directed_order();
      "directed_drain": tests.test_directed_drain();
      "directed_flush": tests.test_directed_flush();
      "random":         tests.test_random();
      "resets":         tests.test_resets();
      "axi":            tests.test_axi();
      "bist":           tests.test_bist();
      "bist_fault":     tests.test_bist_fault();
      "probe_models":   tests.test_probe_models();
      "mode_pins":      tests.test_mode_pins();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d operations accepted, %0d committed, %0d flushes, %0d loads checked against bundle order",
                   accepted_ops, committed_ops, flushes, model.loads_checked));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
