=========================
BUCKIE-TXEQ specification
=========================

BUCKIE-TXEQ is the PAM3 transmit equalizer for one x32 GDDR7 port of a GPU.
The GPU has twelve of them, one for each memory device on its 384-bit bus.
Every cycle the block takes 20 symbols for each of the 32 DQ pins from the
memory controller and hands 20 six-bit driver codes per pin to the
serializers. Each code adds pre-emphasis from the pin's own earlier and
later symbols and cancels crosstalk from the two adjacent pins. The
coefficients adapt by sign-sign LMS from the error reports that the memory
device sends back. The block runs at 941 ps (1.0625 GHz) at SS, 0.63 V and
100 C in ASAP7.

The design has two levels. Eight hardened tiles do the per-lane arithmetic,
four pins each. The top level feeds them, keeps a history of the symbols and
the coefficient accumulators, runs the LMS engine and holds the AXI4-Lite
registers. The cycle-exact behaviour at the ports and registers is given in
*BUCKIE-TXEQ interface*, and what the chip must provide around the block in
*BUCKIE-TXEQ integration notes*.


Levels
======

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 28 16

   * - Level
     - Module
     - Instances
     - Planned cells
     - Ceiling in the limits
   * - Tile
     - ``txeq_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - 25,000 each
     - 50,000
   * - Top
     - ``txeq``
     - one
     - 14,000 of its own
     - 28,000

The tile is hardened once and placed eight times, all in R0, so that the
code pins of every tile keep serializer order. Tile k holds pins 4k to 4k+3.

The package ``txeq_pkg`` holds every size that the units share. The only
real choice in it is ``POST_TAPS``, the number of post-cursor taps per pin,
which may be 1 to 3 and was planned as 2. It is never overridden at an
instance. The first synthesis of the tile at SS gave 17.0k, 18.8k and 21.3k
cells for one, two and three post taps, and three is nearest the planned
25,000, so ``POST_TAPS`` is 3. Each pin therefore has seven taps (``TAPS``):
main, pre, post1 to post3, left and right. The sizes that synthesis and
layout gave are in Synthesized sizes below.


Formats
=======

The formats are frozen and the RTL is bit-exact against the reference model.
The word lengths come from a quantization-noise analysis of the kind given in
*Fast Fixed-Point Optimization of DSP Algorithms* (section 5, SQNR
Estimation) and *Word-Length Optimization for Differentiable Nonlinear
Systems* (section 6, Case Study 1: Adaptive Filtering).

Symbols and transitions
-----------------------

A symbol is 2 bits in two's complement. ``01`` is +1, ``00`` is 0 and ``11``
is -1. The unused code ``10`` decodes as 0. Lane j of pin p is
``sym_data[2*(20*p+j) +: 2]``, and lane 0 is the earliest in time. We write
the symbol stream of pin p as s_p[n] with n = 20c + j for lane j of cycle c.
A cycle with ``sym_valid`` low, a cycle with ``rst_n`` low and every cycle
before cycle 0 contribute zero symbols on all lanes of all pins.

The transition of pin p is t_p[n] = s_p[n] - s_p[n-1], in the range -2 to +2.
Pin 0 has no left neighbour and pin 31 no right one, so the missing
neighbour transitions count as zero.

Drive value and code
--------------------

Each pin has seven signed 7-bit coefficients (-64 to 63). Tap k is numbered
main (0), pre (1), post1 to post3 (2 to 4), left (5) and right (6). The drive
value of pin p at stream index n is the exact sum::

   d = main*s[n] + pre*s[n+1] + post1*s[n-1] + post2*s[n-2] + post3*s[n-3]
     + left*t_{p-1}[n] + right*t_{p+1}[n]

The stream indices cross cycle boundaries. For lane 19, s[n+1] is lane 0 of
the next cycle, and lanes 0 to 2 reach back into the previous cycle. The five
symbol terms reach at most 5 x 64 and the two transition terms 2 x 2 x 64, so
d lies in [-576, 576] and needs 11 bits.

The code is d halved, rounded half up, offset by 32 and saturated::

   code = min(63, max(0, ((d + 1) >>> 1) + 32))

Code lane j of pin p is ``code_data[6*(20*p+j) +: 6]``. For example, take
main 40, pre -8, post1 -12, post2 -4, post3 2, left 3 and right -1, with the
symbols s[n+1] = +1, s[n] = -1, s[n-1] = -1, s[n-2] = +1, s[n-3] = +1 and the
transitions t_{p-1}[n] = -2 and t_{p+1}[n] = +1. The sum is
-40 - 8 + 12 - 4 + 2 - 6 - 1 = -45. Half of that is -22.5, which rounds up to
-22, so the code is 10. With all coefficients zero every code is 32.

Accumulators and coefficient rows
---------------------------------

Each coefficient is the upper seven bits, acc[8:2], of a signed 9-bit
accumulator (-256 to 255). This is floor(acc / 4), which is not symmetric
around zero. One LMS step down from 0 gives a coefficient of -1, while +1
needs four steps up.

An accumulator row holds the taps of one pin at one set point. Row
set point x 32 + pin holds tap k at bits [9k +: 9], which is 63 of the 64
bits. On the coefficient bus and in the tiles a row is 49 bits of
coefficients (``COEF_ROW_W``), tap k at [7k +: 7].


Pipeline and latency
====================

