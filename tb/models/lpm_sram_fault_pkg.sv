// Soft errors and stuck bits that a testbench sets in the 256x64 SRAM models.
package lpm_sram_fault_pkg;

  localparam int SRAMS = 4;
  localparam int WORDS = 256;

  // MODELS PRESENT
  bit sram_present [SRAMS] = '{default: 1'b0};

  // SOFT ERRORS
  // One request per SRAM, taken by the model at its next clock edge.
  bit          flip_request [SRAMS] = '{default: 1'b0};
  logic [7:0]  flip_address [SRAMS] = '{default: 8'h00};
  logic [63:0] flip_bits [SRAMS]    = '{default: 64'h0};
  int          flips_made           = 0;

  // STUCK BITS
  logic [63:0] stuck_mask [SRAMS][WORDS]  = '{default: '{default: 64'h0}};
  logic [63:0] stuck_value [SRAMS][WORDS] = '{default: '{default: 64'h0}};
  int          stuck_words                = 0;
  int          stuck_reads                = 0;

  // The way number is the last index in the instance name, g_way[w] in the lane.
  function automatic int sram_number(string path);
    for (int i = path.len() - 3; i >= 0; i--)
      if (path[i] == "[" && path[i + 2] == "]" && path[i + 1] >= "0" && path[i + 1] <= "3")
        return path[i + 1] - "0";
    return -1;
  endfunction

  function automatic void flip(int sram, logic [7:0] address, logic [63:0] bits);
    flip_request[sram] = 1'b1;
    flip_address[sram] = address;
    flip_bits[sram]    = bits;
  endfunction

  function automatic void stick(int sram, logic [7:0] address, int bit_index, bit value);
    if (stuck_mask[sram][address] == 64'h0)
      stuck_words++;
    stuck_mask[sram][address][bit_index]  = 1'b1;
    stuck_value[sram][address][bit_index] = value;
  endfunction

  function automatic void release_stuck();
    for (int sram = 0; sram < SRAMS; sram++)
      for (int address = 0; address < WORDS; address++) begin
        stuck_mask[sram][address]  = 64'h0;
        stuck_value[sram][address] = 64'h0;
      end
    stuck_words = 0;
  endfunction

  function automatic logic [63:0] read_word(int sram, logic [7:0] address, logic [63:0] stored);
    logic [63:0] mask;
    if (sram < 0 || stuck_words == 0)
      return stored;
    mask = stuck_mask[sram][address];
    if (mask == 64'h0)
      return stored;
    stuck_reads++;
    return (stored & ~mask) | (stuck_value[sram][address] & mask);
  endfunction

endpackage
