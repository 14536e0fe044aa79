// Insert and delete decision over the two candidate words of a route.
module lpm_engine_update (
  input  logic         delete_route,
  input  logic [63:0]  entry,      // the route with its new next hop
  input  logic [3:0]   match,      // B1, B0, A1, A0
  input  logic [3:0]   empty,
  input  logic [127:0] word_a,
  input  logic [127:0] word_b,
  output logic         write_a,
  output logic         write_b,
  output logic [127:0] word,
  output logic [2:0]   status
);

  localparam logic [63:0] EMPTY_ENTRY = 64'h0000_0000_000F_0000;

  localparam logic [2:0] INSERTED = 3'd0;
  localparam logic [2:0] REPLACED = 3'd1;
  localparam logic [2:0] DELETED = 3'd2;
  localparam logic [2:0] REFUSED = 3'd3;
  localparam logic [2:0] NOT_FOUND = 3'd4;

  logic [3:0]   matched_slot;
  logic [1:0]   free_a;
  logic [1:0]   free_b;
  logic         choose_a;
  logic         choose_b;
  logic [3:0]   free_slot;
  logic [3:0]   slot;
  logic [63:0]  value;
  logic [127:0] old_word;

  // SLOT CHOICE
  assign matched_slot[0] = match[0];
  assign matched_slot[1] = match[1] && !match[0];
  assign matched_slot[2] = match[2] && !(|match[1:0]);
  assign matched_slot[3] = match[3] && !(|match[2:0]);

  assign free_a = {1'b0, empty[0]} + {1'b0, empty[1]};
  assign free_b = {1'b0, empty[2]} + {1'b0, empty[3]};

  assign choose_a = (free_a != 2'd0) && (free_a >= free_b);
  assign choose_b = !choose_a && (free_b != 2'd0);
  assign free_slot = {choose_b && !empty[2], choose_b && empty[2], choose_a && !empty[0], choose_a && empty[0]};

  always_comb begin
    if (|match) begin
      slot = matched_slot;
      status = delete_route ? DELETED : REPLACED;
    end
    else if (delete_route) begin
      slot = 4'b0000;
      status = NOT_FOUND;
    end
    else begin
      slot = free_slot;
      status = (free_slot == 4'b0000) ? REFUSED : INSERTED;
    end
  end

  // WRITE WORD
  assign value = delete_route ? EMPTY_ENTRY : entry;
  assign old_word = (|slot[3:2]) ? word_b : word_a;
  assign word[63:0] = (slot[0] || slot[2]) ? value : old_word[63:0];
  assign word[127:64] = (slot[1] || slot[3]) ? value : old_word[127:64];
  assign write_a = |slot[1:0];
  assign write_b = |slot[3:2];

endmodule