Every cycle is a symbol cycle. An idle cycle sends zero symbols through the
pipeline, so the codes never stop and the latency never changes. The table
gives the edge at which each stage loads the data of symbol cycle c.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - Stage
     - Place
     - Loads at edge
     - Contents
   * - F1
     - top, rows under the symbol pins
     - c
     - input register, 1,280 symbol bits and ``sym_valid`` gated by ``rst_n``
   * - F2
     - top, south rows of the upper band
     - c+1
     - relay, one group per tile, idle cycles zeroed
   * - F3
     - top, fence in the feeder strip above each tile
     - c+2
     - relay driving the tile's north pins
   * - T1
     - tile, north rows
     - c+3
     - tile input register, in lane columns
   * - T2
     - tile
     - c+4
     - the cycle before T1, so that lane 19 sees lane 0 of the next cycle
   * - A
     - tile
     - c+5
     - tap terms and carry-save compression
   * - B
     - tile, south rows
     - c+6
     - carry-propagate add, rounding, saturation, output register

Symbols presented in cycle c leave as codes in cycle c+7 on every pin. The
requirement allows 8 cycles. We keep the eighth in reserve. The adder meets
timing in the routed tile, and the feed crossing met it after the top's first
global route.

The cycle number counts presentation cycles at ``sym_data`` modulo 512, from
0 in the first cycle in which ``rst_n`` is sampled high after a reset. The
memory controller counts ``bc_tag`` from the same origin. That is why
``rst_n`` is synchronous to ``clk`` and has no synchronizer. A synchronizer
would release the reset one edge early or late at random, and every tag would
then name the wrong cycle (DR-3).


Units
=====

Tile lane datapath
------------------

``txeq_lane`` is instantiated once per lane, 80 times in a tile. It holds
stages A and B for one code. Every tap term is a coefficient times -1, 0 or
+1, or times a transition of -2 to +2, so stage A needs only shifts,
negations and a carry-save tree, with no multiplier. Stage B does the final
add, rounding, the offset of 32 and saturation, and ends in the output
register that drives the lane's six code pins.

Tile input and window
---------------------

``txeq_tile_input`` holds T1, T2 and the last three symbols of each pin from
the cycle before T2, which lanes 0 to 2 need. It also drives and receives the
neighbour windows. A window is one pin's 20 T2 symbols and the last symbol of
the cycle before, which is enough for that pin's 20 transitions. Each tile
sends its local pin 0 window out of its west edge and its pin 3 window out of
its east edge, straight from flops, and takes its neighbours' windows into
stage A. The top ties the west input of tile 0 and the east input of tile 7
to zero.

Tile coefficients
-----------------

``txeq_tile_coef`` holds 4 pins x 7 taps x 7 bits, which is 196 flops. A row
from the coefficient bus is registered once at the tile's edge and written
into its pin's coefficient register at the next edge. Every coefficient fans
out to the 20 lanes of its pin.

Feeders
-------

``txeq_feeder`` holds F1, F2 and F3. F1 sits under the symbol pins on the
north edge of the upper band, each register in a column under its own pin.
F2 zeroes idle cycles and sits along the band's south edge in the same
columns. F3 sits in a fence in the feeder strip above its tile. The F2 to F3
hop is the longest wire in the design, about 330 um to tile 7 under the
notch.

Each F2 register has its own strong driver (``BUFx4f``) beside it in the F2
rows, and the receiving buffers stand in the F3 fence. A repeater in the
strip pulled its net back to the few M6 tracks there, which gave detours of
up to 280 um (R3-2), so the repeaters stand in rows of the channels between
the tiles instead, on the net's own M6 row (L2-4). The feed nets and their
cells are kept out of repair. The register's own output net stays free for
the scan chain.

History capture
---------------

``txeq_capture`` records what the LMS engine will later correlate with an
error report. For each even cycle c and each pin, it takes the window
s[n+1] to s[n-3] and the two neighbour transitions at lane n =
``CAPTURE_POS``. The window of cycle c needs lane 0 of cycle c+1 for s[n+1]
of lane 19, so it cannot be written before edge c+2. The capture uses the
``CAPTURE_POS`` value held in cycle c+1 and writes the entry at edge c+2, to
address c[8:1], the address of cycle c itself. Addressing it by the cycle
count at write time would put every entry one slot late (DR-2).

Each pin's entry is exactly 16 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - [2i +: 2], i = 0 to 4
     - s[n+1-i] as a decoded symbol (``00``, ``01`` or ``11``), so s[n+1] at
       [1:0] and s[n-3] at [9:8]
   * - [12:10]
     - t_{p-1}[n], 3-bit two's complement, zero for pin 0
   * - [15:13]
     - t_{p+1}[n], 3-bit two's complement, zero for pin 31

History memory and read register
--------------------------------

``txeq_history`` holds four 256x128 SRAMs behind ``txeq_sram_256x128``. SRAM
m holds pins 8m to 8m+7, pin 8m+i at bits [16i +: 16]. The 256 entries cover
512 cycles, since only even cycles are captured. The SRAMs are written at
even edges and read at odd ones, so their single port has one user in a
cycle. The entry of even cycle c is written at edge c+2, can be read at edges
c+3 to c+513, and is overwritten at edge c+514.

The parity holds except around a core reset, because the cycle count
restarts on ``rst_n`` one edge before the sequencer stops. If a read and a
write do meet, the write wins and the read register keeps its old word. The
report that asked for the read is discarded by the same reset.

The history read register (``hist_word``) is 512 flops. It loads the word
read at ``bc_tag[8:1]`` at the edge after the read and holds it for the
whole sweep, so the SRAM is free again and the sweep never depends on the
SRAM's output staying stable.

Accumulator memory
------------------

