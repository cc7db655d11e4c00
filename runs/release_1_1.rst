release_1_1: release 1.1 from a clean checkout
===============================================

Commit ``5e6e4be``, cloned into an empty folder with ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_ARGS=--record`` run there (4 threads). It rebuilt both levels from the
committed files, wrote the views, ran the floorplan and final checks, flat timing, the scan shift
and reset simulations, the scan descriptions, the hand-off checks and package, the seven planted
faults on the routed layouts, both whole sign-off runs with ``--record`` (runs tile_signoff_4 and
top_signoff_5), and the pictures, and ended without an error. The record that it wrote
(``runs/signoff.csv``) and the package's manifest were committed after it, with no build input
changed. The ``--release`` runs (tile_release_2, top_release_2) were not run: the session's
time ran out first.

An earlier clean build of commit ``0516aea`` had failed: the tile's split adders gave cells the
names of their new nets, so every sign-off check that reads the tile's routed netlist stopped,
and two of the top's held feed nets missed the slew limit at SS by up to 14 ps. Commit
``5e6e4be`` mended both (``flow/common/adder_split.tcl``, ``flow/common/eco.tcl``).

Sign-off, tile
--------------

Record run tile_signoff_4: ``SIGNOFF PASS txeq_tile: 28 passed`` (record not applicable in a
recording run)::

  figures: bench_cycles=6056 synth_cells=21793 die_area_um2=5643.9 core_area_um2=5615.3
    cell_area_um2=3566 wire_length_um=2.2404e+05 power_mw=20.899 period_ns=0.941
    setup_slack_ns=0.041707 hold_slack_ns=0.010714 timed_endpoints=12156 exceptions=2
  ir: 0.205% (0.75% at most); drc: 0 violations, 14,859 stock markers, 36 of 66 windows

Release run tile_release_2: not run.

Sign-off, top
-------------

Record run top_signoff_5, reading the tile just built::

  figures: bench_symbols_per_cycle=640 bench_max_latency_cycles=7 bench_report_interval_cycles=36
    synth_cells=16631 die_area_um2=98299 core_area_um2=97105 cell_area_um2=5852.4
    wire_length_um=8.044e+05 power_mw=241.34 period_ns=0.941 setup_slack_ns=0.037588
    hold_slack_ns=0.009967 timed_endpoints=37456 exceptions=2 excepted_endpoints=0
  ir: 1.88% worst rail (2.25% at most); drc: 0 violations, 117,929 stock markers, 207 windows
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, faults, record

Release run top_release_2: not run.

Figures before and after
------------------------

==================================  ====================  ====================
Figure                              release 1.0           release 1.1
==================================  ====================  ====================
tile setup slack at SS (sign-off)   +41.7 ps              +41.7 ps
tile hold slack at FF (sign-off)    +10.7 ps              +10.7 ps
tile cell area                      3,535.5 um2           3,566.0 um2
tile power (workload)               20.7 mW               20.9 mW
tile IR drop                        0.205%                0.205%
top setup slack at SS (sign-off)    +58.2 ps              +37.6 ps
top hold slack at FF (sign-off)     +10.9 ps              +10.0 ps
top cell area                       5,644.7 um2           5,852.4 um2
top power                           239.1 mW              241.3 mW
top IR drop VDD / VSS               1.58% / 1.87%         1.88% worst rail
flat setup at SS (func)             +36.0 ps              +34.1 ps
flat hold at FF (func / shift)      +10.7 / +10.7 ps      +10.7 / +9.0 ps
flat F3 to T1 hold at FF            +36.5 ps              +22.4 ps
flat neighbour setup / hold         +91.8 / +107.5 ps     +95.9 / +108.3 ps
SLVT share, tile / top              11.1% / 2.6%          11.1% / 5.4%
top final utilization               62.26%                63.38%
==================================  ====================  ====================

