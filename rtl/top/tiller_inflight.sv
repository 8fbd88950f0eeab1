// In-flight table of the ordering controller: one entry a slot, age matrix and issue-time hold check.
module tiller_inflight
  import tiller_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [3:0]                      depth,            // of the walks in flight

  // ADMISSION
  input  logic                            admit_enable,
  input  logic [4:0]                      admit_slot,
  input  logic [1:0]                      admit_kind,
  input  logic [11:0]                     admit_index,
  input  logic [3:0]                      admit_depth,

  // WALK EVENTS
  input  logic                            start_enable,     // inputs done
  input  logic [4:0]                      start_slot,
  input  logic                            issue_enable,
  input  logic [4:0]                      issue_slot,
  input  logic                            update_enable,    // result handled
  input  logic [4:0]                      update_slot,
  input  logic                            update_ready,     // next step waits for issue
  input  logic                            update_close,     // job finished
  input  logic [3:0]                      update_level,
  input  logic                            update_new_path,
  input  logic                            update_write_enable,
  input  logic                            update_reader,
  input  logic                            update_pass,
  input  logic                            update_install,
  input  logic [1:0]                      update_install_level,  // level - 9
  input  logic                            update_install_way,
  input  logic                            free_enable,
  input  logic [4:0]                      free_slot,

  // HOLD CHECK
  input  logic [4:0]                      check_slot,
  input  logic [11:0]                     check_anchor,
  input  logic [3:0]                      check_level,
  input  logic [11:0]                     check_mask,       // anchor bits that name the pair at check_level
  input  logic [11:0]                     check_parent_mask,
  input  logic                            check_writes,
  input  logic                            check_parent,     // also reads level - 1
  output logic                            check_hold,

  // ENTRIES
  output logic [TABLE_ENTRIES-1:0]        entry_valid,
  output logic [TABLE_ENTRIES-1:0]        entry_ready,
  output logic [TABLE_ENTRIES-1:0]        entry_issued,
  output logic [TABLE_ENTRIES-1:0]        entry_close,
  output logic [TABLE_ENTRIES-1:0][1:0]   entry_kind,
  output logic [TABLE_ENTRIES-1:0][11:0]  entry_anchor,
  output logic [TABLE_ENTRIES-1:0][3:0]   entry_level,
  output logic [TABLE_ENTRIES-1:0]        entry_new_path,
  output logic [TABLE_ENTRIES-1:0]        entry_pass,
  output logic [TABLE_ENTRIES-1:0][3:0]   entry_installed,
  output logic [TABLE_ENTRIES-1:0][3:0]   entry_install_way
);

  localparam int N = TABLE_ENTRIES;

  // ADMISSION FIELDS
  // Anchors are kept as leaf indices of a depth-12 tree, so that the
  // comparison masks do not depend on the configured depth.
  logic [3:0]  pin_level;                     // level of the pair's children
  logic [11:0] pin_anchor;
  logic [11:0] leaf_anchor;
  logic [11:0] new_anchor;
  logic [3:0]  new_level;

  always_comb begin
    pin_level = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (admit_index[b]) begin
        pin_level = 4'(b + 1);
      end
    end
    pin_anchor = 12'({admit_index[7:0], 5'd0} << (4'd8 - pin_level));
    leaf_anchor = (admit_index & ~(12'hfff << admit_depth)) << (4'd12 - admit_depth);
    new_anchor = admit_kind == KIND_PIN_FILL ? pin_anchor : leaf_anchor;
    new_level = admit_kind == KIND_PIN_FILL ? pin_level : admit_depth;
  end

  // ENTRY STATE
  // The write range is not stored. An update has levels 0 to D to write
  // during its old-path check and levels 0 to its current level after it,
  // a pin fill has its own level, and write_enable clears the range.
  // Below level 8 it also keeps the level just written until the next step
  // has issued.
  logic [N-1:0] state_inputs;
  logic [N-1:0] write_enable;
  logic [N-1:0] entry_reader;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      state_inputs <= '0;
      entry_ready <= '0;
      entry_issued <= '0;
      entry_close <= '0;
      write_enable <= '0;
      entry_reader <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (admit_enable && admit_slot == 5'(e)) begin
          entry_valid[e] <= 1'b1;
          state_inputs[e] <= 1'b1;
          entry_ready[e] <= 1'b0;
          entry_issued[e] <= 1'b0;
          entry_close[e] <= 1'b0;
          write_enable[e] <= admit_kind != KIND_VERIFY;
          entry_reader[e] <= admit_kind != KIND_PIN_FILL;
        end
        if (start_enable && start_slot == 5'(e)) begin
          state_inputs[e] <= 1'b0;
          entry_ready[e] <= 1'b1;
        end
        if (issue_enable && issue_slot == 5'(e)) begin
          entry_ready[e] <= 1'b0;
          entry_issued[e] <= 1'b1;
        end
        if (update_enable && update_slot == 5'(e)) begin
          if (update_ready || update_close) begin
            entry_issued[e] <= 1'b0;
          end
          entry_ready[e] <= update_ready;
          entry_close[e] <= update_close;
          write_enable[e] <= update_write_enable;
          entry_reader[e] <= update_reader;
        end
        if (free_enable && free_slot == 5'(e)) begin
          entry_valid[e] <= 1'b0;
          entry_close[e] <= 1'b0;
          write_enable[e] <= 1'b0;
          entry_reader[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (admit_enable && admit_slot == 5'(e)) begin
        entry_kind[e] <= admit_kind;
        entry_anchor[e] <= new_anchor;
        entry_level[e] <= new_level;
        entry_new_path[e] <= 1'b0;
        entry_pass[e] <= 1'b0;
        entry_installed[e] <= '0;
      end
      if (update_enable && update_slot == 5'(e)) begin
        entry_level[e] <= update_level;
        entry_new_path[e] <= update_new_path;
        entry_pass[e] <= update_pass;
        if (update_install) begin
          entry_installed[e][update_install_level] <= 1'b1;
          entry_install_way[e][update_install_level] <= update_install_way;
        end
      end
    end
  end

  // AGE MATRIX
  // One bit for each pair of entries j < k, set when k was admitted after
  // j. An admission sets its column and clears its row. Bits of freed
  // entries go stale and are masked with entry_valid when read.
  localparam int PAIRS = N * (N - 1) / 2;

  function automatic int pair_bit(int j, int k);
    return j * N - j * (j + 1) / 2 + (k - j - 1);
  endfunction

  logic [PAIRS-1:0] younger;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      younger <= '0;
    end else if (admit_enable) begin
      for (int j = 0; j < N; j++) begin
        for (int k = j + 1; k < N; k++) begin
          if (admit_slot == 5'(k)) begin
            younger[pair_bit(j, k)] <= 1'b1;
          end
          if (admit_slot == 5'(j)) begin
            younger[pair_bit(j, k)] <= 1'b0;
          end
        end
      end
    end
  end

  // HOLD CHECK
  logic [3:0]   parent_level;
  logic [3:0]   grandparent_level;
  logic [N-1:0] earlier;
  logic [N-1:0] hold;

  assign parent_level = check_level - 4'd1;
  assign grandparent_level = check_level - 4'd2;

  always_comb begin
    earlier = '0;
    for (int j = 0; j < N; j++) begin
      if (check_slot == 5'(j)) begin
        for (int k = 0; k < N; k++) begin
          if (k < j) begin
            earlier[k] = younger[pair_bit(k, j)];
          end else if (k > j) begin
            earlier[k] = !younger[pair_bit(j, k)];
          end
        end
      end
    end
    earlier = earlier & entry_valid;
  end

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic [11:0] differ;
      logic        touch;
      logic        touch_parent;
      logic [3:0]  high;
      logic        keep_written;
      logic        writes_level;
      logic        writes_parent;

      differ = check_anchor ^ entry_anchor[k];
      touch = (differ & check_mask) == 12'd0;
      touch_parent = (differ & check_parent_mask) == 12'd0;
      high = entry_new_path[k] ? entry_level[k] : depth;
      // An update's step below level 8 reads its pinned sibling at the level
      // that its last result wrote, so that level (entry_level + 1) stays in
      // the range until the step has issued. It is matched by equality on the
      // shared parent levels to keep an adder out of the compare.
      keep_written = entry_new_path[k] && !entry_issued[k] && !entry_level[k][3];
      // A pin fill also holds its parent's level, because its check reads
      // node p there when the digest returns, long after the step issued.
      if (entry_kind[k] == KIND_PIN_FILL) begin
        writes_level = write_enable[k] && (check_level == entry_level[k] || check_level + 4'd1 == entry_level[k]);
        writes_parent = write_enable[k] && (parent_level == entry_level[k] || parent_level + 4'd1 == entry_level[k]);
      end else begin
        writes_level = write_enable[k] && (check_level <= high || (keep_written && parent_level == entry_level[k]));
        writes_parent = write_enable[k] && (parent_level <= high || (keep_written && grandparent_level == entry_level[k]));
      end
      hold[k] = earlier[k] && ((touch && writes_level) ||
                               (check_writes && check_level >= 4'd8 && touch && entry_reader[k]) ||
                               (check_parent && touch_parent && writes_parent));
    end
  end

  assign check_hold = |hold;

  // ASSERTIONS
  a_admit_free: assert property (@(posedge clk) disable iff (!rst_n)
    !admit_enable || !entry_valid[admit_slot]);
  a_start_inputs: assert property (@(posedge clk) disable iff (!rst_n)
    !start_enable || state_inputs[start_slot]);
  a_issue_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !issue_enable || entry_ready[issue_slot]);
  a_update_issued: assert property (@(posedge clk) disable iff (!rst_n)
    !update_enable || entry_issued[update_slot]);
  a_free_close: assert property (@(posedge clk) disable iff (!rst_n)
    !free_enable || entry_close[free_slot]);

endmodule
