// ============================================================
// tb_scan_shift.sv   shift test through every scan chain
// ============================================================

module tb_scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD_NS   = 10.0;
  localparam int  ALTERNATING = 64;
  localparam int  WALKING     = 256;
  localparam int  WORD        = 16;

  // ==========================================================
  // Design under test
  // ==========================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tri_valid = 1'b0;
  logic [191:0] tri_data = '0;
  logic         tri_ready;
  logic         quad_valid;
  logic [63:0]  quad_data;
  logic         quad_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  milos_rast dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tri_valid  (tri_valid),
    .tri_data   (tri_data),
    .tri_ready  (tri_ready),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_ready (quad_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================
  // Patterns
  // ==========================================================

  // Each chain gets alternating bits, then a one walking through 16-bit
  // words, then a 32-bit LFSR sequence seeded by the chain number, so that
  // a chain of the wrong length or fed from another chain cannot match.
  int longest;
  int pattern_length;
  int cycles;
  bit pattern [CHAINS][];

  function automatic void build_patterns();
    bit [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_length];
      lfsr = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int t = 0; t < pattern_length; t++) begin
        if (t < ALTERNATING) begin
          pattern[chain][t] = (t + chain) % 2;
        end else if (t < ALTERNATING + WALKING) begin
          pattern[chain][t] = ((t - ALTERNATING) % WORD) == (((t - ALTERNATING) / WORD + chain) % WORD);
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[chain][t] = lfsr[0];
        end
      end
    end
  endfunction

  // ==========================================================
  // Shift and compare
  // ==========================================================

  logic observed [CHAINS][];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   first_known [CHAINS];
  int   failed_chains;
  int   checked;
  int   length;
  bit   inverted;

  function automatic bit expected(int chain, int cycle);
    return pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
  endfunction

  // The shift that explains what a failing chain gave back, or -1.
  function automatic int measured_length(int chain, output bit inverted);
    for (int length = 1; length < cycles; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1;
        int compared = 0;
        for (int cycle = length; cycle < cycles && cycle - length < pattern_length; cycle++) begin
          compared++;
          if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ polarity[0])) begin
            fits = 0;
            break;
          end
        end
        if (fits && compared > ALTERNATING + WALKING) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  initial begin
    if (CHAINS != $bits(scan_in)) begin
      $fatal(1, "scan_shift: %0d chains in the chain table, %0d scan inputs", CHAINS, $bits(scan_in));
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    pattern_length = longest + ALTERNATING + WALKING;
    cycles = longest + pattern_length;
    build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain] = new[cycles];
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_known[chain] = -1;
    end

    // Inputs change a quarter period after the rising edge, and the
    // outputs of the cycle are sampled there before the change.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (cycle >= CHAIN_LENGTH[chain] && cycle - CHAIN_LENGTH[chain] < pattern_length) begin
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          if (scan_out[chain] !== expected(chain, cycle)) mismatches[chain]++;
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
    end

    // report by chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = cycles - CHAIN_LENGTH[chain];
      if (checked > pattern_length) checked = pattern_length;
      if (mismatches[chain] == 0 && checked == pattern_length) begin
        $display("scan_shift: chain %0d  length %0d  %s  %0d bits returned exactly, known from cycle %0d",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting", checked,
                 first_known[chain]);
      end else begin
        length = measured_length(chain, inverted);
        failed_chains++;
        $error("scan_shift: chain %0d  length %0d  %s  %0d of %0d bits wrong, %0d unknown", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
               mismatches[chain], checked, unknowns[chain]);
        if (length > 0) begin
          $display("scan_shift: chain %0d  behaves as %0d stages, %s", chain, length,
                   inverted ? "inverting" : "non-inverting");
        end else begin
          $display("scan_shift: chain %0d  matches no chain length", chain);
        end
      end
    end
    if (failed_chains == 0) begin
      $display("scan_shift: PASS  %0d chains, %0d shift cycles, pattern of %0d bits", CHAINS, cycles, pattern_length);
    end else begin
      $display("scan_shift: FAIL  %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
