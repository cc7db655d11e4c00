=============================
BUCKIE-TXEQ integration notes
=============================

BUCKIE-TXEQ is delivered as one hardened block, ``txeq``, with eight
hardened ``txeq_tile`` instances inside it. The chip sees an L-shaped block
that takes symbols from the memory controller on its north edge, drives the
serializers on its south edge, and leaves its north-east corner free for the
PHY's clock generation block. These notes list what the chip must provide
and what it can rely on. Port behaviour is specified in *BUCKIE-TXEQ
interface*, the reasons behind the sizes in *BUCKIE-TXEQ specification*
(Sizes and margins), and the files of the package in *BUCKIE-TXEQ hand-off
package*.

Measured figures come from the whole sign-off runs of the two levels,
tile_signoff_3 and top_signoff_4, or from the build's own reports, and each
names its source.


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
     - free for the clock generation block, except a strip 0.144 um wide
       along its west edge

The block places no cell and no pin in the notch
(``build/txeq/reports/final_check.txt``). Its routing blockage on M1 to M7
starts 0.144 um east of the notch's west edge, so that the clock pins on
that edge keep their spacing, and the top's wires may run up to it. The
abstract therefore obstructs M1 to M7 over the L and over the strip
x = 137.592 to 137.736, y = 116.91 to 222.21. The clock generation block
must keep its own shapes on those layers east of x = 137.736, with the usual
spacing to the obstruction.

``clk`` and ``aclk_en`` end at the notch's west edge. The abstract leaves an
M4 lane open from each of them across the strip, one track wider than the
pin on either side (y = 117.36 to 117.48 for ``aclk_en`` and 118.896 to
119.016 for ``clk``), and the chip connects to them there. The block uses M1
to M7 and leaves M8 and above to the chip over the whole bounding box.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Interface
     - Edge and layer
     - Place
   * - ``sym_valid``, ``sym_data``
     - north edge of the band, M5
     - x = 4.956 to 123.564, in bit order from the west with ``sym_valid``
       first, one pin every 1.75 of the M5 tracks that the supply straps
       leave free. Tile k's 160 bits lie in the k-th eighth of that stretch.
   * - ``rst_n``, ``s_axi_*``
     - north edge of the band, M5 and M7
     - x = 123.6 to 137.592, ``rst_n`` at the west end on M7
   * - ``bc_*``, ``scan_*``
     - west edge, M4 and M6
     - y = 108.8 to 221.5
   * - ``clk``, ``aclk_en``
     - east edge of the band, facing the notch, M4
     - x = 137.592, at y = 118.956 and 117.42
   * - ``code_data``
     - south edge, M3
     - straight under each tile's code pin, in serializer order (see below),
       each driven by a BUFx2
   * - VDD, VSS
     - M7 straps
     - see Supply

Bit i of ``code_data`` belongs to tile k = floor(i / 480) and lies at
x = 1.881 + 55.296 k + 0.108 (i - 480 k). With i = 6 (20p + j) + b for bit b
of lane j of pin p, each tile's 480 pins run from the west pin by pin,
lane 0 first, and the six bits of a lane share one 0.648 um lane column,
bit 0 on the west. For example, lane 3 of pin 5 is bits 618 to 623, in
tile 1, at x = 72.081 to 72.621. The groups stand on the tile pitch of
55.296 um, so 3.564 um separate the last pin of one tile from the first of
the next.


Clocks
======

``clk`` is the 941 ps core clock, and the constraints assume a ``BUFx4``
driving it. The top's clock tree feeds the tiles' clock pins through a trunk
of their own and balances its registers against the tiles' internal
insertion delay, so the top's registers and the tiles' registers see the
clock together. The top's timing models carry the whole insertion delay from
the ``clk`` pin, and the chip's tree must treat that pin as a sink with this
delay. Every port budget counts from the mean clock arrival at the block's
registers, not from the ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion delay from the clock pin
     - SS
     - TT
     - FF
   * - top, mean arrival at its registers (``clk``)
     - 437 ps
     - 307 ps
     - 233 ps
   * - top, mean arrival at its registers (``aclk``)
     - 442 ps
     - 311 ps
     - 235 ps
   * - top, earliest to latest sink (``clk``)
     - 366.7 to 474.1 ps
     - 267.1 to 348.4 ps
     - 204.2 to 277.3 ps
   * - tile, mean arrival at its registers
     - 233 ps
     - 165 ps
     - 126 ps
   * - tile, earliest to latest sink
     - 192.6 to 245.2 ps
     - 137.2 to 174.8 ps
     - 105.1 to 133.9 ps

