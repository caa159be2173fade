// TFC table

module tcmux_tfc_table (
  input  logic        clk,
  input  logic        clock_en,
  input  logic        rst_n,
  input  logic        rst_hold_n,
  input  logic        scan_mode,
  input  logic        func_block,
  output logic        busy,

  input  logic        hdr_request,
  input  logic [5:0]  hdr_index,
  output logic        hdr_done,

  input  logic        cfg_request,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_index,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_done,

  output logic [63:0] rdata,

  input  logic        macro_bist_en,
  input  logic        macro_bist_men,
  input  logic        macro_bist_wen,
  input  logic        macro_bist_ren,
  input  logic [5:0]  macro_bist_addr,
  input  logic [63:0] macro_bist_din,
  input  logic [63:0] macro_bist_bm
);

  logic hdr_grant;
  logic cfg_grant;
  logic hdr_stage_q;
  logic hdr_done_q;
  logic cfg_stage_q;
  logic cfg_done_q;

  // Serve the header ahead of a ring access
  // An access already in flight is not granted again, because the requester holds its request until done.
  assign hdr_grant = hdr_request && !hdr_stage_q && !hdr_done_q && clock_en && !func_block;
  assign cfg_grant = cfg_request && !cfg_stage_q && !cfg_done_q && clock_en && !func_block && !hdr_grant;

  tcmux_sram_64x64 u_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_hold_n (rst_hold_n),
    .scan_mode  (scan_mode),
    .func_block (func_block),
    .read_en    (hdr_grant || (cfg_grant && !cfg_write)),
    .write_en   (cfg_grant && cfg_write),
    .addr       (hdr_grant ? hdr_index : cfg_index),
    .wdata      (cfg_wdata),
    .rdata      (rdata),
    .bist_en    (macro_bist_en),
    .bist_men   (macro_bist_men),
    .bist_wen   (macro_bist_wen),
    .bist_ren   (macro_bist_ren),
    .bist_addr  (macro_bist_addr),
    .bist_din   (macro_bist_din),
    .bist_bm    (macro_bist_bm)
  );

  // Track accesses to their done cycle
  // These registers feed the grants, so the core reset clears them only through the hold, on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      hdr_stage_q <= 1'b0;
      hdr_done_q  <= 1'b0;
      cfg_stage_q <= 1'b0;
      cfg_done_q  <= 1'b0;
    end else begin
      hdr_stage_q <= hdr_grant;
      hdr_done_q  <= hdr_stage_q;
      cfg_stage_q <= cfg_grant;
      cfg_done_q  <= cfg_stage_q;
    end
  end

  assign hdr_done = hdr_done_q;
  assign cfg_done = cfg_done_q;

  // Keep the clock while a header waits or an access is in flight
  assign busy = hdr_request || hdr_stage_q || hdr_done_q || cfg_stage_q || cfg_done_q;

endmodule
