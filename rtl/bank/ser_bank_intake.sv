// Record intake: input queue, pairing by count RAM and record buffer writes.
// Records wait in a 16-entry queue and are counted as they leave it, at most one count word of
// each RAM a cycle, so two records of one RAM on different words leave in two cycles. They then
// wait in holding registers of four for each count RAM side. A buffer word normally takes one
// record of each side, or two of one side once that side is full and blocks the queue or the round
// is closing. With one record a cycle, consecutive records simply share a word.
module ser_bank_intake
  import ser_pkg::*;
#(
  parameter int RECORDS_PER_CYCLE = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           rec_valid,
  input  logic [17:0]          rec_bin,
  input  logic [21:0]          rec_ptr,
  input  logic                 rec_close,
  output logic [1:0]           rec_credit,

  input  logic                 round_start,
  output logic                 record_arrival,
  output logic                 close_arrival,
  output logic [9:0]           close_records,
  output logic                 counted,
  output logic [8:0]           word_count,

  output logic                 buffer_write,
  output logic [7:0]           buffer_addr,
  output logic [63:0]          buffer_data,

  output logic [1:0]           count_valid,
  output logic [1:0][5:0]      count_word,
  output logic [1:0][1:0]      count_inc_valid,
  output logic [1:0][1:0][2:0] count_inc_field
);

  localparam int QUEUE = REC_CREDITS;
  localparam int HOLD = 4;

  // input register
  logic [1:0]       in_valid;
  logic [1:0][8:0]  in_bin;
  logic [1:0][10:0] in_ptr;
  logic             in_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_close <= 1'b0;
    end else begin
      in_valid <= {rec_valid[1] && RECORDS_PER_CYCLE > 1, rec_valid[0]};
      in_close <= rec_close;
    end
  end

  always_ff @(posedge clk) begin
    in_bin <= rec_bin;
    in_ptr <= rec_ptr;
  end

  bank_record_t [1:0] in_record;
  logic [1:0]         arrivals;

  for (genvar j = 0; j < 2; j++) begin : g_decode
    assign in_record[j] = {in_ptr[j], bin_count_slot(in_bin[j])};
  end

  assign arrivals = 2'(in_valid[0]) + 2'(in_valid[1]);

  // round bookkeeping
  logic [9:0] record_count;
  logic       closing;

  assign record_arrival = in_valid[0];
  assign close_arrival = in_close;
  assign close_records = record_count + 10'(arrivals);

  always_ff @(posedge clk) begin
    if (!rst_n || round_start) begin
      record_count <= '0;
      closing <= 1'b0;
    end else begin
      record_count <= close_records;
      if (in_close) begin
        closing <= 1'b1;
      end
    end
  end

  // input queue, shifting toward entry 0, with a thermometer of valid entries
  bank_record_t [QUEUE-1:0] queue;
  logic [QUEUE-1:0]         queue_valid;
  logic [1:0]               queue_pop;
  logic [QUEUE+1:0]         valid_wide;
  logic [QUEUE-1:0]         valid_kept;
  logic [QUEUE-1:0]         valid_first;
  bank_record_t [QUEUE+1:0] queue_wide;

  assign queue_wide = {{2{21'd0}}, queue};
  assign valid_wide = {2'b00, queue_valid};

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      valid_kept[i] = valid_wide[i + int'(queue_pop)];
    end
    valid_first = valid_kept ^ {valid_kept[QUEUE-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (valid_kept[i]) begin
        queue[i] <= queue_wide[i + int'(queue_pop)];
      end else if (valid_first[i]) begin
        queue[i] <= in_record[0];
      end else begin
        queue[i] <= in_record[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      rec_credit <= '0;
    end else begin
      case (arrivals)
        2'd0: queue_valid <= valid_kept;
        2'd1: queue_valid <= {valid_kept[QUEUE-2:0], 1'b1};
        default: queue_valid <= {valid_kept[QUEUE-3:0], 2'b11};
      endcase
      rec_credit <= queue_pop;
    end
  end

  // pairing
  logic                 emit;
  logic                 emit_pair;
  bank_record_t [1:0]   emit_record;

  always_ff @(posedge clk) begin
    if (!rst_n || round_start) begin
      word_count <= '0;
    end else if (emit) begin
      word_count <= word_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      buffer_addr <= word_count[7:0];
      buffer_data <= {21'd0, emit_pair, emit_record[1], emit_record[0]};
    end
  end

  // The scan may read from the cycle after the last count read, as the bypass covers updates in
  // flight. The holding registers drain at a word a cycle, long before the scatter reads them.
  assign counted = closing && !queue_valid[0];

  if (RECORDS_PER_CYCLE > 1) begin : g_pairs

    bank_record_t [1:0][HOLD-1:0] hold;
    logic [1:0][2:0]              hold_count;
    logic [1:0][1:0]              hold_pop;
    logic [1:0][2:0]              hold_kept;

    logic                         flush;
    logic [1:0]                   same_ready;
    logic                         single_ready;
    logic                         same_side;

    assign flush = closing && !queue_valid[0];

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        same_ready[s] = hold_count[s] >= 3'd2
                     && ((hold_count[s] == 3'(HOLD) && queue_valid[0] && queue[0].side == 1'(s)) || flush);
      end
    end

    assign single_ready = flush && 3'(hold_count[0] + hold_count[1]) == 3'd1;
    assign same_side = same_ready[1] || (single_ready && hold_count[1] != 3'd0);

    // choice of the next word
    bank_record_t [1:0] same_record;

    assign same_record[0] = same_side ? hold[1][0] : hold[0][0];
    assign same_record[1] = same_side ? hold[1][1] : hold[0][1];

    always_comb begin
      emit = 1'b0;
      emit_pair = 1'b0;
      emit_record[0] = hold[0][0];
      emit_record[1] = hold[1][0];
      hold_pop = '0;
      if (hold_count[0] != 3'd0 && hold_count[1] != 3'd0) begin
        emit = 1'b1;
        emit_pair = 1'b1;
        hold_pop = {2'd1, 2'd1};
      end else if (same_ready != 2'b00) begin
        emit = 1'b1;
        emit_pair = 1'b1;
        emit_record = same_record;
        hold_pop = same_side ? {2'd2, 2'd0} : {2'd0, 2'd2};
      end else if (single_ready) begin
        emit = 1'b1;
        emit_record[0] = same_record[0];
        hold_pop = same_side ? {2'd1, 2'd0} : {2'd0, 2'd1};
      end
    end

    // records into holding, two of a side only with one count word
    logic [1:0] take;
    logic [1:0] take_side;
    logic       take_same;

    assign take_side = {queue[1].side, queue[0].side};
    assign take_same = take_side[1] == take_side[0];

    // room for one or two more records, from flags registered with the counts
    logic [1:0] hold_full;
    logic [1:0] hold_three;
    logic [1:0] room_one;
    logic [1:0] room_two;

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        hold_kept[s] = hold_count[s] - 3'(hold_pop[s]);
        room_one[s] = !hold_full[s] || hold_pop[s] != 2'd0;
        room_two[s] = !hold_three[s] || hold_pop[s] == 2'd2 || (hold_pop[s] == 2'd1 && !hold_full[s]);
      end
      take[0] = queue_valid[0] && room_one[take_side[0]];
      take[1] = take[0] && queue_valid[1]
             && (take_same ? queue[1].word == queue[0].word && room_two[take_side[0]] : room_one[take_side[1]]);
    end

    assign queue_pop = 2'(take[0]) + 2'(take[1]);

    for (genvar side = 0; side < 2; side++) begin : g_side

      logic [1:0] arriving;

      assign arriving[0] = take[0] && take_side[0] == 1'(side);
      assign arriving[1] = take[1] && take_side[1] == 1'(side);

      for (genvar i = 0; i < HOLD; i++) begin : g_entry
        always_ff @(posedge clk) begin
          if (3'(i) < hold_kept[side]) begin
            hold[side][i] <= hold_pop[side] == 2'd2 ? hold[side][(i + 2) % HOLD]
                           : hold_pop[side] == 2'd1 ? hold[side][(i + 1) % HOLD]
                           : hold[side][i];
          end else if (3'(i) == hold_kept[side] && arriving[0]) begin
            hold[side][i] <= queue[0];
          end else begin
            hold[side][i] <= queue[1];
          end
        end
      end

      logic [2:0] count_next;

      assign count_next = hold_kept[side] + 3'(arriving[0]) + 3'(arriving[1]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hold_count[side] <= '0;
          hold_full[side] <= 1'b0;
          hold_three[side] <= 1'b0;
          count_valid[side] <= 1'b0;
        end else begin
          hold_count[side] <= count_next;
          hold_full[side] <= count_next == 3'(HOLD);
          hold_three[side] <= count_next >= 3'(HOLD - 1);
          count_valid[side] <= arriving != 2'b00;
        end
      end

      // count updates of the records leaving the queue
      always_ff @(posedge clk) begin
        if (take_side[0] == 1'(side)) begin
          count_word[side] <= queue[0].word;
          count_inc_valid[side] <= {take[1] && take_same, 1'b1};
          count_inc_field[side] <= {queue[1].field, queue[0].field};
        end else begin
          count_word[side] <= queue[1].word;
          count_inc_valid[side] <= 2'b01;
          count_inc_field[side] <= {queue[0].field, queue[1].field};
        end
      end

    end

  end else begin : g_single

    bank_record_t pending;
    logic         pending_valid;
    logic         take;

    assign take = queue_valid[0];
    assign queue_pop = 2'(take);

    always_comb begin
      emit = 1'b0;
      emit_pair = 1'b0;
      emit_record[0] = pending;
      emit_record[1] = queue[0];
      if (take && pending_valid) begin
        emit = 1'b1;
        emit_pair = 1'b1;
      end else if (closing && !take && pending_valid) begin
        emit = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid <= 1'b0;
      end else if (take) begin
        pending_valid <= !pending_valid;
      end else if (emit) begin
        pending_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take && !pending_valid) begin
        pending <= queue[0];
      end
    end

    // each record is counted as it leaves the queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_valid <= '0;
      end else begin
        count_valid[0] <= take && !queue[0].side;
        count_valid[1] <= take && queue[0].side;
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        count_word[s] <= queue[0].word;
        count_inc_valid[s] <= 2'b01;
        count_inc_field[s] <= {3'd0, queue[0].field};
      end
    end

  end

endmodule
