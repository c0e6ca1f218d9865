module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 128;
  localparam int LONGEST = max_length();
  localparam int CYCLES = LONGEST + MARGIN;

  logic clk;
  logic reset_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic pattern [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES + 1];

  scan_dut dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // patterns
  // Each chain starts with an alternating run and a walking one, then takes a
  // pseudo-random run of its own, so that a swapped or shortened chain shows.
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        if (bit_index < 16) begin
          pattern[chain][bit_index] = bit_index[0];
        end else if (bit_index < 32) begin
          pattern[chain][bit_index] = (bit_index == 16 + chain % 16);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][bit_index] = state[0];
        end
      end
    end
  endfunction

  // Returns the delay and inversion that explain what a chain gave, or -1.
  function automatic int fitting_delay(int chain, output logic inverted);
    for (int delay = 1; delay <= CYCLES - 32; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit fits = 1;
        for (int cycle = delay; cycle <= CYCLES && fits; cycle++) begin
          if (seen[chain][cycle] !== (pattern[chain][cycle - delay] ^ logic'(parity))) begin
            fits = 0;
          end
        end
        if (fits) begin
          inverted = logic'(parity);
          return delay;
        end
      end
    end
    inverted = 1'bx;
    return -1;
  endfunction

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    automatic int failed_chains = 0;
    reset_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    make_patterns();

    // shift
    // Inputs change and outputs are sampled on the falling edge, half a period
    // away from the capturing edge.
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < CYCLES) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      logic inverted;
      int delay;
      for (int cycle = LENGTH[chain]; cycle <= CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d stages, %0s, %0d bits out as shifted in", chain, LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "not inverting", CYCLES + 1 - LENGTH[chain]);
      end else begin
        failed_chains++;
        delay = fitting_delay(chain, inverted);
        if (delay > 0) begin
          $error("chain %0d: %0d of %0d bits wrong from cycle %0d, expected %0d stages %0s, it behaves as %0d stages %0s",
                 chain, wrong, CYCLES + 1 - LENGTH[chain], first_wrong, LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "not inverting", delay, inverted ? "inverting" : "not inverting");
        end else begin
          $error("chain %0d: %0d of %0d bits wrong from cycle %0d, expected %0d stages %0s, no delay fits",
                 chain, wrong, CYCLES + 1 - LENGTH[chain], first_wrong, LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "not inverting");
        end
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

  // watchdog
  initial begin
    #((CYCLES + 16) * PERIOD_NS * 1.5);
    $error("SCAN SHIFT FAIL: no end after %0d cycles", CYCLES + 16);
    $finish;
  end

endmodule
