=====================
BUCKIE-TXEQ interface
=====================

``txeq`` takes 640 PAM3 symbols in every cycle and drives 640 six-bit driver
codes seven cycles later, on every pin and without a gap. Beside this
datapath it has a back-channel that brings error reports from the memory
device, an AXI4-Lite slave for control and for the coefficient accumulators,
a core reset and the clock inputs. ``txeq_tile`` is the hardened tile, placed
eight times inside ``txeq``. Symbols, codes, coefficients and accumulators
use the formats of *BUCKIE-TXEQ specification* (Formats).


Time base
=========

Every signal is sampled at rising edges of ``clk``. Edge k ends cycle k. The
value of a signal in cycle k is the value sampled at edge k, and a register
loaded at edge k shows its new value in cycle k+1.

Cycle 0 is the first cycle in which ``rst_n`` is sampled high after it was
sampled low, and cycle numbers count from the latest cycle 0. The
presentation count of cycle k is pc(k) = k mod 512. The memory controller
counts ``bc_tag`` on the same origin.

Every rising edge of ``aclk`` is a rising edge of ``clk``. ``aclk`` rises at
edge k exactly when ``aclk_en`` is high in cycle k, so AXI events are
numbered in ``clk`` cycles as well. ``aclk_en`` is never high in two
cycles in a row, and it alternates in every cycle in which ``rst_n`` is low.
At other times it normally alternates, giving ``aclk`` a period of 1,882 ps,
and may pause. Which parity of the cycle count the ``aclk`` edges fall on is
set by ``aclk_en`` and is free.


Ports of txeq
=============

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers. The minimum is 0 ps for every port. Budgets marked
(p) are the project's own choice, explained below the table. The others are
the specification's limits. Budgets are for ``func`` unless the clock column
says ``shift``. Every output except ``scan_out`` is driven from a flop, and
no path runs from an input to an output without one.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 941 ps
   * - ``aclk_en``
     - in
     - 1
     - clk
     - in 470 ps (p)
     - high in the cycle before each rising edge of ``aclk``
   * - ``rst_n``
     - in
     - 1
     - clk
     - in 425 ps (p)
     - core reset, synchronous, active low
   * - ``sym_valid``
     - in
     - 1
     - clk
     - in 425 ps
     - symbols valid. When low, the cycle's symbols are all zero
   * - ``sym_data``
     - in
     - 1280
     - clk
     - in 425 ps
     - lane j of pin p at ``[2*(20*p+j) +: 2]``, lane 0 earliest
   * - ``code_data``
     - out
     - 3840
     - clk
     - out 360 ps
     - lane j of pin p at ``[6*(20*p+j) +: 6]``, in serializer order
   * - ``bc_valid``
     - in
     - 1
     - clk
     - in 380 ps
     - an error report is presented
   * - ``bc_ready``
     - out
     - 1
     - clk
     - out 380 ps (p)
     - the block can accept a report, from a flop
   * - ``bc_tag``
     - in
     - 9
     - clk
     - in 380 ps
     - presentation count of the cycle the report measured
   * - ``bc_error``
     - in
     - 64
     - clk
     - in 380 ps
     - error sign of pin p at ``[2*p +: 2]``, coded as a symbol
   * - ``s_axi_aresetn``
     - in
     - 1
     - aclk
     - in 940 ps
     - AXI reset, synchronous, active low
   * - ``s_axi_awvalid``, ``s_axi_awaddr``, ``s_axi_awprot``
     - in
     - 1, 12, 3
     - aclk
     - in 940 ps
     - write address. ``s_axi_awprot`` is ignored
   * - ``s_axi_awready``
     - out
     - 1
     - aclk
     - out 940 ps (p)
     - write address accepted
   * - ``s_axi_wvalid``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 1, 32, 4
     - aclk
     - in 940 ps
     - write data
   * - ``s_axi_wready``
     - out
     - 1
     - aclk
     - out 940 ps (p)
     - write data accepted
   * - ``s_axi_bvalid``, ``s_axi_bresp``
     - out
     - 1, 2
     - aclk
     - out 940 ps (p)
     - write response, ``00`` OKAY or ``10`` SLVERR
   * - ``s_axi_bready``
     - in
     - 1
     - aclk
     - in 940 ps
     - write response taken
   * - ``s_axi_arvalid``, ``s_axi_araddr``, ``s_axi_arprot``
     - in
     - 1, 12, 3
     - aclk
     - in 940 ps
     - read address. ``s_axi_arprot`` is ignored
   * - ``s_axi_arready``
     - out
     - 1
     - aclk
     - out 940 ps (p)
     - read address accepted
   * - ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 1, 32, 2
     - aclk
     - out 940 ps (p)
     - read data and response, ``00`` OKAY or ``10`` SLVERR
   * - ``s_axi_rready``
     - in
     - 1
     - aclk
     - in 940 ps
     - read data taken
   * - ``scan_en``
     - in
     - 1
     - shift
     - in 2,500 ps (p)
     - scan shift enable, held low in ``func``
   * - ``scan_in``
     - in
     - 80
     - shift
     - in 2,500 ps (p)
     - chain inputs. Chains 0 to 15 are the top's, chains 16+8k to 23+8k
       are tile k's
   * - ``scan_out``
     - out
     - 80
     - shift
     - out 2,500 ps (p)
     - chain outputs, numbered like ``scan_in``. Tied to 0 in the RTL and
       stitched by the flow