Flat timing on the flow's own parasitics (``build/txeq/reports/flat_*.summary.txt``, ps)::

  SS func  setup 34.1   hold 27.5  f3_t1_hold 116.5  neighbour_setup 95.9   neighbour_hold 199.0
  SS shift setup 1676.0 hold 27.5  f3_t1_hold 116.5  neighbour_setup 4154.9 neighbour_hold 199.0
  FF func  setup 251.8  hold 10.7  f3_t1_hold 22.4   neighbour_setup 467.0  neighbour_hold 108.3
  FF shift setup 2015.2 hold 9.0   f3_t1_hold 22.4   neighbour_setup 4526.0 neighbour_hold 108.3
  planted late tile, FF func: hold -143.4, f3_t1_hold -142.5 (fails, as it must)

Model checks
------------

Tolerance 5 ps or 3% optimistic, 10 ps or 5% pessimistic (``build/LEVEL/model_check/compare_*.txt``)::

  PASS txeq_tile SS: 1754 of 1754 port figures   worst optimistic setup nbr_east_in[37] -3.8 ps
  PASS txeq_tile TT: 1754 of 1754 port figures   worst optimistic setup nbr_east_in[37] -2.8 ps
  PASS txeq_tile FF: 1754 of 1754 port figures   worst optimistic setup nbr_west_in[29] -2.2 ps
  PASS txeq SS: 10884 of 10884 port figures      worst optimistic setup scan_in[54] -0.4 ps
  PASS txeq TT: 10884 of 10884 port figures      worst optimistic setup scan_in[56] -0.2 ps
  PASS txeq FF: 10884 of 10884 port figures      worst optimistic setup scan_in[79] -0.1 ps

In release 1.0 the tile's check failed at every corner (22, 21 and 11 figures; setup up to
29.0 ps optimistic, hold up to 23.5 ps pessimistic), and the top's passed.

Own checks
----------

::

  final check, tile: utilization 63.50%, SLVT 11.1%, chains 344-345, lane_columns 5.21 um
  final check, top:  utilization 63.38%, SLVT 5.4%, chains 368-369, 8 tiles, channel 2.376 um
  scan shift simulation: tile 8 chains, 2,753 flops; top 81 checks passed (80 chains, 27,916 flops)
  reset simulation: 7 passed
  abstract, scan description and GDS checks of both levels: pass
  planted faults on the routed layouts: 7 passed, 0 failed (each fails as it must)

DRC coverage
------------

Sign-off's DRC runs its deck on a draw of the die's 10 um windows, 36 of the tile's 66 and 207
of the top's 1,035. Further draws (``signoff run signoff/LEVEL.toml --only drc --seed N --out
DIR``, each in a folder of its own) ran on the same layouts: the GDS files had the same SHA-256
as those of the release build. ``scripts/drc_windows.py`` placed each run's clipped windows on
the die's grid::

  tile, default draw (tile_signoff_4) and seeds 2 to 7: 7 draws of 36, all pass, 0 violations
    covered together: 66 of 66 (100.0%)
  top, default draw (top_signoff_5) and seeds 2 and 3: 3 draws of 207, all pass, 0 violations
    placed: 165, 170 and 162 windows; covered together: at least 269 of 1035 (26.0%)

Every draw passed, with no marker in a judged rule. The script could not place 37 to 45 of
each top draw's clips, those over the tiles and macros, whose layers share no area: the top's
figure is a lower bound, and a weakness of the script. More top draws were not run for want of
time (one took about 100 minutes on four cores beside the build); most of the top's windows stay
unchecked.

Hand-off package
----------------

``make handoff`` wrote 20 files, each level's SPEF and two SDC files now among them
(``doc/handoff_manifest.txt``). The top's pins moved along their edges against release 1.0, and
its chains were stitched anew, since the top's placement followed the tile's new views; the pin
edges and the chains pass their checks.

README
------

Every figure of the README's table was compared with this build. The figures of the record runs and of the flow's own checks were entered
from this build; the top's SLVT share (2.6% before, 5.4% now), its setup and hold slack and the flat
figures changed, the others are as in release 1.0. The comparison was made by hand, figure by figure.
