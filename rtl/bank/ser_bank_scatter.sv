// Scatter: record buffer reads, cursor updates and membership list writes.
// From the start of the scan, A words are fetched from the bottom of the buffer and B words from
// the top into a short queue for each count RAM. Each side reads and advances one cursor word a
// cycle from its own queue, taking a second record of that word when one waits anywhere behind.
// Position p of a record goes to list RAM ^p at address p[8:1], through a write queue or straight
// from the place stage when that queue is empty. With one record a cycle the words are issued in
// order instead, one record at a time.
module ser_bank_scatter
  import ser_pkg::*;
#(
  parameter int RECORDS_PER_CYCLE = 2,
  parameter int READ_LATENCY = 1,
  parameter int SIDE_DEPTH = 12,
  parameter int QUEUE_DEPTH = 24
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

    // Each side queue is a shift queue with its head at place 0. The head pairs with the first record
    // of its count word anywhere behind it; a take removes the head and that partner and closes the
    // gaps, so the records that stay keep their order. The partner is found a cycle ahead, on the
    // queue as it will be, so that the take starts from registers.
    typedef struct packed {
      logic [10:0] ptr;
      logic [5:0]  word;
      logic [2:0]  field;
    } side_entry_t;

    side_entry_t [1:0][1:0]   side_head;
    logic [1:0][SIDE_BITS:0]  side_count;
    logic [1:0][1:0]          take;
    logic [1:0]               want;
    logic [1:0]               twin;
    side_entry_t [1:0]        partner;

    assign fetch_pop = head_valid && side_room == 2'b11;

    for (genvar s = 0; s < 2; s++) begin : g_side
      side_entry_t [SIDE_DEPTH-1:0] queue;
      side_entry_t [SIDE_DEPTH-1:0] queue_next;
      side_entry_t [1:0]            arrival;
      logic [1:0]                   arriving;
      logic [SIDE_BITS:0]           count_next;
      logic [SIDE_BITS:0]           kept;
      // place of the head's partner, one-hot, and the places at or behind it
      logic [SIDE_DEPTH-1:1]        first;
      logic [SIDE_DEPTH-1:1]        behind;
      logic [SIDE_DEPTH-1:1]        same_next;
      logic [SIDE_DEPTH-1:1]        first_next;
      logic [SIDE_DEPTH-1:1]        behind_next;

      assign side_room[s] = (SIDE_BITS+1)'(side_count[s]) + (SIDE_BITS+1)'(need[s])
                         <= (SIDE_BITS+1)'(SIDE_DEPTH);
      assign arrival[0] = head[0].side == 1'(s) ? {head[0].ptr, head[0].word, head[0].field}
                                                : {head[1].ptr, head[1].word, head[1].field};
      assign arrival[1] = {head[1].ptr, head[1].word, head[1].field};
      assign arriving = fetch_pop ? need[s] : 2'd0;
      assign kept = side_count[s] - (SIDE_BITS+1)'(take[s]);
      assign count_next = kept + (SIDE_BITS+1)'(arriving);

      // Place i after the take holds place i, i + 1 or, past a taken partner, i + 2 before it, and
      // the arrivals follow the records that stay.
      for (genvar i = 0; i < SIDE_DEPTH; i++) begin : g_next
        side_entry_t moved;

        if (i + 2 < SIDE_DEPTH) begin : g_two
          assign moved = take[s] == 2'd0 ? queue[i]
                       : take[s] == 2'd2 && behind[i+1] ? queue[i+2] : queue[i+1];
        end else if (i + 1 < SIDE_DEPTH) begin : g_one
          assign moved = take[s] == 2'd0 ? queue[i] : queue[i+1];
        end else begin : g_none
          assign moved = queue[i];
        end

        assign queue_next[i] = (SIDE_BITS+1)'(i) < kept ? moved
                             : (SIDE_BITS+1)'(i) == kept ? arrival[0] : arrival[1];
      end

      for (genvar i = 1; i < SIDE_DEPTH; i++) begin : g_same
        assign same_next[i] = (SIDE_BITS+1)'(i) < count_next && queue_next[i].word == queue_next[0].word;
        if (i == 1) begin : g_nearest
          assign first_next[i] = same_next[i];
        end else begin : g_farther
          assign first_next[i] = same_next[i] && same_next[i-1:1] == '0;
        end
        assign behind_next[i] = first_next[i:1] != '0;
      end

      always_ff @(posedge clk) begin
        queue <= queue_next;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          side_count[s] <= '0;
          want[s] <= 1'b0;
          first <= '0;
          behind <= '0;
        end else begin
          side_count[s] <= count_next;
          want[s] <= count_next != '0;
          first <= first_next;
          behind <= behind_next;
        end
      end

      assign twin[s] = first != '0;
      assign side_head[s][0] = queue[0];
      assign side_head[s][1] = queue[1];

      always_comb begin
        partner[s] = queue[1];
        for (int i = 1; i < SIDE_DEPTH; i++) begin
          if (first[i]) begin
            partner[s] = queue[i];
          end
        end
      end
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

    // records of the round that each side has still to issue, two for each of its buffer words
    logic [1:0][9:0] left;
    logic [1:0][9:0] left_next;

    for (genvar s = 0; s < 2; s++) begin : g_left
      assign left_next[s] = left[s] - 10'(take[s]);

      always_ff @(posedge clk) begin
        if (start_delay) begin
          left[s] <= {side_words[s], 1'b0};
        end else begin
          left[s] <= left_next[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_high <= 1'b0;
        heavy <= 1'b0;
      end else begin
        read_high <= words_left[1] && (!words_left[0] || fewer_high);
        // in the first cycle of the scatter the counts are those just loaded
        heavy <= start_delay ? side_words[1] > side_words[0] : left_next[1] > left_next[0];
      end
    end

    // The side with more records left issues first, taking both records of a shared word. The other
    // side fills the cycle up to two records, which is what the list RAMs can write.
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

    // List write stacks. The places that wait for one list RAM may be written in any order, since
    // each is a different position, so each RAM keeps them on a stack, and the two stacks share one
    // array of QUEUE_DEPTH entries from its two ends: RAM 0's grows up from entry 0 and RAM 1's down
    // from the last entry. A long stretch of positions on one RAM can then take nearly the whole
    // array while the other RAM's stack is short. Each RAM writes its top entry, or a new place
    // straight away when its stack is empty, so a stack grows by at most one a cycle.
    list_entry_t [QUEUE_DEPTH-1:0] stack;
    logic [1:0][POINTER_BITS:0]    depth;
    logic [1:0][POINTER_BITS:0]    depth_next;
    logic [1:0][POINTER_BITS:0]    base;
    logic [1:0][1:0]               pushed;
    logic [1:0]                    first_second;
    list_entry_t [1:0]             place_entry;
    list_entry_t [1:0]             top;

    for (genvar j = 0; j < 2; j++) begin : g_place_entry
      assign place_entry[j] = {place_pos[j][8:1], place_data[j]};
    end

    for (genvar l = 0; l < 2; l++) begin : g_ram
      logic [1:0] push;
      logic       drain;
      logic       direct;

      assign push[0] = place_valid[0] && place_parity[0] == 1'(l);
      assign push[1] = place_valid[1] && place_parity[1] == 1'(l);
      assign direct = !drain && push != 2'b00;
      assign pushed[l] = 2'(push[0]) + 2'(push[1]) - 2'(direct);
      // the first entry pushed is place 1 unless the top is written and place 0 comes here too
      assign first_second[l] = !(push[0] && drain);
      assign base[l] = depth[l] - (POINTER_BITS+1)'(drain);
      assign depth_next[l] = base[l] + (POINTER_BITS+1)'(pushed[l]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          depth[l] <= '0;
          drain <= 1'b0;
        end else begin
          depth[l] <= depth_next[l];
          drain <= depth_next[l] != '0;
        end
      end

      list_entry_t written;

      assign top[l] = l == 0 ? stack[POINTER_BITS'(depth[0] - (POINTER_BITS+1)'(1))]
                             : stack[POINTER_BITS'((POINTER_BITS+1)'(QUEUE_DEPTH) - depth[1])];
      assign written = drain ? top[l] : push[0] ? place_entry[0] : place_entry[1];
      assign list_write[l] = drain || direct;
      assign list_addr[l] = written.addr;
      assign list_data[l] = {12'd0, written.data};
      assign list_left[l] = depth_next[l];
    end

    // Entry i takes the first or second push of RAM 0 at base and base + 1, or of RAM 1 at the
    // mirrored places; the data is always place 0 or place 1.
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic [3:0] hit;
      logic       second;

      assign hit[0] = pushed[0] != 2'd0 && base[0] == (POINTER_BITS+1)'(i);
      assign hit[1] = pushed[0] == 2'd2 && base[0] + (POINTER_BITS+1)'(1) == (POINTER_BITS+1)'(i);
      assign hit[2] = pushed[1] != 2'd0 && base[1] == (POINTER_BITS+1)'(QUEUE_DEPTH - 1 - i);
      assign hit[3] = pushed[1] == 2'd2 && base[1] + (POINTER_BITS+1)'(1) == (POINTER_BITS+1)'(QUEUE_DEPTH - 1 - i);
      assign second = hit[0] ? first_second[0] : hit[2] ? first_second[1] : 1'b1;

      always_ff @(posedge clk) begin
        if (hit != 4'b0000) begin
          stack[i] <= second ? place_entry[1] : place_entry[0];
        end
      end
    end

    // Room is checked a cycle ahead, counting every record in flight as if all went to one list
    // RAM. A stage that carries two records adds one to the stacks at most, since a RAM that takes
    // both writes one.
    logic [STAGES:0]      stage_full;
    logic [LOAD_BITS-1:0] load;
    logic                 room_plain;
    logic                 room_full;

    assign stage_full[0] = issue_slot_valid[1];

    for (genvar k = 1; k <= STAGES; k++) begin : g_full
      assign stage_full[k] = stage_valid[k][1];
    end

    assign load = LOAD_BITS'(depth_next[0]) + LOAD_BITS'(depth_next[1])
                + LOAD_BITS'($countones(stage_full[STAGES:1])) + LOAD_BITS'(1);
    assign room_plain = load <= LOAD_BITS'(QUEUE_DEPTH);
    assign room_full = load + LOAD_BITS'(1) <= LOAD_BITS'(QUEUE_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= 1'b0;
      end else begin
        room <= stage_full[0] ? room_full : room_plain;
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
