// Register ring node
module tcmux_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_reset_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        clk,
  input  logic        response_clk,
  input  logic        rst_n,
  input  logic        rst_hold_n,
  input  logic        ring_reset_core_n,
  output logic        reg_request,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata
);

  localparam logic [3:0] NODE_ADDRESS = 4'd1;

  localparam logic [1:0] STATUS_DONE  = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_RECEIVE,
    RING_START,
    RING_WAIT,
    RING_SEND
  } ring_state_t;

  // Ring domain
  ring_state_t state_q;
  logic [2:0]  byte_count_q;
  logic        drop_q;
  logic        framed_q;
  logic [7:3]  header_q;
  logic [7:0]  xfer_addr_q;
  logic [31:0] xfer_wdata_q;
  logic        xfer_read_q;
  logic        req_toggle_q;
  logic [1:0]  response_status_q;
  logic [31:0] response_data_q;
  logic [2:0]  send_count_q;
  logic [7:0]  ring_out_data_q;
  logic        ring_out_valid_q;
  logic        ack_toggle_ring;
  logic        core_ready_q;

  // Core domain
  logic        req_toggle_core;
  logic        ack_toggle_q;
  logic [1:0]  load_count_q;
  logic        reg_request_q;
  logic        request_stale_q;
  logic [31:0] xfer_rdata_q;
  logic [1:0]  xfer_status_q;

  logic        header_byte;
  logic        header_for_node;
  logic        toggles_equal;
  logic [7:0]  send_byte;

  // Decode the packet position
  assign header_byte     = byte_count_q == 3'd0;
  assign header_for_node = header_byte && framed_q && ring_in_data[7:4] == NODE_ADDRESS && !ring_in_data[2];
  assign toggles_equal   = ack_toggle_ring == req_toggle_q;

  // Sample the core reset state
  // The core reset asserts asynchronously in this domain, so one register keeps it out of the state decode.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_reset_ring_n;
    end
  end

  // Count bytes of the packet on the ring
  // After a reset the node waits for an idle cycle, so the tail of a packet cut by the reset is neither
  // forwarded nor parsed.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count_q <= '0;
      drop_q       <= 1'b0;
      framed_q     <= 1'b0;
    end else if (!ring_in_valid) begin
      byte_count_q <= '0;
      drop_q       <= 1'b0;
      framed_q     <= 1'b1;
    end else begin
      byte_count_q <= byte_count_q == 3'd5 ? 3'd0 : byte_count_q + 3'd1;
      if (header_byte) begin
        drop_q <= header_for_node;
      end
    end
  end

  // Take a request off the ring
  // The crossing data registers keep no reset, so that a ring reset never changes them under a core access.
  always_ff @(posedge ring_clk) begin
    if (state_q == RING_RECEIVE && ring_in_valid) begin
      if (byte_count_q == 3'd1) begin
        xfer_addr_q <= ring_in_data;
      end else begin
        xfer_wdata_q <= {xfer_wdata_q[23:0], ring_in_data};
      end
    end
    if (state_q == RING_IDLE && header_for_node && ring_in_valid) begin
      xfer_read_q <= ring_in_data[3];
    end
  end

  // Sequence one request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state_q           <= RING_IDLE;
      header_q          <= '0;
      req_toggle_q      <= 1'b0;
      response_status_q <= STATUS_DONE;
      response_data_q   <= '0;
      send_count_q      <= '0;
    end else begin
      case (state_q)
        RING_IDLE: begin
          if (ring_in_valid && header_for_node) begin
            header_q <= ring_in_data[7:3];
            state_q  <= RING_RECEIVE;
          end
        end
        RING_RECEIVE: begin
          if (!ring_in_valid) begin
            state_q <= RING_IDLE;
          end else if (byte_count_q == 3'd5) begin
            state_q <= RING_START;
          end
        end
        RING_START: begin
          if (!core_ready_q) begin
            response_status_q <= STATUS_RESET;
            response_data_q   <= xfer_read_q ? '0 : xfer_wdata_q;
            send_count_q      <= '0;
            state_q           <= RING_SEND;
          end else if (toggles_equal) begin
            req_toggle_q <= !req_toggle_q;
            state_q      <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (!core_ready_q) begin
            response_status_q <= STATUS_RESET;
            response_data_q   <= xfer_read_q ? '0 : xfer_wdata_q;
            send_count_q      <= '0;
            state_q           <= RING_SEND;
          end else if (toggles_equal) begin
            response_status_q <= xfer_status_q;
            response_data_q   <= xfer_read_q ? xfer_rdata_q : xfer_wdata_q;
            send_count_q      <= '0;
            state_q           <= RING_SEND;
          end
        end
        // Send the response
        default: begin
          send_count_q <= send_count_q + 3'd1;
          if (send_count_q == 3'd5) begin
            state_q <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Pick the response byte
  // A core reset seen while the answer goes out turns it into status 1, because the read data may have
  // been cleared under the capture.
  always_comb begin
    case (send_count_q)
      3'd0:    send_byte = {header_q, 1'b1, core_ready_q ? response_status_q : STATUS_RESET};
      3'd1:    send_byte = xfer_addr_q;
      3'd2:    send_byte = response_data_q[31:24];
      3'd3:    send_byte = response_data_q[23:16];
      3'd4:    send_byte = response_data_q[15:8];
      default: send_byte = response_data_q[7:0];
    endcase
  end

  // Drive the ring output
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data_q  <= '0;
      ring_out_valid_q <= 1'b0;
    end else if (state_q == RING_SEND) begin
      ring_out_data_q  <= send_byte;
      ring_out_valid_q <= 1'b1;
    end else begin
      ring_out_data_q  <= ring_in_data;
      ring_out_valid_q <= ring_in_valid && framed_q && !(header_byte ? header_for_node : drop_q);
    end
  end

  assign ring_out_data  = ring_out_data_q;
  assign ring_out_valid = ring_out_valid_q;

  // Bring the acknowledge toggle into the ring domain
  tcmux_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack_toggle_q),
    .sync_out (ack_toggle_ring)
  );

  // Bring the request toggle into the core domain
  // The core side of the crossing decides whether the registers start an access, and so whether the TFC
  // table starts a write. Its registers therefore take the core reset only through the hold, on a clock
  // edge, and the two synchronizer flops keep no reset: the acknowledge is reloaded from them after a reset.
  tcmux_sync #(.WIDTH(1), .RESET(1'b0)) u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (req_toggle_q),
    .sync_out (req_toggle_core)
  );

  // Reload the acknowledge after either reset
  // The acknowledge follows the synchronized request until three cycles after a reset ends, which covers
  // the refill of the request synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      load_count_q <= 2'd3;
    end else if (!ring_reset_core_n) begin
      load_count_q <= 2'd3;
    end else if (load_count_q != 2'd0) begin
      load_count_q <= load_count_q - 2'd1;
    end
  end

  // Hand the request to the registers
  // An access still running when a reset ends must not flip the reloaded acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      ack_toggle_q    <= 1'b0;
      reg_request_q   <= 1'b0;
      request_stale_q <= 1'b0;
    end else begin
      if (reg_request_q && reg_done) begin
        reg_request_q   <= 1'b0;
        request_stale_q <= 1'b0;
      end else if (!reg_request_q && load_count_q == 2'd0 && req_toggle_core != ack_toggle_q) begin
        reg_request_q <= 1'b1;
      end else if (reg_request_q && load_count_q != 2'd0) begin
        request_stale_q <= 1'b1;
      end

      if (load_count_q != 2'd0) begin
        ack_toggle_q <= req_toggle_core;
      end else if (reg_request_q && reg_done && !request_stale_q) begin
        ack_toggle_q <= !ack_toggle_q;
      end
    end
  end

  // Take the response on the registers' clock
  // reg_done comes from a register of the configuration unit, whose gate is open in every cycle where
  // reg_done is high.
  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_rdata_q  <= '0;
      xfer_status_q <= STATUS_DONE;
    end else if (reg_request_q && reg_done) begin
      xfer_rdata_q  <= reg_rdata;
      xfer_status_q <= reg_status;
    end
  end

  assign reg_request = reg_request_q;
  assign reg_read    = xfer_read_q;
  assign reg_addr    = xfer_addr_q;
  assign reg_wdata   = xfer_wdata_q;

endmodule
