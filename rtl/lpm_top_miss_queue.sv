// Queue of eight misses from one lane, returning one credit per miss taken out.
module lpm_top_miss_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        miss_valid,     // lane pin
  input  logic [4:0]  miss_index,
  input  logic [43:0] miss_key,
  output logic        miss_credit,    // lane pin
  output logic        head_valid,
  output logic [48:0] head,           // {index, key}
  input  logic        pop
);

  // The head register is the eighth entry, so seven entries are stored behind it.
  localparam logic [2:0] LAST_SLOT = 3'd6;

  logic        in_valid;
  logic [48:0] in_data;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  stored;
  logic        refill;
  logic        take;
  logic        store;
  logic        head_clk;
  logic [48:0] entry [7];

  // LANE PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {miss_index, miss_key};
  end

  // A miss goes straight to the head register when nothing is stored ahead of it.
  assign refill = !head_valid || pop;
  assign take   = refill && (stored != 3'd0);
  assign store  = in_valid && !(refill && stored == 3'd0);

  // STORED ENTRIES
  for (genvar slot = 0; slot < 7; slot++) begin : gen_entry
    logic        entry_clk;
    logic [48:0] data;

    lpm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && (write_pointer == slot[2:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry[slot] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? 3'd0 : write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + {2'd0, store} - {2'd0, take};
    end
  end

  // HEAD REGISTER
  lpm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (refill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The head register is only clocked on a refill, so the choice of source
  // needs no term of pop.
  always_ff @(posedge head_clk) begin
    head <= (stored != 3'd0) ? entry[read_pointer] : in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= (stored != 3'd0) || in_valid;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_credit <= 1'b0;
    end else begin
      miss_credit <= pop;
    end
  end

  // The lane never holds more than eight credits, so a full queue is never written.
  assert property (@(posedge clk) disable iff (!rst_n) !(store && stored == 3'd7));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
