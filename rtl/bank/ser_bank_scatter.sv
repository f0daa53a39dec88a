// Scatter: record buffer reads, cursor updates and membership list writes.
// From the start of the scan, A words are fetched from the bottom of the buffer and B words from
// the top into a short queue for each count RAM. Each side reads and advances one cursor word a
// cycle from its own queue, taking a second record of that word when one waits close behind.
// Position p of a record goes to list RAM ^p at address p[8:1], through a write queue or straight
// from the place stage when that queue is empty. With one record a cycle the words are issued in
// order instead, one record at a time.
module ser_bank_scatter
  import ser_pkg::*;
#(
  parameter int RECORDS_PER_CYCLE = 2,
  parameter int READ_LATENCY = 1,
  parameter int SIDE_DEPTH = 8,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 fetch_start,
  input  logic                 buffer_busy,
  input  logic                 start,
  input  logic [1:0][8:0]      side_words,
  output logic                 cursors_done,
  output logic                 done,

  output logic                 buffer_read,
  output logic [7:0]           buffer_addr,
  input  logic [63:0]          buffer_data,

  output logic                 cursor_select,
  output logic [1:0]           cursor_valid,
  output logic [1:0][5:0]      cursor_word,
  output logic [1:0][1:0]      cursor_inc_valid,
  output logic [1:0][1:0][2:0] cursor_inc_field,
  input  logic [1:0][59:0]     word,

  output logic [1:0]           list_write,
  output logic [1:0][7:0]      list_addr,
  output logic [1:0][31:0]     list_data
);

  localparam int STAGES = READ_LATENCY + 1;
  localparam int FB = COUNT_FIELD_BITS;
  localparam int SIDE_BITS = $clog2(SIDE_DEPTH);
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int LOAD_BITS = POINTER_BITS + 2;

  if (SIDE_DEPTH != 2 ** SIDE_BITS || QUEUE_DEPTH != 2 ** POINTER_BITS) begin : g_queue_size
    $error("the side and list queue rings need power-of-two sizes");
  end

  typedef struct packed {
    logic [10:0] ptr;
    logic [5:0]  word;
    logic        side;
    logic [2:0]  field;
    logic        plus;
  } slot_t;

  typedef struct packed {
    logic [7:0]  addr;
    logic [19:0] data;
  } list_entry_t;

  // The buffer is complete once the scan has started, apart from a few held records that the
  // intake may still be writing, so reads wait for a cycle without an intake write. A words are
  // read from the bottom and B words from the top, for whichever side has fewer records on the way.
  logic             fetching;
  logic [1:0][8:0]  read_next;
  logic [1:0]       words_left;
  logic             read_high;
  logic             flight_high;
  logic             in_flight;
  logic [1:0][42:0] fifo;
  logic [1:0]       fifo_high;
  logic [1:0]       fifo_count;
  logic             fetch_pop;
  logic             all_read;

  for (genvar s = 0; s < 2; s++) begin : g_region
    assign words_left[s] = read_next[s] != side_words[s];

    always_ff @(posedge clk) begin
      if (buffer_read && read_high == 1'(s)) begin
        read_next[s] <= read_next[s] + 9'd1;
      end else if (!fetching) begin
        read_next[s] <= '0;
      end
    end
  end

  assign all_read = words_left == 2'b00;
  assign buffer_addr = read_high ? ~read_next[1][7:0] : read_next[0][7:0];
  assign buffer_read = (fetch_start || fetching) && words_left[read_high] && !buffer_busy
                    && 3'(fifo_count) + 3'(in_flight) - 3'(fetch_pop) <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      fifo_count <= '0;
    end else begin
      in_flight <= buffer_read;
      fifo_count <= fifo_count + 2'(in_flight) - 2'(fetch_pop);
    end
  end

  always_ff @(posedge clk) begin
    flight_high <= read_high;
  end

  logic [1:0] fifo_kept;

  assign fifo_kept = fifo_count - 2'(fetch_pop);

  always_ff @(posedge clk) begin
    if (fifo_kept == 2'd0) begin
      fifo[0] <= buffer_data[42:0];
      fifo_high[0] <= flight_high;
    end else if (fetch_pop) begin
      fifo[0] <= fifo[1];
      fifo_high[0] <= fifo_high[1];
    end
    if (fifo_kept == 2'd1) begin
      fifo[1] <= buffer_data[42:0];
      fifo_high[1] <= flight_high;
    end
  end

  // word at the head of the fetch queue
  bank_record_t [1:0] head;
  logic               head_pair;
  logic               head_valid;

  assign head = fifo[0][41:0];
  assign head_pair = fifo[0][42];
  assign head_valid = fifo_count != 2'd0;

  // The cursor pipeline never stops. Cursor updates start two cycles after start, so that their
  // first write follows the scan's last write of start values and the bypass covers the two writes
  // that the first read misses.
  logic       start_delay;
  logic       armed;
  logic       nothing_left;
  logic       last_issue;
  slot_t [1:0] issue_slot;
  logic [1:0] issue_slot_valid;

  assign cursor_select = armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      start_delay <= '0;
      armed <= 1'b0;
    end else begin
      start_delay <= start;
      if (fetch_start) begin
        fetching <= 1'b1;
      end else if (done) begin
        fetching <= 1'b0;
      end
      if (start_delay) begin
        armed <= 1'b1;
      end else if (done) begin
        armed <= 1'b0;
      end
    end
  end

  // cursor pipeline, stage STAGES meets the old word
  logic [STAGES:1][1:0] stage_valid;
  slot_t [STAGES:1][1:0] stage_slot;
  logic [STAGES:1]      stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid[1] <= issue_slot_valid;
      stage_last[1] <= last_issue;
      for (int k = 2; k <= STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_last[k] <= stage_last[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1] <= issue_slot;
    for (int k = 2; k <= STAGES; k++) begin
      stage_slot[k] <= stage_slot[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursors_done <= 1'b0;
    end else begin
      cursors_done <= stage_last[STAGES];
    end
  end

  // places
  logic [1:0]       place_valid;
  logic [1:0][8:0]  place_pos;
  logic [1:0][19:0] place_data;
  logic [1:0]       place_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
    end else begin
      place_valid <= stage_valid[STAGES];
    end
  end

  // the list RAM is chosen here, since the write queues have the shorter paths
  for (genvar j = 0; j < 2; j++) begin : g_place
    slot_t       slot;
    logic [59:0] cursors;
    logic [8:0]  position;

    assign slot = stage_slot[STAGES][j];
    assign cursors = slot.side ? word[1] : word[0];
    assign position = 9'(cursors[slot.field*FB +: FB]) + 9'(slot.plus);

    always_ff @(posedge clk) begin
      place_pos[j] <= position;
      place_parity[j] <= ^position;
      place_data[j] <= {count_slot_bin(slot.word, slot.side, slot.field), slot.ptr};
    end
  end

  // Done rises in the cycle of the last list write, so the readout can read in the next one.
  // Records in the compute stage may all go to one list RAM and count against both, so done can
  // come a cycle late when the last two records part.
  logic [1:0][POINTER_BITS:0] list_left;
  logic                       list_last;
  logic [1:0]                 compute_count;

  assign compute_count = 2'(stage_valid[STAGES][0]) + 2'(stage_valid[STAGES][1]);
  assign list_last = LOAD_BITS'(list_left[0]) + LOAD_BITS'(compute_count) <= LOAD_BITS'(1)
                  && LOAD_BITS'(list_left[1]) + LOAD_BITS'(compute_count) <= LOAD_BITS'(1);

  logic early_stages_idle;

  if (STAGES > 1) begin : g_early
    assign early_stages_idle = stage_valid[STAGES-1:1] == '0;
  end else begin : g_no_early
    assign early_stages_idle = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= armed && !done && nothing_left && early_stages_idle && list_last;
    end
  end

  if (RECORDS_PER_CYCLE > 1) begin : g_pairs

    // records of the head word by side
    logic [1:0][1:0] need;
    logic [1:0]      side_room;

    for (genvar s = 0; s < 2; s++) begin : g_need
      assign need[s] = 2'(head[0].side == 1'(s)) + 2'(head_pair && head[1].side == 1'(s));
    end

    // Each side queue is a ring with its first two records also in head registers, so a take only
    // moves the read pointer and reloads the heads. Even and odd ring positions are separate banks.
    typedef struct packed {
      logic [10:0] ptr;
      logic [5:0]  word;
      logic [2:0]  field;
    } side_entry_t;

    side_entry_t [1:0][1:0]   side_head;
    logic [1:0][1:0]          side_valid;
    logic [1:0][SIDE_BITS:0]  side_count;
    logic [1:0][1:0]          take;
    logic [1:0]               want;
    logic [1:0]               twin;
    side_entry_t [1:0]        partner;

    assign fetch_pop = head_valid && side_room == 2'b11;

    for (genvar s = 0; s < 2; s++) begin : g_side
      side_entry_t [1:0][SIDE_DEPTH/2-1:0] ring;
      logic [SIDE_BITS-1:0]                ring_read;
      logic [SIDE_BITS-1:0]                ring_write;
      logic [SIDE_BITS-1:0]                second_write;
      logic [SIDE_BITS-2:0]                row;
      side_entry_t [1:0]                   arrival;
      side_entry_t [1:0]                   bank_in;
      side_entry_t [1:0]                   bank_out;
      side_entry_t [3:0]                   stored;
      side_entry_t [3:0]                   ahead;
      logic [1:0]                          arriving;
      logic [SIDE_BITS:0]                  count_next;
      logic [1:0][SIDE_DEPTH/2-1:0]        write_enable;
      logic [3:1]                          match;

      assign side_room[s] = (SIDE_BITS+1)'(side_count[s]) + (SIDE_BITS+1)'(need[s])
                         <= (SIDE_BITS+1)'(SIDE_DEPTH);
      assign arrival[0] = head[0].side == 1'(s) ? {head[0].ptr, head[0].word, head[0].field}
                                                : {head[1].ptr, head[1].word, head[1].field};
      assign arrival[1] = {head[1].ptr, head[1].word, head[1].field};
      assign arriving = fetch_pop ? need[s] : 2'd0;
      assign second_write = ring_write + SIDE_BITS'(1);

      for (genvar b = 0; b < 2; b++) begin : g_bank
        assign bank_in[b] = ring_write[0] == 1'(b) ? arrival[0] : arrival[1];

        for (genvar i = 0; i < SIDE_DEPTH / 2; i++) begin : g_entry
          assign write_enable[b][i] = (arriving != 2'd0 && ring_write == SIDE_BITS'(2 * i + b))
                                   || (arriving == 2'd2 && second_write == SIDE_BITS'(2 * i + b));

          always_ff @(posedge clk) begin
            if (write_enable[b][i]) begin
              ring[b][i] <= bank_in[b];
            end
          end
        end
      end

      // records three and four of the queue, one from each bank
      assign row = ring_read[SIDE_BITS-1:1] + (SIDE_BITS-1)'(1);
      assign bank_out[0] = ring[0][row + (SIDE_BITS-1)'(ring_read[0])];
      assign bank_out[1] = ring[1][row];

      assign stored[0] = side_head[s][0];
      assign stored[1] = side_head[s][1];
      assign stored[2] = ring_read[0] ? bank_out[1] : bank_out[0];
      assign stored[3] = ring_read[0] ? bank_out[0] : bank_out[1];

      always_comb begin
        for (int k = 0; k < 4; k++) begin
          if ((SIDE_BITS+1)'(k) < side_count[s]) begin
            ahead[k] = stored[k];
          end else if ((SIDE_BITS+1)'(k) == side_count[s]) begin
            ahead[k] = arrival[0];
          end else begin
            ahead[k] = arrival[1];
          end
        end
      end

      // The first head pairs with the next record of its count word among the three behind it. The
      // two heads that follow are then records already read, so a pair always advances the ring by
      // two and the records that stay keep their order. Partners two or three places back are found
      // a cycle ahead, for the record that will be the first head, so that the take starts from
      // registers.
      logic [5:0] fifth_word;
      logic [3:2] stay_match;
      logic [3:2] move_match;
      logic       pair_match;
      logic [3:2] later_match;

      assign fifth_word = ring[ring_read[0]][row + (SIDE_BITS-1)'(1)].word;
      assign stay_match[2] = side_count[s] >= (SIDE_BITS+1)'(3) && side_head[s][0].word == stored[2].word;
      assign stay_match[3] = side_count[s] >= (SIDE_BITS+1)'(4) && side_head[s][0].word == stored[3].word;
      assign move_match[2] = side_count[s] >= (SIDE_BITS+1)'(4) && side_head[s][1].word == stored[3].word;
      assign move_match[3] = side_count[s] >= (SIDE_BITS+1)'(5) && side_head[s][1].word == fifth_word;
      assign pair_match = side_count[s] >= (SIDE_BITS+1)'(5) && stored[2].word == fifth_word;

      // partners of the next first head
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          later_match <= '0;
        end else if (take[s] == 2'd0) begin
          later_match <= stay_match;
        end else if (take[s] == 2'd1) begin
          later_match <= move_match;
        end else begin
          later_match <= {1'b0, match[1] ? pair_match : move_match[3]};
        end
      end

      assign match[1] = side_valid[s][1] && side_head[s][0].word == side_head[s][1].word;
      assign match[2] = later_match[2];
      assign match[3] = later_match[3];
      assign twin[s] = match != 3'b000;

      always_comb begin
        partner[s] = stored[3];
        if (match[1]) begin
          partner[s] = stored[1];
        end else if (match[2]) begin
          partner[s] = stored[2];
        end
        partner[s].word = side_head[s][0].word;
      end

      always_ff @(posedge clk) begin
        if (take[s] == 2'd0) begin
          side_head[s][0] <= ahead[0];
        end else if (take[s] == 2'd2 && match[1]) begin
          side_head[s][0] <= ahead[2];
        end else begin
          side_head[s][0] <= ahead[1];
        end
        if (take[s] == 2'd0) begin
          side_head[s][1] <= ahead[1];
        end else if (take[s] == 2'd2 && (match[1] || match[2])) begin
          side_head[s][1] <= ahead[3];
        end else begin
          side_head[s][1] <= ahead[2];
        end
      end

      assign count_next = side_count[s] - (SIDE_BITS+1)'(take[s]) + (SIDE_BITS+1)'(arriving);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ring_read <= '0;
          ring_write <= '0;
          side_count[s] <= '0;
          side_valid[s] <= '0;
        end else begin
          ring_read <= ring_read + SIDE_BITS'(take[s]);
          ring_write <= ring_write + SIDE_BITS'(arriving);
          side_count[s] <= count_next;
          side_valid[s] <= {count_next >= (SIDE_BITS+1)'(2), count_next != '0};
        end
      end

      assign want[s] = side_valid[s][0];
    end

    // next read and the side that issues first
    logic [1:0][4:0] queued;
    logic            fewer_high;
    logic            heavy;

    for (genvar s = 0; s < 2; s++) begin : g_queued
      logic [1:0] words;

      assign words = 2'(fifo_count != 2'd0 && fifo_high[0] == 1'(s))
                   + 2'(fifo_count == 2'd2 && fifo_high[1] == 1'(s))
                   + 2'(in_flight && flight_high == 1'(s));
      assign queued[s] = 5'(side_count[s]) + {2'd0, words, 1'b0};
    end

    assign fewer_high = queued[1] < queued[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_high <= 1'b0;
        heavy <= 1'b0;
      end else begin
        read_high <= words_left[1] && (!words_left[0] || fewer_high);
        heavy <= side_words[1] > side_words[0];
      end
    end

    // The side with more words in the round issues first, taking both records of a shared word. The
    // other side fills the cycle up to two records, which is what the list RAMs can write.
    logic       room;
    logic [1:0] pair_plus;

    for (genvar s = 0; s < 2; s++) begin : g_take
      always_comb begin
        take[s] = 2'd0;
        if (armed && room && want[s]) begin
          if (!want[1-s] || heavy == 1'(s)) begin
            take[s] = twin[s] ? 2'd2 : 2'd1;
          end else if (!twin[1-s]) begin
            take[s] = 2'd1;
          end
        end
      end

      assign cursor_valid[s] = take[s] != 2'd0;
      assign cursor_word[s] = side_head[s][0].word;
      assign cursor_inc_valid[s] = {take[s] == 2'd2, 1'b1};
      assign cursor_inc_field[s] = {partner[s].field, side_head[s][0].field};
      assign pair_plus[s] = side_head[s][0].field == partner[s].field;
    end

    function automatic slot_t side_slot(input side_entry_t entry, input logic side, input logic plus);
      slot_t slot;
      slot.ptr = entry.ptr;
      slot.word = entry.word;
      slot.side = side;
      slot.field = entry.field;
      slot.plus = plus;
      return slot;
    endfunction

    // slot 0 takes side A's first record if A issues, slot 1 the next record in A, B order
    always_comb begin
      issue_slot[0] = side_slot(side_head[1][0], 1'b1, 1'b0);
      issue_slot[1] = side_slot(partner[1], 1'b1, pair_plus[1]);
      if (take[0] != 2'd0) begin
        issue_slot[0] = side_slot(side_head[0][0], 1'b0, 1'b0);
        issue_slot[1] = side_slot(side_head[1][0], 1'b1, 1'b0);
      end
      if (take[0] == 2'd2) begin
        issue_slot[1] = side_slot(partner[0], 1'b0, pair_plus[0]);
      end
    end

    assign issue_slot_valid[0] = take != '0;
    assign issue_slot_valid[1] = 3'(take[0]) + 3'(take[1]) == 3'd2;

    assign nothing_left = all_read && !in_flight && !head_valid && side_count == '0;
    assign last_issue = issue_slot_valid[0] && all_read && !in_flight && !head_valid
                     && side_count[0] == (SIDE_BITS+1)'(take[0]) && side_count[1] == (SIDE_BITS+1)'(take[1]);

    // List write queues. Each RAM writes its queue head, or a new place straight away when the queue
    // is empty, so the queue grows by at most one a cycle.
    logic [1:0][POINTER_BITS:0] queue_count;
    logic [1:0][POINTER_BITS:0] queue_next;
    list_entry_t [1:0]          place_entry;

    for (genvar j = 0; j < 2; j++) begin : g_place_entry
      assign place_entry[j] = {place_pos[j][8:1], place_data[j]};
    end

    for (genvar l = 0; l < 2; l++) begin : g_queue
      list_entry_t [1:0][QUEUE_DEPTH/2-1:0] entry;
      logic [POINTER_BITS-1:0]              read_pointer;
      logic [POINTER_BITS-1:0]              write_pointer;
      logic [POINTER_BITS-1:0]              second_write;
      logic [1:0]                           push;
      logic                                 drain;
      logic                                 direct;
      logic [1:0]                           enqueued;
      list_entry_t                          first_stored;
      list_entry_t [1:0]                    bank_in;
      logic [1:0][QUEUE_DEPTH/2-1:0]        write_enable;

      assign push[0] = place_valid[0] && place_parity[0] == 1'(l);
      assign push[1] = place_valid[1] && place_parity[1] == 1'(l);
      assign direct = !drain && push != 2'b00;
      assign enqueued = 2'(push[0]) + 2'(push[1]) - 2'(direct);
      assign first_stored = push[0] && drain ? place_entry[0] : place_entry[1];
      assign queue_next[l] = queue_count[l] - (POINTER_BITS+1)'(drain) + (POINTER_BITS+1)'(enqueued);
      assign second_write = write_pointer + POINTER_BITS'(1);

      // even and odd positions are separate banks, as in the side queues
      for (genvar b = 0; b < 2; b++) begin : g_bank
        assign bank_in[b] = write_pointer[0] == 1'(b) ? first_stored : place_entry[1];

        for (genvar i = 0; i < QUEUE_DEPTH / 2; i++) begin : g_entry
          assign write_enable[b][i] = (enqueued != 2'd0 && write_pointer == POINTER_BITS'(2 * i + b))
                                   || (enqueued == 2'd2 && second_write == POINTER_BITS'(2 * i + b));

          always_ff @(posedge clk) begin
            if (write_enable[b][i]) begin
              entry[b][i] <= bank_in[b];
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_pointer <= '0;
          write_pointer <= '0;
          queue_count[l] <= '0;
          drain <= 1'b0;
        end else begin
          read_pointer <= read_pointer + POINTER_BITS'(drain);
          write_pointer <= write_pointer + POINTER_BITS'(enqueued);
          queue_count[l] <= queue_next[l];
          drain <= queue_next[l] != '0;
        end
      end

      list_entry_t oldest;
      list_entry_t written;

      assign oldest = read_pointer[0] ? entry[1][read_pointer[POINTER_BITS-1:1]]
                                      : entry[0][read_pointer[POINTER_BITS-1:1]];
      assign written = drain ? oldest : push[0] ? place_entry[0] : place_entry[1];
      assign list_write[l] = drain || direct;
      assign list_addr[l] = written.addr;
      assign list_data[l] = {12'd0, written.data};
      assign list_left[l] = queue_next[l];
    end

    // Room is checked a cycle ahead, counting every record in flight as if all went to one list
    // RAM. A stage that carries two records adds one to that queue at most, since it writes one.
    logic [STAGES:0] stage_full;
    logic [1:0]      room_plain;
    logic [1:0]      room_full;

    assign stage_full[0] = issue_slot_valid[1];

    for (genvar k = 1; k <= STAGES; k++) begin : g_full
      assign stage_full[k] = stage_valid[k][1];
    end

    for (genvar l = 0; l < 2; l++) begin : g_room
      logic [LOAD_BITS-1:0] load;

      assign load = LOAD_BITS'(queue_next[l]) + LOAD_BITS'($countones(stage_full[STAGES:1])) + LOAD_BITS'(1);
      assign room_plain[l] = load <= LOAD_BITS'(QUEUE_DEPTH);
      assign room_full[l] = load + LOAD_BITS'(1) <= LOAD_BITS'(QUEUE_DEPTH);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= 1'b0;
      end else begin
        room <= stage_full[0] ? room_full == 2'b11 : room_plain == 2'b11;
      end
    end

  end else begin : g_single

    logic         half;
    logic         issue;
    bank_record_t record;

    // every word is at the bottom
    assign read_high = 1'b0;

    assign issue = head_valid && armed;
    assign fetch_pop = issue && (!head_pair || half);
    assign record = half ? head[1] : head[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half <= 1'b0;
      end else if (issue) begin
        half <= !fetch_pop;
      end
    end

    for (genvar r = 0; r < 2; r++) begin : g_cursor
      assign cursor_valid[r] = issue && record.side == 1'(r);
      assign cursor_word[r] = record.word;
      assign cursor_inc_valid[r] = 2'b01;
      assign cursor_inc_field[r] = {3'd0, record.field};
    end

    assign issue_slot_valid = {1'b0, issue};
    assign issue_slot[0] = {record.ptr, record.word, record.side, record.field, 1'b0};
    assign issue_slot[1] = issue_slot[0];

    assign nothing_left = all_read && !in_flight && !head_valid;
    assign last_issue = fetch_pop && all_read && !in_flight && fifo_count == 2'd1;

    // one record a cycle never meets another on a list RAM
    for (genvar l = 0; l < 2; l++) begin : g_list
      assign list_write[l] = place_valid[0] && place_parity[0] == 1'(l);
      assign list_addr[l] = place_pos[0][8:1];
      assign list_data[l] = {12'd0, place_data[0]};
      assign list_left[l] = '0;
    end

  end

endmodule
