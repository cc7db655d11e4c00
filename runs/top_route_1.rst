Top to a routed layout, first runs
==================================

The top was taken from placement through the clock tree, repair, routing and a GDS merge, and the
sign-off command was run on it with the logic, timing, layout and deck groups.

The first placement of this series failed the scan_en paths into the tiles by 546 ps because the
flow's constraint copy was stale and left scan_en free. With the case analysis kept, placement met
+98.7 ps with ideal clocks. At the clock tree, hold repair could place none of 3,501 buffers inside
the F1 fence (88% full), so the fences are released before repair and the HB hold cells allowed.

Routing decided the next three runs. Holding the feed nets to M6 and M7 left 88,138 router
violations, shorts on M6 at y = 115.7 um in the strip; a global-route adjustment on M6-M7 made it
worse (92,244), and M5-M7 gave 67,252. With the feed's layers left to the router, 576, and with a
1.944 um blockage in front of the register file's pin edge, 315.

==========================  ========  ========  ==========  =============
run                         WNS (ps)  hold      router DRC  cell area
==========================  ========  ========  ==========  =============
feed on M6-M7               -138 GR   -0.7      88,138      n/a
feed layers free            -346 GR   +2.6      576         n/a
full B, sign-off pass 1     -1.9      +3.6      423         4,549 um2
full C, sign-off pass 2     -80.5     +9.2      326         4,397 um2
==========================  ========  ========  ==========  =============

Slack is the sign-off figure at SS (at global route where marked GR). Sign-off pass 2 failed
slack, routing, LVS (8 shorts), electrical (749 slew misses on the unrepeated feed, and 3,840 code
ports without a buffer), clock slew at TT (76.8 ps against 60) and IR (2.17% against 1.5%); 13
groups passed, among them equivalence, the check against the RTL, crossings, structure, macros, grid
and power. Part of the DRC deck ran (207 of 1,035 windows): M5.S.2, M6.S.2, V5 and V6 at the same
places as the router markers. Extraction in the flow refused the shorted layout, so the flow's own
parasitics file is missing and the flat timing read sign-off's.

The cause underneath is input hold. The tiles' 265 ps insertion puts the top's tree at about 560 ps
at SS, and the 5% derates then cost about 55 ps on every input's hold, which took about 7,000 hold
cells into the F1 rows. That crowding drives the IR drop, the slew, the routing faults and the
setup miss there. Next: a shorter trunk to the tiles' clock pins, a taller F1, repeaters for the
feed on M6-M7 tracks kept free of the mesh, and a plan for the code ports' buffers.

Flat timing on this layout, with the eight tiles' netlists and parasitics: SS func setup -76.5 ps,
hold +28.9 ps; FF func hold +9.1 ps; F3 to T1 hold +140.1 ps at SS and +56.4 ps at FF; neighbour
paths +61.6 ps setup and +108.3 ps hold at worst. On the pass 1 layout every corner passed.
