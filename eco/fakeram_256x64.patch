--- a/tb/models/fakeram_256x64.v
+++ b/tb/models/fakeram_256x64.v
@@ -10,11 +10,28 @@
 
   reg [63:0] mem [0:255];
 
+  // INJECTED FAULTS
+  // A soft error changes the stored word from the next edge on, and a write in that edge replaces it. A stuck
+  // bit is applied to every read and leaves the stored word as written.
+  integer sram = -1;
+
+  initial begin
+    sram = lpm_sram_fault_pkg::sram_number($sformatf("%m"));
+    if (sram >= 0)
+      lpm_sram_fault_pkg::sram_present[sram] = 1'b1;
+  end
+
   always @(posedge clk) begin
+    if (sram >= 0 && lpm_sram_fault_pkg::flip_request[sram]) begin
+      mem[lpm_sram_fault_pkg::flip_address[sram]] <= mem[lpm_sram_fault_pkg::flip_address[sram]]
+                                                     ^ lpm_sram_fault_pkg::flip_bits[sram];
+      lpm_sram_fault_pkg::flip_request[sram] = 1'b0;
+      lpm_sram_fault_pkg::flips_made++;
+    end
     if (ce_in) begin
       if (we_in)
         mem[addr_in] <= wd_in;
-      rd_out <= mem[addr_in];
+      rd_out <= lpm_sram_fault_pkg::read_word(sram, addr_in, mem[addr_in]);
     end
     else begin
       rd_out <= 64'bx;
