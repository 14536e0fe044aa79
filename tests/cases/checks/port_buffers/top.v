module lpm_top (clk,
    lk0_req_valid,
    lk0_res_hit,
    lk0_res_valid,
    lk0_req_key);
 input clk;
 input lk0_req_valid;
 output lk0_res_hit;
 output lk0_res_valid;
 input [1:0] lk0_req_key;

 wire key_buffered;

 // Bit 0 of the key passes a top-level buffer on its way to the lane.
 BUFx2_ASAP7_75t_R key_buffer (.A(lk0_req_key[0]),
    .Y(key_buffered));
 lpm_lane u_lane0 (.clk(clk),
    .lk_req_valid(lk0_req_valid),
    .lk_res_hit(lk0_res_hit),
    .lk_res_valid(lk0_res_valid),
    .lk_req_key({lk0_req_key[1],
    key_buffered}));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
