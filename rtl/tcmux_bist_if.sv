// SRAM BIST port
module tcmux_bist_if (
  input  logic             clk,
  input  logic             bist_clk,
  input  logic             rst_n,
  input  logic             rst_hold_n,

  input  logic             bist_en,
  input  logic [2:0]       bist_sel,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_din,
  input  logic [63:0]      bist_bm,
  input  logic             bist_wen,
  input  logic             bist_ren,
  output logic [63:0]      bist_dout,

  output logic             macro_bist_en,
  output logic [6:0]       macro_bist_men,
  output logic             macro_bist_wen,
  output logic             macro_bist_ren,
  output logic [8:0]       macro_bist_addr,
  output logic [63:0]      macro_bist_din,
  output logic [63:0]      macro_bist_bm,
  input  logic [6:0][63:0] macro_rdata,

  output logic             func_block
);

  localparam int MACROS = 7;

  // Ungated: the mode pipeline
  logic        bist_en_q;
  logic        mode_second_q;
  logic        mode_third_q;
  logic        mode_after_q;
  logic        func_block_q;
  logic [2:0]  ignore_q;

  // Gated: port and read pipeline
  logic [2:0]  sel_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] bm_q;
  logic        wen_q;
  logic        ren_q;
  logic [2:0]  read_pipe_q;
  logic [2:0]  sel_pipe1_q;
  logic [2:0]  sel_pipe2_q;
  logic [2:0]  sel_pipe3_q;
  logic [63:0] bist_dout_q;

  logic        request_open;
  logic        read_now;

  // Pass the mode through three registers
  // The third stage sits in each wrapper. The copy kept here times the end of the functional block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q     <= 1'b0;
      mode_second_q <= 1'b0;
      mode_third_q  <= 1'b0;
      mode_after_q  <= 1'b0;
    end else begin
      bist_en_q     <= bist_en;
      mode_second_q <= bist_en_q;
      mode_third_q  <= mode_second_q;
      mode_after_q  <= mode_third_q;
    end
  end

  // The block reaches the TFC macro's enables, so the core reset acts on it only through the hold, on a clock
  // edge. During the hold it follows the port, so that it is high from the release for as long as bist_en is.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      func_block_q <= bist_en;
    end else begin
      func_block_q <= bist_en || bist_en_q || mode_second_q || mode_third_q || mode_after_q;
    end
  end

  // Ignore requests after each change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignore_q <= '0;
    end else if (bist_en != bist_en_q) begin
      ignore_q <= 3'd4;
    end else if (ignore_q != 3'd0) begin
      ignore_q <= ignore_q - 3'd1;
    end
  end

  // Register the port
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q  <= '0;
      addr_q <= '0;
      din_q  <= '0;
      bm_q   <= '0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
    end else begin
      sel_q  <= bist_sel;
      addr_q <= bist_addr;
      din_q  <= bist_din;
      bm_q   <= bist_bm;
      wen_q  <= bist_wen;
      ren_q  <= bist_ren;
    end
  end

  // Decode the macro select
  assign request_open = bist_en_q && ignore_q == 3'd0;
  assign read_now     = request_open && ren_q && sel_q < 3'(MACROS);

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_bist_men[m] = request_open && (wen_q || ren_q) && sel_q == 3'(m);
    end
  end

  assign macro_bist_en   = mode_second_q;
  assign macro_bist_wen  = wen_q;
  assign macro_bist_ren  = ren_q;
  assign macro_bist_addr = addr_q;
  assign macro_bist_din  = din_q;
  assign macro_bist_bm   = bm_q;

  // Follow each read to its capture register
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
      sel_pipe1_q <= '0;
      sel_pipe2_q <= '0;
      sel_pipe3_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[1:0], read_now};
      sel_pipe1_q <= sel_q;
      sel_pipe2_q <= sel_pipe1_q;
      sel_pipe3_q <= sel_pipe2_q;
    end
  end

  // Return the read data
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout_q <= '0;
    end else if (read_pipe_q[2]) begin
      bist_dout_q <= macro_rdata[sel_pipe3_q];
    end
  end

  assign bist_dout  = bist_dout_q;
  assign func_block = func_block_q;

endmodule
