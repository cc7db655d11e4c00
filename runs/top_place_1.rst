Top placement and first global route
====================================

The first top placement put repeaters for the feed from F2 to each tile's F3 in the feeder strip.
Every hop had to climb back to the few M6 tracks near the strip, the router detoured up to 280 um
a hop, and F2 to F3 was -819 to -1,155 ps after global route.

The second run gives each F2 register and each coefficient relay-1 register one BUFx4f driver in
the F2 rows, the receivers stand in each tile's F3 fence, and the nets are kept on M6 and M7
without repair. The code ports lost their port buffers as well: buffers in the strip, a tile's
height from each code pin, had doubled the wire and loaded 56% of the die over capacity.

=============================  ==================  ===================
figure                         repeaters in strip  drivers in F2 rows
=============================  ==================  ===================
F2 to F3 after global route    -819 to -1,155 ps   +43.8 ps
GR overflow                                        0
nets across the band's edge                        1,083 (71% of free M6)
=============================  ==================  ===================

At placement the functional WNS was +126.8 ps once the scan_en endpoints were left out. Those
eight endpoints (-479.5 ps) came from the flow's constraints, which then left scan_en free; sign-off
holds it by case analysis, and the flow now does too.

The top had 16,647 cells and 5,892 flops of its own at synthesis (1.6% SLVT). Utilization as the
plan defines it was 50.5% at the floorplan and 55.6% after placement.
