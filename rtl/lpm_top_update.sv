// Update sequencer with the per-length route counters and the invalidation broadcast.
module lpm_top_update (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_ready,

  // UPDATE PORT
  input  logic             upd_valid,
  output logic             upd_ready,
  input  logic [71:0]      upd_data,
  output logic             upd_ack_valid,
  output logic [3:0]       upd_ack_id,
  output logic [2:0]       upd_ack_status,

  // ENGINE
  output logic             engine_upd_valid,
  output logic             engine_upd_op,
  output logic [11:0]      engine_upd_vrf,
  output logic [31:0]      engine_upd_prefix,
  output logic [5:0]       engine_upd_length,
  output logic [15:0]      engine_upd_next_hop,
  input  logic             engine_upd_done,
  input  logic [2:0]       engine_upd_status,
  output logic [32:0]      engine_bitmap,

  // LANES
  output logic [3:0]       lane_inv_valid,
  output logic [3:0][11:0] lane_inv_vrf,
  output logic [3:0][31:0] lane_inv_prefix,
  output logic [3:0][5:0]  lane_inv_length,
  input  logic [3:0]       lane_inv_done,

  // REGISTER ACCESS
  output logic             busy,
  output logic [32:0][11:0] route_count
);

  localparam logic [2:0] STATUS_INSERTED    = 3'd0;
  localparam logic [2:0] STATUS_REPLACED    = 3'd1;
  localparam logic [2:0] STATUS_DELETED     = 3'd2;
  localparam logic [2:0] STATUS_BAD_REQUEST = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAIT_DONE,
    APPLY,
    BITMAP,
    BROADCAST,
    WAIT_INV
  } state_t;

  state_t      state;
  logic        transfer;
  logic [1:0]  op;
  logic [3:0]  id;
  logic [5:0]  length;
  logic [11:0] vrf;
  logic [31:0] prefix;
  logic [15:0] next_hop;
  logic [2:0]  status;
  logic        capture_clk;
  logic [31:0] prefix_mask;
  logic [31:0] masked_prefix;
  logic        bad_request;
  logic        done_in;
  logic [2:0]  status_in;
  logic [3:0]  inv_done_in;
  logic [3:0]  inv_seen;
  logic        table_changed;
  logic        finish;
  logic [11:0] count_lookup;
  logic [11:0] count_selected;
  logic [11:0] count_next;
  logic        count_enable;

  assign transfer = upd_valid && upd_ready;

  // UPDATE PORT REGISTERS
  lpm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    op       <= upd_data[71:70];
    id       <= upd_data[69:66];
    length   <= upd_data[65:60];
    vrf      <= upd_data[59:48];
    prefix   <= upd_data[47:16];
    next_hop <= upd_data[15:0];
  end

  // PREFIX MASK
  // A shift by 32 gives zero, so lengths 0 to 32 need no special case.
  assign prefix_mask   = ~(32'hFFFF_FFFF >> length);
  assign masked_prefix = prefix & prefix_mask;
  assign bad_request   = (op != 2'd1 && op != 2'd2) || (length > 6'd32);

  // ENGINE AND LANE PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_in     <= 1'b0;
      inv_done_in <= '0;
    end else begin
      done_in     <= engine_upd_done;
      inv_done_in <= lane_inv_done;
    end
  end

  always_ff @(posedge clk) begin
    status_in <= engine_upd_status;
  end

  // SEQUENCER
  assign table_changed = (status == STATUS_INSERTED) || (status == STATUS_REPLACED) || (status == STATUS_DELETED);

  always_comb begin
    finish = 1'b0;
    case (state)
      CHECK:    finish = bad_request;
      BITMAP:   finish = !table_changed;
      WAIT_INV: finish = &(inv_seen | inv_done_in);
      default:  finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      upd_ready <= 1'b0;
      inv_seen  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (transfer) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (bad_request) begin
            state <= IDLE;
          end else begin
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (done_in) begin
            state <= APPLY;
          end
        end
        APPLY: begin
          state <= BITMAP;
        end
        BITMAP: begin
          if (table_changed) begin
            state <= BROADCAST;
          end else begin
            state <= IDLE;
          end
        end
        BROADCAST: begin
          state <= WAIT_INV;
        end
        WAIT_INV: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (transfer) begin
        upd_ready <= 1'b0;
      end else if (state == IDLE || finish) begin
        upd_ready <= core_ready;
      end

      if (state == BROADCAST) begin
        inv_seen <= '0;
      end else begin
        inv_seen <= inv_seen | inv_done_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_DONE && done_in) begin
      status <= status_in;
    end
  end

  assign busy = (state != IDLE);

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ack_valid <= 1'b0;
    end else begin
      upd_ack_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    upd_ack_id     <= finish ? id : '0;
    upd_ack_status <= !finish ? '0 : (state == CHECK) ? STATUS_BAD_REQUEST : status;
  end

  // ENGINE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_upd_valid <= 1'b0;
    end else begin
      engine_upd_valid <= (state == CHECK) && !bad_request;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK && !bad_request) begin
      engine_upd_op       <= op[1];
      engine_upd_vrf      <= vrf;
      engine_upd_prefix   <= masked_prefix;
      engine_upd_length   <= length;
      engine_upd_next_hop <= next_hop;
    end else begin
      engine_upd_op       <= 1'b0;
      engine_upd_vrf      <= '0;
      engine_upd_prefix   <= '0;
      engine_upd_length   <= '0;
      engine_upd_next_hop <= '0;
    end
  end

  // INVALIDATION BROADCAST
  for (genvar lane = 0; lane < 4; lane++) begin : gen_inv
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_inv_valid[lane] <= 1'b0;
      end else begin
        lane_inv_valid[lane] <= (state == BROADCAST);
      end
    end

    always_ff @(posedge clk) begin
      lane_inv_vrf[lane]    <= (state == BROADCAST) ? vrf : '0;
      lane_inv_prefix[lane] <= (state == BROADCAST) ? masked_prefix : '0;
      lane_inv_length[lane] <= (state == BROADCAST) ? length : '0;
    end
  end

  // ROUTE COUNTERS
  always_comb begin
    count_lookup = '0;
    for (int index = 0; index <= 32; index++) begin
      count_lookup = count_lookup | ((length == 6'(index)) ? route_count[index] : '0);
    end
  end

  always_ff @(posedge clk) begin
    count_selected <= count_lookup;
  end

  assign count_enable = (state == APPLY) && (status == STATUS_INSERTED || status == STATUS_DELETED);
  assign count_next   = (status == STATUS_INSERTED) ? count_selected + 12'd1 : count_selected - 12'd1;

  for (genvar index = 0; index <= 32; index++) begin : gen_count
    logic        count_clk;
    logic [11:0] count;

    lpm_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (!rst_n || (count_enable && length == 6'(index))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    assign route_count[index] = count;
  end

  // BITMAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_bitmap <= '0;
    end else begin
      for (int index = 0; index <= 32; index++) begin
        engine_bitmap[index] <= (route_count[index] != '0);
      end
    end
  end

endmodule
