`timescale 1ps/1ps
// Flushes every scan chain, finds its length from a single one, then shifts a random pattern through it.
module scan_shift_tb;

  localparam int PERIOD = 10000;
  localparam int CHAINS = `CHAINS;
  localparam int LONGEST = `LONGEST;      // no chain can be longer than the design has scan flops
  localparam int PATTERN_CYCLES = 256;     // every flop sees each of these bits on its way through

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  // Bit k of the pattern is sampled at edge k, and scan_out is read 1 ps before each edge.
  integer            edge_count = 0;
  logic [CHAINS-1:0] sent [0:3 * LONGEST + PATTERN_CYCLES + 16];
  logic [CHAINS-1:0] seen;

  always @(posedge clk) begin
    sent[edge_count] = scan_in;
    edge_count = edge_count + 1;
  end

  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    scan_in = value;
    #(PERIOD / 2 - 1);
    seen = scan_out;
    @(posedge clk);
    #1;
  endtask

  integer length [CHAINS];
  integer first_mismatch [CHAINS];
  integer mismatches [CHAINS];
  integer compared [CHAINS];
  integer pulse_edge;
  logic   expected;
  logic   flushed [CHAINS];

  initial begin
    foreach (length[c]) begin
      length[c] = -1;
      first_mismatch[c] = -1;
      mismatches[c] = 0;
      compared[c] = 0;
    end

    // FLUSH
    repeat (LONGEST + 2)
      shift('0);
    for (int c = 0; c < CHAINS; c++)
      flushed[c] = seen[c];

    // LENGTH
    // A single one follows the zeros, and the output first leaves its flushed value exactly a chain length later.
    pulse_edge = edge_count;
    shift('1);
    for (int t = 1; t <= LONGEST + 1; t++) begin
      shift('0);
      for (int c = 0; c < CHAINS; c++)
        if (length[c] < 0 && seen[c] !== flushed[c])
          length[c] = edge_count - 1 - pulse_edge;
    end

    // PATTERN
    for (int t = 0; t < PATTERN_CYCLES + LONGEST; t++) begin
      shift(t < PATTERN_CYCLES ? CHAINS'($urandom) : '0);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0) begin
          compared[c] = compared[c] + 1;
          // The flushed value gives the polarity: each SDFH inverts, and the flow may end a chain on an inverter.
          expected = sent[edge_count - 1 - length[c]][c] ^ flushed[c];
          if (seen[c] !== expected) begin
            mismatches[c] = mismatches[c] + 1;
            if (first_mismatch[c] < 0)
              first_mismatch[c] = edge_count - 1;
          end
        end
      end
    end

    // RESULTS
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0)
        $display("MISS  chain %0d: a one shifted in never reached scan_out[%0d] within %0d edges (flushed value %b)",
                 c, c, LONGEST + 1, flushed[c]);
      else if ($isunknown(flushed[c]))
        $display("MISS  chain %0d: %0d flops, but scan_out[%0d] is unknown after a flush of zeros", c, length[c], c);
      else if (mismatches[c] > 0)
        $display("MISS  chain %0d: %0d flops, %0d of %0d bits wrong or unknown, first at edge %0d",
                 c, length[c], mismatches[c], compared[c], first_mismatch[c]);
      else
        $display("ok    chain %0d: %0d flops (%0s), %0d bits shifted through, scan_out %0s", c, length[c],
                 length[c][0] ? "odd" : "even", compared[c], flushed[c] ? "inverted" : "not inverted");
    end
    $display("scan done: %0d chains", CHAINS);
    $finish;
  end

endmodule
