// Phase sequencer, round opening and the station's counters.
// A round is open (count) until rec_close, then waits until its records are counted and the
// previous readout has ended before the scan, the scatter and the readout follow. The count RAM clear starts
// once the scatter has written its last cursor, and the next round opens when the clear is done,
// while the readout of this one still runs. A round closed without records reopens at once.
module ser_bank_ctrl
  import ser_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        rec_start,

  input  logic        record_arrival,
  input  logic        close_arrival,
  input  logic [9:0]  close_records,
  input  logic        counted,
  input  logic        clear_busy,
  input  logic        scatter_start,
  input  logic        cursors_done,
  input  logic        scatter_done,
  input  logic        readout_busy,
  input  logic        readout_done,

  output logic        scan_start,
  output logic        clear_start,

  output logic [2:0]  phase,
  output logic [15:0] rounds,
  output logic [9:0]  round_records,
  output logic [15:0] count_cycles,
  output logic [15:0] scan_cycles,
  output logic [15:0] scatter_cycles,
  output logic [15:0] readout_cycles
);

  // phase codes as the station reports them
  localparam logic [2:0] COUNT = 3'd0;
  localparam logic [2:0] SCAN = 3'd1;
  localparam logic [2:0] SCATTER = 3'd2;
  localparam logic [2:0] READOUT = 3'd3;
  localparam logic [2:0] CLOSED = 3'd4;

  logic open;
  logic opening;

  assign opening = !clear_busy && ((phase == COUNT && !open) || phase == READOUT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= COUNT;
      open <= 1'b0;
      rec_start <= 1'b0;
      scan_start <= 1'b0;
      clear_start <= 1'b0;
      round_records <= '0;
    end else begin
      rec_start <= opening;
      scan_start <= 1'b0;
      clear_start <= 1'b0;
      if (opening) begin
        phase <= COUNT;
        open <= 1'b1;
      end
      case (phase)
        COUNT: begin
          if (open && close_arrival) begin
            phase <= CLOSED;
            open <= 1'b0;
            round_records <= close_records;
          end
        end
        CLOSED: begin
          if (round_records == 10'd0) begin
            phase <= COUNT;
          end else if (counted && !readout_busy) begin
            phase <= SCAN;
            scan_start <= 1'b1;
          end
        end
        SCAN: begin
          if (scatter_start) begin
            phase <= SCATTER;
          end
        end
        SCATTER: begin
          clear_start <= cursors_done;
          if (scatter_done) begin
            phase <= READOUT;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // cycle counters, frozen between their events
  logic        counting;
  logic [15:0] count_live;
  logic [15:0] count_hold;
  logic [15:0] scan_live;
  logic [15:0] scan_hold;
  logic [15:0] scatter_live;
  logic [15:0] readout_live;

  function automatic logic [15:0] step(input logic [15:0] value);
    return value == 16'hFFFF ? value : value + 16'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      rounds <= '0;
      count_cycles <= '0;
      scan_cycles <= '0;
      scatter_cycles <= '0;
      readout_cycles <= '0;
    end else begin
      if (close_arrival) begin
        counting <= 1'b0;
      end else if (record_arrival) begin
        counting <= 1'b1;
      end
      if (readout_done) begin
        rounds <= rounds + 16'd1;
        count_cycles <= count_hold;
        scan_cycles <= scan_hold;
        scatter_cycles <= scatter_live;
        readout_cycles <= readout_live;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_arrival && !counting) begin
      count_live <= '0;
    end else if (counting) begin
      count_live <= step(count_live);
    end
    if (close_arrival) begin
      scan_live <= '0;
    end else if (phase == CLOSED || phase == SCAN) begin
      scan_live <= step(scan_live);
    end
    if (scan_start) begin
      scatter_live <= '0;
    end else if (phase == SCATTER) begin
      scatter_live <= step(scatter_live);
    end
    if (scatter_done) begin
      readout_live <= '0;
    end else if (readout_busy) begin
      readout_live <= step(readout_live);
    end
    // the next round can close before this readout ends, so its first two counts are kept
    if (scatter_done) begin
      count_hold <= count_live;
      scan_hold <= scan_live;
    end
  end

endmodule
