release_1: release 1.0 from a clean checkout
============================================

Commit ``ed2283d``, cloned into an empty folder with ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_ARGS=--release`` run there (4 threads). It rebuilt both levels from the
committed files (tile synthesis to GDS, top synthesis to GDS with the tiles merged), wrote the
views, ran the floorplan and final checks, flat timing, the scan shift and reset simulations, the
scan descriptions, the hand-off checks and package, the seven planted faults on the routed
layouts, both whole sign-off runs with ``--release``, and the pictures. It took 63 minutes.

Sign-off, tile (run tile_release_1)::

  PASS  rebuilt      5 of 5 items passed
  PASS  slack        30 of 30 items passed
  PASS  ir           2 of 2 items passed        (VDD 0.205%, VSS 0.193%, 0.75% at most)
  PASS  record       15 of 15 items passed
  figures: bench_cycles=6056 synth_cells=21793 die_area_um2=5643.9 core_area_um2=5615.3
    cell_area_um2=3535.5 wire_length_um=2.2353e+05 power_mw=20.724 period_ns=0.941
    setup_slack_ns=0.041671 hold_slack_ns=0.010714 timed_endpoints=12156 exceptions=2
  SIGNOFF PASS txeq_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Sign-off, top (run top_release_1), reading the tile just built::

  PASS  rebuilt      2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed        (VDD 1.575%, VSS 1.867%, 2.25% at most)
  PASS  mutants      2 of 2 items passed        (survivor 90, control)
  PASS  drc          3 of 3 items passed        (207 of 1,035 windows)
  PASS  goals        4 of 4 items passed
  PASS  record       17 of 17 items passed
  figures: bench_symbols_per_cycle=640 bench_max_latency_cycles=7 bench_report_interval_cycles=36
    synth_cells=16643 die_area_um2=98299 core_area_um2=97105 cell_area_um2=5644.7
    wire_length_um=8.0293e+05 power_mw=239.12 period_ns=0.941 setup_slack_ns=0.058248
    hold_slack_ns=0.01088 timed_endpoints=37456 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS txeq: 31 passed; not applicable: frozen, antenna, faults

Flat timing on the flow's own parasitics (``build/txeq/reports/flat_*.summary.txt``, ps)::

  SS func  setup 36.0   hold 27.5  f3_t1_hold 131.3  neighbour_setup 91.8   neighbour_hold 197.4
  SS shift setup 1753.0 hold 27.5  f3_t1_hold 131.3  neighbour_setup 4150.8 neighbour_hold 197.4
  FF func  setup 260.0  hold 10.7  f3_t1_hold 36.5   neighbour_setup 465.9  neighbour_hold 107.5
  FF shift setup 2084.3 hold 10.7  f3_t1_hold 36.5   neighbour_setup 4524.9 neighbour_hold 107.5
  planted late tile, FF func: hold -136.3, f3_t1_hold -136.2 (fails, as it must)

Own checks::

  final check, tile: utilization 62.96%, SLVT 11.1%, chains 344-345, lane_columns 5.21 um
  final check, top:  utilization 62.26%, SLVT 2.6%, chains 368-369, 8 tiles, channel 2.376 um
  scan shift simulation: tile 8 chains, 2,753 flops; top 81 checks passed (80 chains, 27,916 flops)
  planted faults on the routed layouts: 7 passed, 0 failed (each fails as it must)
  model check, top: passes at SS, TT and FF
  model check, tile: FAIL at SS (1732 of 1754), TT (1733 of 1754), FF (1743 of 1754)

The tile's model check is the listed miss of run tile_model_check_1, and ``make signoff`` ends
with an error on it. Every other step passed. The README's table was compared figure by figure
with this build: all agreed but the top's SLVT share, which the README gave as 2.4% (the figure
after global placement) under "final checks"; the final check gives 2.6%, and the README now
says so. The hand-off package's SHA-256 sums equal those of the package made at commit af99d9f,
so the layouts, netlists and views are the same bytes.

The sign-off command refuses ``--record`` in a release run ("CI and releases compare figures with
the record; write it in a run of its own"). On the same build, ``signoff run
signoff/txeq_tile.toml --record`` and then ``signoff run signoff/txeq.toml --record`` were run
whole after the release runs: ``SIGNOFF PASS`` with 28 and 30 checks (record not applicable in a
recording run), and ``runs/signoff.csv`` came out byte for byte as committed. A clean-clone run of
``.ci/run`` on commit 1e51cea gave 26 passed, 0 failed.
