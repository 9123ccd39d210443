// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;
  `include "chains.svh"

  localparam real PERIOD = 5.0;

  logic                clk = 1'b0;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

`ifdef TOP_LEVEL
  `DUT dut (
    .scan_clk  (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `DUT dut (
    .core_clk  (clk),
    .rx_clk    (1'b0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // Pick the longest chain and the shift length
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  localparam int MAX_LENGTH = longest();
  localparam int SHIFTS = 2 * MAX_LENGTH + 64;

  // Pattern of each chain, one bit a shift
  logic [CHAINS-1:0] pattern [SHIFTS];
  int                first_known [CHAINS];
  int                mismatches [CHAINS];
  int                compared [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int          failures;

    // Fill each chain's pattern from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      first_known[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    for (int shift = 0; shift < SHIFTS; shift++)
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = lfsr_step(state[chain]);
        pattern[shift][chain] = state[chain][0];
      end
    $display("scan: %0d chains, longest %0d flops, %0d shifts", CHAINS, MAX_LENGTH, SHIFTS);

    // Shift, driving on the falling edge and sampling before the next drive
    scan_in = pattern[0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = shift;
        if (shift >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[shift - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (mismatches[chain] < 5)
              $display("scan: chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                       scan_out[chain], pattern[shift - LENGTH[chain]][chain] ^ INVERT[chain]);
            mismatches[chain]++;
          end
        end
      end
      if (shift < SHIFTS) scan_in = pattern[shift];
      if (shift % 2000 == 0) $display("scan: %0d of %0d shifts", shift, SHIFTS);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != LENGTH[chain] || mismatches[chain] != 0) begin
        $display("scan: FAIL chain %0d: expected %0d flops (%s), first known output after %0d shifts, %0d of %0d bits wrong",
                 chain, LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting",
                 first_known[chain], mismatches[chain], compared[chain]);
        failures++;
      end else begin
        $display("scan: chain %0d: %0d flops, %s, %0d bits shifted through",
                 chain, LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failures != 0) $error("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    else $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end
endmodule
