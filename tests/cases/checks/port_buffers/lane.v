module lpm_lane (clk,
    lk_req_valid,
    lk_res_hit,
    lk_res_valid,
    lk_req_key);
 input clk;
 input lk_req_valid;
 output lk_res_hit;
 output lk_res_valid;
 input [1:0] lk_req_key;

 wire valid_in;
 wire \key_in[0] ;
 wire key_hash;
 wire valid_q;
 wire hit_q;

 BUFx2_ASAP7_75t_R input1 (.A(lk_req_valid),
    .Y(valid_in));
 HB1xp67_ASAP7_75t_R hold2 (.A(lk_req_key[0]),
    .Y(\key_in[0] ));
 // Key bit 1 meets logic at the pin.
 NAND2xp33_ASAP7_75t_R key_nand (.A(lk_req_key[1]),
    .B(\key_in[0] ),
    .Y(key_hash));
 DFFHQNx1_ASAP7_75t_R \valid_q$_DFF_P_  (.CLK(clk),
    .D(valid_in),
    .QN(valid_q));
 DFFHQNx1_ASAP7_75t_R \hit_q$_DFF_P_  (.CLK(clk),
    .D(key_hash),
    .QN(hit_q));
 // The result valid leaves straight from logic.
 NAND2xp33_ASAP7_75t_R valid_nand (.A(valid_q),
    .B(hit_q),
    .Y(lk_res_valid));
 BUFx2_ASAP7_75t_R output3 (.A(hit_q),
    .Y(lk_res_hit));
 FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
endmodule