The budgets that the limits leave open are set as follows.

* ``rst_n`` is sent by the memory controller together with the symbols and
  marks its cycle 0, so it has the symbols' budget.
* ``aclk_en`` leaves a ``clk`` register in the clock generation block, which
  abuts the band's east edge. Half the cycle is left to that block and half
  to the gate's enable.
* ``bc_ready`` runs back to the controller along the route of the
  back-channel inputs, so it gets their budget.
* The AXI4-Lite master samples the slave's outputs at the next ``aclk`` edge
  over the same distance that its own outputs travel, so both directions get
  half the ``aclk`` period.
* In ``shift`` the tester drives and samples every port through the chip's
  scan network on the same 5 ns clock, and each side gets half the period.
  In ``func`` the scan ports hold still, so the tester's side gets only
  50 ps and the chains the rest of the cycle.
* Until the neighbouring blocks give their own figures, every input is driven
  by an ASAP7 ``BUFx2`` cell, and ``clk`` by a ``BUFx4``. The code outputs
  carry 1.5 fF, one flop input of the abutting serializer and a few microns
  of wire, and every other output carries 4 fF.


Ports of txeq_tile
==================

Tile k holds pins 4k to 4k+3, and local pin q is pin 4k+q. The tile's
budgets are derived from the top's floorplan. They count from the mean clock
arrival at the tile's registers, which the top's clock tree matches to its
own registers' arrival. The table gives the ``func`` budgets, with the
minimum where it is not 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 7 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - in 20 / 500 ps
     - reset from the top's relay, registered once in the tile
   * - ``sym_data``
     - in
     - 160
     - clk
     - in 20 / 300 ps
     - from the top's F3, local pin q lane j at ``[2*(20*q+j) +: 2]``
   * - ``coef_valid``
     - in
     - 1
     - clk
     - in 20 / 300 ps
     - a coefficient row for this tile in this cycle
   * - ``coef_pin``
     - in
     - 2
     - clk
     - in 20 / 300 ps
     - local pin of the row
   * - ``coef_data``
     - in
     - 49
     - clk
     - in 20 / 300 ps
     - the row, tap k at ``[7*k +: 7]``
   * - ``code_data``
     - out
     - 480
     - clk
     - out 370 ps
     - from the output register, local pin q lane j at
       ``[6*(20*q+j) +: 6]``
   * - ``nbr_west_out``
     - out
     - 42
     - clk
     - out 763 ps
     - local pin 0's window, straight from flops
   * - ``nbr_east_out``
     - out
     - 42
     - clk
     - out 763 ps
     - local pin 3's window, straight from flops
   * - ``nbr_west_in``
     - in
     - 42
     - clk
     - in 170 ps
     - tile k-1's ``nbr_east_out``, zero for tile 0
   * - ``nbr_east_in``
     - in
     - 42
     - clk
     - in 170 ps
     - tile k+1's ``nbr_west_out``, zero for tile 7
   * - ``scan_en``
     - in
     - 1
     - shift
     - in 2,000 ps
     - scan shift enable, held low in ``func``
   * - ``scan_in``
     - in
     - 8
     - shift
     - in 20 / 2,000 ps, in ``func`` 20 / 300 ps
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - out 2,000 ps, in ``func`` 470 ps
     - chain outputs, tied to 0 in the RTL

