Top, first whole sign-off run
=============================

``signoff run signoff/txeq.toml --record`` ran on the layout of run top_route_5 (commit f262117),
with the tile of run tile_signoff_1, in 13 minutes::

  SIGNOFF OPEN txeq (not signed off): 23 passed; open: routing, ir, drc, lvs, slack, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

Every check that failed is on ``signoff/pending``. Passed: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, corners,
parasitics, clocks, sdc, constrained, exceptions, levels and goals. The levels check found the
tile's whole run (PASS) on the same GDS and RTL. The deck ran on the windows that it draws, not
on the whole die.

==========================  ===========================  ========================================
check                       figure                       where
==========================  ===========================  ========================================
slack                       setup -16.2 ps at SS         two scan outputs of tile 7
                            hold -2.2 ps at FF           three F3 to tile 6 symbol paths
electrical                  754 pins over slew at TT     feed nets to the far tiles, worst 0.99 ns
routing                     786 router markers           F1 rows' south edge, register file pins
lvs                         86 shorts                    the same places
drc                         75 faults in 8 rules         F1 rows' south edge
ir                          2.78% (VSS), 2.19% (VDD)     F1 rows' south edge, y about 213.6 um
clocks                      latency 446 ps, skew 21 ps,  passes; port skew 10.7 ps
                            slew 26.7 ps
power                       235 mW                       197 mW of it in the eight tiles and SRAMs
mutants                     100% all, 90% control        survivors 90 and 102
==========================  ===========================  ========================================

Some report lines::

  fail output_setup/func/SS: -0.016246 ns, u_tile_7/scan_out[0] to scan_out[72]; 2 of 3962
  fail hold/func/FF: -0.002249 ns, u_feeder.g_tile[6].f3_q[123]$_DFF_P_/QN to u_tile_6/sym_data[123]
  fail slew/func/TT: 754 pins over; worst feed_receiver388/A 0.9942 ns (at most 0.32)
  fail rule/M5.S.2: 34 of 'Min. vertical spacing between M5 : 40nm' at (70.86, 213.04) in txeq
  fail drop/VSS: 2.7847 % (at most 1.5), 19.5 mV at clkbuf_leaf_140_clk (72.252, 213.84)

The causes are in ``runs/top_route_2.rst`` and rows R4-6 to R4-8 of the design review. The two
timing misses are small enough for an ECO, but the flow's extraction refuses the shorted layout,
so none was run.

The own checks ran on the same layout: the scan shift simulation passed all 80 chains
(27,916 flops), the four-state reset simulation passed, and the floorplan check passed its nine
items. Flat timing with the eight tiles' netlists and sign-off's parasitics of the top, at SS and
FF in both modes:

==========  ===========  ==========  =============  ================  ===============
run         setup        hold        F3 to T1 hold  neighbour setup   neighbour hold
==========  ===========  ==========  =============  ================  ===============
SS func     -30.6 ps     +27.5 ps    +92.3 ps       +85.5 ps          +184.0 ps
SS shift    +1,578 ps    +27.5 ps    +92.3 ps       +4,145 ps         +184.0 ps
FF func     +202.3 ps    -2.8 ps     -2.8 ps        +463.4 ps         +97.2 ps
FF shift    +1,905 ps    -17.4 ps    -2.8 ps        +4,522 ps         +97.2 ps
==========  ===========  ==========  =============  ================  ===============

Flat setup at SS misses on the same scan outputs of tile 7, by more than with the tile's view.
Flat hold at FF in shift misses by 17.4 ps on the ``s_axi_rdata`` outputs, which sign-off, with
the tiles as views, does not show. The port budgets count from the mean clock arrival over the
registers that the session sees, and in flat timing those include the tiles' 22,000 registers,
so the budgets count from another point than at sign-off. The cause was not followed further. The
planted fault (tile 3 clocked 200 ps late) fails F3 to T1 hold by 162.3 ps, as it must.
