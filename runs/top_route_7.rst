Top to a routed layout, third series
====================================

Run top_signoff_2 left the top open on five items, all in the layout: 764 router markers and
103 LVS shorts at the south edge of the F1 rows and at the register file's pin edge, 58 DRC
faults at the same F1 edge, 772 feed pins over the slew limit, and 2.80% of static drop in the
rows between the SRAMs and F1. This series takes them one cause at a time. Runs 7 to 12 were made
on the working tree over commit 49d6d2b, with the changes that the commit recording this series
took in. Each was judged at global route and by the router's own count before the next, and two
partial sign-off runs (try1 on run 9, try2 on run 11) checked the layouts that looked closed.

F1 and F2 in columns
--------------------

The symbol pins stood in eight clumps of 160 at the west end of each tile's eighth of the edge,
and global placement spread F1 under them. Run 7 spread the 1,281 symbol pins evenly in bit order
over the free M5 tracks (one every 1.75 tracks) and fixed every F1 register in a 27-site column
under its own pin, with its F2 register in the same column at the band's south edge
(``flow/txeq/feeder_columns.tcl``). The router still left 548 markers, and the input paths read
up to 24 um from pin to port buffer. The cause was the exclusive F1 fence, which kept the port
buffers and hold cells out of F1, so that they were legalized into the gap rows and the channel
under it, and every symbol net ran down past F1 and back up::

  sym_data[621]  pin (60.7, 222.0)  port buffer (76.2, 210.6)  F1 register (59.5, 219.0)

Run 8 dropped the F1 fence, since the registers are fixed anyway. The port buffers then stood
under their pins (mean 1.0 um off), but the hold cells of 1,280 inputs and the port buffers did
not fit beside the registers in 26 rows, and the first global route read -299 ps at SS on
``sym_data[621]``, whose hold cells had been pushed 16 um away (27 fF on one HB3).

Run 9 gave F1 34 rows and F2 32, in the same outline (F1 9.18 um, F2 8.64 um). F2 holds its
1,280 registers, the feed drivers and the first coefficient relay at 63% of its rows.

Register file pin access
------------------------

A test case of the register file, 208 registers and the top's grid and router settings (about a
minute a run) reproduced the markers at its pin edge: 350, in 181 M4 spacing, 75 M4 shorts, 51 M4
end-of-line keep-outs, and shorts that join VDD to VSS through signal nets. Every pin centre lies
on an M5 track, so the router drops a V4 onto each 24 x 24 nm pin and then needs M4 beyond the
pin's east end for the via's enclosure, where the abstract's supply straps begin 24 nm away.

=====================================================  ========  ==================================
Attempt in the test case                               markers   note
=====================================================  ========  ==================================
as the top                                             350       VDD joined to VSS
via-in-pin held to M4                                  350       no V4 enclosure fits in the pin
M4 obstruction strip in front of the pins              976       takes away the only legal entry
M5 obstruction over the pin column                     0         every pin entered on M4 from west
macro mirrored (pins east), or moved 24 nm off grid    0         pins then fall off the M5 tracks
=====================================================  ========  ==================================

Run 9 took the M5 obstruction over the pin column (one track, 24 nm wide, in
``flow/txeq/floorplan.tcl``). The macro's views stay the kit's.

Grid
----

The worst drop of run 6 lay in the four rows between the SRAMs' top edge and F1, inside the SRAM
grid's halo of 1.08 um, where the core grid had no M5 straps and so no vias to the rails. From
run 9 the halo is kept only on the pin edges (east and west) and is zero above and below the
macros, so those rows get straps and vias like the others. Partial sign-off run try1 on run 9::

  routing  0 opens, 0 shorts, 0 markers        lvs  passed
  drc      passed on 207 of 1,035 windows      ir   VDD 1.52%, VSS 1.87% (2.25% at most)
  electrical  767 pins over the slew limit at SS, worst feed_receiver387/A 1.031 ns

Feed repeaters
--------------

The feed nets had no repeaters because there was no place for them along their way: the strip
holds few M6 tracks, and the tiles take the rest. Run 10 made rows in the seven channels between
the tiles (2.376 um wide, 395 rows each, a tap at each end), moved the core grid's M5 straps to a
pitch of 4.608 um, a twelfth of the tile pitch, so that a strap pair runs down every channel, and
gave each feed net a row and a repeater in channels along its way (``flow/txeq/feed.tcl``). With
a repeater in every channel and five to a row, channel 1 took 1,251 of them and the global route
failed there::

  GRT-1286 Routing has little room in the area from (108.9, 27.9) to (112.3, 82.1) um:
           1286 nets must cross its edge

Run 11 put repeaters only in the channel west of each tile and in every second channel westwards
while the stretch back to F2 was over 100 um, at most two to a row (2,444 repeaters, 640 in the
busiest channel). Its rows first reached the tiles' edges, and the router counted their rails
against the tiles' obstructions (11,060 shorts each on M1 and M2, four a row); the rows now stop
two sites short of either tile. The coefficient nets passed a strong inverter that synthesis had
put after their driver, so the chain of repeaters now starts behind it. Partial sign-off run try2
on run 11 passed routing, LVS, DRC (207 windows), IR (VDD 1.56%, VSS 1.87%), slack and clocks,
and left three pins over the slew limit at SS, the worst 0.381 ns: with two to a row, the
repeaters of channel 2, where tiles 5 to 7 meet, had spilled up to 85 um from their rows::

  feed_repeater4016 (165.7, 87.5)  drives  feed_repeater4015 (275.8, 2.7)   216.9 um of wire

Run 12 allows three repeaters to a row and makes them BUFx6f, which also covers the stretch that
the router lengthened to 257 um in a trial with BUFx4f (0.356 ns at SS there).

=======  =========================================================  ========  ==========  ===========
run      change                                                     markers   slew over   GR / final
=======  =========================================================  ========  ==========  ===========
6        as run top_signoff_2                                       714       772 (TT)    -- / +31.6
7        symbol pins spread, F1 and F2 in columns, F1 fenced        548       not run     -- / --
8        no F1 fence                                                489       not run     -299 / --
9        F1 34 rows, F2 32, register file M5 obstruction, halo      0         767 (SS)    -115 / +34.1
10       channel rows, M5 pitch 4.608, repeaters in every channel   GR fail   --          --
11       repeaters every second channel, two a row, rows short      0         3 (SS)      +12.6 / +29.5
12       three a row, BUFx6f                                        0         0 (flow)    -- / +48.6
=======  =========================================================  ========  ==========  ===========

Markers are the router's own count. Slew over counts pins over the limit in sign-off's electrical
check, or in the flow's extracted report where marked. GR is the setup slack at SS on the global
route, final the flow's slack at SS on its own extraction, both in ps.