``txeq_rf_128x64`` wraps one two-port 128x64 register file, with one row for
each of the 32 pins at each of the four set points. The sequencer owns both
of its ports. After every core reset the sequencer clears all 128 rows, one
a cycle.

LMS engine and sequencer
------------------------

``txeq_lms``, inside ``txeq_ctrl``, takes error reports, runs the sequencer
and holds the core-domain registers and counters. An accepted report waits
in a one-entry holding register with its tag, its error signs, the set point
that was active when it was accepted, and its age. The age is a 10-bit
saturating count that starts from the report's first presentation at the
port, so a report that waited behind a sweep still knows how old it is
(R2-1).

The sequencer runs one job at a time. A job is a report, an AXI register
access, a set point write with its reload of 32 rows, or an AXI access to an
accumulator, which for a row of the active set point includes the reload of
that row. A report job first decides whether the report is usable. A usable
report reads the history at its tag, then steps the 32 rows of its set point,
one a cycle. Each tap k of pin p moves by e_p x sgn(x_k), where e_p is the
pin's error sign (-1, 0 or +1) and x_k is the tap's symbol or transition in
the history entry, and saturates at -256 and +255. The stepped row goes to
the tiles and back into the register file. Each report moves an accumulator
by at most one LSB.

Because one unit owns the register file's ports and the coefficient bus, an
AXI write and an LMS step never meet on one row, and a reload never loses
rows to a sweep (DR-4). A held report always starts before a waiting AXI
job. To keep reports from holding an AXI access off for ever, ``bc_ready``
is low while any AXI access waits for the core or runs in it (R3-1). The
jobs, their priorities and their exact cycles are given in *BUCKIE-TXEQ
interface* (Sequencer).

ECO 1 adds a hold and a rail flag for each pin. A pin whose receiver returns
one error sign for a long time, such as a stuck slicer or a pin still in
training, walks every tap of its row to a rail. In release 1.1 the only
remedy is ``LMS_ENABLE`` = 0, which stops all 32 pins, and nothing tells
software which pin ran away. With ECO 1 a report takes the error sign of a
held pin as 0 where its signs are loaded into the job's shift register
(``job_error``). The held pin's row is then read, stepped by zero and written
back unchanged, and the other pins adapt as before. A pin's rail flag is
sticky. It is set when a report writes back the pin's row with any tap at
-256 or +255, unless the pin is held. The flag is decided on the write-back
register (``row_q``, row address ``write_row_q``) rather than in the step
logic, so that its logic starts at registers that the routed top already has
(E2). Both live in the core domain and are reset only by ``rst_n``. Every
access to them is a one-cycle register job, so the hold mask is constant
during a sweep and a flag is never set and cleared in the same cycle. A hold
write or a rail clear acts from the first report job that starts after its
own job (E1). The registers and their timing are given in *BUCKIE-TXEQ
interface* (Registers).

Coefficient bus
---------------

``txeq_coef_bus`` carries one row a cycle from the sequencer's write-back
register through relay 1 and relay 2 to the tiles. Relay 1 sits in the F2
fence, and each of its registers has its own ``BUFx4f`` driver there, like
F2. Relay 2 has one copy per tile, placed in the F3 fence above it, and its
valid is set only in the copy of the tile that owns the pin. Behind the
relays come the tile's input register and its coefficient register. The path
has a fixed depth of four registers after the write-back register, so each
row has an exact effect cycle, the first symbol cycle whose codes use it.

Registers and AXI slave
-----------------------

``txeq_axi`` is the AXI4-Lite slave on ``aclk``. It serves one access at a
time. The constant registers ``ID`` and ``PARAMS`` live in the AXI domain and
answer at once. The registers that steer the datapath (``CAPTURE_POS``,
``SETPOINT``, ``LMS_ENABLE``), the counters and the accumulator window live
in the core domain, and every access to them is a sequencer job. The
core-domain registers are reset only by ``rst_n``, so an AXI reset never
changes the codes (DR-6).

ECO 1 adds ``LMS_HOLD`` and ``RAIL`` at 0x040 to 0x04C, each in two words
of 16 pins, and widens the write path to 16 bits for them. The AXI
request register (``request_data``), the sequencer's copy (``latched_data``)
and the register write mux (``current_data``) carry 9, 9 and 5 bits in release
1.1 and 16 bits each in ECO 1 (E3).

Reset and clock control
-----------------------

``txeq_reset`` registers ``rst_n`` once for the top's own state and once
more for the relay to the tiles, and each tile registers its ``rst_n`` port
once more. The cycle count (``pc``) and the valid bit of F1 act on the
``rst_n`` port itself, so that the count reads 0 in the first cycle in which
``rst_n`` is sampled high. ``txeq_clock_gate`` wraps the integrated clock
gate that makes ``aclk`` from ``clk`` and ``aclk_en``.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 24 8 20

   * - Use
     - Macro
     - Size and ports
     - Count
     - Wrapper
   * - history
     - ``fakeram_256x128``
     - 16.72 x 84 um, one port, pins on one long edge on M4
     - 4
     - ``txeq_sram_256x128``
   * - accumulators
     - ``fakeregfile_128x64``
     - 8.36 x 33.6 um, one read and one write port
     - 1
     - ``txeq_rf_128x64``

We write our own simulation models of both macros and keep them behind the
wrappers. The platform's model of the 256x128 ORs every write into the old
word. Once the history wraps, +1 and -1 both read back as -1, and in
four-state simulation every zero bit reads X, so every LMS step after cycle
512 would be wrong (DR-1). The platform's model of the register file has a
single combined port, while its LEF has separate read and write ports. Our
models have the LEF's pins and a plain read and write.

