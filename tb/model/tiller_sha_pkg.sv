// SHA-256 compression and the tree's leaf and node digests, for the testbenches.
package tiller_sha_pkg;

  // ROUND CONSTANTS
  localparam logic [31:0] ROUND_K [64] = '{
    32'h428a2f98, 32'h71374491, 32'hb5c0fbcf, 32'he9b5dba5, 32'h3956c25b, 32'h59f111f1, 32'h923f82a4, 32'hab1c5ed5,
    32'hd807aa98, 32'h12835b01, 32'h243185be, 32'h550c7dc3, 32'h72be5d74, 32'h80deb1fe, 32'h9bdc06a7, 32'hc19bf174,
    32'he49b69c1, 32'hefbe4786, 32'h0fc19dc6, 32'h240ca1cc, 32'h2de92c6f, 32'h4a7484aa, 32'h5cb0a9dc, 32'h76f988da,
    32'h983e5152, 32'ha831c66d, 32'hb00327c8, 32'hbf597fc7, 32'hc6e00bf3, 32'hd5a79147, 32'h06ca6351, 32'h14292967,
    32'h27b70a85, 32'h2e1b2138, 32'h4d2c6dfc, 32'h53380d13, 32'h650a7354, 32'h766a0abb, 32'h81c2c92e, 32'h92722c85,
    32'ha2bfe8a1, 32'ha81a664b, 32'hc24b8b70, 32'hc76c51a3, 32'hd192e819, 32'hd6990624, 32'hf40e3585, 32'h106aa070,
    32'h19a4c116, 32'h1e376c08, 32'h2748774c, 32'h34b0bcb5, 32'h391c0cb3, 32'h4ed8aa4a, 32'h5b9cca4f, 32'h682e6ff3,
    32'h748f82ee, 32'h78a5636f, 32'h84c87814, 32'h8cc70208, 32'h90befffa, 32'ha4506ceb, 32'hbef9a3f7, 32'hc67178f2
  };

  localparam logic [255:0] INITIAL_HASH = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

  typedef logic [255:0] digest_t;
  typedef logic [511:0] block_t;

  function automatic logic [31:0] rotate_right(logic [31:0] value, int amount);
    return (value >> amount) | (value << (32 - amount));
  endfunction

  // Compression of one 512-bit block (word 0 in bits 511:480) into a chaining
  // value (H0 in bits 255:224). Any chaining value may be given, so that a
  // keyed start can be modelled as well as the standard one.
  function automatic digest_t compress(digest_t chaining, block_t block);
    logic [31:0] schedule [64];
    logic [31:0] state [8];
    logic [31:0] sum1;
    logic [31:0] sum0;
    logic [31:0] choose;
    logic [31:0] majority;
    logic [31:0] temp1;
    logic [31:0] temp2;
    logic [31:0] sigma0;
    logic [31:0] sigma1;
    digest_t result;

    for (int t = 0; t < 16; t++) begin
      schedule[t] = block[511 - 32 * t -: 32];
    end
    for (int t = 16; t < 64; t++) begin
      sigma0 = rotate_right(schedule[t-15], 7) ^ rotate_right(schedule[t-15], 18) ^ (schedule[t-15] >> 3);
      sigma1 = rotate_right(schedule[t-2], 17) ^ rotate_right(schedule[t-2], 19) ^ (schedule[t-2] >> 10);
      schedule[t] = sigma1 + schedule[t-7] + sigma0 + schedule[t-16];
    end

    for (int i = 0; i < 8; i++) begin
      state[i] = chaining[255 - 32 * i -: 32];
    end

    for (int t = 0; t < 64; t++) begin
      sum1 = rotate_right(state[4], 6) ^ rotate_right(state[4], 11) ^ rotate_right(state[4], 25);
      choose = (state[4] & state[5]) ^ (~state[4] & state[6]);
      temp1 = state[7] + sum1 + choose + ROUND_K[t] + schedule[t];
      sum0 = rotate_right(state[0], 2) ^ rotate_right(state[0], 13) ^ rotate_right(state[0], 22);
      majority = (state[0] & state[1]) ^ (state[0] & state[2]) ^ (state[1] & state[2]);
      temp2 = sum0 + majority;
      state[7] = state[6];
      state[6] = state[5];
      state[5] = state[4];
      state[4] = state[3] + temp1;
      state[3] = state[2];
      state[2] = state[1];
      state[1] = state[0];
      state[0] = temp1 + temp2;
    end

    for (int i = 0; i < 8; i++) begin
      result[255 - 32 * i -: 32] = chaining[255 - 32 * i -: 32] + state[i];
    end
    return result;
  endfunction

  // Padding block of a message of whole blocks, with its length in bits.
  function automatic block_t padding_block(longint unsigned length_bits);
    block_t block;
    block = '0;
    block[511] = 1'b1;
    block[63:0] = length_bits;
    return block;
  endfunction

  // Leaf digest of a 4096-byte block given as 128 beats of 32 bytes, each
  // with its first byte in bits 255:248.
  function automatic digest_t leaf_digest(logic [255:0] beats [128]);
    digest_t chaining;
    chaining = INITIAL_HASH;
    for (int chunk = 0; chunk < 64; chunk++) begin
      chaining = compress(chaining, {beats[2 * chunk], beats[2 * chunk + 1]});
    end
    return compress(chaining, padding_block(64'd32768));
  endfunction

  // Node digest: SHA-256 of the left child's digest followed by the right's.
  function automatic digest_t node_digest(digest_t left, digest_t right);
    return compress(compress(INITIAL_HASH, {left, right}), padding_block(64'd512));
  endfunction

  // Digest of a short message (up to 55 bytes, first byte in bits 511:504),
  // for the FIPS 180-4 examples.
  function automatic digest_t short_digest(block_t message, int length_bytes);
    block_t block;
    block = message;
    block[511 - 8 * length_bytes] = 1'b1;
    block[63:0] = 64'(8 * length_bytes);
    return compress(INITIAL_HASH, block);
  endfunction

endpackage
