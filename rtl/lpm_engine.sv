// Route table engine: resolves cache misses and applies route updates.
module lpm_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,      // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,

  // MISSES AND FILLS
  input  logic        miss_valid,
  input  logic [1:0]  miss_lane,
  input  logic [4:0]  miss_index,
  input  logic [43:0] miss_key,
  output logic        miss_credit,
  output logic        fill_valid,
  output logic [1:0]  fill_lane,
  output logic [4:0]  fill_index,
  output logic        fill_found,
  output logic [15:0] fill_next_hop,

  // ROUTE UPDATES
  input  logic        upd_valid,
  input  logic        upd_op,
  input  logic [11:0] upd_vrf,
  input  logic [31:0] upd_prefix,
  input  logic [5:0]  upd_length,
  input  logic [15:0] upd_next_hop,
  output logic        upd_done,
  output logic [2:0]  upd_status,
  input  logic [32:0] bitmap
);

  localparam int SWEEP_CYCLES = 259;   // opens the engine in the lane's cycle F + 260
  localparam logic [127:0] EMPTY_WORD = {2{64'h0000_0000_000F_0000}};

  assign scan_out = 2'b00;

  // RESET AND SWEEP
  logic       rst_q;
  logic [8:0] sweep_count;
  logic       open;
  logic       sweep_write;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // The count is held at zero through reset and the 256 writes follow the
  // release, so every word is cleared however short the reset was.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sweep_count <= 9'd0;
      open <= 1'b0;
    end
    else if (!open) begin
      sweep_count <= sweep_count + 9'd1;
      open <= (sweep_count == 9'(SWEEP_CYCLES - 1));
    end
  end

  assign sweep_write = rst_q && !open && !sweep_count[8];

  // PIN REGISTERS
  // The valids are cleared by rst_n itself rather than by rst_q, so a miss
  // presented in the cycle in which rst_n is released is kept.
  logic        miss_valid_q;
  logic [1:0]  miss_lane_q;
  logic [4:0]  miss_index_q;
  logic [43:0] miss_key_q;
  logic        upd_valid_q;
  logic        upd_op_q;
  logic [11:0] upd_vrf_q;
  logic [31:0] upd_prefix_q;
  logic [5:0]  upd_length_q;
  logic [15:0] upd_next_hop_q;
  logic [32:0] bitmap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
      upd_valid_q <= 1'b0;
    end
    else begin
      miss_valid_q <= miss_valid;
      upd_valid_q <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    miss_lane_q <= miss_lane;
    miss_index_q <= miss_index;
    miss_key_q <= miss_key;
  end

  // The update is held at the pin until it is done, because the sender
  // zeroes the fields after its valid cycle.
  always_ff @(posedge clk) begin
    if (upd_valid) begin
      upd_op_q <= upd_op;
      upd_vrf_q <= upd_vrf;
      upd_prefix_q <= upd_prefix;
      upd_length_q <= upd_length;
      upd_next_hop_q <= upd_next_hop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bitmap_q <= 33'd0;
    end
    else begin
      bitmap_q <= bitmap;
    end
  end

  // INPUT QUEUE
  logic        queue_not_empty;
  logic [50:0] queue_head;
  logic        take_miss;

  lpm_engine_queue #(
    .WIDTH        (51),
    .POINTER_BITS (3)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .push      (miss_valid_q),
    .push_data ({miss_lane_q, miss_index_q, miss_key_q}),
    .pop       (take_miss),
    .not_empty (queue_not_empty),
    .head      (queue_head)
  );

  // E0 ARBITRATION
  // A recirculated pass goes first, then an update once the pipeline has
  // drained, then a new miss. Misses are held from the update's arrival until
  // it reaches E4, so no read meets its write in E5.
  logic        recirculate;
  logic [32:0] recirculate_candidates;
  logic        upd_waiting;
  logic        update_pending;
  logic        drained;
  logic        issue_update;
  logic        hold_misses;
  logic        e1_load;
  logic        e1_clk;
  logic        e1_valid;
  logic        e1_update;
  logic [1:0]  e1_lane;
  logic [4:0]  e1_index;
  logic [43:0] e1_key;
  logic [32:0] e1_populated;
  logic        e2_valid;
  logic        e2_update;
  logic        e3_valid;
  logic        e3_update;
  logic [1:0]  e4_lane;
  logic [4:0]  e4_index;
  logic [43:0] e4_key;

  assign update_pending = upd_valid_q || upd_waiting;
  assign drained = !e1_valid && !e2_valid && !e3_valid;
  assign issue_update = open && update_pending && drained && !recirculate;
  assign hold_misses = !open || update_pending || e1_update || e2_update || e3_update;
  assign take_miss = !recirculate && !hold_misses && queue_not_empty;
  assign e1_load = recirculate || issue_update || take_miss;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      upd_waiting <= 1'b0;
      e1_valid <= 1'b0;
      e1_update <= 1'b0;
    end
    else begin
      upd_waiting <= update_pending && !issue_update;
      e1_valid <= e1_load;
      e1_update <= issue_update;
    end
  end

  lpm_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (e1_load),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  // The bitmap is applied here rather than in E1, to keep it off the start
  // length path. An update probes its own length, populated or not.
  always_ff @(posedge e1_clk) begin
    if (recirculate) begin
      e1_lane <= e4_lane;
      e1_index <= e4_index;
      e1_key <= e4_key;
      e1_populated <= recirculate_candidates & bitmap_q;
    end
    else if (issue_update) begin
      e1_lane <= 2'd0;
      e1_index <= 5'd0;
      e1_key <= {upd_vrf_q, upd_prefix_q};
      e1_populated <= 33'd1 << upd_length_q;
    end
    else begin
      e1_lane <= queue_head[50:49];
      e1_index <= queue_head[48:44];
      e1_key <= queue_head[43:0];
      e1_populated <= bitmap_q;
    end
  end

  // E1 START LENGTH
  logic [5:0]       start;
  logic             more;
  logic [3:0]       bank_enable;
  logic [3:0][3:0]  bank_code;
  logic [3:0][31:0] bank_mask;

  lpm_engine_start u_start (
    .populated (e1_populated),
    .start     (start),
    .more      (more),
    .enable    (bank_enable),
    .code      (bank_code),
    .mask      (bank_mask)
  );

  logic             e2_clk;
  logic [3:0]       e2_read;
  logic [1:0]       e2_lane;
  logic [4:0]       e2_index;
  logic [43:0]      e2_key;
  logic [5:0]       e2_start;
  logic             e2_more;
  logic [3:0][3:0]  e2_code;
  logic [3:0][31:0] e2_mask;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      e2_valid <= 1'b0;
      e2_update <= 1'b0;
      e2_read <= 4'b0000;
    end
    else begin
      e2_valid <= e1_valid;
      e2_update <= e1_valid && e1_update;
      e2_read <= {4{e1_valid}} & bank_enable;
    end
  end

  lpm_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_lane <= e1_lane;
    e2_index <= e1_index;
    e2_key <= e1_key;
    e2_start <= start;
    e2_more <= more;
    e2_code <= bank_code;
    e2_mask <= bank_mask;
  end

  // E2 HASHES AND READS, E3 COMPARES
  logic [3:0]        write_a;
  logic [3:0]        write_b;
  logic [7:0]        write_address;
  logic [127:0]      write_word;
  logic [3:0][7:0]   read_address_a;
  logic [3:0][7:0]   read_address_b;
  logic [3:0]        bank_hit;
  logic [3:0][15:0]  bank_next_hop;
  logic [3:0][3:0]   bank_match;
  logic [3:0][3:0]   bank_empty;
  logic [3:0][127:0] bank_word_a;
  logic [3:0][127:0] bank_word_b;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    lpm_engine_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_q),
      .scan_en        (scan_en),
      .read           (e2_read[b]),
      .vrf            (e2_key[43:32]),
      .prefix         (e2_key[31:0]),
      .mask           (e2_mask[b]),
      .code           (e2_code[b]),
      .read_address_a (read_address_a[b]),
      .read_address_b (read_address_b[b]),
      .write_a        (write_a[b]),
      .write_b        (write_b[b]),
      .write_address  (write_address),
      .write_word     (write_word),
      .hit            (bank_hit[b]),
      .next_hop       (bank_next_hop[b]),
      .match          (bank_match[b]),
      .empty          (bank_empty[b]),
      .word_a         (bank_word_a[b]),
      .word_b         (bank_word_b[b])
    );
  end

  logic        e3_clk;
  logic [1:0]  e3_lane;
  logic [4:0]  e3_index;
  logic [43:0] e3_key;
  logic [5:0]  e3_start;
  logic        e3_more;
  logic [7:0]  e3_address_a;
  logic [7:0]  e3_address_b;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      e3_valid <= 1'b0;
      e3_update <= 1'b0;
    end
    else begin
      e3_valid <= e2_valid;
      e3_update <= e2_update;
    end
  end

  lpm_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e2_valid),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  // The update's bank is its length mod 4, which is the start of its pass.
  always_ff @(posedge e3_clk) begin
    e3_lane <= e2_lane;
    e3_index <= e2_index;
    e3_key <= e2_key;
    e3_start <= e2_start;
    e3_more <= e2_more;
    e3_address_a <= read_address_a[e2_start[1:0]];
    e3_address_b <= read_address_b[e2_start[1:0]];
  end

  // E4 REGISTERS
  logic             e4_valid;
  logic             e4_update;
  logic [3:0]       e4_hit;
  logic             e4_clk;
  logic [5:0]       e4_start;
  logic             e4_more;
  logic [3:0][15:0] e4_next_hop;
  logic             e4_update_clk;
  logic [3:0]       e4_match;
  logic [3:0]       e4_empty;
  logic [127:0]     e4_word_a;
  logic [127:0]     e4_word_b;
  logic [7:0]       e4_address_a;
  logic [7:0]       e4_address_b;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      e4_valid <= 1'b0;
      e4_update <= 1'b0;
      e4_hit <= 4'b0000;
    end
    else begin
      e4_valid <= e3_valid;
      e4_update <= e3_update;
      e4_hit <= {4{e3_valid}} & bank_hit;
    end
  end

  lpm_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_lane <= e3_lane;
    e4_index <= e3_index;
    e4_key <= e3_key;
    e4_start <= e3_start;
    e4_more <= e3_more;
    e4_next_hop <= bank_next_hop;
  end

  lpm_clock_gate u_e4_update_gate (
    .clk         (clk),
    .enable      (e3_update),
    .test_enable (scan_en),
    .gated_clk   (e4_update_clk)
  );

  // An update reads only its own bank, and the other banks give zeros.
  always_ff @(posedge e4_update_clk) begin
    e4_match <= bank_match[0] | bank_match[1] | bank_match[2] | bank_match[3];
    e4_empty <= bank_empty[0] | bank_empty[1] | bank_empty[2] | bank_empty[3];
    e4_word_a <= bank_word_a[0] | bank_word_a[1] | bank_word_a[2] | bank_word_a[3];
    e4_word_b <= bank_word_b[0] | bank_word_b[1] | bank_word_b[2] | bank_word_b[3];
    e4_address_a <= e3_address_a;
    e4_address_b <= e3_address_b;
  end

  // E4 LONGEST HIT
  // Bank (start - k) mod 4 holds length start - k, so the first hit in k order
  // is the longest.
  logic             found;
  logic [15:0]      found_next_hop;
  logic             finish;
  logic [3:0]       ordered_hit;
  logic [3:0][15:0] ordered_next_hop;

  assign found = |e4_hit;

  for (genvar k = 0; k < 4; k++) begin : g_order
    logic [1:0] b;

    assign b = e4_start[1:0] - 2'(k);
    assign ordered_hit[k] = e4_hit[b];
    assign ordered_next_hop[k] = e4_next_hop[b];
  end

  assign found_next_hop = ordered_hit[0] ? ordered_next_hop[0] : ordered_hit[1] ? ordered_next_hop[1] : ordered_hit[2] ? ordered_next_hop[2] : ordered_hit[3] ? ordered_next_hop[3] : 16'h0000;

  assign finish = e4_valid && !e4_update && (found || !e4_more);
  assign recirculate = e4_valid && !e4_update && !found && e4_more;

  always_comb begin
    for (int j = 0; j <= 32; j++) begin
      recirculate_candidates[j] = (7'(j) + 7'd4 <= {1'b0, e4_start});
    end
  end

  // E4 UPDATE
  // The stored prefix is masked again, so that host bits from the sender can
  // never leave an entry that its own lookups would not match.
  logic [31:0]  upd_mask;
  logic         update_write_a;
  logic         update_write_b;
  logic [127:0] update_word;
  logic [2:0]   update_status;
  logic         update_write;

  for (genvar i = 0; i < 32; i++) begin : g_upd_mask
    assign upd_mask[i] = (upd_length_q >= 6'(32 - i));
  end

  lpm_engine_update u_update (
    .delete_route (upd_op_q),
    .entry        ({upd_vrf_q, upd_prefix_q & upd_mask, upd_length_q[5:2], upd_next_hop_q}),
    .match        (e4_match),
    .empty        (e4_empty),
    .word_a       (e4_word_a),
    .word_b       (e4_word_b),
    .write_a      (update_write_a),
    .write_b      (update_write_b),
    .word         (update_word),
    .status       (update_status)
  );

  assign update_write = e4_valid && e4_update;

  // E5 WRITE REGISTERS
  // Sweep and update writes both leave from these registers, so the SRAM data
  // pins see no logic. The update's done pulse leaves with its write.
  logic       write_load;
  logic       write_clk;
  logic       e5_update;
  logic [2:0] e5_status;

  assign write_load = sweep_write || update_write;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_a <= 4'b0000;
      write_b <= 4'b0000;
      e5_update <= 1'b0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        write_a[b] <= sweep_write || (update_write && update_write_a && e4_start[1:0] == 2'(b));
        write_b[b] <= sweep_write || (update_write && update_write_b && e4_start[1:0] == 2'(b));
      end
      e5_update <= update_write;
    end
  end

  lpm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= sweep_write ? sweep_count[7:0] : (update_write_b ? e4_address_b : e4_address_a);
    write_word <= sweep_write ? EMPTY_WORD : update_word;
    e5_status <= update_status;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      miss_credit <= 1'b0;
      fill_valid <= 1'b0;
      fill_lane <= 2'd0;
      fill_index <= 5'd0;
      fill_found <= 1'b0;
      fill_next_hop <= 16'h0000;
      upd_done <= 1'b0;
      upd_status <= 3'd0;
    end
    else begin
      miss_credit <= take_miss;
      fill_valid <= finish;
      fill_lane <= finish ? e4_lane : 2'd0;
      fill_index <= finish ? e4_index : 5'd0;
      fill_found <= finish && found;
      fill_next_hop <= finish ? found_next_hop : 16'h0000;
      upd_done <= e5_update;
      upd_status <= e5_update ? e5_status : 3'd0;
    end
  end

endmodule