Both macros have only a typical timing view. Their delays therefore carry
twice the usual derate (0.90 early and 1.10 late), and every figure that
rests on them is an estimate.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port
     - 941 ps
     - everything except the register block
   * - ``aclk``
     - generated on the output of the clock gate that ``aclk_en`` opens
     - 1,882 ps
     - AXI4-Lite slave

``aclk_en`` carries the AXI clock's phase across the boundary from the clock
generation block in the notch. It is high in the ``clk`` cycle before each
rising edge of ``aclk``, never in two cycles in a row, and it alternates in
every cycle in which ``rst_n`` is low. At other times it normally alternates
and may pause. Because ``aclk`` is a generated clock of ``clk``, both share
one tree and every path between them is timed like any other. The design has
no clock-domain crossing. The constraints describe ``aclk`` with the edges 1,
2 and 5 of ``clk``. That is a divide by two which keeps the
real high phase of ``clk``, as the gate passes one whole ``clk`` pulse.

Both resets are synchronous and active low, and each is released on an edge
of its own clock. They are synchronous because no ASAP7 scan flop has an
asynchronous reset, and because the controller must know exactly which cycle
is cycle 0. While a reset is held, the ports behind it accept nothing. The
back-channel stops with ``rst_n`` and the AXI4-Lite handshake stops with
``s_axi_aresetn``.

Core reset
----------

``rst_n`` resets the core domain and, through the reset pipeline, the tiles.
On its own it restarts the cycle count, empties the tiles so that every code
reads 32, clears the holding register and the sequencer, and returns
``LMS_ENABLE``, ``SETPOINT``, ``CAPTURE_POS``, the counters and, from ECO 1
on, ``LMS_HOLD`` and ``RAIL`` to zero. After release, the sequencer clears
the 128 accumulator rows. The back-channel stays closed until the clear is
done and every history entry has been written once. The AXI handshake state
is left alone. AXI accesses to core
registers and accumulators complete at once with SLVERR and no effect until
the clear is done, so a write can never be accepted and then wiped by the
clear (DR-5).

The reset reaches the state in three steps. Let j be the first edge that
samples ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Reset
   * - j
     - the cycle count and the valid bit of F1, straight from the port
   * - j+1
     - the rest of the top's core-domain state, through the reset input
       register
   * - j+3
     - every tile flop, through the relay and the tile's own reset register

