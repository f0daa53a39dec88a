// Record intake: input queue, pairing by count RAM and record buffer writes.
// Records wait in a 16-entry queue and are counted as they leave it, at most one count word of
// each RAM a cycle, so two records of one RAM on different words leave in two cycles. They then
// wait in holding registers of four for each count RAM side, and a buffer word takes two records
// of one side: A words fill the buffer from the bottom and B words from the top, so the scatter can
// feed each side on its own. The round's last word may hold one record of each side, or one record.
// With one record a cycle, consecutive records simply share a word from the bottom.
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
  output logic [1:0][8:0]      side_words,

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
  localparam int HOLD_BITS = $clog2(HOLD);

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

  // The input queue is a ring, so a pop only moves its read pointer. Its first two records are
  // also kept in the head registers queue[0] and queue[1], which the pairing logic reads. Even and
  // odd ring positions are separate banks, so the two records of a cycle never meet in one.
  localparam int QUEUE_BITS = $clog2(QUEUE);

  if (QUEUE != 2 ** QUEUE_BITS) begin : g_queue_size
    $error("the input queue ring needs a power-of-two size");
  end

  bank_record_t [1:0][QUEUE/2-1:0] ring;
  logic [QUEUE_BITS-1:0]           ring_read;
  logic [QUEUE_BITS-1:0]           ring_write;
  logic [QUEUE_BITS-1:0]           second_write;
  logic [QUEUE_BITS:0]             fill;
  logic [QUEUE_BITS:0]             fill_next;
  bank_record_t [1:0]              queue;
  logic [1:0]                      queue_valid;
  logic [1:0]                      queue_pop;
  bank_record_t [1:0]              bank_in;
  bank_record_t [1:0]              bank_out;
  logic [QUEUE_BITS-2:0]           row;

  assign second_write = ring_write + QUEUE_BITS'(1);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_in[b] = ring_write[0] == 1'(b) ? in_record[0] : in_record[1];

    for (genvar i = 0; i < QUEUE / 2; i++) begin : g_entry
      logic write_enable;

      assign write_enable = (in_valid[0] && ring_write == QUEUE_BITS'(2 * i + b))
                         || (in_valid[1] && second_write == QUEUE_BITS'(2 * i + b));

      always_ff @(posedge clk) begin
        if (write_enable) begin
          ring[b][i] <= bank_in[b];
        end
      end
    end
  end

  // records three and four of the queue, one from each bank
  assign row = ring_read[QUEUE_BITS-1:1] + (QUEUE_BITS-1)'(1);
  assign bank_out[0] = ring[0][row + (QUEUE_BITS-1)'(ring_read[0])];
  assign bank_out[1] = ring[1][row];

  // the next four records in queue order, whether stored or arriving
  bank_record_t [3:0] stored;
  bank_record_t [3:0] ahead;

  assign stored[0] = queue[0];
  assign stored[1] = queue[1];
  assign stored[2] = ring_read[0] ? bank_out[1] : bank_out[0];
  assign stored[3] = ring_read[0] ? bank_out[0] : bank_out[1];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if ((QUEUE_BITS+1)'(k) < fill) begin
        ahead[k] = stored[k];
      end else if ((QUEUE_BITS+1)'(k) == fill) begin
        ahead[k] = in_record[0];
      end else begin
        ahead[k] = in_record[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    queue[0] <= ahead[queue_pop];
    queue[1] <= ahead[queue_pop + 2'd1];
  end

  assign fill_next = fill - (QUEUE_BITS+1)'(queue_pop) + (QUEUE_BITS+1)'(arrivals);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read <= '0;
      ring_write <= '0;
      fill <= '0;
      queue_valid <= '0;
      rec_credit <= '0;
    end else begin
      ring_read <= ring_read + QUEUE_BITS'(queue_pop);
      ring_write <= ring_write + QUEUE_BITS'(arrivals);
      fill <= fill_next;
      queue_valid <= {fill_next >= (QUEUE_BITS+1)'(2), fill_next != '0};
      rec_credit <= queue_pop;
    end
  end

  // pairing, with words counted from each end of the buffer
  logic                 emit;
  logic                 emit_pair;
  logic                 emit_high;
  bank_record_t [1:0]   emit_record;

  always_ff @(posedge clk) begin
    if (!rst_n || round_start) begin
      side_words <= '0;
    end else if (emit) begin
      side_words[emit_high] <= side_words[emit_high] + 9'd1;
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
      buffer_addr <= emit_high ? ~side_words[1][7:0] : side_words[0][7:0];
      buffer_data <= {21'd0, emit_pair, emit_record[1], emit_record[0]};
    end
  end

  // Records are counted in the cycle they leave the queue, and the scan may read from the next
  // cycle on, as the bypass covers updates in flight. The holding registers drain at a word a
  // cycle and the scatter waits for their last buffer write.
  assign counted = closing && fill_next == '0;

  if (RECORDS_PER_CYCLE > 1) begin : g_pairs

    bank_record_t [1:0][1:0]      hold;
    logic [1:0][2:0]              hold_count;
    logic [1:0][1:0]              hold_pop;
    logic [1:0][2:0]              hold_kept;
    logic [1:0]                   hold_any;

    logic                         flush;
    logic [1:0]                   pair_ready;
    logic                         pair_side;

    // A side with two records writes them at once, side A first when both can. Then the holding
    // registers never hold more than four records in all, and the queue never waits for them.
    assign flush = closing && !queue_valid[0];
    assign pair_ready[0] = hold_count[0] >= 3'd2;
    assign pair_ready[1] = hold_count[1] >= 3'd2;
    assign pair_side = !pair_ready[0];

    always_comb begin
      emit = 1'b0;
      emit_pair = 1'b0;
      emit_high = 1'b0;
      emit_record[0] = hold_any[0] ? hold[0][0] : hold[1][0];
      emit_record[1] = hold[1][0];
      hold_pop = '0;
      if (pair_ready != 2'b00) begin
        emit = 1'b1;
        emit_pair = 1'b1;
        emit_high = pair_side;
        emit_record = pair_side ? hold[1] : hold[0];
        hold_pop = pair_side ? {2'd2, 2'd0} : {2'd0, 2'd2};
      end else if (flush && hold_any != 2'b00) begin
        emit = 1'b1;
        emit_pair = &hold_any;
        hold_pop = {2'(hold_any[1]), 2'(hold_any[0])};
      end
    end

    // records into holding, two of a side only with one count word
    logic [1:0] take;
    logic [1:0] take_side;
    logic       take_same;

    assign take_side = {queue[1].side, queue[0].side};
    assign take_same = take_side[1] == take_side[0];

    assign take[0] = queue_valid[0];
    assign take[1] = queue_valid[0] && queue_valid[1] && (!take_same || queue[1].word == queue[0].word);

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        hold_kept[s] = hold_count[s] - 3'(hold_pop[s]);
      end
    end

    assign queue_pop = 2'(take[0]) + 2'(take[1]);

    for (genvar side = 0; side < 2; side++) begin : g_side

      logic [1:0] arriving;

      assign arriving[0] = take[0] && take_side[0] == 1'(side);
      assign arriving[1] = take[1] && take_side[1] == 1'(side);

      // Holding registers form a ring of two banks like the input queue, and hold[side] shows its
      // two oldest records, so a take only enables ring entries.
      bank_record_t [1:0][HOLD/2-1:0] hold_ring;
      logic [HOLD_BITS-1:0]           hold_read;
      logic [HOLD_BITS-1:0]           hold_write;
      logic [HOLD_BITS-1:0]           hold_second_write;
      logic [HOLD_BITS-1:0]           hold_second_read;
      bank_record_t [1:0]             hold_in;
      bank_record_t                   hold_first;

      assign hold_first = arriving[0] ? queue[0] : queue[1];
      assign hold_second_write = hold_write + HOLD_BITS'(1);
      assign hold_second_read = hold_read + HOLD_BITS'(1);

      for (genvar b = 0; b < 2; b++) begin : g_bank
        assign hold_in[b] = hold_write[0] == 1'(b) ? hold_first : queue[1];

        for (genvar i = 0; i < HOLD / 2; i++) begin : g_entry
          logic write_enable;

          assign write_enable = (arriving != 2'b00 && hold_write == HOLD_BITS'(2 * i + b))
                             || (arriving == 2'b11 && hold_second_write == HOLD_BITS'(2 * i + b));

          always_ff @(posedge clk) begin
            if (write_enable) begin
              hold_ring[b][i] <= hold_in[b];
            end
          end
        end
      end

      assign hold[side][0] = hold_read[0] ? hold_ring[1][hold_read[HOLD_BITS-1:1]]
                                          : hold_ring[0][hold_read[HOLD_BITS-1:1]];
      assign hold[side][1] = hold_second_read[0] ? hold_ring[1][hold_second_read[HOLD_BITS-1:1]]
                                                 : hold_ring[0][hold_second_read[HOLD_BITS-1:1]];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hold_read <= '0;
          hold_write <= '0;
        end else begin
          hold_read <= hold_read + HOLD_BITS'(hold_pop[side]);
          hold_write <= hold_write + HOLD_BITS'(arriving[0]) + HOLD_BITS'(arriving[1]);
        end
      end

      logic [2:0] count_next;

      assign count_next = hold_kept[side] + 3'(arriving[0]) + 3'(arriving[1]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hold_count[side] <= '0;
          hold_any[side] <= 1'b0;
        end else begin
          hold_count[side] <= count_next;
          hold_any[side] <= count_next != 3'd0;
        end
      end

      // count updates of the records leaving the queue
      assign count_valid[side] = arriving != 2'b00;
      assign count_word[side] = take_side[0] == 1'(side) ? queue[0].word : queue[1].word;
      assign count_inc_valid[side] = take_side[0] == 1'(side) ? {take[1] && take_same, 1'b1} : 2'b01;
      assign count_inc_field[side] = take_side[0] == 1'(side) ? {queue[1].field, queue[0].field}
                                                              : {queue[0].field, queue[1].field};

    end

  end else begin : g_single

    bank_record_t pending;
    logic         pending_valid;
    logic         take;

    assign take = queue_valid[0];
    assign queue_pop = 2'(take);

    assign emit_high = 1'b0;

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
    for (genvar s = 0; s < 2; s++) begin : g_count
      assign count_valid[s] = take && queue[0].side == 1'(s);
      assign count_word[s] = queue[0].word;
      assign count_inc_valid[s] = 2'b01;
      assign count_inc_field[s] = {3'd0, queue[0].field};
    end

  end

endmodule
