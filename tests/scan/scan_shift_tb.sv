// Shift testbench that loads and unloads a random pattern through every scan chain of a netlist.
module scan_shift_tb;
  import scan_chains::*;

  localparam real PERIOD_NS = 10.0;  // shift at 100 MHz

  function automatic int longest();
    int length = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > length)
        length = LENGTH[chain];
    return length;
  endfunction

  // The first half of the shifts loads the chains and the second unloads them.
  localparam int SHIFTS = 2 * longest();

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // PATTERN
  bit [31:0] state = 32'h1234_5679;
  bit [CHAINS-1:0] pattern [];

  function automatic bit [CHAINS-1:0] next_bits();
    bit [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      bits[chain] = state[31];
    end
    return bits;
  endfunction

  // SHIFT AND COMPARE
  // After edge e, chain c shows bit e - LENGTH[c] of its pattern, inverted for an inverting
  // chain; before its LENGTH-th edge it shows the flops' unknown start.
  int early [CHAINS];
  int wrong [CHAINS];
  int compared [CHAINS];
  int first_wrong [CHAINS];
  logic expected;
  int failures;

  initial begin
    pattern = new[SHIFTS];
    foreach (pattern[edge_index])
      pattern[edge_index] = next_bits();
    foreach (first_wrong[chain])
      first_wrong[chain] = -1;
    scan_in = pattern[0];
    for (int edge_count = 1; edge_count < SHIFTS; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain]))
            early[chain]++;
        end else begin
          expected = pattern[edge_count - LENGTH[chain]][chain] ^ INVERTING[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = edge_count;
          end
        end
      end
      scan_in = pattern[edge_count];
    end

    // REPORT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d known before the chain's length",
               chain, LENGTH[chain], compared[chain], wrong[chain], early[chain]);
      if (wrong[chain] > 0) begin
        $display("FAIL chain %0d: first wrong or unknown bit after edge %0d", chain, first_wrong[chain]);
        failures++;
      end
      if (early[chain] > 0) begin
        $display("FAIL chain %0d: known before edge %0d, so it is shorter", chain, LENGTH[chain]);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  initial begin
    #(PERIOD_NS * (SHIFTS + 10));
    $display("FAIL watchdog");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
