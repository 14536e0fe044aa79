// Per-lane event counters, 32 bits, wrapping, cleared by a register write.
module lpm_top_events (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0][4:0]       lane_event,     // lane pins: hit, miss, merge, untracked, fill drop
  input  logic [3:0][4:0]       event_clear,
  output logic [3:0][4:0][31:0] event_count
);

  logic [3:0][4:0] event_in;

  // LANE PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_in <= '0;
    end else begin
      event_in <= lane_event;
    end
  end

  // COUNTERS
  // A clear wins over an event in the same cycle, so that event is not counted.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    for (genvar kind = 0; kind < 5; kind++) begin : gen_kind
      logic        count_clk;
      logic [31:0] count;

      lpm_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (!rst_n || event_in[lane][kind] || event_clear[lane][kind]),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (!rst_n || event_clear[lane][kind]) begin
          count <= '0;
        end else begin
          count <= count + 32'd1;
        end
      end

      assign event_count[lane][kind] = count;
    end
  end

endmodule
