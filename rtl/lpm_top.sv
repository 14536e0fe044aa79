// Top level of Cartmel-LPM with four lookup lanes, the route engine and their shared control logic.
module lpm_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // PIPE 0
  input  logic        lk0_req_valid,
  input  logic [43:0] lk0_req_key,
  input  logic [7:0]  lk0_req_tag,
  output logic        lk0_res_valid,
  output logic [15:0] lk0_res_next_hop,
  output logic [7:0]  lk0_res_tag,
  output logic        lk0_res_hit,

  // PIPE 1
  input  logic        lk1_req_valid,
  input  logic [43:0] lk1_req_key,
  input  logic [7:0]  lk1_req_tag,
  output logic        lk1_res_valid,
  output logic [15:0] lk1_res_next_hop,
  output logic [7:0]  lk1_res_tag,
  output logic        lk1_res_hit,

  // PIPE 2
  input  logic        lk2_req_valid,
  input  logic [43:0] lk2_req_key,
  input  logic [7:0]  lk2_req_tag,
  output logic        lk2_res_valid,
  output logic [15:0] lk2_res_next_hop,
  output logic [7:0]  lk2_res_tag,
  output logic        lk2_res_hit,

  // PIPE 3
  input  logic        lk3_req_valid,
  input  logic [43:0] lk3_req_key,
  input  logic [7:0]  lk3_req_tag,
  output logic        lk3_res_valid,
  output logic [15:0] lk3_res_next_hop,
  output logic [7:0]  lk3_res_tag,
  output logic        lk3_res_hit,

  // ROUTE UPDATES
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [71:0] upd_data,
  output logic        upd_ack_valid,
  output logic [3:0]  upd_ack_id,
  output logic [2:0]  upd_ack_status,

  // REGISTER RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,        // bits 11:10 are the top's own chains
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // PARTITION RESETS
  logic [3:0]            lane_rst_n;
  logic                  engine_rst_n;
  logic                  core_rst_n;
  logic                  core_ready;

  // LANE PORTS
  logic [3:0]            lane_miss_valid;
  logic [3:0][4:0]       lane_miss_index;
  logic [3:0][43:0]      lane_miss_key;
  logic [3:0]            lane_miss_credit;
  logic [3:0]            lane_fill_valid;
  logic [3:0][4:0]       lane_fill_index;
  logic [3:0]            lane_fill_found;
  logic [3:0][15:0]      lane_fill_next_hop;
  logic [3:0]            lane_inv_valid;
  logic [3:0][11:0]      lane_inv_vrf;
  logic [3:0][31:0]      lane_inv_prefix;
  logic [3:0][5:0]       lane_inv_length;
  logic [3:0]            lane_inv_done;
  logic [3:0][4:0]       lane_event;

  // ENGINE PORTS
  logic                  engine_miss_valid;
  logic [1:0]            engine_miss_lane;
  logic [4:0]            engine_miss_index;
  logic [43:0]           engine_miss_key;
  logic                  engine_miss_credit;
  logic                  engine_fill_valid;
  logic [1:0]            engine_fill_lane;
  logic [4:0]            engine_fill_index;
  logic                  engine_fill_found;
  logic [15:0]           engine_fill_next_hop;
  logic                  engine_upd_valid;
  logic                  engine_upd_op;
  logic [11:0]           engine_upd_vrf;
  logic [31:0]           engine_upd_prefix;
  logic [5:0]            engine_upd_length;
  logic [15:0]           engine_upd_next_hop;
  logic                  engine_upd_done;
  logic [2:0]            engine_upd_status;
  logic [32:0]           engine_bitmap;

  // REGISTER ACCESS
  logic                  update_busy;
  logic [32:0][11:0]     route_count;
  logic [3:0][4:0][31:0] event_count;
  logic [3:0][4:0]       event_clear;
  logic                  ring_request;
  logic [7:0]            ring_address;
  logic                  ring_write;
  logic                  ring_acknowledge;
  logic [31:0]           ring_read_data;

  lpm_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_rst_n   (lane_rst_n),
    .engine_rst_n (engine_rst_n),
    .core_rst_n   (core_rst_n),
    .core_ready   (core_ready)
  );

  // LANES
  lpm_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .lk_req_valid    (lk0_req_valid),
    .lk_req_key      (lk0_req_key),
    .lk_req_tag      (lk0_req_tag),
    .lk_res_valid    (lk0_res_valid),
    .lk_res_next_hop (lk0_res_next_hop),
    .lk_res_tag      (lk0_res_tag),
    .lk_res_hit      (lk0_res_hit),
    .miss_valid      (lane_miss_valid[0]),
    .miss_index      (lane_miss_index[0]),
    .miss_key        (lane_miss_key[0]),
    .miss_credit     (lane_miss_credit[0]),
    .fill_valid      (lane_fill_valid[0]),
    .fill_index      (lane_fill_index[0]),
    .fill_found      (lane_fill_found[0]),
    .fill_next_hop   (lane_fill_next_hop[0]),
    .inv_valid       (lane_inv_valid[0]),
    .inv_vrf         (lane_inv_vrf[0]),
    .inv_prefix      (lane_inv_prefix[0]),
    .inv_length      (lane_inv_length[0]),
    .inv_done        (lane_inv_done[0]),
    .evt_hit         (lane_event[0][0]),
    .evt_miss        (lane_event[0][1]),
    .evt_merge       (lane_event[0][2]),
    .evt_untracked   (lane_event[0][3]),
    .evt_fill_drop   (lane_event[0][4])
  );

  lpm_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .lk_req_valid    (lk1_req_valid),
    .lk_req_key      (lk1_req_key),
    .lk_req_tag      (lk1_req_tag),
    .lk_res_valid    (lk1_res_valid),
    .lk_res_next_hop (lk1_res_next_hop),
    .lk_res_tag      (lk1_res_tag),
    .lk_res_hit      (lk1_res_hit),
    .miss_valid      (lane_miss_valid[1]),
    .miss_index      (lane_miss_index[1]),
    .miss_key        (lane_miss_key[1]),
    .miss_credit     (lane_miss_credit[1]),
    .fill_valid      (lane_fill_valid[1]),
    .fill_index      (lane_fill_index[1]),
    .fill_found      (lane_fill_found[1]),
    .fill_next_hop   (lane_fill_next_hop[1]),
    .inv_valid       (lane_inv_valid[1]),
    .inv_vrf         (lane_inv_vrf[1]),
    .inv_prefix      (lane_inv_prefix[1]),
    .inv_length      (lane_inv_length[1]),
    .inv_done        (lane_inv_done[1]),
    .evt_hit         (lane_event[1][0]),
    .evt_miss        (lane_event[1][1]),
    .evt_merge       (lane_event[1][2]),
    .evt_untracked   (lane_event[1][3]),
    .evt_fill_drop   (lane_event[1][4])
  );

  lpm_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .lk_req_valid    (lk2_req_valid),
    .lk_req_key      (lk2_req_key),
    .lk_req_tag      (lk2_req_tag),
    .lk_res_valid    (lk2_res_valid),
    .lk_res_next_hop (lk2_res_next_hop),
    .lk_res_tag      (lk2_res_tag),
    .lk_res_hit      (lk2_res_hit),
    .miss_valid      (lane_miss_valid[2]),
    .miss_index      (lane_miss_index[2]),
    .miss_key        (lane_miss_key[2]),
    .miss_credit     (lane_miss_credit[2]),
    .fill_valid      (lane_fill_valid[2]),
    .fill_index      (lane_fill_index[2]),
    .fill_found      (lane_fill_found[2]),
    .fill_next_hop   (lane_fill_next_hop[2]),
    .inv_valid       (lane_inv_valid[2]),
    .inv_vrf         (lane_inv_vrf[2]),
    .inv_prefix      (lane_inv_prefix[2]),
    .inv_length      (lane_inv_length[2]),
    .inv_done        (lane_inv_done[2]),
    .evt_hit         (lane_event[2][0]),
    .evt_miss        (lane_event[2][1]),
    .evt_merge       (lane_event[2][2]),
    .evt_untracked   (lane_event[2][3]),
    .evt_fill_drop   (lane_event[2][4])
  );

  lpm_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .lk_req_valid    (lk3_req_valid),
    .lk_req_key      (lk3_req_key),
    .lk_req_tag      (lk3_req_tag),
    .lk_res_valid    (lk3_res_valid),
    .lk_res_next_hop (lk3_res_next_hop),
    .lk_res_tag      (lk3_res_tag),
    .lk_res_hit      (lk3_res_hit),
    .miss_valid      (lane_miss_valid[3]),
    .miss_index      (lane_miss_index[3]),
    .miss_key        (lane_miss_key[3]),
    .miss_credit     (lane_miss_credit[3]),
    .fill_valid      (lane_fill_valid[3]),
    .fill_index      (lane_fill_index[3]),
    .fill_found      (lane_fill_found[3]),
    .fill_next_hop   (lane_fill_next_hop[3]),
    .inv_valid       (lane_inv_valid[3]),
    .inv_vrf         (lane_inv_vrf[3]),
    .inv_prefix      (lane_inv_prefix[3]),
    .inv_length      (lane_inv_length[3]),
    .inv_done        (lane_inv_done[3]),
    .evt_hit         (lane_event[3][0]),
    .evt_miss        (lane_event[3][1]),
    .evt_merge       (lane_event[3][2]),
    .evt_untracked   (lane_event[3][3]),
    .evt_fill_drop   (lane_event[3][4])
  );

  // ENGINE
  lpm_engine u_engine (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .miss_valid    (engine_miss_valid),
    .miss_lane     (engine_miss_lane),
    .miss_index    (engine_miss_index),
    .miss_key      (engine_miss_key),
    .miss_credit   (engine_miss_credit),
    .fill_valid    (engine_fill_valid),
    .fill_lane     (engine_fill_lane),
    .fill_index    (engine_fill_index),
    .fill_found    (engine_fill_found),
    .fill_next_hop (engine_fill_next_hop),
    .upd_valid     (engine_upd_valid),
    .upd_op        (engine_upd_op),
    .upd_vrf       (engine_upd_vrf),
    .upd_prefix    (engine_upd_prefix),
    .upd_length    (engine_upd_length),
    .upd_next_hop  (engine_upd_next_hop),
    .upd_done      (engine_upd_done),
    .upd_status    (engine_upd_status),
    .bitmap        (engine_bitmap)
  );

  // The top's own chains are stitched after placement.
  assign scan_out[11:10] = 2'b00;

  // MISS ARBITER
  lpm_top_miss_arbiter u_miss_arbiter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lane_miss_valid    (lane_miss_valid),
    .lane_miss_index    (lane_miss_index),
    .lane_miss_key      (lane_miss_key),
    .lane_miss_credit   (lane_miss_credit),
    .engine_miss_valid  (engine_miss_valid),
    .engine_miss_lane   (engine_miss_lane),
    .engine_miss_index  (engine_miss_index),
    .engine_miss_key    (engine_miss_key),
    .engine_miss_credit (engine_miss_credit)
  );

  // FILL RETURN
  lpm_top_fill u_fill (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .engine_fill_valid    (engine_fill_valid),
    .engine_fill_lane     (engine_fill_lane),
    .engine_fill_index    (engine_fill_index),
    .engine_fill_found    (engine_fill_found),
    .engine_fill_next_hop (engine_fill_next_hop),
    .lane_fill_valid      (lane_fill_valid),
    .lane_fill_index      (lane_fill_index),
    .lane_fill_found      (lane_fill_found),
    .lane_fill_next_hop   (lane_fill_next_hop)
  );

  // UPDATE SEQUENCER
  lpm_top_update u_update (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .upd_valid           (upd_valid),
    .upd_ready           (upd_ready),
    .upd_data            (upd_data),
    .upd_ack_valid       (upd_ack_valid),
    .upd_ack_id          (upd_ack_id),
    .upd_ack_status      (upd_ack_status),
    .engine_upd_valid    (engine_upd_valid),
    .engine_upd_op       (engine_upd_op),
    .engine_upd_vrf      (engine_upd_vrf),
    .engine_upd_prefix   (engine_upd_prefix),
    .engine_upd_length   (engine_upd_length),
    .engine_upd_next_hop (engine_upd_next_hop),
    .engine_upd_done     (engine_upd_done),
    .engine_upd_status   (engine_upd_status),
    .engine_bitmap       (engine_bitmap),
    .lane_inv_valid      (lane_inv_valid),
    .lane_inv_vrf        (lane_inv_vrf),
    .lane_inv_prefix     (lane_inv_prefix),
    .lane_inv_length     (lane_inv_length),
    .lane_inv_done       (lane_inv_done),
    .busy                (update_busy),
    .route_count         (route_count)
  );

  // EVENT COUNTERS
  lpm_top_events u_events (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lane_event  (lane_event),
    .event_clear (event_clear),
    .event_count (event_count)
  );

  // REGISTERS
  lpm_top_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_ready       (core_ready),
    .ring_request     (ring_request),
    .ring_address     (ring_address),
    .ring_write       (ring_write),
    .ring_acknowledge (ring_acknowledge),
    .read_data        (ring_read_data),
    .busy             (update_busy),
    .route_count      (route_count),
    .bitmap           (engine_bitmap),
    .event_count      (event_count),
    .event_clear      (event_clear)
  );

  // RING NODE
  lpm_top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_ready     (core_ready),
    .request        (ring_request),
    .address        (ring_address),
    .write          (ring_write),
    .acknowledge    (ring_acknowledge),
    .read_data      (ring_read_data)
  );

endmodule
