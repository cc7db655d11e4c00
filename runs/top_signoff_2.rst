Top, second whole sign-off run
==============================

Run top_signoff_1 left two timing misses (``runs/top_signoff_1.rst``). Both came from the route
stage: its hold repair met every end on the first global route, and the second global route,
after legalizing, moved three F3 to tile 6 paths to -4.6 ps. A second round of hold repair on the
new routes (``HOLD_ROUNDS = 2`` at the top) gave layout top_route_6 (commit b1fd627), and
``signoff run signoff/txeq.toml --record`` then ran on it, with the tile of run tile_signoff_1 and
the testbench that catches mutant 102, in 18 minutes::

  SIGNOFF OPEN txeq (not signed off): 24 passed; open: routing, ir, drc, lvs, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===========================  ===========================
figure                      top_signoff_1                top_signoff_2
==========================  ===========================  ===========================
setup slack, SS             -16.2 ps                     +31.6 ps
hold slack, FF              -2.2 ps                      +11.5 ps
clock latency, skew, slew   446 ps, 21 ps, 26.7 ps       447 ps, 21 ps, 26.7 ps
port skew                   10.7 ps                      9.7 ps
feed pins over slew, TT     754 (worst 0.99 ns)          772 (worst 1.19 ns)
router markers              786                          764
LVS shorts                  86                           103
DRC faults                  75 in 8 rules                58 in 6 rules
IR drop                     2.78%                        2.80%
cell area                   4,894 um2                    5,041 um2
power                       235.3 mW                     235.7 mW
mutants, control            90% (survivors 90, 102)      95% (survivor 90)
checks passed               23                           24
==========================  ===========================  ===========================

Some report lines::

  fail slew/func/TT: 772 pins over; worst feed_receiver401/A 1.188 ns (at most 0.32)
  fail shorts: 103 shorts: VDD to VSS to _05893_ to _05895_, bc_error[3] to net11800, ...
  fail rule/M5.S.2: 26 of 'Min. vertical spacing between M5 : 40nm' at (78.30, 215.21) in txeq
  fail drop/VSS: 2.7961 % (at most 1.5), 19.6 mV at clkbuf_leaf_140_clk (72.252, 213.84)

Timing now passes at every corner in both modes. What stays open is the layout of two places and
the feed (design review rows R4-6 to R4-8, and ``runs/top_route_2.rst``). The deck ran on the
windows that it draws, not on the whole die.

Own checks on the same layout: the scan shift simulation passed all 80 chains (27,916 flops), the
four-state reset simulation passed, and the floorplan check passed its nine items. Flat timing,
with the eight tiles' netlists and sign-off's parasitics of the top:

==========  ===========  ==========  =============  ================  ===============
run         setup        hold        F3 to T1 hold  neighbour setup   neighbour hold
==========  ===========  ==========  =============  ================  ===============
SS func     +5.0 ps      +27.5 ps    +150.6 ps      +96.2 ps          +195.3 ps
SS shift    +1,614 ps    +27.5 ps    +150.6 ps      +4,155 ps         +195.3 ps
FF func     +221.6 ps    +10.7 ps    +27.2 ps       +468.5 ps         +106.4 ps
FF shift    +1,954 ps    -6.7 ps     +27.2 ps       +4,528 ps         +106.4 ps
==========  ===========  ==========  =============  ================  ===============

The one flat miss is hold at FF in shift on the ``s_axi_rdata`` outputs (-6.7 ps), whose budgets
count from the mean clock arrival over every register that the session sees, the tiles' 22,000
included; sign-off, with the tiles as views, passes them. The planted fault (tile 3 clocked 200 ps
late) fails F3 to T1 hold by 139.6 ps, as it must.
