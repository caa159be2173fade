// Build and strobe probe
// The probe reaches into the block, which the sign-off bench must not do, so only the frame timing build
// reads this file.
module tcmux_frame_timing_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       build_start,
  input logic [7:0] build_cfn,
  input logic       params_ready,
  input logic       build_done,
  input logic       coded_word,
  input logic [1:0] preload_done,
  input logic       frm_strobe,
  input logic [7:0] frm_cfn
);

  longint cycle = 0;
  longint start_cycle = 0;
  longint ready_cycle = 0;
  longint coded_cycle = 0;
  longint finish_cycle = 0;
  bit     finish_open = 1'b0;
  longint done_cycle [256];
  bit     done_seen [256];
  bit     ready_seen = 1'b0;
  logic [7:0] cfn_q = '0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      ready_seen = 1'b0;
    end else begin
      if (coded_word) begin
        coded_cycle = cycle;
      end
      if (build_start) begin
        $display("[frame timing] build cfn %0d: build_start %0d cycles after the last coded word", build_cfn,
                 cycle - coded_cycle);
        start_cycle = cycle;
        cfn_q = build_cfn;
        ready_seen = 1'b0;
      end
      if (params_ready && !ready_seen) begin
        ready_cycle = cycle;
        ready_seen = 1'b1;
      end
      if (|preload_done && finish_open) begin
        $display("[frame timing] build cfn %0d: first word pair read %0d cycles after build_done", cfn_q,
                 cycle - finish_cycle);
        finish_open = 1'b0;
      end
      if (build_done) begin
        done_cycle[cfn_q] = cycle;
        done_seen[cfn_q] = 1'b1;
        finish_cycle = cycle;
        finish_open = 1'b1;
        $display("[frame timing] build cfn %0d: parameters %0d cycles, build_done %0d cycles after build_start",
                 cfn_q, ready_cycle - start_cycle, cycle - start_cycle);
      end
      if (frm_strobe) begin
        if (done_seen[frm_cfn]) begin
          $display("[frame timing] strobe cfn %0d: %0d cycles after its build_done", frm_cfn,
                   cycle - done_cycle[frm_cfn]);
          done_seen[frm_cfn] = 1'b0;
        end else begin
          $display("[frame timing] strobe cfn %0d: no build done", frm_cfn);
        end
      end
    end
  end

endmodule

bind roller_tcmux tcmux_frame_timing_probe u_frame_timing (
  .clk          (clk),
  .rst_n        (rst_sync_n),
  .build_start  (build_start),
  .build_cfn    (build_cfn),
  .params_ready (u_rm.params_ready),
  .build_done   (build_done),
  .coded_word   (enc_rx_valid && enc_rx_ready),
  .preload_done (preload_done),
  .frm_strobe   (frm_strobe),
  .frm_cfn      (frm_cfn)
);
