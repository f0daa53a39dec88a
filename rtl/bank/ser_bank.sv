// Bin bank partition: counts, scans, scatters and reads out one round of records at a time
module ser_bank
  import ser_pkg::*;
#(
  parameter int RECORDS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  bank_index,

  input  logic [1:0]  rec_valid,
  input  logic [17:0] rec_bin,
  input  logic [21:0] rec_ptr,
  input  logic        rec_close,
  output logic [1:0]  rec_credit,
  output logic        rec_start,

  input  logic        slot_grant,
  input  logic [5:0]  slot_id,
  output logic        slot_taken,

  output logic        wb_valid,
  output logic [5:0]  wb_slot,
  output logic [21:0] wb_ptr,
  output logic        wb_desc_valid,
  output logic [5:0]  wb_desc_slot,
  output logic [8:0]  wb_desc_bin,
  output logic [31:0] wb_desc_lane_valid,
  output logic [31:0] wb_desc_key_start,
  input  logic        wb_desc_credit,

  input  logic        rw_valid,
  input  logic [5:0]  rw_slot,
  input  logic        rw_pair,
  input  logic [21:0] rw_ptr,
  input  logic        lk_valid,
  input  logic [5:0]  lk_slot,
  output logic [43:0] lk_ptr,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // count RAM latency as the count pipeline and scatter see it
  localparam int COUNT_READ_LATENCY = 1;
  localparam int COUNT_WRITE_LATENCY = 1;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // bank number, registered at the pin like every other input
  logic [2:0] bank_number;

  always_ff @(posedge clk) begin
    bank_number <= bank_index;
  end

  // round control
  logic        record_arrival;
  logic        close_arrival;
  logic [9:0]  close_records;
  logic        counted;
  logic [1:0][8:0] side_words;
  logic        clear_busy;
  logic        scan_start;
  logic        scatter_start;
  logic        clear_start;
  logic        cursors_done;
  logic        scatter_done;
  logic        readout_busy;
  logic        readout_done;

  logic [2:0]  phase;
  logic [15:0] rounds;
  logic [9:0]  round_records;
  logic [15:0] count_cycles;
  logic [15:0] scan_cycles;
  logic [15:0] scatter_cycles;
  logic [15:0] readout_cycles;

  // count pipeline
  logic [1:0]            count_valid;
  logic [1:0][5:0]       count_word;
  logic [1:0][1:0]       count_inc_valid;
  logic [1:0][1:0][2:0]  count_inc_field;
  logic                  cursor_select;
  logic [1:0]            cursor_valid;
  logic [1:0][5:0]       cursor_word;
  logic [1:0][1:0]       cursor_inc_valid;
  logic [1:0][1:0][2:0]  cursor_inc_field;
  logic                  scan_read;
  logic [5:0]            scan_read_word;
  logic                  scan_write;
  logic [5:0]            scan_write_word;
  logic [1:0][59:0]      scan_write_data;
  logic                  scan_word_valid;
  logic [1:0][59:0]      count_word_data;
  logic [WINDOWS-1:0][5:0] window_lanes;

  // RAM ports
  logic [1:0]            count_ram_read;
  logic [1:0][5:0]       count_ram_read_addr;
  logic [1:0][63:0]      count_ram_read_data;
  logic [1:0]            count_ram_write;
  logic [1:0][5:0]       count_ram_write_addr;
  logic [1:0][63:0]      count_ram_write_data;
  logic [1:0][63:0]      count_ram_write_mask;

  logic                  buffer_write;
  logic [7:0]            buffer_write_addr;
  logic [63:0]           buffer_write_data;
  logic                  buffer_read;
  logic [7:0]            buffer_read_addr;
  logic [63:0]           buffer_read_data;

  logic [1:0]            list_write;
  logic [1:0][7:0]       list_write_addr;
  logic [1:0][31:0]      list_write_data;
  logic                  list_read;
  logic [7:0]            list_read_addr;
  logic [1:0][31:0]      list_read_data;

  logic                  slice_read;
  logic [5:0]            slice_read_addr;
  logic [63:0]           slice_read_data;
  logic                  slice_write;
  logic [5:0]            slice_write_addr;
  logic [63:0]           slice_write_data;
  logic [63:0]           slice_write_mask;

  ser_bank_intake #(
    .RECORDS_PER_CYCLE (RECORDS_PER_CYCLE)
  ) u_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .rec_valid       (rec_valid),
    .rec_bin         (rec_bin),
    .rec_ptr         (rec_ptr),
    .rec_close       (rec_close),
    .rec_credit      (rec_credit),
    .round_start     (rec_start),
    .record_arrival  (record_arrival),
    .close_arrival   (close_arrival),
    .close_records   (close_records),
    .counted         (counted),
    .side_words      (side_words),
    .buffer_write    (buffer_write),
    .buffer_addr     (buffer_write_addr),
    .buffer_data     (buffer_write_data),
    .count_valid     (count_valid),
    .count_word      (count_word),
    .count_inc_valid (count_inc_valid),
    .count_inc_field (count_inc_field)
  );

  ser_bank_count #(
    .READ_LATENCY  (COUNT_READ_LATENCY),
    .WRITE_LATENCY (COUNT_WRITE_LATENCY)
  ) u_count (
    .clk              (clk),
    .rst_n            (rst_n),
    .count_valid      (count_valid),
    .count_word       (count_word),
    .count_inc_valid  (count_inc_valid),
    .count_inc_field  (count_inc_field),
    .cursor_select    (cursor_select),
    .cursor_valid     (cursor_valid),
    .cursor_word      (cursor_word),
    .cursor_inc_valid (cursor_inc_valid),
    .cursor_inc_field (cursor_inc_field),
    .scan_read        (scan_read),
    .scan_read_word   (scan_read_word),
    .scan_write       (scan_write),
    .scan_write_word  (scan_write_word),
    .scan_write_data  (scan_write_data),
    .clear_start      (clear_start),
    .clear_busy       (clear_busy),
    .scan_word_valid  (scan_word_valid),
    .word             (count_word_data),
    .ram_read         (count_ram_read),
    .ram_read_addr    (count_ram_read_addr),
    .ram_read_data    (count_ram_read_data),
    .ram_write        (count_ram_write),
    .ram_write_addr   (count_ram_write_addr),
    .ram_write_data   (count_ram_write_data),
    .ram_write_mask   (count_ram_write_mask)
  );

  ser_bank_scan u_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (scan_start),
    .scatter_start (scatter_start),
    .read          (scan_read),
    .read_word     (scan_read_word),
    .word_valid    (scan_word_valid),
    .word          (count_word_data),
    .write         (scan_write),
    .write_word    (scan_write_word),
    .write_data    (scan_write_data),
    .window_lanes  (window_lanes)
  );

  ser_bank_scatter #(
    .RECORDS_PER_CYCLE (RECORDS_PER_CYCLE),
    .READ_LATENCY      (COUNT_READ_LATENCY)
  ) u_scatter (
    .clk              (clk),
    .rst_n            (rst_n),
    .fetch_start      (scan_start),
    .buffer_busy      (buffer_write),
    .start            (scatter_start),
    .side_words       (side_words),
    .cursors_done     (cursors_done),
    .done             (scatter_done),
    .buffer_read      (buffer_read),
    .buffer_addr      (buffer_read_addr),
    .buffer_data      (buffer_read_data),
    .cursor_select    (cursor_select),
    .cursor_valid     (cursor_valid),
    .cursor_word      (cursor_word),
    .cursor_inc_valid (cursor_inc_valid),
    .cursor_inc_field (cursor_inc_field),
    .word             (count_word_data),
    .list_write       (list_write),
    .list_addr        (list_write_addr),
    .list_data        (list_write_data)
  );

  ser_bank_readout u_readout (
    .clk                (clk),
    .rst_n              (rst_n),
    .bank_index         (bank_number),
    .start              (scatter_done),
    .window_lanes       (window_lanes),
    .busy               (readout_busy),
    .done               (readout_done),
    .slot_grant         (slot_grant),
    .slot_id            (slot_id),
    .slot_taken         (slot_taken),
    .list_read          (list_read),
    .list_addr          (list_read_addr),
    .list_data          (list_read_data),
    .wb_valid           (wb_valid),
    .wb_slot            (wb_slot),
    .wb_ptr             (wb_ptr),
    .wb_desc_valid      (wb_desc_valid),
    .wb_desc_slot       (wb_desc_slot),
    .wb_desc_bin        (wb_desc_bin),
    .wb_desc_lane_valid (wb_desc_lane_valid),
    .wb_desc_key_start  (wb_desc_key_start),
    .wb_desc_credit     (wb_desc_credit)
  );

  ser_bank_remap u_remap (
    .clk            (clk),
    .rst_n          (rst_n),
    .rw_valid       (rw_valid),
    .rw_slot        (rw_slot),
    .rw_pair        (rw_pair),
    .rw_ptr         (rw_ptr),
    .lk_valid       (lk_valid),
    .lk_slot        (lk_slot),
    .lk_ptr         (lk_ptr),
    .ram_read       (slice_read),
    .ram_read_addr  (slice_read_addr),
    .ram_read_data  (slice_read_data),
    .ram_write      (slice_write),
    .ram_write_addr (slice_write_addr),
    .ram_write_data (slice_write_data),
    .ram_write_mask (slice_write_mask)
  );

  ser_bank_ring u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_index     (bank_number),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .phase          (phase),
    .rounds         (rounds),
    .round_records  (round_records),
    .count_cycles   (count_cycles),
    .scan_cycles    (scan_cycles),
    .scatter_cycles (scatter_cycles),
    .readout_cycles (readout_cycles)
  );

  ser_bank_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_start      (rec_start),
    .record_arrival (record_arrival),
    .close_arrival  (close_arrival),
    .close_records  (close_records),
    .counted        (counted),
    .clear_busy     (clear_busy),
    .scatter_start  (scatter_start),
    .cursors_done   (cursors_done),
    .scatter_done   (scatter_done),
    .readout_busy   (readout_busy),
    .readout_done   (readout_done),
    .scan_start     (scan_start),
    .clear_start    (clear_start),
    .phase          (phase),
    .rounds         (rounds),
    .round_records  (round_records),
    .count_cycles   (count_cycles),
    .scan_cycles    (scan_cycles),
    .scatter_cycles (scatter_cycles),
    .readout_cycles (readout_cycles)
  );

  // count RAMs A and B
  for (genvar r = 0; r < 2; r++) begin : g_count_ram
    ser_ram_rf64x64 u_ram (
      .clk        (clk),
      .read       (count_ram_read[r]),
      .read_addr  (count_ram_read_addr[r]),
      .read_data  (count_ram_read_data[r]),
      .write      (count_ram_write[r]),
      .write_addr (count_ram_write_addr[r]),
      .write_data (count_ram_write_data[r]),
      .write_mask (count_ram_write_mask[r])
    );
  end

  // record buffer: intake writes in the count phase, scatter reads later
  ser_ram_buffer u_buffer (
    .clk        (clk),
    .enable     (buffer_write || buffer_read),
    .write      (buffer_write),
    .addr       (buffer_write ? buffer_write_addr : buffer_read_addr),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

  // membership lists: scatter writes, readout reads both at one address
  for (genvar l = 0; l < 2; l++) begin : g_list_ram
    ser_ram_list u_ram (
      .clk        (clk),
      .enable     (list_write[l] || list_read),
      .write      (!list_read),
      .addr       (list_read ? list_read_addr : list_write_addr[l]),
      .write_data (list_write_data[l]),
      .read_data  (list_read_data[l])
    );
  end

  ser_ram_rf64x64 u_slice (
    .clk        (clk),
    .read       (slice_read),
    .read_addr  (slice_read_addr),
    .read_data  (slice_read_data),
    .write      (slice_write),
    .write_addr (slice_write_addr),
    .write_data (slice_write_data),
    .write_mask (slice_write_mask)
  );

endmodule