``rst_n`` must be low for at least 8 cycles. Behind the sequencer the
coefficient path holds four registers (the write-back register, two relays
and the tile's input register), and the relays need not be reset. The tiles
see the reset three edges late. Eight cycles cover those 3 + 4 stages with
one to spare, so that any row in flight, or random state after power-up,
drains into tiles that are still in reset. Since ``aclk_en`` alternates
while ``rst_n`` is low, they also give the register block at least two
``aclk`` edges in the reset.

AXI reset
---------

``s_axi_aresetn`` on its own clears only the AXI handshake state, which is
the slave's state machine, its ready and valid outputs and the request it
holds. The codes, ``bc_ready``, the accumulators and the core registers go
on unchanged. An access that the slave has already accepted still completes
in the core, because the core latches every accepted request at the first
``clk`` edge after acceptance. Its response is dropped, and the slave keeps
its ready outputs low after the reset until the core has finished that
access or a core reset has discarded it, so the old access can never
complete a new one (R2-3).

The core-side request register is therefore reset by ``rst_n`` alone. The
first fix of DR-5 had it reset by either reset, and that version is what let
an old access complete a new one.

``s_axi_aresetn`` must be low for at least 2 ``aclk`` cycles. One edge
clears every register of the slave. The second gives a master that is reset
by the same signal an edge to bring its valid outputs low, so the slave's
first sample after the reset sees the master's reset state.


Modes and scan
==============

The design has two modes. In ``func``, ``clk`` runs at 941 ps, ``aclk`` at
half that rate, and ``scan_en`` is low. In ``shift``, every clock runs at
5 ns, ``scan_en`` is high and the clock gate is forced open by its test
enable.

Every flop is on a scan chain, and no chain has more than 400 flops. Each
chain has its own pair of top-level ``scan_in`` and ``scan_out`` ports. In
the RTL the scan inputs are unused and the scan outputs are tied to 0. The
flow swaps every flop for the scan flop of the same threshold voltage
(``SDFHx``) and stitches the chains on the placed design. ``SDFHx`` has only
a ``QN`` output, so a chain inverts at every flop.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 20 44

   * - Level
     - Chains
     - Flops
     - Flops per chain
     - Top-level ports
   * - each tile
     - 8
     - 2,753
     - 344 or 345
     - ``scan_in[16+8k +: 8]`` and ``scan_out[16+8k +: 8]`` for tile k
   * - top
     - 16
     - 5,892
     - about 368
     - ``scan_in[15:0]`` and ``scan_out[15:0]``

The top needs 16 chains because F1, F2, F3 and the history read register
alone hold 1,281 + 1,280 + 1,280 + 512 = 4,353 flops, and twelve chains of
400 could not take the top's whole count (DR-11). The plan aimed at chains
of at most 320 flops. Synthesis gave 5,892 flops, which makes the chains
about 368 long, still under the limit of 400. A full load of the longest
chain takes 400 x 5 ns = 2 us at most.

ECO 1 adds 78 flops to the top, 5,970 in all. They are the 32 hold bits, the
32 rail flags and seven more bits in each of ``request_data`` and
``latched_data``. The ECO stitches each new flop into a nearby chain of the
top.


Floorplan and clocking
======================

Outline
-------

The outline is an L, notched at the north-east corner for the PHY's clock
generation block. The foot runs the full width of the block along the south
edge and holds the eight tiles in pin order, tile 0 at the west end, with
the feeder strip above them. The upper band stands on the foot at the west
end and holds the SRAMs and most of the top's logic. The notch is the rest
of the space above the foot. Coordinates below are in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Size (um)
     - Holds
   * - tile
     - 52.92 x 106.65
     - 80 lane columns, coefficient registers, scan logic
   * - foot
     - 440.208 x 116.37 of core, y = 0.54 to 116.91
     - five rows of code port buffers, the eight tiles from y = 2.16,
       seven channels of 2.376 um, the feeder strip
   * - feeder strip
     - 8.1 high (30 rows), y = 108.81 to 116.91
     - F3 and relay 2 in fences above each tile, tracks under the notch
   * - upper band
     - 136.512 x 104.22, from x = 1.08 and y = 116.91
     - F1, F2, relay 1, four SRAMs, the register file, capture, LMS and
       AXI logic
   * - notch
     - 304.776 x 105.3, from (137.592, 116.91)
     - nothing of the block. It has no rows and a placement blockage, and
       M1 to M7 are blocked in it
   * - die
     - 442.368 x 222.21 bounding box (98,299 um2)
     - 66,206 um2 inside the L, of which 65,454 um2 is core

Ports
-----

The symbols, ``rst_n`` and AXI4-Lite enter on the band's north edge, which
is the only north edge left by the notch. Each tile's 160 symbol bits take an
eighth of the west 123.6 um of that edge, in bit order, so that they enter
above the path to the tile's F3. ``rst_n`` and the AXI ports take the last
14 um at the east end. The back-channel and the scan ports are on the west
edge above the tiles. ``clk`` and ``aclk_en`` come in on M4 at the foot of
the band's east edge (y = 118.956 and 117.42), facing the clock generation
block in the notch and next to the strip, where the clock trunk to the tiles
starts. The codes leave on the south edge straight under the tiles' code
pins, on the same layer, in serializer order, each through a buffer in the
rows under the tiles. No other pin faces the notch, and the
die's east edge has none.

Tiles
-----

The tiles use M1 to M5 and are tall and narrow, because the top can route
over them only on M6 and M7. Inside a tile each lane owns one column, 80 in
serializer order (pin-major, lane 0 west), each 0.648 um wide, which is 12
placement sites and 18 M3 tracks. A scan flop (``SDFHx1``) is 1.35 um wide
and does not fit in a column, so a register counts as in its column when its
centre is, and neighbouring lanes' registers take a three-row interleave
(DR-8). Lane L uses only the rows whose index is L mod 3.

A placement script fixes the 2,480 T1, T2, stage A and output registers in
their columns before global placement, and they stay there through routing
and ECOs. The output registers take the 22 rows of the bottom 6 um, stage A
starts at row 45, and T1 and T2 take the top rows under the symbol pins. The
farthest output register is 5.21 um from its code port. Taps are moved into
the gaps that the interleave leaves, so no lane register has to leave its
column for a tap.

The tile's pins are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Pins
     - Layer
     - Place
   * - ``sym_data``
     - M3
     - north edge, two bits over each lane column
   * - ``code_data``
     - M3
     - south edge, six bits under each lane column, 108 nm apart, in
       serializer order
   * - ``clk``, ``rst_n``, ``scan_en``, ``coef_*``
     - M3
     - north edge, on the middle track of columns that carry no scan port
   * - ``scan_in[i]``, ``scan_out[i]``
     - M3
     - north edge, at the two ends of the strip of columns 10i to 10i+9
       that chain i is stitched in
   * - ``nbr_*``
     - M4
     - side edges from 6 um below the top, each east pin at the height of
       its west twin, so the channel between two tiles needs no jog
   * - VDD, VSS
     - M5
     - straps over the full height, which serve as the supply pins

Upper band
----------

F1 takes 9.18 um (34 rows) along the band's north edge, under the symbol
pins and above the SRAMs. The 1,281 symbol pins stand in bit order, evenly
over the M5 tracks that the core grid's straps leave free (one every 1.75
tracks). Every F1 register is fixed before placement in a column of 27 sites
under its own pin, about 15 to a column, filling the column from its south
row up (``flow/txeq/feeder_columns.tcl``). F1 has no fence, so that the
symbol ports' own buffers stay under their pins and the hold cells behind
them stay beside their registers (R4-2, L2-2). The four SRAMs stand upright in two mirrored pairs
(``MY`` then ``R0``) at y = 126.864, with 1.08 um of rows above and below
them. Each pair has its pin edges facing a channel of 18.144 um, which holds
the capture and LMS logic close to the back-channel on the west edge. The
SRAMs sit at x = 1.08, 35.944, 53.096 and 87.96. The register file stands in
``R0`` at (117.072, 177.264), east of the second pair, with 12.1 um of logic
on either side. F2 and relay 1 of the coefficient bus take the 8.64 um
(32 rows) along the band's south edge, where the feed to the tiles begins.
Each F2 register stands in the column of its F1 register, filling it from
the fence's north row down, so that the F1 outputs run straight south over
the SRAMs. The rows also hold the feed drivers, at 63% in all.

Every macro is placed on a grid of 0.432 um, which is common to the sites
and to the M3, M4 and M5 tracks. The tiles' own tracks therefore run on into
the top, and the code ports line up with the tiles' pins. The tiles stand on
a pitch of 55.296 um from x = 1.296 and y = 2.16.

