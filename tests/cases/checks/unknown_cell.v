// A netlist with a cell that the kit has in no threshold voltage.
module unknown_cell (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_L inverter0 (.A(a), .Y(y));
  NAND9x1_ASAP7_75t_L gate0 (.A(a), .B(a), .Y());
endmodule