The mean arrivals come from the clocks check of each run (top_signoff_4 and
tile_signoff_3), the ranges from the views' latency files
(``build/txeq/views/txeq_CORNER.latency.txt`` and
``build/txeq_tile/views/txeq_tile_CORNER.latency.txt``). A range holds the
early derate on its first figure and the late one on its second, and the
top's range reaches into the tiles' registers and the register file's clock
pin. The clocks check gives a skew of 26.0 ps in the top and 20.9 ps in the
tile, and a clock slew of at most 28.7 ps and 26.3 ps at TT.

``aclk_en`` sets the phase of the AXI clock. It is high in the ``clk`` cycle
before each rising edge of ``aclk``. It must never be high in two cycles in
a row, and it must alternate in every cycle in which ``rst_n`` is low. At
other times it normally alternates and may pause. It must come from a
``clk`` register in the clock generation block. Its budget is 470 ps, half
the cycle for that block and half for the gate's enable. The block makes
``aclk`` from ``clk`` with its own clock gate, so the AXI master must run on
a clock with the same edges (every second ``clk`` edge, chosen by
``aclk_en``). Which parity of the cycle count the ``aclk`` edges fall on is
free.


Resets and latency
==================

``rst_n`` is synchronous to ``clk`` and active low, and it must reach the
block without a synchronizer. The memory controller must send it together
with the symbols, with their budget. The first cycle in which the block
samples ``rst_n`` high is cycle 0, and the controller counts ``bc_tag`` from
that same cycle, modulo 512. A synchronizer anywhere on the path would move
the block's cycle 0 by one edge at random and make every tag wrong.

``rst_n`` must be low for at least 8 cycles. With j the first edge that
samples it low, the block goes through the following steps.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge or cycle
     - Event
   * - edge j
     - the cycle count and the valid bit of F1 are reset
   * - edge j+1
     - the rest of the top's core state is reset
   * - edge j+3
     - every tile flop is reset
   * - cycles j+1 to j+3
     - the codes are still the pipeline's own
   * - cycle j+4
     - every code reads 32, until new coefficients take effect
   * - cycle 0
     - first cycle with ``rst_n`` sampled high
   * - cycles 1 to 128
     - the sequencer clears the 128 accumulator rows. Core registers and
       accumulators answer AXI accesses with SLVERR
   * - cycle 130
     - the core is ready for AXI accesses
   * - cycle 516
     - ``bc_ready`` may rise, since every history entry has been written
       (``STATUS`` bit 0)

``s_axi_aresetn`` is synchronous to ``aclk``, active low, and must be low for
at least 2 ``aclk`` cycles. It clears only the AXI handshake state and
leaves the codes, ``bc_ready`` and the core registers alone.

Symbols presented in cycle c leave as codes in cycle c+7, on every pin and
in every cycle, idle or not. The bench check of top_signoff_4 measured 7
cycles, and its testbench fails if any pin differs. The memory controller
must count these 7 cycles (6.59 ns) into its write latency, so it presents
the symbols of a write burst 7 cycles before their codes are due at the
serializers' inputs.


Port budgets
============

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers. The minimum is 0 ps on every port. The
constraints (``constraints/txeq.func.sdc`` and ``constraints/txeq.shift.sdc``)
and the port entries of ``signoff/txeq.toml`` carry the same figures.

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 16 30

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Driver or load assumed
   * - ``sym_valid``, ``sym_data``, ``rst_n``
     - ``clk``
     - in 425 ps
     - in 2,500 ps
     - ``BUFx2``
   * - ``aclk_en``
     - ``clk``
     - in 470 ps
     - in 2,500 ps
     - ``BUFx2``
   * - ``bc_valid``, ``bc_tag``, ``bc_error``
     - ``clk``
     - in 380 ps
     - in 2,500 ps
     - ``BUFx2``
   * - ``bc_ready``
     - ``clk``
     - out 380 ps
     - out 2,500 ps
     - 4 fF
   * - ``code_data``
     - ``clk``
     - out 360 ps
     - out 2,500 ps
     - 1.5 fF
   * - ``s_axi_*`` inputs
     - ``aclk``
     - in 940 ps
     - in 2,500 ps
     - ``BUFx2``
   * - ``s_axi_*`` outputs
     - ``aclk``
     - out 940 ps
     - out 2,500 ps
     - 4 fF
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - in 50 ps
     - in 2,500 ps
     - ``BUFx2``
   * - ``scan_out``
     - ``clk``
     - out 50 ps
     - out 2,500 ps
     - 4 fF
   * - ``clk``
     -
     - period 941 ps
     - period 5,000 ps
     - ``BUFx4``