Feed and routing
----------------

The symbol feed and relay 1 of the coefficient bus run from the F2 fence
east over the tiles on M6 and down to the F3 fences, 2.7 um high and 2.16 um
above each tile. The longest feed net reaches tile 7, about 330 um from F2.
The top routes on M1 to M7 and crosses the tiles on M6 (horizontal) and M7
(vertical).

Each of the seven channels between the tiles holds 395 rows of 40 sites with
a tap at each end, two sites clear of either tile. Every feed net is given a
row: the nets of tiles 1 to 3 the rows under the strip, then the
coefficient nets, then tiles 4 to 7 further down, about three nets a row.
It takes a ``BUFx6f`` repeater in the channel west of its tile, and in every
second channel westwards while the stretch back to F2 is over 100 um, never
less than 30 um east of its F2 register. A stretch is then at most about
170 um of wire with its climb. A coefficient net takes a repeater in every
second channel, which also drives the receivers of the two tiles beside it.
The nets of tile 0 run straight down into its F3 fence. A channel row holds
three repeaters at most, since each takes a net down from M6 and one back
up (2,444 repeaters, 640 in channel 2, where tiles 3, 5, 6 and 7 meet). The core reaches 1.62 um below the tiles, and
five rows there hold one BUFx2 for each code port, placed under the tile's
code pin and the port, which share an M3 track. Consecutive pins take
consecutive rows, so buffers in a row stand 0.54 um apart. The row next to
the tiles stays empty, because its upper rail would lie on the tiles' edge,
where the grid puts no vias (R4-3).

Supply
------

Each tile has M1 and M2 rails along its rows and VDD and VSS straps on M5
over its full height. The top has M1 and M2 rails and M5 straps every
4.608 um, a twelfth of the tile pitch, so that a strap pair runs down the
middle of every channel between the tiles, and a mesh over the whole L of M6 (0.288 um
straps every 5.4 um) and M7 (0.544 um straps every 10.8 um). The M6 to M7
vias use a cut pitch of 0.078 um, because the default arrays put the cuts
closer than the rules allow. The M6 straps land on the tiles' M5 straps
(4,480 vias in all). Over the SRAMs an M5 grid every 2.7 um crosses their M4
supply straps. Its halo of 1.08 um is kept on the pin edges only, so that
the rows above and below the SRAMs keep the core grid's straps and vias
(L2-5). An M5 obstruction one track wide over the register file's pin
column makes the router enter every pin on M4 from the west, since a via
onto a pin needs M4 beyond the pin's end, where the abstract's supply straps
begin 24 nm away (L2-3). The M7 straps are the top's supply pins.

Clock tree
----------

The top's tree drives its own flops, the SRAM clock pins and the clock pins of
the eight tiles. The tiles' pins hang on a trunk of their own: four low-Vt
buffers from the clock port along the strip, to its middle and then to the
middle of each half of the row of tiles (R4-1). The tree builder balances
the top's registers against that trunk and the tile's internal insertion
delay as the tile's timing view gives it, so that the top's flops and the
tiles' registers see the clock at the same time. At SS the top's registers
see the clock at about 437 ps. Each SRAM and
register file clock pin gets a leaf buffer of its own beside it, driven like
the leaf of the nearest register, so the macros arrive with the registers
around them (R4-4). The trunks above the leaves are routed on M5 to M7. F3 to T1 is a path
of a few microns. If the tiles were clocked 85 ps after the top's flops,
hold would fail at FF by about 45 ps on all 1,280 symbol bits (DR-12). Flat
timing across both levels checks this path. ``aclk`` is a branch of the same
tree behind the clock gate.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Tile clock tree
     - SS
     - TT
     - FF
   * - tile, insertion delay (mean arrival)
     - 233 ps
     - 165 ps
     - 126 ps
   * - top's registers, mean arrival from ``clk``
     - 437 ps
     - 307 ps
     - 233 ps

The tile's skew is 21 ps and the top's 26 ps, by sign-off's clocks check of
runs tile_signoff_3 and top_signoff_4. The tile's tree is built on M5 and its
timing views carry its insertion delay.


Sizes and margins
=================

Utilization is measured by our own script. For the tile it is cell area over
core area. For the top it is the area of its own cells and SRAMs over the
L's core, less the tile footprints and channels.

Tile
----

The width comes from the lane columns, 80 x 0.648 um = 51.84 um. The core
adds 0.54 um (10 sites) on each side, because a flop centred in lane 0 or 79
overhangs its column by 0.35 um and the end cap takes 0.108 um. That makes
52.92 um.

The height comes from the cell area after the scan swap, 3,253 um2, at the
starting utilization of 58%. That needs 3,253 / (0.58 x 52.92) = 105.98 um,
which rounds up to 393 rows of 0.27 um, or 106.11 um. One row of margin
above and below keeps the rails inside the die, so the tile is 106.65 um
high. The output registers (480 scan flops, 648 um of row length) fill a
little over half of the 22 rows in the bottom 6 um.

Foot
----

The tiles stand on a pitch of 55.296 um, the tile's width plus a channel of
at least 2 um, rounded up to the 0.432 um grid. The channel is then
2.376 um. With a margin of 1.08 um on either side (the west one rounded up to
1.296 um by the grid) the die is 1.296 + 7 x 55.296 + 52.92 + 1.08 =
442.368 um wide.

