// Waiter store of a lane: tags of misses waiting for their pending entry.
module lpm_lane_waiters #(
  parameter int ENTRIES = 16,
  parameter int SLOTS   = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // L5 add
  output logic               free_found,
  input  logic               add_valid,
  input  logic [7:0]         add_tag,
  input  logic [4:0]         add_entry,

  // Entry status
  input  logic [ENTRIES-1:0] filled,
  output logic [ENTRIES-1:0] has_waiter,

  // Return to the port
  input  logic               output_free,
  output logic               take,
  output logic [7:0]         take_tag,
  output logic [4:0]         take_entry
);

  localparam int SLOT_BITS = 6;

  logic [31:0] filled_all;

  logic [SLOTS-1:0]      valid_q;
  logic [SLOTS-1:0]      ready_q;      // entry was filled one cycle ago
  logic [SLOTS-1:0][7:0] slot_tag;
  logic [SLOTS-1:0][4:0] slot_entry;
  logic [SLOTS-1:0]      free_grant;

  logic             staged_valid_q;
  logic [SLOTS-1:0] staged_grant_q;
  logic [SLOTS-1:0] staged_after_q;
  logic [7:0]       staged_tag_q;
  logic [4:0]       staged_entry_q;
  logic             staged_ok;
  logic             hold;

  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] first_q;      // round-robin mask
  logic             select_found;
  logic [SLOTS-1:0] select_grant;
  logic [SLOTS-1:0] select_after;
  logic [7:0]       select_tag;
  logic [4:0]       select_entry;

  assign filled_all = 32'(filled);

  // FREE SLOT
  // Slots are written through the one-hot grant, so the index is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  lpm_lane_pick #(
    .WIDTH      (SLOTS),
    .INDEX_BITS (SLOT_BITS)
  ) u_free_pick (
    .request (~valid_q),
    .first   ('0),
    .found   (free_found),
    .grant   (free_grant),
    .index   (),
    .after   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SLOTS
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic       add_here;
    logic       slot_clk;
    logic [7:0] tag_q;
    logic [4:0] entry_q;

    assign add_here = add_valid & free_grant[i];

    lpm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (add_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag_q <= add_tag;
      entry_q <= add_entry;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[i] <= 1'b0;
        ready_q[i] <= 1'b0;
      end
      else begin
        if (add_here)
          valid_q[i] <= 1'b1;
        else if (take & staged_grant_q[i])
          valid_q[i] <= 1'b0;
        ready_q[i] <= valid_q[i] & filled_all[entry_q];
      end
    end

    assign slot_tag[i] = tag_q;
    assign slot_entry[i] = entry_q;
  end

  // WAITERS PER ENTRY
  always_comb begin
    has_waiter = '0;
    for (int i = 0; i < SLOTS; i++)
      for (int e = 0; e < ENTRIES; e++)
        has_waiter[e] = has_waiter[e] | (valid_q[i] & (slot_entry[i] == 5'(e)));
  end

  // STAGED RESULT
  // ready_q lags the entry state by a cycle, so the staged waiter is checked
  // against the entry again in the cycle in which it would leave. A waiter that
  // leaves in the marking cycle of an invalidation still carries the old result,
  // which is allowed because the update is not yet acknowledged.
  assign staged_ok = staged_valid_q & filled_all[staged_entry_q];
  assign take = staged_ok & output_free;
  assign hold = staged_ok & !output_free;
  assign take_tag = staged_tag_q;
  assign take_entry = staged_entry_q;

  assign candidate = ready_q & valid_q & ~(staged_grant_q & {SLOTS{staged_valid_q}});

  /* verilator lint_off PINCONNECTEMPTY */
  lpm_lane_pick #(
    .WIDTH      (SLOTS),
    .INDEX_BITS (SLOT_BITS)
  ) u_return_pick (
    .request (candidate),
    .first   (first_q),
    .found   (select_found),
    .grant   (select_grant),
    .index   (),
    .after   (select_after)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    select_tag = '0;
    select_entry = '0;
    for (int i = 0; i < SLOTS; i++) begin
      select_tag = select_tag | ({8{select_grant[i]}} & slot_tag[i]);
      select_entry = select_entry | ({5{select_grant[i]}} & slot_entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid_q <= 1'b0;
      first_q <= '0;
    end
    else begin
      if (!hold)
        staged_valid_q <= select_found;
      if (take)
        first_q <= staged_after_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      staged_grant_q <= select_grant;
      staged_after_q <= select_after;
      staged_tag_q <= select_tag;
      staged_entry_q <= select_entry;
    end
  end

endmodule