The drivers (ASAP7 cells) and loads stand until the neighbouring blocks give
their own figures. In ``func``, ``scan_en`` changes only while the clocks
are stopped between shift and capture, so the tester's side gets 50 ps and
the chains the rest of the cycle. In ``shift`` every clock runs at 5 ns and
the tester drives and samples every port through the chip's scan network,
half the period on each side.

The codes have a budget of 360 ps, because the serializers abut the south
edge. Each code leaves a tile's output register through one BUFx2 in the rows
under the tiles, about 1.5 um from its port, and the constraints put 1.5 fF
on each code pin (one flop input and a few microns of wire). A longer wire or
a heavier load on a code pin has to be timed again at chip level.

The AXI4-Lite slave is timed against ``aclk`` with 940 ps on every input
and output, half the ``aclk`` period each way.


Back-channel
============

The sender of error reports must keep to these rules.

* Once ``bc_valid`` is high it stays high, with ``bc_tag`` and ``bc_error``
  stable, until the report is accepted.
* Each report is first presented while its tag is at most 511 cycles old,
  so that (pc - tag) mod 512 at first presentation is its true age. An older
  report would be taken for a young one.

The specified rate is one report every 64 cycles. The block takes one every
36 cycles at best (bench check of top_signoff_4), and ``bc_ready`` is low
while an AXI access waits for the core or runs in it. ``bc_ready`` comes from
a flop.


Registers
=========

The AXI4-Lite slave serves one access at a time. The map below is a summary,
and *BUCKIE-TXEQ interface* (Registers) gives every field and reset value.
Unmapped addresses, partial writes and writes to read-only registers return
SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x54584551
   * - 0x004
     - ``PARAMS``
     - RO
     - ``POST_TAPS``, ``TAPS`` and ``PINS`` (0x00200703)
   * - 0x010
     - ``LMS_ENABLE``
     - RW
     - bit 0 applies reports
   * - 0x014
     - ``SETPOINT``
     - RW
     - active set point, 0 to 3. Every write reloads the tiles
   * - 0x018
     - ``CAPTURE_POS``
     - RW
     - capture lane, 0 to 19
   * - 0x020
     - ``STATUS``
     - RO
     - bit 0 high once the history is filled
   * - 0x030 to 0x03C
     - ``APPLIED``, ``DROP_TAG``, ``DROP_RELOAD``, ``DROP_DISABLED``
     - RO
     - 16-bit report counters
   * - 0x200 x (k+1) + 4 x row
     - ``ACC[k][row]``
     - RW
     - 9-bit accumulator of tap k, row = set point x 32 + pin

An access waits at most about 71 cycles for the sequencer and then runs for
at most 33, and the testbench allows 100 ``aclk`` cycles from acceptance to
response.


Power
=====

The figures below come from each run's power check, on the sustained
workload of the level's own testbench (``test=workload``) at TT in ``func``.
The top's workload carries 640 symbols a cycle and reports as fast as the
block takes them. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Power
     - Run
   * - one tile
     - 20.72 mW
     - tile_signoff_3
   * - eight tiles
     - 165.8 mW
     - top_signoff_4, each tile at its own run's figure
   * - SRAMs and register file
     - 31.5 mW
     - top_signoff_4, an estimate
   * - the top's own cells
     - 41.9 mW
     - top_signoff_4
   * - whole block
     - 239.1 mW
     - top_signoff_4

The top's own cells split into 3.6 mW of clock tree, 11.6 mW of flops and
26.7 mW of logic. The SRAMs' share is what remains of the 197.2 mW that the
top's run gives for its macros once the tiles are taken out. It rests on the
macros' typical views and on the estimates of 3 mW for each 256x128 and
1.5 mW for the 128x64 in the top's limits (``[power]`` of
``signoff/txeq.limits.toml``).


Supply
======

