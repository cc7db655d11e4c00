=============================
BUCKIE-TXEQ integration notes
=============================

BUCKIE-TXEQ is delivered as one hardened block, ``txeq``, with eight
hardened ``txeq_tile`` instances inside it. The chip sees an L-shaped block
that takes symbols from the memory controller on its north edge, drives the
serializers on its south edge, and leaves its north-east corner free for the
PHY's clock generation block. These notes list what the chip must provide
and what it can rely on. Port behaviour is specified in *BUCKIE-TXEQ
interface*, and the reasons behind the sizes in *BUCKIE-TXEQ specification*
(Sizes and margins).


Outline
=======

Coordinates are in um from the south-west corner of the bounding box.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Region
     - Box
     - Notes
   * - bounding box
     - (0, 0) to (442.368, 222.21)
     - 66,206 um2 inside the L
   * - foot
     - full width, y = 0 to 116.91
     - the code port buffers from y = 0.54, the eight tiles from y = 2.16 to
       108.81, the feeder strip above
   * - upper band
     - x = 0 to 137.592, y = 116.91 to 222.21
     - SRAMs, register file and the top's logic
   * - notch
     - (137.592, 116.91) to (442.368, 222.21)
     - free for the clock generation block

The block places no cell in the notch and routes nothing there on M1 to M7.
Its own blockage starts 0.144 um east of the notch's west edge, so that the
clock pins on that edge keep their spacing. The block uses M1 to M7 and
leaves M8 and above to the chip, over the whole bounding box.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Interface
     - Edge
     - Notes
   * - ``sym_valid``, ``sym_data``
     - north edge of the band, x = 0 to 123.6
     - tile k's 160 bits in the k-th eighth, in bit order from the west, on
       M5 and M7
   * - ``rst_n``, ``s_axi_*``
     - north edge of the band, x = 123.6 to 137.6
     - on M5 and M7
   * - ``bc_*``, ``scan_*``
     - west edge, y = 108.81 to 221.13
     - on M4 and M6
   * - ``clk``, ``aclk_en``
     - east edge of the band, facing the notch
     - on M4, at y = 118.956 and 117.42
   * - ``code_data``
     - south edge, under the tiles
     - on M3, straight under each tile's code pin, six pins to a 0.648 um
       lane column, in serializer order (pin-major, lane 0 west), each
       driven by a BUFx2
   * - VDD, VSS
     - M7 straps
     - see Supply

The code pins lie in eight groups of 480, one under each tile, on a tile
pitch of 55.296 um, with the 2.376 um channels between them empty.


Clocks
======

``clk`` is the 941 ps core clock, and the constraints assume a ``BUFx4``
driving it. The top's clock tree is balanced to the tiles' insertion delay,
and the top's own timing views will carry the block's insertion delay once
its tree is built. The tile's views carry its tree as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile clock tree
     - SS
     - TT
     - FF
   * - insertion delay (mean arrival)
     - 265 ps
     - 189 ps
     - 145 ps

The tile's skew is 12 ps. Every port budget counts from the mean clock
arrival at the block's registers, not from the ``clk`` pin.

``aclk_en`` sets the phase of the AXI clock. It is high in the ``clk`` cycle
before each rising edge of ``aclk``. It must never be high in two cycles in
a row, and normally it alternates. It must come from a ``clk`` register in
the clock generation block. Its
budget is 470 ps, half the cycle for that block and half for the gate's
enable. The block makes ``aclk`` from ``clk`` with its own clock gate, so the
AXI master must run on a clock with the same edges (every second ``clk``
edge, chosen by ``aclk_en``). Which parity of the cycle count the ``aclk``
edges fall on is free.


Core reset and cycle 0
======================

``rst_n`` is synchronous to ``clk`` and active low, and it must reach the
block without a synchronizer. The memory controller must send it together
with the symbols (budget 425 ps). The first cycle in which the block samples
``rst_n`` high is cycle 0, and the controller counts ``bc_tag`` from that
same cycle, modulo 512. A synchronizer anywhere on the path would move the
block's cycle 0 by one edge at random and make every tag wrong.

``rst_n`` must be low for at least 8 cycles. No report is accepted before
cycle 516 after a reset.


Back-channel
============

The sender of error reports must keep to these rules.

* Once ``bc_valid`` is high it stays high, with ``bc_tag`` and ``bc_error``
  stable, until the report is accepted.
* Each report is first presented while its tag is at most 511 cycles old.
* The specified rate is one report every 64 cycles. The block can take one
  every 36 cycles at best, and ``bc_ready`` is low while an AXI access waits.

``bc_ready`` comes from a flop with a budget of 380 ps, the same as the
back-channel inputs.


Codes and serializers
=====================

The serializers must abut the south edge. The codes have a budget of 360 ps.
Each leaves a tile's output register through one BUFx2 in the rows under the
tiles, about 1.5 um from its port, and the constraints put 1.5 fF on each
code pin (one flop input and a few microns of wire). A longer wire or a heavier load on a code pin has to
be timed again at chip level.


AXI4-Lite
=========

The slave is timed against ``aclk`` with 940 ps on every input and output,
half the ``aclk`` period each way. ``s_axi_aresetn`` is synchronous to
``aclk``, active low, and must be low for at least 2 ``aclk`` cycles.


Supply
======

The block's supply pins are its M7 straps (0.544 um, every 10.8 um), which
sit on an M6 mesh and reach every tile through their M5 straps. The chip
must run VDD and VSS straps on M8 over the block at a pitch of 21.6 um or
closer. The top's drop analysis feeds the M7 mesh where M8 straps at
y = 10.8 + 21.6i cross it. With feed points every 43 um instead, the rough
estimate of the drop rose from 1.21% to 4.6%.

The limit of 3% static drop per rail is split in half between the levels,
because the tiles' drop adds to the top's. Each tile may drop 1.5% and the
top's mesh 1.5%. Both figures count from the feed points on the M7 mesh.


Scan
====

The block has 80 scan chains, each with its own ``scan_in`` and ``scan_out``
port on the west edge. Chains 0 to 15 are the top's (about 368 flops each),
and chains 16+8k to 23+8k are tile k's (344 or 345 flops each). No chain is
longer than 400 flops.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - ``scan_en``
     - Clocks and budgets
   * - ``func``
     - low
     - ``clk`` at 941 ps. The scan ports must hold still.
   * - ``shift``
     - high
     - every clock at 5 ns, the ``aclk`` gate held open. Every scan port has
       2,500 ps, half the period.

Every scan flop (``SDFHx``) has only a ``QN`` output, so each chain inverts
at every flop. The pattern generator must take the inversions from the scan
netlist.


Hand-off views
==============

The views below are planned for both levels. So far the tile's LEF and its
Liberty views at SS, TT and FF have been written, with its clock tree. The
top's views follow its routing.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - the top with the tiles merged in
   * - LEF
     - abstract of the L with its pins and the M7 supply straps
   * - Liberty at SS, TT and FF
     - timing models that carry the clock insertion delay
   * - netlist
     - the scan netlist, with the chains stitched
   * - SPEF
     - parasitics of the routed design
   * - SDC
     - one file for each mode, ``func`` and ``shift``


Estimates
=========

The SRAMs (``fakeram_256x128`` and ``fakeregfile_128x64``) have only a
typical timing view. Their delays carry twice the usual derate at every
corner, and every figure that rests on them is an estimate. That includes
timing to and from the SRAMs, the SRAM power in the drop analysis (3 mW for
each 256x128 and 1.5 mW for the 128x64) and the drop figures above.
