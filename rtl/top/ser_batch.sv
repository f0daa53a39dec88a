// Round control for the eight banks
//
// A bank's round opens when its rec_start pulse arrives and closes when the
// top sends rec_close, after the round's 512th record or at the end of the
// batch. The close goes out with the records of the same cycle, and a closed
// bank takes no records until its next rec_start.
module ser_batch
  import ser_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [BANKS-1:0]     bank_rec_start,

  input  logic [BANKS-1:0]     send_one,
  input  logic [BANKS-1:0]     send_two,
  input  logic                 batch_end,
  output logic [BANKS-1:0]     room_one,
  output logic [BANKS-1:0]     room_two,
  output logic [BANKS-1:0]     round_close,
  output logic                 started
);

  localparam logic [8:0] LAST_RECORD = 9'(ROUND_RECORDS - 1);
  localparam logic [8:0] NEXT_TO_LAST = 9'(ROUND_RECORDS - 2);

  logic [BANKS-1:0]       start_seen;
  logic [BANKS-1:0]       open;
  logic [BANKS-1:0][8:0]  count;
  logic [BANKS-1:0]       round_full;
  logic                   started_q;

  // An open round holds at most 511 records, since the 512th closes it.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      room_one[b] = open[b];
      room_two[b] = open[b] & (count[b] != LAST_RECORD);
      round_full[b] = (send_one[b] & ~send_two[b] & (count[b] == LAST_RECORD))
                    | (send_two[b] & (count[b] == NEXT_TO_LAST));
      round_close[b] = open[b] & (round_full[b] | batch_end);
    end
  end

  // channel register for rec_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= '0;
    end else begin
      start_seen <= bank_rec_start;
    end
  end

  // open flags and record counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (round_close[b]) begin
          open[b] <= 1'b0;
          count[b] <= '0;
        end else begin
          open[b] <= open[b] | start_seen[b];
          count[b] <= count[b] + 9'(send_one[b]) + 9'(send_two[b]);
        end
      end
    end
  end

  // every bank has opened its first round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else begin
      started_q <= started;
    end
  end

  assign started = started_q | (&open);

endmodule
