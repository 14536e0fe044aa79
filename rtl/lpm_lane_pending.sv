// Pending miss table of a lane, with its miss port and cache write queue.
module lpm_lane_pending #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // L2 key compare
  input  logic [43:0]        compare_key,
  output logic [ENTRIES-1:0] match,
  output logic [ENTRIES-1:0] allocated,
  output logic [ENTRIES-1:0] filled,

  // L5 allocate and merge
  output logic               free_found,
  output logic [4:0]         free_index,
  input  logic               alloc_valid,
  input  logic [43:0]        alloc_key,
  input  logic [1:0]         alloc_way,
  input  logic               merge_valid,
  input  logic [4:0]         merge_index,
  input  logic [ENTRIES-1:0] has_waiter,

  // Invalidation
  input  logic               mark_valid,
  input  logic [11:0]        mark_vrf,
  input  logic [31:0]        mark_prefix,
  input  logic [31:0]        mark_mask,

  // Fill from the engine
  input  logic               fill_valid,
  input  logic [4:0]         fill_index,
  input  logic               fill_found,
  input  logic [15:0]        fill_next_hop,
  output logic               fill_drop,

  // Cache write
  output logic               write_ready,
  output logic [4:0]         write_entry,
  output logic [43:0]        write_key,
  output logic [1:0]         write_way,
  output logic [15:0]        write_next_hop,
  input  logic               write_grant,
  input  logic               written_valid,
  input  logic [4:0]         written_entry,

  // Waiter result
  input  logic [4:0]         read_index,
  output logic               read_found,
  output logic [15:0]        read_next_hop,

  // Miss port
  input  logic               credit,
  output logic               miss_valid,
  output logic [4:0]         miss_index,
  output logic [43:0]        miss_key
);

  typedef enum logic [1:0] {
    FREE = 2'd0,
    SEND = 2'd1,
    WAIT = 2'd2,
    DONE = 2'd3
  } entry_state_t;

  localparam int QUEUE_DEPTH = 4;
  localparam logic [3:0] CREDITS = 4'd8;

  // Entry fields, padded to the 32 codes of a 5-bit index.
  logic [31:0][43:0] entry_key;
  logic [31:0][1:0]  entry_way;
  logic [31:0][15:0] entry_next_hop;
  logic [31:0]       entry_found;
  logic [31:0]       marked_all;

  logic [ENTRIES-1:0] marked;
  logic [ENTRIES-1:0] stale;
  logic [ENTRIES-1:0] sending;
  logic [ENTRIES-1:0] fill_waiting;
  logic [ENTRIES-1:0] fill_accept;
  logic [ENTRIES-1:0] free_grant;
  logic [ENTRIES-1:0] send_grant;

  logic       accept_any;
  logic       enqueue;
  logic       queue_full;
  logic       send;
  logic       send_found;
  logic [4:0] send_index;

  // FREE ENTRY
  /* verilator lint_off PINCONNECTEMPTY */
  lpm_lane_pick #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (5)
  ) u_free_pick (
    .request (~allocated),
    .first   ('0),
    .found   (free_found),
    .grant   (free_grant),
    .index   (free_index),
    .after   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    entry_state_t state_q;
    entry_state_t state_d;
    logic         stale_q;
    logic         stale_d;
    logic         pending_q;        // cache write queued
    logic         pending_d;
    logic [43:0]  key_q;
    logic [1:0]   way_q;
    logic [15:0]  next_hop_q;
    logic         found_q;
    logic         alloc_here;
    logic         send_here;
    logic         merge_here;
    logic         written_here;
    logic         in_prefix;
    logic         key_clk;
    logic         result_clk;

    assign alloc_here = alloc_valid & free_grant[e];
    assign send_here = send & send_grant[e];
    assign merge_here = merge_valid & (merge_index == 5'(e));
    assign written_here = written_valid & (written_entry == 5'(e));

    assign allocated[e] = state_q != FREE;
    assign filled[e] = state_q == DONE;
    assign sending[e] = state_q == SEND;
    assign match[e] = allocated[e] & (key_q == compare_key);

    assign in_prefix = (key_q[43:32] == mark_vrf) & (((key_q[31:0] ^ mark_prefix) & mark_mask) == 32'd0);
    assign marked[e] = mark_valid & allocated[e] & in_prefix;

    assign fill_waiting[e] = fill_valid & (fill_index == 5'(e)) & (state_q == WAIT);
    assign fill_accept[e] = fill_waiting[e] & !stale_q & !marked[e];

    // A filled entry stays until its waiters have left and its cache write is done or dropped.
    always_comb begin
      state_d = state_q;
      stale_d = stale_q;
      pending_d = pending_q;
      case (state_q)
        FREE: begin
          if (alloc_here) begin
            state_d = SEND;
            stale_d = 1'b0;
            pending_d = 1'b0;
          end
        end
        SEND: begin
          if (send_here)
            state_d = WAIT;
        end
        WAIT: begin
          if (fill_waiting[e] & (stale_q | marked[e])) begin
            state_d = SEND;
            stale_d = 1'b0;
          end
          else if (fill_waiting[e]) begin
            state_d = DONE;
            pending_d = enqueue;
          end
          else if (marked[e]) begin
            stale_d = 1'b1;
          end
        end
        DONE: begin
          if (marked[e] & (has_waiter[e] | merge_here)) begin
            state_d = SEND;
            pending_d = 1'b0;
          end
          else if (marked[e]) begin
            state_d = FREE;
            pending_d = 1'b0;
          end
          else if (!has_waiter[e] & !merge_here & !pending_q) begin
            state_d = FREE;
          end
          else if (written_here) begin
            pending_d = 1'b0;
          end
        end
        default: begin
          state_d = FREE;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state_q <= FREE;
        stale_q <= 1'b0;
        pending_q <= 1'b0;
      end
      else begin
        state_q <= state_d;
        stale_q <= stale_d;
        pending_q <= pending_d;
      end
    end

    // KEY AND VICTIM WAY
    lpm_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= alloc_key;
      way_q <= alloc_way;
    end

    // RESULT
    lpm_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (fill_accept[e]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      found_q <= fill_found;
      next_hop_q <= fill_found ? fill_next_hop : 16'h0000;
    end

    assign entry_key[e] = key_q;
    assign entry_way[e] = way_q;
    assign entry_next_hop[e] = next_hop_q;
    assign entry_found[e] = found_q;
    assign marked_all[e] = marked[e];
    assign stale[e] = stale_q;
  end

  for (genvar e = ENTRIES; e < 32; e++) begin : g_unused
    assign entry_key[e] = 44'd0;
    assign entry_way[e] = 2'd0;
    assign entry_next_hop[e] = 16'd0;
    assign entry_found[e] = 1'b0;
    assign marked_all[e] = 1'b0;
  end

  // FILL
  // A fill in the marking cycle is still enqueued, but as a cancelled slot, to
  // keep the compare off the queue count.
  assign accept_any = |fill_accept;
  assign enqueue = |(fill_waiting & ~stale) & fill_found & !queue_full;

  always_ff @(posedge clk) begin
    if (reset)
      fill_drop <= 1'b0;
    else
      fill_drop <= accept_any & fill_found & queue_full;
  end

  // CACHE WRITE QUEUE
  logic [QUEUE_DEPTH-1:0]       queue_live_q;
  logic [QUEUE_DEPTH-1:0][4:0]  queue_entry;
  logic [QUEUE_DEPTH-1:0][43:0] queue_key;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_way;
  logic [QUEUE_DEPTH-1:0][15:0] queue_next_hop;
  logic [1:0]                   head_q;
  logic [1:0]                   tail_q;
  logic [2:0]                   count_q;
  logic                         pop;

  // A slot is live from its enqueue until it is written or cancelled.
  assign queue_full = count_q[2];
  assign write_ready = queue_live_q[head_q];
  assign pop = (count_q != 3'd0) & (!queue_live_q[head_q] | write_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
      queue_live_q <= '0;
    end
    else begin
      if (pop)
        head_q <= head_q + 2'd1;
      if (enqueue)
        tail_q <= tail_q + 2'd1;
      count_q <= count_q + {2'd0, enqueue} - {2'd0, pop};
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (enqueue & (tail_q == 2'(q)))
          queue_live_q[q] <= !marked_all[fill_index];
        else if (marked_all[queue_entry[q]] | (write_grant & (head_q == 2'(q))))
          queue_live_q[q] <= 1'b0;
      end
    end
  end

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic        slot_clk;
    logic [4:0]  entry_q;
    logic [43:0] key_q;
    logic [1:0]  way_q;
    logic [15:0] next_hop_q;

    lpm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (enqueue & (tail_q == 2'(q))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= fill_index;
      key_q <= entry_key[fill_index];
      way_q <= entry_way[fill_index];
      next_hop_q <= fill_next_hop;
    end

    assign queue_entry[q] = entry_q;
    assign queue_key[q] = key_q;
    assign queue_way[q] = way_q;
    assign queue_next_hop[q] = next_hop_q;
  end

  assign write_entry = queue_entry[head_q];
  assign write_key = queue_key[head_q];
  assign write_way = queue_way[head_q];
  assign write_next_hop = queue_next_hop[head_q];

  // WAITER RESULT
  assign read_found = entry_found[read_index];
  assign read_next_hop = entry_next_hop[read_index];

  // MISS PORT
  // The entry is picked in one cycle and its key read in the next, so the pick
  // and the 44-bit key select are in separate cycles.
  logic [3:0]         credits_q;
  logic [ENTRIES-1:0] send_first_q;     // round-robin mask
  logic [ENTRIES-1:0] send_after;
  logic               send_q;
  logic [4:0]         send_index_q;

  lpm_lane_pick #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (5)
  ) u_send_pick (
    .request (sending),
    .first   (send_first_q),
    .found   (send_found),
    .grant   (send_grant),
    .index   (send_index),
    .after   (send_after)
  );

  assign send = send_found & (credits_q != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= CREDITS;
      send_first_q <= '0;
      send_q <= 1'b0;
      miss_valid <= 1'b0;
      miss_index <= 5'd0;
      miss_key <= 44'd0;
    end
    else begin
      if (credit & !send & (credits_q != CREDITS))
        credits_q <= credits_q + 4'd1;
      else if (send & !credit)
        credits_q <= credits_q - 4'd1;
      if (send)
        send_first_q <= send_after;
      send_q <= send;
      miss_valid <= send_q;
      miss_index <= send_q ? send_index_q : 5'd0;
      miss_key <= send_q ? entry_key[send_index_q] : 44'd0;
    end
  end

  always_ff @(posedge clk)
    send_index_q <= send_index;

endmodule