The budgets follow from where the other end sits.

* F3 and the tile's copy of relay 2 sit in the feeder strip a few microns
  above the tile's north pins. Their clock-to-output at SS is under 100 ps,
  so 300 ps leaves the top about 200 ps for buffering and skew, and the tile
  keeps the rest of the cycle to reach T1 and its coefficient input register.
  The minimum on these inputs and on ``rst_n`` is 20 ps, below the fastest
  scan flop's clock-to-output at FF.
* One relay register in the top drives ``rst_n`` of all eight tiles, a net
  that spans the foot, so the top gets more than half the cycle. The tile
  only has to reach its own reset register.
* The serializers need the codes 360 ps before the edge, and the top adds up
  to 10 ps of wire between the tile's south pins and its own ports.
* A window leaves T2 flops up to one pin group (13 um) from the side edge and
  must reach the side pin 150 ps after the clock (941 - 28 - 763 ps). The
  next tile takes it at 170 ps, after the 2 um channel, and its stage A logic
  then has as long as for the T2 flops of its own far pin group.
* In ``shift`` the tile's chains run to the top's scan ports on its west
  edge, up to about 450 um of buffered wire away, so each side gets 2 ns of
  the 5 ns period. In ``func`` the scan ports keep a budget only so that no
  endpoint is left unconstrained.

Every tile input is driven by a ``BUFx4`` cell and ``clk`` by a ``BUFx8``.
Every tile output carries 4 fF, since the top drives the tile from buffers or
flops no stronger than that and each output sees a few microns of wire and
one gate.

Tile behaviour
--------------

A window is 42 bits. Bits [1:0] hold the pin's last symbol (lane 19) of the
cycle before the one in T2, and bits [2*(j+1) +: 2] hold T2's lane j. Both
windows that a tile receives are for the same symbol cycle as its own T2.

``sym_data`` is loaded into T1 at every edge, and the codes of the symbols on
``sym_data`` in cycle x leave on ``code_data`` in cycle x+4. ``coef_valid``,
``coef_pin`` and ``coef_data`` are loaded into the coefficient input register
at every edge, and a valid row is written into its pin's coefficient register
at the next edge. A row on the coef port in cycle x is therefore used for the
symbols on ``sym_data`` in cycle x and after. When ``rst_n`` is sampled low
at edge y, the tile's own reset register passes it on and every other tile
flop is reset at edge y+1, the output register to code 32 and all others to
zero, so ``code_data`` reads 32 from cycle y+2.

In the top, the symbols of cycle c reach the tile's ``sym_data`` in cycle
c+3, and a row on a tile's coef port in cycle x has effect cycle x-3.


Datapath
========

Symbols presented in cycle c leave as codes in cycle c+7. ``code_data`` in
cycle c+7 holds the codes of stream indices 20c to 20c+19 of every pin.

Every coefficient row has an effect cycle w. The codes of its pin for every
symbol cycle c >= w, on all 20 lanes, use the row until the next row of the
same pin takes effect. The first code that uses the row therefore leaves in
cycle w+7. The sequencer's job table below gives the effect cycle of every
row.

After a core reset every coefficient in the tiles and every accumulator is
zero, so every code is 32 until the first nonzero row takes effect.


History
=======

For every even cycle c the capture takes, for each pin p, the symbols
s_p[n+1], s_p[n] and s_p[n-1] to s_p[n-3], and the transitions
t_{p-1}[n] and t_{p+1}[n], at lane n = ``CAPTURE_POS`` of cycle c, that is
stream index 20c+n. The stream indices cross cycle boundaries in both
directions. The capture of cycle c uses the ``CAPTURE_POS`` value held in
cycle c+1 and is written at edge c+2 to address c[8:1].

The entry of even cycle c can be read at edges c+3 to c+513 and is
overwritten at edge c+514. The word layout is internal and given in the
specification.


Back-channel
============

Handshake and sender rules
--------------------------

A report is accepted at edge a exactly when ``bc_valid``, ``bc_ready`` and
``rst_n`` are all 1 at edge a. The sender must keep to two rules.

