Roller-TCMUX integration notes
==============================

Roller-TCMUX (``roller_tcmux``) is delivered as one flat hard block in IHP SG13G2, in two revisions
on the same floorplan, pins, macros, power grid and clock tree. The base revision runs ``clk`` at
115 MHz (8.695 ns). The ECO revision runs it at 120 MHz (8.333 ns) and differs from the base only in
resized, added or moved standard cells. This page tells you how to place the block in the chip, feed
it and time it, and what each view leaves out.

The figures on this page are those of release 1.3, commit adc0f42 (RTL of 95508cf), laid out by run
route-22: one ``make signoff`` from a clean checkout with an empty build folder at 8 threads. Its
sign-off gives SIGNOFF OPEN on the base, on ECO round 1 and on the ECO revision, with one goal open and
every other check passing: the worst-case frame drains in 9,865 cycles at two engines against the goal
of 2,500 (the interface, section Frame timing, gives the completion bound that follows from it). The
runs document Releases, section Release 1.3 (route-22), gives the run. ``make integration-figures``
prints the clock, lead, skew, drop and power figures below from a build folder.

Release 1.3 keeps release 1.2's outline, pins, supply straps, scan ports and port budgets. Its RTL mends
six defects of release 1.2, so the netlist, the placement, the clock tree and every timing view are new. If you timed
the block with release 1.2's views, time it again with these. Release 1.2 is commit 72ac804 (run
route-16), and release 1.1 commit 4ea61f2 (run route-12), with a larger outline.

Views
-----

``make route gds views`` builds the base revision's views in ``build/flow/views/``, and
``make eco-gds eco-views`` builds the ECO revision's rounds on the base's routed database and its views
in ``build/eco/views/``, with the same file names. The ECO revision's routed database is
``build/eco/final.odb``, and its constraints are written in its own functional mode at 8.333 ns.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Routed database
     - ``build/flow/final.odb``
     - the flow's fill stage
   * - GDS
     - ``roller_tcmux.gds``
     - KLayout, from the final DEF with the kit's cell and SRAM GDS
   * - Abstract
     - ``roller_tcmux.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Timing models
     - ``roller_tcmux_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model``, one OpenROAD session for each corner
   * - Netlist
     - ``roller_tcmux.v``
     - ``write_verilog`` without filler cells
   * - Parasitics
     - ``roller_tcmux.spef``
     - OpenROAD's extraction with the flow's IHP rules
   * - Constraints
     - ``roller_tcmux_func.sdc``, ``roller_tcmux_shift.sdc``
     - ``flow/write_sdc.tcl``, see Constraints
   * - Pin order
     - ``flow/pin_order.txt``
     - ``flow/pins.py``, copied by ``make pin-order``
   * - Floorplan
     - the specification, section Floorplan
     -

Floorplan and pins
------------------

The die is 2,024.16 by 1,455.30 um and the core 2,004.00 by 1,432.62 um (release 1.1: die 2,083.68 by
1,496.88 um). The pins move with the outline, and five groups also move beside their registers (the
specification, Floorplan), so ``flow/pin_order.txt`` of release 1.1 does not apply. Its seven SRAM macros are
placed as the specification gives them, in R0 or MX. Signal pins sit on Metal2 on the north and south
edges and on Metal3 on the east and west edges, at a pitch of at least 0.96 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Interfaces
   * - West
     - 39
     - MAC stream
   * - North
     - 94
     - Encoder streams, in the corridor west of the first-interleaver strip
   * - East
     - 39
     - Spreader
   * - South
     - 258
     - Ring, frame strobe, BIST, scan, clocks and resets

``flow/pin_order.txt`` lists every pin with its edge, order, layer and centre. Signals route on Metal1
to Metal5 only. TopMetal1 carries the block's supply straps, and TopMetal2 is left to the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Base revision
     - ECO revision
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 8.695 ns
     - 8.333 ns
     - 40 ns
     - 0.261 ns (1.2 ns in shift)
     - 0.05 ns
   * - ``ring_clk``
     - 50 ns
     - 50 ns
     - 40 ns
     - 1.5 ns (1.2 ns in shift)
     - 0.05 ns

``ring_clk`` is asynchronous to ``clk``, and no path is timed between them. Each ring crossing passes a
toggle through a two-flop synchronizer with its data held stable in the sending domain, and it is
bounded by ``set_max_delay`` of one core period with no hold check. Both clock ports expect a driver
as strong as ``sg13g2_buf_8``.

