// Self-checking testbench of the lane, playing the dispatcher on the job bus.
module tiller_lane_tb;

  import tiller_pkg::*;
  import tiller_sha_pkg::*;

  // PINS
  logic         clk;
  logic         rst_n;
  logic         job_valid;
  logic [2:0]   job_kind;
  logic [2:0]   job_engine;
  logic [1:0]   job_entry;
  logic         job_beat;
  logic [1:0]   job_left;
  logic [1:0]   job_right;
  logic         job_first;
  logic         job_pad;
  logic         job_echo;
  logic [2:0]   job_tag;
  logic         job_epoch;
  logic [3:0]   job_level;
  logic [11:0]  job_index;
  logic [255:0] job_data;
  logic         res_valid;
  logic [2:0]   res_engine;
  logic [3:0]   res_tag;
  logic [255:0] res_digest;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tiller_lane dut (.*);

  // TYPES
  typedef struct {
    logic [2:0]   kind;
    int           engine;
    int           entry;
    int           beat;
    logic [1:0]   left;
    logic [1:0]   right;
    bit           first;
    bit           pad;
    bit           echo;
    logic [2:0]   tag;
    logic [255:0] data;
  } transfer_t;

  typedef struct {
    transfer_t    transfer;
    bit           tight;       // block must follow the previous one by exactly BLOCK_CYCLES
    bit           check_own;   // model own digest must equal own_value at issue
    logic [255:0] own_value;
  } item_t;

  typedef struct {
    longint       cycle;
    longint       issued;
    int           engine;
    logic [3:0]   tag;
    logic [255:0] digest;
    bit           node;
    bit           optional;    // may be cut off by a reset
    bit           reported;
  } result_t;

  typedef struct {
    logic         valid;
    logic [2:0]   kind;
    logic [2:0]   engine;
    logic [1:0]   entry;
    logic         beat;
    logic [1:0]   left;
    logic [1:0]   right;
    logic         first;
    logic         pad;
    logic         echo;
    logic [2:0]   tag;
    logic         epoch;
    logic [3:0]   level;
    logic [11:0]  index;
    logic [255:0] data;
    logic [7:0]   scan_in;
  } bus_t;

  localparam longint NEVER = -1000;
  localparam int STAGE_TO_READ = 2;    // stage at t, first reading transfer at t + 2 (staging read at t + 3)
  localparam int HELD_READ_CYCLES = 3;
  localparam int RESET_CYCLES = 16;
  localparam int ERROR_LIMIT = 20;
  localparam int LATE_WINDOW = 300;

  // RUN SETTINGS
  string   test;
  int      seed;
  real     period_ns;
  longint  cycle_limit;
  int      reset_rounds;
  bit      checks_on;

  // TRANSFERS
  function automatic string describe(transfer_t transfer);
    string name [8] = '{"stage data", "stage sib", "hold", "swap", "load", "block", "node", "pass"};
    return $sformatf("%s engine %0d entry %0d beat %0d left %0d right %0d first %0b pad %0b echo %0b tag %0d",
                     name[transfer.kind], transfer.engine, transfer.entry, transfer.beat, transfer.left,
                     transfer.right, transfer.first, transfer.pad, transfer.echo, transfer.tag);
  endfunction

  function automatic transfer_t make_transfer(logic [2:0] kind, int engine);
    transfer_t transfer;
    transfer.kind = kind;
    transfer.engine = engine;
    transfer.entry = 0;
    transfer.beat = 0;
    transfer.left = SRC_DATA;
    transfer.right = SRC_DATA;
    transfer.first = 1'b0;
    transfer.pad = 1'b0;
    transfer.echo = 1'b0;
    transfer.tag = 3'd0;
    transfer.data = '0;
    return transfer;
  endfunction

  function automatic transfer_t make_stage_data(int engine, int entry, int beat, logic [255:0] data);
    transfer_t transfer = make_transfer(JOB_STAGE_DATA, engine);
    transfer.entry = entry;
    transfer.beat = beat;
    transfer.data = data;
    return transfer;
  endfunction

  function automatic transfer_t make_stage_sib(int engine, int entry, logic [255:0] data);
    transfer_t transfer = make_transfer(JOB_STAGE_SIB, engine);
    transfer.entry = entry;
    transfer.data = data;
    return transfer;
  endfunction

  function automatic transfer_t make_hold(int engine, logic [255:0] data);
    transfer_t transfer = make_transfer(JOB_HOLD, engine);
    transfer.data = data;
    return transfer;
  endfunction

  function automatic transfer_t make_swap(int engine);
    return make_transfer(JOB_SWAP, engine);
  endfunction

  function automatic transfer_t make_load(int engine, int quarter, int entry);
    transfer_t transfer = make_transfer(JOB_LOAD, engine);
    transfer.entry = quarter;
    transfer.beat = entry;
    return transfer;
  endfunction

  function automatic transfer_t make_block(int engine, bit first, bit pad);
    transfer_t transfer = make_transfer(JOB_BLOCK, engine);
    transfer.first = first;
    transfer.pad = pad;
    return transfer;
  endfunction

  function automatic transfer_t make_node(int engine, logic [1:0] left, logic [1:0] right, int entry, bit echo,
                                          logic [2:0] tag, logic [255:0] data);
    transfer_t transfer = make_transfer(JOB_NODE, engine);
    transfer.left = left;
    transfer.right = right;
    transfer.entry = entry;
    transfer.echo = echo;
    transfer.tag = tag;
    transfer.data = data;
    return transfer;
  endfunction

  function automatic transfer_t make_pass(int engine, logic [1:0] left, int entry, logic [2:0] tag,
                                          logic [255:0] data);
    transfer_t transfer = make_transfer(JOB_PASS, engine);
    transfer.left = left;
    transfer.entry = entry;
    transfer.tag = tag;
    transfer.data = data;
    return transfer;
  endfunction

  // MODEL AND CHECKER
  // The model is a class because the simulator builds each method once, where it copies a
  // module function into every place that calls it.
  class lane_model;

    bit           literal_rules;   // see legal()
    bit           trace;           // print every transfer

    // MODEL OF EACH ENGINE
    logic [255:0] own [ENGINES];
    bit           own_ok [ENGINES];
    logic [255:0] held [ENGINES];
    bit           held_ok [ENGINES];
    logic [127:0] buffer [ENGINES][4];
    bit           buffer_ok [ENGINES][4];
    longint       buffer_loaded [ENGINES][4];
    logic [255:0] data_stage [ENGINES][2][2];
    bit           data_ok [ENGINES][2][2];
    longint       data_written [ENGINES][2];
    logic [255:0] sib_stage [ENGINES][4];
    bit           sib_ok [ENGINES][4];
    longint       sib_written [ENGINES][4];
    longint       busy_until [ENGINES];
    longint       node_until [ENGINES];
    longint       held_read_until [ENGINES];
    longint       own_read_until [ENGINES];
    longint       last_block [ENGINES];

    // MODEL OF THE LANE
    longint       now;
    longint       last_stage;
    longint       last_double_read;
    result_t      expected [$];
    bit           reserved [longint];
    string        refusal;

    // CHECKING
    int           errors;
    int           results_seen;
    int           nodes_seen;
    longint       latency_max;
    longint       issued_count;
    logic [2:0]   seen_engine;
    logic [3:0]   seen_tag;
    logic [255:0] seen_digest;
    int           kind_count [8];
    int           data_blocks;
    int           echoes;

    // RANDOM NUMBERS
    longint unsigned random_state;

    function automatic longint unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function automatic int below(int limit);
      return int'(next_random() % longint'(limit));
    endfunction

    function automatic logic [255:0] random_word();
      return {next_random(), next_random(), next_random(), next_random()};
    endfunction

    // DIGESTS
    function automatic logic [255:0] block_digest(logic [255:0] chaining, logic [511:0] message);
      return compress(chaining, message);
    endfunction

    function automatic logic [255:0] pair_digest(logic [255:0] left, logic [255:0] right);
      return node_digest(left, right);
    endfunction

    function automatic logic [255:0] reference_leaf(logic [255:0] beats [128]);
      return leaf_digest(beats);
    endfunction

    // ERRORS
    function automatic void report_error(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // MODEL RESET
    // The lane clears none of its registers or staging, so everything becomes unwritten.
    function automatic void forget_state();
      for (int e = 0; e < ENGINES; e++) begin
        own_ok[e] = 1'b0;
        held_ok[e] = 1'b0;
        busy_until[e] = NEVER;
        node_until[e] = NEVER;
        held_read_until[e] = NEVER;
        own_read_until[e] = NEVER;
        last_block[e] = NEVER;
        for (int q = 0; q < 4; q++) begin
          buffer_ok[e][q] = 1'b0;
          buffer_loaded[e][q] = NEVER;
          sib_ok[e][q] = 1'b0;
          sib_written[e][q] = NEVER;
        end
        for (int entry = 0; entry < 2; entry++) begin
          data_written[e][entry] = NEVER;
          for (int beat = 0; beat < 2; beat++) begin
            data_ok[e][entry][beat] = 1'b0;
          end
        end
      end
      last_stage = NEVER;
      last_double_read = NEVER;
    endfunction

    // Results due up to two cycles after reset is first seen low may still leave, in case
    // the reset is registered once more inside the lane. Later ones must never appear.
    function automatic void cut_results(longint reset_cycle);
      for (int i = expected.size() - 1; i >= 0; i--) begin
        if (expected[i].cycle > reset_cycle + 2) begin
          reserved.delete(expected[i].cycle);
          expected.delete(i);
        end else if (expected[i].cycle > reset_cycle) begin
          expected[i].optional = 1'b1;
        end
      end
    endfunction

    // RULES
    function automatic bit refuse(string why);
      refusal = why;
      return 1'b0;
    endfunction

    function automatic bit staged_ready(int engine, int entry);
      return sib_ok[engine][entry] && now >= sib_written[engine][entry] + STAGE_TO_READ;
    endfunction

    function automatic bit source_ready(int engine, logic [1:0] source, int entry);
      case (source)
        SRC_OWN: return own_ok[engine] && now >= busy_until[engine];
        SRC_HELD: return held_ok[engine];
        SRC_DATA: return 1'b1;
        default: return staged_ready(engine, entry);
      endcase
    endfunction

    function automatic bit slot_free(longint cycle);
      return !reserved.exists(cycle);
    endfunction

    // Conservative rules apply unless literal_rules is set: no swap in the three cycles after a
    // pass that reads own or held, no load while a node runs, and a node drops the block buffer.
    // The interface note states none of these, so the corners test checks the note as written.
    function automatic bit legal(transfer_t transfer);
      int e = transfer.engine;
      bit staged;
      refusal = "";
      if (e < 0 || e >= ENGINES) return refuse("no such engine");
      case (transfer.kind)
        JOB_STAGE_DATA, JOB_STAGE_SIB: begin
          if (last_stage == now - 1) return refuse("staging write port busy");
          if (transfer.kind == JOB_STAGE_DATA && (transfer.entry > 1 || transfer.beat > 1)) return refuse("no such data entry");
          if (transfer.kind == JOB_STAGE_SIB && transfer.entry > 3) return refuse("no such sibling entry");
        end
        JOB_HOLD: begin
          if (now <= held_read_until[e]) return refuse("held register still being read");
        end
        JOB_SWAP: begin
          if (now < busy_until[e]) return refuse("engine busy");
          if (!own_ok[e] || !held_ok[e]) return refuse("own or held unwritten");
          if (!literal_rules && (now <= held_read_until[e] || now <= own_read_until[e])) return refuse("pass still reading");
        end
        JOB_LOAD: begin
          if (transfer.entry > 3 || transfer.beat > 1) return refuse("no such quarter");
          if (!data_ok[e][transfer.beat][transfer.entry / 2]) return refuse("data entry unwritten");
          if (now < data_written[e][transfer.beat] + STAGE_TO_READ) return refuse("data entry being written");
          if (last_double_read == now - 1) return refuse("staging read port busy");
          if (now <= last_block[e]) return refuse("block issued this cycle");
          if (!literal_rules && now < node_until[e]) return refuse("node running");
        end
        JOB_BLOCK: begin
          if (now < busy_until[e]) return refuse("engine busy");
          if (!transfer.first && !own_ok[e]) return refuse("own unwritten");
          if (!transfer.pad) begin
            for (int q = 0; q < 4; q++) begin
              if (!buffer_ok[e][q]) return refuse("buffer quarter not loaded");
              if (buffer_loaded[e][q] > now - 2) return refuse("buffer quarter loaded too late");
            end
          end
        end
        JOB_NODE: begin
          staged = transfer.left == SRC_STAGED || transfer.right == SRC_STAGED;
          if (now < busy_until[e]) return refuse("engine busy");
          if (transfer.left == SRC_STAGED && transfer.right == SRC_STAGED) return refuse("two staged operands");
          if (!source_ready(e, transfer.left, transfer.entry)) return refuse("left operand not ready");
          if (!source_ready(e, transfer.right, transfer.entry)) return refuse("right operand not ready");
          if (transfer.echo && !staged) return refuse("echo without a staged operand");
          if (staged && last_double_read == now - 1) return refuse("staging read port busy");
          if (!slot_free(now + LAT_NODE)) return refuse("result slot taken");
          if (transfer.echo && !slot_free(now + LAT_PASS)) return refuse("echo slot taken");
        end
        default: begin
          if (transfer.left == SRC_OWN && now < busy_until[e]) return refuse("engine busy");
          if (!source_ready(e, transfer.left, transfer.entry)) return refuse("operand not ready");
          if (transfer.left == SRC_STAGED && last_double_read == now - 1) return refuse("staging read port busy");
          if (!slot_free(now + LAT_PASS)) return refuse("result slot taken");
        end
      endcase
      return 1'b1;
    endfunction

    // MODEL UPDATE
    function automatic logic [255:0] operand(transfer_t transfer, logic [1:0] source);
      case (source)
        SRC_OWN: return own[transfer.engine];
        SRC_HELD: return held[transfer.engine];
        SRC_DATA: return transfer.data;
        default: return sib_stage[transfer.engine][transfer.entry];
      endcase
    endfunction

    function automatic void expect_result(longint cycle, int engine, logic [3:0] tag, logic [255:0] digest, bit node);
      result_t result;
      result.cycle = cycle;
      result.issued = now;
      result.engine = engine;
      result.tag = tag;
      result.digest = digest;
      result.node = node;
      result.optional = 1'b0;
      result.reported = 1'b0;
      expected.push_back(result);
      reserved[cycle] = 1'b1;
    endfunction

    function automatic void apply(transfer_t transfer);
      int e = transfer.engine;
      logic [511:0] chunk;
      logic [511:0] message;
      logic [255:0] left;
      logic [255:0] right;
      logic [255:0] value;
      bit swap_ok;
      issued_count++;
      kind_count[transfer.kind]++;
      case (transfer.kind)
        JOB_STAGE_DATA: begin
          data_stage[e][transfer.entry][transfer.beat] = transfer.data;
          data_ok[e][transfer.entry][transfer.beat] = 1'b1;
          data_written[e][transfer.entry] = now;
          last_stage = now;
        end
        JOB_STAGE_SIB: begin
          sib_stage[e][transfer.entry] = transfer.data;
          sib_ok[e][transfer.entry] = 1'b1;
          sib_written[e][transfer.entry] = now;
          last_stage = now;
        end
        JOB_HOLD: begin
          held[e] = transfer.data;
          held_ok[e] = 1'b1;
        end
        JOB_SWAP: begin
          value = own[e];
          own[e] = held[e];
          held[e] = value;
          swap_ok = own_ok[e];
          own_ok[e] = held_ok[e];
          held_ok[e] = swap_ok;
        end
        JOB_LOAD: begin
          chunk = {data_stage[e][transfer.beat][0], data_stage[e][transfer.beat][1]};
          buffer[e][transfer.entry] = chunk[511 - 128 * transfer.entry -: 128];
          buffer_ok[e][transfer.entry] = 1'b1;
          buffer_loaded[e][transfer.entry] = now;
        end
        JOB_BLOCK: begin
          message = transfer.pad ? padding_block(64'd32768) : {buffer[e][0], buffer[e][1], buffer[e][2], buffer[e][3]};
          own[e] = block_digest(transfer.first ? INITIAL_HASH : own[e], message);
          own_ok[e] = 1'b1;
          busy_until[e] = now + BLOCK_CYCLES;
          last_block[e] = now;
          if (!transfer.pad) data_blocks++;
          for (int q = 0; q < 4; q++) buffer_ok[e][q] = 1'b0;
        end
        JOB_NODE: begin
          left = operand(transfer, transfer.left);
          right = operand(transfer, transfer.right);
          own[e] = pair_digest(left, right);
          own_ok[e] = 1'b1;
          busy_until[e] = now + LAT_NODE;
          node_until[e] = now + LAT_NODE;
          if (transfer.left == SRC_HELD || transfer.right == SRC_HELD) held_read_until[e] = now + HELD_READ_CYCLES;
          if (transfer.left == SRC_STAGED || transfer.right == SRC_STAGED) last_double_read = now;
          if (!literal_rules) begin
            for (int q = 0; q < 4; q++) buffer_ok[e][q] = 1'b0;
          end
          expect_result(now + LAT_NODE, e, {1'b0, transfer.tag}, own[e], 1'b1);
          if (transfer.echo) begin
            echoes++;
            expect_result(now + LAT_PASS, e, {1'b1, transfer.tag}, sib_stage[e][transfer.entry], 1'b0);
          end
        end
        default: begin
          value = operand(transfer, transfer.left);
          if (transfer.left == SRC_HELD) held_read_until[e] = now + HELD_READ_CYCLES;
          if (transfer.left == SRC_OWN) own_read_until[e] = now + HELD_READ_CYCLES;
          if (transfer.left == SRC_STAGED) last_double_read = now;
          expect_result(now + LAT_PASS, e, {1'b1, transfer.tag}, value, 1'b0);
        end
      endcase
    endfunction

    // PIN DRIVE
    // Fields that a transfer does not use carry random values, as do all fields of an idle
    // cycle, so that the lane is seen to ignore them. job_echo stays low off a staged node.
    function automatic void random_operands(output logic [1:0] left, output logic [1:0] right);
      left = 2'(next_random());
      right = 2'(next_random());
      if (left == SRC_STAGED && right == SRC_STAGED) right = 2'(below(3));
    endfunction

    function automatic bus_t bus(bit valid, transfer_t transfer);
      bus_t pins;
      logic [1:0] left;
      logic [1:0] right;
      bit data_used;
      random_operands(left, right);
      pins.valid = valid;
      pins.kind = 3'(next_random());
      pins.engine = 3'(next_random());
      pins.entry = 2'(next_random());
      pins.beat = 1'(next_random());
      pins.left = left;
      pins.right = right;
      pins.first = 1'(next_random());
      pins.pad = 1'(next_random());
      pins.echo = valid ? 1'b0 : 1'(next_random());
      pins.tag = 3'(next_random());
      pins.epoch = 1'(next_random());
      pins.level = 4'(next_random());
      pins.index = 12'(next_random());
      pins.data = random_word();
      pins.scan_in = 8'(next_random());
      if (valid) begin
        pins.kind = transfer.kind;
        pins.engine = 3'(transfer.engine);
        data_used = 1'b0;
        case (transfer.kind)
          JOB_STAGE_DATA: begin
            pins.entry = 2'(transfer.entry);
            pins.beat = 1'(transfer.beat);
            data_used = 1'b1;
          end
          JOB_STAGE_SIB: begin
            pins.entry = 2'(transfer.entry);
            data_used = 1'b1;
          end
          JOB_HOLD: data_used = 1'b1;
          JOB_LOAD: begin
            pins.entry = 2'(transfer.entry);
            pins.beat = 1'(transfer.beat);
          end
          JOB_BLOCK: begin
            pins.first = transfer.first;
            pins.pad = transfer.pad;
          end
          JOB_NODE: begin
            pins.left = transfer.left;
            pins.right = transfer.right;
            pins.echo = transfer.echo;
            pins.tag = transfer.tag;
            if (transfer.left == SRC_STAGED || transfer.right == SRC_STAGED) pins.entry = 2'(transfer.entry);
            data_used = transfer.left == SRC_DATA || transfer.right == SRC_DATA;
          end
          JOB_PASS: begin
            pins.left = transfer.left;
            if (transfer.left == SRC_STAGED && pins.right == SRC_STAGED) pins.right = SRC_DATA;
            pins.tag = transfer.tag;
            if (transfer.left == SRC_STAGED) pins.entry = 2'(transfer.entry);
            data_used = transfer.left == SRC_DATA;
          end
          default: ;
        endcase
        if (data_used) pins.data = transfer.data;
      end
      return pins;
    endfunction

    // RESULT CHECK
    function automatic bit same_result(result_t result);
      return int'(seen_engine) == result.engine && seen_tag == result.tag && seen_digest == result.digest;
    endfunction

    function automatic void accept(int index, bit on_time);
      longint latency;
      results_seen++;
      if (expected[index].node) begin
        latency = now - expected[index].issued;
        nodes_seen++;
        if (latency > latency_max) latency_max = latency;
      end
      if (!on_time) begin
        report_error($sformatf("result of engine %0d tag %0h issued at cycle %0d came at cycle %0d, due at %0d",
                               expected[index].engine, expected[index].tag, expected[index].issued, now,
                               expected[index].cycle));
      end
      reserved.delete(expected[index].cycle);
      expected.delete(index);
    endfunction

    function automatic void check(logic valid, logic [2:0] engine, logic [3:0] tag, logic [255:0] digest);
      int due;
      int match;
      due = -1;
      match = -1;
      seen_engine = engine;
      seen_tag = tag;
      seen_digest = digest;
      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i].cycle == now) due = i;
      end
      if (valid === 1'b1) begin
        if (due >= 0 && same_result(expected[due])) begin
          accept(due, 1'b1);
          due = -1;
        end else begin
          for (int i = 0; i < expected.size(); i++) begin
            if (match < 0 && i != due && same_result(expected[i])) match = i;
          end
          if (match >= 0) begin
            if (match < due) due--;
            accept(match, 1'b0);
          end else if (due >= 0) begin
            report_error($sformatf("result issued at cycle %0d: engine %0d tag %h digest %h, expected engine %0d tag %h digest %h",
                                   expected[due].issued, engine, tag, digest,
                                   expected[due].engine, expected[due].tag, expected[due].digest));
            reserved.delete(expected[due].cycle);
            expected.delete(due);
            due = -1;
          end else begin
            report_error($sformatf("unexpected result: engine %0d tag %h digest %h", engine, tag, digest));
          end
        end
      end else if (valid !== 1'b0) begin
        report_error("res_valid is not driven to a level");
      end
      for (int i = expected.size() - 1; i >= 0; i--) begin
        if (expected[i].cycle <= now && expected[i].optional) begin
          reserved.delete(expected[i].cycle);
          expected.delete(i);
        end else if (expected[i].cycle == now && !expected[i].reported) begin
          report_error($sformatf("no result at cycle %0d for engine %0d tag %h issued at cycle %0d",
                                 now, expected[i].engine, expected[i].tag, expected[i].issued));
          expected[i].reported = 1'b1;
        end else if (expected[i].cycle < now - LATE_WINDOW) begin
          reserved.delete(expected[i].cycle);
          expected.delete(i);
        end
      end
    endfunction

    // ISSUE AND RESET
    function automatic void issue(transfer_t transfer);
      if (!legal(transfer)) begin
        report_error($sformatf("testbench issued an illegal transfer (%s): %s", refusal, describe(transfer)));
      end
      if (trace) $display("cycle %0d: %s data %h", now, describe(transfer), transfer.data);
      apply(transfer);
    endfunction

    function automatic void reset_seen();
      $display("reset at cycle %0d with %0d results due", now, expected.size());
      cut_results(now);
      forget_state();
    endfunction

    function automatic bit result_soon(longint first, longint last);
      foreach (expected[i]) begin
        if (expected[i].cycle >= now + first && expected[i].cycle <= now + last) return 1'b1;
      end
      return 1'b0;
    endfunction

    // RANDOM TRANSFERS
    function automatic transfer_t random_transfer();
      int e = below(ENGINES);
      int pick = below(100);
      int quarter;
      logic [1:0] left;
      logic [1:0] right;
      transfer_t transfer;
      if (pick < 14) begin
        transfer = make_stage_data(e, below(2), below(2), random_word());
      end else if (pick < 26) begin
        transfer = make_stage_sib(e, below(4), random_word());
      end else if (pick < 32) begin
        transfer = make_hold(e, random_word());
      end else if (pick < 37) begin
        transfer = make_swap(e);
      end else if (pick < 55) begin
        quarter = below(4);
        for (int q = 3; q >= 0; q--) begin
          if (!buffer_ok[e][q] && below(4) != 0) quarter = q;
        end
        transfer = make_load(e, quarter, below(2));
      end else if (pick < 67) begin
        transfer = make_block(e, !own_ok[e] || below(4) == 0, below(5) == 0);
      end else if (pick < 84) begin
        random_operands(left, right);
        transfer = make_node(e, left, right, below(4), 1'b0, 3'(below(8)), random_word());
        if (left == SRC_STAGED || right == SRC_STAGED) transfer.echo = 1'(below(2));
      end else begin
        transfer = make_pass(e, 2'(below(4)), below(4), 3'(below(8)), random_word());
      end
      return transfer;
    endfunction

    function automatic transfer_t engine_transfer(int e);
      int pick = below(100);
      logic [1:0] left;
      logic [1:0] right;
      transfer_t transfer;
      if (pick < 35) begin
        transfer = make_block(e, !own_ok[e] || below(4) == 0, below(4) == 0);
      end else if (pick < 75) begin
        random_operands(left, right);
        transfer = make_node(e, left, right, below(4), 1'b0, 3'(below(8)), random_word());
        if (left == SRC_STAGED || right == SRC_STAGED) transfer.echo = 1'(below(2));
      end else if (pick < 90) begin
        transfer = make_swap(e);
      end else begin
        transfer = make_pass(e, SRC_OWN, 0, 3'(below(8)), '0);
      end
      return transfer;
    endfunction

    // Transfers that keep an engine busy are tried first on an idle engine, because stage,
    // hold and pass transfers are nearly always legal and would crowd them out.
    function automatic bit pick_transfer(int activity, output transfer_t transfer);
      int e = below(ENGINES);
      if (below(100) >= activity) return 1'b0;
      if (now >= node_until[e] && below(3) == 0) begin
        for (int q = 0; q < 4; q++) begin
          transfer = make_load(e, q, below(2));
          if (!buffer_ok[e][q] && legal(transfer)) return 1'b1;
        end
      end
      if (now >= busy_until[e] && below(2) == 0) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          transfer = engine_transfer(e);
          if (legal(transfer)) return 1'b1;
        end
      end
      for (int attempt = 0; attempt < 16; attempt++) begin
        transfer = random_transfer();
        if (legal(transfer)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // SUMMARY
    function automatic void summary();
      if (nodes_seen == 0) begin
        report_error("no node result was seen");
        latency_max = 0;
        foreach (expected[i]) begin
          if (expected[i].node && now - expected[i].issued > latency_max) latency_max = now - expected[i].issued;
        end
      end
      $display("transfers %0d (stage data %0d, stage sib %0d, hold %0d, swap %0d, load %0d, block %0d of which %0d with data, node %0d with %0d echoes, pass %0d), results %0d, cycles %0d",
               issued_count, kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4],
               kind_count[5], data_blocks, kind_count[6], echoes, kind_count[7], results_seen, now);
      $display("FIGURE node_latency_cycles %0d", latency_max);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
    endfunction

    function new(int seed);
      random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'hbf58476d1ce4e5b9);
      for (int i = 0; i < 8; i++) void'(next_random());
      literal_rules = 1'b0;
      trace = $test$plusargs("trace");
      errors = 0;
      results_seen = 0;
      nodes_seen = 0;
      latency_max = 0;
      issued_count = 0;
      for (int kind = 0; kind < 8; kind++) kind_count[kind] = 0;
      data_blocks = 0;
      echoes = 0;
      expected.delete();
      reserved.delete();
      now = 0;
      forget_state();
    endfunction

  endclass

  lane_model model;

  // CYCLES
  task automatic finish_run();
    model.summary();
    $finish;
  endtask

  task automatic begin_cycle();
    @(negedge clk);
    model.now++;
    rst_n = 1'b1;
    if (checks_on) model.check(res_valid, res_engine, res_tag, res_digest);
    if (model.errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", model.errors);
      finish_run();
    end
    if (model.now >= cycle_limit) begin
      model.report_error("watchdog: run did not finish");
      finish_run();
    end
  endtask

  task automatic put(bit valid, transfer_t transfer);
    bus_t pins;
    pins = model.bus(valid, transfer);
    job_valid = pins.valid;
    job_kind = pins.kind;
    job_engine = pins.engine;
    job_entry = pins.entry;
    job_beat = pins.beat;
    job_left = pins.left;
    job_right = pins.right;
    job_first = pins.first;
    job_pad = pins.pad;
    job_echo = pins.echo;
    job_tag = pins.tag;
    job_epoch = pins.epoch;
    job_level = pins.level;
    job_index = pins.index;
    job_data = pins.data;
    scan_in = pins.scan_in;
  endtask

  task automatic issue(transfer_t transfer);
    model.issue(transfer);
    put(1'b1, transfer);
  endtask

  task automatic idle();
    put(1'b0, make_transfer(JOB_STAGE_DATA, 0));
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      begin_cycle();
      idle();
    end
  endtask

  task automatic reset_lane(int length);
    for (int i = 0; i < length; i++) begin
      begin_cycle();
      rst_n = 1'b0;
      if (i == 0) model.reset_seen();
      put(1'(model.below(2)), make_transfer(3'(model.below(8)), model.below(ENGINES)));
    end
  endtask

  task automatic drain();
    int waited = 0;
    while (model.expected.size() > 0 && waited < LAT_NODE + LATE_WINDOW) begin
      begin_cycle();
      idle();
      waited++;
    end
    idle_cycles(LAT_NODE + 16);
  endtask

  // SCRIPTS
  // Directed sequences are written as scripts and played by one task, because the simulator
  // copies a task into every place that calls it and the build grew with each sequence.
  typedef struct {
    transfer_t transfer;
    bit        asap;       // wait until legal, else issue in the next cycle
    int        idle;       // idle cycles instead of a transfer
    bit        mark;
    int        gap;        // must issue exactly this many cycles after the last mark
  } step_t;

  step_t script [$];

  function automatic void step(transfer_t transfer, bit asap);
    step_t entry;
    entry.transfer = transfer;
    entry.asap = asap;
    entry.idle = 0;
    entry.mark = 1'b0;
    entry.gap = 0;
    script.push_back(entry);
  endfunction

  function automatic void step_next(transfer_t transfer);
    step(transfer, 1'b0);
  endfunction

  function automatic void step_asap(transfer_t transfer);
    step(transfer, 1'b1);
  endfunction

  function automatic void step_idle(int count);
    step(make_transfer(JOB_STAGE_DATA, 0), 1'b0);
    script[script.size() - 1].idle = count;
  endfunction

  function automatic void mark_last();
    script[script.size() - 1].mark = 1'b1;
  endfunction

  function automatic void gap_last(int cycles);
    script[script.size() - 1].gap = cycles;
  endfunction

  task automatic run_script();
    step_t entry;
    longint marked = 0;
    int waited;
    while (script.size() > 0) begin
      entry = script.pop_front();
      if (entry.idle > 0) begin
        idle_cycles(entry.idle);
        continue;
      end
      waited = 0;
      forever begin
        begin_cycle();
        if (!entry.asap || model.legal(entry.transfer)) break;
        idle();
        waited++;
        if (waited == 1000) model.report_error($sformatf("testbench cannot issue %s: %s", describe(entry.transfer), model.refusal));
      end
      if (entry.gap > 0 && model.now != marked + entry.gap) begin
        model.report_error($sformatf("testbench issued %s %0d cycles after the mark, not %0d",
                                     describe(entry.transfer), model.now - marked, entry.gap));
      end
      issue(entry.transfer);
      if (entry.mark) marked = model.now;
    end
  endtask

  // PLANS
  // Each engine runs its plan in order. Among the engines whose next transfer is legal,
  // a tight block goes first, then blocks and nodes, then everything else in turn.
  // Sized by the range of job_engine rather than ENGINES. With a size that is not a power of
  // two, the simulator appended to a copy of the indexed queue and the plans were lost.
  item_t plan [8][$];

  function automatic item_t make_item(transfer_t transfer);
    item_t item;
    item.transfer = transfer;
    item.tight = 1'b0;
    item.check_own = 1'b0;
    item.own_value = '0;
    return item;
  endfunction

  function automatic int rank(item_t item);
    if (item.tight) return 3;
    if (item.transfer.kind == JOB_BLOCK || item.transfer.kind == JOB_NODE) return 2;
    return 1;
  endfunction

  function automatic bit plans_left();
    for (int e = 0; e < ENGINES; e++) begin
      if (plan[e].size() > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_plans();
    int start = 0;
    int chosen;
    int best;
    int stalled = 0;
    item_t item;
    while (plans_left()) begin
      begin_cycle();
      chosen = -1;
      best = 0;
      for (int n = 0; n < ENGINES; n++) begin
        int e = (start + n) % ENGINES;
        if (plan[e].size() > 0 && rank(plan[e][0]) > best && model.legal(plan[e][0].transfer)) begin
          best = rank(plan[e][0]);
          chosen = e;
        end
      end
      if (chosen < 0) begin
        idle();
        stalled++;
        if (stalled == 1000) begin
          for (int e = 0; e < ENGINES; e++) begin
            if (plan[e].size() > 0 && !model.legal(plan[e][0].transfer)) begin
              model.report_error($sformatf("testbench plan is stuck at %s: %s", describe(plan[e][0].transfer), model.refusal));
            end
          end
        end
      end else begin
        stalled = 0;
        item = plan[chosen].pop_front();
        if (item.tight && model.now != model.last_block[chosen] + BLOCK_CYCLES) begin
          model.report_error($sformatf("testbench missed the block spacing on engine %0d: %0d cycles", chosen,
                                       model.now - model.last_block[chosen]));
        end
        if (item.check_own && model.own[chosen] != item.own_value) begin
          model.report_error($sformatf("model own digest of engine %0d disagrees with the reference digest", chosen));
        end
        issue(item.transfer);
        start = chosen + 1;
      end
    end
  endtask

  function automatic void add(int engine, transfer_t transfer);
    plan[engine].push_back(make_item(transfer));
  endfunction

  // TEST LEAF
  // Stage data is double buffered: chunk k + 1 is staged before block k and loaded right
  // after it, while block k is compressed.
  function automatic void add_leaf(int engine, logic [255:0] beats [128]);
    item_t item;
    for (int k = 0; k < 2; k++) begin
      add(engine, make_stage_data(engine, k, 0, beats[2 * k]));
      add(engine, make_stage_data(engine, k, 1, beats[2 * k + 1]));
      if (k == 0) begin
        for (int q = 0; q < 4; q++) add(engine, make_load(engine, q, 0));
      end
    end
    for (int k = 0; k < 64; k++) begin
      item = make_item(make_block(engine, k == 0, 1'b0));
      item.tight = k > 0;
      plan[engine].push_back(item);
      if (k + 1 < 64) begin
        for (int q = 0; q < 4; q++) add(engine, make_load(engine, q, (k + 1) % 2));
      end
      if (k + 2 < 64) begin
        add(engine, make_stage_data(engine, k % 2, 0, beats[2 * k + 4]));
        add(engine, make_stage_data(engine, k % 2, 1, beats[2 * k + 5]));
      end
    end
    item = make_item(make_block(engine, 1'b0, 1'b1));
    item.tight = 1'b1;
    plan[engine].push_back(item);
    item = make_item(make_pass(engine, SRC_OWN, 0, TAG_LEAF, '0));
    item.check_own = 1'b1;
    item.own_value = model.reference_leaf(beats);
    plan[engine].push_back(item);
  endfunction

  function automatic void plan_leaf();
    logic [255:0] beats [128];
    for (int leaf = 0; leaf < 2; leaf++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int b = 0; b < 128; b++) beats[b] = (leaf == 0 && e == 0) ? '0 : model.random_word();
        add_leaf(e, beats);
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      add(e, make_node(e, SRC_OWN, SRC_DATA, 0, 1'b0, TAG_NODE, model.random_word()));
      add(e, make_pass(e, SRC_OWN, 0, TAG_LEAF, '0));
    end
  endfunction

  // TEST NODE
  function automatic void plan_node();
    int index = 0;
    int e;
    for (e = 0; e < ENGINES; e++) begin
      add(e, make_hold(e, model.random_word()));
      add(e, make_block(e, 1'b1, 1'b1));
      for (int entry = 0; entry < 4; entry++) add(e, make_stage_sib(e, entry, model.random_word()));
    end

    // every operand pair, with and without echo
    for (int left = 0; left < 4; left++) begin
      for (int right = 0; right < 4; right++) begin
        for (int echo = 0; echo < 2; echo++) begin
          if (left == SRC_STAGED && right == SRC_STAGED) continue;
          if (echo == 1 && left != SRC_STAGED && right != SRC_STAGED) continue;
          e = index % ENGINES;
          add(e, make_node(e, 2'(left), 2'(right), index % 4, 1'(echo), 3'(index), model.random_word()));
          if (left == SRC_STAGED || right == SRC_STAGED) add(e, make_stage_sib(e, index % 4, model.random_word()));
          if (left == SRC_HELD || right == SRC_HELD) add(e, make_hold(e, model.random_word()));
          index++;
        end
      end
    end

    // chains through own
    for (int link = 0; link < 4; link++) begin
      for (e = 0; e < ENGINES; e++) begin
        if ((link + e) % 2 == 0) begin
          add(e, make_node(e, SRC_OWN, SRC_STAGED, link, 1'b1, TAG_OLD_PATH, '0));
        end else begin
          add(e, make_node(e, SRC_STAGED, SRC_OWN, link, 1'b0, TAG_NEW_PATH, '0));
        end
      end
    end
    for (e = 0; e < ENGINES; e++) add(e, make_pass(e, SRC_OWN, 0, TAG_ROOT, '0));
  endfunction

  // TEST PASS
  function automatic void script_setup();
    for (int e = 0; e < ENGINES; e++) begin
      step_asap(make_hold(e, model.random_word()));
      step_asap(make_block(e, 1'b1, 1'b1));
      for (int entry = 0; entry < 4; entry++) step_asap(make_stage_sib(e, entry, model.random_word()));
    end
    step_idle(BLOCK_CYCLES);
  endfunction

  function automatic void script_pass();
    script_setup();

    // a block or a hold right after a swap sees the swapped registers
    for (int e = 0; e < ENGINES; e++) begin
      step_asap(make_swap(e));
      step_next(make_block(e, 1'b0, 1'b1));
      step_asap(make_pass(e, SRC_OWN, 0, TAG_LEAF, '0));
      step_asap(make_swap(e));
      step_next(make_hold(e, model.random_word()));
      step_next(make_pass(e, SRC_HELD, 0, TAG_PIN_RIGHT, '0));
      step_asap(make_pass(e, SRC_OWN, 0, TAG_ROOT, '0));
    end

    // each source on each engine
    for (int e = 0; e < ENGINES; e++) begin
      step_asap(make_pass(e, SRC_OWN, 0, 3'(e), '0));
      step_next(make_pass(e, SRC_HELD, 0, 3'(e + 1), '0));
      step_next(make_pass(e, SRC_DATA, 0, 3'(e + 2), model.random_word()));
      for (int entry = 0; entry < 4; entry++) begin
        step_next(make_pass(e, SRC_STAGED, entry, 3'(entry + 4), '0));
        step_idle(1);
      end
    end
    for (int e = 0; e < ENGINES; e++) step_next(make_pass(e, SRC_DATA, 0, TAG_ECHO, model.random_word()));
    for (int e = 0; e < ENGINES; e++) step_next(make_pass(e, SRC_HELD, 0, TAG_PIN_RIGHT, '0));
    for (int e = 0; e < ENGINES; e++) begin
      step_next(make_pass(e, SRC_STAGED, 3 - e, TAG_PIN_CHECK, '0));
      step_idle(1);
    end

    // swap exchanges own and held
    for (int e = 0; e < ENGINES; e++) begin
      step_asap(make_hold(e, model.random_word()));
      step_asap(make_swap(e));
      step_next(make_pass(e, SRC_OWN, 0, TAG_OLD_PATH, '0));
      step_asap(make_pass(e, SRC_HELD, 0, TAG_NEW_PATH, '0));
      step_asap(make_swap(e));
      step_next(make_pass(e, SRC_HELD, 0, TAG_OLD_PATH, '0));
      step_asap(make_pass(e, SRC_OWN, 0, TAG_NEW_PATH, '0));
    end

    // hold is seen by the next cycle, and a pass keeps the value it read
    for (int e = 0; e < ENGINES; e++) begin
      step_asap(make_hold(e, model.random_word()));
      step_next(make_pass(e, SRC_HELD, 0, 3'(e), '0));
      mark_last();
      step_asap(make_hold(e, model.random_word()));
      gap_last(HELD_READ_CYCLES + 1);
      step_next(make_pass(e, SRC_HELD, 0, 3'(e + 4), '0));
    end

    // results of a block and a node are seen by the first transfer allowed after them
    for (int e = 0; e < ENGINES; e++) begin
      step_asap(make_block(e, 1'b0, 1'b1));
      mark_last();
      step_asap(make_hold(e, model.random_word()));
      step_asap(make_swap(e));
      gap_last(BLOCK_CYCLES);
      step_next(make_pass(e, SRC_HELD, 0, TAG_LEAF, '0));
      step_next(make_pass(e, SRC_OWN, 0, TAG_LEAF, '0));
      step_asap(make_swap(e));
      step_next(make_node(e, SRC_OWN, SRC_HELD, 0, 1'b0, TAG_NODE, '0));
      mark_last();
      step_asap(make_pass(e, SRC_OWN, 0, TAG_ROOT, '0));
      gap_last(LAT_NODE);
      step_next(make_block(e, 1'b0, 1'b1));
      mark_last();
      step_asap(make_pass(e, SRC_OWN, 0, TAG_ROOT, '0));
      gap_last(BLOCK_CYCLES);
    end
  endfunction

  // TEST CORNERS
  // Sequences that only the rules as the interface note states them allow.
  function automatic void script_corners();
    model.literal_rules = 1'b1;
    script_setup();

    // swap right after a pass of own or held
    for (int e = 0; e < ENGINES; e++) begin
      step_next(make_pass(e, SRC_OWN, 0, TAG_LEAF, '0));
      step_next(make_swap(e));
      step_next(make_pass(e, SRC_OWN, 0, TAG_OLD_PATH, '0));
      step_next(make_pass(e, SRC_HELD, 0, TAG_NEW_PATH, '0));
      for (int gap = 1; gap <= 3; gap++) begin
        step_asap(make_pass(e, SRC_HELD, 0, 3'(gap), '0));
        if (gap > 1) step_idle(gap - 1);
        step_next(make_swap(e));
        step_next(make_pass(e, SRC_OWN, 0, 3'(gap + 4), '0));
      end
    end

    // loads before a node and during it, used by the block after it
    for (int e = 0; e < ENGINES; e++) begin
      step_asap(make_stage_data(e, 0, 0, model.random_word()));
      step_asap(make_stage_data(e, 0, 1, model.random_word()));
      step_asap(make_stage_data(e, 1, 0, model.random_word()));
      step_asap(make_stage_data(e, 1, 1, model.random_word()));
      step_asap(make_load(e, 0, 0));
      step_asap(make_load(e, 1, 0));
      step_asap(make_node(e, SRC_DATA, SRC_OWN, 0, 1'b0, TAG_NODE, model.random_word()));
      step_idle(8);
      step_asap(make_load(e, 2, 1));
      step_asap(make_load(e, 3, 1));
      step_asap(make_block(e, 1'b0, 1'b0));
      step_asap(make_pass(e, SRC_OWN, 0, TAG_LEAF, '0));
    end
  endfunction

  // TEST RANDOM
  task automatic random_traffic(int cycles, int activity);
    transfer_t transfer;
    repeat (cycles) begin
      begin_cycle();
      if (model.pick_transfer(activity, transfer)) issue(transfer);
      else idle();
    end
  endtask

  // TEST RESET
  // Each reset hits traffic with results about to leave. The first cycles after it carry
  // transfers to engines that were busy before it.
  function automatic bit make_busy(int engine, output transfer_t transfer);
    transfer = make_node(engine, SRC_DATA, SRC_DATA, 0, 1'b0, TAG_NODE, model.random_word());
    if (model.legal(transfer)) return 1'b1;
    transfer = make_pass(engine, SRC_DATA, 0, TAG_ECHO, model.random_word());
    return model.legal(transfer);
  endfunction

  function automatic void script_after_reset(int round);
    step_next(make_node(0, SRC_DATA, SRC_DATA, 0, 1'b0, TAG_NODE, model.random_word()));
    step_next(make_pass(1, SRC_DATA, 0, TAG_ECHO, model.random_word()));
    step_next(make_stage_sib(1, round % 4, model.random_word()));
    step_next(make_hold(1, model.random_word()));
    step_next(make_node(1, SRC_STAGED, SRC_HELD, round % 4, 1'b1, TAG_PIN_CHECK, model.random_word()));
    if (ENGINES > 2) step_next(make_block(2, 1'b1, 1'b1));
  endfunction

  task automatic test_reset();
    transfer_t transfer;
    int engine;
    for (int round = 0; round < reset_rounds; round++) begin
      random_traffic(400 + model.below(400), 90);
      engine = 0;
      while (engine < ENGINES) begin
        begin_cycle();
        if (make_busy(engine, transfer)) issue(transfer);
        else idle();
        engine++;
      end
      for (int waited = 0; waited < 200 && !model.result_soon(4, 5); waited++) random_traffic(1, 90);
      reset_lane(RESET_CYCLES + model.below(4));
      script_after_reset(round);
      run_script();
    end
    random_traffic(600, 90);
  endtask

  // CLOCK AND WATCHDOG
  // The high phase is cut to whole picoseconds and the low phase takes the rest, so that
  // rounding to the time precision does not lengthen the period.
  initial begin
    real high_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #((period_ns - high_ns) * 1ns) clk = 1'b1;
        #(high_ns * 1ns) clk = 1'b0;
      end
    join_none
    #(50000.0 * period_ns * 1ns);
    $display("ERROR: watchdog: the clock or the testbench stopped");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new(seed);
    for (int e = 0; e < 8; e++) plan[e].delete();
    script.delete();
    cycle_limit = 40000;
    reset_rounds = 4;
    checks_on = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    idle();
    $display("test %s seed %0d", test, seed);

    // Outputs are judged once the reset has had two cycles to act.
    repeat (2) begin
      @(negedge clk);
      model.now++;
      rst_n = 1'b0;
      idle();
    end
    checks_on = 1'b1;
    reset_lane(RESET_CYCLES);

    case (test)
      "leaf": plan_leaf();
      "node": plan_node();
      "pass": script_pass();
      "corners": script_corners();
      "random", "reset": ;
      default: model.report_error($sformatf("no test named %s", test));
    endcase
    run_plans();
    run_script();
    if (test == "random") random_traffic(6000, 85);
    if (test == "reset") test_reset();
    drain();
    finish_run();
  end

endmodule