* Once ``bc_valid`` is high it stays high, with ``bc_tag`` and ``bc_error``
  stable, until the report is accepted.
* Each report is first presented while its tag is at most 511 cycles old, so
  that (pc - tag) mod 512 at first presentation is its true age.

Age
---

The first presentation f of a report is the first cycle, at or after cycle 0
and after the previous acceptance, in which ``bc_valid`` is sampled high. Its
age at first presentation is age0 = (pc(f) - ``bc_tag``) mod 512, and in any
later cycle k it is age(k) = age0 + (k - f). The block keeps the age in a
10-bit count that saturates at 1023. The age therefore keeps growing while a
report waits at the port behind a sweep, and a report that waited too long is
recognised instead of wrapping to a small age.

Holding register
----------------

An accepted report waits in a one-entry holding register with its tag, its
error signs, its age and the value of ``SETPOINT`` in cycle a. A report
accepted at edge a is held in cycles a+1 to r, where r is the cycle in which
its job starts.

bc_ready
--------

``bc_ready`` is a register. In cycle k (loaded at edge k-1) it is 1 exactly
when all three conditions hold.

1. ``rst_n`` was sampled high at every edge from 0 to k-1, and k >= 516.
2. No report is held. Every report accepted at an edge up to k-1 has had
   its job start at an edge up to k-1.
3. No AXI access waits for the core or runs in it. For an access that
   reaches the core, accepted at ``aclk`` edge E and run as the job q to
   q_end, ``bc_ready`` is 0 in cycles E+2 to max(q+1, q_end).

The first condition keeps reports out until every history entry has been
written since the reset (DR-7). The third covers every access that reaches
the core, not only reloads. A held report always starts before a waiting AXI
job, so reports accepted back to back would otherwise keep an AXI access
waiting without bound (R3-1). With this rule at most the running sweep and
one report accepted at edge E+1 can start before the access, which then
waits at most about 71 cycles for the sequencer.


Sequencer
=========

One sequencer owns the accumulator memory's read and write ports and the
coefficient bus, and runs one job at a time. A job that starts in cycle s
takes its first actions at edge s. The decision in cycle k depends only on
the state during cycle k.

1. If a job occupies cycle k, nothing starts.
2. Otherwise, if a report is held (accepted at an edge up to k-1), its job
   starts if k is odd (r = k). If k is even nothing starts, and a waiting
   AXI request waits as well.
3. Otherwise, if an AXI request is waiting (accepted at ``aclk`` edge E with
   E <= k-1), its job starts (q = k).

No job starts while the core is not ready, because the clear owns the
memory then (see Core reset).

Jobs
----

.. list-table::
   :header-rows: 1
   :widths: 20 12 52 16

   * - Job
     - Occupies
     - What happens
     - Reload boundary
   * - report, dropped
     - r
     - the counter named by the decision below is incremented at edge r
     - unchanged
   * - report, applied
     - r to r+34
     - history read at edge r, ``APPLIED`` incremented at edge r. Pin p's
       stepped row has effect cycle r+2+p and is written back at edge r+3+p.
       From ECO 1 on, that write-back can also set pin p's ``RAIL`` flag
     - unchanged
   * - register read
     - q
     - returns the register's value in cycle q
     - unchanged
   * - ``LMS_ENABLE`` or ``CAPTURE_POS`` write
     - q
     - register loaded at edge q
     - unchanged
   * - ``LMS_HOLD`` or ``RAIL`` write (ECO 1)
     - q
     - ``LMS_HOLD`` loaded at edge q, or the ``RAIL`` flags written with 1
       cleared at edge q
     - unchanged
   * - ``SETPOINT`` write
     - q to q+32
     - ``SETPOINT`` loaded at edge q. Row SP x 32 + p of the new set point
       SP goes to the tiles with effect cycle q+1+p, for p = 0 to 31
     - B = q+32
   * - accumulator read
     - q to q+1
     - row read at edge q, returning its value in cycle q
     - unchanged
   * - accumulator write
     - q to q+2
     - row read at edge q, the tap replaced and the row written back at edge
       q+2. If the row belongs to the active set point, the pin's row goes to
       the tiles with effect cycle q+1
     - B = q+1 if the row is active, else unchanged

After a core reset there is no reload boundary until the first reload.

