// Fill return from the engine to the lane that sent the miss.
module lpm_top_fill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             engine_fill_valid,
  input  logic [1:0]       engine_fill_lane,
  input  logic [4:0]       engine_fill_index,
  input  logic             engine_fill_found,
  input  logic [15:0]      engine_fill_next_hop,
  output logic [3:0]       lane_fill_valid,
  output logic [3:0][4:0]  lane_fill_index,
  output logic [3:0]       lane_fill_found,
  output logic [3:0][15:0] lane_fill_next_hop
);

  logic        fill_valid;
  logic [1:0]  fill_lane;
  logic [4:0]  fill_index;
  logic        fill_found;
  logic [15:0] fill_next_hop;

  // ENGINE PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= engine_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_lane     <= engine_fill_lane;
    fill_index    <= engine_fill_index;
    fill_found    <= engine_fill_found;
    fill_next_hop <= engine_fill_next_hop;
  end

  // LANE PIN REGISTERS
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic selected;

    assign selected = fill_valid && (fill_lane == lane[1:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_fill_valid[lane] <= 1'b0;
      end else begin
        lane_fill_valid[lane] <= selected;
      end
    end

    always_ff @(posedge clk) begin
      lane_fill_index[lane]    <= selected ? fill_index : '0;
      lane_fill_found[lane]    <= selected && fill_found;
      lane_fill_next_hop[lane] <= selected ? fill_next_hop : '0;
    end
  end

endmodule