The tiles take y = 2.16 to 108.81. Under them, from y = 0.54, six rows of
core hold the code port buffers in five of them (3,840 x 0.27 um of row
length in 5 x 440 um, 47%). The strip above the tiles is 8.1 um (30 rows),
enough for the F3 fences and the tracks of the other nets that run east
under the notch, so the foot ends at y = 116.91.

Band
----

The band's height comes from its rows and macros, 8.64 um of F2 rows, the
84 um SRAMs with 1.08 um of rows above and below, and 9.18 um of F1 rows.
That is 103.98 um, rounded up to 386 rows, or 104.22 um. F1 had 5.94 um at
first and 7.02 um later. The hold cells of 1,281 inputs did not fit beside
their registers in either (runs top_route_1, top_route_2 and top_route_8).

Its width is the larger of what the area and the macros need.

* At 52%, the top's cells (3,030 um2 after the scan swap) and the SRAMs
  (5,899 um2) need 17,171 um2 of free area. The foot leaves 3,589 um2 free
  around the tiles, so the band would need (17,171 - 3,589) / 104.22 =
  130.3 um.
* The macros need two mirrored pairs of 16.72 + 18.144 + 16.72 um, a
  0.432 um gap, 12.1 um of logic, the 8.36 um register file and 12.1 um of
  logic, which is 136.2 um.

The macros set the width, 136.512 um on the grid. A band of 125 x 92 um, as
first considered, would leave almost no room for cells once the SRAMs were
in (DR-10).

Top utilization
---------------

The L's core is 65,454 um2. The tiles take 8 x 52.92 x 106.65 = 45,151 um2
and the channels 7 x 2.376 x 106.65 = 1,774 um2, which leaves 18,529 um2 for
the top. Its cells and SRAMs (8,926 um2 after the scan swap) fill 48.2% of
that at the floorplan. After the first global placement, before any repair,
they fill 58.1% (10,763 um2), since the feed's 2,444 repeaters, its drivers
and receivers are placed before it and the timing-driven placement buffers
long nets. The routed top's cells and SRAMs (11,524 um2) fill 62.2%. The
tile is measured the same way: 57.9% at the floorplan and 59.9% after the
first global placement. Both figures come from ``make check``, which reads
the database that placement saves right after its first global placement.

The L covers 66,206 um2 against the plan's 57,800 um2, because the tiles came
out 106.65 um high instead of the planned 91.8 um.

North edge
----------

The symbol part of the band's north edge is 123.6 um long and carries 1,281
pins. At the M5 pitch of 48 nm it has about 2,575 slots, so the pins take
about half of them, on M5 and M7. Pins may stand on neighbouring tracks.
``rst_n`` and the 113 AXI4-Lite pins take the remaining 14 um.

Track budget at the band's east edge
------------------------------------

About 1,083 nets cross the band's east edge (x = 137.592) to reach the tiles
under the notch. They are the symbols of the tiles east of the edge, the
coefficient bus, the tiles' scan ports and the tiles' reset. From y = 2.16 to
116.91, M6 at a pitch of 64 nm has 1,793 tracks. The mesh's M6 straps cover
274 of them, which leaves 1,519 free, so the cut is at 71% of its tracks.
With the 69 um tiles that were first considered the same cut reached 95%
(DR-9). We keep this budget for every cut.

The first global route of the top had no overflow. Of the crossings at this
edge, 813 were on M6, 173 on the strip's M2 and 161 on its M4.

Static IR drop
--------------

The limit is 3% of the supply per rail. A tile's drop and the top's drop add,
because the tile's current enters through the top's mesh, so the limit is split
between the levels:

=============================================  ==========  ===============
Share                                          Limit       At 0.70 V
=============================================  ==========  ===============
Top, from its supply to the tiles' straps      2.25%       15.75 mV
Tile, from its M5 straps to its cells          0.75%       5.25 mV
Sum, the requirement                           3%          21 mV
=============================================  ==========  ===============

The top's share is the larger because its current runs the length of the M7
and M6 mesh from the chip's straps, while a tile's cells sit at most 2.7 um
from a tile strap. The top's analysis loads
the SRAMs at an estimated 3 mW for each 256x128 and 1.5 mW for the 128x64,
13.5 mW in all. It loads each tile instance with that tile's own sign-off
power, because the tiles' current flows through the top's M6 and M7 mesh
(R2-2). This is the default of the sign-off command for a hardened block.

The top's analysis feeds the M7 mesh where the chip's M8 straps cross it,
every 21.6 um. A rough estimate at that pitch gave 1.21% in the top's cells,
against 4.6% with feed points every 43 um. This estimate is not a sign-off
figure. The chip must therefore run M8 straps over the block at a pitch of
21.6 um or closer (see *BUCKIE-TXEQ integration notes*, Supply).

Threshold voltage
-----------------

SLVT cells may be at most 25% of the cells at each level, counted by our own
script. The routed tile has 11.1%, the top's synthesized logic 1.6% and the
routed top 2.4%.

Latency
-------

The pipeline has seven stages from F1 to B, 6.59 ns, against the limit of
8 cycles (7.53 ns).

Report rate
-----------

An applied report occupies the sequencer for 35 cycles (the history read,
then one row a cycle for 32 pins through the write-back), and a report job
starts only in an odd cycle, so a new report job can start at most every 36
cycles. At the specified rate of one report every 64 cycles, that leaves 28
cycles for AXI jobs between sweeps.

Since ``bc_ready`` is low while an AXI access waits, at most the running
sweep and one held report can start before it. An AXI access therefore waits
at most about 71 core cycles for the sequencer, whatever the report rate.

