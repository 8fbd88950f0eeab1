// Shifts a pseudo-random pattern through every scan chain and compares what leaves it.
module scan_shift_check #(
  parameter string LEVEL = ""
) (
  input  logic       clk,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out
);

  `include "scan_chains.svh"

  localparam int EXTRA_CYCLES = 200;   // bits compared on the longest chain

  // PATTERN
  // One 32-bit Galois LFSR a chain, each from its own seed.
  bit [31:0] lfsr [CHAINS];
  bit        pattern [CHAINS][$];

  function automatic bit [31:0] advance(bit [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  // SHIFT AND COMPARE
  // In cycle c a chain's output holds the bit driven in cycle c - length,
  // inverted once for every QN stage and inverter on the way.
  int longest;
  int cycles;
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  bit failed;
  int total;
  string figures;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    cycles = longest + EXTRA_CYCLES;

    scan_in = '0;
    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'h1D872B41 + 32'h9E3779B9 * (chain + 1);
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("chain %0d: cycle %0d gave %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain]);
            end
            errors[chain]++;
          end
        end
        lfsr[chain] = advance(lfsr[chain]);
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // VERDICT
    failed = 0;
    total = 0;
    figures = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      figures = {figures, $sformatf("%s%0d", chain == 0 ? "" : " ", CHAIN_LENGTH[chain])};
      total += compared[chain];
      if (errors[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
        failed = 1;
        $display("FAIL scan shift %s: chain %0d of length %0d, %0d of %0d bits wrong, first at cycle %0d",
                 LEVEL, chain, CHAIN_LENGTH[chain], errors[chain], compared[chain], first_error[chain]);
      end
    end
    if (failed) begin
      $error("scan shift %s failed", LEVEL);
    end else begin
      $display("PASS scan shift %s: %0d chains of %s flops (%0d scan flops), %0d shift cycles, %0d bits out, none wrong",
               LEVEL, CHAINS, figures, SCAN_FLOPS, cycles, total);
    end
    $finish;
  end

endmodule