For example, a ``SETPOINT`` write accepted at ``aclk`` edge 3,000 with the
sequencer idle starts in cycle 3,001. The rows of pins 0 to 31 take effect
for symbol cycles 3,002 to 3,033, so B = 3,033, and ``bc_ready`` is 0 in
cycles 3,002 to 3,033. A report tagged with cycle 3,020 is dropped
(``DROP_RELOAD``) whenever its job runs.

Report decision
---------------

At its start cycle r a report job checks the following, in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Order
     - Condition
     - Outcome
   * - 1
     - ``LMS_ENABLE`` is 0 in cycle r
     - dropped, ``DROP_DISABLED`` + 1
   * - 2
     - the tag is odd, or age(r) < 3, or age(r) > 513
     - dropped, ``DROP_TAG`` + 1
   * - 3
     - a reload boundary B exists and age(r) > r - B, so the tag names a
       cycle before B
     - dropped, ``DROP_RELOAD`` + 1
   * - 4
     - otherwise
     - applied, ``APPLIED`` + 1

Ages below 3 name an entry that is not yet written, and ages above 513 an
entry that has been overwritten by the time of the read at edge r (R2-1).
Reports tagged before a reload boundary were measured under coefficients that
the reload replaced (R2-4).

An applied report uses the history entry of its tag and the set point SP it
latched at acceptance. For every pin p, with e_p the error sign of pin p in
``bc_error`` (-1, 0 or +1), each tap k of row SP x 32 + p is stepped as
acc_k = sat(acc_k + e_p x sgn(x_k)). Here x_k is s[n] for main, s[n+1] for
pre, s[n-i] for post i, t_{p-1}[n] for left (0 for pin 0) and t_{p+1}[n] for
right (0 for pin 31), sgn gives -1, 0 or +1, and sat limits the result to
-256 to 255. The row's acc[8:2] values go to the tiles with effect cycle
r+2+p. From ECO 1 on, e_p is taken as 0 for every pin whose ``LMS_HOLD`` bit
is 1 in cycle r, so a held pin's row is written back unchanged (see
Registers).

For example, a report with tag 400 is first presented in cycle 2,000, where
pc is 464, so its age there is 64. It is accepted at edge 2,000 and, with the
sequencer idle, its job starts in the odd cycle 2,001 at age 65, so it names
cycle 1,936. The history is read at edge 2,001, pin 0's new row takes effect
for symbol cycle 2,003 and reaches the codes in cycle 2,010, and pin 31's row
is written back at edge 2,035. ``bc_ready`` is 0 in cycle 2,001 only.

Counters are 16 bits and wrap.


Registers
=========

Addresses are 12-bit byte addresses of 32-bit words. Unused bits read 0 and
are ignored on writes. Addresses below 0x200 that are not listed, and every
address whose bits [1:0] are not ``00``, are unmapped. With seven taps the
accumulator window fills 0x200 to 0xFFC. The core-domain registers and the
accumulators are reset only by ``rst_n``. The four words ``LMS_HOLD_LOW`` to
``RAIL_HIGH`` (0x040 to 0x04C) exist from ECO 1 on. In release 1.1 these
addresses are unmapped and answer SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54584551
     - [31:0] constant, served by the AXI slave
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x00200703
     - [3:0] ``POST_TAPS``, [11:8] ``TAPS``, [23:16] ``PINS``, served by the
       AXI slave
   * - 0x010
     - ``LMS_ENABLE``
     - RW
     - 0
     - [0] apply reports
   * - 0x014
     - ``SETPOINT``
     - RW
     - 0
     - [1:0] active set point. Every write reloads the tiles
   * - 0x018
     - ``CAPTURE_POS``
     - RW
     - 0
     - [4:0] capture lane, 0 to 19. Bits [31:5] are ignored on writes, so a
       write of 0x20 sets 0
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - [0] history filled, 1 from cycle 516
   * - 0x030
     - ``APPLIED``
     - RO
     - 0
     - [15:0] applied reports
   * - 0x034
     - ``DROP_TAG``
     - RO
     - 0
     - [15:0] reports dropped for an odd, too young or too old tag
   * - 0x038
     - ``DROP_RELOAD``
     - RO
     - 0
     - [15:0] reports dropped for a tag before the reload boundary
   * - 0x03C
     - ``DROP_DISABLED``
     - RO
     - 0
     - [15:0] reports dropped while ``LMS_ENABLE`` was 0
   * - 0x040
     - ``LMS_HOLD_LOW`` (ECO 1)
     - RW
     - 0
     - [15:0] hold pins 0 to 15, bit i for pin i
   * - 0x044
     - ``LMS_HOLD_HIGH`` (ECO 1)
     - RW
     - 0
     - [15:0] hold pins 16 to 31, bit i for pin 16+i
   * - 0x048
     - ``RAIL_LOW`` (ECO 1)
     - RW1C
     - 0
     - [15:0] rail flags of pins 0 to 15, bit i for pin i. Writing 1 clears
       a flag and writing 0 leaves it
   * - 0x04C
     - ``RAIL_HIGH`` (ECO 1)
     - RW1C
     - 0
     - [15:0] rail flags of pins 16 to 31, bit i for pin 16+i, cleared like
       ``RAIL_LOW``
   * - 0x200 x (k+1) + 4 x row
     - ``ACC[k][row]``
     - RW
     - 0
     - tap k (0 to 6) of row = set point x 32 + pin. A read returns the 9-bit
       accumulator sign-extended to 32 bits, a write takes wdata[8:0]