Measured figures
----------------

The testbench's sustained workload prints ``FIGURE symbols_per_cycle``,
``FIGURE latency_cycles`` and ``FIGURE report_interval_cycles``. The top's
limits hold them to at least 640, at most 8 and at most 64.


Synthesized sizes
=================

Synthesis and layout gave the following sizes with ``POST_TAPS`` = 3.
Synthesis runs at SS. Areas after the scan swap count every flop as
``SDFHx``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Planned
     - Measured
   * - ``POST_TAPS``
     - 2
     - 3
   * - tile cells, synthesized
     - 25,000
     - 21,793
   * - tile flops
     - 2,800
     - 2,753
   * - tile cell area, synthesized
     - 2,750 um2
     - 3,052 um2, 3,253 um2 after the scan swap
   * - tile cells, placed
     -
     - 24,664
   * - tile cells, routed
     -
     - 21,785 logic cells, 25,439 with fill and taps
   * - tile cell area, routed
     -
     - 3,537 um2
   * - tile utilization, routed
     - 58% at the start
     - 63.0%
   * - tile SLVT share, routed
     - at most 25%
     - 11.1%
   * - top cells of its own, synthesized
     - 14,000
     - 16,647
   * - top flops
     - 5,000
     - 5,892
   * - top cell area of its own
     - 2,700 um2
     - 3,030 um2 after the scan swap
   * - top SLVT share, synthesized
     - at most 25%
     - 1.6%
   * - SRAM area
     - 5,899 um2
     - 5,899 um2
   * - top SLVT share, routed
     - at most 25%
     - 2.4%
   * - top utilization
     - 52% at the start
     - 48.2% at the floorplan, 58.1% after global placement, 62.2% routed

The sizes are those of release 1.1. ECO 1 adds 78 flops and their logic to
the top (see Modes and scan) and leaves the tile as it is.


RTL freeze
==========

The RTL is frozen. The files in ``rtl/`` and the memory models in
``models/`` stay as they are at commit ``4fe58fe``, their last change. The
whole sign-off runs of both levels called for no change to them: every miss
of the top is in the layout, and the tile's surviving mutants were caught by
a testbench of the tile's own rather than by a change to the design (R4-5).
From here on a change to the RTL is an ECO, with its patch in ``eco/``.

The outline is the L of the floorplan above: a bounding box of
442.368 x 222.21 um (98,299 um2, sign-off's ``die_area_um2``), less the
notch of 304.776 x 105.3 um at the north-east corner from (137.592, 116.91).
The L covers 66,206 um2.


Sign-off status
===============

Release 1.1 is commit ``621958f``, with the RTL frozen at commit ``4fe58fe``
(RTL freeze, above); its build inputs are those of commit ``5e6e4be``, whose
clean build wrote the record. A clean checkout of ``621958f`` with an empty
build folder was built by ``make signoff SIGNOFF_ARGS=--release``, which passed
every step, and the release runs of both levels end ``SIGNOFF PASS`` (runs
tile_release_3, 29 checks, and top_release_3, 31 checks;
``runs/release_1_1.rst``), with the figures of the record runs tile_signoff_4
and top_signoff_5. The tile passes with setup slack of
+41.7 ps at SS, hold slack of +10.7 ps at FF, 20.9 mW on the tile bench's
workload and an IR drop of 0.21%. The top passes, reading that tile's GDS, LEF
and views, with setup slack of +37.6 ps at SS, hold slack of +10.0 ps at
FF, no pin over a slew or load limit, a clean route, LVS and DRC, 241.3 mW
and a static drop of 1.88% on the worse rail. Release 1.0 (commit ``ed2283d``) is
superseded. The layout changes that closed the top are in
``runs/top_route_7.rst`` and rows L2-1 to L2-10 of *BUCKIE-TXEQ design
review*; those of release 1.1 in rows L3-1 to L3-6.

Flat timing of the top with the tiles' netlists and the flow's own
parasitics meets requirement 6: +34.1 ps of setup at SS, +10.7 ps of hold at
FF in func and +9.0 ps in shift, +22.4 ps on F3 to T1 and +95.9 / +108.3 ps on
the neighbour paths. The project's model checks pass on both levels' timing
views at SS, TT and FF; the tile's worst figure is 3.8 ps optimistic, within
the tolerance of 5 ps or 3% (runs model_writer_probe_1 and
tile_model_check_2).


ECO 1
=====

ECO 1 adds the per-pin ``LMS_HOLD`` and ``RAIL`` registers (see LMS engine
and sequencer) to release 1.1. It is built as a functional ECO on release
1.1's routed top, and the tiles stay those of release 1.1. The released RTL,
testbench and constraints stay frozen. The ECO's change to the RTL is the
patch ``eco/rtl.patch``, and its change to the testbench and the reference
model is ``eco/bench.patch``. ``make LEVEL=txeq_eco1 eco1`` applies
the patches to a copy of the sources, synthesizes the copy and patches the
routed top with ``flow/eco/eco1.tcl``. The script brings in the changed cones
of the new netlist, cut at the registers and nets that the routed top already
has, places the new cells beside their loads with every released cell
locked, and stitches the new flops into the chains. It then repairs timing
and routes only what changed (E2). Sign-off of the ECO'd top reads
``signoff/txeq_eco1.toml``, which keeps the top's limits. The estimate of the
change and the ECO's runs are recorded in ``runs/eco1_1.rst``.

The documents are not build inputs, so they describe release 1.1 and ECO 1
side by side, and only the changes to the RTL, the testbench and the model
are patches (E4).
