// Round-robin miss arbiter from the four lane queues to the engine.
module lpm_top_miss_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_miss_valid,
  input  logic [3:0][4:0]  lane_miss_index,
  input  logic [3:0][43:0] lane_miss_key,
  output logic [3:0]       lane_miss_credit,
  output logic             engine_miss_valid,
  output logic [1:0]       engine_miss_lane,
  output logic [4:0]       engine_miss_index,
  output logic [43:0]      engine_miss_key,
  input  logic             engine_miss_credit
);

  logic [3:0]       head_valid;
  logic [3:0][48:0] head;
  logic [3:0]       pop;
  logic [1:0]       priority_lane;  // lane checked first
  logic             grant_valid;
  logic [1:0]       grant_lane;
  logic             send;
  logic [48:0]      granted;
  logic             credit_in;
  logic [3:0]       credits;

  // LANE QUEUES
  for (genvar lane = 0; lane < 4; lane++) begin : gen_queue
    lpm_top_miss_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .miss_valid  (lane_miss_valid[lane]),
      .miss_index  (lane_miss_index[lane]),
      .miss_key    (lane_miss_key[lane]),
      .miss_credit (lane_miss_credit[lane]),
      .head_valid  (head_valid[lane]),
      .head        (head[lane]),
      .pop         (pop[lane])
    );
  end

  // ROUND-ROBIN GRANT
  always_comb begin
    grant_valid = 1'b0;
    grant_lane  = priority_lane;
    for (int offset = 3; offset >= 0; offset--) begin
      if (head_valid[priority_lane + 2'(offset)]) begin
        grant_valid = 1'b1;
        grant_lane  = priority_lane + 2'(offset);
      end
    end
  end

  assign send    = grant_valid && (credits != 4'd0);
  assign granted = head[grant_lane];

  always_comb begin
    pop = '0;
    pop[grant_lane] = send;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_lane <= '0;
    end else if (send) begin
      priority_lane <= grant_lane + 2'd1;
    end
  end

  // ENGINE CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= 4'd8;
    end else begin
      credit_in <= engine_miss_credit;
      credits   <= credits - {3'd0, send} + {3'd0, credit_in};
    end
  end

  // ENGINE PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_miss_valid <= 1'b0;
    end else begin
      engine_miss_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    engine_miss_lane  <= send ? grant_lane : '0;
    engine_miss_index <= send ? granted[48:44] : '0;
    engine_miss_key   <= send ? granted[43:0] : '0;
  end

  assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'd8);

endmodule
