Tile, whole sign-off runs
=========================

The routed tile of run tile_final_1 (2) was rebuilt from the committed files at commit fff5f83
and came out byte for byte the same (DEF, GDS and netlist). Two whole runs of
``signoff run signoff/txeq_tile.toml`` were made on it.

The first whole run failed two checks. Mutants::

  fail control: 50 % (at least 70), 10 of 20 caught (35 others proved equivalent)
  note: survivor 90 (control): rtl/txeq_tile_input.sv:28: rst_n_q inverted in 't2_q[column] <= '0', ...

and record, because runs/signoff.csv had no row for the tile yet. The eleven survivors each leave
one T1 or T2 column uncleared by the reset. At the tile's ports that shows on the neighbour
windows, and on the codes only when a coefficient row lands within two edges of the reset's
release. In the top neither can reach a port: tile 0's west window is unused, and the tile's
coefficients are zero until long after a reset. The tile's bench was then the top's bench, so no
test could catch them. The tile now has a bench of its own (``tb/txeq_tile_tb.sv``) that drives
it at its ports with resets of 1 to 10 cycles and rows landing around every release, and
compares codes and both windows every cycle.

The second whole run, with ``--record``, passed::

  SIGNOFF PASS txeq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  goals, faults, record

==========================  ================  ================
figure                      whole run 1       whole run 2
==========================  ================  ================
setup slack, SS             +41.7 ps          +41.7 ps
hold slack, FF              +10.7 ps          +10.7 ps
clock latency, skew, slew   233, 21, 26 ps    233, 21, 26 ps
mutants, all / control      29/30, 10/20      30/30, 20/20
power (tile's workload)     15.6 mW           20.7 mW
IR drop                     0.22%             0.21%
DRC, LVS                    clean             clean
verdict                     FAIL              PASS
==========================  ================  ================

Power follows the bench. Run 1 took it from the top's workload with the tile where it stands, run
2 from the tile bench's workload, which changes every symbol bit every cycle, so the tile's 20.7 mW
is a high estimate. The top's drop analysis loads each tile with this figure. The record figures
are in ``runs/signoff.csv``.

The deck ran on 36 of the die's 66 windows, as the sign-off command draws them. Not judged at
this level: flat timing with the top, which ``make LEVEL=txeq flat-timing`` covers.
