// Shifts a random pattern through every scan chain and checks each chain's delay against its length.
`timescale 1ns/1ps
module scan_shift_checker #(
  parameter int CHAINS = 8,
  parameter real PERIOD_NS = 40.0,              // 25 MHz scan clock
  parameter int EXTRA_CYCLES = 256               // pattern bits seen at every scan output
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths[CHAINS];
  int longest = 0;
  int cycles;
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
  end

  // LENGTHS
  // One hexadecimal length a line, chain 0 first.
  task automatic read_lengths();
    string file;
    if (!$value$plusargs("lengths=%s", file))
      $fatal(1, "no +lengths=FILE given");
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = -1;
    $readmemh(file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0)
        $fatal(1, "no length for chain %0d in %s", chain, file);
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
  endtask

  // SHIFT
  // The inputs change and the outputs are sampled at the falling edge, half a cycle away from the
  // flops' own edge. Sample k is taken after k rising edges.
  task automatic shift();
    cycles = longest + EXTRA_CYCLES;
    sent = new[cycles + 1];
    seen = new[cycles + 1];
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(PERIOD_NS / 2);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[cycle][chain] = 1'($urandom);
      scan_in = sent[cycle];
      scan_clk = 1'b0;
      #(PERIOD_NS / 2);
      scan_clk = 1'b1;
    end
  endtask

  // CHECK
  // A bit sent before rising edge k + 1 leaves a chain of length L at sample k + L. The delay at
  // which a chain's output matches its input is searched as well, to name the length it has.
  function automatic bit shifted_by(int chain, int delay);
    for (int cycle = delay; cycle <= cycles; cycle++)
      if (seen[cycle][chain] !== sent[cycle - delay][chain])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int known_from(int chain);
    for (int cycle = 0; cycle <= cycles; cycle++)
      if (!$isunknown(seen[cycle][chain]))
        return cycle;
    return -1;
  endfunction

  int failures = 0;

  initial begin
    read_lengths();
    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = -1;
      if (shifted_by(chain, lengths[chain])) begin
        found = lengths[chain];
      end else begin
        for (int delay = 1; delay <= cycles - EXTRA_CYCLES / 2; delay++)
          if (shifted_by(chain, delay)) begin
            found = delay;
            break;
          end
      end
      if (found == lengths[chain]) begin
        $display("chain %2d  length %4d  pass  (output known from cycle %0d)", chain, lengths[chain],
                 known_from(chain));
      end else begin
        failures++;
        if (found < 0)
          $error("chain %0d: %0d bits sent, none of them came out in order (length %0d expected)", chain,
                 cycles + 1, lengths[chain]);
        else
          $error("chain %0d: length %0d, %0d expected", chain, found, lengths[chain]);
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
