// Shifts a random pattern through every scan chain and checks what leaves each chain.
`timescale 1ps/1ps
module scan_shift_checker #(
  parameter int CHAINS = 16,
  parameter int CHECK_CYCLES = 64,
  parameter int REPORTED_ERRORS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths[CHAINS];
  int errors = 0;

  // CHAIN TABLES
  // A table lists chain, position from the scan input and instance, one flop a line after a header. Every
  // scan flop stores the complement of its scan input, so a chain of odd length inverts.
  function automatic void add_table(string file, int copies);
    int handle;
    int chain;
    int position;
    int count;
    string line;
    string flop;
    int counts[CHAINS];

    handle = $fopen(file, "r");
    if (handle == 0) begin
      $error("SCAN ERROR chain table %s cannot be read", file);
      errors++;
      return;
    end
    void'($fgets(line, handle));
    if (line.substr(0, 4) != "chain") begin
      $error("SCAN ERROR %s does not begin with the header of a chain table", file);
      errors++;
    end
    foreach (counts[k]) begin
      counts[k] = 0;
    end
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %d %s\n", chain, position, flop);
      if (count <= 0) begin
        break;
      end
      if (count != 3 || chain < 0 || chain >= CHAINS || position != counts[chain]) begin
        $error("SCAN ERROR %s: line for chain %0d position %0d out of order", file, chain, position);
        errors++;
        break;
      end
      counts[chain]++;
    end
    $fclose(handle);
    foreach (counts[k]) begin
      if (counts[k] == 0) begin
        $error("SCAN ERROR %s lists no flop in chain %0d", file, k);
        errors++;
      end
      lengths[k] += copies * counts[k];
    end
  endfunction

  // SHIFT
  // The bits sent are kept, one word a cycle. Before clock edge n, chain k shows the bit sent before edge
  // n - length, once every flop of the chain holds a bit sent from the bench.
  logic [CHAINS-1:0] sent[$];
  logic [CHAINS-1:0] word;
  int checked[CHAINS];
  int wrong[CHAINS];
  int longest;
  int shortest;
  logic expected;

  initial begin
    string file;
    string failed;
    int copies;

    scan_in = '0;
    foreach (lengths[k]) begin
      lengths[k] = 0;
      checked[k] = 0;
      wrong[k] = 0;
    end

    // The partition's table counts once for each copy of the partition in the chains
    if ($value$plusargs("partition_chains=%s", file)) begin
      if (!$value$plusargs("partitions=%d", copies)) begin
        copies = 1;
      end
      add_table(file, copies);
    end
    if ($value$plusargs("chains=%s", file)) begin
      add_table(file, 1);
    end
    longest = 0;
    shortest = lengths[0];
    foreach (lengths[k]) begin
      if (lengths[k] == 0) begin
        $error("SCAN ERROR no chain table gives the length of chain %0d", k);
        errors++;
      end
      longest = lengths[k] > longest ? lengths[k] : longest;
      shortest = lengths[k] < shortest ? lengths[k] : shortest;
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL the chain tables could not be read");
    end

    for (int n = 0; n < longest + CHECK_CYCLES; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (n < lengths[k]) begin
          continue;
        end
        expected = sent[n - lengths[k]][k] ^ lengths[k][0];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          wrong[k]++;
          if (errors < REPORTED_ERRORS) begin
            $display("SCAN ERROR cycle %0d chain %0d: scan_out is %b, expected %b", n, k, scan_out[k], expected);
          end
          errors++;
        end
      end
      word = $urandom();
      sent.push_back(word);
      scan_in = word;
    end

    // RESULTS
    failed = "";
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %2d length %5d: %0d bits checked, %0d wrong", k, lengths[k], checked[k], wrong[k]);
      if (wrong[k] != 0) begin
        failed = {failed, failed == "" ? "" : " ", $sformatf("%0d", k)};
      end
    end
    if (errors != 0) begin
      $error("SCAN FAIL %0d wrong bits in chains %s", errors, failed);
    end else begin
      $display("SCAN PASS %0d chains, %0d to %0d flops", CHAINS, shortest, longest);
    end
    $finish;
  end

endmodule
