// Probe copy for the late-waking gates
`timescale 1ns/1ps
module gate_wake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] mac_tdata,
  input  logic        mac_tvalid,
  input  logic        mac_tready,
  input  logic        mac_tlast,
  input  logic [3:0]  mac_tuser,
  input  logic [31:0] enc_tx_data,
  input  logic        enc_tx_valid,
  input  logic        enc_tx_ready,
  input  logic        enc_tx_last,
  input  logic [15:0] enc_tx_user,
  input  logic [31:0] enc_rx_data,
  input  logic        enc_rx_valid,
  input  logic        enc_rx_ready,
  input  logic        enc_rx_last,
  input  logic [7:0]  enc_rx_user,
  input  logic        spr_valid,
  input  logic        spr_ready,
  input  logic [15:0] spr_dpdch1,
  input  logic [15:0] spr_dpdch2,
  input  logic        spr_dual,
  input  logic [2:0]  spr_sf,
  input  logic        spr_last,
  input  logic        frm_strobe,
  input  logic [7:0]  frm_cfn,
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [63:0] bist_dout,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_out_data,
  input  logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  input  logic [8:0]  scan_out
);

  import tcmux_tb_pkg::*;

  logic        probe_mac_tready;
  logic [31:0] probe_enc_tx_data;
  logic        probe_enc_tx_valid;
  logic        probe_enc_tx_last;
  logic [15:0] probe_enc_tx_user;
  logic        probe_enc_rx_ready;
  logic        probe_spr_valid;
  logic [15:0] probe_spr_dpdch1;
  logic [15:0] probe_spr_dpdch2;
  logic        probe_spr_dual;
  logic [2:0]  probe_spr_sf;
  logic        probe_spr_last;
  logic [63:0] probe_bist_dout;
  logic [7:0]  probe_ring_out_data;
  logic        probe_ring_out_valid;
  logic [8:0]  probe_scan_out;
  logic        probe_mac_tvalid;

  longint unsigned clk_edges = 0;
  bit differed = 1'b0;
  bit probe_fault = 1'b0;

  // Hide every MAC word from the probe copy under +probe_fault, the self-test of the comparison below
  initial begin
    probe_fault = $test$plusargs("probe_fault");
  end

  assign probe_mac_tvalid = mac_tvalid && !probe_fault;

  // Flattened copy of the RTL with its gates as in the block
  probe_roller_tcmux u_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mac_tdata      (mac_tdata),
    .mac_tvalid     (probe_mac_tvalid),
    .mac_tready     (probe_mac_tready),
    .mac_tlast      (mac_tlast),
    .mac_tuser      (mac_tuser),
    .enc_tx_data    (probe_enc_tx_data),
    .enc_tx_valid   (probe_enc_tx_valid),
    .enc_tx_ready   (enc_tx_ready),
    .enc_tx_last    (probe_enc_tx_last),
    .enc_tx_user    (probe_enc_tx_user),
    .enc_rx_data    (enc_rx_data),
    .enc_rx_valid   (enc_rx_valid),
    .enc_rx_ready   (probe_enc_rx_ready),
    .enc_rx_last    (enc_rx_last),
    .enc_rx_user    (enc_rx_user),
    .spr_valid      (probe_spr_valid),
    .spr_ready      (spr_ready),
    .spr_dpdch1     (probe_spr_dpdch1),
    .spr_dpdch2     (probe_spr_dpdch2),
    .spr_dual       (probe_spr_dual),
    .spr_sf         (probe_spr_sf),
    .spr_last       (probe_spr_last),
    .frm_strobe     (frm_strobe),
    .frm_cfn        (frm_cfn),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_dout      (probe_bist_dout),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (probe_ring_out_data),
    .ring_out_valid (probe_ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (probe_scan_out)
  );

  // Judge the registers under each late-waking gate
  gate_wake_gates u_gates ();

  // Stop at the first port where the probe copy leaves the block
  `define PROBE_PORT(port, edge_name) \
    if (!differed && port !== probe_``port) begin \
      differed = 1'b1; \
      fail($sformatf("gate wake: probe copy out of step, %s is %h in the block and %h in the probe at %0.1f ns (falling edge of %s)", \
                     `"port`", port, probe_``port, $realtime, edge_name)); \
    end

  task automatic compare_ports(input string edge_name);
    `PROBE_PORT(mac_tready, edge_name)
    `PROBE_PORT(enc_tx_data, edge_name)
    `PROBE_PORT(enc_tx_valid, edge_name)
    `PROBE_PORT(enc_tx_last, edge_name)
    `PROBE_PORT(enc_tx_user, edge_name)
    `PROBE_PORT(enc_rx_ready, edge_name)
    `PROBE_PORT(spr_valid, edge_name)
    `PROBE_PORT(spr_dpdch1, edge_name)
    `PROBE_PORT(spr_dpdch2, edge_name)
    `PROBE_PORT(spr_dual, edge_name)
    `PROBE_PORT(spr_sf, edge_name)
    `PROBE_PORT(spr_last, edge_name)
    `PROBE_PORT(bist_dout, edge_name)
    `PROBE_PORT(ring_out_data, edge_name)
    `PROBE_PORT(ring_out_valid, edge_name)
    `PROBE_PORT(scan_out, edge_name)
  endtask

  always @(negedge clk) begin
    clk_edges = clk_edges + 1;
    compare_ports("clk");
  end

  always @(negedge ring_clk) begin
    compare_ports("ring_clk");
  end

  final begin
    string outcome;

    outcome = differed ? "difference found" : "no difference";
    $display("[gate wake] probe copy: %0d clk edges compared, %s", clk_edges, outcome);
  end

endmodule

// Drive the probe copy from the testbench's own port signals
bind roller_tcmux_tb gate_wake u_gate_wake (.*);
