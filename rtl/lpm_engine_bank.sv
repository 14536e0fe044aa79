// One route table bank: SRAMs A and B and the compares of their four entries.
module lpm_engine_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // E2 PROBE
  input  logic         read,
  input  logic [11:0]  vrf,
  input  logic [31:0]  prefix,
  input  logic [31:0]  mask,
  input  logic [3:0]   code,
  output logic [7:0]   read_address_a,
  output logic [7:0]   read_address_b,

  // WRITE PORT
  input  logic         write_a,
  input  logic         write_b,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_word,

  // E3 RESULT
  output logic         hit,
  output logic [15:0]  next_hop,
  output logic [3:0]   match,        // B1, B0, A1, A0
  output logic [3:0]   empty,
  output logic [127:0] word_a,       // zero unless read
  output logic [127:0] word_b
);

  logic [31:0]      masked_prefix;
  logic             probe_clk;
  logic             read_q;
  logic [11:0]      vrf_q;
  logic [31:0]      prefix_q;
  logic [3:0]       code_q;
  logic [127:0]     read_word_a;
  logic [127:0]     read_word_b;
  logic [3:0][15:0] entry_next_hop;

  // E2 HASH AND READ
  assign masked_prefix = prefix & mask;

  lpm_engine_hash u_hash (
    .value  ({code, BANK, vrf, masked_prefix}),
    .hash_a (read_address_a),
    .hash_b (read_address_b)
  );

  lpm_sram_256x128 u_sram_a (
    .clk   (clk),
    .ce    (read || write_a),
    .we    (write_a),
    .addr  (write_a ? write_address : read_address_a),
    .wdata (write_word),
    .rdata (read_word_a)
  );

  lpm_sram_256x128 u_sram_b (
    .clk   (clk),
    .ce    (read || write_b),
    .we    (write_b),
    .addr  (write_b ? write_address : read_address_b),
    .wdata (write_word),
    .rdata (read_word_b)
  );

  // E3 PROBE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end
    else begin
      read_q <= read;
    end
  end

  lpm_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    vrf_q <= vrf;
    prefix_q <= masked_prefix;
    code_q <= code;
  end

  // E3 ENTRY COMPARES
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [63:0] entry;

    assign entry = (e < 2) ? read_word_a[64 * (e % 2) +: 64] : read_word_b[64 * (e % 2) +: 64];
    assign match[e] = read_q && (entry[63:16] == {vrf_q, prefix_q, code_q});
    assign empty[e] = read_q && (entry[19:16] == 4'hF);
    assign entry_next_hop[e] = {16{match[e]}} & entry[15:0];
  end

  assign hit = |match;
  assign word_a = {128{read_q}} & read_word_a;
  assign word_b = {128{read_q}} & read_word_b;
  assign next_hop = entry_next_hop[0] | entry_next_hop[1] | entry_next_hop[2] | entry_next_hop[3];

endmodule
