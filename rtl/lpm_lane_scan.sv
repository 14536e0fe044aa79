// Invalidation control of a lane: prefix register, cache scan and done pulse.
module lpm_lane_scan (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        open,

  // Request from the port registers
  input  logic        inv_valid,
  input  logic [11:0] inv_vrf,
  input  logic [31:0] inv_prefix,
  input  logic [5:0]  inv_length,

  // Current prefix and the marking cycle
  output logic        mark_valid,
  output logic [11:0] vrf,
  output logic [31:0] prefix,
  output logic [31:0] mask,

  // Cache slot
  output logic        read_request,
  output logic        write_request,
  output logic [7:0]  set,
  output logic [3:0]  ways,
  output logic        fill_block,
  input  logic        grant,
  input  logic        result_valid,
  input  logic [3:0]  result_clear,

  output logic        inv_done
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    READ   = 3'd1,
    WAIT   = 3'd2,
    WRITE  = 3'd3,
    FINISH = 3'd4
  } scan_state_t;

  localparam logic [2:0] QUIET_CYCLES = 3'd6;

  scan_state_t state_q;
  logic        request_q;      // received, scan not yet started
  logic        capture;
  logic        capture_clk;
  logic [31:0] length_mask;
  logic [2:0]  quiet_q;        // cycles since the last scan write, saturating
  logic        last_set;

  // PREFIX REGISTER
  // A request taken during the reset sweep waits for the lane to open. One that
  // arrives while another is in progress breaks the port rules and is ignored.
  assign capture = inv_valid & (state_q == IDLE) & !request_q;

  always_comb begin
    for (int i = 0; i < 32; i++)
      length_mask[31 - i] = inv_length > 6'(i);
  end

  lpm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    vrf <= inv_vrf;
    prefix <= inv_prefix;
    mask <= length_mask;
  end

  // SCAN
  assign mark_valid = (state_q == IDLE) & request_q & open;
  assign read_request = state_q == READ;
  assign write_request = state_q == WRITE;
  assign fill_block = (state_q == WAIT) | (state_q == WRITE);
  assign last_set = set == 8'hFF;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      set <= 8'd0;
      ways <= 4'd0;
      quiet_q <= 3'd7;
      inv_done <= 1'b0;
    end
    else begin
      if (capture)
        request_q <= 1'b1;
      else if (mark_valid)
        request_q <= 1'b0;

      if (grant & write_request)
        quiet_q <= 3'd0;
      else if (quiet_q != 3'd7)
        quiet_q <= quiet_q + 3'd1;

      inv_done <= (state_q == FINISH) & (quiet_q >= QUIET_CYCLES);

      case (state_q)
        IDLE: begin
          if (mark_valid) begin
            state_q <= READ;
            set <= 8'd0;
          end
        end
        READ: begin
          if (grant)
            state_q <= WAIT;
        end
        WAIT: begin
          if (result_valid & (result_clear != 4'd0)) begin
            state_q <= WRITE;
            ways <= result_clear;
          end
          else if (result_valid & last_set) begin
            state_q <= FINISH;
          end
          else if (result_valid) begin
            state_q <= READ;
            set <= set + 8'd1;
          end
        end
        WRITE: begin
          if (grant & last_set) begin
            state_q <= FINISH;
          end
          else if (grant) begin
            state_q <= READ;
            set <= set + 8'd1;
          end
        end
        FINISH: begin
          if (quiet_q >= QUIET_CYCLES)
            state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
