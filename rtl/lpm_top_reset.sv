// Core reset synchroniser, partition reset registers and initialisation timer.
module lpm_top_reset (
  input  logic       clk,
  input  logic       rst_n,          // asynchronous
  output logic [3:0] lane_rst_n,
  output logic       engine_rst_n,
  output logic       core_rst_n,
  output logic       core_ready      // high once the partitions' sweeps are done
);

  // The partitions register their rst_n pin once more and end their sweep 260
  // cycles after that, so core_ready rises one cycle ahead of upd_ready.
  localparam logic [8:0] INIT_LAST = 9'd258;

  logic       rst_sync_n;
  logic [8:0] init_count;

  lpm_sync u_rst_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  // PARTITION RESET REGISTERS
  always_ff @(posedge clk) begin
    lane_rst_n   <= {4{rst_sync_n}};
    engine_rst_n <= rst_sync_n;
    core_rst_n   <= rst_sync_n;
  end

  // INITIALISATION TIMER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      init_count <= init_count + 9'd1;
      core_ready <= (init_count == INIT_LAST);
    end
  end

endmodule
