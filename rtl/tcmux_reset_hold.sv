// Core reset hold

module tcmux_reset_hold (
  input  logic clk,
  input  logic rst_sync_n,
  output logic hold_n
);

  logic meta_q;
  logic sync_q;

  // Follow the core reset on clock edges only
  // The registers that reach the TFC macro's enables, address and data are cleared by this hold, so they
  // change only on a clock edge and never inside the macro's setup and hold window. Neither flop has a reset,
  // because both sample the core reset as data.
  always_ff @(posedge clk) begin
    meta_q <= rst_sync_n;
    sync_q <= meta_q;
  end

  assign hold_n = sync_q;

endmodule
