// Register ring node, storing one frame and serving it before sending it on.
module lpm_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // asynchronous
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CORE SIDE
  input  logic        core_ready,       // clk domain
  output logic        request,
  output logic [7:0]  address,          // held while request is high
  output logic        write,
  input  logic        acknowledge,      // clk domain
  input  logic [31:0] read_data         // clk domain, held while acknowledge is high
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C50_4D01;

  localparam logic [2:0] STATUS_OK    = 3'd0;
  localparam logic [2:0] STATUS_BAD   = 3'd1;
  localparam logic [2:0] STATUS_RESET = 3'd2;

  localparam logic [3:0] DISCARD = 4'd9;  // receive count of a burst being discarded

  typedef enum logic [1:0] {
    RECEIVE,
    SERVE,
    ACCESS,
    SEND
  } state_t;

  logic        reset_n;
  logic        ready;
  logic        acknowledged;
  logic        in_valid;
  logic [7:0]  in_data;
  state_t      state;
  logic [3:0]  receive_count;
  logic [2:0]  send_count;
  logic [7:0]  frame [8];
  logic [31:0] scratch;
  logic [31:0] write_data;
  logic        scratch_register;
  logic        local_register;
  logic        core_register;
  logic        core_writable;
  logic        bad_access;

  // SYNCHRONISERS
  lpm_sync u_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (reset_n)
  );

  lpm_sync u_ready_sync (
    .clk      (ring_clk),
    .async_in (core_ready),
    .sync_out (ready)
  );

  lpm_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledged)
  );

  // INPUT REGISTERS
  // in_valid resets to 1, so that the reset itself never counts as the idle
  // cycle that ends a burst and lets the next one be received.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b1;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // ADDRESS DECODE
  assign address    = frame[2];
  assign write      = frame[1][0];
  assign write_data = {frame[6], frame[5], frame[4], frame[3]};

  assign scratch_register = (address == 8'h02);
  assign local_register   = (address == 8'h00) || scratch_register;
  assign core_writable    = (address[7:5] == 3'b010) && (address[2:0] <= 3'd4);
  assign core_register    = core_writable
                         || (address == 8'h01)
                         || (address >= 8'h10 && address <= 8'h30)
                         || (address == 8'h38)
                         || (address == 8'h39);
  assign bad_access       = !(local_register || core_register) || (write && !(scratch_register || core_writable));

  // FRAME CONTROL
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      state         <= RECEIVE;
      receive_count <= DISCARD;
      send_count    <= '0;
      request       <= 1'b0;
      scratch       <= '0;
    end else begin
      case (state)
        RECEIVE: begin
          if (in_valid) begin
            if (receive_count < 4'd8) begin
              frame[receive_count[2:0]] <= in_data;
              receive_count             <= receive_count + 4'd1;
            end else begin
              receive_count <= DISCARD;
            end
          end else begin
            receive_count <= '0;
            if (receive_count == 4'd8) begin
              state <= SERVE;
            end
          end
        end

        SERVE: begin
          if (frame[1][7]) begin
            state <= SEND;
          end else if (frame[0] != 8'd0) begin
            frame[0] <= frame[0] - 8'd1;
            state    <= SEND;
          end else if (bad_access) begin
            frame[1] <= {1'b1, STATUS_BAD, frame[1][3:0]};
            state    <= SEND;
          end else if (local_register) begin
            frame[1] <= {1'b1, STATUS_OK, frame[1][3:0]};
            if (write) begin
              scratch <= write_data;
            end else begin
              {frame[6], frame[5], frame[4], frame[3]} <= scratch_register ? scratch : IDENTIFICATION;
            end
            state <= SEND;
          end else begin
            state <= ACCESS;
          end
        end

        // A new request waits until the last acknowledge has been seen low. While
        // the core is in reset or initialising, or when a core reset ends the
        // handshake, the frame is returned with status 2.
        ACCESS: begin
          if (!ready) begin
            request  <= 1'b0;
            frame[1] <= {1'b1, STATUS_RESET, frame[1][3:0]};
            state    <= SEND;
          end else if (!request && !acknowledged) begin
            request <= 1'b1;
          end else if (request && acknowledged) begin
            request  <= 1'b0;
            frame[1] <= {1'b1, STATUS_OK, frame[1][3:0]};
            if (!write) begin
              {frame[6], frame[5], frame[4], frame[3]} <= read_data;
            end
            state <= SEND;
          end
        end

        SEND: begin
          send_count <= send_count + 3'd1;
          if (send_count == 3'd7) begin
            state <= RECEIVE;
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase

      // Bytes that arrive while a frame is held are discarded with their burst.
      if (state != RECEIVE) begin
        receive_count <= in_valid ? DISCARD : 4'd0;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= (state == SEND);
      ring_out_data  <= (state == SEND) ? frame[send_count] : '0;
    end
  end

endmodule
