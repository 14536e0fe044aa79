// Bucket hashes of one route key for the two SRAMs of a bank.
module lpm_engine_hash (
  input  logic [49:0] value,   // {length, VRF, masked prefix}
  output logic [7:0]  hash_a,
  output logic [7:0]  hash_b
);

  // BYTE FOLD
  assign hash_a = value[7:0] ^ value[15:8] ^ value[23:16] ^ value[31:24] ^ value[39:32] ^ value[47:40] ^ {6'b0, value[49:48]};

  // CRC-8, POLYNOMIAL 0x07, MOST SIGNIFICANT BIT FIRST
  // The CRC is linear, so each bit is the parity of a fixed set of value bits.
  // The sets are computed at elaboration and every bit becomes its own
  // balanced XOR tree, where the bit-serial form would map to a long chain.
  function automatic logic [7:0] crc8(input logic [49:0] data);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 49; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ data[i]}} & 8'h07);
    end
    return crc;
  endfunction

  function automatic logic [399:0] crc8_taps();
    logic [399:0] taps;
    logic [7:0]   column;
    taps = '0;
    for (int i = 0; i < 50; i++) begin
      column = crc8(50'd1 << i);
      for (int o = 0; o < 8; o++) begin
        taps[50 * o + i] = column[o];
      end
    end
    return taps;
  endfunction

  localparam logic [399:0] CRC_TAPS = crc8_taps();   // 50 bits for each output bit

  for (genvar o = 0; o < 8; o++) begin : g_crc
    assign hash_b[o] = ^(value & CRC_TAPS[50 * o +: 50]);
  end

endmodule
