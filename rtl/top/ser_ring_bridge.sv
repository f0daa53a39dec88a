// Ring bridge between ring_clk and clk, the core ring and the top's station
//
// The ring side takes one word, holds it, and toggles a request that crosses
// into clk. The core side captures the held word and sends it through the
// top's station, banks 0 to 7 and two return registers. The returning word,
// with its unit field decreased by one, is held in a register while the
// core's toggle crosses back as the acknowledge, and the ring side then
// offers it on ring_out. ring_in_ready stays low until that word has left.
module ser_ring_bridge
  import ser_pkg::*;
(
  // ring side
  input  logic                          ring_clk,
  input  logic                          ring_side_rst_n,
  input  logic                          in_toggle_rst_n,
  input  logic                          scan_mode,

  input  logic                          ring_in_valid,
  output logic                          ring_in_ready,
  input  logic [RING_BITS-1:0]          ring_in_data,
  output logic                          ring_out_valid,
  input  logic                          ring_out_ready,
  output logic [RING_BITS-1:0]          ring_out_data,

  // core side
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_core_rst_n,

  input  logic                          free_ignored_event,
  input  logic                          batch_event,
  input  logic [SLOT_BITS:0]            slots_in_use,

  output logic [BANKS-1:0]              bank_ring_in_valid,
  output logic [BANKS-1:0][RING_BITS-1:0] bank_ring_in_data,
  input  logic [BANKS-1:0]              bank_ring_out_valid,
  input  logic [BANKS-1:0][RING_BITS-1:0] bank_ring_out_data
);

  localparam logic [15:0] UNIT_ID = 16'h5E01;
  localparam int RETURN_STAGES = 2;
  localparam int UNIT_BITS = RING_WRITE - RING_UNIT_LSB;
  localparam int REGISTER_BITS = RING_STATION_LSB - RING_REG_LSB;

  // ring side
  logic                                 in_ready_q;
  logic                                 busy;
  logic                                 in_toggle;
  logic [RING_BITS-1:0]                 in_word;
  logic                                 out_valid_q;
  logic [RING_BITS-1:0]                 out_word;
  logic                                 out_request;
  logic                                 out_seen;
  logic                                 take_in;
  logic                                 give_out;
  logic                                 out_event;

  // core side
  logic                                 hop_rst_n;
  (* keep *) logic [BANKS-1:1]          hop_leaf_n;
  logic                                 in_request;
  logic                                 in_seen;
  logic                                 in_event;
  logic                                 capture_valid;
  logic [RING_BITS-1:0]                 capture_word;
  logic                                 station_valid;
  logic [RING_BITS-1:0]                 station_word;
  logic [RETURN_STAGES-1:0]             return_valid;
  logic [RETURN_STAGES-1:0][RING_BITS-1:0] return_word;
  logic [RING_BITS-1:0]                 last_word;
  logic                                 out_toggle;
  logic [RING_BITS-1:0]                 out_hold;

  // top station
  logic                                 addressed;
  logic [REGISTER_BITS-1:0]             register_index;
  logic [15:0]                          read_value;
  logic [RING_BITS-1:0]                 performed;
  logic                                 write_hit;
  logic [15:0]                          free_ignored_count;
  logic [15:0]                          batch_count;
  logic [15:0]                          scratch;

  // ring side ports
  assign ring_in_ready = in_ready_q & ~scan_mode;
  assign ring_out_valid = out_valid_q & ~scan_mode;
  assign ring_out_data = out_word;
  assign take_in = ring_in_valid & ring_in_ready;
  assign give_out = ring_out_valid & ring_out_ready;
  assign out_event = out_request ^ out_seen;

  ser_sync u_sync_out (
    .clk (ring_clk),
    .d   (out_toggle),
    .q   (out_request)
  );

  // The seen flops follow their synchronizers even in reset, so a toggle
  // that a reset of the other half caused is never taken for a word.
  always_ff @(posedge ring_clk) begin
    out_seen <= out_request;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      busy <= 1'b0;
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      busy <= take_in | (busy & ~give_out);
      in_ready_q <= ~(take_in | (busy & ~give_out));
      if (out_event) begin
        out_valid_q <= 1'b1;
      end else if (give_out) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // The request toggle is never cleared in the edge where the ring side
  // enters reset. That change would reach clk beside the core side's reset,
  // which crosses through another synchronizer and can come a cycle late, and
  // the held word would then be performed again.
  always_ff @(posedge ring_clk) begin
    if (!in_toggle_rst_n) begin
      in_toggle <= 1'b0;
    end else if (take_in && ring_side_rst_n) begin
      in_toggle <= ~in_toggle;
    end
  end

  // held words, stable while the other side samples them
  always_ff @(posedge ring_clk) begin
    if (take_in) begin
      in_word <= ring_in_data;
    end
    if (out_event) begin
      out_word <= out_hold;
    end
  end

  // core side
  assign hop_rst_n = rst_n & ring_core_rst_n;
  assign in_event = in_request ^ in_seen;

  ser_sync u_sync_in (
    .clk (clk),
    .d   (in_toggle),
    .q   (in_request)
  );

  always_ff @(posedge clk) begin
    in_seen <= in_request;
  end

  always_ff @(posedge clk) begin
    if (!hop_rst_n) begin
      capture_valid <= 1'b0;
      station_valid <= 1'b0;
      return_valid <= '0;
    end else begin
      capture_valid <= in_event;
      station_valid <= capture_valid;
      return_valid <= {return_valid[RETURN_STAGES-2:0], bank_ring_out_valid[BANKS-1]};
    end
  end

  // The acknowledge toggle is cleared only by the ring side's reset state as
  // it returns into clk, so the ring side is already in reset when the clear
  // arrives there. A clear by rst_n alone would race the ring side's own copy
  // of rst_n and could offer the last word on ring_out again.
  always_ff @(posedge clk) begin
    if (!ring_core_rst_n) begin
      out_toggle <= 1'b0;
    end else if (hop_rst_n && return_valid[RETURN_STAGES-1]) begin
      out_toggle <= ~out_toggle;
    end
  end

  assign last_word = return_word[RETURN_STAGES-1];

  always_ff @(posedge clk) begin
    if (in_event) begin
      capture_word <= in_word;
    end
    if (capture_valid) begin
      station_word <= performed;
    end
    if (bank_ring_out_valid[BANKS-1]) begin
      return_word[0] <= bank_ring_out_data[BANKS-1];
    end
    for (int s = 1; s < RETURN_STAGES; s++) begin
      if (return_valid[s-1]) begin
        return_word[s] <= return_word[s-1];
      end
    end
    if (return_valid[RETURN_STAGES-1]) begin
      out_hold <= {last_word[RING_DONE:RING_WRITE],
                   last_word[RING_WRITE-1:RING_UNIT_LSB] - UNIT_BITS'(1),
                   last_word[RING_UNIT_LSB-1:0]};
    end
  end

  // Banks 1 to 7 take the previous bank's output directly. The gate drops
  // words still in the bank stations while either reset flushes the ring. Its
  // term comes from a leaf register at each bank, because the flush starts at
  // the short end and a bank's ring input has little time left inside. The
  // leaf lags by one cycle, in which a word can move one hop further before it
  // is dropped.
  always_ff @(posedge clk) begin
    for (int p = 1; p < BANKS; p++) begin
      hop_leaf_n[p] <= hop_rst_n;
    end
  end

  always_comb begin
    bank_ring_in_valid[0] = station_valid;
    bank_ring_in_data[0] = station_word;
    for (int p = 1; p < BANKS; p++) begin
      bank_ring_in_valid[p] = bank_ring_out_valid[p-1] & hop_leaf_n[p];
      bank_ring_in_data[p] = bank_ring_out_data[p-1];
    end
  end

  // top station
  assign addressed = ~capture_word[RING_DONE]
                   & (capture_word[RING_WRITE-1:RING_UNIT_LSB] == '0)
                   & (capture_word[RING_UNIT_LSB-1:RING_STATION_LSB] == '0);
  assign register_index = capture_word[RING_STATION_LSB-1:RING_REG_LSB];
  assign write_hit = capture_valid & addressed & capture_word[RING_WRITE];

  always_comb begin
    case (register_index)
      3'd0: read_value = UNIT_ID;
      3'd1: read_value = free_ignored_count;
      3'd2: read_value = 16'(slots_in_use);
      3'd3: read_value = batch_count;
      3'd4: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  always_comb begin
    performed = capture_word;
    if (addressed) begin
      performed[RING_DONE] = 1'b1;
      if (!capture_word[RING_WRITE]) begin
        performed[15:0] = read_value;
      end
    end
  end

  // A clear of free_ignored wins over an ignored free of the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ignored_count <= '0;
      batch_count <= '0;
      scratch <= '0;
    end else begin
      if (write_hit && register_index == 3'd1) begin
        free_ignored_count <= '0;
      end else if (free_ignored_event && free_ignored_count != 16'hFFFF) begin
        free_ignored_count <= free_ignored_count + 16'd1;
      end
      if (batch_event) begin
        batch_count <= batch_count + 16'd1;
      end
      if (write_hit && register_index == 3'd4) begin
        scratch <= capture_word[15:0];
      end
    end
  end

endmodule
