// TFC table SRAM wrapper

module tcmux_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_hold_n,
  input  logic        scan_mode,
  input  logic        func_block,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [5:0]  bist_addr_q;
  logic [63:0] bist_din_q;
  logic [63:0] bist_bm_q;
  logic [63:0] macro_dout;
  logic [63:0] rdata_q;
  logic        func_allowed;
  logic        bist_allowed;

  // BIST control registers
  // They drive the macro's BIST pins, so the core reset clears them only through the hold, on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_din_q  <= '0;
      bist_bm_q   <= '0;
    end else begin
      bist_en_q   <= bist_en;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_din_q  <= bist_din;
      bist_bm_q   <= bist_bm;
    end
  end

  // Block enables in scan and around BIST
  assign func_allowed = !func_block && !scan_mode;
  assign bist_allowed = !scan_mode;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       ((read_en || write_en) && func_allowed),
    .A_WEN       (write_en && func_allowed),
    .A_REN       (read_en && func_allowed),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q && bist_allowed),
    .A_BIST_WEN  (bist_wen_q && bist_allowed),
    .A_BIST_REN  (bist_ren_q && bist_allowed),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   (bist_bm_q)
  );

  // Capture read data
  // The output arrives late in the cycle, so nothing but this register may load it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= macro_dout;
    end
  end

  assign rdata = rdata_q;

endmodule
