// Job-bus arbiter and output register of one lane, with the lane's timing rules.
module tiller_dispatch_lane
  import tiller_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // CONTROLLER REQUEST
  input  logic                      request_go,
  input  logic                      request_here,    // a request is valid for this lane, taken or not
  input  logic [2:0]                request_kind,
  input  logic [2:0]                request_engine,
  input  logic [1:0]                request_entry,
  input  logic [1:0]                request_left,
  input  logic [1:0]                request_right,
  input  logic                      request_echo,
  input  logic [2:0]                request_tag,
  input  logic                      request_epoch,
  input  logic [3:0]                request_level,
  input  logic [11:0]               request_index,
  input  logic [255:0]              request_data,
  output logic [ENGINES-1:0][3:0]   sibling_fresh,   // sibling entry staged at t-1 or t-2
  output logic                      staging_busy,    // the transfer at t-1 still reads the staging at t+1

  // LEAF TRANSFERS
  input  logic [ENGINES-1:0]        block_due,
  input  logic [ENGINES-1:0]        block_first,
  input  logic [ENGINES-1:0]        block_pad,
  input  logic [ENGINES-1:0]        load_due,
  input  logic [ENGINES-1:0]        load_urgent,     // the engine needs its buffer soon
  input  logic [ENGINES-1:0]        load_entry,
  input  logic [ENGINES-1:0][1:0]   load_quarter,
  output logic [ENGINES-1:0]        block_grant,
  output logic [ENGINES-1:0]        load_grant,

  // INGRESS TRANSFER
  output logic                      open,            // the ingress beat may take the bus
  output logic                      quiet,           // no block or load takes the bus
  input  logic                      beat_claim,      // the ingress beat waits for this lane
  output logic                      stage_last,      // the transfer at t-1 is a stage
  output logic                      held_busy,       // the held register was read in the last three cycles
  input  logic                      beat_go,
  input  logic                      beat_here,       // the ingress beat may go to this lane
  input  logic [2:0]                beat_kind,
  input  logic [2:0]                beat_engine,
  input  logic [1:0]                beat_entry,
  input  logic                      beat_beat,
  input  logic [1:0]                beat_left,
  input  logic [2:0]                beat_tag,
  input  logic [255:0]              beat_data,

  // JOB BUS
  output logic                      job_valid,
  output logic [2:0]                job_kind,
  output logic [2:0]                job_engine,
  output logic [1:0]                job_entry,
  output logic                      job_beat,
  output logic [1:0]                job_left,
  output logic [1:0]                job_right,
  output logic                      job_first,
  output logic                      job_pad,
  output logic                      job_echo,
  output logic [2:0]                job_tag,
  output logic                      job_epoch,
  output logic [3:0]                job_level,
  output logic [11:0]               job_index,
  output logic [255:0]              job_data
);

  // HAZARD HISTORY
  // Stage transfers at t-1 and t-2, seen from the cycle being decided.
  logic [1:0]      stage_valid;
  logic [1:0]      stage_sib;
  logic [1:0][2:0] stage_engine;
  logic [1:0][1:0] stage_entry;
  logic [2:0]      held_read;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < 4; k++) begin
        sibling_fresh[e][k] = 1'b0;
        for (int h = 0; h < 2; h++) begin
          if (stage_valid[h] && stage_sib[h] && stage_engine[h] == 3'(e) && stage_entry[h] == 2'(k)) begin
            sibling_fresh[e][k] = 1'b1;
          end
        end
      end
    end
  end

  assign stage_last = stage_valid[0];
  assign held_busy = |held_read;

  // ARBITRATION
  // A request masks everything else. Blocks come next, then loads that an
  // engine needs soon, then the ingress beat, which holds up the whole stream
  // while it waits. Loads of other engines yield to a beat that claims the
  // lane, but the beat's own engine keeps loading, so that its entry frees.
  // A lane takes a stage at most every other cycle, so loads never starve.
  // Everything but the request mask is decided from registered state,
  // because the request comes late, and open does not wait for the claim.
  logic [ENGINES-1:0] load_ok;
  logic [ENGINES-1:0] load_soon;
  logic [ENGINES-1:0] load_yield;
  logic [ENGINES-1:0] load_own;
  logic [ENGINES-1:0] load_candidates;
  logic [ENGINES-1:0] block_pick;
  logic [ENGINES-1:0] load_pick;
  logic               block_any;
  logic               load_any;
  logic [2:0]         block_engine;
  logic [2:0]         load_engine;
  logic               pick_first;
  logic               pick_pad;
  logic               pick_entry;
  logic [1:0]         pick_quarter;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      load_ok[e] = load_due[e] & ~staging_busy;
      for (int h = 0; h < 2; h++) begin
        if (stage_valid[h] && !stage_sib[h] && stage_engine[h] == 3'(e) &&
            stage_entry[h][0] == load_entry[e]) begin
          load_ok[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      load_own[e] = beat_engine == 3'(e);
      load_yield[e] = beat_claim & ~load_own[e];
    end
  end

  assign load_soon = load_ok & load_urgent;
  assign load_candidates = |load_soon ? load_soon : load_ok & ~load_yield;

  always_comb begin
    block_engine = '0;
    load_engine = '0;
    block_pick = '0;
    load_pick = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (block_due[e]) begin
        block_engine = 3'(e);
        block_pick = '0;
        block_pick[e] = 1'b1;
      end
      if (load_candidates[e]) begin
        load_engine = 3'(e);
        load_pick = '0;
        load_pick[e] = 1'b1;
      end
    end
    pick_first = |(block_pick & block_first);
    pick_pad = |(block_pick & block_pad);
    pick_entry = |(load_pick & load_entry);
    pick_quarter = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (load_pick[e]) begin
        pick_quarter = load_quarter[e];
      end
    end
  end

  assign block_any = |block_due;
  assign load_any = ~block_any & |load_candidates;
  assign open = ~block_any & ~|load_soon & ~|(load_ok & load_own);
  assign quiet = ~block_any & ~|load_ok;
  assign block_grant = {ENGINES{~request_go}} & block_pick;
  assign load_grant = {ENGINES{~request_go & load_any}} & load_pick;

  // OPERAND USE OF THE REQUEST
  logic request_node;
  logic request_pass;
  logic reads_staging;
  logic reads_held;

  assign request_node = request_kind == JOB_NODE;
  assign request_pass = request_kind == JOB_PASS;
  assign reads_staging = (request_node & (request_left == SRC_STAGED | request_right == SRC_STAGED)) |
                         (request_pass & request_left == SRC_STAGED);
  assign reads_held = (request_node & (request_left == SRC_HELD | request_right == SRC_HELD)) |
                      (request_pass & request_left == SRC_HELD) |
                      request_kind == JOB_SWAP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_sib <= '0;
      stage_engine <= '0;
      stage_entry <= '0;
      held_read <= '0;
      staging_busy <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], beat_go & (beat_kind == JOB_STAGE_DATA | beat_kind == JOB_STAGE_SIB)};
      stage_sib <= {stage_sib[0], beat_kind == JOB_STAGE_SIB};
      stage_engine <= {stage_engine[0], beat_engine};
      stage_entry <= {stage_entry[0], beat_entry};
      held_read <= {held_read[1:0], request_go & reads_held};
      staging_busy <= request_go & reads_staging;
    end
  end

  // JOB BUS REGISTER
  // These are the last flops before the lane pins. Only job_valid is reset,
  // the other fields are read with it.
  logic send;

  assign send = request_go | block_any | load_any | beat_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      job_kind <= beat_kind;
      job_engine <= beat_engine;
      job_entry <= beat_entry;
      job_beat <= beat_beat;
      job_left <= beat_left;
      job_right <= SRC_OWN;
      job_first <= 1'b0;
      job_pad <= 1'b0;
      job_echo <= 1'b0;
      job_tag <= beat_tag;
      job_epoch <= 1'b0;
      job_level <= '0;
      job_index <= '0;
      if (request_go) begin
        job_kind <= request_kind;
        job_engine <= request_engine;
        job_entry <= request_entry;
        job_beat <= 1'b0;
        job_left <= request_left;
        job_right <= request_right;
        job_echo <= request_echo;
        job_tag <= request_tag;
        job_epoch <= request_epoch;
        job_level <= request_level;
        job_index <= request_index;
      end else if (block_any) begin
        job_kind <= JOB_BLOCK;
        job_engine <= block_engine;
        job_entry <= '0;
        job_beat <= 1'b0;
        job_left <= SRC_OWN;
        job_first <= pick_first;
        job_pad <= pick_pad;
        job_tag <= '0;
      end else if (load_any) begin
        job_kind <= JOB_LOAD;
        job_engine <= load_engine;
        job_entry <= pick_quarter;
        job_beat <= pick_entry;
        job_left <= SRC_OWN;
        job_tag <= '0;
      end
    end
  end

  // The data register does not wait for request_ready, which comes late.
  // While a request is valid for this lane no beat goes, and blocks and
  // loads carry no data.
  always_ff @(posedge clk) begin
    if (request_here) begin
      job_data <= request_data;
    end else if (beat_here) begin
      job_data <= beat_data;
    end
  end

  // LANE TIMING RULES
  logic bus_stage;
  logic bus_reads_staging;
  logic bus_reads_twice;
  logic bus_reads_held;

  assign bus_stage = job_valid & (job_kind == JOB_STAGE_DATA | job_kind == JOB_STAGE_SIB);
  assign bus_reads_twice = job_valid &
                           ((job_kind == JOB_NODE & (job_left == SRC_STAGED | job_right == SRC_STAGED)) |
                            (job_kind == JOB_PASS & job_left == SRC_STAGED));
  assign bus_reads_staging = bus_reads_twice | (job_valid & job_kind == JOB_LOAD);
  assign bus_reads_held = job_valid &
                          ((job_kind == JOB_NODE & (job_left == SRC_HELD | job_right == SRC_HELD)) |
                           (job_kind == JOB_PASS & job_left == SRC_HELD) |
                           job_kind == JOB_SWAP);

  a_stage_apart: assert property (@(posedge clk) disable iff (!rst_n) !($past(bus_stage) && bus_stage));
  a_staging_read: assert property (@(posedge clk) disable iff (!rst_n)
    !($past(bus_reads_twice) && bus_reads_staging));
  a_hold_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(job_valid && job_kind == JOB_HOLD) ||
    !($past(bus_reads_held, 1) || $past(bus_reads_held, 2) || $past(bus_reads_held, 3)));
  a_load_after_stage: assert property (@(posedge clk) disable iff (!rst_n)
    !(job_valid && job_kind == JOB_LOAD) ||
    !($past(bus_stage, 1) && $past(job_kind, 1) == JOB_STAGE_DATA &&
      $past(job_engine, 1) == job_engine && $past(job_entry[0], 1) == job_beat) &&
    !($past(bus_stage, 2) && $past(job_kind, 2) == JOB_STAGE_DATA &&
      $past(job_engine, 2) == job_engine && $past(job_entry[0], 2) == job_beat));
  a_sibling_after_stage: assert property (@(posedge clk) disable iff (!rst_n)
    !bus_reads_twice ||
    !($past(bus_stage, 1) && $past(job_kind, 1) == JOB_STAGE_SIB &&
      $past(job_engine, 1) == job_engine && $past(job_entry, 1) == job_entry) &&
    !($past(bus_stage, 2) && $past(job_kind, 2) == JOB_STAGE_SIB &&
      $past(job_engine, 2) == job_engine && $past(job_entry, 2) == job_entry));
  a_beat_open: assert property (@(posedge clk) disable iff (!rst_n) !(beat_go && !open));
  a_beat_alone: assert property (@(posedge clk) disable iff (!rst_n) !(beat_go && request_here));
  a_beat_here: assert property (@(posedge clk) disable iff (!rst_n) !beat_go || beat_here);
  a_request_here: assert property (@(posedge clk) disable iff (!rst_n) !request_go || request_here);

endmodule
