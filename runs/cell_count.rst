Cell count and engine count
===========================

The first synthesis of the full RTL was counted by unit with ``flow/synth_units.py`` at commit
``1897904`` (RTL of 98051ae), mapped to the slow library with the flow's ABC script. Logic cells count
in the unit whose registers they feed. ABC inserts its own fanout buffers, which the flow removes
before the floorplan, so they are listed apart and left out of the cell count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Logic
     - Cells
     - ABC buffers (left out)
   * - Rate-matching core (``u_rm``)
     - 4,132
     - 36,661
     - 40,793
     - 55,294
   * - Input unit (``u_input``)
     - 971
     - 6,578
     - 7,549
     - 2,142
   * - First-interleaver writer (``u_writer``)
     - 206
     - 1,452
     - 1,658
     - 2,008
   * - Output unit (``u_output``)
     - 233
     - 1,255
     - 1,488
     - 1,308
   * - Configuration (``u_config``)
     - 295
     - 1,102
     - 1,397
     - 31
   * - BIST interface (``u_bist``)
     - 226
     - 701
     - 927
     - 609
   * - First interleaver (``u_il1``, 4 macros, 4 gates)
     - 452
     - 256
     - 716
     - 55
   * - Ring node (``u_ring``)
     - 147
     - 532
     - 679
     - 45
   * - Second interleaver (``u_il2``, 2 macros, 2 gates)
     - 414
     - 83
     - 501
     - 41
   * - Frame sequencer (``u_frame_seq``)
     - 85
     - 332
     - 417
     - 49
   * - TFC table (``u_tfc``, 1 macro)
     - 206
     - 85
     - 292
     - 15
   * - Unit clock gates and port logic
     - 0
     - 9
     - 17
     - 164
   * - Total
     - 7,367
     - 49,046
     - 56,434
     - 61,761

The same synthesis at each engine count gives:

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - Flip-flops
     - Cells
     - Worst-case 19,200-bit drain (cycles)
   * - 1
     - 6,531
     - 44,890
     - 4,807
   * - 2
     - 7,367
     - 56,434
     - 2,409
   * - 3
     - 8,201
     - 67,524
     - 1,612
   * - 4
     - 9,036
     - 78,905
     - 1,213

The drain figures come from the rate-matching core's own unit testbench at each engine count. At two
engines the top-level testbench measures 2,408 cycles.

Each engine adds about 11,200 cells. One engine comes nearest the planned 31,000 cells, but it drains
the worst-case frame in 4,807 cycles, and the specification's limit is 2,500. ``NUM_ENGINES`` is
therefore set to 2, the smallest count that meets the throughput limit. At two engines the block is
1.8 times the planned cell count, and below the 62,000-cell ceiling of the limits.

The plan took the engines as the main cost. Here the parameter unit alone is 18,112 cells, because it
keeps each channel's thresholds, entry states and segment starts in about 2,400 flip-flops, and each
engine (about 9,800 cells) selects among all four channels' parameter sets in its loop. A parameter
unit built around one shared adder, which the design note of the rate-matching core estimates at 4,000
to 5,000 cells fewer, was not attempted in this pass.

The specification now states 57,344 cells as the block's planned size, counted in the same way from
the synthesis of run route-4 (RTL of feb7ecf). The 57,433 cells of place-7 were counted before feb7ecf
put local clock gates on the port data registers. The count stays below the 62,000 cells of the limits.
The sign-off's size check takes that figure as planned, allows 1.5 times it, and counts without the 269
tie cells and the 7 macros as well. It passed on route-4::

    cells: 57068 cells (at most 93000), buffers and ties aside; 62000 planned

Release 1.2
-----------

Release 1.2 replaces the parameter unit with a unit of one adder whose operands are decoded a cycle
ahead (design note Rate-matching core, section Parameter unit). The flow's synthesis of commit 595a3c0,
counted the same way at two engines, gives 49,439 cells against release 1.1's 57,317, within the target
of 50,000. The parameter unit accounts for almost all of the difference.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Logic
     - Cells
     - Release 1.1
   * - Parameter unit (``u_rm.u_param``)
     - 2,376
     - 7,270
     - 9,646
     - 18,356
   * - Engine 0 (``u_rm.g_engine[0]``)
     - 600
     - 10,360
     - 10,960
     - 10,483
   * - Engine 1 (``u_rm.g_engine[1]``)
     - 600
     - 9,438
     - 10,038
     - 9,863
   * - Multiplexer (``u_rm.u_mux``)
     - 409
     - 2,753
     - 3,162
     - 2,995
   * - Other units, clock gates and port logic
     - 3,238
     - 12,369
     - 15,633
     - 15,620
   * - Block
     - 7,223
     - 42,190
     - 49,439
     - 57,317

The cells include the 19 clock gates and 7 macros, and the input unit is 7,539 of the other units' cells. The synthesis at one, three and
four engines gives 36,972, 61,026 and 73,116 cells, with the parameter unit at 8,953, 9,930 and 10,423
(specification, Floorplan). The unit stays about 650 cells above the aim of about 9,000, because each of
its roughly 1,800 output bits keeps its own hold multiplexer. The ABC buffers, 54,614 of them, are left
out as before.
