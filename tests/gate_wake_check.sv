// Wake check of one late-waking clock gate
`timescale 1ns/1ps
module gate_wake_check #(
  parameter string GATE  = "",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             block_enable,
  input  logic [WIDTH-1:0] change,
  input  logic [WIDTH-1:0] quiet
);
  import tcmux_tb_pkg::*;

  logic [WIDTH-1:0] withheld = '0;
  logic [WIDTH-1:0] fresh_withheld = '0;
  logic [WIDTH-1:0] fresh;
  logic [WIDTH-1:0] lingering = '0;
  longint unsigned passed_changes = 0;
  longint unsigned wakes = 0;
  longint unsigned sleeping_changes = 0;

  function automatic int lowest(input logic [WIDTH-1:0] bits);
    for (int index = 0; index < WIDTH; index++) begin
      if (bits[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Judge each edge from the changes that the probe copy sampled in the middle of the cycle before it
  // change holds every register bit that the edge would flip if the gate passed it. A change is fresh
  // when the edge before did not already withhold it. When the gate withholds a fresh change and passes
  // the next edge, that wake edge must still make the change, so the late wake only postpones it.
  // A bit whose register has gone into reset since is excused.
  always @(posedge clk) begin
    if (enable !== block_enable) begin
      fail($sformatf("gate wake: %s enable is %b in the block and %b in the probe copy at the edge at %0.1f ns",
                     GATE, block_enable, enable, $realtime));
    end

    withheld = withheld & quiet;
    fresh_withheld = fresh_withheld & quiet;
    if (fresh_withheld != '0 && enable === 1'b1) begin
      wakes = wakes + 1;
      if ((change & fresh_withheld) != fresh_withheld) begin
        fail($sformatf("gate wake: %s withheld bit %0d and its wake edge at %0.1f ns no longer flips it",
                       GATE, lowest(fresh_withheld & ~change), $realtime));
      end
    end

    fresh = change & ~withheld;
    if (enable === 1'b1) begin
      withheld = '0;
      fresh_withheld = '0;
      if (change != '0) begin
        passed_changes = passed_changes + 1;
      end
    end else begin
      lingering = lingering | (withheld & change);
      withheld = change;
      fresh_withheld = fresh;
      if (change != '0) begin
        sleeping_changes = sleeping_changes + 1;
      end
    end
  end

  final begin
    $display("[gate wake] %s: %0d register bits, %0d edges passed with a change, %0d withheld one, %0d wake edges judged",
             GATE, WIDTH, passed_changes, sleeping_changes, wakes);
    $display("[gate wake] %s: bits withheld on two edges in a row %h", GATE, lingering);
  end

endmodule
