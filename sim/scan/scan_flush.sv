// Scan flush of a group of chains: fill, then a marker and a pseudo-random pattern, checked at scan_out.
module scan_flush #(
  parameter int CHAINS = 4,
  parameter int PATTERN_BITS = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths [CHAINS];         // flops found on each chain, -1 when no marker came out
  bit parities [CHAINS];        // scan_out after the fill, which is the parity of the inversions
  int mismatches [CHAINS];
  int shift_cycles = 0;

  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  initial scan_in = '0;

  // A maximal-length 16-bit LFSR, seeded differently for every chain so that
  // two chains that are crossed or shorted show up as mismatches.
  function automatic logic [PATTERN_BITS-1:0] make_pattern(int chain);
    logic [15:0] lfsr;
    logic [PATTERN_BITS-1:0] bits;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
    if (lfsr == '0)
      lfsr = 16'h0001;
    for (int index = 0; index < PATTERN_BITS; index++) begin
      bits[index] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    bits[0] = 1'b1;  // marker
    return bits;
  endfunction

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < 0 || cycle >= PATTERN_BITS)
      return 1'b0;
    return pattern[chain][cycle];
  endfunction

  // Inputs change and outputs are sampled on the falling edge. At falling edge
  // t, scan_out shows what scan_in held N rising edges earlier, inverted once
  // for every flop of a chain of N flops.
  task automatic run(input int max_length, input logic [CHAINS-1:0] clamped);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = make_pattern(chain);
      lengths[chain] = -1;
      mismatches[chain] = 0;
    end

    // Fill
    scan_in = '0;
    for (int cycle = 0; cycle < max_length; cycle++) begin
      @(negedge clk);
      shift_cycles++;
      for (int chain = 0; chain < CHAINS; chain++)
        if (clamped[chain] && scan_out[chain] !== 1'b0)
          mismatches[chain]++;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      parities[chain] = scan_out[chain];

    // Marker and pattern
    for (int cycle = 0; cycle < max_length + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clamped[chain]) begin
          if (scan_out[chain] !== 1'b0)
            mismatches[chain]++;
        end else if (lengths[chain] < 0) begin
          if (scan_out[chain] !== parities[chain])
            lengths[chain] = cycle;
        end
        if (!clamped[chain] && lengths[chain] >= 0
            && scan_out[chain] !== (pattern_bit(chain, cycle - lengths[chain]) ^ parities[chain]))
          mismatches[chain]++;
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(negedge clk);
      shift_cycles++;
    end
    scan_in = '0;
  endtask

endmodule
