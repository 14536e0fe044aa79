`timescale 1ps/1ps
// Lane outputs after reset from an unknown start, with the pipe and the top idle.
module lpm_lane_xstate_tb;

  localparam int PERIOD = 1000;
  localparam int OPEN_CYCLE = 260;   // first lookup accepted in cycle F + 260
  localparam int CHECKED_CYCLES = 300;
  localparam int OUTPUTS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  wire  [1:0]  scan_out;
  wire         lk_res_valid;
  wire  [15:0] lk_res_next_hop;
  wire  [7:0]  lk_res_tag;
  wire         lk_res_hit;
  wire         miss_valid;
  wire  [4:0]  miss_index;
  wire  [43:0] miss_key;
  wire         inv_done;
  wire         evt_hit;
  wire         evt_miss;
  wire         evt_merge;
  wire         evt_untracked;
  wire         evt_fill_drop;

  lpm_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .lk_req_valid    (1'b0),
    .lk_req_key      (44'd0),
    .lk_req_tag      (8'd0),
    .lk_res_valid    (lk_res_valid),
    .lk_res_next_hop (lk_res_next_hop),
    .lk_res_tag      (lk_res_tag),
    .lk_res_hit      (lk_res_hit),
    .miss_valid      (miss_valid),
    .miss_index      (miss_index),
    .miss_key        (miss_key),
    .miss_credit     (1'b0),
    .fill_valid      (1'b0),
    .fill_index      (5'd0),
    .fill_found      (1'b0),
    .fill_next_hop   (16'd0),
    .inv_valid       (1'b0),
    .inv_vrf         (12'd0),
    .inv_prefix      (32'd0),
    .inv_length      (6'd0),
    .inv_done        (inv_done),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_merge       (evt_merge),
    .evt_untracked   (evt_untracked),
    .evt_fill_drop   (evt_fill_drop)
  );

  // CLOCK
  always begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  // CONTROL OUTPUTS
  string names [OUTPUTS] = '{"scan_out", "lk_res_valid", "lk_res_hit", "miss_valid", "inv_done",
                             "evt_hit", "evt_miss", "evt_merge", "evt_untracked", "evt_fill_drop"};
  wire [OUTPUTS-1:0] unknown = {
    $isunknown(evt_fill_drop),
    $isunknown(evt_untracked),
    $isunknown(evt_merge),
    $isunknown(evt_miss),
    $isunknown(evt_hit),
    $isunknown(inv_done),
    $isunknown(miss_valid),
    $isunknown(lk_res_hit),
    $isunknown(lk_res_valid),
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
