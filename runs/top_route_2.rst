Top to a routed layout, second series
=====================================

Run top_route_1 C failed setup by 80.5 ps at SS on the symbol inputs into F1, and the report
blamed the clock tree::

  Clock clk     288.2  network latency u_tile_3/clk
                659.3  network latency u_ctrl.u_acc.u_macro/rclk
  CTS-0901  Latency 308.8 - 598.3 ps, skew 289.5 ps

The tree builder reached the tiles' clock pins through five levels of its own tree (288 ps), and
with the tiles' 245 ps inside, the top's registers had to wait until 560 ps. Every input then pays
10% of that latency in derates on its hold check, so F1 filled with hold cells. This series gives
the tiles a clock trunk of their own, then works on what the routed layout showed next. Runs 2 to 4
and 5 were made at the commits in the table in ``runs/index.rst``; the lettered trials were copies
of the tree with one change each, stopped at global or detailed route or a partial sign-off run.

Clock
-----

Run 2 put four buffers from the clock port (then at the middle of the band's east edge) to the
middle of the strip and to the middle of each half of the row of tiles. The tiles' pins came in at
278 ps, no better, because the trunk's wires were long and its buffers regular-Vt:
``tile_clock_centre/Y  93.3 ps`` for 143 um of wire. Run 3 moved ``clk`` and ``aclk_en`` to the
foot of the band's east edge, next to the strip, and made the trunk low-Vt. The tiles' pins then
arrived at 187 ps at SS and the top's registers at 466 ps, 132 ps earlier than in run 1 C. Run 5
gave each SRAM and register file clock pin a leaf buffer of its own. Hung on an F1 register's leaf,
the register file's pins had left that leaf with 94 ps of slew at TT (trial f1), against 60.

Inputs
------

Run 2 missed setup by 103 ps on ``sym_data[145]``. Hold repair had swapped the port buffer itself
for an HB1 cell, which then drove 16.5 fF of wire to F1::

  input7609/Y (HB1xp67_ASAP7_75t_R)   slew 384.2   delay 188.4

From run 3 the input port buffers are kept as placed, and hold cells go behind them. F1 grew from
22 to 26 rows (7.02 um). Trials with 32 rows (run 3) and 22 rows (trial a) routed worse.

Code ports
----------

Sign-off's electrical check listed all 3,840 ``code_data`` ports as driven straight by the tiles'
pins. From run 5 the core reaches 1.62 um below the tiles, and five rows there hold one BUFx2 for
each port, under its tile pin and port. The first try (trial e3) left the buffers without rows,
since tapcell cuts rows within its margin of a macro, and every buffer shorted VDD to VSS; the
rows are now made again after tapcell. The next (trial f1) made six rows. The sixth, next to the
tiles, has its upper rail on the tiles' edge, where the grid puts no vias, and sign-off read
246 mV of drop on it. That row now stays empty.

============  ================================================  ===========  =======  ===========
run           change                                            GR WNS/hold  markers  sign-off
============  ================================================  ===========  =======  ===========
top_route_2   trunk to the tiles, F1 32 rows                    -103 / -51   409      not run
top_route_3   clock port at the foot, low-Vt trunk, port        -47 / +9     605      not run
              buffers kept, clock trunks on M5-M7
trial a       run 3 with F1 22 rows                             -88 / -5     ~1,900   not run
trial b       run 3 without kept port buffers                   -76 / +10    642      not run
trial c       run 3 without the clock layer range               -9 / -32     427      not run
top_route_4   run 3 with F1 26 rows (trial d)                   -17 / +9     571      see below
trial e2      run 4 with 2.16 um above F1                       -59 / -14    616      not run
trial e4      run 4 with M7 straps every 5.4 um                 -34 / +4     368      see below
trial f1      run 4, six code port rows, M7 5.4 um              -77 / +11    648      see text
trial f2      run 4, code port rows, M7 5.4 um, 2.16 um         +3 / +9      658      see below
              between SRAMs and F1
trial g1      f1 with SRAM grid halo 0 north and south,         n/a          646      see below
              clock slew aim 50 ps at SS
trial h1      run 5 with the scan ports' nets held to M6-M7     -275 / -8    n/a      not run
top_route_5   run 4, code port rows, macro clock leaves         -212 / -5    721      see below
top_route_6   run 5 with a second round of hold repair          -119 / +1    714      see below
============  ================================================  ===========  =======  ===========

Partial sign-off (slack, electrical, clocks, routing, LVS, IR):

=================  ==========  ==========  ==========  ==========  ==========  ==========
figure             run 4       e4          f2          g1          run 5       run 6
=================  ==========  ==========  ==========  ==========  ==========  ==========
setup, SS          +10.4 ps    +69.9 ps    +26.8 ps    +36.0 ps    -16.2 ps    +31.6 ps
hold, FF           +9.1 ps     +10.8 ps    +12.1 ps    -2.8 ps     -2.2 ps     +11.5 ps
clock slew, TT     75.8 ps     n/a         72.4 ps     74.3 ps     26.7 ps     see below
router markers     607         379         680         646         786         764
LVS shorts         57          10          70          64          86          103
feed slew pins     754         785         775         n/a         754         772
code ports bare    3,840       3,840       0           0           0           0
IR drop            2.16%       2.41%       not run     not run     2.78%       see below
=================  ==========  ==========  ==========  ==========  ==========  ==========

The global-route estimate of run 5 (-212 ps on tile 7's scan outputs) was far from the extracted
figure (-16.2 ps). Setup at sign-off missed on two scan outputs of tile 7 and hold on three F3 to
tile 6 paths. The route stage's hold repair had met every end on the first global route
(``final | ... | 11.227``), but the second global route, after legalizing, moved those paths to
-4.6 ps. Run 6 repairs hold once more on the new routes (``HOLD_ROUNDS = 2`` at the top), and
both setup and hold then pass at sign-off. Its remaining figures are in ``runs/top_signoff_2.rst``.

What stays open
---------------

The routing faults, the LVS shorts and the worst IR drop all sit in two places, and their counts
moved by a factor of two between trials that changed nothing there.

* The south edge of the F1 rows, just above the SRAMs (y about 214 um). Some 1,300 F1 outputs
  climb there to cross the SRAMs to F2 and the capture logic, and the rows lie in the SRAM grid's
  halo. A larger gap (trial f2) did not help.
* The register file's west pin edge. The platform's abstract of ``fakeregfile_128x64`` ends its
  M4 supply straps 24 nm from the ends of every third signal pin (pins 0.144 um apart, straps
  from x = 0.048 um), and no M4 wire into those pins meets the end-of-line rule. About 200 markers
  and the VDD to VSS short are there in every run.

The feed nets to the far tiles stay unrepeated, and up to 1.1 ns of slew. The global route spreads
the roughly 1,050 feed nets over every M6 track above the tiles, so a net to tile 7 can run 330 um
east and two drops of up to 110 um. A repeater in the strip or a plan of tracks by length is the
next step. Trial e4 (M7 every 5.4 um) had the fewest markers and shorts but more drop at the F1
rows, and was not taken. No ECO stage was run: the layout still has shorts, so the flow's
extraction refuses it (``no parasitics: RCX-0577``, in ``final.extraction.txt``).