The block's supply pins are its M7 straps, 0.544 um wide, with a VDD and a
VSS strap every 10.8 um over the full height of the band and of the foot.
They sit on an M6 mesh (0.288 um every 5.4 um), which reaches every tile
through the tiles' own M5 straps. The chip must run VDD and VSS straps on M8
over the block at a pitch of 21.6 um or closer, with vias to every M7 strap
of their rail that they cross. The top's drop analysis assumes exactly that.
It feeds each rail at 270 points, where M8 straps at y = 10.8 + 21.6i cross
the M7 straps (13 straps in the band with ten points each, 28 under the notch
with five), as listed under ``[power]`` in ``signoff/txeq.toml``. The reason
for the pitch is in *BUCKIE-TXEQ specification* (Static IR drop).

The limit of 3% static drop per rail is split between the levels, because a
tile's current enters through the top's mesh and the two drops add. The top's
mesh may drop 2.25% from the feed points to the tiles' straps, and each tile
0.75% from its M5 straps to its cells. The tile's analysis feeds its M5
straps where the top's M6 pairs cross them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 30

   * - Level
     - Limit
     - VDD
     - VSS
     - Worst point, run
   * - top
     - 2.25%
     - 1.58% (11.0 mV)
     - 1.87% (13.1 mV)
     - VDD at ``rebuffer11885`` (67.0, 220.6), VSS at ``u_tile_7``
       (414.8, 55.4), top_signoff_4
   * - tile
     - 0.75%
     - 0.205% (1.44 mV)
     - 0.193% (1.35 mV)
     - ``clkbuf_leaf_24_clk`` at (14.5, 5.4), tile_signoff_3
   * - sum
     - 3%
     - 1.78%
     - 2.06%
     -

The drop maps of each rail, with the worst point marked, are drawn from the
runs' voltage files by ``make pictures`` into ``build/txeq/pictures/`` and
``build/txeq_tile/pictures/`` (``drop_VDD.png``, ``drop_VSS.png``). They
hold only for the feed points above. A coarser M8 pitch on the chip moves the
top's drop up and must be analysed again.


Scan
====

The block has 80 scan chains, each with its own ``scan_in`` and ``scan_out``
port on the west edge. Every flop is on a chain, 27,916 in all. The figures
come from the scan descriptions (``build/txeq/views/txeq.scan.txt`` and
``build/txeq_tile/views/txeq_tile.scan.txt``).

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 24

   * - Chains
     - Owner
     - Length
     - Inverted
   * - 0 to 15
     - the top
     - 368, and 369 for chains 3, 7, 11 and 15
     - the four of 369
   * - 16+8k to 22+8k
     - tile k, its chains 0 to 6
     - 344
     - none
   * - 23+8k
     - tile k, its chain 7
     - 345
     - all eight

Shift mode is entered by holding ``scan_en`` high and pulsing ``clk``, with
every clock at 5 ns. ``scan_en`` drives the ``SE`` pin of the AXI clock gate,
which then passes every ``clk`` pulse, and the ``scan_en`` of every tile
comes from the top's. No other input needs a value while shifting, since the
scan flops have no reset. A full load of the longest chain takes 369 x 5 ns,
about 1.85 us. In ``func`` the scan ports hold still with ``scan_en`` low.

Every scan flop (``SDFHx``) has only a ``QN`` output, so each chain inverts at
every flop, and a chain of odd length gives at ``scan_out`` the complement of
what was shifted in. The pattern generator must take the inversions from the
scan description. It lists the way into shift mode, then each chain with its
ports, length, clock and inversion, and its flops in shift order with the
parity of the inversions before each. The top's chains 16 to 79 each name the
tile chain they run through and list its flops under their hierarchical
names (``u_tile_0/...``).


Hand-off views
==============

``make handoff`` packs both levels into ``build/handoff/``, a folder for
each, and ``doc/handoff_manifest.txt`` lists every file with its SHA-256 sum
and the commit it was built from. ``make handoff-check`` checks the
abstracts, the models, the scan descriptions and the merged GDS, each against
a planted fault as well. *BUCKIE-TXEQ hand-off package* describes each file
and check.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - ``LEVEL.gds``
     - the routed layout. The top's holds the eight tiles, merged from the
       tile's own GDS
   * - ``LEVEL.v``
     - the routed netlist, with the scan chains stitched
   * - ``LEVEL.lef``
     - the abstract, with pins on their edges and layers, obstructions on
       every routing layer over the outline and the M7 (top) or M5 (tile)
       supply straps as pins
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model at each corner, with the clock insertion delay
   * - ``LEVEL.scan.txt``
     - the scan description
   * - ``LEVEL.spef``
     - the parasitics of the routed layout, from the flow's own extraction,
       which the models and the top's flat timing read
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode that sign-off ran on the level. They
       source the sign-off command's helper for ``at_mean_arrival``, which
       counts the port delays from the registers' mean clock arrival

