// Shifts a random pattern through every scan chain of a level's netlist.
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef MRE_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PATTERN = 64;   // bits checked at each scan output
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DUT
  // Functional inputs are left open, so that the shift is seen not to depend
  // on them.
`ifdef MRE_TOP
  mre_top dut (
    .clk_core(clk),
    .clk_apb(clk),
    .rst_core_n(1'b1),
    .rst_apb_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mre_slice dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  bit inverted [CHAINS];
  bit applied [CHAINS][$];
  int mismatches [CHAINS];

  // CHAIN FILE
  // One line a chain: index, flop count, 1 where the chain inverts.
  task automatic read_chains(output int longest);
    string file_name;
    int file, index, flops, inverts;
    longest = 0;
    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "scan_shift: FAIL no +chains= file");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "scan_shift: FAIL cannot read %s", file_name);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, flops, inverts) != 3 || index != chain || flops < 1)
        $fatal(1, "scan_shift: FAIL chain %0d is missing from %s", chain, file_name);
      length[chain] = flops;
      inverted[chain] = inverts[0];
      if (flops > longest) longest = flops;
    end
    $fclose(file);
  endtask

  // SHIFT
  // Before cycle n the chain has seen n rising edges, so bit n - length is
  // at its output. The flops start unknown, so the output must still be
  // unknown one cycle before that.
  initial begin
    int longest;
    logic expected;
    int failed;
    read_chains(longest);
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == length[chain] - 1 && !$isunknown(scan_out[chain])) begin
          $display("scan_shift: FAIL chain %0d shows %b after %0d edges, before its %0d flops are filled",
                   chain, scan_out[chain], cycle, length[chain]);
          mismatches[chain]++;
        end
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = applied[chain][cycle - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("scan_shift: FAIL chain %0d bit %0d is %b, expected %b",
                       chain, cycle - length[chain], scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = $urandom_range(1);
        applied[chain].push_back(scan_in[chain]);
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %s, %0d of %0d bits wrong", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", mismatches[chain], PATTERN);
      if (mismatches[chain]) failed++;
    end
    if (failed) $fatal(1, "scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    $display("scan_shift: pass");
    $finish;
  end

endmodule
