`timescale 1ps/1ps
// Engine outputs after reset from an unknown start, with no miss and no update.
module lpm_engine_xstate_tb;

  localparam int PERIOD = 1000;
  localparam int OPEN_CYCLE = 260;   // sweep ends in cycle F + 260
  localparam int CHECKED_CYCLES = 300;
  localparam int OUTPUTS = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  wire  [1:0]  scan_out;
  wire         miss_credit;
  wire         fill_valid;
  wire  [1:0]  fill_lane;
  wire  [4:0]  fill_index;
  wire         fill_found;
  wire  [15:0] fill_next_hop;
  wire         upd_done;
  wire  [2:0]  upd_status;

  lpm_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .miss_valid    (1'b0),
    .miss_lane     (2'd0),
    .miss_index    (5'd0),
    .miss_key      (44'd0),
    .miss_credit   (miss_credit),
    .fill_valid    (fill_valid),
    .fill_lane     (fill_lane),
    .fill_index    (fill_index),
    .fill_found    (fill_found),
    .fill_next_hop (fill_next_hop),
    .upd_valid     (1'b0),
    .upd_op        (1'b0),
    .upd_vrf       (12'd0),
    .upd_prefix    (32'd0),
    .upd_length    (6'd0),
    .upd_next_hop  (16'd0),
    .upd_done      (upd_done),
    .upd_status    (upd_status),
    .bitmap        (33'd0)
  );

  // CLOCK
  always begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  // CONTROL OUTPUTS
  string names [OUTPUTS] = '{"scan_out", "miss_credit", "fill_valid", "fill_found", "upd_done", "upd_status"};
  wire [OUTPUTS-1:0] unknown = {
    $isunknown(upd_status),
    $isunknown(upd_done),
    $isunknown(fill_found),
    $isunknown(fill_valid),
    $isunknown(miss_credit),
    $isunknown(scan_out)
  };

  `include "xstate_monitor.svh"

  // RESET
  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    run_checks(OPEN_CYCLE, CHECKED_CYCLES);
  end

endmodule
