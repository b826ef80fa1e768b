// Drives a pseudo-random stream into every scan chain and checks its return
module scan_flush_check #(
  parameter int CHAINS = 4,
  parameter real HALF_NS = 5.0
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 16384;
  localparam int MAX_BITS = 4096;

  int length [CHAINS];
  bit inverting [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  bit stream [CHAINS][MAX_LENGTH + MAX_BITS];
  int bits;
  int cycles;
  bit table_ok;
  bit four_state;
  logic unknown_probe;

  // Chain table
  task automatic read_table();
    string path;
    int handle;
    int index;
    int chain_length;
    int chain_inverting;
    int read_count;
    string header;
    table_ok = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan flush: no +chains= table given");
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan flush: cannot open %s", path);
      return;
    end
    void'($fgets(header, handle));
    for (int chain = 0; chain < CHAINS; chain++) begin
      read_count = $fscanf(handle, "%d %d %d", index, chain_length, chain_inverting);
      if (read_count != 3 || index != chain || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("scan flush: %s does not give chain %0d", path, chain);
        $fclose(handle);
        return;
      end
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
    end
    if ($fscanf(handle, "%d %d %d", index, chain_length, chain_inverting) > 0) begin
      $display("scan flush: %s gives more than %0d chains", path, CHAINS);
      $fclose(handle);
      return;
    end
    $fclose(handle);
    table_ok = 1'b1;
  endtask

  // Stream of one chain
  // A 32-bit xorshift, seeded by the chain's number so that two chains
  // crossed in the netlist are seen.
  function automatic int unsigned next_state(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  initial begin
    int longest;
    int unsigned state [CHAINS];
    int first;
    bit failed;

    shift_clk = 1'b0;
    scan_in = '0;
    unknown_probe = 1'bx;
    four_state = $isunknown(unknown_probe);
    read_table();
    if (!table_ok) begin
      $display("scan flush: FAIL");
      $finish;
    end

    bits = 512;
    void'($value$plusargs("bits=%d", bits));
    if (bits < 1 || bits > MAX_BITS) begin
      $display("scan flush: FAIL, +bits=%0d is outside 1 to %0d", bits, MAX_BITS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
    end
    cycles = longest + bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state[chain] = next_state(state[chain]);
        stream[chain][cycle] = state[chain][31];
      end
    end

    // Shift
    // The output is sampled in the low phase, after a lockup latch
    // would have passed the last flop's value. In a four-state simulator it
    // must still show the flops' unknown start value until the first bit
    // arrives, which pins the length down exactly. A two-state simulator
    // starts the flops at random values, and only the compared bits count.
    #(HALF_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(HALF_NS / 2.0);
      shift_clk = 1'b1;
      #(HALF_NS);
      shift_clk = 1'b0;
      #(HALF_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        first = cycle - length[chain] + 1;
        if (first < 0) begin
          if (four_state && !$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (first < bits) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][first] ^ inverting[chain])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    // Results
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      string verdict;
      polarity = "non-inverting";
      if (inverting[chain]) begin
        polarity = "inverting";
      end
      verdict = "PASS";
      if (mismatches[chain] != 0 || early[chain] != 0 || compared[chain] != bits) begin
        verdict = "FAIL";
        failed = 1'b1;
      end
      if (four_state) begin
        $display("chain %0d: length %0d, %s, %0d bits compared, %0d wrong, %0d known before the first bit: %s",
                 chain, length[chain], polarity, compared[chain], mismatches[chain], early[chain], verdict);
      end else begin
        $display("chain %0d: length %0d, %s, %0d bits compared, %0d wrong: %s",
                 chain, length[chain], polarity, compared[chain], mismatches[chain], verdict);
      end
    end
    if (!four_state) begin
      $display("two-state simulator: the unknown start values are not checked");
    end
    $display("scan flush: %s after %0d shift cycles", failed ? "FAIL" : "PASS", cycles);
    $finish;
  end

endmodule
