// Declared by the including testbench: PERIOD, OUTPUTS, names, unknown and clk.
integer first_unknown [OUTPUTS];
integer cycle = -1;
integer check_from = 0;
integer check_to = 0;

// The value seen at edge n is sampled 1 ps before it. Cycle 0 is the first edge at which rst_n is sampled high.
always @(negedge clk) begin
  #(PERIOD / 2 - 1);
  if (cycle >= 0 && cycle + 1 >= check_from && cycle + 1 < check_to)
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown[i] && first_unknown[i] < 0)
        first_unknown[i] = cycle + 1;
end

task automatic run_checks(input int open_cycle, input int checked_cycles);
  foreach (first_unknown[i])
    first_unknown[i] = -1;
  check_from = open_cycle;
  check_to = open_cycle + checked_cycles;
  cycle = 0;
  while (cycle < check_to) begin
    @(posedge clk);
    cycle = cycle + 1;
  end
  for (int i = 0; i < OUTPUTS; i++)
    if (first_unknown[i] < 0)
      $display("ok    %s known in cycles %0d to %0d", names[i], check_from, check_to - 1);
    else
      $display("MISS  %s unknown in cycle %0d", names[i], first_unknown[i]);
  $display("xstate done: %0d outputs over %0d cycles", OUTPUTS, checked_cycles);
  $finish;
endtask
