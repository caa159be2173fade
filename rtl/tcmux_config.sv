// Configuration and status registers
module tcmux_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_hold_n,

  input  logic             reg_request,
  input  logic             reg_read,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_done,
  output logic [1:0]       reg_status,
  output logic [31:0]      reg_rdata,
  output logic             config_busy,

  output logic             tfc_request,
  output logic             tfc_write,
  output logic [5:0]       tfc_index,
  output logic [63:0]      tfc_wdata,
  input  logic             tfc_done,
  input  logic [63:0]      tfc_rdata,

  input  logic             event_missed,
  input  logic             event_cut,
  input  logic             event_mac_format,
  input  logic             event_sent,
  input  logic             event_built,
  input  logic [15:0]      drain_cycles,
  input  logic             stop_allowed,

  output logic             cfg_enable,
  output logic             cfg_stopping,
  output logic [2:0]       cfg_channels,
  output logic [2:0]       cfg_min_sf,
  output logic             cfg_dual,
  output logic [7:0]       cfg_pl,
  output logic [3:0][1:0]  cfg_tti,
  output logic [3:0][2:0]  cfg_crc,
  output logic [3:0][1:0]  cfg_coding,
  output logic [3:0][8:0]  cfg_rm,
  output logic [3:0][9:0]  cfg_base
);

  localparam logic [31:0] ID_VALUE = 32'h5443_4D58;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_FRAMES    = 8'h03;
  localparam logic [7:0] ADDR_DRAIN     = 8'h04;
  localparam logic [7:0] ADDR_TFC_INDEX = 8'h20;
  localparam logic [7:0] ADDR_TFC_LOW   = 8'h21;
  localparam logic [7:0] ADDR_TFC_HIGH  = 8'h22;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_REJECTED = 2'd2;
  localparam logic [1:0] STATUS_UNKNOWN  = 2'd3;

  logic [15:0]      ctrl_q;
  logic [15:0]      ctrl_pending_q;
  logic             stopping_q;
  logic [3:0][26:0] channel_q;
  logic [2:0]       status_q;
  logic [31:0]      frames_q;
  logic [15:0]      drain_q;
  logic [5:0]       tfc_index_q;
  logic [31:0]      tfc_low_q;
  logic [31:0]      tfc_high_q;

  logic             reg_done_q;
  logic [1:0]       reg_status_q;
  logic [31:0]      reg_rdata_q;
  logic             tfc_request_q;
  logic             tfc_write_q;

  logic             access;
  logic             channel_hit;
  logic [1:0]       channel_select;
  logic [31:0]      read_value;
  logic [1:0]       access_status;
  logic             ctrl_write;
  logic             ctrl_stop;
  logic             channel_write;
  logic             status_write;
  logic             index_write;
  logic             low_write;
  logic             tfc_start;

  // Decode the ring access
  assign access         = reg_request && !reg_done_q && !tfc_request_q;
  assign channel_hit    = reg_addr[7:2] == 6'b000100;
  assign channel_select = reg_addr[1:0];

  // Select the read value
  always_comb begin
    read_value = '0;
    if (channel_hit) begin
      read_value[26:0] = channel_q[channel_select];
    end else begin
      case (reg_addr)
        ADDR_ID:        read_value = ID_VALUE;
        ADDR_CTRL:      read_value[15:0] = ctrl_q;
        ADDR_STATUS:    read_value[2:0] = status_q;
        ADDR_FRAMES:    read_value = frames_q;
        ADDR_DRAIN:     read_value[15:0] = drain_q;
        ADDR_TFC_INDEX: read_value[5:0] = tfc_index_q;
        ADDR_TFC_HIGH:  read_value = tfc_high_q;
        default:        read_value = '0;
      endcase
    end
  end

  // Classify the access
  always_comb begin
    ctrl_write    = 1'b0;
    ctrl_stop     = 1'b0;
    channel_write = 1'b0;
    status_write  = 1'b0;
    index_write   = 1'b0;
    low_write     = 1'b0;
    tfc_start     = 1'b0;
    access_status = STATUS_DONE;
    if (channel_hit) begin
      if (!reg_read && ctrl_q[0]) begin
        access_status = STATUS_REJECTED;
      end else begin
        channel_write = !reg_read;
      end
    end else begin
      case (reg_addr)
        ADDR_ID, ADDR_FRAMES, ADDR_DRAIN: begin
          if (!reg_read) begin
            access_status = STATUS_REJECTED;
          end
        end
        ADDR_CTRL: begin
          if (!reg_read && !ctrl_q[0]) begin
            ctrl_write = 1'b1;
          end else if (!reg_read && !reg_wdata[0]) begin
            ctrl_stop = 1'b1;
          end else if (!reg_read) begin
            access_status = STATUS_REJECTED;
          end
        end
        ADDR_STATUS: begin
          status_write = !reg_read;
        end
        ADDR_TFC_INDEX: begin
          index_write = !reg_read;
        end
        ADDR_TFC_LOW: begin
          low_write = !reg_read;
          tfc_start = reg_read;
        end
        ADDR_TFC_HIGH: begin
          tfc_start = !reg_read;
        end
        default: begin
          access_status = STATUS_UNKNOWN;
        end
      endcase
    end
  end

  // Answer the ring
  // The done flag decides, with the ring's request, whether the table access registers start an access, so
  // the core reset clears it only through the hold, on a clock edge. The answer's status and data reach
  // no table pin and keep the asynchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      reg_done_q <= 1'b0;
    end else begin
      reg_done_q <= (tfc_request_q && tfc_done) || (!tfc_request_q && access && !tfc_start);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_status_q  <= STATUS_DONE;
      reg_rdata_q   <= '0;
    end else begin
      if (tfc_request_q) begin
        if (tfc_done) begin
          reg_status_q  <= STATUS_DONE;
          reg_rdata_q   <= tfc_write_q ? reg_wdata : tfc_rdata[31:0];
        end
      end else if (access && !tfc_start) begin
        reg_status_q <= access_status;
        reg_rdata_q  <= read_value;
      end
    end
  end

  // Hold the table access registers
  // They reach the TFC macro's enables, address and data, so the core reset clears them only through the hold,
  // on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      tfc_request_q <= 1'b0;
      tfc_write_q   <= 1'b0;
      tfc_index_q   <= '0;
      tfc_low_q     <= '0;
      tfc_high_q    <= '0;
    end else begin
      if (tfc_request_q) begin
        if (tfc_done) begin
          tfc_request_q <= 1'b0;
        end
      end else if (access && tfc_start) begin
        tfc_request_q <= 1'b1;
        tfc_write_q   <= !reg_read;
      end
      if (access && index_write) begin
        tfc_index_q <= reg_wdata[5:0];
      end
      if (access && low_write) begin
        tfc_low_q <= reg_wdata;
      end
      if (access && tfc_start && !reg_read) begin
        tfc_high_q <= reg_wdata;
      end
      if (tfc_request_q && tfc_done && !tfc_write_q) begin
        tfc_high_q <= tfc_rdata[63:32];
      end
    end
  end

  // Write CTRL and the channels
  // A write that clears ENABLE while frames run waits here until the frame being built is complete and no
  // header can be transferred.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q         <= '0;
      ctrl_pending_q <= '0;
      stopping_q     <= 1'b0;
      channel_q      <= '0;
    end else begin
      if (access && ctrl_write) begin
        ctrl_q <= reg_wdata[15:0];
      end
      if (access && ctrl_stop) begin
        ctrl_pending_q <= reg_wdata[15:0];
        stopping_q     <= 1'b1;
      end else if (stopping_q && stop_allowed) begin
        ctrl_q     <= ctrl_pending_q;
        stopping_q <= 1'b0;
      end
      if (access && channel_write) begin
        channel_q[channel_select] <= {reg_wdata[26:8], 1'b0, reg_wdata[6:0]};
      end
    end
  end

  // Collect status and counters
  // An event in the same cycle as a write-one-to-clear keeps its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
      frames_q <= '0;
      drain_q  <= '0;
    end else begin
      if (access && status_write) begin
        status_q <= (status_q & ~reg_wdata[2:0]) | {event_mac_format, event_cut, event_missed};
      end else begin
        status_q <= status_q | {event_mac_format, event_cut, event_missed};
      end
      if (event_sent) begin
        frames_q <= frames_q + 32'd1;
      end
      if (event_built) begin
        drain_q <= drain_cycles;
      end
    end
  end

  assign reg_done    = reg_done_q;
  assign reg_status  = reg_status_q;
  assign reg_rdata   = reg_rdata_q;
  assign config_busy = reg_done_q || tfc_request_q || stopping_q;

  assign tfc_request = tfc_request_q;
  assign tfc_write   = tfc_write_q;
  assign tfc_index   = tfc_index_q;
  assign tfc_wdata   = {tfc_high_q, tfc_low_q};

  assign cfg_enable   = ctrl_q[0];
  assign cfg_stopping = stopping_q;
  assign cfg_channels = ctrl_q[3:1];
  assign cfg_min_sf   = ctrl_q[6:4];
  assign cfg_dual     = ctrl_q[7];
  assign cfg_pl       = ctrl_q[15:8];

  // Unpack the channel registers
  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign cfg_tti[c]    = channel_q[c][1:0];
    assign cfg_crc[c]    = channel_q[c][4:2];
    assign cfg_coding[c] = channel_q[c][6:5];
    assign cfg_rm[c]     = channel_q[c][16:8];
    assign cfg_base[c]   = channel_q[c][26:17];
  end

endmodule
