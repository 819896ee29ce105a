// Shifts a walking one, then a walking zero, through every scan chain and checks each scan output.
module scan_flush #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  logic        invert [CHAINS];
  logic        listed [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned span;

  // A single one in zeros, then a single zero in ones. A chain that is one flop too long or too
  // short moves the odd bit by a cycle, and one that inverts where it should not fails the rest.
  function automatic logic pattern(int unsigned cycle);
    if (cycle < 2 * span) return cycle == span;
    if (cycle < 4 * span) return cycle != 3 * span;
    return 1'b0;
  endfunction

  initial begin
    string       path;
    int          file;
    int          port;
    int          flops;
    int          inverts;
    int unsigned failed;

    // CHAIN TABLE
    // One line per chain: scan port, flops and 1 where the chain inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      listed[chain] = 1'b0;
      errors[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_flush: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_flush: cannot read %s", path);
    span = 1;
    while ($fscanf(file, "%d %d %d\n", port, flops, inverts) == 3) begin
      if (port < 0 || port >= CHAINS || flops < 1) $fatal(1, "scan_flush: bad line for port %0d", port);
      length[port] = flops;
      invert[port] = inverts[0];
      listed[port] = 1'b1;
      if (flops + 1 > span) span = flops + 1;
    end
    $fclose(file);

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge, half a cycle from the shift edge.
    scan_in = '0;
    for (int unsigned cycle = 0; cycle < 5 * span; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (listed[chain] && cycle >= length[chain]
            && scan_out[chain] !== (pattern(cycle - length[chain]) ^ invert[chain])) begin
          if (errors[chain] == 0)
            $display("chain %0d: scan_out %b in cycle %0d, expected %b", chain, scan_out[chain], cycle,
                     pattern(cycle - length[chain]) ^ invert[chain]);
          errors[chain]++;
        end
      end
      scan_in = {CHAINS{pattern(cycle)}};
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("chain %0d: not in the chain table", chain);
        failed++;
      end else if (errors[chain] != 0) begin
        $display("chain %0d: FAIL, %0d of %0d cycles wrong", chain, errors[chain], 5 * span - length[chain]);
        failed++;
      end else begin
        $display("chain %0d: pass, %0d flops%s", chain, length[chain], invert[chain] ? ", inverting" : "");
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
