// ===========================================================================
// mob_ref_model.sv : architectural reference model of the buffer
// ===========================================================================

package mob_ref_model;

  localparam bit [1:0] STATUS_NO_MATCH = 2'b01;
  localparam bit [1:0] STATUS_FORWARD  = 2'b10;
  localparam bit [1:0] STATUS_REPLAY   = 2'b11;

  // =========================================================================
  // One load or store
  // =========================================================================
  class mob_op;

    // request
    int unsigned id;
    int          cluster;
    bit          store;
    bit [27:0]   addr;
    bit [15:0]   be;
    int          bundle;
    bit [127:0]  data;
    bit [43:0]   payload;

    // load result
    bit [1:0]    status;
    bit [127:0]  cache_data;
    bit [127:0]  rsp_data;

    // progress through the block, in bench cycles
    int          not_before;
    int          accept_cycle;
    int          bank_cycle;
    int          due_cycle;
    int          rsp_cycle;
    int          ack_cycle;
    int          flush_cycle;
    int          drain_cycle;
    bit          accepted;
    bit          in_bank;
    bit          responded;
    bit          dropped;
    bit          acked;
    bit          flushed;
    bit          committed;
    bit          drained;
    bit          expect_poison;
    int          expect_status;
    int          source_cluster;

    // store search: loads it must find, and the report seen at its ack
    mob_op       victims[$];
    bit          ack_replay_valid;
    int          ack_replay_bundle;

    // Every field is set, because gate-level runs start variables at random.
    function new();
      id                = 0;
      cluster           = 0;
      store             = 1'b0;
      addr              = '0;
      be                = '0;
      bundle            = 0;
      data              = '0;
      payload           = '0;
      status            = '0;
      cache_data        = '0;
      rsp_data          = '0;
      not_before        = 0;
      accept_cycle      = 0;
      bank_cycle        = 0;
      due_cycle         = 0;
      rsp_cycle         = 0;
      ack_cycle         = 0;
      flush_cycle       = -1;
      drain_cycle       = 0;
      accepted          = 1'b0;
      in_bank           = 1'b0;
      responded         = 1'b0;
      dropped           = 1'b0;
      acked             = 1'b0;
      flushed           = 1'b0;
      committed         = 1'b0;
      drained           = 1'b0;
      expect_poison     = 1'b0;
      expect_status     = -1;
      source_cluster    = -1;
      ack_replay_valid  = 1'b0;
      ack_replay_bundle = 0;
    endfunction

    function int bank();
      return int'(addr[1:0]);
    endfunction

    function mob_op copy_request();
      mob_op op;
      op = new();
      op.cluster = cluster;
      op.store   = store;
      op.addr    = addr;
      op.be      = be;
      op.bundle  = bundle;
      op.data    = data;
      return op;
    endfunction

    function string describe();
      string kind;
      kind = store ? "store" : "load";
      return $sformatf("%s #%0d cluster %0d bundle %0d (%0d on the port) addr %07h be %04h",
                       kind, id, cluster, bundle, bundle % 64, addr, be);
    endfunction

    // Bytes the core uses: forwarded bytes, else the cache read at acceptance.
    function bit [127:0] load_value();
      bit [127:0] value;
      value = '0;
      for (int i = 0; i < 16; i++) begin
        if (be[i]) begin
          value[8*i +: 8] = (status == STATUS_FORWARD) ? rsp_data[8*i +: 8] : cache_data[8*i +: 8];
        end
      end
      return value;
    endfunction

  endclass

  // =========================================================================
  // Sequential memory, commit check and drain order
  // =========================================================================
  class mob_ref;

    bit [127:0] memory [bit [27:0]];
    mob_op      drain_queue [4][$];
    int         loads_checked  = 0;
    int         stores_applied = 0;

    // Cache contents before any write, shared with the bench's cache.
    static function bit [127:0] initial_line(bit [27:0] addr);
      bit [63:0]  state;
      bit [127:0] line;
      state = {36'h0, addr} ^ 64'h5DEE_CE66_D1CE_4E5B;
      for (int word = 0; word < 2; word++) begin
        state = state * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
        state = state ^ (state >> 29);
        line[64*word +: 64] = state;
      end
      return line;
    endfunction

    static function bit overlap(mob_op a, mob_op b);
      return a.addr == b.addr && (a.be & b.be) != 0;
    endfunction

    static function bit [127:0] byte_mask(bit [15:0] be);
      bit [127:0] mask;
      for (int i = 0; i < 16; i++) begin
        mask[8*i +: 8] = {8{be[i]}};
      end
      return mask;
    endfunction

    function bit [127:0] read(bit [27:0] addr);
      if (memory.exists(addr)) begin
        return memory[addr];
      end
      return initial_line(addr);
    endfunction

    function void clear();
      memory.delete();
      for (int bank = 0; bank < 4; bank++) begin
        drain_queue[bank].delete();
      end
    endfunction

    // After a reset the undrained stores are gone, so the memory becomes the
    // cache as it stands.
    function void resync(bit [127:0] cache [bit [27:0]]);
      clear();
      foreach (cache[addr]) begin
        memory[addr] = cache[addr];
      end
    endfunction

    // -----------------------------------------------------------------------
    // Commit of one bundle
    // -----------------------------------------------------------------------
    // Every load sees memory as before the bundle; stores then land in
    // cluster order, and the drain must follow the same order per bank.
    function string commit(mob_op ops[$]);
      bit [127:0] expected;
      bit [127:0] seen;
      bit [127:0] mask;

      foreach (ops[i]) begin
        if (!ops[i].store) begin
          mask     = byte_mask(ops[i].be);
          expected = read(ops[i].addr) & mask;
          seen     = ops[i].load_value() & mask;
          loads_checked++;
          if (seen != expected) begin
            return $sformatf("%s status %b committed %032h, sequential order gives %032h (mask %032h)",
                             ops[i].describe(), ops[i].status, seen, expected, mask);
          end
        end
      end

      for (int cluster = 0; cluster < 4; cluster++) begin
        foreach (ops[i]) begin
          if (ops[i].store && ops[i].cluster == cluster) begin
            mask = byte_mask(ops[i].be);
            memory[ops[i].addr] = (read(ops[i].addr) & ~mask) | (ops[i].data & mask);
            drain_queue[ops[i].bank()].push_back(ops[i]);
            stores_applied++;
          end
        end
      end
      return "";
    endfunction

    // -----------------------------------------------------------------------
    // One cache write
    // -----------------------------------------------------------------------
    function string drain(int bank, bit [27:0] addr, bit [15:0] be, bit [127:0] data, bit poison,
                          output mob_op op);
      bit [127:0] mask;
      bit [127:0] difference;

      op = null;
      if (drain_queue[bank].size() == 0) begin
        return $sformatf("bank %0d writes addr %07h be %04h with no committed store left", bank, addr, be);
      end
      op   = drain_queue[bank].pop_front();
      mask = byte_mask(op.be);
      if (addr != op.addr || be != op.be) begin
        return $sformatf("bank %0d writes addr %07h be %04h, expected %s", bank, addr, be, op.describe());
      end
      difference = (data ^ op.data) & mask;
      if (op.expect_poison) begin
        if (!poison) begin
          return $sformatf("bank %0d write of %s has poison low after a parity error", bank, op.describe());
        end
        if ($countones(difference) > 1) begin
          return $sformatf("bank %0d poisoned write of %s differs in %0d bits", bank, op.describe(),
                           $countones(difference));
        end
      end else begin
        if (poison) begin
          return $sformatf("bank %0d write of %s is poisoned", bank, op.describe());
        end
        if (difference != 0) begin
          return $sformatf("bank %0d write of %s data %032h, expected %032h (mask %032h)", bank,
                           op.describe(), data & mask, op.data & mask, mask);
        end
      end
      return "";
    endfunction

    // -----------------------------------------------------------------------
    // First bundle a flush removes
    // -----------------------------------------------------------------------
    // The sequencer may name any bundle from the oldest held one on. The
    // block clamps it to the next bundle to commit, so a flush of a committed
    // bundle that still has a store to drain removes every uncommitted
    // operation and nothing committed.
    static function int flush_start(int named, int next_commit);
      return named < next_commit ? next_commit : named;
    endfunction

    function int undrained();
      return drain_queue[0].size() + drain_queue[1].size() + drain_queue[2].size() + drain_queue[3].size();
    endfunction

    // -----------------------------------------------------------------------
    // Expected status of a load against the stores held with it
    // -----------------------------------------------------------------------
    // The youngest strictly older overlapping store decides: forward if it
    // covers every enabled byte, replay if not, no-match if there is none.
    static function bit [1:0] predict(mob_op load, mob_op held[$], output mob_op source);
      source = null;
      foreach (held[i]) begin
        if (held[i].store && held[i].bundle < load.bundle && overlap(held[i], load)) begin
          if (source == null) begin
            source = held[i];
          end else if (held[i].bundle > source.bundle ||
                       (held[i].bundle == source.bundle && held[i].cluster > source.cluster)) begin
            source = held[i];
          end
        end
      end
      if (source == null) begin
        return STATUS_NO_MATCH;
      end
      if ((load.be & ~source.be) != 0) begin
        return STATUS_REPLAY;
      end
      return STATUS_FORWARD;
    endfunction

  endclass

endpackage
