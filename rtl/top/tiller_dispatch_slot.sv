// Scoreboard of one slot: its job, the leaf progress and the engine's busy time.
module tiller_dispatch_slot
  import tiller_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // JOB CONTROL
  input  logic        header_start,      // a header takes the free slot
  input  logic        header_wait,       // a header waits for the current job's release
  input  logic [1:0]  header_kind,
  input  logic [11:0] header_index,
  input  logic        release_job,
  input  logic        admit_done,
  input  logic        done_grant,

  // TRANSFERS
  input  logic        block_grant,
  input  logic        load_grant,
  input  logic        node_grant,
  input  logic        data_grant,
  input  logic        data_entry,
  input  logic        data_half,
  input  logic        fetch_grant,       // a node-fetch beat is consumed, staged or dropped
  input  logic        fetch_last,
  input  logic        hold_grant,
  input  logic        left_ready,        // sibling entry 0 may be read

  // STATE
  output logic        active,
  output logic        pending,
  output logic        admitted,
  output logic [1:0]  waiting_kind,
  output logic [11:0] waiting_index,
  output logic        idle,
  output logic        busy_low,          // the engine is free within 16 cycles
  output logic        block_due,
  output logic        block_first,
  output logic        block_pad,
  output logic        load_due,
  output logic        load_entry,
  output logic [1:0]  load_quarter,
  output logic [1:0]  data_empty,
  output logic [1:0]  data_half_full,
  output logic        fetch_take,
  output logic        fetch_drop,
  output logic        done_ready
);

  // JOB
  logic [1:0] kind;
  logic       job_start;
  logic [1:0] start_kind;
  logic       leaf_job;

  assign job_start = header_start | (release_job & pending);
  assign start_kind = header_start ? header_kind : waiting_kind;
  assign leaf_job = kind != KIND_PIN_FILL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      admitted <= 1'b0;
      kind <= KIND_VERIFY;
      waiting_kind <= KIND_VERIFY;
      waiting_index <= '0;
    end else begin
      if (job_start) begin
        active <= 1'b1;
        kind <= start_kind;
        admitted <= 1'b0;
      end else if (release_job) begin
        active <= 1'b0;
      end else if (admit_done) begin
        admitted <= 1'b1;
      end
      if (header_wait) begin
        pending <= 1'b1;
        waiting_kind <= header_kind;
        waiting_index <= header_index;
      end else if (release_job) begin
        pending <= 1'b0;
      end
    end
  end

  // LEAF PROGRESS
  // Chunk k sits in data entry k mod 2 and goes into the block buffer with
  // four loads after block k - 1 has started.
  logic [6:0] blocks;          // blocks issued, 64 data blocks and the padding block
  logic [1:0] quarter;
  logic       loaded;          // the buffer holds the next chunk
  logic       settling;        // the last load was issued in the previous cycle
  logic [1:0] entry_low;       // beat 0 of the entry is staged
  logic [1:0] entry_full;
  logic       held;
  logic       done_sent;
  logic [7:0] busy;
  logic       last_quarter;

  assign last_quarter = load_grant & quarter == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks <= '0;
      quarter <= '0;
      loaded <= 1'b0;
      settling <= 1'b0;
      entry_low <= '0;
      entry_full <= '0;
      held <= 1'b0;
      done_sent <= 1'b0;
    end else begin
      settling <= last_quarter;
      if (job_start) begin
        blocks <= '0;
        quarter <= '0;
        loaded <= 1'b0;
        held <= 1'b0;
        done_sent <= 1'b0;
      end else begin
        if (block_grant) begin
          blocks <= blocks + 7'd1;
          loaded <= 1'b0;
        end else if (last_quarter) begin
          loaded <= 1'b1;
        end
        if (load_grant) begin
          quarter <= quarter + 2'd1;
        end
        if (hold_grant) begin
          held <= 1'b1;
        end
        if (done_grant) begin
          done_sent <= 1'b1;
        end
      end
      // The data entries carry over into the next job, which may stage its
      // first two chunks before the release.
      for (int e = 0; e < 2; e++) begin
        if (last_quarter && blocks[0] == e[0]) begin
          entry_low[e] <= 1'b0;
          entry_full[e] <= 1'b0;
        end else if (data_grant && data_entry == e[0]) begin
          if (data_half) begin
            entry_full[e] <= 1'b1;
          end else begin
            entry_low[e] <= 1'b1;
          end
        end
      end
    end
  end

  // ENGINE BUSY TIME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (block_grant) begin
      busy <= 8'(BLOCK_CYCLES - 1);
    end else if (node_grant) begin
      busy <= 8'(LAT_NODE - 1);
    end else if (busy != 8'd0) begin
      busy <= busy - 8'd1;
    end
  end

  assign idle = busy == 8'd0;
  assign busy_low = busy[7:4] == 4'd0;

  assign block_first = blocks == 7'd0;
  assign block_pad = blocks[6];
  assign block_due = active & leaf_job & idle &
                     (blocks[6] ? ~blocks[0] : loaded & ~settling);
  assign load_entry = blocks[0];
  assign load_quarter = quarter;
  assign load_due = active & leaf_job & ~blocks[6] & ~loaded & entry_full[blocks[0]];
  assign data_empty = ~entry_low;
  assign data_half_full = entry_low & ~entry_full;

  // INPUTS DONE
  // The pulse leaves one cycle after the pick, when the engine has become idle.
  logic inputs_in;

  always_comb begin
    case (kind)
      KIND_PIN_FILL: inputs_in = held & left_ready;
      KIND_UPDATE:   inputs_in = blocks == 7'd65 & held;
      default:       inputs_in = blocks == 7'd65;
    endcase
  end

  assign done_ready = active & admitted & ~done_sent & busy[7:1] == 7'd0 & inputs_in;

  // NODE FETCH OWNERSHIP
  // A job released before its node fetch began leaves that fetch owed to the
  // slot, and it is dropped when it comes. A fetch for the waiting job stalls.
  logic       fetch_needed;
  logic       fetch_open;
  logic       fetch_keep;
  logic [1:0] stale;
  logic       fetch_wanted;

  assign fetch_wanted = active & fetch_needed;
  assign fetch_take = fetch_open ? fetch_keep : stale == 2'd0 & fetch_wanted;
  assign fetch_drop = fetch_open ? ~fetch_keep : stale != 2'd0 | (~fetch_wanted & ~pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_needed <= 1'b0;
      fetch_open <= 1'b0;
      fetch_keep <= 1'b0;
      stale <= '0;
    end else if (release_job) begin
      fetch_needed <= job_start & waiting_kind != KIND_PIN_FILL;
      fetch_keep <= 1'b0;
      if (fetch_wanted && stale != 2'd3) begin
        stale <= stale + 2'd1;
      end
    end else begin
      if (header_start) begin
        fetch_needed <= header_kind != KIND_PIN_FILL;
      end
      if (fetch_grant) begin
        fetch_open <= ~fetch_last;
        if (!fetch_open) begin
          fetch_keep <= fetch_take;
          if (stale != 2'd0) begin
            stale <= stale - 2'd1;
          end else if (fetch_wanted) begin
            fetch_needed <= 1'b0;
          end
        end
      end
    end
  end

  // CHECKS
  a_block_due: assert property (@(posedge clk) disable iff (!rst_n) !block_grant || block_due);
  a_load_due: assert property (@(posedge clk) disable iff (!rst_n) !load_grant || load_due);
  a_node_idle: assert property (@(posedge clk) disable iff (!rst_n) !node_grant || idle);
  a_data_room: assert property (@(posedge clk) disable iff (!rst_n)
    !data_grant || (data_half ? data_half_full[data_entry] : data_empty[data_entry]));

endmodule