For example, the main tap of pin 5 at set point 2 is row 69 at 0x314, and the
right tap (tap 6) of pin 31 at set point 3 is row 127 at 0xFFC.

Hold and rail flags (ECO 1)
---------------------------

A pin is held while its ``LMS_HOLD`` bit is 1. An applied report whose job
starts in cycle r takes the error sign of every pin held in cycle r as 0. The
held pin's row is still read, stepped by zero, written back unchanged at edge
r+3+p and sent to the tiles with effect cycle r+2+p, and the report counts in
``APPLIED`` as before. The other pins step as usual. AXI reads and writes of
a held pin's accumulators work as for any other pin.

Pin p's ``RAIL`` flag is set at edge r+3+p when an applied report writes back
its row with any tap at -256 or +255, unless pin p is held. The flag
looks only at the row that is written back, not at the step. A row that
already stood at a rail therefore sets the flag again even if its error sign
was 0. An accumulator write never sets a flag, even when it writes a rail
value, but the next applied report that writes the row back does. A dropped
report writes nothing back and sets no flag. There is one flag per pin for
all four set points.

The four words take wdata[15:0]. Every access to them is a register job of
one cycle, so ``LMS_HOLD`` never changes during a sweep, and a flag is never
set and cleared in the same cycle. A write whose job runs in cycle q acts at
edge q. The new hold mask applies from the first report job that starts after
q. A report held when the sequencer becomes free starts before the write, as
for ``LMS_ENABLE``, so it still steps under the old mask, and a clear at edge
q also clears the flags that this report set.

For example, report R1 sweeps from cycle 2,001 to 2,035. A write of 0x20 to
``LMS_HOLD_LOW``, which holds pin 5, is accepted at ``aclk`` edge 2,010 and
waits for the sweep. ``bc_ready`` is still 1 in cycle 2,011, so report R2 is
accepted at edge 2,011 and held. R2 starts in cycle 2,037, the first odd cycle
after R1, steps pin 5 by its own error sign and writes its row back at edge
2,045. The write's job runs only in cycle 2,072, after R2, and the first
report that starts after it leaves pin 5 alone. A write of 0x20 to
``RAIL_LOW`` in the same place would also clear a flag that R2 set for pin 5.


AXI4-Lite slave
===============

