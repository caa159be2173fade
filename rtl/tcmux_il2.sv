// Second interleaver memory
module tcmux_il2 (
  input  logic             clk,
  input  logic             read_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic             func_block,

  input  logic             il2_wr_en,
  input  logic             il2_wr_buffer,
  input  logic [8:0]       il2_wr_row,
  input  logic [63:0]      il2_wr_data,
  input  logic [63:0]      il2_wr_mask,

  input  logic             il2_rd_en,
  input  logic             il2_rd_buffer,
  input  logic [8:0]       il2_rd_row,
  output logic [63:0]      il2_rd_data,

  input  logic             build_active,
  input  logic             build_buffer,
  input  logic             read_active_next,
  input  logic             read_buffer_next,
  input  logic             bist_gate_open,

  input  logic             macro_bist_en,
  input  logic [1:0]       macro_bist_men,
  input  logic             macro_bist_wen,
  input  logic             macro_bist_ren,
  input  logic [8:0]       macro_bist_addr,
  input  logic [63:0]      macro_bist_din,
  input  logic [63:0]      macro_bist_bm,
  output logic [1:0][63:0] macro_rdata
);

  logic [1:0] ram_clock_en_q;
  logic [1:0] ram_clk;
  logic [1:0] read_en;
  logic [1:0] write_en;
  logic [1:0] read_buffer_pipe_q;

  // Open a macro gate for its build, its reads and BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_clock_en_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ram_clock_en_q[b] <= (build_active && build_buffer == 1'(b))
                             || (read_active_next && read_buffer_next == 1'(b))
                             || bist_gate_open;
      end
    end
  end

  // Steer the ports to the macros
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_en[b]  = il2_rd_en && il2_rd_buffer == 1'(b);
      write_en[b] = il2_wr_en && il2_wr_buffer == 1'(b);
    end
  end

  tcmux_clock_gate u_cg_ram0 (
    .clk       (clk),
    .enable    (ram_clock_en_q[0]),
    .scan_en   (scan_en),
    .gated_clk (ram_clk[0])
  );

  tcmux_clock_gate u_cg_ram1 (
    .clk       (clk),
    .enable    (ram_clock_en_q[1]),
    .scan_en   (scan_en),
    .gated_clk (ram_clk[1])
  );

  tcmux_sram_512x64 u_ram0 (
    .clk        (ram_clk[0]),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .func_block (func_block),
    .read_en    (read_en[0]),
    .write_en   (write_en[0]),
    .addr       (write_en[0] ? il2_wr_row : il2_rd_row),
    .wdata      (il2_wr_data),
    .write_mask (il2_wr_mask),
    .rdata      (macro_rdata[0]),
    .bist_en    (macro_bist_en),
    .bist_men   (macro_bist_men[0]),
    .bist_wen   (macro_bist_wen),
    .bist_ren   (macro_bist_ren),
    .bist_addr  (macro_bist_addr),
    .bist_din   (macro_bist_din),
    .bist_bm    (macro_bist_bm)
  );

  tcmux_sram_512x64 u_ram1 (
    .clk        (ram_clk[1]),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .func_block (func_block),
    .read_en    (read_en[1]),
    .write_en   (write_en[1]),
    .addr       (write_en[1] ? il2_wr_row : il2_rd_row),
    .wdata      (il2_wr_data),
    .write_mask (il2_wr_mask),
    .rdata      (macro_rdata[1]),
    .bist_en    (macro_bist_en),
    .bist_men   (macro_bist_men[1]),
    .bist_wen   (macro_bist_wen),
    .bist_ren   (macro_bist_ren),
    .bist_addr  (macro_bist_addr),
    .bist_din   (macro_bist_din),
    .bist_bm    (macro_bist_bm)
  );

  // Follow each read to its capture register
  // Reads come only from the output unit's jobs, so the pipeline runs on that unit's clock.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_pipe_q <= '0;
    end else begin
      read_buffer_pipe_q <= {read_buffer_pipe_q[0], il2_rd_buffer};
    end
  end

  assign il2_rd_data = macro_rdata[read_buffer_pipe_q[1]];

  // Check that a frame is never read and written in one macro at once
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) (read_en & write_en) == 2'b00)
    else $error("second interleaver macro read and written in one cycle");
  /* verilator lint_on SYNCASYNCNET */

endmodule
