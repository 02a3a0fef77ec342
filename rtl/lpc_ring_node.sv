// Register ring node with its request crossing into the clk domain.
module lpc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata
);

  // RING SIDE

  typedef enum logic [1:0] {
    RECEIVE,
    REQUEST,
    WAIT,
    SEND
  } ring_state_t;

  ring_state_t ring_state;
  logic        request;
  logic        acknowledge;
  logic        error_held;
  logic [31:0] rdata_held;

  // input register
  logic       in_frame;
  logic [7:0] in_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // clk domain state
  logic clk_up;
  logic ack_seen;

  lpc_reset_sync u_clk_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (clk_up)
  );

  lpc_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  // receive
  // The decision to take a packet is made at its first byte, so a packet that
  // starts while one is held is dropped whole.
  logic [2:0] rx_count;
  logic       taking;
  logic       first_byte;
  logic       store;
  logic       complete;

  assign first_byte = in_frame && rx_count == 3'd0;
  assign store = in_frame && rx_count != 3'd6 && (first_byte ? ring_state == RECEIVE : taking);
  assign complete = store && rx_count == 3'd5;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_count <= '0;
      taking <= 1'b0;
    end else begin
      if (!in_frame) begin
        rx_count <= '0;
      end else if (rx_count != 3'd6) begin
        rx_count <= rx_count + 3'd1;
      end

      if (first_byte) begin
        taking <= ring_state == RECEIVE;
      end
    end
  end

  // packet
  // Header [47:40], address [39:32], data [31:0]. While a request is out the
  // packet is the held copy that the clk side reads, so it has no reset.
  logic [47:0] packet;
  logic        addressed;
  logic        respond;
  logic        respond_error;

  // Until the last byte is shifted in, the header sits in [39:32].
  assign addressed = !packet[38] && packet[35:32] == 4'd0;
  assign respond = (ring_state == REQUEST && !clk_up) || (ring_state == WAIT && (!clk_up || ack_seen));
  assign respond_error = !clk_up || error_held;

  always_ff @(posedge ring_clk) begin
    if (store || ring_state == SEND) begin
      packet <= {packet[39:0], in_data};
    end

    if (respond) begin
      packet[46] <= 1'b1;
      packet[45] <= respond_error;
      if (!packet[47]) begin
        packet[31:0] <= respond_error ? 32'd0 : rdata_held;
      end
    end
  end

  // sequence
  logic [2:0] tx_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RECEIVE;
      request <= 1'b0;
      tx_count <= '0;
    end else begin
      case (ring_state)
        RECEIVE: begin
          if (complete) begin
            ring_state <= addressed ? REQUEST : SEND;
          end
        end

        REQUEST: begin
          if (!clk_up) begin
            ring_state <= SEND;
          end else if (!ack_seen) begin
            ring_state <= WAIT;
            request <= 1'b1;
          end
        end

        WAIT: begin
          if (respond) begin
            ring_state <= SEND;
            request <= 1'b0;
          end
        end

        default: begin
          tx_count <= tx_count + 3'd1;
          if (tx_count == 3'd5) begin
            ring_state <= RECEIVE;
            tx_count <= '0;
          end
        end
      endcase
    end
  end

  // output register
  // A packet sent with ack 0 is always forwarded, so its hop is decremented here.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= ring_state == SEND;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (tx_count == 3'd0 && !packet[46]) begin
      ring_out_data <= packet[47:40] - 8'd1;
    end else begin
      ring_out_data <= packet[47:40];
    end
  end

  // CLK SIDE

  typedef enum logic [1:0] {
    REARM,
    READY,
    BUSY,
    ANSWER
  } access_state_t;

  access_state_t access_state;
  logic          request_seen;
  logic          ring_up;
  logic          orphan;
  logic          accept;
  logic          lost;

  // ring domain state
  // The request synchronizer leaves reset high, so after a clk reset a request
  // raised before it must first be seen low and is never served.
  lpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  lpc_reset_sync u_ring_reset_sync (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_up)
  );

  assign accept = access_state == READY && request_seen && ring_up;
  assign lost = !request_seen || !ring_up;

  // handshake
  // An access whose request was withdrawn by a ring reset completes without
  // an acknowledge, so a new request after that reset is not answered with its data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= REARM;
      req <= 1'b0;
      acknowledge <= 1'b0;
      orphan <= 1'b0;
    end else begin
      req <= accept;

      case (access_state)
        REARM: begin
          if (!request_seen) begin
            access_state <= READY;
          end
        end

        READY: begin
          if (accept) begin
            access_state <= BUSY;
            orphan <= 1'b0;
          end
        end

        BUSY: begin
          if (lost) begin
            orphan <= 1'b1;
          end
          if (ack) begin
            if (orphan || lost) begin
              access_state <= READY;
            end else begin
              access_state <= ANSWER;
              acknowledge <= 1'b1;
            end
          end
        end

        default: begin
          if (!request_seen) begin
            access_state <= READY;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // held access and response
  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= packet[47];
      req_addr <= packet[39:32];
      req_wdata <= packet[31:0];
    end

    if (ack && access_state == BUSY) begin
      error_held <= ack_err;
      rdata_held <= ack_rdata;
    end
  end

endmodule
