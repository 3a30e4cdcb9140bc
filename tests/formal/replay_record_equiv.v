// ===========================================================================
// replay_record_equiv.v : replay unit against its mutant, macros cut
// ===========================================================================

module replay_record_equiv (
  input          clk,
  input          rst_n,
  input          scan_enable,
  input          mbist_mode,
  input  [5:0]   oldest,
  input          sq_commit_valid,
  input  [5:0]   sq_commit_bundle,
  input          sq_flush_valid,
  input  [5:0]   sq_flush_bundle,
  input  [3:0]   violation_valid,
  input  [23:0]  violation_bundle,
  input  [7:0]   violation_cluster,
  input  [7:0]   violation_store_cluster,
  input  [23:0]  violation_store_bundle,
  input  [79:0]  violation_address,
  input  [3:0]   early_valid,
  input  [23:0]  early_bundle,
  input  [11:0]  early_cause,
  input  [79:0]  early_address,
  input  [3:0]   late_valid,
  input  [23:0]  late_bundle,
  input  [11:0]  late_cause,
  input  [79:0]  late_address,
  input  [7:0]   replay_select,
  input          replay_select_write,
  input          bist_read_enable,
  input  [5:0]   bist_read_address,
  input          bist_write_enable,
  input  [5:0]   bist_write_address,
  input  [63:0]  bist_write_data,
  input  [63:0]  read_data0,
  input  [63:0]  read_data1
);

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------
  // Both copies read the same macro data. The macros see the same reads and
  // the same writes, so this holds for as long as the checks below hold.
  wire          gold_replay_valid,        mutant_replay_valid;
  wire [5:0]    gold_replay_bundle,       mutant_replay_bundle;
  wire [31:0]   gold_replay_record,       mutant_replay_record;
  wire [127:0]  gold_bist_read_data,      mutant_bist_read_data;
  wire [1:0]    gold_clk,                 mutant_clk;
  wire [1:0]    gold_scan_enable,         mutant_scan_enable;
  wire [1:0]    gold_mbist_mode,          mutant_mbist_mode;
  wire [1:0]    gold_read_enable,         mutant_read_enable;
  wire [11:0]   gold_read_address,        mutant_read_address;
  wire [1:0]    gold_write_enable,        mutant_write_enable;
  wire [11:0]   gold_write_address,       mutant_write_address;
  wire [127:0]  gold_write_data,          mutant_write_data;
  wire [127:0]  gold_write_mask,          mutant_write_mask;
  wire [1:0]    gold_bist_read_enable,    mutant_bist_read_enable;
  wire [11:0]   gold_bist_read_address,   mutant_bist_read_address;
  wire [1:0]    gold_bist_write_enable,   mutant_bist_write_enable;
  wire [11:0]   gold_bist_write_address,  mutant_bist_write_address;
  wire [127:0]  gold_bist_write_data,     mutant_bist_write_data;

  mob_replay gold (
    .clk                                (clk),
    .rst_n                              (rst_n),
    .scan_enable                        (scan_enable),
    .mbist_mode                         (mbist_mode),
    .oldest                             (oldest),
    .sq_commit_valid                    (sq_commit_valid),
    .sq_commit_bundle                   (sq_commit_bundle),
    .sq_flush_valid                     (sq_flush_valid),
    .sq_flush_bundle                    (sq_flush_bundle),
    .violation_valid                    (violation_valid),
    .violation_bundle                   (violation_bundle),
    .violation_cluster                  (violation_cluster),
    .violation_store_cluster            (violation_store_cluster),
    .violation_store_bundle             (violation_store_bundle),
    .violation_address                  (violation_address),
    .early_valid                        (early_valid),
    .early_bundle                       (early_bundle),
    .early_cause                        (early_cause),
    .early_address                      (early_address),
    .late_valid                         (late_valid),
    .late_bundle                        (late_bundle),
    .late_cause                         (late_cause),
    .late_address                       (late_address),
    .sq_replay_valid                    (gold_replay_valid),
    .sq_replay_bundle                   (gold_replay_bundle),
    .replay_select                      (replay_select),
    .replay_select_write                (replay_select_write),
    .replay_record                      (gold_replay_record),
    .bist_read_enable                   (bist_read_enable),
    .bist_read_address                  (bist_read_address),
    .bist_write_enable                  (bist_write_enable),
    .bist_write_address                 (bist_write_address),
    .bist_write_data                    (bist_write_data),
    .bist_read_data                     (gold_bist_read_data),
    .u_rf_record0__read_data            (read_data0),
    .u_rf_record0__clk                  (gold_clk[0]),
    .u_rf_record0__scan_enable          (gold_scan_enable[0]),
    .u_rf_record0__mbist_mode           (gold_mbist_mode[0]),
    .u_rf_record0__read_enable          (gold_read_enable[0]),
    .u_rf_record0__read_address         (gold_read_address[5:0]),
    .u_rf_record0__write_enable         (gold_write_enable[0]),
    .u_rf_record0__write_address        (gold_write_address[5:0]),
    .u_rf_record0__write_data           (gold_write_data[63:0]),
    .u_rf_record0__write_mask           (gold_write_mask[63:0]),
    .u_rf_record0__bist_read_enable     (gold_bist_read_enable[0]),
    .u_rf_record0__bist_read_address    (gold_bist_read_address[5:0]),
    .u_rf_record0__bist_write_enable    (gold_bist_write_enable[0]),
    .u_rf_record0__bist_write_address   (gold_bist_write_address[5:0]),
    .u_rf_record0__bist_write_data      (gold_bist_write_data[63:0]),
    .u_rf_record1__read_data            (read_data1),
    .u_rf_record1__clk                  (gold_clk[1]),
    .u_rf_record1__scan_enable          (gold_scan_enable[1]),
    .u_rf_record1__mbist_mode           (gold_mbist_mode[1]),
    .u_rf_record1__read_enable          (gold_read_enable[1]),
    .u_rf_record1__read_address         (gold_read_address[11:6]),
    .u_rf_record1__write_enable         (gold_write_enable[1]),
    .u_rf_record1__write_address        (gold_write_address[11:6]),
    .u_rf_record1__write_data           (gold_write_data[127:64]),
    .u_rf_record1__write_mask           (gold_write_mask[127:64]),
    .u_rf_record1__bist_read_enable     (gold_bist_read_enable[1]),
    .u_rf_record1__bist_read_address    (gold_bist_read_address[11:6]),
    .u_rf_record1__bist_write_enable    (gold_bist_write_enable[1]),
    .u_rf_record1__bist_write_address   (gold_bist_write_address[11:6]),
    .u_rf_record1__bist_write_data      (gold_bist_write_data[127:64])
  );

  mob_replay_mutant mutant (
    .clk                                (clk),
    .rst_n                              (rst_n),
    .scan_enable                        (scan_enable),
    .mbist_mode                         (mbist_mode),
    .oldest                             (oldest),
    .sq_commit_valid                    (sq_commit_valid),
    .sq_commit_bundle                   (sq_commit_bundle),
    .sq_flush_valid                     (sq_flush_valid),
    .sq_flush_bundle                    (sq_flush_bundle),
    .violation_valid                    (violation_valid),
    .violation_bundle                   (violation_bundle),
    .violation_cluster                  (violation_cluster),
    .violation_store_cluster            (violation_store_cluster),
    .violation_store_bundle             (violation_store_bundle),
    .violation_address                  (violation_address),
    .early_valid                        (early_valid),
    .early_bundle                       (early_bundle),
    .early_cause                        (early_cause),
    .early_address                      (early_address),
    .late_valid                         (late_valid),
    .late_bundle                        (late_bundle),
    .late_cause                         (late_cause),
    .late_address                       (late_address),
    .sq_replay_valid                    (mutant_replay_valid),
    .sq_replay_bundle                   (mutant_replay_bundle),
    .replay_select                      (replay_select),
    .replay_select_write                (replay_select_write),
    .replay_record                      (mutant_replay_record),
    .bist_read_enable                   (bist_read_enable),
    .bist_read_address                  (bist_read_address),
    .bist_write_enable                  (bist_write_enable),
    .bist_write_address                 (bist_write_address),
    .bist_write_data                    (bist_write_data),
    .bist_read_data                     (mutant_bist_read_data),
    .u_rf_record0__read_data            (read_data0),
    .u_rf_record0__clk                  (mutant_clk[0]),
    .u_rf_record0__scan_enable          (mutant_scan_enable[0]),
    .u_rf_record0__mbist_mode           (mutant_mbist_mode[0]),
    .u_rf_record0__read_enable          (mutant_read_enable[0]),
    .u_rf_record0__read_address         (mutant_read_address[5:0]),
    .u_rf_record0__write_enable         (mutant_write_enable[0]),
    .u_rf_record0__write_address        (mutant_write_address[5:0]),
    .u_rf_record0__write_data           (mutant_write_data[63:0]),
    .u_rf_record0__write_mask           (mutant_write_mask[63:0]),
    .u_rf_record0__bist_read_enable     (mutant_bist_read_enable[0]),
    .u_rf_record0__bist_read_address    (mutant_bist_read_address[5:0]),
    .u_rf_record0__bist_write_enable    (mutant_bist_write_enable[0]),
    .u_rf_record0__bist_write_address   (mutant_bist_write_address[5:0]),
    .u_rf_record0__bist_write_data      (mutant_bist_write_data[63:0]),
    .u_rf_record1__read_data            (read_data1),
    .u_rf_record1__clk                  (mutant_clk[1]),
    .u_rf_record1__scan_enable          (mutant_scan_enable[1]),
    .u_rf_record1__mbist_mode           (mutant_mbist_mode[1]),
    .u_rf_record1__read_enable          (mutant_read_enable[1]),
    .u_rf_record1__read_address         (mutant_read_address[11:6]),
    .u_rf_record1__write_enable         (mutant_write_enable[1]),
    .u_rf_record1__write_address        (mutant_write_address[11:6]),
    .u_rf_record1__write_data           (mutant_write_data[127:64]),
    .u_rf_record1__write_mask           (mutant_write_mask[127:64]),
    .u_rf_record1__bist_read_enable     (mutant_bist_read_enable[1]),
    .u_rf_record1__bist_read_address    (mutant_bist_read_address[11:6]),
    .u_rf_record1__bist_write_enable    (mutant_bist_write_enable[1]),
    .u_rf_record1__bist_write_address   (mutant_bist_write_address[11:6]),
    .u_rf_record1__bist_write_data      (mutant_bist_write_data[127:64])
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A macro ignores its write address, data and mask while its write enable
  // is low, so those pins are compared only in write cycles.
  always @* begin
    assert (gold_replay_valid  == mutant_replay_valid);
    assert (gold_replay_bundle == mutant_replay_bundle);
    assert (gold_replay_record == mutant_replay_record);
    assert (gold_bist_read_data == mutant_bist_read_data);

    assert (gold_clk               == mutant_clk);
    assert (gold_scan_enable       == mutant_scan_enable);
    assert (gold_mbist_mode        == mutant_mbist_mode);
    assert (gold_read_enable       == mutant_read_enable);
    assert (gold_read_address      == mutant_read_address);
    assert (gold_write_enable      == mutant_write_enable);
    assert (gold_bist_read_enable  == mutant_bist_read_enable);
    assert (gold_bist_read_address == mutant_bist_read_address);
    assert (gold_bist_write_enable == mutant_bist_write_enable);
    assert (gold_bist_write_address == mutant_bist_write_address);
    assert (gold_bist_write_data   == mutant_bist_write_data);

    if (gold_write_enable[0]) begin
      assert (gold_write_address[5:0] == mutant_write_address[5:0]);
      assert (gold_write_data[63:0]   == mutant_write_data[63:0]);
      assert (gold_write_mask[63:0]   == mutant_write_mask[63:0]);
    end
    if (gold_write_enable[1]) begin
      assert (gold_write_address[11:6]  == mutant_write_address[11:6]);
      assert (gold_write_data[127:64]   == mutant_write_data[127:64]);
      assert (gold_write_mask[127:64]   == mutant_write_mask[127:64]);
    end
  end

endmodule
