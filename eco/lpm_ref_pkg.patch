--- a/tb/lpm_ref_pkg.sv
+++ b/tb/lpm_ref_pkg.sv
@@ -275,6 +275,92 @@
         || (address >= REG_EVENT_BASE && address < REG_EVENT_BASE + 8'd32 && address[2:0] <= 3'd4);
   endfunction
 
+  // LANE CACHE WORD AND PARITY
+  // Covered bit i is word bit i for i < 60 and the valid bit for i = 60, and lies in group i mod 3.
+  localparam int WAYS         = 4;
+  localparam int VALID_BIT    = 63;
+  localparam int PARITY_BIT   = 60;
+  localparam int COVERED_BITS = 61;
+
+  function automatic logic [7:0] cache_set(logic [43:0] key);
+    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ key[39:32] ^ {4'b0, key[43:40]};
+  endfunction
+
+  function automatic logic [2:0] word_parity(logic [63:0] word);
+    logic [60:0] covered;
+    logic [2:0]  parity;
+    covered = {word[VALID_BIT], word[59:0]};
+    parity  = 3'b000;
+    for (int i = 0; i < COVERED_BITS; i++)
+      parity[i % 3] ^= covered[i];
+    return parity;
+  endfunction
+
+  function automatic int word_bit_group(int bit_index);
+    if (bit_index < PARITY_BIT)
+      return bit_index % 3;
+    if (bit_index == VALID_BIT)
+      return 0;
+    return bit_index - PARITY_BIT;
+  endfunction
+
+  function automatic logic [63:0] cache_word(logic [43:0] key, logic [15:0] next_hop);
+    logic [63:0] word;
+    word = {1'b1, 3'b000, key, next_hop};
+    word[62:60] = word_parity(word);
+    return word;
+  endfunction
+
+  function automatic bit word_valid(logic [63:0] word);
+    return word[VALID_BIT];
+  endfunction
+
+  function automatic logic [43:0] word_key(logic [63:0] word);
+    return word[59:16];
+  endfunction
+
+  // Only a word whose stored valid bit is 1 is checked.
+  function automatic bit word_fails(logic [63:0] word);
+    return word[VALID_BIT] && word_parity(word) != word[62:60];
+  endfunction
+
+  // A lookup's view of one set. The way of a pending clear fails for a lookup when its valid bit is 1. A
+  // failing way never matches and is invalid for the victim choice, and the victim is -1 when the
+  // round-robin pointer chooses, which happens only when all four ways are valid and pass.
+  typedef struct {
+    bit         hit;
+    int         way;
+    logic [3:0] failing;
+    int         victim;
+    int         recorded;
+  } set_outcome_t;
+
+  function automatic set_outcome_t set_lookup(logic [63:0] words [WAYS], logic [43:0] key,
+                                              bit clear_pending, int clear_way);
+    set_outcome_t outcome;
+    outcome.hit      = 1'b0;
+    outcome.way      = -1;
+    outcome.failing  = 4'b0000;
+    outcome.victim   = -1;
+    outcome.recorded = -1;
+    for (int way = 0; way < WAYS; way++)
+      outcome.failing[way] = word_fails(words[way])
+                             || (clear_pending && clear_way == way && word_valid(words[way]));
+    for (int way = WAYS - 1; way >= 0; way--)
+      if (word_valid(words[way]) && !outcome.failing[way] && word_key(words[way]) == key) begin
+        outcome.hit = 1'b1;
+        outcome.way = way;
+      end
+    for (int way = WAYS - 1; way >= 0; way--)
+      if (!word_valid(words[way]) || outcome.failing[way])
+        outcome.victim = way;
+    if (!clear_pending)
+      for (int way = WAYS - 1; way >= 0; way--)
+        if (outcome.failing[way])
+          outcome.recorded = way;
+    return outcome;
+  endfunction
+
   // ROUTE TABLE MODEL
   // Holds the words of both SRAMs of every bank, so that refusals follow the hardware exactly.
   class lpm_route_table;
