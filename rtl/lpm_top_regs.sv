// Core side of the register ring access, with the register read multiplexer.
module lpm_top_regs (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,

  // RING NODE
  input  logic                  ring_request,   // ring_clk domain
  input  logic [7:0]            ring_address,   // held while ring_request is high
  input  logic                  ring_write,     // held while ring_request is high
  output logic                  ring_acknowledge,
  output logic [31:0]           read_data,      // held while ring_acknowledge is high

  // REGISTERS
  input  logic                  busy,
  input  logic [32:0][11:0]     route_count,
  input  logic [32:0]           bitmap,
  input  logic [3:0][4:0][31:0] event_count,
  output logic [3:0][4:0]       event_clear
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t          state;
  logic            request;
  logic            armed;
  logic [7:0]      address;
  logic            write;
  logic [31:0]     read_term [56];
  logic [31:0]     read_value;
  logic [3:0][4:0] event_address;

  lpm_sync u_request_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (request)
  );

  // HANDSHAKE
  // After reset a request that is already high is ignored until it has been
  // seen low, because it may belong to an access that the reset interrupted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      armed            <= 1'b0;
      ring_acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (armed && request && core_ready) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state            <= ACKNOWLEDGE;
          ring_acknowledge <= 1'b1;
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            state            <= IDLE;
            ring_acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The ring node holds address and write stable while the request is up.
  always_ff @(posedge clk) begin
    if (state == IDLE && armed && request && core_ready) begin
      address <= ring_address;
      write   <= ring_write;
    end
  end

  // READ MULTIPLEXER
  assign read_term[0] = (address == 8'h01) ? {31'd0, busy} : '0;
  assign read_term[1] = (address == 8'h38) ? bitmap[31:0] : '0;
  assign read_term[2] = (address == 8'h39) ? {31'd0, bitmap[32]} : '0;

  for (genvar length = 0; length <= 32; length++) begin : gen_count_read
    assign read_term[3 + length] = (address == 8'h10 + 8'(length)) ? {20'd0, route_count[length]} : '0;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    for (genvar kind = 0; kind < 5; kind++) begin : gen_kind
      assign event_address[lane][kind]       = (address == 8'h40 + 8'(8 * lane + kind));
      assign read_term[36 + 5 * lane + kind] = event_address[lane][kind] ? event_count[lane][kind] : '0;
    end
  end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < 56; index++) begin
      read_value = read_value | read_term[index];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      read_data <= read_value;
    end
  end

  // COUNTER CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_clear <= '0;
    end else begin
      event_clear <= (state == ACCESS && write) ? event_address : '0;
    end
  end

endmodule