The tree starts at the ``clk`` pin on the south edge. The unit clock gates stand in a block above the
pin, and the ungated registers hang on a branch of their own (the specification, Clock tree). The table
gives the mean clock arrival at the block's registers, which the port budgets count from, as the
hand-off SDC gives it with the nominal extraction. The typical corner is not in that file, so the table
also gives the shortest and longest clock path that each Liberty model carries. Balance the chip's
registers that talk to the block against these figures. The ECO revision keeps the tree, and its own
arrivals were not read into this table (its sign-off's port register skew and clock slew are under
Figures of the closing run).

.. list-table::
   :header-rows: 1

   * - Clock
     - Figure
     - Slow (1.08 V, 125 C)
     - Typical (1.2 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``
     - mean arrival at the registers
     - 2.678 ns
     - not given
     - 1.149 ns
   * - ``clk``
     - shortest to longest path in the Liberty model
     - 1.488 to 3.203 ns
     - 0.951 to 2.043 ns
     - 0.648 to 1.389 ns
   * - ``ring_clk``
     - mean arrival at the registers
     - 0.589 ns
     - not given
     - 0.255 ns
   * - ``ring_clk``
     - shortest to longest path in the Liberty model
     - 0.460 to 0.786 ns
     - 0.295 to 0.514 ns
     - 0.206 to 0.371 ns

At the slow corner the ``clk`` port registers lie from 2.070 to 3.157 ns around a mean of 2.862 ns
(the project's clock report, with nominal extraction and the 5% late derate, counting the output unit's
gate pin). The sign-off's mean arrival at the port registers on its own extraction is 2.748 ns at the
slow corner, 1.711 ns typical and 1.142 ns fast. The
sign-off's port skew check holds the registers on port paths to 0.5 ns of the mean. On route-22 the
farthest is 0.351 ns from it at the slow corner (0.190 ns typical, 0.099 ns fast), and no scan chain ends under an SRAM gate.

The SRAM macros are clocked ahead of the register leaves of their own clock gate, so that their read
paths gain time. Each macro has a window for its lead, set by its inputs' hold at the fast corner and
their setup at 8.333 ns (the specification's SRAM clock lead). The lead is set with the tree and cannot
change in the ECO revision.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock arrival, slow
     - Lead on its gate's leaves
     - Window
   * - ``u_il1.u_ram0``
     - 1.661 ns
     - 1.209 ns
     - 1.00 to 3.67 ns
   * - ``u_il1.u_ram1``
     - 1.718 ns
     - 1.219 ns
     - 1.02 to 3.30 ns
   * - ``u_il1.u_ram2``
     - 1.700 ns
     - 1.187 ns
     - 0.97 to 3.32 ns
   * - ``u_il1.u_ram3``
     - 1.640 ns
     - 1.240 ns
     - 1.00 to 3.57 ns
   * - ``u_il2.u_ram0``
     - 1.626 ns
     - 1.280 ns
     - 1.10 to 2.32 ns
   * - ``u_il2.u_ram1``
     - 1.808 ns
     - 1.108 ns
     - 0.97 to 2.08 ns
   * - ``u_tfc.u_ram``
     - 1.688 ns
     - 1.336 ns
     - 1.15 to 1.49 ns

These leads come from ``make clock-report`` on route-22's base, and all seven are within their windows,
which were derived from route-22's ECO revision and the sign-off's extraction (``make lead-windows``,
run lead22). Round 1 and the revision give the same leads within 1 ps. The chip sees the leads only through the
block's port timing.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low, asserted
asynchronously and released through a synchronizer in each domain, two rising edges of the domain's
clock after the port goes high. Each reset is also synchronized into the other domain. The ports are
bounded by one core period and carry no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the block does
   * - ``rst_n`` alone
     - Clears the datapath, the configuration registers and the status. Drops ``mac_tready``,
       ``enc_rx_ready``, ``enc_tx_valid`` and ``spr_valid``, so the encoder and the spreader see a
       block or frame end without its last word. The ring node answers requests to this block with
       status 1 until the core is out of reset. The TFC table and the memories keep their contents. The
       registers at the TFC macro's pins are cleared two or three clock edges after ``rst_n`` falls,
       so ``clk`` must run while ``rst_n`` is low for the table to be left untouched by the reset, and
       a TFC_HIGH write already in flight may still be made.
       After the release the block sends one marker block to the encoder and stores nothing from
       ``enc_rx`` until the marker comes back.
   * - ``ring_rst_n`` alone
     - Clears the ring node. A request in flight is dropped and never answered, and the datapath goes
       on with its last configuration.
   * - Either, on release
     - The ring node starts a new request only once it sees the core out of reset with its request and
       acknowledge toggles equal.

The document Roller-TCMUX interface, sections Resets and Encoder streams, gives the marker and what
the encoder must do with a cut block.

Port timing
-----------

Every port is registered inside the block. Each budget below is the delay outside the block, counted
from the mean clock arrival at the block's registers. Minimum delays are 0 ns, inputs are driven by
``sg13g2_buf_4`` and outputs see 25 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Share
     - Base, 8.695 ns
     - ECO, 8.333 ns
   * - MAC stream
     - ``mac_*``
     - 50%
     - 4.348 ns
     - 4.2 ns
   * - Encoder streams
     - ``enc_tx_*``, ``enc_rx_*``
     - 35%
     - 3.043 ns
     - 2.917 ns
   * - Spreader and frame strobe
     - ``spr_*``, ``frm_*``
     - 45%
     - 3.913 ns
     - 3.75 ns
   * - BIST port
     - ``bist_*``
     - 50%
     - 4.348 ns
     - 4.2 ns
   * - Register ring, on ``ring_clk``
     - ``ring_*``
     - 40%
     - 20 ns
     - 20 ns
   * - Scan ports (``scan_in[8]`` and ``scan_out[8]`` on ``ring_clk``)
     - ``scan_*``
     - 40%
     - 3.478 ns (20 ns)
     - 3.333 ns (20 ns)

In scan shift every port has 40% of the 40 ns period (16 ns). The base's hand-off SDC from route-22
carries these delays in both modes. The specification's budget table gives 2.9 ns for the encoder
streams at 8.333 ns. The ECO revision's constraints use 2.917 ns, the 35% that the block's timing
limits require, so the chip's side of those paths may take up to 2.917 ns.

Constraints
-----------

The committed constraints (``constraints/func.sdc``, ``shift.sdc`` and the ECO revision's
``eco_func.sdc``) compute the port budgets with a helper of the sign-off tool, which the chip team does
not have. The hand-off SDC is therefore written by ``flow/write_sdc.tcl``, which opens the final
database with the extracted parasitics of the SPEF view, reads the committed SDC as the sign-off does
after the tree, and writes it back with ``write_sdc``. Every figure in it is a plain number. Each port
delay keeps a ``-reference_pin`` on the clock pin of the register that lies nearest the mean clock
arrival, so the delays are the budgets above. The file's first lines give the mean arrivals at the slow
and fast corners with the nominal extraction, which are the figures in the table under Clocks. The
sign-off extracts each corner with its own RC, and on release 1.0 its arrivals lay within 0.15 ns of
these. ``flow/check_sdc.tcl``
then reads the written file in a fresh session without the helper, stops on any warning, and writes
it back to prove that nothing was lost.

If you time the block from its Liberty models, the reference pins do not exist. Add the mean arrival
of the corner to each budget instead.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V, with each SRAM's ``VDDARRAY!`` joined to
``VDD``. Its grid has Metal1 rails, horizontal Metal5 straps of 2 um at a pitch of 37.8 um, and
vertical TopMetal1 straps of 4 um. Each net has a TopMetal1 strap every 60.48 um over the full core
height, ``VSS`` from x = 25.20 um to 1,960.56 um and ``VDD`` from x = 55.44 um to 1,990.80 um, 33 of
each. The block's supply pins in the LEF are these straps.

The chip feeds the block from its own TopMetal2 straps, which must run east to west across the block
and land on the TopMetal1 straps with TopVia2 at their crossings. The static IR drop was analysed
with the chip's straps taken every 180 um, ``VDD`` at y = 45 um and ``VSS`` at y = 135 um above the
die's south edge and every 180 um above that, which feeds each net at 264 crossings
(``signoff/roller_tcmux.power.toml``). On that feed route-22's sign-off found a drop of 0.036% on
``VSS`` and 0.032% on ``VDD`` against the limit of 3% per rail, at 11.93 mW on the testbench's
workload, and 0.037% and 0.033% on the ECO revision at 12.44 mW. Fewer or farther straps raise the
drop, so keep
the chip's straps at this pitch or closer, or ask for the analysis again with your own feed points.

Scan and test mode
------------------

The block has full scan with ``sg13g2_sdfrbp`` flip-flops in nine chains, stitched by location after
placement. Chains 0 to 7 are in the ``clk`` domain with 889 or 890 flip-flops each, and chain 8 is in
the ``ring_clk`` domain with 110 (7,226 in all). The RTL leaves ``scan_in`` unread and drives ``scan_out`` low, so
only the netlist view has the chains. The flow writes each chain's order to
``build/flow/reports/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Port
     - In functional use
     - In test
   * - ``scan_en``
     - low
     - high to shift. It also opens every clock gate.
   * - ``scan_mode``
     - low
     - high for the whole test. It bypasses the reset synchronizers and holds every macro's enables
       low.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - unused
     - chain inputs and outputs

Shift runs at 25 MHz on both clocks. The macros are not in the chains and are tested through the BIST
port.

BIST port
---------

The chip's BIST controller reaches all seven macros through a registered port on the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``bist_en``
     - in
     - 1
     - BIST mode
   * - ``bist_sel``
     - in
     - 3
     - Macro: 0 to 3 the first-interleaver macros, 4 and 5 the second-interleaver macros, 6 the TFC
       table
   * - ``bist_addr``
     - in
     - 9
     - Word address, bits 5:0 for the TFC table
   * - ``bist_din``, ``bist_bm``
     - in
     - 64 each
     - Write data and bit write mask, bits 31:0 for the 32-bit macros
   * - ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - Write and read
   * - ``bist_dout``
     - out
     - 64
     - Read data, high bits zero for the 32-bit macros

``bist_en`` reaches the macros through three registers, and ``bist_wen`` and ``bist_ren`` are ignored
for four cycles after each change of ``bist_en``. A read sampled on rising edge k is on ``bist_dout``
from edge k + 4. The memories' contents are undefined after BIST, so reset the core before frames are
sent again. The document Roller-TCMUX interface, section BIST port, gives what happens to frames in
flight.

Register ring
-------------

The block is node 1 of a daisy-chained byte ring on ``ring_clk`` (``ring_in_data[7:0]``,
``ring_in_valid``, ``ring_out_data[7:0]``, ``ring_out_valid``). Every packet that is not a request to
node 1 passes from ``ring_in_*`` to ``ring_out_*`` one ``ring_clk`` cycle later. The ring master must
keep at most one request in flight on the whole ring. The document Roller-TCMUX interface, sections
Register ring and Registers, gives the packet format and the register map.

Density and fill
----------------

The block contains filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap cells) but no
metal or active fill. Density was not checked at the block level. The chip must add fill over the
block and check density with the block in place.

What the views leave out
------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Left out or estimated
   * - GDS
     - No metal or active fill. The SRAM layouts are the kit's.
   * - LEF
     - Every layer from Metal1 to TopMetal1 is a full obstruction, apart from the pins. It carries no
       antenna figures, so check antennas on nets that cross the block's edge in the chip.
   * - Liberty
     - Each corner comes from the one nominal extraction, not the sign-off's maximum and minimum RC,
       and the fast corner takes the SRAMs' -55 C view. Each corner's model is written in an OpenROAD
       session that loads that corner's Liberty alone, so the fast model carries the fast corner's
       clock-to-output: in route-22's base the rising-edge output arcs span 1.07 to 5.71 ns
       in the slow model, 0.68 to 3.67 ns in the typical one and 0.46 to 2.47 ns in the fast one. The
       models are written from the functional constraints without input drivers. There is no power or
       noise data.
   * - Netlist
     - No filler cells and no supply pins. Antenna diodes are included.
   * - SPEF
     - One nominal extraction with the flow's rules. The sign-off extracts each corner afresh.
   * - SDC
     - Port delays refer to an inner register's clock pin. The mean arrivals in its comments come from
       the nominal extraction.

Figures of the closing run
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Run and commit
     - route-22, ``make signoff`` from a clean checkout of adc0f42
     - rounds 1 and 2 on route-22, in the same ``make signoff``
   * - Sign-off verdict
     - SIGNOFF OPEN, 28 checks pass, the drain goal open
     - round 1: SIGNOFF OPEN, 29 pass; revision: SIGNOFF OPEN, 29 pass; the drain goal open on both
   * - Mean ``clk`` arrival at slow and fast, hand-off SDC
     - 2.678, 1.149 ns
     - 2.678, 1.149 ns
   * - SRAM clock leads
     - 1.108 to 1.336 ns, 7 of 7 in their windows (above)
     - 1.108 to 1.336 ns, 7 of 7
   * - Port register skew
     - 0.351 ns slow, 0.190 ns typical, 0.099 ns fast (limit 0.5 ns)
     - 0.350 ns slow, 0.189 ns typical, 0.099 ns fast
   * - Worst setup and hold slack at sign-off
     - +0.233 ns at 8.695 ns; hold +0.280 slow, +0.200 typical, +0.126 fast
     - +0.282 ns at 8.333 ns; hold +0.284 slow, +0.202 typical, +0.125 fast
   * - Static IR drop and workload power
     - 0.036% (``VSS``), 0.032% (``VDD``), 11.93 mW
     - 0.037% (``VSS``), 0.033% (``VDD``), 12.44 mW
   * - Idle power, own check (limit 15%)
     - 12.6%
     - 12.6%
   * - Instances added, resized or moved, against 5% of the base's cells
     - not applicable
     - 36 of 64,124 (0.056%) by ``make check-eco-allowance``