The slave serves one access at a time and raises its ready outputs only after
it has seen the valid ones.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - State
     - Outputs high
     - At each ``aclk`` edge
   * - idle
     - none
     - if ``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1, go to write
       accept. Otherwise, if ``s_axi_arvalid`` is 1, go to read accept.
       Writes win. The slave stays idle until an access left over from an
       AXI reset has finished in the core (after its job's last cycle) or
       has been discarded by a core reset (at edge j+1), and acts as above
       from the next ``aclk`` edge
   * - write accept
     - ``awready``, ``wready``
     - the handshake completes, since the master keeps its valid outputs
       high. This is the acceptance edge E, and the readies fall
   * - read accept
     - ``arready``
     - as for write accept
   * - waiting
     - none
     - waits for the core to finish the job
   * - responding
     - ``bvalid`` or ``rvalid``
     - back to idle at the edge where ``bready`` or ``rready`` is sampled 1

The slave decodes the access at E, in the AXI domain and without a core job,
in this order.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Result
   * - unmapped address, including any address with bits [1:0] not ``00``
     - SLVERR, no effect
   * - write with ``wstrb`` other than 4'b1111
     - SLVERR, no effect
   * - write to a read-only register
     - SLVERR, no effect
   * - write to ``CAPTURE_POS`` with wdata[4:0] above 19 (bits [31:5]
       are not looked at)
     - SLVERR, no effect
   * - read of ``ID`` or ``PARAMS``
     - OKAY with the constant
   * - any other access while the core is not ready at E
     - SLVERR, no effect
   * - any other access
     - a sequencer job, visible to the sequencer from cycle E+1

In release 1.1 an access to 0x040 to 0x04C is unmapped and takes the first
row. From ECO 1 on these four words are core registers, and an access to them
is a sequencer job like an access to ``LMS_ENABLE``.

The core latches every request it is given at edge E+1. The response
(``bvalid`` with ``bresp``, or ``rvalid`` with ``rresp`` and ``rdata``) is
presented from an ``aclk`` edge after the core has finished the job, or at
E itself for an access that has no job, and is held until ``bready`` or
``rready`` is sampled high. If the core is sampled not ready at an ``aclk``
edge while the slave waits for it, the response is SLVERR. ``rdata`` is 0
with every SLVERR.

The response latency is not fixed. An access waits at most about 71 cycles
for the sequencer (see bc_ready), and the longest job after that takes 33
cycles. The testbench allows up to 100 ``aclk`` cycles from acceptance to
response.


Resets
======

Each reset must stay low for at least its minimum length, which
*BUCKIE-TXEQ specification* (Clocks and resets) gives with its reasons.

Core reset
----------

Let ``rst_n`` be sampled low first at edge j. The cycle count and the valid
bit of F1 are reset at edge j, straight from the port. The rest of the top's
core-domain state is reset at edge j+1 through the reset input register, and
the tiles at edge j+3.

* The codes in cycles j+1, j+2 and j+3 are the ordinary pipeline's. From
  cycle j+4 every code is 32, until nonzero coefficients take effect after
  the reset.
* Coefficient rows with effect cycle up to j-2 take effect normally. The
  remaining rows of a job that was running are lost, because the tiles'
  reset blocks them.
* Symbols presented in any cycle with ``rst_n`` low are discarded as zero,
  and no report is accepted.
* The core reset clears the holding register and the sequencer, returns
  ``LMS_ENABLE``, ``SETPOINT``, ``CAPTURE_POS`` and the counters to 0, and
  restarts the cycle count. It does not touch the AXI handshake state.
* From ECO 1 on, the core reset also returns ``LMS_HOLD`` and ``RAIL`` to 0,
  so no pin is held and no flag is set after it.
* After release the sequencer writes zero into accumulator rows 0 to 127 in
  cycles 1 to 128, row i at edge i+1.

The core is ready in cycle k exactly when ``rst_n`` was sampled high at every
edge from 0 to k-1 and k >= 130. An access with a core job that is
outstanding when a core reset starts completes with SLVERR, or with OKAY if
the core had finished it before the reset. The testbench accepts either in
that window. An access without a job keeps the response decoded at E.

AXI reset
---------

``s_axi_aresetn`` is sampled at ``aclk`` edges.

* ``bvalid`` and ``rvalid`` are low from the first ``aclk`` edge at which it
  is sampled low, and so are the ready outputs. No handshake completes at an
  ``aclk`` edge at which it is sampled low.
* An access accepted before the AXI reset still takes effect in the core,
  and its response is never given. After the reset ends, ``awready``,
  ``wready`` and ``arready`` stay low until the core has finished that
  access or a core reset has discarded it, as the idle state of the slave
  gives.
* The codes, ``bc_ready``, the accumulators and the core registers are not
  affected. From ECO 1 on this includes ``LMS_HOLD`` and ``RAIL``, so an AXI
  reset alone neither releases a held pin nor clears a flag.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a held report and a waiting AXI job
     - The report starts first, in the next odd cycle in which no job runs.
       The AXI job waits through the even cycle before it as well.
   * - an AXI access during a report sweep
     - The access waits for the sweep to end. A read sees every step of the
       sweep, and a write lands after it.
   * - an AXI accumulator write and an LMS step on one row
     - They are always separate jobs, so the later job sees the result of
       the earlier one. The job order above decides which is first.
   * - any AXI access that reaches the core, and reports
     - ``bc_ready`` is 0 from E+2 to max(q+1, q_end). A report accepted at
       edge E+1 or earlier and held when the sequencer next becomes free
       goes first. No later report is accepted until the access has run.
   * - an accumulator write to an active row, and reports
     - As above. If a held report went first, the write then replaces its
       tap in the stepped row. A report accepted after the write and tagged
       before B = q+1 is dropped (``DROP_RELOAD``).
   * - a ``SETPOINT`` write and reports
     - As above with B = q+32. A held report steps the set point it latched
       at acceptance, which is still the active one when it runs.
   * - a ``SETPOINT`` write of the value already active
     - Treated like any ``SETPOINT`` write. The 32 rows are reloaded and B
       moves.
   * - a ``CAPTURE_POS`` write and the capture
     - A write whose job starts in cycle q applies to the captures of even
       cycles from q on. No report is dropped for it.
   * - an ``LMS_ENABLE`` write and a held report
     - The report reads ``LMS_ENABLE`` in its start cycle. Because it starts
       before the waiting write, a write of 0 does not stop a report that is
       already held.
   * - an ``LMS_HOLD`` write and a report sweep (ECO 1)
     - The write waits for the sweep to end, so the whole sweep uses the mask
       of its start cycle r. The write's job loads the mask at edge q.
   * - an ``LMS_HOLD`` write and a held report (ECO 1)
     - As for ``LMS_ENABLE``. A report accepted at edge E+1 or earlier and
       held when the sequencer becomes free starts first and steps every pin
       under the old mask. The new mask applies from the first report job
       that starts after q.
   * - a ``RAIL`` clear and a report sweep (ECO 1)
     - The clear waits for the sweep to end, whose last write-back is at edge
       r+34. The clear at edge q therefore also clears the flags that the
       sweep set.
   * - a ``RAIL`` clear and a held report (ECO 1)
     - The held report starts first, and the clear also clears the flags that
       it set. Only a report job that starts after q can set a flag again.
   * - a ``RAIL`` flag set and a ``RAIL`` clear (ECO 1)
     - A flag is set only at a report's write-back, and a clear is a register
       job of its own, so the two never share a cycle. The later one decides
       the flag.
   * - a history write and a history read
     - Writes are at even edges and reads at odd ones, so they meet only
       around a core reset, when the cycle count restarts. Then the write
       wins and ``hist_word`` holds its old value. The report is discarded
       by the same reset.
   * - a report and the overwrite of its history entry
     - The age rule drops every report whose entry may have been overwritten
       by the time of the read.
   * - an AXI write and an AXI read presented together
     - The write goes first.
   * - two rows on the coefficient bus
     - Only the running job drives the bus, one row a cycle. A later row of
       the same pin replaces the earlier one from its effect cycle.
   * - a counter increment and a counter read
     - They belong to different jobs and never share a cycle. The read
       returns the value in its own cycle q.
   * - an AXI access and the accumulator clear
     - SLVERR with no effect, until the core is ready in cycle 130.
   * - an AXI access and a core reset
     - An outstanding access with a core job completes with SLVERR, or OKAY
       if the core finished it first. An access without a job keeps the
       response decoded at E. New accesses other than reads of ``ID`` and
       ``PARAMS`` get SLVERR until the core is ready.
   * - an AXI access and an AXI reset
     - An accepted access completes in the core without a response. An
       access whose handshake had not completed is not accepted.
   * - a report and a core reset
     - A held report and a running sweep are discarded. No report is
       accepted before cycle 516.
   * - both resets together
     - Each does its own part as described above. The core reset also
       discards an access that the core had latched, and the slave then
       stops waiting for it.


Modes
=====

In ``func``, ``clk`` runs at 941 ps, ``aclk`` is generated at half that rate
and ``scan_en`` is 0. In ``shift``, every clock runs at 5 ns, ``scan_en`` is
1 and the clock gate is held open. Every flop is on a chain of at most 400
flops, and each chain has its own ``scan_in`` and ``scan_out`` pair.
