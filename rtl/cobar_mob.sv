// ===========================================================================
// cobar_mob.sv : Cobar-MOB memory-order buffer top level
// ===========================================================================

module cobar_mob #(
  parameter int BANK_DEPTH = 24
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // cluster 0
  input  logic         cl0_req_valid,
  output logic         cl0_req_ready,
  input  logic         cl0_req_store,
  input  logic [27:0]  cl0_req_addr,
  input  logic [15:0]  cl0_req_be,
  input  logic [5:0]   cl0_req_bundle,
  input  logic [127:0] cl0_req_data,
  input  logic [43:0]  cl0_req_payload,
  output logic         cl0_rsp_valid,
  input  logic         cl0_rsp_ready,
  output logic [1:0]   cl0_rsp_status,
  output logic [127:0] cl0_rsp_data,
  output logic [43:0]  cl0_rsp_payload,

  // cluster 1
  input  logic         cl1_req_valid,
  output logic         cl1_req_ready,
  input  logic         cl1_req_store,
  input  logic [27:0]  cl1_req_addr,
  input  logic [15:0]  cl1_req_be,
  input  logic [5:0]   cl1_req_bundle,
  input  logic [127:0] cl1_req_data,
  input  logic [43:0]  cl1_req_payload,
  output logic         cl1_rsp_valid,
  input  logic         cl1_rsp_ready,
  output logic [1:0]   cl1_rsp_status,
  output logic [127:0] cl1_rsp_data,
  output logic [43:0]  cl1_rsp_payload,

  // cluster 2
  input  logic         cl2_req_valid,
  output logic         cl2_req_ready,
  input  logic         cl2_req_store,
  input  logic [27:0]  cl2_req_addr,
  input  logic [15:0]  cl2_req_be,
  input  logic [5:0]   cl2_req_bundle,
  input  logic [127:0] cl2_req_data,
  input  logic [43:0]  cl2_req_payload,
  output logic         cl2_rsp_valid,
  input  logic         cl2_rsp_ready,
  output logic [1:0]   cl2_rsp_status,
  output logic [127:0] cl2_rsp_data,
  output logic [43:0]  cl2_rsp_payload,

  // cluster 3
  input  logic         cl3_req_valid,
  output logic         cl3_req_ready,
  input  logic         cl3_req_store,
  input  logic [27:0]  cl3_req_addr,
  input  logic [15:0]  cl3_req_be,
  input  logic [5:0]   cl3_req_bundle,
  input  logic [127:0] cl3_req_data,
  input  logic [43:0]  cl3_req_payload,
  output logic         cl3_rsp_valid,
  input  logic         cl3_rsp_ready,
  output logic [1:0]   cl3_rsp_status,
  output logic [127:0] cl3_rsp_data,
  output logic [43:0]  cl3_rsp_payload,

  // data-cache bank 0
  output logic         dc0_valid,
  input  logic         dc0_ready,
  output logic [27:0]  dc0_addr,
  output logic [15:0]  dc0_be,
  output logic [127:0] dc0_data,
  output logic         dc0_poison,

  // data-cache bank 1
  output logic         dc1_valid,
  input  logic         dc1_ready,
  output logic [27:0]  dc1_addr,
  output logic [15:0]  dc1_be,
  output logic [127:0] dc1_data,
  output logic         dc1_poison,

  // data-cache bank 2
  output logic         dc2_valid,
  input  logic         dc2_ready,
  output logic [27:0]  dc2_addr,
  output logic [15:0]  dc2_be,
  output logic [127:0] dc2_data,
  output logic         dc2_poison,

  // data-cache bank 3
  output logic         dc3_valid,
  input  logic         dc3_ready,
  output logic [27:0]  dc3_addr,
  output logic [15:0]  dc3_be,
  output logic [127:0] dc3_data,
  output logic         dc3_poison,

  // sequencer
  input  logic         sq_commit_valid,
  input  logic [5:0]   sq_commit_bundle,
  input  logic         sq_flush_valid,
  input  logic [5:0]   sq_flush_bundle,
  output logic [3:0]   sq_ack,
  output logic         sq_replay_valid,
  output logic [5:0]   sq_replay_bundle,
  output logic [5:0]   sq_oldest_bundle,
  output logic         sq_flush_done,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // test and interrupt
  input  logic         scan_enable,
  input  logic         mbist_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  output logic         irq
);

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic [3:0]         req_valid;
  logic [3:0]         req_ready;
  logic [3:0]         req_store;
  logic [3:0][27:0]   req_addr;
  logic [3:0][15:0]   req_be;
  logic [3:0][5:0]    req_bundle;
  logic [3:0][127:0]  req_data;
  logic [3:0][43:0]   req_payload;
  logic [3:0]         rsp_valid;
  logic [3:0]         rsp_ready;
  logic [3:0][1:0]    rsp_status;
  logic [3:0][127:0]  rsp_data;
  logic [3:0][43:0]   rsp_payload;
  logic [3:0]         dc_valid;
  logic [3:0]         dc_ready;
  logic [3:0][27:0]   dc_addr;
  logic [3:0][15:0]   dc_be;
  logic [3:0][127:0]  dc_data;
  logic [3:0]         dc_poison;

  assign req_valid   = {cl3_req_valid, cl2_req_valid, cl1_req_valid, cl0_req_valid};
  assign req_store   = {cl3_req_store, cl2_req_store, cl1_req_store, cl0_req_store};
  assign req_addr    = {cl3_req_addr, cl2_req_addr, cl1_req_addr, cl0_req_addr};
  assign req_be      = {cl3_req_be, cl2_req_be, cl1_req_be, cl0_req_be};
  assign req_bundle  = {cl3_req_bundle, cl2_req_bundle, cl1_req_bundle, cl0_req_bundle};
  assign req_data    = {cl3_req_data, cl2_req_data, cl1_req_data, cl0_req_data};
  assign req_payload = {cl3_req_payload, cl2_req_payload, cl1_req_payload, cl0_req_payload};
  assign rsp_ready   = {cl3_rsp_ready, cl2_rsp_ready, cl1_rsp_ready, cl0_rsp_ready};
  assign dc_ready    = {dc3_ready, dc2_ready, dc1_ready, dc0_ready};

  assign cl0_req_ready   = req_ready[0];
  assign cl0_rsp_valid   = rsp_valid[0];
  assign cl0_rsp_status  = rsp_status[0];
  assign cl0_rsp_data    = rsp_data[0];
  assign cl0_rsp_payload = rsp_payload[0];

  assign cl1_req_ready   = req_ready[1];
  assign cl1_rsp_valid   = rsp_valid[1];
  assign cl1_rsp_status  = rsp_status[1];
  assign cl1_rsp_data    = rsp_data[1];
  assign cl1_rsp_payload = rsp_payload[1];

  assign cl2_req_ready   = req_ready[2];
  assign cl2_rsp_valid   = rsp_valid[2];
  assign cl2_rsp_status  = rsp_status[2];
  assign cl2_rsp_data    = rsp_data[2];
  assign cl2_rsp_payload = rsp_payload[2];

  assign cl3_req_ready   = req_ready[3];
  assign cl3_rsp_valid   = rsp_valid[3];
  assign cl3_rsp_status  = rsp_status[3];
  assign cl3_rsp_data    = rsp_data[3];
  assign cl3_rsp_payload = rsp_payload[3];

  assign dc0_valid  = dc_valid[0];
  assign dc0_addr   = dc_addr[0];
  assign dc0_be     = dc_be[0];
  assign dc0_data   = dc_data[0];
  assign dc0_poison = dc_poison[0];

  assign dc1_valid  = dc_valid[1];
  assign dc1_addr   = dc_addr[1];
  assign dc1_be     = dc_be[1];
  assign dc1_data   = dc_data[1];
  assign dc1_poison = dc_poison[1];

  assign dc2_valid  = dc_valid[2];
  assign dc2_addr   = dc_addr[2];
  assign dc2_be     = dc_be[2];
  assign dc2_data   = dc_data[2];
  assign dc2_poison = dc_poison[2];

  assign dc3_valid  = dc_valid[3];
  assign dc3_addr   = dc_addr[3];
  assign dc3_be     = dc_be[3];
  assign dc3_data   = dc_data[3];
  assign dc3_poison = dc_poison[3];

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ===========================================================================
  // Unit wiring
  // ===========================================================================
  // ordering state
  logic [5:0]         oldest;
  logic [3:0]         head_valid;
  logic [3:0][5:0]    head_bundle;

  // input registers and banks
  logic [3:0]         op_valid;
  logic [3:0]         op_store;
  logic [3:0]         op_stale;
  logic [3:0]         op_next;
  logic [3:0]         op_room;
  logic [3:0][1:0]    op_bank;
  logic [3:0][5:0]    op_bundle;
  logic [3:0][25:0]   op_tag;
  logic [3:0][15:0]   op_be;
  logic [3:0][4:0]    op_slot;
  logic [3:0]         op_issue;
  logic [3:0]         free_plenty;
  logic [3:0]         free_any;
  logic [3:0]         request_valid;
  logic [3:0]         request_store;
  logic [3:0]         request_allocate;
  logic [3:0][5:0]    request_bundle;
  logic [3:0][25:0]   request_tag;
  logic [3:0][15:0]   request_be;
  logic [3:0][1:0]    request_cluster;
  logic [3:0][4:0]    request_slot;
  logic [3:0][3:0]    hold_load;
  logic [3:0][3:0]    settle_hold;
  logic [3:0]         settle_overlap;
  logic [3:0][3:0]    retaining;
  logic [3:0]         hold_lost;
  logic [3:0]         settle_valid;
  logic [3:0][25:0]   settle_tag;

  // search results
  logic [3:0]         bank_present;
  logic [3:0]         bank_valid;
  logic [3:0]         bank_store;
  logic [3:0][1:0]    bank_cluster;
  logic [3:0][4:0]    bank_slot;
  logic [3:0][5:0]    bank_bundle;
  logic [3:0][19:0]   bank_address;
  logic [3:0][1:0]    bank_status;
  logic [3:0][2:0]    bank_cause;
  logic [3:0][1:0]    bank_owner;
  logic [3:0][4:0]    bank_owner_slot;
  logic [3:0]         bank_violation;
  logic [3:0]         bank_violation_counted;
  logic [3:0][5:0]    bank_violation_bundle;

  // drain
  logic [3:0]         pick_valid;
  logic [3:0][4:0]    pick_entry;
  logic [3:0][1:0]    pick_owner;
  logic [3:0][4:0]    pick_slot;
  logic [3:0]         next_valid;
  logic [3:0][4:0]    next_entry;
  logic [3:0][1:0]    next_owner;
  logic [3:0][4:0]    next_slot;
  logic [3:0]         drain_request;
  logic [3:0][1:0]    drain_request_owner;
  logic [3:0][4:0]    drain_request_slot;
  logic [3:0]         drain_grant;
  logic [3:0]         drain_issue;
  logic [3:0][4:0]    drain_issue_entry;
  logic [3:0]         drain_discard;
  logic [3:0][4:0]    drain_discard_entry;
  logic [3:0]         drain_done;
  logic [3:0][4:0]    drain_done_entry;
  logic [3:0]         drained_valid;
  logic [3:0][1:0]    drained_owner;
  logic [3:0][4:0]    drain_read_entry;
  logic [3:0][25:0]   drain_tag;
  logic [3:0][15:0]   drain_be;
  logic [3:0]         drain_urgent;
  logic               drain_poison_event;
  logic [3:0]         release_valid;
  logic [3:0][1:0]    release_owner;
  logic [3:0][4:0]    release_slot;

  // owner reads and load results
  logic [3:0]         owner_read;
  logic [3:0][4:0]    owner_read_slot;
  logic [3:0][135:0]  store_read_data;
  logic [3:0]         result_valid;
  logic [3:0][1:0]    result_status;
  logic [3:0][2:0]    result_cause;
  logic [3:0][1:0]    result_owner;
  logic [3:0][4:0]    result_slot;
  logic [3:0][5:0]    result_bundle;
  logic [3:0][19:0]   result_address;
  logic [3:0]         store_done;
  logic [3:0][4:0]    store_done_slot;
  logic [3:0]         forward_capture;
  logic [3:0][1:0]    forward_owner;
  logic [3:0][135:0]  forward_data;

  // replay events and counters
  logic [3:0]         early_valid;
  logic [3:0][5:0]    early_bundle;
  logic [3:0][2:0]    early_cause;
  logic [3:0][19:0]   early_address;
  logic [3:0]         late_valid;
  logic [3:0][5:0]    late_bundle;
  logic [3:0][2:0]    late_cause;
  logic [3:0][19:0]   late_address;
  logic [3:0]         replay_counted;
  logic [3:0]         forward_counted;
  logic               commit_error_event;
  logic [2:0]         replay_events;
  logic [2:0]         violation_events;
  logic [2:0]         forward_events;

  // configuration and BIST
  logic [4:0]         drain_hwm;
  logic               bist_start;
  logic [4:0]         bist_busy;
  logic [4:0]         bist_done;
  logic [17:0]        bist_fail;
  logic [7:0]         replay_select;
  logic               replay_select_write;
  logic [31:0]        replay_record;
  logic [3:0]         cluster_bist_read_enable;
  logic [3:0][4:0]    cluster_bist_read_address;
  logic [3:0]         cluster_bist_write_enable;
  logic [3:0][4:0]    cluster_bist_write_address;
  logic [3:0][45:0]   cluster_bist_write_data;
  logic [3:0][183:0]  cluster_bist_read_data;
  logic               record_bist_read_enable;
  logic [5:0]         record_bist_read_address;
  logic               record_bist_write_enable;
  logic [5:0]         record_bist_write_address;
  logic [63:0]        record_bist_write_data;
  logic [127:0]       record_bist_read_data;
  logic [3:0][3:0]    cluster_bist_fail;
  logic [1:0]         record_bist_fail;


  // ===========================================================================
  // Commit and flush
  // ===========================================================================
  mob_seq_if u_seq_if (
    .clk                (clk),
    .rst_n              (rst_n),
    .sq_commit_valid    (sq_commit_valid),
    .sq_commit_bundle   (sq_commit_bundle),
    .sq_flush_valid     (sq_flush_valid),
    .sq_oldest_bundle   (sq_oldest_bundle),
    .sq_flush_done      (sq_flush_done),
    .head_valid         (head_valid),
    .head_bundle        (head_bundle),
    .oldest             (oldest),
    .replay_counted     (replay_counted),
    .forward_counted    (forward_counted),
    .violation_found    (bank_violation_counted),
    .commit_error_event (commit_error_event),
    .replay_events      (replay_events),
    .violation_events   (violation_events),
    .forward_events     (forward_events)
  );

  // ===========================================================================
  // Cluster queues
  // ===========================================================================
  mob_cq #(
    .BANK_DEPTH (BANK_DEPTH),
    .CLUSTER    (0)
  ) u_cq0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .mbist_mode          (mbist_mode),
    .req_valid           (req_valid[0]),
    .req_ready           (req_ready[0]),
    .req_store           (req_store[0]),
    .req_addr            (req_addr[0]),
    .req_be              (req_be[0]),
    .req_bundle          (req_bundle[0]),
    .req_data            (req_data[0]),
    .req_payload         (req_payload[0]),
    .rsp_valid           (rsp_valid[0]),
    .rsp_ready           (rsp_ready[0]),
    .rsp_status          (rsp_status[0]),
    .rsp_data            (rsp_data[0]),
    .rsp_payload         (rsp_payload[0]),
    .oldest              (oldest),
    .sq_commit_valid     (sq_commit_valid),
    .sq_commit_bundle    (sq_commit_bundle),
    .sq_flush_valid      (sq_flush_valid),
    .sq_flush_bundle     (sq_flush_bundle),
    .head_valid          (head_valid[0]),
    .head_bundle         (head_bundle[0]),
    .ack                 (sq_ack[0]),
    .op_valid            (op_valid[0]),
    .op_store            (op_store[0]),
    .op_stale            (op_stale[0]),
    .op_next             (op_next[0]),
    .op_room             (op_room[0]),
    .op_hold_lost        (hold_lost[0]),
    .op_bank             (op_bank[0]),
    .op_bundle           (op_bundle[0]),
    .op_tag              (op_tag[0]),
    .op_be               (op_be[0]),
    .op_slot             (op_slot[0]),
    .op_issue            (op_issue[0]),
    .store_done          (store_done[0]),
    .store_done_slot     (store_done_slot[0]),
    .owner_read          (owner_read[0]),
    .owner_read_slot     (owner_read_slot[0]),
    .store_read_data     (store_read_data[0]),
    .result_valid        (result_valid[0]),
    .result_status       (result_status[0]),
    .result_cause        (result_cause[0]),
    .result_owner        (result_owner[0]),
    .result_slot         (result_slot[0]),
    .result_bundle       (result_bundle[0]),
    .result_address      (result_address[0]),
    .forward_capture     (forward_capture[0]),
    .forward_owner       (forward_owner[0]),
    .forward_data        (forward_data[0]),
    .release_valid       (release_valid),
    .release_owner       (release_owner),
    .release_slot        (release_slot),
    .drained_valid       (drained_valid),
    .drained_owner       (drained_owner),
    .drain_hwm           (drain_hwm),
    .drain_urgent        (drain_urgent[0]),
    .early_event_valid   (early_valid[0]),
    .early_event_bundle  (early_bundle[0]),
    .early_event_cause   (early_cause[0]),
    .early_event_address (early_address[0]),
    .late_event_valid    (late_valid[0]),
    .late_event_bundle   (late_bundle[0]),
    .late_event_cause    (late_cause[0]),
    .late_event_address  (late_address[0]),
    .replay_counted      (replay_counted[0]),
    .forward_counted     (forward_counted[0]),
    .bist_read_enable    (cluster_bist_read_enable[0]),
    .bist_read_address   (cluster_bist_read_address[0]),
    .bist_write_enable   (cluster_bist_write_enable[0]),
    .bist_write_address  (cluster_bist_write_address[0]),
    .bist_write_data     (cluster_bist_write_data[0]),
    .bist_read_data      (cluster_bist_read_data[0])
  );

  mob_cq #(
    .BANK_DEPTH (BANK_DEPTH),
    .CLUSTER    (1)
  ) u_cq1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .mbist_mode          (mbist_mode),
    .req_valid           (req_valid[1]),
    .req_ready           (req_ready[1]),
    .req_store           (req_store[1]),
    .req_addr            (req_addr[1]),
    .req_be              (req_be[1]),
    .req_bundle          (req_bundle[1]),
    .req_data            (req_data[1]),
    .req_payload         (req_payload[1]),
    .rsp_valid           (rsp_valid[1]),
    .rsp_ready           (rsp_ready[1]),
    .rsp_status          (rsp_status[1]),
    .rsp_data            (rsp_data[1]),
    .rsp_payload         (rsp_payload[1]),
    .oldest              (oldest),
    .sq_commit_valid     (sq_commit_valid),
    .sq_commit_bundle    (sq_commit_bundle),
    .sq_flush_valid      (sq_flush_valid),
    .sq_flush_bundle     (sq_flush_bundle),
    .head_valid          (head_valid[1]),
    .head_bundle         (head_bundle[1]),
    .ack                 (sq_ack[1]),
    .op_valid            (op_valid[1]),
    .op_store            (op_store[1]),
    .op_stale            (op_stale[1]),
    .op_next             (op_next[1]),
    .op_room             (op_room[1]),
    .op_hold_lost        (hold_lost[1]),
    .op_bank             (op_bank[1]),
    .op_bundle           (op_bundle[1]),
    .op_tag              (op_tag[1]),
    .op_be               (op_be[1]),
    .op_slot             (op_slot[1]),
    .op_issue            (op_issue[1]),
    .store_done          (store_done[1]),
    .store_done_slot     (store_done_slot[1]),
    .owner_read          (owner_read[1]),
    .owner_read_slot     (owner_read_slot[1]),
    .store_read_data     (store_read_data[1]),
    .result_valid        (result_valid[1]),
    .result_status       (result_status[1]),
    .result_cause        (result_cause[1]),
    .result_owner        (result_owner[1]),
    .result_slot         (result_slot[1]),
    .result_bundle       (result_bundle[1]),
    .result_address      (result_address[1]),
    .forward_capture     (forward_capture[1]),
    .forward_owner       (forward_owner[1]),
    .forward_data        (forward_data[1]),
    .release_valid       (release_valid),
    .release_owner       (release_owner),
    .release_slot        (release_slot),
    .drained_valid       (drained_valid),
    .drained_owner       (drained_owner),
    .drain_hwm           (drain_hwm),
    .drain_urgent        (drain_urgent[1]),
    .early_event_valid   (early_valid[1]),
    .early_event_bundle  (early_bundle[1]),
    .early_event_cause   (early_cause[1]),
    .early_event_address (early_address[1]),
    .late_event_valid    (late_valid[1]),
    .late_event_bundle   (late_bundle[1]),
    .late_event_cause    (late_cause[1]),
    .late_event_address  (late_address[1]),
    .replay_counted      (replay_counted[1]),
    .forward_counted     (forward_counted[1]),
    .bist_read_enable    (cluster_bist_read_enable[1]),
    .bist_read_address   (cluster_bist_read_address[1]),
    .bist_write_enable   (cluster_bist_write_enable[1]),
    .bist_write_address  (cluster_bist_write_address[1]),
    .bist_write_data     (cluster_bist_write_data[1]),
    .bist_read_data      (cluster_bist_read_data[1])
  );

  mob_cq #(
    .BANK_DEPTH (BANK_DEPTH),
    .CLUSTER    (2)
  ) u_cq2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .mbist_mode          (mbist_mode),
    .req_valid           (req_valid[2]),
    .req_ready           (req_ready[2]),
    .req_store           (req_store[2]),
    .req_addr            (req_addr[2]),
    .req_be              (req_be[2]),
    .req_bundle          (req_bundle[2]),
    .req_data            (req_data[2]),
    .req_payload         (req_payload[2]),
    .rsp_valid           (rsp_valid[2]),
    .rsp_ready           (rsp_ready[2]),
    .rsp_status          (rsp_status[2]),
    .rsp_data            (rsp_data[2]),
    .rsp_payload         (rsp_payload[2]),
    .oldest              (oldest),
    .sq_commit_valid     (sq_commit_valid),
    .sq_commit_bundle    (sq_commit_bundle),
    .sq_flush_valid      (sq_flush_valid),
    .sq_flush_bundle     (sq_flush_bundle),
    .head_valid          (head_valid[2]),
    .head_bundle         (head_bundle[2]),
    .ack                 (sq_ack[2]),
    .op_valid            (op_valid[2]),
    .op_store            (op_store[2]),
    .op_stale            (op_stale[2]),
    .op_next             (op_next[2]),
    .op_room             (op_room[2]),
    .op_hold_lost        (hold_lost[2]),
    .op_bank             (op_bank[2]),
    .op_bundle           (op_bundle[2]),
    .op_tag              (op_tag[2]),
    .op_be               (op_be[2]),
    .op_slot             (op_slot[2]),
    .op_issue            (op_issue[2]),
    .store_done          (store_done[2]),
    .store_done_slot     (store_done_slot[2]),
    .owner_read          (owner_read[2]),
    .owner_read_slot     (owner_read_slot[2]),
    .store_read_data     (store_read_data[2]),
    .result_valid        (result_valid[2]),
    .result_status       (result_status[2]),
    .result_cause        (result_cause[2]),
    .result_owner        (result_owner[2]),
    .result_slot         (result_slot[2]),
    .result_bundle       (result_bundle[2]),
    .result_address      (result_address[2]),
    .forward_capture     (forward_capture[2]),
    .forward_owner       (forward_owner[2]),
    .forward_data        (forward_data[2]),
    .release_valid       (release_valid),
    .release_owner       (release_owner),
    .release_slot        (release_slot),
    .drained_valid       (drained_valid),
    .drained_owner       (drained_owner),
    .drain_hwm           (drain_hwm),
    .drain_urgent        (drain_urgent[2]),
    .early_event_valid   (early_valid[2]),
    .early_event_bundle  (early_bundle[2]),
    .early_event_cause   (early_cause[2]),
    .early_event_address (early_address[2]),
    .late_event_valid    (late_valid[2]),
    .late_event_bundle   (late_bundle[2]),
    .late_event_cause    (late_cause[2]),
    .late_event_address  (late_address[2]),
    .replay_counted      (replay_counted[2]),
    .forward_counted     (forward_counted[2]),
    .bist_read_enable    (cluster_bist_read_enable[2]),
    .bist_read_address   (cluster_bist_read_address[2]),
    .bist_write_enable   (cluster_bist_write_enable[2]),
    .bist_write_address  (cluster_bist_write_address[2]),
    .bist_write_data     (cluster_bist_write_data[2]),
    .bist_read_data      (cluster_bist_read_data[2])
  );

  mob_cq #(
    .BANK_DEPTH (BANK_DEPTH),
    .CLUSTER    (3)
  ) u_cq3 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .mbist_mode          (mbist_mode),
    .req_valid           (req_valid[3]),
    .req_ready           (req_ready[3]),
    .req_store           (req_store[3]),
    .req_addr            (req_addr[3]),
    .req_be              (req_be[3]),
    .req_bundle          (req_bundle[3]),
    .req_data            (req_data[3]),
    .req_payload         (req_payload[3]),
    .rsp_valid           (rsp_valid[3]),
    .rsp_ready           (rsp_ready[3]),
    .rsp_status          (rsp_status[3]),
    .rsp_data            (rsp_data[3]),
    .rsp_payload         (rsp_payload[3]),
    .oldest              (oldest),
    .sq_commit_valid     (sq_commit_valid),
    .sq_commit_bundle    (sq_commit_bundle),
    .sq_flush_valid      (sq_flush_valid),
    .sq_flush_bundle     (sq_flush_bundle),
    .head_valid          (head_valid[3]),
    .head_bundle         (head_bundle[3]),
    .ack                 (sq_ack[3]),
    .op_valid            (op_valid[3]),
    .op_store            (op_store[3]),
    .op_stale            (op_stale[3]),
    .op_next             (op_next[3]),
    .op_room             (op_room[3]),
    .op_hold_lost        (hold_lost[3]),
    .op_bank             (op_bank[3]),
    .op_bundle           (op_bundle[3]),
    .op_tag              (op_tag[3]),
    .op_be               (op_be[3]),
    .op_slot             (op_slot[3]),
    .op_issue            (op_issue[3]),
    .store_done          (store_done[3]),
    .store_done_slot     (store_done_slot[3]),
    .owner_read          (owner_read[3]),
    .owner_read_slot     (owner_read_slot[3]),
    .store_read_data     (store_read_data[3]),
    .result_valid        (result_valid[3]),
    .result_status       (result_status[3]),
    .result_cause        (result_cause[3]),
    .result_owner        (result_owner[3]),
    .result_slot         (result_slot[3]),
    .result_bundle       (result_bundle[3]),
    .result_address      (result_address[3]),
    .forward_capture     (forward_capture[3]),
    .forward_owner       (forward_owner[3]),
    .forward_data        (forward_data[3]),
    .release_valid       (release_valid),
    .release_owner       (release_owner),
    .release_slot        (release_slot),
    .drained_valid       (drained_valid),
    .drained_owner       (drained_owner),
    .drain_hwm           (drain_hwm),
    .drain_urgent        (drain_urgent[3]),
    .early_event_valid   (early_valid[3]),
    .early_event_bundle  (early_bundle[3]),
    .early_event_cause   (early_cause[3]),
    .early_event_address (early_address[3]),
    .late_event_valid    (late_valid[3]),
    .late_event_bundle   (late_bundle[3]),
    .late_event_cause    (late_cause[3]),
    .late_event_address  (late_address[3]),
    .replay_counted      (replay_counted[3]),
    .forward_counted     (forward_counted[3]),
    .bist_read_enable    (cluster_bist_read_enable[3]),
    .bist_read_address   (cluster_bist_read_address[3]),
    .bist_write_enable   (cluster_bist_write_enable[3]),
    .bist_write_address  (cluster_bist_write_address[3]),
    .bist_write_data     (cluster_bist_write_data[3]),
    .bist_read_data      (cluster_bist_read_data[3])
  );

  // ===========================================================================
  // Address crossbar and match banks
  // ===========================================================================
  mob_addr_xbar u_addr_xbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .sq_flush_valid   (sq_flush_valid),
    .op_valid         (op_valid),
    .op_store         (op_store),
    .op_stale         (op_stale),
    .op_next          (op_next),
    .op_room          (op_room),
    .op_bank          (op_bank),
    .op_bundle        (op_bundle),
    .op_tag           (op_tag),
    .op_be            (op_be),
    .op_slot          (op_slot),
    .op_issue         (op_issue),
    .free_plenty      (free_plenty),
    .free_any         (free_any),
    .request_valid    (request_valid),
    .request_store    (request_store),
    .request_allocate (request_allocate),
    .request_bundle   (request_bundle),
    .request_tag      (request_tag),
    .request_be       (request_be),
    .request_cluster  (request_cluster),
    .request_slot     (request_slot),
    .hold_load        (hold_load),
    .settle_valid     (settle_valid),
    .settle_tag       (settle_tag),
    .retaining        (retaining),
    .settle_hold      (settle_hold),
    .settle_overlap   (settle_overlap),
    .hold_lost        (hold_lost)
  );

  mob_bank #(
    .BANK_DEPTH (BANK_DEPTH),
    .BANK_INDEX (0)
  ) u_bank0 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .oldest                  (oldest),
    .sq_commit_valid         (sq_commit_valid),
    .sq_commit_bundle        (sq_commit_bundle),
    .sq_flush_valid          (sq_flush_valid),
    .sq_flush_bundle         (sq_flush_bundle),
    .request_valid           (request_valid[0]),
    .request_store           (request_store[0]),
    .request_allocate        (request_allocate[0]),
    .request_bundle          (request_bundle[0]),
    .request_tag             (request_tag[0]),
    .request_be              (request_be[0]),
    .request_cluster         (request_cluster[0]),
    .request_slot            (request_slot[0]),
    .free_plenty             (free_plenty[0]),
    .free_any                (free_any[0]),
    .hold_load               (hold_load[0]),
    .settle_hold             (settle_hold[0]),
    .settle_overlap          (settle_overlap[0]),
    .retaining               (retaining[0]),
    .result_present          (bank_present[0]),
    .result_valid            (bank_valid[0]),
    .result_store            (bank_store[0]),
    .result_cluster          (bank_cluster[0]),
    .result_slot             (bank_slot[0]),
    .result_bundle           (bank_bundle[0]),
    .result_address          (bank_address[0]),
    .result_status           (bank_status[0]),
    .result_cause            (bank_cause[0]),
    .result_owner            (bank_owner[0]),
    .result_owner_slot       (bank_owner_slot[0]),
    .result_violation        (bank_violation[0]),
    .counted_violation       (bank_violation_counted[0]),
    .result_violation_bundle (bank_violation_bundle[0]),
    .drain_valid             (pick_valid[0]),
    .drain_entry             (pick_entry[0]),
    .drain_owner             (pick_owner[0]),
    .drain_slot              (pick_slot[0]),
    .drain_next_valid        (next_valid[0]),
    .drain_next_entry        (next_entry[0]),
    .drain_next_owner        (next_owner[0]),
    .drain_next_slot         (next_slot[0]),
    .drain_issue             (drain_issue[0]),
    .drain_issue_entry       (drain_issue_entry[0]),
    .drain_discard           (drain_discard[0]),
    .drain_discard_entry     (drain_discard_entry[0]),
    .drain_done              (drain_done[0]),
    .drain_done_entry        (drain_done_entry[0]),
    .drain_read_entry        (drain_read_entry[0]),
    .drain_tag               (drain_tag[0]),
    .drain_be                (drain_be[0]),
    .release_valid           (release_valid[0]),
    .release_owner           (release_owner[0]),
    .release_slot            (release_slot[0])
  );

  mob_bank #(
    .BANK_DEPTH (BANK_DEPTH),
    .BANK_INDEX (1)
  ) u_bank1 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .oldest                  (oldest),
    .sq_commit_valid         (sq_commit_valid),
    .sq_commit_bundle        (sq_commit_bundle),
    .sq_flush_valid          (sq_flush_valid),
    .sq_flush_bundle         (sq_flush_bundle),
    .request_valid           (request_valid[1]),
    .request_store           (request_store[1]),
    .request_allocate        (request_allocate[1]),
    .request_bundle          (request_bundle[1]),
    .request_tag             (request_tag[1]),
    .request_be              (request_be[1]),
    .request_cluster         (request_cluster[1]),
    .request_slot            (request_slot[1]),
    .free_plenty             (free_plenty[1]),
    .free_any                (free_any[1]),
    .hold_load               (hold_load[1]),
    .settle_hold             (settle_hold[1]),
    .settle_overlap          (settle_overlap[1]),
    .retaining               (retaining[1]),
    .result_present          (bank_present[1]),
    .result_valid            (bank_valid[1]),
    .result_store            (bank_store[1]),
    .result_cluster          (bank_cluster[1]),
    .result_slot             (bank_slot[1]),
    .result_bundle           (bank_bundle[1]),
    .result_address          (bank_address[1]),
    .result_status           (bank_status[1]),
    .result_cause            (bank_cause[1]),
    .result_owner            (bank_owner[1]),
    .result_owner_slot       (bank_owner_slot[1]),
    .result_violation        (bank_violation[1]),
    .counted_violation       (bank_violation_counted[1]),
    .result_violation_bundle (bank_violation_bundle[1]),
    .drain_valid             (pick_valid[1]),
    .drain_entry             (pick_entry[1]),
    .drain_owner             (pick_owner[1]),
    .drain_slot              (pick_slot[1]),
    .drain_next_valid        (next_valid[1]),
    .drain_next_entry        (next_entry[1]),
    .drain_next_owner        (next_owner[1]),
    .drain_next_slot         (next_slot[1]),
    .drain_issue             (drain_issue[1]),
    .drain_issue_entry       (drain_issue_entry[1]),
    .drain_discard           (drain_discard[1]),
    .drain_discard_entry     (drain_discard_entry[1]),
    .drain_done              (drain_done[1]),
    .drain_done_entry        (drain_done_entry[1]),
    .drain_read_entry        (drain_read_entry[1]),
    .drain_tag               (drain_tag[1]),
    .drain_be                (drain_be[1]),
    .release_valid           (release_valid[1]),
    .release_owner           (release_owner[1]),
    .release_slot            (release_slot[1])
  );

  mob_bank #(
    .BANK_DEPTH (BANK_DEPTH),
    .BANK_INDEX (2)
  ) u_bank2 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .oldest                  (oldest),
    .sq_commit_valid         (sq_commit_valid),
    .sq_commit_bundle        (sq_commit_bundle),
    .sq_flush_valid          (sq_flush_valid),
    .sq_flush_bundle         (sq_flush_bundle),
    .request_valid           (request_valid[2]),
    .request_store           (request_store[2]),
    .request_allocate        (request_allocate[2]),
    .request_bundle          (request_bundle[2]),
    .request_tag             (request_tag[2]),
    .request_be              (request_be[2]),
    .request_cluster         (request_cluster[2]),
    .request_slot            (request_slot[2]),
    .free_plenty             (free_plenty[2]),
    .free_any                (free_any[2]),
    .hold_load               (hold_load[2]),
    .settle_hold             (settle_hold[2]),
    .settle_overlap          (settle_overlap[2]),
    .retaining               (retaining[2]),
    .result_present          (bank_present[2]),
    .result_valid            (bank_valid[2]),
    .result_store            (bank_store[2]),
    .result_cluster          (bank_cluster[2]),
    .result_slot             (bank_slot[2]),
    .result_bundle           (bank_bundle[2]),
    .result_address          (bank_address[2]),
    .result_status           (bank_status[2]),
    .result_cause            (bank_cause[2]),
    .result_owner            (bank_owner[2]),
    .result_owner_slot       (bank_owner_slot[2]),
    .result_violation        (bank_violation[2]),
    .counted_violation       (bank_violation_counted[2]),
    .result_violation_bundle (bank_violation_bundle[2]),
    .drain_valid             (pick_valid[2]),
    .drain_entry             (pick_entry[2]),
    .drain_owner             (pick_owner[2]),
    .drain_slot              (pick_slot[2]),
    .drain_next_valid        (next_valid[2]),
    .drain_next_entry        (next_entry[2]),
    .drain_next_owner        (next_owner[2]),
    .drain_next_slot         (next_slot[2]),
    .drain_issue             (drain_issue[2]),
    .drain_issue_entry       (drain_issue_entry[2]),
    .drain_discard           (drain_discard[2]),
    .drain_discard_entry     (drain_discard_entry[2]),
    .drain_done              (drain_done[2]),
    .drain_done_entry        (drain_done_entry[2]),
    .drain_read_entry        (drain_read_entry[2]),
    .drain_tag               (drain_tag[2]),
    .drain_be                (drain_be[2]),
    .release_valid           (release_valid[2]),
    .release_owner           (release_owner[2]),
    .release_slot            (release_slot[2])
  );

  mob_bank #(
    .BANK_DEPTH (BANK_DEPTH),
    .BANK_INDEX (3)
  ) u_bank3 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .oldest                  (oldest),
    .sq_commit_valid         (sq_commit_valid),
    .sq_commit_bundle        (sq_commit_bundle),
    .sq_flush_valid          (sq_flush_valid),
    .sq_flush_bundle         (sq_flush_bundle),
    .request_valid           (request_valid[3]),
    .request_store           (request_store[3]),
    .request_allocate        (request_allocate[3]),
    .request_bundle          (request_bundle[3]),
    .request_tag             (request_tag[3]),
    .request_be              (request_be[3]),
    .request_cluster         (request_cluster[3]),
    .request_slot            (request_slot[3]),
    .free_plenty             (free_plenty[3]),
    .free_any                (free_any[3]),
    .hold_load               (hold_load[3]),
    .settle_hold             (settle_hold[3]),
    .settle_overlap          (settle_overlap[3]),
    .retaining               (retaining[3]),
    .result_present          (bank_present[3]),
    .result_valid            (bank_valid[3]),
    .result_store            (bank_store[3]),
    .result_cluster          (bank_cluster[3]),
    .result_slot             (bank_slot[3]),
    .result_bundle           (bank_bundle[3]),
    .result_address          (bank_address[3]),
    .result_status           (bank_status[3]),
    .result_cause            (bank_cause[3]),
    .result_owner            (bank_owner[3]),
    .result_owner_slot       (bank_owner_slot[3]),
    .result_violation        (bank_violation[3]),
    .counted_violation       (bank_violation_counted[3]),
    .result_violation_bundle (bank_violation_bundle[3]),
    .drain_valid             (pick_valid[3]),
    .drain_entry             (pick_entry[3]),
    .drain_owner             (pick_owner[3]),
    .drain_slot              (pick_slot[3]),
    .drain_next_valid        (next_valid[3]),
    .drain_next_entry        (next_entry[3]),
    .drain_next_owner        (next_owner[3]),
    .drain_next_slot         (next_slot[3]),
    .drain_issue             (drain_issue[3]),
    .drain_issue_entry       (drain_issue_entry[3]),
    .drain_discard           (drain_discard[3]),
    .drain_discard_entry     (drain_discard_entry[3]),
    .drain_done              (drain_done[3]),
    .drain_done_entry        (drain_done_entry[3]),
    .drain_read_entry        (drain_read_entry[3]),
    .drain_tag               (drain_tag[3]),
    .drain_be                (drain_be[3]),
    .release_valid           (release_valid[3]),
    .release_owner           (release_owner[3]),
    .release_slot            (release_slot[3])
  );

  // ===========================================================================
  // Data crossbar and drain
  // ===========================================================================
  mob_data_xbar u_data_xbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_present    (bank_present),
    .bank_valid      (bank_valid),
    .bank_store      (bank_store),
    .bank_cluster    (bank_cluster),
    .bank_slot       (bank_slot),
    .bank_bundle     (bank_bundle),
    .bank_address    (bank_address),
    .bank_status     (bank_status),
    .bank_cause      (bank_cause),
    .bank_owner      (bank_owner),
    .bank_owner_slot (bank_owner_slot),
    .drain_request   (drain_request),
    .drain_owner     (drain_request_owner),
    .drain_slot      (drain_request_slot),
    .drain_grant     (drain_grant),
    .drain_urgent    (drain_urgent),
    .owner_read      (owner_read),
    .owner_read_slot (owner_read_slot),
    .result_valid    (result_valid),
    .result_status   (result_status),
    .result_cause    (result_cause),
    .result_owner    (result_owner),
    .result_slot     (result_slot),
    .result_bundle   (result_bundle),
    .result_address  (result_address),
    .store_done      (store_done),
    .store_done_slot (store_done_slot),
    .forward_capture (forward_capture),
    .forward_owner   (forward_owner),
    .store_read_data (store_read_data),
    .forward_data    (forward_data)
  );

  mob_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .pick_valid      (pick_valid),
    .pick_entry      (pick_entry),
    .pick_owner      (pick_owner),
    .pick_slot       (pick_slot),
    .next_valid      (next_valid),
    .next_entry      (next_entry),
    .next_owner      (next_owner),
    .next_slot       (next_slot),
    .request         (drain_request),
    .request_owner   (drain_request_owner),
    .request_slot    (drain_request_slot),
    .grant           (drain_grant),
    .store_read_data (store_read_data),
    .issue           (drain_issue),
    .issue_entry     (drain_issue_entry),
    .discard         (drain_discard),
    .discard_entry   (drain_discard_entry),
    .done            (drain_done),
    .done_entry      (drain_done_entry),
    .drained_valid   (drained_valid),
    .drained_owner   (drained_owner),
    .read_entry      (drain_read_entry),
    .entry_tag       (drain_tag),
    .entry_be        (drain_be),
    .dc_valid        (dc_valid),
    .dc_ready        (dc_ready),
    .dc_addr         (dc_addr),
    .dc_be           (dc_be),
    .dc_data         (dc_data),
    .dc_poison       (dc_poison),
    .poison_event    (drain_poison_event),
    .settle_valid    (settle_valid),
    .settle_tag      (settle_tag)
  );

  // ===========================================================================
  // Replay unit
  // ===========================================================================
  mob_replay u_replay (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_enable             (scan_enable),
    .mbist_mode              (mbist_mode),
    .oldest                  (oldest),
    .sq_commit_valid         (sq_commit_valid),
    .sq_commit_bundle        (sq_commit_bundle),
    .sq_flush_valid          (sq_flush_valid),
    .sq_flush_bundle         (sq_flush_bundle),
    .violation_valid         (bank_violation),
    .violation_bundle        (bank_violation_bundle),
    .violation_cluster       (bank_owner),
    .violation_store_cluster (bank_cluster),
    .violation_store_bundle  (bank_bundle),
    .violation_address       (bank_address),
    .early_valid             (early_valid),
    .early_bundle            (early_bundle),
    .early_cause             (early_cause),
    .early_address           (early_address),
    .late_valid              (late_valid),
    .late_bundle             (late_bundle),
    .late_cause              (late_cause),
    .late_address            (late_address),
    .sq_replay_valid         (sq_replay_valid),
    .sq_replay_bundle        (sq_replay_bundle),
    .replay_select           (replay_select),
    .replay_select_write     (replay_select_write),
    .replay_record           (replay_record),
    .bist_read_enable        (record_bist_read_enable),
    .bist_read_address       (record_bist_read_address),
    .bist_write_enable       (record_bist_write_enable),
    .bist_write_address      (record_bist_write_address),
    .bist_write_data         (record_bist_write_data),
    .bist_read_data          (record_bist_read_data)
  );

  // ===========================================================================
  // Configuration
  // ===========================================================================
  mob_csr u_csr (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .mbist_mode          (mbist_mode),
    .drain_hwm           (drain_hwm),
    .drain_poison_event  (drain_poison_event),
    .commit_error_event  (commit_error_event),
    .replay_events       (replay_events),
    .violation_events    (violation_events),
    .forward_events      (forward_events),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .replay_select       (replay_select),
    .replay_select_write (replay_select_write),
    .replay_record       (replay_record)
  );

  // ===========================================================================
  // Memory BIST
  // ===========================================================================
  mob_mbist #(
    .MACROS       (4),
    .ADDRESS_BITS (5),
    .DATA_BITS    (46)
  ) u_mbist0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (bist_start),
    .busy               (bist_busy[0]),
    .done               (bist_done[0]),
    .fail               (cluster_bist_fail[0]),
    .bist_read_enable   (cluster_bist_read_enable[0]),
    .bist_read_address  (cluster_bist_read_address[0]),
    .bist_write_enable  (cluster_bist_write_enable[0]),
    .bist_write_address (cluster_bist_write_address[0]),
    .bist_write_data    (cluster_bist_write_data[0]),
    .read_data          (cluster_bist_read_data[0])
  );

  mob_mbist #(
    .MACROS       (4),
    .ADDRESS_BITS (5),
    .DATA_BITS    (46)
  ) u_mbist1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (bist_start),
    .busy               (bist_busy[1]),
    .done               (bist_done[1]),
    .fail               (cluster_bist_fail[1]),
    .bist_read_enable   (cluster_bist_read_enable[1]),
    .bist_read_address  (cluster_bist_read_address[1]),
    .bist_write_enable  (cluster_bist_write_enable[1]),
    .bist_write_address (cluster_bist_write_address[1]),
    .bist_write_data    (cluster_bist_write_data[1]),
    .read_data          (cluster_bist_read_data[1])
  );

  mob_mbist #(
    .MACROS       (4),
    .ADDRESS_BITS (5),
    .DATA_BITS    (46)
  ) u_mbist2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (bist_start),
    .busy               (bist_busy[2]),
    .done               (bist_done[2]),
    .fail               (cluster_bist_fail[2]),
    .bist_read_enable   (cluster_bist_read_enable[2]),
    .bist_read_address  (cluster_bist_read_address[2]),
    .bist_write_enable  (cluster_bist_write_enable[2]),
    .bist_write_address (cluster_bist_write_address[2]),
    .bist_write_data    (cluster_bist_write_data[2]),
    .read_data          (cluster_bist_read_data[2])
  );

  mob_mbist #(
    .MACROS       (4),
    .ADDRESS_BITS (5),
    .DATA_BITS    (46)
  ) u_mbist3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (bist_start),
    .busy               (bist_busy[3]),
    .done               (bist_done[3]),
    .fail               (cluster_bist_fail[3]),
    .bist_read_enable   (cluster_bist_read_enable[3]),
    .bist_read_address  (cluster_bist_read_address[3]),
    .bist_write_enable  (cluster_bist_write_enable[3]),
    .bist_write_address (cluster_bist_write_address[3]),
    .bist_write_data    (cluster_bist_write_data[3]),
    .read_data          (cluster_bist_read_data[3])
  );

  mob_mbist #(
    .MACROS       (2),
    .ADDRESS_BITS (6),
    .DATA_BITS    (64)
  ) u_mbist4 (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (bist_start),
    .busy               (bist_busy[4]),
    .done               (bist_done[4]),
    .fail               (record_bist_fail),
    .bist_read_enable   (record_bist_read_enable),
    .bist_read_address  (record_bist_read_address),
    .bist_write_enable  (record_bist_write_enable),
    .bist_write_address (record_bist_write_address),
    .bist_write_data    (record_bist_write_data),
    .read_data          (record_bist_read_data)
  );

  assign bist_fail = {record_bist_fail, cluster_bist_fail[3], cluster_bist_fail[2],
                      cluster_bist_fail[1], cluster_bist_fail[0]};

endmodule