The models are written from the ``func`` constraints without their driving
cells. Their delay arcs hold no on-chip derate, since the level above
applies its own 5%, while the setup and hold constraints already include it.
Each clock to output has two timing groups, and the one with an
``sdf_cond`` holds the early delays.
The top's models time the tiles from their netlists and both levels' own
extracted parasitics, and their second line names the files read.

The abstracts, the scan descriptions and the tile's models are also
committed in ``views/``, and sign-off's ``rebuilt`` check compares them with
each new build. The top's models (about 12 MB each) are not committed, and
the manifest gives their sums.


Known limitations
=================

Release 1.2 is ECO 1 on release 1.1's top, with release 1.1's tile
(``runs/release_1_2.rst``); the rows below name where it differs.

Release 1.3 adds the 34 Gbps grade, which builds release 1.2's function
whole at 882 ps on both levels, on release 1.2's outline, pins and pin order
(``runs/release_1_3.rst``). A chip takes either grade in the same place, with
the grade's own timing views and constraints. The rows below hold for both
grades.

Release 1.1 (``runs/release_1_1.rst``) is commit ``621958f``, built from a
clean checkout: the release runs tile_release_3 and top_release_3 pass every
check that applies, with the figures of the record runs tile_signoff_4 and
top_signoff_5, and so do the project's own checks of the hand-off, the tile's
model check included. Release 1.0 (commit ``ed2283d``, ``runs/release_1.rst``) had
left that check failing on the tile's neighbour inputs; it was mended by the
views' session settings and the tile's adder split (runs model_writer_probe_1
and tile_model_check_2). An earlier whole run of the top (top_signoff_3, at
commit ``9afee09``) failed electrical at SS on 84 pins of the ``scan_en``
tree, which the flow's constraints hide by case analysis; the flow's ECO stage
now repairs that tree with the port free (``runs/top_signoff_3.rst``).

The known limitations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and effect
   * - SRAMs and register file
     - ``fakeram_256x128`` and ``fakeregfile_128x64`` have only a typical
       timing view. Their delays carry twice the usual derate (0.90 early
       and 1.10 late) at every corner, and every timing figure to and from
       them is an estimate. Their power is estimated as well (see Power), and
       so the top's power and drop figures are estimates too.
   * - control mutant 90
     - One of 20 control mutants survives in top_signoff_4 (95%, against a
       bar of 70%). It holds the load enable of the history read register
       high (``hist_rd & ~write_enable`` stuck at 1 in
       ``rtl/txeq_history.sv``), so the register reloads in every cycle. Our
       model of the 256x128 keeps its read data through write and idle
       cycles, so no testbench can tell the mutant apart. The term it
       removes keeps a write cycle's read output out of the register. In
       release 1.2 (ECO 1) the model's read follows the platform's model (old
       word on a write cycle, unknown after an idle one), and the mutant fails
       11 of the 12 bench runs; the ECO's sign-off plants it as a fault
       (``runs/eco1_1.rst``). Release 1.1's own bench and model are locked as
       they were.
   * - ECO 1, nets rerouted
     - Release 1.2 reroutes 2,347 nets of release 1.1's top against the
       goal of 2,000 that came from the ECO's estimate. The item stands in
       ``signoff/pending``, so the ECO's whole run ends ``SIGNOFF OPEN`` and
       its ``--release`` run fails on it (``runs/eco1_1.rst``,
       ``runs/release_1_2.rst``). Every other check of the ECO passes.
   * - DRC and LVS coverage
     - The sign-off command's DRC is the DRC sign-off. It judges the
       windows that it draws in each run, about 190 of the 725 windows of
       the top's L (the notch holds the other 310 of its 1,035) and 36 of
       the tile's 66, and every whole run of the release layouts passed
       it. The chip's own DRC covers the block whole. The kit has no LVS
       deck, so LVS traces the metal to the cells' pins without extracting
       devices. The SRAMs' and register file's layout cells are empty, and
       they enter DRC and LVS as their LEF pins.
