// Shift test of every scan chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int ChainCount = 8;
  localparam int PatternLength = 48;
  localparam realtime HalfPeriod = 5ns;

  logic clk = 1'b0;
  logic rr_clk = 1'b0;
  logic [ChainCount-1:0] scan_in = '0;
  wire [ChainCount-1:0] scan_out;

  scan_harness harness (
    .clk(clk),
    .rr_clk(rr_clk),
    .rst_n(1'b1),
    .rr_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HalfPeriod) clk = ~clk;
  always #(HalfPeriod) rr_clk = ~rr_clk;

  int length [ChainCount];
  bit invert [ChainCount];
  bit [PatternLength-1:0] pattern [ChainCount];
  int first_mismatch [ChainCount];
  string mismatch_note [ChainCount];

  // Marker with the chain number, then 0011 repeated, then the marker inverted
  function automatic bit [PatternLength-1:0] chain_pattern(int chain);
    bit [7:0] marker = {4'b1110, chain[2:0], 1'b0};
    bit [PatternLength-1:0] bits;
    for (int i = 0; i < 8; i++)
      bits[i] = marker[7 - i];
    for (int i = 8; i < PatternLength - 8; i++)
      bits[i] = (i % 4) >= 2;
    for (int i = 0; i < 8; i++)
      bits[PatternLength - 8 + i] = !marker[7 - i];
    return bits;
  endfunction

  initial begin
    int longest;
    int failures;
    int value;
    int position;
    logic expected;

    longest = 0;
    failures = 0;
    for (int chain = 0; chain < ChainCount; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no inversion given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      pattern[chain] = chain_pattern(chain);
      first_mismatch[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // A bit driven in cycle k leaves a chain of n flops in cycle k + n
    for (int cycle = 0; cycle < longest + PatternLength; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < ChainCount; chain++) begin
        position = cycle - length[chain];
        if (position >= 0 && position < PatternLength) begin
          expected = pattern[chain][position] ^ invert[chain];
          if (scan_out[chain] !== expected && first_mismatch[chain] < 0) begin
            first_mismatch[chain] = cycle;
            mismatch_note[chain] = $sformatf("expected %b got %b", expected, scan_out[chain]);
          end
        end
        scan_in[chain] = cycle < PatternLength ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < ChainCount; chain++) begin
      if (first_mismatch[chain] < 0) begin
        $display("chain %0d  length %0d  PASS", chain, length[chain]);
      end else begin
        $display("chain %0d  length %0d  FAIL  first mismatch at cycle %0d (%s)", chain, length[chain],
                 first_mismatch[chain], mismatch_note[chain]);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
    $finish;
  end

endmodule
