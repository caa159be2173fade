// Frame sequencer
module tcmux_frame_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic        rst_sync_n,
  output logic        rst_hold_n,
  output logic        ring_rst_sync_n,
  output logic        core_reset_ring_n,
  output logic        ring_reset_core_n,

  input  logic        frm_strobe,
  input  logic [7:0]  frm_cfn,

  input  logic        cfg_enable,
  input  logic        cfg_stopping,
  input  logic        header_ready,
  output logic        stop_allowed,
  input  logic        bist_active,

  output logic        msg_allowed,
  input  logic        msg_accepted,
  input  logic        msg_written,
  input  logic [7:0]  msg_cfn,

  output logic        build_start,
  output logic [7:0]  build_cfn,
  output logic        build_buffer,
  output logic        build_active,
  input  logic        build_done,
  input  logic [2:0]  frame_sf,
  input  logic        frame_dual,

  output logic        preload_start,
  output logic        preload_buffer,
  output logic [2:0]  preload_sf,
  output logic        preload_dual,
  input  logic [1:0]  preload_done,
  output logic        send_start,
  output logic        send_buffer,
  output logic        send_cut,
  input  logic [1:0]  frame_sent,

  input  logic        mac_format,
  output logic        event_missed,
  output logic        event_cut,
  output logic        event_mac_format,
  output logic        event_sent,
  output logic        event_built,

  input  logic        input_busy,
  input  logic        writer_busy,
  input  logic        param_busy,
  input  logic        engines_busy,
  input  logic        header_request,
  input  logic        tfc_request,
  input  logic        tfc_busy,
  input  logic        reg_request,
  input  logic        config_busy,
  input  logic        output_busy,
  output logic        input_clock_en,
  output logic        writer_clock_en,
  output logic        param_clock_en,
  output logic        engines_clock_en,
  output logic        output_clock_en,
  output logic        bist_clock_en,
  output logic        config_clock_en,
  output logic        tfc_clock_en
);

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_BUILD,
    BUFFER_LOAD,
    BUFFER_READY,
    BUFFER_SEND,
    BUFFER_STOP,
    BUFFER_STOP_LAST
  } buffer_state_t;

  logic                     frm_strobe_q;
  logic [7:0]               frm_cfn_q;
  logic [7:0]               last_cfn_q;
  logic                     last_valid_q;

  logic                     msg_open_q;
  logic                     msg_waiting_q;
  logic [7:0]               msg_cfn_q;

  buffer_state_t [1:0]      state_q;
  logic [1:0][7:0]          cfn_q;
  logic                     build_active_q;
  logic                     build_start_q;
  logic                     build_buffer_q;
  logic [7:0]               build_cfn_q;

  logic                     preload_start_q;
  logic                     preload_buffer_q;
  logic [2:0]               preload_sf_q;
  logic                     preload_dual_q;
  logic                     send_start_q;
  logic                     send_buffer_q;
  logic                     send_cut_q;

  logic                     event_missed_q;
  logic                     event_cut_q;
  logic                     event_mac_format_q;
  logic                     event_sent_q;
  logic                     event_built_q;

  logic                     input_clock_en_q;
  logic                     writer_clock_en_q;
  logic                     param_clock_en_q;
  logic                     engines_clock_en_q;
  logic                     output_clock_en_q;
  logic                     bist_clock_en_q;
  logic                     config_clock_en_q;
  logic                     tfc_clock_en_q;

  buffer_state_t [1:0]      state_d;
  logic [7:0]               last_cfn;
  logic                     last_valid;
  logic                     target_buffer;
  logic                     start_now;
  logic                     cfn_clock_en;
  logic                     cfn_clk;
  logic                     built_now;
  logic                     found;
  logic                     missed_d;
  logic                     cut_d;
  logic                     build_idle;
  logic                     stop_d;
  logic                     sent_d;
  logic                     preload_d;
  logic                     send_d;
  logic                     send_buffer_d;
  logic                     events_d;

  // Synchronize both resets into both domains
  tcmux_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Clear the TFC table's access registers only on clock edges
  tcmux_reset_hold u_core_hold (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .hold_n     (rst_hold_n)
  );

  tcmux_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  tcmux_reset_sync u_core_reset_ring (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_ring_n)
  );

  tcmux_reset_sync u_ring_reset_core (
    .clk        (clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_reset_core_n)
  );

  // Capture the strobe
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      frm_strobe_q <= 1'b0;
      frm_cfn_q    <= '0;
    end else begin
      frm_strobe_q <= frm_strobe;
      frm_cfn_q    <= frm_cfn;
    end
  end

  // Judge lateness against the newest strobe
  assign last_cfn   = frm_strobe_q ? frm_cfn_q : last_cfn_q;
  assign last_valid = frm_strobe_q || last_valid_q;

  function automatic logic is_late(input logic [7:0] cfn, input logic [7:0] strobe_cfn, input logic valid);
    logic [7:0] distance;
    distance = strobe_cfn - cfn;
    is_late  = valid && distance < 8'd128;
  endfunction

  function automatic logic is_earlier(input logic [7:0] cfn, input logic [7:0] strobe_cfn);
    logic [7:0] distance;
    distance   = strobe_cfn - cfn;
    is_earlier = distance != 8'd0 && distance < 8'd128;
  endfunction

  // Start a build once a message is written and a buffer is free
  assign target_buffer = state_q[0] != BUFFER_FREE;
  assign start_now   = msg_waiting_q && !build_active_q && !bist_active
                       && (state_q[0] == BUFFER_FREE || state_q[1] == BUFFER_FREE);
  assign built_now   = build_active_q && build_done && !bist_active;

  // Step both buffers
  always_comb begin
    state_d       = state_q;
    found         = 1'b0;
    missed_d      = 1'b0;
    cut_d         = 1'b0;
    stop_d        = 1'b0;
    sent_d        = 1'b0;
    preload_d     = 1'b0;
    send_d        = 1'b0;
    send_buffer_d = send_buffer_q;
    for (int b = 0; b < 2; b++) begin
      case (state_q[b])
        BUFFER_FREE: begin
          if (start_now && target_buffer == 1'(b)) begin
            state_d[b] = BUFFER_BUILD;
          end
        end
        BUFFER_BUILD: begin
          if (bist_active) begin
            state_d[b] = BUFFER_FREE;
            missed_d   = 1'b1;
          end else if (built_now && build_buffer_q == 1'(b)) begin
            if (is_late(cfn_q[b], last_cfn, last_valid)) begin
              state_d[b] = BUFFER_FREE;
              missed_d   = 1'b1;
            end else begin
              state_d[b] = BUFFER_LOAD;
              preload_d  = 1'b1;
            end
          end
        end
        BUFFER_LOAD: begin
          if (bist_active) begin
            state_d[b] = BUFFER_FREE;
          end else if (preload_done[b]) begin
            if (is_late(cfn_q[b], last_cfn, last_valid)) begin
              state_d[b] = BUFFER_FREE;
              missed_d   = 1'b1;
            end else begin
              state_d[b] = BUFFER_READY;
            end
          end
        end
        BUFFER_READY: begin
          if (bist_active) begin
            state_d[b] = BUFFER_FREE;
          end else if (frm_strobe_q && !found && cfn_q[b] == frm_cfn_q) begin
            state_d[b]    = BUFFER_SEND;
            found         = 1'b1;
            send_d        = 1'b1;
            send_buffer_d = 1'(b);
          end else if (frm_strobe_q && is_earlier(cfn_q[b], frm_cfn_q)) begin
            state_d[b] = BUFFER_FREE;
            missed_d   = 1'b1;
          end
        end
        // Send
        BUFFER_SEND: begin
          if (frame_sent[b]) begin
            state_d[b] = BUFFER_FREE;
            sent_d     = 1'b1;
          end else if (frm_strobe_q || bist_active) begin
            state_d[b] = BUFFER_STOP;
            stop_d     = 1'b1;
          end
        end
        // Cut, unless the output unit reports the last pair taken on the cut command's edge or the one before
        // The pair at the port can still be taken on those two edges, so the frame counts as sent then.
        BUFFER_STOP: begin
          if (frame_sent[b]) begin
            state_d[b] = BUFFER_FREE;
            sent_d     = 1'b1;
          end else begin
            state_d[b] = BUFFER_STOP_LAST;
          end
        end
        default: begin
          state_d[b] = BUFFER_FREE;
          if (frame_sent[b]) begin
            sent_d = 1'b1;
          end else begin
            cut_d  = 1'b1;
          end
        end
      endcase
    end
    // While ENABLE is low, a strobe that finds no frame leaves STATUS unchanged
    if (frm_strobe_q && !found && cfg_enable) begin
      missed_d = 1'b1;
    end
  end

  // Register the buffer states
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state_q      <= {BUFFER_FREE, BUFFER_FREE};
      last_valid_q <= 1'b0;
    end else begin
      state_q      <= state_d;
      last_valid_q <= last_valid;
    end
  end

  // Clock the CFN registers only on a build start, a written message or a strobe
  // A written message can wait for a free buffer through a whole idle gap, so the enable takes the start
  // itself rather than the waiting flag.
  assign cfn_clock_en = start_now || msg_written || frm_strobe_q;

  tcmux_clock_gate u_cg_cfn (
    .clk       (clk),
    .enable    (cfn_clock_en),
    .scan_en   (scan_en),
    .gated_clk (cfn_clk)
  );

  always_ff @(posedge cfn_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cfn_q       <= '0;
      last_cfn_q  <= '0;
      msg_cfn_q   <= '0;
      build_cfn_q <= '0;
    end else begin
      last_cfn_q <= last_cfn;
      if (start_now) begin
        cfn_q[target_buffer] <= msg_cfn_q;
        build_cfn_q          <= msg_cfn_q;
      end
      if (msg_written) begin
        msg_cfn_q <= msg_cfn;
      end
    end
  end

  // Track the message
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      msg_open_q    <= 1'b0;
      msg_waiting_q <= 1'b0;
    end else begin
      if (msg_accepted) begin
        msg_open_q <= 1'b1;
      end else if (start_now) begin
        msg_open_q <= 1'b0;
      end
      if (msg_written) begin
        msg_waiting_q <= 1'b1;
      end else if (start_now) begin
        msg_waiting_q <= 1'b0;
      end
    end
  end

  // Allow one message at a time
  assign build_idle  = !msg_open_q && !msg_accepted && !build_active_q;
  assign msg_allowed = build_idle && cfg_enable && !cfg_stopping && !bist_active;

  // Let a clearing CTRL write take effect only while mac_tready is low as well
  // mac_tready is loaded from msg_allowed a cycle ahead, so a header can still be transferred on the edge that
  // follows the clear, and msg_accepted shows it only after that edge.
  assign stop_allowed = build_idle && !header_ready;

  // Drive the build
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      build_active_q <= 1'b0;
      build_start_q  <= 1'b0;
      build_buffer_q <= 1'b0;
    end else begin
      build_start_q <= start_now;
      if (start_now) begin
        build_active_q <= 1'b1;
        build_buffer_q <= target_buffer;
      end else if (bist_active || build_done) begin
        build_active_q <= 1'b0;
      end
    end
  end

  // Command the output unit
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      preload_start_q  <= 1'b0;
      preload_buffer_q <= 1'b0;
      preload_sf_q     <= '0;
      preload_dual_q   <= 1'b0;
      send_start_q     <= 1'b0;
      send_buffer_q    <= 1'b0;
      send_cut_q       <= 1'b0;
    end else begin
      preload_start_q <= preload_d;
      if (preload_d) begin
        preload_buffer_q <= build_buffer_q;
        preload_sf_q     <= frame_sf;
        preload_dual_q   <= frame_dual;
      end
      send_start_q  <= send_d;
      send_buffer_q <= send_buffer_d;
      send_cut_q    <= stop_d;
    end
  end

  // Raise status events
  assign events_d = missed_d || cut_d || sent_d || built_now || mac_format;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      event_missed_q     <= 1'b0;
      event_cut_q        <= 1'b0;
      event_mac_format_q <= 1'b0;
      event_sent_q       <= 1'b0;
      event_built_q      <= 1'b0;
    end else begin
      event_missed_q     <= missed_d;
      event_cut_q        <= cut_d;
      event_mac_format_q <= mac_format;
      event_sent_q       <= sent_d;
      event_built_q      <= built_now;
    end
  end

  // Compute every unit clock enable a cycle ahead
  // The output unit's enable also opens for each command to it.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      writer_clock_en_q  <= 1'b0;
      param_clock_en_q   <= 1'b0;
      engines_clock_en_q <= 1'b0;
      output_clock_en_q  <= 1'b0;
      bist_clock_en_q    <= 1'b0;
    end else begin
      writer_clock_en_q  <= writer_busy;
      param_clock_en_q   <= start_now || param_busy;
      engines_clock_en_q <= start_now || engines_busy;
      output_clock_en_q  <= output_busy || preload_d || send_d || stop_d || preload_start_q || send_start_q;
      bist_clock_en_q    <= bist_active;
    end
  end

  // Open the TFC table's gate throughout the hold
  // The enable also feeds the table's grants, so the hold sets it on a clock edge rather than the core reset.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      tfc_clock_en_q <= 1'b1;
    end else begin
      tfc_clock_en_q <= header_request || tfc_request || tfc_busy || bist_active;
    end
  end

  assign build_start      = build_start_q;
  assign build_cfn        = build_cfn_q;
  assign build_buffer     = build_buffer_q;
  assign build_active     = build_active_q;

  assign preload_start    = preload_start_q;
  assign preload_buffer   = preload_buffer_q;
  assign preload_sf       = preload_sf_q;
  assign preload_dual     = preload_dual_q;
  assign send_start       = send_start_q;
  assign send_buffer      = send_buffer_q;
  assign send_cut         = send_cut_q;

  assign event_missed     = event_missed_q;
  assign event_cut        = event_cut_q;
  assign event_mac_format = event_mac_format_q;
  assign event_sent       = event_sent_q;
  assign event_built      = event_built_q;

  // Keep the input unit's and configuration unit's enables out of reset
  // The input unit is busy throughout its reset, because its marker block is still to send, so the enable
  // is high on the first edge after the release, where the encoder queue loads the marker. A reset value
  // of 1 would put an inverter between the register and its gate. Both enables stay high while the hold
  // clears the TFC table's access registers in these units.
  always_ff @(posedge clk) begin
    input_clock_en_q  <= input_busy || !rst_hold_n;
    config_clock_en_q <= reg_request || config_busy || events_d || !rst_hold_n;
  end

  assign input_clock_en   = input_clock_en_q;
  assign writer_clock_en  = writer_clock_en_q;
  assign param_clock_en   = param_clock_en_q;
  assign engines_clock_en = engines_clock_en_q;
  assign output_clock_en  = output_clock_en_q;
  assign bist_clock_en    = bist_clock_en_q;
  assign config_clock_en  = config_clock_en_q;
  assign tfc_clock_en     = tfc_clock_en_q;

endmodule
