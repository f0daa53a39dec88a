// Warp slot pool
//
// A 64-bit map marks the allocated slots, including those granted to banks
// and not yet used. Each cycle the lowest free slot is granted to the next
// bank, in round-robin order, that holds no slot, and a bank's slot_taken
// pulse lets it receive another. A second map marks the slots whose
// descriptor has been transferred on the descriptor port since the reset.
// remap_free releases only such a slot, and every other free just raises
// free_ignored, so a stale free never takes a slot that a bank holds.
module ser_slot_alloc
  import ser_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          remap_free_valid,
  input  logic [SLOT_BITS-1:0]          remap_free_slot,

  output logic [BANKS-1:0]              bank_slot_grant,
  output logic [BANKS-1:0][SLOT_BITS-1:0] bank_slot_id,
  input  logic [BANKS-1:0]              bank_slot_taken,

  input  logic                          desc_valid,
  input  logic [SLOT_BITS-1:0]          desc_slot,

  output logic                          free_ignored,
  output logic [SLOT_BITS:0]            slots_in_use
);

  localparam int SLOTS = 1 << SLOT_BITS;

  // free port register
  logic                        free_valid;
  logic [SLOT_BITS-1:0]        free_slot;

  // descriptor port, one cycle late
  logic                        offered_valid;
  logic [SLOT_BITS-1:0]        offered_slot;
  logic                        transfer_valid;

  // pool state
  logic [SLOTS-1:0]            allocated;
  logic [SLOTS-1:0]            sent;
  logic [BANKS-1:0]            holds;
  logic [BANKS-1:0]            taken;
  logic [2:0]                  last_bank;

  // choice
  logic [SLOTS-1:0]            vacant;
  logic [SLOTS-1:0]            vacant_below;
  logic [SLOTS-1:0]            pick_slot;
  logic [SLOT_BITS-1:0]        pick_index;
  logic [BANKS-1:0]            pick_bank;
  logic [2:0]                  pick_bank_index;
  logic                        grant;
  logic                        free_hit;
  logic [SLOTS-1:0]            free_mask;
  logic [SLOTS-1:0]            sent_mask;
  logic                        freed;

  // hub register
  logic [BANKS-1:0]            grant_bank;
  logic [SLOT_BITS-1:0]        grant_slot;

  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] request);
    logic [BANKS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < BANKS; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      offered_valid <= 1'b0;
    end else begin
      free_valid <= remap_free_valid;
      offered_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= remap_free_slot;
    offered_slot <= desc_slot;
  end

  // The transfer is seen from the port register's next state rather than from
  // desc_ready, which keeps the pin's load and its path to the port's clock
  // gate as they were. A descriptor has left when it is no longer offered or
  // when another slot has taken its place, since no slot is offered twice
  // while allocated.
  assign transfer_valid = offered_valid & (~desc_valid | (desc_slot != offered_slot));

  // lowest free slot, by a prefix OR in six levels
  assign vacant = ~allocated;

  always_comb begin
    vacant_below = vacant << 1;
    for (int level = 0; level < SLOT_BITS; level++) begin
      vacant_below = vacant_below | (vacant_below << (1 << level));
    end
  end

  assign pick_slot = vacant & ~vacant_below;

  always_comb begin
    pick_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_index = pick_index | ({SLOT_BITS{pick_slot[s]}} & SLOT_BITS'(s));
    end
  end

  // round robin over banks that hold no slot, starting after the last grant
  always_comb begin
    logic [BANKS-1:0] wanting;
    logic [BANKS-1:0] after_last;
    wanting = ~holds;
    after_last = wanting & ~((BANKS'(2) << last_bank) - BANKS'(1));
    pick_bank = (after_last != '0) ? lowest(after_last) : lowest(wanting);
    pick_bank_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick_bank_index = pick_bank_index | ({3{pick_bank[b]}} & 3'(b));
    end
  end

  assign grant = (holds != '1) & (vacant != '0);

  // Frees and transfers, each seen one cycle late, so a free presented in
  // the cycle after the transfer finds the slot sent, and a free in the
  // transfer's own cycle is ignored.
  assign free_hit = free_valid & sent[free_slot];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_mask[s] = free_hit & (free_slot == SLOT_BITS'(s));
      sent_mask[s] = transfer_valid & (offered_slot == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      sent <= '0;
      holds <= '0;
      taken <= '0;
      last_bank <= '0;
      freed <= 1'b0;
      slots_in_use <= '0;
      free_ignored <= 1'b0;
    end else begin
      allocated <= (allocated & ~free_mask) | (grant ? pick_slot : '0);
      sent <= (sent & ~free_mask) | sent_mask;
      holds <= (holds & ~taken) | (grant ? pick_bank : '0);
      taken <= bank_slot_taken;
      if (grant) begin
        last_bank <= pick_bank_index;
      end
      // The count follows the map a cycle late, from registered grants and
      // frees, which keeps its adder off the free lookup path.
      freed <= free_hit;
      slots_in_use <= slots_in_use + (SLOT_BITS+1)'(grant_bank != '0) - (SLOT_BITS+1)'(freed);
      free_ignored <= free_valid & ~sent[free_slot];
    end
  end

  // grant, then the channel register beside each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_bank <= '0;
      bank_slot_grant <= '0;
    end else begin
      grant_bank <= grant ? pick_bank : '0;
      bank_slot_grant <= grant_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_slot <= pick_index;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (grant_bank[b]) begin
        bank_slot_id[b] <= grant_slot;
      end
    end
  end

endmodule
