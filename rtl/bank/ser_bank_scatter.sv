// Scatter: record buffer reads, cursor updates and membership list writes.
// Buffer words are read ahead into a two-word queue and issued one a cycle as cursor updates,
// which return the old cursor as the record's list position. Position p is written to list RAM
// ^p at address p[8:1] through a short queue per RAM. A word is issued only when both queues
// have room for everything already in flight, so the cursor pipeline never has to stop.
module ser_bank_scatter
  import ser_pkg::*;
#(
  parameter int RECORDS_PER_CYCLE = 2,
  parameter int READ_LATENCY = 1,
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic [8:0]           word_count,
  output logic                 cursors_done,
  output logic                 done,

  output logic                 buffer_read,
  output logic [7:0]           buffer_addr,
  input  logic [63:0]          buffer_data,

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

  typedef struct packed {
    logic [10:0] ptr;
    logic [8:0]  bin;
    logic        side;
    logic [2:0]  field;
    logic        plus;
  } slot_t;

  // buffer prefetch
  logic             running;
  logic [8:0]       read_next;
  logic             in_flight;
  logic [1:0][42:0] fifo;
  logic [1:0]       fifo_count;
  logic             pop;
  logic             all_read;

  assign all_read = read_next == word_count;
  assign buffer_addr = read_next[7:0];
  assign buffer_read = (start || running) && !all_read
                    && 3'(fifo_count) + 3'(in_flight) - 3'(pop) <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      fifo_count <= '0;
    end else begin
      in_flight <= buffer_read;
      fifo_count <= fifo_count + 2'(in_flight) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read) begin
      read_next <= read_next + 9'd1;
    end else if (!running) begin
      read_next <= '0;
    end
  end

  logic [1:0] fifo_kept;

  assign fifo_kept = fifo_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (fifo_kept == 2'd0) begin
      fifo[0] <= buffer_data[42:0];
    end else if (pop) begin
      fifo[0] <= fifo[1];
    end
    if (fifo_kept == 2'd1) begin
      fifo[1] <= buffer_data[42:0];
    end
  end

  // head word
  bank_record_t [1:0] head;
  logic               head_pair;
  logic               head_valid;
  logic               half;
  logic               issue;
  logic               last_issue;
  slot_t [1:0]        issue_slot;
  logic [1:0]         issue_slot_valid;

  assign head = fifo[0][41:0];
  assign head_pair = fifo[0][42];
  assign head_valid = fifo_count != 2'd0;
  assign last_issue = pop && all_read && !in_flight && fifo_count == 2'd1;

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

  // positions
  logic [1:0]       place_valid;
  logic [1:0][8:0]  place_pos;
  logic [1:0][19:0] place_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
    end else begin
      place_valid <= stage_valid[STAGES];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_place
    slot_t       slot;
    logic [59:0] cursors;

    assign slot = stage_slot[STAGES][j];
    assign cursors = slot.side ? word[1] : word[0];

    always_ff @(posedge clk) begin
      place_pos[j] <= 9'(cursors[slot.field*FB +: FB]) + 9'(slot.plus);
      place_data[j] <= {slot.bin, slot.ptr};
    end
  end

  // records of a head word
  function automatic slot_t head_slot(input bank_record_t record, input logic plus);
    slot_t slot;
    slot.ptr = record.ptr;
    slot.bin = count_slot_bin(record.word, record.side, record.field);
    slot.side = record.side;
    slot.field = record.field;
    slot.plus = plus;
    return slot;
  endfunction

  // done is raised in the cycle of the last list write, so a read in the next cycle sees it
  logic list_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && !done && all_read && !in_flight && !head_valid && stage_valid == '0 && list_last;
      if (start) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

  if (RECORDS_PER_CYCLE > 1) begin : g_pairs

    logic across;
    logic same_word;
    logic room;

    assign across = head_pair && head[0].side != head[1].side;
    assign same_word = head_pair && !across && head[0].word == head[1].word;

    // Room is counted as if every record in flight went to one list RAM, because the positions
    // are only known in the compute stage. It is worked out from next cycle's state.
    logic [1:0][3:0] queue_count;
    logic [1:0][3:0] queue_next;
    logic [3:0]      flight_next;
    logic [2*STAGES-1:0] stage_flat;

    assign stage_flat = stage_valid;

    always_comb begin
      flight_next = 4'(issue_slot_valid[0]) + 4'(issue_slot_valid[1]);
      for (int b = 0; b < 2 * STAGES; b++) begin
        flight_next = flight_next + 4'(stage_flat[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= 1'b0;
      end else begin
        room <= 1'b1;
        for (int l = 0; l < 2; l++) begin
          if (5'(queue_next[l]) - 5'(queue_next[l] != 4'd0) + 5'(flight_next) + 5'd2 > 5'(QUEUE_DEPTH + STAGES + 1)) begin
            room <= 1'b0;
          end
        end
      end
    end

    assign issue = head_valid && room;
    assign pop = issue && (!head_pair || across || same_word || half);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half <= 1'b0;
      end else if (issue) begin
        half <= !pop;
      end
    end

    // record 0 goes out unless this is the second half of a split word
    logic [1:0] head_side;

    assign head_side = {head[1].side, head[0].side};

    for (genvar r = 0; r < 2; r++) begin : g_cursor
      logic use_first;
      logic use_second;

      assign use_first = issue && !half && head_side[0] == 1'(r);
      assign use_second = issue && head_side[1] == 1'(r) && (across || same_word || half);
      assign cursor_valid[r] = use_first || use_second;
      assign cursor_word[r] = use_first ? head[0].word : head[1].word;
      assign cursor_inc_valid[r] = {use_first && use_second, 1'b1};
      assign cursor_inc_field[r] = use_first ? {head[1].field, head[0].field} : {head[0].field, head[1].field};
    end

    assign issue_slot_valid = {issue && (across || same_word), issue};
    assign issue_slot[0] = head_slot(half ? head[1] : head[0], 1'b0);
    assign issue_slot[1] = head_slot(head[1], same_word && head[0].field == head[1].field);

    // list write queues, shifting toward entry 0, which drives the RAM
    logic [27:0] second_push;

    assign second_push = {place_pos[1][8:1], place_data[1]};

    for (genvar l = 0; l < 2; l++) begin : g_queue
      logic [1:0]                   push;
      logic [QUEUE_DEPTH-1:0][27:0] entry;
      logic [QUEUE_DEPTH-1:0][27:0] entry_above;
      logic [3:0]                   kept;
      logic                         drain;
      logic [27:0]                  first_push;

      assign push[0] = place_valid[0] && ^place_pos[0] == 1'(l);
      assign push[1] = place_valid[1] && ^place_pos[1] == 1'(l);
      assign drain = queue_count[l] != 4'd0;
      assign kept = queue_count[l] - 4'(drain);
      assign entry_above = {28'd0, entry[QUEUE_DEPTH-1:1]};
      assign first_push = push[0] ? {place_pos[0][8:1], place_data[0]} : second_push;
      assign queue_next[l] = kept + 4'(push[0]) + 4'(push[1]);

      for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        always_ff @(posedge clk) begin
          if (4'(i) < kept) begin
            entry[i] <= drain ? entry_above[i] : entry[i];
          end else if (4'(i) == kept) begin
            entry[i] <= first_push;
          end else begin
            entry[i] <= second_push;
          end
        end
      end

      assign list_write[l] = drain;
      assign list_addr[l] = entry[0][27:20];
      assign list_data[l] = {12'd0, entry[0][19:0]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count <= '0;
      end else begin
        queue_count <= queue_next;
      end
    end

    assign list_last = place_valid == '0 && queue_count[0] <= 4'd1 && queue_count[1] <= 4'd1;

  end else begin : g_single

    bank_record_t record;

    assign issue = head_valid;
    assign pop = issue && (!head_pair || half);
    assign record = half ? head[1] : head[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half <= 1'b0;
      end else if (issue) begin
        half <= !pop;
      end
    end

    for (genvar r = 0; r < 2; r++) begin : g_cursor
      assign cursor_valid[r] = issue && record.side == 1'(r);
      assign cursor_word[r] = record.word;
      assign cursor_inc_valid[r] = 2'b01;
      assign cursor_inc_field[r] = {3'd0, record.field};
    end

    assign issue_slot_valid = {1'b0, issue};
    assign issue_slot = {2{head_slot(record, 1'b0)}};

    // one record a cycle never meets another on a list RAM
    for (genvar l = 0; l < 2; l++) begin : g_list
      assign list_write[l] = place_valid[0] && ^place_pos[0] == 1'(l);
      assign list_addr[l] = place_pos[0][8:1];
      assign list_data[l] = {12'd0, place_data[0]};
    end

    assign list_last = 1'b1;

  end

endmodule
