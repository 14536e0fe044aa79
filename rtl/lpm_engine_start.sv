// Start length and per-bank probe lengths of one table pass.
module lpm_engine_start (
  input  logic [32:0]      populated,   // populated lengths this pass may probe
  output logic [5:0]       start,
  output logic             more,        // populated lengths remain below this pass
  output logic [3:0]       enable,
  output logic [3:0][3:0]  code,
  output logic [3:0][31:0] mask
);

  // SUFFIX OR
  // Bit j of the last level is set when some length >= j is populated. The
  // network is six levels deep rather than a 33-input chain.
  logic [6:0][36:0] suffix;
  logic [36:0]      at_or_above;
  logic [32:0]      highest;
  logic [32:0]      window;   // lengths start - 3 to start

  assign suffix[0] = {4'b0000, populated};

  for (genvar level = 0; level < 6; level++) begin : g_level
    for (genvar j = 0; j <= 36; j++) begin : g_bit
      if (j + (1 << level) <= 36) begin : g_pair
        assign suffix[level + 1][j] = suffix[level][j] | suffix[level][j + (1 << level)];
      end
      else begin : g_top
        assign suffix[level + 1][j] = suffix[level][j];
      end
    end
  end

  assign at_or_above = suffix[6];
  assign highest = populated & ~at_or_above[33:1];
  assign window = at_or_above[32:0] & ~at_or_above[36:4];

  // START LENGTH
  always_comb begin
    start = 6'd0;
    for (int j = 0; j <= 32; j++) begin
      start = start | ({6{highest[j]}} & 6'(j));
    end
  end

  assign more = |(populated[28:0] & at_or_above[32:4]);

  // BANK PROBES
  // Bank b probes the one length of the window that is b mod 4. Its code,
  // enable and prefix mask are ORs over that bank's lengths.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [8:0]      probe;
    logic [8:0]      probe_populated;
    logic [3:0][8:0] code_bit;

    for (genvar c = 0; c <= 8; c++) begin : g_code
      if (4 * c + b <= 32) begin : g_length
        assign probe[c] = window[4 * c + b];
        assign probe_populated[c] = window[4 * c + b] & populated[4 * c + b];
      end
      else begin : g_none
        assign probe[c] = 1'b0;
        assign probe_populated[c] = 1'b0;
      end

      for (genvar n = 0; n < 4; n++) begin : g_bit
        assign code_bit[n][c] = ((c >> n) % 2 == 1) ? probe[c] : 1'b0;
      end
    end

    for (genvar n = 0; n < 4; n++) begin : g_code_bit
      assign code[b][n] = |code_bit[n];
    end

    assign enable[b] = |probe_populated;

    // mask bit i is set for lengths of at least 32 - i
    for (genvar i = 0; i < 32; i++) begin : g_mask
      logic [8:0] long_enough;

      for (genvar c = 0; c <= 8; c++) begin : g_code
        if (4 * c + b >= 32 - i) begin : g_set
          assign long_enough[c] = probe[c];
        end
        else begin : g_clear
          assign long_enough[c] = 1'b0;
        end
      end

      assign mask[b][i] = |long_enough;
    end
  end

endmodule
