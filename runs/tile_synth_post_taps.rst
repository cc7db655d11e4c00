Tile synthesis: choice of POST_TAPS
===================================

The first synthesis of ``txeq_tile`` at SS, with every register kept under its RTL name and a
941 ps clock, was run once for each allowed number of post-cursor taps. The sizing rule of the
plan sets POST_TAPS to the value whose tile count is nearest 25,000 cells.

==========  ================  =====  ==========================
POST_TAPS   cells at 941 ps   flops  cells when built for 753 ps
==========  ================  =====  ==========================
1           16,998            2,507  17,100
2           18,834            2,710  19,050
3           21,324            2,753  22,195
==========  ================  =====  ==========================

POST_TAPS was set to 3. The tile then synthesized in the flow at 21,793 cells and 2,753 flops
(3,052 um2, 6.2% SLVT), with the synthesis estimate at +67 ps. Every RTL register survived.
Widths follow the package, so nothing else changed: a coefficient row is 49 bits and a history
entry exactly 16.

Not run at this point: scan, layout and equivalence (they follow in the tile's placement run).
