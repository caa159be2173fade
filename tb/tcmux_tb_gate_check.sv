// Unit gate checker for the transmit ports
`timescale 1ns/1ps
module tcmux_tb_gate_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        input_clock_en,
  input  logic        output_clock_en,
  input  logic        enc_tx_valid,
  input  logic        enc_tx_ready,
  input  logic [31:0] enc_tx_data,
  input  logic        enc_tx_last,
  input  logic [15:0] enc_tx_user,
  input  logic        spr_valid,
  input  logic        spr_ready,
  input  logic [15:0] spr_dpdch1,
  input  logic [15:0] spr_dpdch2,
  input  logic        spr_dual,
  input  logic [2:0]  spr_sf,
  input  logic        spr_last
);
  import tcmux_tb_pkg::*;

  logic [48:0] enc_tx_port;
  logic [38:0] spr_port;
  logic        input_open;
  logic        output_open;

  bit          running_q = 1'b0;
  bit          input_open_q = 1'b0;
  bit          output_open_q = 1'b0;
  logic [48:0] enc_tx_port_q = '0;
  logic [38:0] spr_port_q = '0;
  int          enc_tx_transfers = 0;
  int          spr_transfers = 0;

  assign enc_tx_port = {enc_tx_valid, enc_tx_data, enc_tx_last, enc_tx_user};
  assign spr_port    = {spr_valid, spr_dpdch1, spr_dpdch2, spr_dual, spr_sf, spr_last};
  assign input_open  = input_clock_en === 1'b1 || scan_en === 1'b1;
  assign output_open = output_clock_en === 1'b1 || scan_en === 1'b1;

  // Check each cycle in its middle, where the registers and the driven inputs are settled
  // A port transfer ends the cycle, so its unit's gate must pass that edge. A port register may only
  // differ from the cycle before when the gate passed the edge between the two.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (enc_tx_valid === 1'b1 && enc_tx_ready === 1'b1) begin
        if (!input_open) begin
          fail($sformatf("enc_tx transfer at %0.1f ns with u_cg_input closed", $realtime));
        end
        if (enc_tx_transfers == 0) begin
          $display("[gates] first enc_tx transfer at %0.1f ns, u_cg_input open", $realtime);
        end
        enc_tx_transfers = enc_tx_transfers + 1;
      end

      if (spr_valid === 1'b1 && spr_ready === 1'b1) begin
        if (!output_open) begin
          fail($sformatf("spr transfer at %0.1f ns with u_cg_output closed", $realtime));
        end
        if (spr_transfers == 0) begin
          $display("[gates] first spr transfer at %0.1f ns, u_cg_output open", $realtime);
        end
        spr_transfers = spr_transfers + 1;
      end

      if (running_q && !input_open_q && enc_tx_port !== enc_tx_port_q) begin
        fail($sformatf("enc_tx port changed to %013h at %0.1f ns after a cycle with u_cg_input closed",
                       enc_tx_port, $realtime));
      end

      if (running_q && !output_open_q && spr_port !== spr_port_q) begin
        fail($sformatf("spr port changed to %010h at %0.1f ns after a cycle with u_cg_output closed",
                       spr_port, $realtime));
      end
    end

    running_q     = rst_n === 1'b1;
    input_open_q  = input_open;
    output_open_q = output_open;
    enc_tx_port_q = enc_tx_port;
    spr_port_q    = spr_port;
  end

endmodule
