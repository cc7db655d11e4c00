Top, whole sign-off runs of the closed layout
=============================================

Run top_signoff_3 was the first whole run of the closed top (layout top_route_12 as built at
commit 9afee09), after tile_signoff_2. Every check that finished passed but one::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 84 pins over; worst u_tile_3/scan_en 0.3653 ns (at most 0.2536),
        u_tile_7/scan_en 0.3647 ns (at most 0.2536)

The 84 pins are the tiles' ``scan_en`` inputs, whose limit comes from the tile's timing view, and
the ``SE`` pins of the F3 and relay 2 registers in the strip (up to 0.366 ns against 0.32). The
flow's constraints hold ``scan_en`` constant by case analysis in both modes (0 in ``func``, 1 in
``shift``), so the flow's timing never sees a slew on that tree and its repairs leave it alone,
while sign-off judges it. In the partial runs try1 and try2 the tree had come out just within
the limits. The run was stopped before its DRC check.

The ECO stage now repairs that tree a second time with the case analysis lifted and every other
net held, and sets the case analysis again before the timing repairs (commit e3beb58). On the top
it counted 94 misses, added 145 buffers and resized 93, and rerouted 465 nets with no router
marker; the flow's setup went from +48.6 to +49.2 ps and hold stayed at +11.0 ps. On the tile it
found none and left the layout unchanged.

Run top_signoff_4, the whole run of ``signoff run signoff/txeq.toml --record`` at commit e3beb58,
reading the tile of run tile_signoff_3::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed        (VDD 1.58%, VSS 1.87%, 2.25% at most)
  PASS  drc          3 of 3 items passed        (207 of 1,035 windows)
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed        (die_area_um2 98,299, 98,300 at most)
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, faults, record

==========================  ===============  ===============  ===============
figure                      top_signoff_2    top_signoff_3    top_signoff_4
==========================  ===============  ===============  ===============
setup slack, SS             +31.6 ps         +56.7 ps         +58.2 ps
hold slack, FF              +11.5 ps         +10.9 ps         +10.9 ps
electrical                  772 pins (TT)    84 pins (SS)     0
router markers              764              0                0
LVS                         103 shorts       clean            clean
DRC (207 windows)           58 faults        not run          clean
IR drop, VDD / VSS          2.20 / 2.80%     1.57 / 1.87%     1.58 / 1.87%
power                       235.7 mW         239.1 mW         239.1 mW
verdict                     OPEN             stopped          PASS
==========================  ===============  ===============  ===============

The deck ran on 207 of the die's 1,035 windows, as the sign-off command draws them. Power and
drop are estimates, since the SRAMs' power is what their Liberty and the configuration's
``macro_mw`` state. Not judged by sign-off at this level: flat timing with the tiles' netlists,
which ``make LEVEL=txeq flat-timing`` covers (SS setup +36.0 ps, FF hold +10.7 ps in both modes,
F3 to T1 +36.5 ps, neighbour paths +91.8 / +107.5 ps, on the flow's own parasitics).
