Tile placement, first run
=========================

The tile was floorplanned from the lane columns (52.92 x 106.65 um, 57.9% at the floorplan),
the flops swapped for scan flops, every lane register and output register fixed in its column,
and the rest placed timing-driven with the chains stitched by location.

========================  ===========
figure                    value
========================  ===========
cells                     24,664
flops                     2,753, all scan
utilization               61.6% (taps not counted)
SLVT                      6.8%
WNS / TNS at SS           +29.2 ps / 0
hold                      +28.9 ps
chains                    8, of 344 to 345 flops
farthest output register  5.21 um from its port
========================  ===========

The worst paths were the neighbour windows out of T2 and T3 (+29.2 ps, a port budget path),
stage A to B (+34.2 ps) and T2 into stage A (+45 ps, 14 cells with four full adders). The placed
netlist was proved equal to the RTL with scan_en held at 0.

The neighbour-window input budget was first 250 ps; synthesis missed it by 42 ps, so it was set
to 170 ps in and 763 ps out, which the next tile's stage A can still meet.
