// Zither-SER top level with its eight ser_bank partitions
module zither_ser
  import ser_pkg::*;
(
  // intake
  input  logic                          intake_valid,
  output logic                          intake_ready,
  input  logic [7:0]                    intake_lane_valid,
  input  logic [95:0]                   intake_key,
  input  logic [87:0]                   intake_ptr,
  input  logic                          intake_last,

  // descriptors
  output logic                          desc_valid,
  input  logic                          desc_ready,
  output logic [5:0]                    desc_slot,
  output logic [31:0]                   desc_lane_valid,
  output logic [11:0]                   desc_key,
  output logic [31:0]                   desc_key_start,

  // remap
  input  logic                          remap_req_valid,
  input  logic [5:0]                    remap_req_slot,
  output logic                          remap_rsp_valid,
  output logic [351:0]                  remap_rsp_ptr,
  input  logic                          remap_free_valid,
  input  logic [5:0]                    remap_free_slot,

  // ring
  input  logic                          ring_in_valid,
  output logic                          ring_in_ready,
  input  logic [31:0]                   ring_in_data,
  output logic                          ring_out_valid,
  input  logic                          ring_out_ready,
  output logic [31:0]                   ring_out_data,

  // clocks, resets and test
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan step threads the top's flops into every chain. Before it,
  // chains 0 to 31 pass straight through the banks and 32 to 36 are open.
  input  logic [36:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]                   scan_out
);

  // resets
  logic                                 port_rst_n;
  logic [BANKS-1:0]                     bank_rst_n;
  logic                                 intake_rst_n;
  logic                                 batch_rst_n;
  logic                                 slot_rst_n;
  logic                                 desc_rst_n;
  logic                                 xbar_rst_n;
  logic                                 lookup_rst_n;
  logic                                 station_rst_n;
  logic                                 ring_core_rst_n;
  logic                                 ring_side_rst_n;
  logic                                 in_toggle_rst_n;

  // records
  logic [BANKS-1:0][1:0]                rec_valid;
  logic [BANKS-1:0][2*BIN_BITS-1:0]     rec_bin;
  logic [BANKS-1:0][2*PTR_BITS-1:0]     rec_ptr;
  logic [BANKS-1:0]                     rec_close;
  logic [BANKS-1:0][1:0]                rec_credit;
  logic [BANKS-1:0]                     rec_start;

  // round control
  logic                                 started;
  logic [BANKS-1:0]                     room_one;
  logic [BANKS-1:0]                     room_two;
  logic [BANKS-1:0]                     round_close;
  logic [BANKS-1:0]                     send_one;
  logic [BANKS-1:0]                     send_two;
  logic                                 batch_end;
  logic                                 batch_taken;

  // slots
  logic [BANKS-1:0]                     slot_grant;
  logic [BANKS-1:0][SLOT_BITS-1:0]      slot_id;
  logic [BANKS-1:0]                     slot_taken;
  logic                                 free_ignored;
  logic [SLOT_BITS:0]                   slots_in_use;

  // lane pairs
  logic [BANKS-1:0]                     wb_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]      wb_slot;
  logic [BANKS-1:0][2*PTR_BITS-1:0]     wb_ptr;
  logic [BANKS-1:0]                     rw_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]      rw_slot;
  logic [BANKS-1:0]                     rw_pair;
  logic [BANKS-1:0][2*PTR_BITS-1:0]     rw_ptr;

  // descriptors from the banks
  logic [BANKS-1:0]                     wb_desc_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]      wb_desc_slot;
  logic [BANKS-1:0][BIN_BITS-1:0]       wb_desc_bin;
  logic [BANKS-1:0][LANES-1:0]          wb_desc_lane_valid;
  logic [BANKS-1:0][LANES-1:0]          wb_desc_key_start;
  logic [BANKS-1:0]                     wb_desc_credit;

  // lookups
  logic [BANKS-1:0]                     lk_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]      lk_slot;
  logic [BANKS-1:0][4*PTR_BITS-1:0]     lk_ptr;

  // core ring
  logic [BANKS-1:0]                     bank_ring_in_valid;
  logic [BANKS-1:0][RING_BITS-1:0]      bank_ring_in_data;
  logic [BANKS-1:0]                     bank_ring_out_valid;
  logic [BANKS-1:0][RING_BITS-1:0]      bank_ring_out_data;

  // chains of the top's flops alone
  assign scan_out[36:32] = '0;

  ser_reset u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .port_rst_n      (port_rst_n),
    .bank_rst_n      (bank_rst_n),
    .intake_rst_n    (intake_rst_n),
    .batch_rst_n     (batch_rst_n),
    .slot_rst_n      (slot_rst_n),
    .desc_rst_n      (desc_rst_n),
    .xbar_rst_n      (xbar_rst_n),
    .lookup_rst_n    (lookup_rst_n),
    .station_rst_n   (station_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .ring_side_rst_n (ring_side_rst_n),
    .in_toggle_rst_n (in_toggle_rst_n)
  );

  ser_intake u_intake (
    .clk               (clk),
    .rst_n             (intake_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_mode         (scan_mode),
    .intake_valid      (intake_valid),
    .intake_ready      (intake_ready),
    .intake_lane_valid (intake_lane_valid),
    .intake_key        (intake_key),
    .intake_ptr        (intake_ptr),
    .intake_last       (intake_last),
    .started           (started),
    .room_one          (room_one),
    .room_two          (room_two),
    .round_close       (round_close),
    .send_one          (send_one),
    .send_two          (send_two),
    .batch_end         (batch_end),
    .batch_taken       (batch_taken),
    .bank_rec_valid    (rec_valid),
    .bank_rec_bin      (rec_bin),
    .bank_rec_ptr      (rec_ptr),
    .bank_rec_close    (rec_close),
    .bank_rec_credit   (rec_credit)
  );

  ser_batch u_batch (
    .clk            (clk),
    .rst_n          (batch_rst_n),
    .bank_rec_start (rec_start),
    .send_one       (send_one),
    .send_two       (send_two),
    .batch_end      (batch_end),
    .room_one       (room_one),
    .room_two       (room_two),
    .round_close    (round_close),
    .started        (started)
  );

  ser_slot_alloc u_slot_alloc (
    .clk              (clk),
    .rst_n            (slot_rst_n),
    .remap_free_valid (remap_free_valid),
    .remap_free_slot  (remap_free_slot),
    .bank_slot_grant  (slot_grant),
    .bank_slot_id     (slot_id),
    .bank_slot_taken  (slot_taken),
    .desc_valid       (desc_valid),
    .desc_slot        (desc_slot),
    .free_ignored     (free_ignored),
    .slots_in_use     (slots_in_use)
  );

  ser_desc_out u_desc_out (
    .clk                     (clk),
    .rst_n                   (desc_rst_n),
    .port_rst_n              (port_rst_n),
    .scan_mode               (scan_mode),
    .bank_wb_desc_valid      (wb_desc_valid),
    .bank_wb_desc_slot       (wb_desc_slot),
    .bank_wb_desc_bin        (wb_desc_bin),
    .bank_wb_desc_lane_valid (wb_desc_lane_valid),
    .bank_wb_desc_key_start  (wb_desc_key_start),
    .bank_wb_desc_credit     (wb_desc_credit),
    .desc_valid              (desc_valid),
    .desc_ready              (desc_ready),
    .desc_slot               (desc_slot),
    .desc_lane_valid         (desc_lane_valid),
    .desc_key                (desc_key),
    .desc_key_start          (desc_key_start)
  );

  ser_remap_xbar u_remap_xbar (
    .clk           (clk),
    .rst_n         (xbar_rst_n),
    .bank_wb_valid (wb_valid),
    .bank_wb_slot  (wb_slot),
    .bank_wb_ptr   (wb_ptr),
    .bank_rw_valid (rw_valid),
    .bank_rw_slot  (rw_slot),
    .bank_rw_pair  (rw_pair),
    .bank_rw_ptr   (rw_ptr)
  );

  ser_remap_lookup u_remap_lookup (
    .clk             (clk),
    .rst_n           (lookup_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_mode       (scan_mode),
    .remap_req_valid (remap_req_valid),
    .remap_req_slot  (remap_req_slot),
    .remap_rsp_valid (remap_rsp_valid),
    .remap_rsp_ptr   (remap_rsp_ptr),
    .bank_lk_valid   (lk_valid),
    .bank_lk_slot    (lk_slot),
    .bank_lk_ptr     (lk_ptr)
  );

  ser_ring_bridge u_ring_bridge (
    .ring_clk            (ring_clk),
    .ring_side_rst_n     (ring_side_rst_n),
    .in_toggle_rst_n     (in_toggle_rst_n),
    .scan_mode           (scan_mode),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (ring_out_ready),
    .ring_out_data       (ring_out_data),
    .clk                 (clk),
    .rst_n               (station_rst_n),
    .ring_core_rst_n     (ring_core_rst_n),
    .free_ignored_event  (free_ignored),
    .batch_event         (batch_taken),
    .slots_in_use        (slots_in_use),
    .bank_ring_in_valid  (bank_ring_in_valid),
    .bank_ring_in_data   (bank_ring_in_data),
    .bank_ring_out_valid (bank_ring_out_valid),
    .bank_ring_out_data  (bank_ring_out_data)
  );

  // partitions
  ser_bank u_bank0 (
    .clk                (clk),
    .rst_n              (bank_rst_n[0]),
    .bank_index         (3'd0),
    .rec_valid          (rec_valid[0]),
    .rec_bin            (rec_bin[0]),
    .rec_ptr            (rec_ptr[0]),
    .rec_close          (rec_close[0]),
    .rec_credit         (rec_credit[0]),
    .rec_start          (rec_start[0]),
    .slot_grant         (slot_grant[0]),
    .slot_id            (slot_id[0]),
    .slot_taken         (slot_taken[0]),
    .wb_valid           (wb_valid[0]),
    .wb_slot            (wb_slot[0]),
    .wb_ptr             (wb_ptr[0]),
    .wb_desc_valid      (wb_desc_valid[0]),
    .wb_desc_slot       (wb_desc_slot[0]),
    .wb_desc_bin        (wb_desc_bin[0]),
    .wb_desc_lane_valid (wb_desc_lane_valid[0]),
    .wb_desc_key_start  (wb_desc_key_start[0]),
    .wb_desc_credit     (wb_desc_credit[0]),
    .rw_valid           (rw_valid[0]),
    .rw_slot            (rw_slot[0]),
    .rw_pair            (rw_pair[0]),
    .rw_ptr             (rw_ptr[0]),
    .lk_valid           (lk_valid[0]),
    .lk_slot            (lk_slot[0]),
    .lk_ptr             (lk_ptr[0]),
    .ring_in_valid      (bank_ring_in_valid[0]),
    .ring_in_data       (bank_ring_in_data[0]),
    .ring_out_valid     (bank_ring_out_valid[0]),
    .ring_out_data      (bank_ring_out_data[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  ser_bank u_bank1 (
    .clk                (clk),
    .rst_n              (bank_rst_n[1]),
    .bank_index         (3'd1),
    .rec_valid          (rec_valid[1]),
    .rec_bin            (rec_bin[1]),
    .rec_ptr            (rec_ptr[1]),
    .rec_close          (rec_close[1]),
    .rec_credit         (rec_credit[1]),
    .rec_start          (rec_start[1]),
    .slot_grant         (slot_grant[1]),
    .slot_id            (slot_id[1]),
    .slot_taken         (slot_taken[1]),
    .wb_valid           (wb_valid[1]),
    .wb_slot            (wb_slot[1]),
    .wb_ptr             (wb_ptr[1]),
    .wb_desc_valid      (wb_desc_valid[1]),
    .wb_desc_slot       (wb_desc_slot[1]),
    .wb_desc_bin        (wb_desc_bin[1]),
    .wb_desc_lane_valid (wb_desc_lane_valid[1]),
    .wb_desc_key_start  (wb_desc_key_start[1]),
    .wb_desc_credit     (wb_desc_credit[1]),
    .rw_valid           (rw_valid[1]),
    .rw_slot            (rw_slot[1]),
    .rw_pair            (rw_pair[1]),
    .rw_ptr             (rw_ptr[1]),
    .lk_valid           (lk_valid[1]),
    .lk_slot            (lk_slot[1]),
    .lk_ptr             (lk_ptr[1]),
    .ring_in_valid      (bank_ring_in_valid[1]),
    .ring_in_data       (bank_ring_in_data[1]),
    .ring_out_valid     (bank_ring_out_valid[1]),
    .ring_out_data      (bank_ring_out_data[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  ser_bank u_bank2 (
    .clk                (clk),
    .rst_n              (bank_rst_n[2]),
    .bank_index         (3'd2),
    .rec_valid          (rec_valid[2]),
    .rec_bin            (rec_bin[2]),
    .rec_ptr            (rec_ptr[2]),
    .rec_close          (rec_close[2]),
    .rec_credit         (rec_credit[2]),
    .rec_start          (rec_start[2]),
    .slot_grant         (slot_grant[2]),
    .slot_id            (slot_id[2]),
    .slot_taken         (slot_taken[2]),
    .wb_valid           (wb_valid[2]),
    .wb_slot            (wb_slot[2]),
    .wb_ptr             (wb_ptr[2]),
    .wb_desc_valid      (wb_desc_valid[2]),
    .wb_desc_slot       (wb_desc_slot[2]),
    .wb_desc_bin        (wb_desc_bin[2]),
    .wb_desc_lane_valid (wb_desc_lane_valid[2]),
    .wb_desc_key_start  (wb_desc_key_start[2]),
    .wb_desc_credit     (wb_desc_credit[2]),
    .rw_valid           (rw_valid[2]),
    .rw_slot            (rw_slot[2]),
    .rw_pair            (rw_pair[2]),
    .rw_ptr             (rw_ptr[2]),
    .lk_valid           (lk_valid[2]),
    .lk_slot            (lk_slot[2]),
    .lk_ptr             (lk_ptr[2]),
    .ring_in_valid      (bank_ring_in_valid[2]),
    .ring_in_data       (bank_ring_in_data[2]),
    .ring_out_valid     (bank_ring_out_valid[2]),
    .ring_out_data      (bank_ring_out_data[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  ser_bank u_bank3 (
    .clk                (clk),
    .rst_n              (bank_rst_n[3]),
    .bank_index         (3'd3),
    .rec_valid          (rec_valid[3]),
    .rec_bin            (rec_bin[3]),
    .rec_ptr            (rec_ptr[3]),
    .rec_close          (rec_close[3]),
    .rec_credit         (rec_credit[3]),
    .rec_start          (rec_start[3]),
    .slot_grant         (slot_grant[3]),
    .slot_id            (slot_id[3]),
    .slot_taken         (slot_taken[3]),
    .wb_valid           (wb_valid[3]),
    .wb_slot            (wb_slot[3]),
    .wb_ptr             (wb_ptr[3]),
    .wb_desc_valid      (wb_desc_valid[3]),
    .wb_desc_slot       (wb_desc_slot[3]),
    .wb_desc_bin        (wb_desc_bin[3]),
    .wb_desc_lane_valid (wb_desc_lane_valid[3]),
    .wb_desc_key_start  (wb_desc_key_start[3]),
    .wb_desc_credit     (wb_desc_credit[3]),
    .rw_valid           (rw_valid[3]),
    .rw_slot            (rw_slot[3]),
    .rw_pair            (rw_pair[3]),
    .rw_ptr             (rw_ptr[3]),
    .lk_valid           (lk_valid[3]),
    .lk_slot            (lk_slot[3]),
    .lk_ptr             (lk_ptr[3]),
    .ring_in_valid      (bank_ring_in_valid[3]),
    .ring_in_data       (bank_ring_in_data[3]),
    .ring_out_valid     (bank_ring_out_valid[3]),
    .ring_out_data      (bank_ring_out_data[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  ser_bank u_bank4 (
    .clk                (clk),
    .rst_n              (bank_rst_n[4]),
    .bank_index         (3'd4),
    .rec_valid          (rec_valid[4]),
    .rec_bin            (rec_bin[4]),
    .rec_ptr            (rec_ptr[4]),
    .rec_close          (rec_close[4]),
    .rec_credit         (rec_credit[4]),
    .rec_start          (rec_start[4]),
    .slot_grant         (slot_grant[4]),
    .slot_id            (slot_id[4]),
    .slot_taken         (slot_taken[4]),
    .wb_valid           (wb_valid[4]),
    .wb_slot            (wb_slot[4]),
    .wb_ptr             (wb_ptr[4]),
    .wb_desc_valid      (wb_desc_valid[4]),
    .wb_desc_slot       (wb_desc_slot[4]),
    .wb_desc_bin        (wb_desc_bin[4]),
    .wb_desc_lane_valid (wb_desc_lane_valid[4]),
    .wb_desc_key_start  (wb_desc_key_start[4]),
    .wb_desc_credit     (wb_desc_credit[4]),
    .rw_valid           (rw_valid[4]),
    .rw_slot            (rw_slot[4]),
    .rw_pair            (rw_pair[4]),
    .rw_ptr             (rw_ptr[4]),
    .lk_valid           (lk_valid[4]),
    .lk_slot            (lk_slot[4]),
    .lk_ptr             (lk_ptr[4]),
    .ring_in_valid      (bank_ring_in_valid[4]),
    .ring_in_data       (bank_ring_in_data[4]),
    .ring_out_valid     (bank_ring_out_valid[4]),
    .ring_out_data      (bank_ring_out_data[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  ser_bank u_bank5 (
    .clk                (clk),
    .rst_n              (bank_rst_n[5]),
    .bank_index         (3'd5),
    .rec_valid          (rec_valid[5]),
    .rec_bin            (rec_bin[5]),
    .rec_ptr            (rec_ptr[5]),
    .rec_close          (rec_close[5]),
    .rec_credit         (rec_credit[5]),
    .rec_start          (rec_start[5]),
    .slot_grant         (slot_grant[5]),
    .slot_id            (slot_id[5]),
    .slot_taken         (slot_taken[5]),
    .wb_valid           (wb_valid[5]),
    .wb_slot            (wb_slot[5]),
    .wb_ptr             (wb_ptr[5]),
    .wb_desc_valid      (wb_desc_valid[5]),
    .wb_desc_slot       (wb_desc_slot[5]),
    .wb_desc_bin        (wb_desc_bin[5]),
    .wb_desc_lane_valid (wb_desc_lane_valid[5]),
    .wb_desc_key_start  (wb_desc_key_start[5]),
    .wb_desc_credit     (wb_desc_credit[5]),
    .rw_valid           (rw_valid[5]),
    .rw_slot            (rw_slot[5]),
    .rw_pair            (rw_pair[5]),
    .rw_ptr             (rw_ptr[5]),
    .lk_valid           (lk_valid[5]),
    .lk_slot            (lk_slot[5]),
    .lk_ptr             (lk_ptr[5]),
    .ring_in_valid      (bank_ring_in_valid[5]),
    .ring_in_data       (bank_ring_in_data[5]),
    .ring_out_valid     (bank_ring_out_valid[5]),
    .ring_out_data      (bank_ring_out_data[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  ser_bank u_bank6 (
    .clk                (clk),
    .rst_n              (bank_rst_n[6]),
    .bank_index         (3'd6),
    .rec_valid          (rec_valid[6]),
    .rec_bin            (rec_bin[6]),
    .rec_ptr            (rec_ptr[6]),
    .rec_close          (rec_close[6]),
    .rec_credit         (rec_credit[6]),
    .rec_start          (rec_start[6]),
    .slot_grant         (slot_grant[6]),
    .slot_id            (slot_id[6]),
    .slot_taken         (slot_taken[6]),
    .wb_valid           (wb_valid[6]),
    .wb_slot            (wb_slot[6]),
    .wb_ptr             (wb_ptr[6]),
    .wb_desc_valid      (wb_desc_valid[6]),
    .wb_desc_slot       (wb_desc_slot[6]),
    .wb_desc_bin        (wb_desc_bin[6]),
    .wb_desc_lane_valid (wb_desc_lane_valid[6]),
    .wb_desc_key_start  (wb_desc_key_start[6]),
    .wb_desc_credit     (wb_desc_credit[6]),
    .rw_valid           (rw_valid[6]),
    .rw_slot            (rw_slot[6]),
    .rw_pair            (rw_pair[6]),
    .rw_ptr             (rw_ptr[6]),
    .lk_valid           (lk_valid[6]),
    .lk_slot            (lk_slot[6]),
    .lk_ptr             (lk_ptr[6]),
    .ring_in_valid      (bank_ring_in_valid[6]),
    .ring_in_data       (bank_ring_in_data[6]),
    .ring_out_valid     (bank_ring_out_valid[6]),
    .ring_out_data      (bank_ring_out_data[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  ser_bank u_bank7 (
    .clk                (clk),
    .rst_n              (bank_rst_n[7]),
    .bank_index         (3'd7),
    .rec_valid          (rec_valid[7]),
    .rec_bin            (rec_bin[7]),
    .rec_ptr            (rec_ptr[7]),
    .rec_close          (rec_close[7]),
    .rec_credit         (rec_credit[7]),
    .rec_start          (rec_start[7]),
    .slot_grant         (slot_grant[7]),
    .slot_id            (slot_id[7]),
    .slot_taken         (slot_taken[7]),
    .wb_valid           (wb_valid[7]),
    .wb_slot            (wb_slot[7]),
    .wb_ptr             (wb_ptr[7]),
    .wb_desc_valid      (wb_desc_valid[7]),
    .wb_desc_slot       (wb_desc_slot[7]),
    .wb_desc_bin        (wb_desc_bin[7]),
    .wb_desc_lane_valid (wb_desc_lane_valid[7]),
    .wb_desc_key_start  (wb_desc_key_start[7]),
    .wb_desc_credit     (wb_desc_credit[7]),
    .rw_valid           (rw_valid[7]),
    .rw_slot            (rw_slot[7]),
    .rw_pair            (rw_pair[7]),
    .rw_ptr             (rw_ptr[7]),
    .lk_valid           (lk_valid[7]),
    .lk_slot            (lk_slot[7]),
    .lk_ptr             (lk_ptr[7]),
    .ring_in_valid      (bank_ring_in_valid[7]),
    .ring_in_data       (bank_ring_in_data[7]),
    .ring_out_valid     (bank_ring_out_valid[7]),
    .ring_out_data      (bank_ring_out_data[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

endmodule
