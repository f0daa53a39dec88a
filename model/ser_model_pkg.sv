// Reference model of zither_ser: the warps that each bank owes for a stream of intake threads
package ser_model_pkg;

  import ser_pkg::*;

  // one expected warp
  typedef struct packed {
    logic [31:0]      batch;
    logic [31:0]      round;
    logic [2:0]       bank;
    logic [5:0]       lanes;
    logic [11:0]      key;
    logic [31:0]      lane_valid;
    logic [31:0]      key_start;
    logic [31:0][8:0] lane_bins;
  } warp_t;

  class ser_model;

    // records of the open round of each bank, {bin, ptr}
    logic [19:0] open_records [BANKS][$];

    // warps not yet described, per bank in list order
    warp_t expected [BANKS][$];

    // pointers not yet seen, keyed by {round, bin, ptr}
    int unsigned pointers_left [longint unsigned];

    // batch bookkeeping
    int unsigned batch;
    int unsigned next_round;
    int unsigned warps_left [int unsigned];

    // per bank statistics for the ring registers
    int unsigned rounds_full [BANKS];
    int unsigned rounds_empty [BANKS];
    int unsigned last_records [BANKS];
    bit          empty_since_last [BANKS];

    function new();
      clear();
    endfunction

    // core reset: all work is lost, statistics restart
    function void clear();
      for (int p = 0; p < BANKS; p++) begin
        open_records[p].delete();
        expected[p].delete();
        rounds_full[p] = 0;
        rounds_empty[p] = 0;
        last_records[p] = 0;
        empty_since_last[p] = 0;
      end
      pointers_left.delete();
      warps_left.delete();
      batch = 0;
      next_round = 0;
    endfunction

    static function longint unsigned pointer_key(int unsigned round, logic [8:0] bin, logic [10:0] ptr);
      return (longint'(round) << 20) | (longint'(bin) << 11) | longint'(ptr);
    endfunction

    // one intake beat as transferred
    function void add_beat(logic [7:0] lane_valid, logic [95:0] keys, logic [87:0] ptrs, logic last);
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_valid[lane]) begin
          add_thread(keys[12*lane +: 12], ptrs[11*lane +: 11]);
        end
      end
      if (last) begin
        end_batch();
      end
    endfunction

    function void add_thread(logic [11:0] key, logic [10:0] ptr);
      logic [2:0] bank;
      bank = key_bank(key);
      open_records[bank].push_back({key_bin(key), ptr});
      if (open_records[bank].size() == ROUND_RECORDS) begin
        close_round(bank);
      end
    endfunction

    function void end_batch();
      for (int p = 0; p < BANKS; p++) begin
        close_round(p);
      end
      if (!warps_left.exists(batch)) begin
        warps_left[batch] = 0;
      end
      batch++;
    endfunction

    // sort the round by bin and cut the list into warps
    function void close_round(int bank);
      logic [10:0] bucket [512][$];
      logic [8:0]  list_bin [$];
      int          records;
      int          round;
      warp_t       warp;

      records = open_records[bank].size();
      if (records == 0) begin
        rounds_empty[bank]++;
        empty_since_last[bank] = 1;
        return;
      end
      round = next_round;
      next_round++;
      rounds_full[bank]++;
      last_records[bank] = records;
      empty_since_last[bank] = 0;

      foreach (open_records[bank][i]) begin
        logic [8:0]  bin;
        logic [10:0] ptr;
        bin = open_records[bank][i][19:11];
        ptr = open_records[bank][i][10:0];
        bucket[bin].push_back(ptr);
        pointers_left[pointer_key(round, bin, ptr)] += 1;
      end
      open_records[bank].delete();

      for (int bin = 0; bin < 512; bin++) begin
        foreach (bucket[bin][i]) begin
          list_bin.push_back(bin[8:0]);
        end
      end

      for (int start = 0; start < records; start += LANES) begin
        warp = '0;
        warp.batch = batch;
        warp.round = round;
        warp.bank = bank[2:0];
        warp.lanes = 6'((records - start) < LANES ? (records - start) : LANES);
        for (int lane = 0; lane < warp.lanes; lane++) begin
          warp.lane_bins[lane] = list_bin[start + lane];
          warp.lane_valid[lane] = 1'b1;
          if (lane == 0 || list_bin[start + lane] != list_bin[start + lane - 1]) begin
            warp.key_start[lane] = 1'b1;
          end
        end
        warp.key = bank_bin_key(bank[2:0], warp.lane_bins[0]);
        expected[bank].push_back(warp);
        warps_left[batch] += 1;
      end
    endfunction

    // a descriptor leaves the unit; returns 0 when no warp of that bank is owed
    function bit take_warp(logic [2:0] bank, output warp_t warp);
      if (expected[bank].size() == 0) begin
        return 0;
      end
      warp = expected[bank].pop_front();
      warps_left[warp.batch] -= 1;
      return 1;
    endfunction

    // a lane's pointer read back from the remap; returns 0 when it is not an unseen record of that bin
    function bit take_pointer(int unsigned round, logic [8:0] bin, logic [10:0] ptr);
      longint unsigned key;
      key = pointer_key(round, bin, ptr);
      if (!pointers_left.exists(key) || pointers_left[key] == 0) begin
        return 0;
      end
      pointers_left[key] -= 1;
      if (pointers_left[key] == 0) begin
        pointers_left.delete(key);
      end
      return 1;
    endfunction

    function int unsigned warps_owed();
      int unsigned total;
      total = 0;
      for (int p = 0; p < BANKS; p++) begin
        total += expected[p].size();
      end
      return total;
    endfunction

    function int unsigned pointers_owed();
      return pointers_left.num();
    endfunction

    function bit batch_described(int unsigned id);
      return warps_left.exists(id) && warps_left[id] == 0;
    endfunction

  endclass

endpackage
