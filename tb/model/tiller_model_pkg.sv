// Transaction-level reference model of tiller_top for the top-level testbench.
package tiller_model_pkg;
  import tiller_pkg::*;
  import tiller_sha_pkg::*;

  // ITEM KINDS BEYOND THE JOB KINDS
  localparam int KIND_CONFIG = 4;
  localparam int KIND_FLUSH = 5;
  localparam int KIND_DISCARD = 6;                // packet that the block takes and drops

  // EXPECTED PASS BIT
  localparam int EXPECT_FAIL = 0;
  localparam int EXPECT_PASS = 1;
  localparam int EXPECT_EITHER = 2;

  // NODE CACHE LINE STATE
  localparam int LINE_ABSENT = 0;
  localparam int LINE_VALID = 1;
  localparam int LINE_PENDING = 2;
  localparam int LINE_UNKNOWN = 3;                // present or not, depending on timing

  localparam int CACHE_SETS = 128;

  typedef logic [255:0] block_beats_t [128];

  typedef struct packed {
    logic [1:0]   kind;                           // MSG_*
    logic [4:0]   slot;
    logic [1:0]   job_kind;
    logic [1:0]   pass;                           // EXPECT_* in an expected message
    logic [11:0]  index;
    logic [3:0]   level;
    logic [12:0]  node;
    logic [255:0] digest;
  } message_t;

  // MESSAGE HELPERS
  function automatic message_t verdict_message(int slot, int job_kind, int pass, int index);
    message_t message;
    message = '0;
    message.kind = MSG_VERDICT;
    message.slot = 5'(slot);
    message.job_kind = 2'(job_kind);
    message.pass = 2'(pass);
    message.index = 12'(index);
    return message;
  endfunction

  function automatic message_t release_message(int slot);
    message_t message;
    message = '0;
    message.kind = MSG_RELEASE;
    message.slot = 5'(slot);
    return message;
  endfunction

  function automatic message_t write_back_message(int level, int node, digest_t digest);
    message_t message;
    message = '0;
    message.kind = MSG_WRITE_BACK;
    message.level = 4'(level);
    message.node = 13'(node);
    message.digest = digest;
    return message;
  endfunction

  function automatic message_t flush_done_message();
    message_t message;
    message = '0;
    message.kind = MSG_FLUSH_DONE;
    return message;
  endfunction

  function automatic string message_text(message_t message);
    case (message.kind)
      MSG_VERDICT: return $sformatf("verdict slot %0d kind %0d %s index %0d", message.slot, message.job_kind,
                                    message.pass == EXPECT_PASS ? "PASS" : message.pass == EXPECT_FAIL ? "FAIL" : "PASS/FAIL",
                                    message.index);
      MSG_WRITE_BACK: return $sformatf("write-back level %0d node %0d digest %h", message.level, message.node,
                                       message.digest);
      MSG_RELEASE: return $sformatf("release slot %0d", message.slot);
      default: return "flush done";
    endcase
  endfunction

  function automatic int level_of(int node);
    int level;
    level = 0;
    while ((node >> (level + 1)) != 0) level++;
    return level;
  endfunction

  // HASHES FROM ANY CHAINING VALUE
  // The standard start uses the package functions directly; another start value
  // stands for the keyed revision's per-epoch chaining value.
  function automatic digest_t hash_node(digest_t start, digest_t left, digest_t right);
    if (start == INITIAL_HASH) return node_digest(left, right);
    return compress(compress(start, {left, right}), padding_block(64'd512));
  endfunction

  function automatic digest_t hash_leaf(digest_t start, block_beats_t beats);
    digest_t chaining;
    if (start == INITIAL_HASH) return leaf_digest(beats);
    chaining = start;
    for (int chunk = 0; chunk < 64; chunk++) begin
      chaining = compress(chaining, {beats[2 * chunk], beats[2 * chunk + 1]});
    end
    return compress(chaining, padding_block(64'd32768));
  endfunction

  // PSEUDO-RANDOM DATA
  function automatic logic [63:0] mix64(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [255:0] random_word(logic [63:0] seed, logic [63:0] tag);
    logic [63:0] base;
    base = mix64(seed ^ mix64(tag));
    return {mix64(base + 64'd1), mix64(base + 64'd2), mix64(base + 64'd3), mix64(base + 64'd4)};
  endfunction

  // Changes a digest in a way that no honest source would.
  function automatic digest_t forge(digest_t digest);
    return digest ^ 256'h00f0_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0001;
  endfunction

  // SELF-TEST OF THE HASH PACKAGE
  // FIPS 180-4 one-block and two-block examples, and two tree-sized messages
  // whose digests come from an independent SHA-256 implementation.
  function automatic int sha_self_test();
    int failures;
    block_t message;
    digest_t digest;
    block_beats_t beats;
    failures = 0;

    message = '0;
    message[511:488] = 24'h616263;
    digest = short_digest(message, 3);
    if (digest !== 256'hba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad) begin
      $display("ERROR: SHA-256 of \"abc\" is %h", digest);
      failures++;
    end

    message = {"abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq", 8'h80, 56'h0};
    digest = compress(compress(INITIAL_HASH, message), {448'h0, 64'd448});
    if (digest !== 256'h248d6a61d20638b8e5c026930c3e6039a33ce45964ff2167f6ecedd419db06c1) begin
      $display("ERROR: SHA-256 of the 448-bit example is %h", digest);
      failures++;
    end

    digest = node_digest('0, '0);
    if (digest !== 256'hf5a5fd42d16a20302798ef6ed309979b43003d2320d9f0e8ea9831a92759fb4b) begin
      $display("ERROR: node digest of two zero children is %h", digest);
      failures++;
    end

    for (int beat = 0; beat < 128; beat++) begin
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        beats[beat][255 - 8 * byte_index -: 8] = 8'((32 * beat + byte_index) % 256);
      end
    end
    digest = leaf_digest(beats);
    if (digest !== 256'hc8f5d0341d54d951a71b136e6e2afcb14d11ed8489a7ae126a8fee0df6ecf193) begin
      $display("ERROR: leaf digest of the counting block is %h", digest);
      failures++;
    end
    if (hash_leaf(INITIAL_HASH ^ 256'h1, beats) == digest) begin
      $display("ERROR: leaf digest ignores its start value");
      failures++;
    end
    return failures;
  endfunction

  // TREE
  // Leaves that a test declares get real blocks; every other leaf gets an opaque
  // digest, because the block never sees its data.
  class tiller_tree;
    int depth;
    logic [63:0] seed;
    digest_t start;
    digest_t node [];                             // heap order, 1 to 2^(depth+1) - 1
    int version [];                               // block version of each leaf, -1 if opaque

    function new(int depth, logic [63:0] seed, int leaves [$], digest_t start = INITIAL_HASH);
      int first;
      this.depth = depth;
      this.seed = seed;
      this.start = start;
      first = 1 << depth;
      node = new[2 * first];
      version = new[first];
      node[0] = '0;
      for (int leaf = 0; leaf < first; leaf++) begin
        version[leaf] = -1;
        node[first + leaf] = random_word(seed, 64'h0a00_0000_0000 + 64'(leaf));
      end
      foreach (leaves[i]) begin
        version[leaves[i]] = 0;
        node[first + leaves[i]] = hash_leaf(start, block(leaves[i], 0));
      end
      for (int index = first - 1; index >= 1; index--) begin
        node[index] = hash_node(start, node[2 * index], node[2 * index + 1]);
      end
    endfunction

    function block_beats_t block(int leaf, int block_version);
      block_beats_t beats;
      for (int beat = 0; beat < 128; beat++) begin
        beats[beat] = random_word(seed, {16'hb10c, 16'(leaf), 16'(block_version), 16'(beat)});
      end
      return beats;
    endfunction

    // A block that is not any version of the leaf.
    function block_beats_t forged_block(int leaf, int block_version);
      block_beats_t beats;
      beats = block(leaf, block_version);
      beats[77] = ~beats[77];
      return beats;
    endfunction

    function digest_t root();
      return node[1];
    endfunction

    function int path_node(int level, int leaf);
      return ((1 << depth) + leaf) >> (depth - level);
    endfunction

    function digest_t sibling(int level, int leaf);
      return node[path_node(level, leaf) ^ 1];
    endfunction

    function digest_t leaf_digest_of(int leaf);
      return node[(1 << depth) + leaf];
    endfunction

    function void set_leaf(int leaf, int block_version, digest_t digest);
      int index;
      index = (1 << depth) + leaf;
      version[leaf] = block_version;
      node[index] = digest;
      while (index > 1) begin
        index = index >> 1;
        node[index] = hash_node(start, node[2 * index], node[2 * index + 1]);
      end
    endfunction
  endclass

  // JOB, CONFIGURATION, FLUSH OR DISCARDED PACKET
  class tiller_job;
    int id;
    int kind;
    int slot;                                     // -1 for packets outside the slots
    int index;                                    // leaf, or pair for a pin fill
    int depth;                                    // D that the node fetch is sized for

    // content, bound when the header is sent
    bit bound;
    block_beats_t beats;
    int version;
    digest_t old_digest;
    digest_t siblings [4];                        // entry k is the sibling at level D - k
    digest_t left;
    digest_t right;
    tiller_tree tree;                             // configuration
    logic [255:0] raw [$];                        // discarded packet beats
    int raw_id;
    int raw_user;
    int command;

    // how the content is spoiled
    bit forge_block;
    bit forge_old;
    bit forge_left;
    bit forge_right;
    int forge_levels;                             // bit L: sibling at level L

    // scheduling
    longint not_before;
    int after_admit [$];
    int after_verdict [$];
    int after_release [$];
    int start_after;                              // job whose header starts the clock of start_offset
    int start_offset;
    int fetch_after_verdict [$];
    int fetch_policy;                             // 0 after the block, 1 right after admission, 2 mid-block
    int fetch_delay;                              // cycles from the header before the node fetch
    int fetch_beat;                               // block beats before a mid-block fetch
    bit pipeline;

    // progress at the ports
    bit header_sent;
    bit header_taken;
    int beats_sent;
    bit fetch_sent;
    bit tail_sent;
    bit sent;
    bit admitted;
    bit lost;
    bit closed;
    bit verdict_seen;
    bit verdict_pass;
    bit released;
    bit done;
    longint header_cycle;
    longint admit_cycle;
    longint verdict_cycle;
    longint release_cycle;

    // expectation
    message_t expected [$];
    bit received [$];
    int position;
    int order;                                    // admission order
    int installs [$];                             // pending lines the job owns
    int compressions;                             // -1 when the path is not determined
    int epoch;
    int barrier;                                  // latest configuration or flush admitted before it
    int earlier [$];                               // jobs still open when a flush or configuration was admitted
    bit undetermined;

    function new(int id, int kind, int slot, int index, int depth);
      this.id = id;
      this.kind = kind;
      this.slot = slot;
      this.index = index;
      this.depth = depth;
      bound = 0;
      version = 0;
      old_digest = '0;
      foreach (siblings[i]) siblings[i] = '0;
      left = '0;
      right = '0;
      tree = null;
      raw_id = 0;
      raw_user = 0;
      command = 0;
      forge_block = 0;
      forge_old = 0;
      forge_left = 0;
      forge_right = 0;
      forge_levels = 0;
      not_before = 0;
      start_after = -1;
      start_offset = 0;
      fetch_policy = 0;
      fetch_delay = 0;
      fetch_beat = 0;
      pipeline = 1;
      header_sent = 0;
      header_taken = 0;
      beats_sent = 0;
      fetch_sent = 0;
      tail_sent = 0;
      sent = 0;
      admitted = 0;
      lost = 0;
      closed = 0;
      verdict_seen = 0;
      verdict_pass = 0;
      released = 0;
      done = 0;
      header_cycle = 0;
      admit_cycle = 0;
      verdict_cycle = 0;
      release_cycle = 0;
      position = 0;
      order = -1;
      compressions = -1;
      epoch = 0;
      barrier = -1;
      undetermined = 0;
    endfunction

    function string name();
      case (kind)
        KIND_VERIFY: return $sformatf("job %0d (verify leaf %0d, slot %0d)", id, index, slot);
        KIND_UPDATE: return $sformatf("job %0d (update leaf %0d, slot %0d)", id, index, slot);
        KIND_PIN_FILL: return $sformatf("job %0d (pin fill pair %0d, slot %0d)", id, index, slot);
        KIND_CONFIG: return $sformatf("configuration %0d", id);
        KIND_FLUSH: return $sformatf("flush %0d", id);
        default: return $sformatf("packet %0d", id);
      endcase
    endfunction
  endclass

  // BLOCK STATE
  class tiller_model;
    int depth;                                    // D as the block holds it
    bit root_valid;
    tiller_tree tree;
    bit pin_valid [256];
    bit pin_known [256];                          // filled since the last configuration, so the pair holds the tree
    bit dirty [512];                              // node index, root included
    int status [4096];                            // cache line of each pair, levels 9 to D
    int owner [4096];
    int waiting [4096];                           // verifies on a pending line without a verdict
    bit any_pass [4096];
    bit any_fail [4096];
    int epoch;
    bit root_in_flush;                            // flush writes the root back even when clean

    function new();
      root_in_flush = 1;
      epoch = 0;
      reset_core();
    endfunction

    function void clear_state();
      foreach (pin_valid[i]) pin_valid[i] = 0;
      foreach (pin_known[i]) pin_known[i] = 0;
      foreach (dirty[i]) dirty[i] = 0;
      foreach (status[i]) status[i] = LINE_ABSENT;
      foreach (owner[i]) owner[i] = -1;
      foreach (waiting[i]) waiting[i] = 0;
      foreach (any_pass[i]) any_pass[i] = 0;
      foreach (any_fail[i]) any_fail[i] = 0;
      epoch++;
    endfunction

    function void reset_core();
      depth = 12;
      root_valid = 0;
      tree = null;
      clear_state();
    endfunction

    function void configure(tiller_tree new_tree);
      tree = new_tree;
      depth = new_tree.depth;
      root_valid = 1;
      clear_state();
    endfunction

    function int pair_at(int level, int leaf);
      return ((1 << depth) + leaf) >> (depth - level + 1);
    endfunction

    // CACHE SETS
    function void mark_set_unknown(int set);
      for (int pair = 256 + set; pair < 4096; pair += CACHE_SETS) begin
        if (status[pair] == LINE_VALID) status[pair] = LINE_UNKNOWN;
      end
    endfunction

    // Install of a pending line for a pair that is absent, as far as the set's
    // contents are known. A way is surely free while fewer than two lines may
    // be present; beyond that only a set of known valid lines is predictable.
    function void install(int pair, tiller_job job);
      int set;
      int present;
      int valid_lines;
      int own_lines;
      int last_valid;
      bit uncertain;
      set = pair % CACHE_SETS;
      present = 0;
      valid_lines = 0;
      own_lines = 0;
      last_valid = -1;
      uncertain = 0;
      for (int other = 256 + set; other < (1 << depth); other += CACHE_SETS) begin
        case (status[other])
          LINE_VALID: begin
            valid_lines++;
            last_valid = other;
            present++;
          end
          LINE_PENDING: begin
            if (owner[other] == job.id) own_lines++;
            else uncertain = 1;
            present++;
          end
          LINE_UNKNOWN: begin
            uncertain = 1;
            present++;
          end
          default: ;
        endcase
      end
      if (present < 2) begin
        claim(pair, job);
      end else if (uncertain) begin
        mark_set_unknown(set);
        status[pair] = LINE_UNKNOWN;
      end else if (own_lines >= 2) begin
        // both ways hold this job's pending lines: no install
      end else if (valid_lines == 1) begin
        status[last_valid] = LINE_ABSENT;
        claim(pair, job);
      end else begin
        mark_set_unknown(set);
        claim(pair, job);
      end
    endfunction

    function void claim(int pair, tiller_job job);
      status[pair] = LINE_PENDING;
      owner[pair] = job.id;
      waiting[pair] = 1;
      any_pass[pair] = 0;
      any_fail[pair] = 0;
      job.installs.push_back(pair);
    endfunction

    // Verifies that meet on a pending line race for it: whichever walks first
    // owns it, so its fate is known only once all of them have a verdict.
    function void contend(int pair, tiller_job job);
      foreach (job.installs[i]) if (job.installs[i] == pair) return;
      waiting[pair]++;
      job.installs.push_back(pair);
    endfunction

    function void maybe_install(int pair);
      mark_set_unknown(pair % CACHE_SETS);
      if (status[pair] == LINE_ABSENT) status[pair] = LINE_UNKNOWN;
    endfunction

    // ADMISSION
    function void admit(tiller_job job);
      job.epoch = epoch;
      job.expected.delete();
      job.position = 0;
      case (job.kind)
        KIND_VERIFY: admit_verify(job);
        KIND_UPDATE: admit_update(job);
        KIND_PIN_FILL: admit_pin_fill(job);
        default: ;
      endcase
    endfunction

    function void admit_verify(tiller_job job);
      digest_t computed [13];
      bit correct [13];
      bit reach_definite;
      bit reach_maybe;
      bit can_pass;
      bit can_fail;
      int compare_level;
      int leaf_node;
      int pair;
      int result;

      leaf_node = (1 << depth) + job.index;
      computed[depth] = hash_leaf(tree_start(), job.beats);
      for (int level = depth; level >= 9; level--) begin
        if (((leaf_node >> (depth - level)) & 1) == 0) begin
          computed[level - 1] = hash_node(tree_start(), computed[level], job.siblings[depth - level]);
        end else begin
          computed[level - 1] = hash_node(tree_start(), job.siblings[depth - level], computed[level]);
        end
      end
      for (int level = 8; level <= depth; level++) begin
        correct[level] = tree != null && root_valid && computed[level] == tree.node[leaf_node >> (depth - level)];
      end

      reach_definite = 1;
      reach_maybe = 0;
      can_pass = 0;
      can_fail = 0;
      compare_level = 8;
      for (int level = depth; level >= 9; level--) begin
        if (!reach_definite && !reach_maybe) break;
        pair = leaf_node >> (depth - level + 1);
        case (status[pair])
          LINE_VALID: begin
            if (correct[level]) can_pass = 1;
            else can_fail = 1;
            if (reach_definite) compare_level = level;
            reach_definite = 0;
            reach_maybe = 0;
          end
          LINE_ABSENT: begin
            if (reach_definite) install(pair, job);
            else maybe_install(pair);
          end
          default: begin
            if (correct[level]) can_pass = 1;
            else can_fail = 1;
            if (status[pair] == LINE_UNKNOWN) mark_set_unknown(pair % CACHE_SETS);
            else contend(pair, job);
            if (reach_definite) begin
              reach_definite = 0;
              reach_maybe = 1;
              compare_level = -1;
            end
          end
        endcase
      end
      if (reach_definite || reach_maybe) begin
        pair = leaf_node >> (depth - 7);
        if (pin_valid[pair] && correct[8]) can_pass = 1;
        else can_fail = 1;
      end

      result = can_pass && can_fail ? EXPECT_EITHER : can_pass ? EXPECT_PASS : EXPECT_FAIL;
      job.compressions = compare_level < 0 ? -1 : 65 + 2 * (depth - compare_level);
      job.expected.push_back(verdict_message(job.slot, KIND_VERIFY, result, job.index));
      job.expected.push_back(release_message(job.slot));
    endfunction

    function void admit_update(tiller_job job);
      digest_t computed;
      digest_t new_leaf;
      int leaf_node;
      int pair;
      bit pass;

      leaf_node = (1 << depth) + job.index;
      computed = job.old_digest;
      for (int level = depth; level >= 9; level--) begin
        if (((leaf_node >> (depth - level)) & 1) == 0) computed = hash_node(tree_start(), computed, job.siblings[depth - level]);
        else computed = hash_node(tree_start(), job.siblings[depth - level], computed);
      end
      pair = leaf_node >> (depth - 7);
      pass = tree != null && root_valid && pin_valid[pair] && computed == tree.node[leaf_node >> (depth - 8)];

      if (pass) begin
        // The new path reads the pinned siblings above level 8. A pair that a
        // failed refill left invalid still holds the tree's nodes, because
        // updates write their pinned nodes whether or not the pair is valid.
        for (int level = 1; level <= 7; level++) begin
          if (!pin_known[leaf_node >> (depth - level + 1)]) job.undetermined = 1;
        end
        new_leaf = hash_leaf(tree_start(), job.beats);
        tree.set_leaf(job.index, job.version, new_leaf);
        for (int level = depth; level >= 9; level--) begin
          job.expected.push_back(write_back_message(level, leaf_node >> (depth - level),
                                                    tree.node[leaf_node >> (depth - level)]));
        end
        for (int level = 0; level <= 8; level++) dirty[leaf_node >> (depth - level)] = 1;
        job.compressions = 65 + 2 * (depth - 8) + 2 * depth;
      end else begin
        job.compressions = 65 + 2 * (depth - 8);
      end
      job.expected.push_back(verdict_message(job.slot, KIND_UPDATE, pass ? EXPECT_PASS : EXPECT_FAIL, job.index));
      job.expected.push_back(release_message(job.slot));
    endfunction

    function void admit_pin_fill(tiller_job job);
      bit parent_valid;
      bit pass;
      parent_valid = job.index == 1 ? root_valid : pin_valid[job.index >> 1];
      pass = tree != null && parent_valid
             && hash_node(tree_start(), job.left, job.right) == tree.node[job.index];
      pin_valid[job.index] = pass;
      if (pass) pin_known[job.index] = 1;
      job.compressions = 2;
      job.expected.push_back(verdict_message(job.slot, KIND_PIN_FILL, pass ? EXPECT_PASS : EXPECT_FAIL, job.index));
      job.expected.push_back(release_message(job.slot));
    endfunction

    function void admit_flush(tiller_job job);
      job.epoch = epoch;
      job.expected.delete();
      job.received.delete();
      job.position = 0;
      for (int index = 1; index < 512; index++) begin
        if (dirty[index] || (index == 1 && root_in_flush)) begin
          job.expected.push_back(write_back_message(level_of(index), index, tree == null ? '0 : tree.node[index]));
          job.received.push_back(0);
        end
        dirty[index] = 0;
      end
      job.expected.push_back(flush_done_message());
      job.received.push_back(0);
    endfunction

    // A verdict settles the job's pending lines.
    function void verdict_seen(tiller_job job, bit pass);
      int pair;
      if (job.epoch != epoch) return;
      foreach (job.installs[i]) begin
        pair = job.installs[i];
        if (status[pair] != LINE_PENDING) continue;
        if (pass) any_pass[pair] = 1;
        else any_fail[pair] = 1;
        waiting[pair]--;
        if (waiting[pair] <= 0) begin
          status[pair] = !any_fail[pair] ? LINE_VALID : !any_pass[pair] ? LINE_ABSENT : LINE_UNKNOWN;
          owner[pair] = -1;
        end
      end
    endfunction

    function digest_t tree_start();
      return tree == null ? INITIAL_HASH : tree.start;
    endfunction
  endclass

endpackage
