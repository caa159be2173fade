// Roller-TCMUX top level
module roller_tcmux #(
  parameter int NUM_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] mac_tdata,
  input  logic        mac_tvalid,
  output logic        mac_tready,
  input  logic        mac_tlast,
  input  logic [3:0]  mac_tuser,

  output logic [31:0] enc_tx_data,
  output logic        enc_tx_valid,
  input  logic        enc_tx_ready,
  output logic        enc_tx_last,
  output logic [15:0] enc_tx_user,

  input  logic [31:0] enc_rx_data,
  input  logic        enc_rx_valid,
  output logic        enc_rx_ready,
  input  logic        enc_rx_last,
  input  logic [7:0]  enc_rx_user,

  output logic        spr_valid,
  input  logic        spr_ready,
  output logic [15:0] spr_dpdch1,
  output logic [15:0] spr_dpdch2,
  output logic        spr_dual,
  output logic [2:0]  spr_sf,
  output logic        spr_last,

  input  logic        frm_strobe,
  input  logic [7:0]  frm_cfn,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int MACROS = 7;

  // Resets
  logic rst_sync_n;
  logic rst_hold_n;
  logic ring_rst_sync_n;
  logic core_reset_ring_n;
  logic ring_reset_core_n;

  // Unit clocks and their enables
  logic input_clk;
  logic writer_clk;
  logic param_clk;
  logic engines_clk;
  logic output_clk;
  logic bist_clk;
  logic config_clk;
  logic tfc_clk;
  logic input_clock_en;
  logic writer_clock_en;
  logic param_clock_en;
  logic engines_clock_en;
  logic output_clock_en;
  logic output_gate_en;
  logic bist_clock_en;
  logic config_clock_en;
  logic tfc_clock_en;

  // Configuration
  logic            cfg_enable;
  logic            cfg_stopping;
  logic [2:0]      cfg_channels;
  logic [2:0]      cfg_min_sf;
  logic            cfg_dual;
  logic [7:0]      cfg_pl;
  logic [3:0][1:0] cfg_tti;
  logic [3:0][2:0] cfg_crc;
  logic [3:0][1:0] cfg_coding;
  logic [3:0][8:0] cfg_rm;
  logic [3:0][9:0] cfg_base;

  // Ring access
  logic        reg_request;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [1:0]  reg_status;
  logic [31:0] reg_rdata;
  logic        config_busy;

  // TFC table
  logic        header_request;
  logic [5:0]  header_index;
  logic        header_done;
  logic        tfc_request;
  logic        tfc_write;
  logic [5:0]  tfc_index;
  logic [63:0] tfc_wdata;
  logic        tfc_done;
  logic [63:0] tfc_rdata;
  logic        tfc_busy;

  // Messages and transport formats
  logic                  msg_allowed;
  logic                  msg_accepted;
  logic                  msg_written;
  logic [7:0]            msg_cfn;
  logic                  mac_format;
  logic                  input_busy;
  logic                  writer_busy;
  logic                  marker_wait;
  logic                  header_toggle;
  logic [7:0]            header_cfn;
  logic [3:0][5:0]       header_blocks;
  logic [3:0][4:0]       header_tail_bits;
  logic [3:0][1:0][15:0] tf_frame_bits;

  // First interleaver
  logic                         wr_req;
  logic                         wr_bank;
  logic [9:0]                   wr_addr;
  logic [31:0]                  wr_data;
  logic                         wr_grant;
  logic [NUM_ENGINES-1:0]       eng_rd_req;
  logic [NUM_ENGINES-1:0]       eng_rd_bank;
  logic [NUM_ENGINES-1:0][9:0]  eng_rd_addr;
  logic [NUM_ENGINES-1:0]       eng_rd_grant;
  logic [NUM_ENGINES-1:0]       eng_rd_valid;
  logic [NUM_ENGINES-1:0][31:0] eng_rd_data;

  // Build
  logic        build_start;
  logic [7:0]  build_cfn;
  logic        build_buffer;
  logic        build_active;
  logic        build_done;
  logic        stop_allowed;
  logic [2:0]  frame_sf;
  logic        frame_dual;
  logic [15:0] drain_cycles;
  logic        param_busy;
  logic        engines_busy;

  // Second interleaver
  logic        il2_wr_en;
  logic        il2_wr_buffer;
  logic [8:0]  il2_wr_row;
  logic [63:0] il2_wr_data;
  logic [63:0] il2_wr_mask;
  logic        il2_rd_en;
  logic        il2_rd_buffer;
  logic [8:0]  il2_rd_row;
  logic [63:0] il2_rd_data;

  // Output unit
  logic        preload_start;
  logic        preload_buffer;
  logic [2:0]  preload_sf;
  logic        preload_dual;
  logic [1:0]  preload_done;
  logic        send_start;
  logic        send_buffer;
  logic        send_cut;
  logic [1:0]  frame_sent;
  logic        fetch_active_next;
  logic        fetch_buffer_next;
  logic        output_busy;
  logic        output_wake;

  // Status events
  logic event_missed;
  logic event_cut;
  logic event_mac_format;
  logic event_sent;
  logic event_built;

  // BIST
  logic                    func_block;
  logic                    macro_bist_en;
  logic [MACROS-1:0]       macro_bist_men;
  logic                    macro_bist_wen;
  logic                    macro_bist_ren;
  logic [8:0]              macro_bist_addr;
  logic [63:0]             macro_bist_din;
  logic [63:0]             macro_bist_bm;
  logic [3:0][31:0]        il1_rdata;
  logic [1:0][63:0]        il2_rdata;
  logic [MACROS-1:0][63:0] macro_rdata;

  // Frame sequencer, resets and gate enables
  tcmux_frame_seq u_frame_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .rst_sync_n        (rst_sync_n),
    .rst_hold_n        (rst_hold_n),
    .ring_rst_sync_n   (ring_rst_sync_n),
    .core_reset_ring_n (core_reset_ring_n),
    .ring_reset_core_n (ring_reset_core_n),
    .frm_strobe        (frm_strobe),
    .frm_cfn           (frm_cfn),
    .cfg_enable        (cfg_enable),
    .cfg_stopping      (cfg_stopping),
    .header_ready      (mac_tready),
    .stop_allowed      (stop_allowed),
    .bist_active       (func_block),
    .msg_allowed       (msg_allowed),
    .msg_accepted      (msg_accepted),
    .msg_written       (msg_written),
    .msg_cfn           (msg_cfn),
    .build_start       (build_start),
    .build_cfn         (build_cfn),
    .build_buffer      (build_buffer),
    .build_active      (build_active),
    .build_done        (build_done),
    .frame_sf          (frame_sf),
    .frame_dual        (frame_dual),
    .preload_start     (preload_start),
    .preload_buffer    (preload_buffer),
    .preload_sf        (preload_sf),
    .preload_dual      (preload_dual),
    .preload_done      (preload_done),
    .send_start        (send_start),
    .send_buffer       (send_buffer),
    .send_cut          (send_cut),
    .frame_sent        (frame_sent),
    .mac_format        (mac_format),
    .event_missed      (event_missed),
    .event_cut         (event_cut),
    .event_mac_format  (event_mac_format),
    .event_sent        (event_sent),
    .event_built       (event_built),
    .input_busy        (input_busy),
    .writer_busy       (writer_busy),
    .param_busy        (param_busy),
    .engines_busy      (engines_busy),
    .header_request    (header_request),
    .tfc_request       (tfc_request),
    .tfc_busy          (tfc_busy),
    .reg_request       (reg_request),
    .config_busy       (config_busy),
    .output_busy       (output_busy),
    .input_clock_en    (input_clock_en),
    .writer_clock_en   (writer_clock_en),
    .param_clock_en    (param_clock_en),
    .engines_clock_en  (engines_clock_en),
    .output_clock_en   (output_clock_en),
    .bist_clock_en     (bist_clock_en),
    .config_clock_en   (config_clock_en),
    .tfc_clock_en      (tfc_clock_en)
  );

  // Unit clock gates
  tcmux_clock_gate u_cg_input (
    .clk       (clk),
    .enable    (input_clock_en),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  tcmux_clock_gate u_cg_il1 (
    .clk       (clk),
    .enable    (writer_clock_en),
    .scan_en   (scan_en),
    .gated_clk (writer_clk)
  );

  tcmux_clock_gate u_cg_param (
    .clk       (clk),
    .enable    (param_clock_en),
    .scan_en   (scan_en),
    .gated_clk (param_clk)
  );

  tcmux_clock_gate u_cg_engines (
    .clk       (clk),
    .enable    (engines_clock_en),
    .scan_en   (scan_en),
    .gated_clk (engines_clk)
  );

  // Open the output gate on a spreader transfer in the same cycle
  assign output_gate_en = output_clock_en || output_wake;

  tcmux_clock_gate u_cg_output (
    .clk       (clk),
    .enable    (output_gate_en),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  tcmux_clock_gate u_cg_bist (
    .clk       (clk),
    .enable    (bist_clock_en),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  tcmux_clock_gate u_cg_config (
    .clk       (clk),
    .enable    (config_clock_en),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  tcmux_clock_gate u_cg_tfc (
    .clk       (clk),
    .enable    (tfc_clock_en),
    .scan_en   (scan_en),
    .gated_clk (tfc_clk)
  );

  // Register ring
  tcmux_ring_node u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .core_reset_ring_n (core_reset_ring_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .clk               (clk),
    .response_clk      (config_clk),
    .rst_n             (rst_sync_n),
    .rst_hold_n        (rst_hold_n),
    .ring_reset_core_n (ring_reset_core_n),
    .reg_request       (reg_request),
    .reg_read          (reg_read),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_status        (reg_status),
    .reg_rdata         (reg_rdata)
  );

  tcmux_config u_config (
    .clk              (config_clk),
    .rst_n            (rst_sync_n),
    .rst_hold_n       (rst_hold_n),
    .reg_request      (reg_request),
    .reg_read         (reg_read),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_status       (reg_status),
    .reg_rdata        (reg_rdata),
    .config_busy      (config_busy),
    .tfc_request      (tfc_request),
    .tfc_write        (tfc_write),
    .tfc_index        (tfc_index),
    .tfc_wdata        (tfc_wdata),
    .tfc_done         (tfc_done),
    .tfc_rdata        (tfc_rdata),
    .event_missed     (event_missed),
    .event_cut        (event_cut),
    .event_mac_format (event_mac_format),
    .event_sent       (event_sent),
    .event_built      (event_built),
    .drain_cycles     (drain_cycles),
    .stop_allowed     (stop_allowed),
    .cfg_enable       (cfg_enable),
    .cfg_stopping     (cfg_stopping),
    .cfg_channels     (cfg_channels),
    .cfg_min_sf       (cfg_min_sf),
    .cfg_dual         (cfg_dual),
    .cfg_pl           (cfg_pl),
    .cfg_tti          (cfg_tti),
    .cfg_crc          (cfg_crc),
    .cfg_coding       (cfg_coding),
    .cfg_rm           (cfg_rm),
    .cfg_base         (cfg_base)
  );

  tcmux_tfc_table u_tfc (
    .clk             (tfc_clk),
    .clock_en        (tfc_clock_en),
    .rst_n           (rst_sync_n),
    .rst_hold_n      (rst_hold_n),
    .scan_mode       (scan_mode),
    .func_block      (func_block),
    .busy            (tfc_busy),
    .hdr_request     (header_request),
    .hdr_index       (header_index),
    .hdr_done        (header_done),
    .cfg_request     (tfc_request),
    .cfg_write       (tfc_write),
    .cfg_index       (tfc_index),
    .cfg_wdata       (tfc_wdata),
    .cfg_done        (tfc_done),
    .rdata           (tfc_rdata),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men[6]),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr[5:0]),
    .macro_bist_din  (macro_bist_din),
    .macro_bist_bm   (macro_bist_bm)
  );

  // Front end
  tcmux_input_unit u_input (
    .clk               (clk),
    .unit_clk          (input_clk),
    .unit_clock_en     (input_clock_en),
    .rst_n             (rst_sync_n),
    .rst_hold_n        (rst_hold_n),
    .scan_en           (scan_en),
    .mac_tdata         (mac_tdata),
    .mac_tvalid        (mac_tvalid),
    .mac_tready        (mac_tready),
    .mac_tlast         (mac_tlast),
    .mac_tuser         (mac_tuser),
    .enc_tx_data       (enc_tx_data),
    .enc_tx_valid      (enc_tx_valid),
    .enc_tx_ready      (enc_tx_ready),
    .enc_tx_last       (enc_tx_last),
    .enc_tx_user       (enc_tx_user),
    .cfg_enable        (cfg_enable),
    .cfg_channels      (cfg_channels),
    .cfg_tti           (cfg_tti),
    .cfg_crc           (cfg_crc),
    .cfg_coding        (cfg_coding),
    .msg_allowed       (msg_allowed),
    .bist_active       (func_block),
    .marker_wait       (marker_wait),
    .msg_accepted      (msg_accepted),
    .mac_format        (mac_format),
    .busy              (input_busy),
    .tfc_request       (header_request),
    .tfc_index         (header_index),
    .tfc_done          (header_done),
    .tfc_rdata         (tfc_rdata),
    .header_toggle     (header_toggle),
    .header_cfn        (header_cfn),
    .header_blocks     (header_blocks),
    .header_tail_bits  (header_tail_bits),
    .tf_frame_bits     (tf_frame_bits)
  );

  tcmux_il1_writer u_writer (
    .clk               (clk),
    .unit_clk          (writer_clk),
    .unit_clock_en     (writer_clock_en),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .enc_rx_data       (enc_rx_data),
    .enc_rx_valid      (enc_rx_valid),
    .enc_rx_ready      (enc_rx_ready),
    .enc_rx_last       (enc_rx_last),
    .enc_rx_user       (enc_rx_user),
    .bist_active       (func_block),
    .busy              (writer_busy),
    .marker_wait       (marker_wait),
    .cfg_tti           (cfg_tti),
    .cfg_base          (cfg_base),
    .header_toggle     (header_toggle),
    .header_cfn        (header_cfn),
    .header_blocks     (header_blocks),
    .header_tail_bits  (header_tail_bits),
    .wr_req            (wr_req),
    .wr_bank           (wr_bank),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_grant          (wr_grant),
    .msg_written       (msg_written),
    .msg_cfn           (msg_cfn)
  );

  tcmux_il1 #(.NUM_ENGINES(NUM_ENGINES)) u_il1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .func_block      (func_block),
    .bist_gate_open  (func_block),
    .eng_rd_req      (eng_rd_req),
    .eng_rd_bank     (eng_rd_bank),
    .eng_rd_addr     (eng_rd_addr),
    .eng_rd_grant    (eng_rd_grant),
    .eng_rd_valid    (eng_rd_valid),
    .eng_rd_data     (eng_rd_data),
    .wr_req          (wr_req),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men[3:0]),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din[31:0]),
    .macro_bist_bm   (macro_bist_bm[31:0]),
    .macro_rdata     (il1_rdata)
  );

  // Rate matching and multiplexing
  tcmux_rm_core #(.NUM_ENGINES(NUM_ENGINES)) u_rm (
    .param_clk     (param_clk),
    .engine_clk    (engines_clk),
    .rst_n         (rst_sync_n),
    .build_start   (build_start),
    .build_cfn     (build_cfn),
    .build_buffer  (build_buffer),
    .build_abort   (func_block),
    .build_done    (build_done),
    .frame_sf      (frame_sf),
    .frame_dual    (frame_dual),
    .drain_cycles  (drain_cycles),
    .param_busy    (param_busy),
    .engines_busy  (engines_busy),
    .cfg_channels  (cfg_channels),
    .cfg_min_sf    (cfg_min_sf),
    .cfg_dual      (cfg_dual),
    .cfg_pl        (cfg_pl),
    .cfg_tti       (cfg_tti),
    .cfg_coding    (cfg_coding),
    .cfg_rm        (cfg_rm),
    .cfg_base      (cfg_base),
    .tf_frame_bits (tf_frame_bits),
    .eng_rd_req    (eng_rd_req),
    .eng_rd_bank   (eng_rd_bank),
    .eng_rd_addr   (eng_rd_addr),
    .eng_rd_grant  (eng_rd_grant),
    .eng_rd_valid  (eng_rd_valid),
    .eng_rd_data   (eng_rd_data),
    .il2_wr_en     (il2_wr_en),
    .il2_wr_buffer (il2_wr_buffer),
    .il2_wr_row    (il2_wr_row),
    .il2_wr_data   (il2_wr_data),
    .il2_wr_mask   (il2_wr_mask)
  );

  // Back end
  tcmux_il2 u_il2 (
    .clk              (clk),
    .read_clk         (output_clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .func_block       (func_block),
    .il2_wr_en        (il2_wr_en),
    .il2_wr_buffer    (il2_wr_buffer),
    .il2_wr_row       (il2_wr_row),
    .il2_wr_data      (il2_wr_data),
    .il2_wr_mask      (il2_wr_mask),
    .il2_rd_en        (il2_rd_en),
    .il2_rd_buffer    (il2_rd_buffer),
    .il2_rd_row       (il2_rd_row),
    .il2_rd_data      (il2_rd_data),
    .build_active     (build_active),
    .build_buffer     (build_buffer),
    .read_active_next (fetch_active_next),
    .read_buffer_next (fetch_buffer_next),
    .bist_gate_open   (func_block),
    .macro_bist_en    (macro_bist_en),
    .macro_bist_men   (macro_bist_men[5:4]),
    .macro_bist_wen   (macro_bist_wen),
    .macro_bist_ren   (macro_bist_ren),
    .macro_bist_addr  (macro_bist_addr),
    .macro_bist_din   (macro_bist_din),
    .macro_bist_bm    (macro_bist_bm),
    .macro_rdata      (il2_rdata)
  );

  tcmux_output_unit u_output (
    .output_clk        (output_clk),
    .rst_n             (rst_sync_n),
    .preload_start     (preload_start),
    .preload_buffer    (preload_buffer),
    .preload_sf        (preload_sf),
    .preload_dual      (preload_dual),
    .preload_done      (preload_done),
    .send_start        (send_start),
    .send_buffer       (send_buffer),
    .send_cut          (send_cut),
    .frame_sent        (frame_sent),
    .fetch_active_next (fetch_active_next),
    .fetch_buffer_next (fetch_buffer_next),
    .busy              (output_busy),
    .wake              (output_wake),
    .il2_rd_en         (il2_rd_en),
    .il2_rd_buffer     (il2_rd_buffer),
    .il2_rd_row        (il2_rd_row),
    .il2_rd_data       (il2_rd_data),
    .spr_valid         (spr_valid),
    .spr_ready         (spr_ready),
    .spr_dpdch1        (spr_dpdch1),
    .spr_dpdch2        (spr_dpdch2),
    .spr_dual          (spr_dual),
    .spr_sf            (spr_sf),
    .spr_last          (spr_last)
  );

  // BIST port
  assign macro_rdata = {tfc_rdata,
                        il2_rdata[1],
                        il2_rdata[0],
                        {32'd0, il1_rdata[3]},
                        {32'd0, il1_rdata[2]},
                        {32'd0, il1_rdata[1]},
                        {32'd0, il1_rdata[0]}};

  tcmux_bist_if u_bist (
    .clk             (clk),
    .bist_clk        (bist_clk),
    .rst_n           (rst_sync_n),
    .rst_hold_n      (rst_hold_n),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_bm         (bist_bm),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_dout       (bist_dout),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .macro_bist_bm   (macro_bist_bm),
    .macro_rdata     (macro_rdata),
    .func_block      (func_block)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Check the datasheet rule at every macro
  // No access may reach a macro in the cycle before or after its A_BIST_EN changes.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   !$changed(u_il1.u_ram0.u_macro.A_BIST_EN)
                   || !(u_il1.u_ram0.u_macro.A_MEN || u_il1.u_ram0.u_macro.A_BIST_MEN
                        || $past(u_il1.u_ram0.u_macro.A_MEN || u_il1.u_ram0.u_macro.A_BIST_MEN)))
    else $error("access at u_il1.u_ram0 next to a BIST mode change");
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   !$changed(u_il1.u_ram1.u_macro.A_BIST_EN)
                   || !(u_il1.u_ram1.u_macro.A_MEN || u_il1.u_ram1.u_macro.A_BIST_MEN
                        || $past(u_il1.u_ram1.u_macro.A_MEN || u_il1.u_ram1.u_macro.A_BIST_MEN)))
    else $error("access at u_il1.u_ram1 next to a BIST mode change");
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   !$changed(u_il1.u_ram2.u_macro.A_BIST_EN)
                   || !(u_il1.u_ram2.u_macro.A_MEN || u_il1.u_ram2.u_macro.A_BIST_MEN
                        || $past(u_il1.u_ram2.u_macro.A_MEN || u_il1.u_ram2.u_macro.A_BIST_MEN)))
    else $error("access at u_il1.u_ram2 next to a BIST mode change");
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   !$changed(u_il1.u_ram3.u_macro.A_BIST_EN)
                   || !(u_il1.u_ram3.u_macro.A_MEN || u_il1.u_ram3.u_macro.A_BIST_MEN
                        || $past(u_il1.u_ram3.u_macro.A_MEN || u_il1.u_ram3.u_macro.A_BIST_MEN)))
    else $error("access at u_il1.u_ram3 next to a BIST mode change");
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   !$changed(u_il2.u_ram0.u_macro.A_BIST_EN)
                   || !(u_il2.u_ram0.u_macro.A_MEN || u_il2.u_ram0.u_macro.A_BIST_MEN
                        || $past(u_il2.u_ram0.u_macro.A_MEN || u_il2.u_ram0.u_macro.A_BIST_MEN)))
    else $error("access at u_il2.u_ram0 next to a BIST mode change");
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   !$changed(u_il2.u_ram1.u_macro.A_BIST_EN)
                   || !(u_il2.u_ram1.u_macro.A_MEN || u_il2.u_ram1.u_macro.A_BIST_MEN
                        || $past(u_il2.u_ram1.u_macro.A_MEN || u_il2.u_ram1.u_macro.A_BIST_MEN)))
    else $error("access at u_il2.u_ram1 next to a BIST mode change");
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   !$changed(u_tfc.u_ram.u_macro.A_BIST_EN)
                   || !(u_tfc.u_ram.u_macro.A_MEN || u_tfc.u_ram.u_macro.A_BIST_MEN
                        || $past(u_tfc.u_ram.u_macro.A_MEN || u_tfc.u_ram.u_macro.A_BIST_MEN)))
    else $error("access at u_tfc.u_ram next to a BIST mode change");
  /* verilator lint_on SYNCASYNCNET */

endmodule
