`timescale 1ps/1ps
// Top outputs after both resets from an unknown start, with every port idle.
module lpm_top_xstate_tb;

  localparam int PERIOD = 1000;
  localparam int RING_PERIOD = 4100;   // asynchronous to clk
  localparam int OPEN_CYCLE = 263;     // first lookup accepted and upd_ready high in cycle E + 263
  localparam int CHECKED_CYCLES = 300;
  localparam int RING_CHECKED_CYCLES = 64;
  localparam int OUTPUTS = 13;

  logic            clk = 1'b0;
  logic            ring_clk = 1'b0;
  logic            rst_n = 1'bx;
  logic            ring_rst_n = 1'bx;
  wire [3:0]       lk_res_valid;
  wire [3:0][15:0] lk_res_next_hop;
  wire [3:0][7:0]  lk_res_tag;
  wire [3:0]       lk_res_hit;
  wire             upd_ready;
  wire             upd_ack_valid;
  wire [3:0]       upd_ack_id;
  wire [2:0]       upd_ack_status;
  wire             ring_out_valid;
  wire [7:0]       ring_out_data;
  wire [11:0]      scan_out;

  lpm_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .lk0_req_valid    (1'b0),
    .lk0_req_key      (44'd0),
    .lk0_req_tag      (8'd0),
    .lk0_res_valid    (lk_res_valid[0]),
    .lk0_res_next_hop (lk_res_next_hop[0]),
    .lk0_res_tag      (lk_res_tag[0]),
    .lk0_res_hit      (lk_res_hit[0]),
    .lk1_req_valid    (1'b0),
    .lk1_req_key      (44'd0),
    .lk1_req_tag      (8'd0),
    .lk1_res_valid    (lk_res_valid[1]),
    .lk1_res_next_hop (lk_res_next_hop[1]),
    .lk1_res_tag      (lk_res_tag[1]),
    .lk1_res_hit      (lk_res_hit[1]),
    .lk2_req_valid    (1'b0),
    .lk2_req_key      (44'd0),
    .lk2_req_tag      (8'd0),
    .lk2_res_valid    (lk_res_valid[2]),
    .lk2_res_next_hop (lk_res_next_hop[2]),
    .lk2_res_tag      (lk_res_tag[2]),
    .lk2_res_hit      (lk_res_hit[2]),
    .lk3_req_valid    (1'b0),
    .lk3_req_key      (44'd0),
    .lk3_req_tag      (8'd0),
    .lk3_res_valid    (lk_res_valid[3]),
    .lk3_res_next_hop (lk_res_next_hop[3]),
    .lk3_res_tag      (lk_res_tag[3]),
    .lk3_res_hit      (lk_res_hit[3]),
    .upd_valid        (1'b0),
    .upd_ready        (upd_ready),
    .upd_data         (72'd0),
    .upd_ack_valid    (upd_ack_valid),
    .upd_ack_id       (upd_ack_id),
    .upd_ack_status   (upd_ack_status),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_in          (12'd0),
    .scan_out         (scan_out)
  );

  // CLOCKS
  always begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  always begin
    #(RING_PERIOD / 2) ring_clk = 1'b1;
    #(RING_PERIOD / 2) ring_clk = 1'b0;
  end

  // CONTROL OUTPUTS ON CLK
  string names [OUTPUTS] = '{"scan_out",
                             "lk0_res_valid", "lk1_res_valid", "lk2_res_valid", "lk3_res_valid",
                             "lk0_res_hit", "lk1_res_hit", "lk2_res_hit", "lk3_res_hit",
                             "upd_ready", "upd_ack_valid", "upd_ack_id", "upd_ack_status"};
  wire [OUTPUTS-1:0] unknown = {
    $isunknown(upd_ack_status),
    $isunknown(upd_ack_id),
    $isunknown(upd_ack_valid),
    $isunknown(upd_ready),
    $isunknown(lk_res_hit[3]),
    $isunknown(lk_res_hit[2]),
    $isunknown(lk_res_hit[1]),
    $isunknown(lk_res_hit[0]),
    $isunknown(lk_res_valid[3]),
    $isunknown(lk_res_valid[2]),
    $isunknown(lk_res_valid[1]),
    $isunknown(lk_res_valid[0]),
    $isunknown(scan_out)
  };

  `include "xstate_monitor.svh"

  // RING OUTPUT ON RING_CLK
  // The ring port has no initialisation, so it is checked from the first ring_clk edge after the release.
  integer ring_cycle = -1;
  integer ring_first_unknown = -1;

  always @(negedge ring_clk) begin
    #(RING_PERIOD / 2 - 1);
    if (ring_cycle >= 0 && ring_cycle < RING_CHECKED_CYCLES && $isunknown(ring_out_valid) && ring_first_unknown < 0)
      ring_first_unknown = ring_cycle + 1;
  end

  initial begin
    wait (ring_rst_n === 1'b1);
    @(posedge ring_clk);
    ring_cycle = 0;
    while (ring_cycle < RING_CHECKED_CYCLES) begin
      @(posedge ring_clk);
      ring_cycle = ring_cycle + 1;
    end
    if (ring_first_unknown < 0)
      $display("ok    ring_out_valid known in ring_clk cycles 1 to %0d", RING_CHECKED_CYCLES);
    else
      $display("MISS  ring_out_valid unknown in ring_clk cycle %0d", ring_first_unknown);
  end

  // RESETS
  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    run_checks(OPEN_CYCLE, CHECKED_CYCLES);
  end

endmodule
