release_1_2: release 1.2 (ECO 1 on release 1.1) from a clean checkout
======================================================================

Release 1.2 is ECO 1 on release 1.1: the per-pin ``LMS_HOLD`` and ``RAIL`` registers, made on
release 1.1's routed top by ``make LEVEL=txeq_eco1 eco1`` with release 1.1's tile
(``runs/eco1_1.rst``). Release 1.1's RTL, models, bench and constraints are locked as they stood
at commit ``4017abb``; the change is ``eco/rtl.patch`` and ``eco/bench.patch``, applied to a copy
under ``build/txeq_eco1/source``.

Clean build
-----------

Commit ``24f903c`` was cloned into an empty folder, with ``build/`` linked to an empty folder and
the locked limits and sources copied beside the clone, so that the lock check applies. ``make
signoff THREADS=4`` rebuilt from the committed files the tile, release 1.1's top, the ECO on it,
the views of all three, the floorplan and final checks, flat timing, the scan shift and reset
simulations, the scan descriptions, the model and hand-off checks, both hand-off packages, the
eight planted faults on the routed layouts, the three whole sign-off runs and the pictures. It
ran for 84 minutes on a 15-core machine beside two or three DRC draws of three cores each, and ended with
an error, for one reason: the ECO's whole run stopped its mutants check when the sign-off command
could not start a bench script that it had just written (``Text file busy``, see Sign-off
below). Every other step passed.

GDS SHA-256 of the clean build::

  txeq_tile  build/txeq_tile/final.gds  fcd356d8dfadfccd8db6fe90b9852be5835e12f2bdca87b06df6bde748a4bdaa
  txeq       build/txeq/final.gds       970781a0ae14d7aab9d093af4cb60bc8caa0b5b275f96e1171b18605aaed4720
  txeq_eco1  build/txeq_eco1/eco1.gds   c40c0cb4027d57d55301b62e4e29b90ec1960edd1a2549bb82fdb72e16de6ed8

The tile's and release 1.1's top's are those of release 1.1's manifest (``doc/handoff_manifest.txt``),
so release 1.1 still rebuilds byte for byte from this checkout. The ECO'd top's is the one that
the working build gave twice (``runs/eco1_1.rst``); every file of ``build/handoff_eco1`` has the
SHA-256 of ``doc/handoff_manifest_eco1.txt``, and every file of ``build/handoff`` that of
``doc/handoff_manifest.txt``, both manifests differing from the committed ones only in their
commit line. The review pictures of the ECO'd top came out byte for byte as committed.

Own checks of the clean build (``/var/cache`` log of ``make signoff``)::

  final check, tile: utilization 63.50%, SLVT 11.1%, chains 344-345, lane_columns 5.21 um
  final check, top (release 1.1): utilization 63.38%, SLVT 5.4%, chains 368-369 (5,892 flops)
  ECO check, top: utilization 63.76%, SLVT 5.4%, chains 368 to 400 (5,970 flops), 8 tiles,
    channel 2.376 um, pins on their edges, nothing in the notch: 9 passed, 0 failed
  scan shift simulation: tile 8 chains; release 1.1 top 81 passed (27,916 flops); ECO top 81
    passed (80 chains, 27,994 flops)
  reset simulation: release 1.1 RTL 7 passed; patched RTL 7 passed
  scan descriptions: 80 chains, 27,994 flops, against the simulation's chains: pass
  model checks (5 ps or 3% optimistic, 10 ps or 5% pessimistic):
    txeq_tile SS/TT/FF 1754 of 1754, worst optimistic nbr_east_in[37] -3.8 ps
    txeq      SS/TT/FF 10884 of 10884, worst optimistic scan_in[54] -0.4 ps
    txeq_eco1 SS/TT/FF 10898 of 10898, worst optimistic scan_in[54] -0.4 ps
  abstract and GDS checks of the three layouts: pass (the ECO's GDS holds txeq_tile as drawn)
  planted faults on the routed layouts: 8 passed, 0 failed (each fails as it must), the ECO's
    cone list with a planted input among them

Flat timing of the ECO'd top with the eight tiles, on the flow's own parasitics
(``build/txeq_eco1/reports/flat_*.summary.txt``, ps)::

  SS func  setup 10.7    hold 27.5  f3_t1_hold 117.8  neighbour_setup 95.9   neighbour_hold 199.0
  SS shift setup 1646.3  hold 27.5  f3_t1_hold 117.8  neighbour_setup 4154.9 neighbour_hold 199.0
  FF func  setup 252.0   hold 10.7  f3_t1_hold 23.1   neighbour_setup 467.0  neighbour_hold 108.3
  FF shift setup 2013.8  hold 10.5  f3_t1_hold 23.1   neighbour_setup 4526.0 neighbour_hold 108.3

The flat SS setup figure (+10.7 ps) is the flow's, on its own extraction; sign-off's slack check,
on its parasitics, gives +25.1 ps on the same layout.

Sign-off
--------

Whole runs of the clean build, one at a time, each on the same build (``build/signoff/NAME``;
the figures lines are sign-off's own):

* tile_signoff_5 (in ``make signoff``): ``SIGNOFF PASS txeq_tile: 29 passed``; not applicable:
  frozen, macros, antenna, levels, faults; record 15 of 15 items passed. Figures as release 1.1::

    bench_cycles=6056 synth_cells=21793 die_area_um2=5643.9 cell_area_um2=3566 power_mw=20.899
    setup_slack_ns=0.041707 hold_slack_ns=0.010714 timed_endpoints=12156

* top_signoff_6 (in ``make signoff``, release 1.1's top): ``SIGNOFF PASS txeq: 31 passed``; not
  applicable: frozen, antenna, faults; record 17 of 17 items passed; survivor 90 among the
  control mutants, as in release 1.1 (its bench and model are locked). Figures as release 1.1::

    synth_cells=16631 cell_area_um2=5852.4 wire_length_um=8.044e+05 power_mw=241.34
    setup_slack_ns=0.037588 hold_slack_ns=0.009967 timed_endpoints=37456

* eco1_signoff_2 (in ``make signoff``, the ECO): ``SIGNOFF FAIL txeq_eco1 (not signed off): 31
  passed; failed: mutants; open: goals``. The mutants check stopped with ``error run: the bench
  did not start: prlimit: failed to execute .../mutants/bench0/test=saturation,seed=7.sh: Text
  file busy``: the sign-off command started a bench script of its own while a file handle on it
  was still open for writing. The same check passed in eco1_signoff_1 and in the next run on
  the same files, nothing was changed between them, and the item is not the design's; it is
  written down here as a failed run all the same, and ``make signoff`` ended with an error on
  it.
* eco1_signoff_3 (alone, ``--record``): ``SIGNOFF OPEN txeq_eco1 (not signed off): 31 passed;
  open: goals``; not applicable: antenna, record (15 figures written, the same as the committed
  record, so ``runs/signoff.csv`` did not change). Every check but the goals passed, ``[frozen]``
  (7 of 7), ``faults`` (the planted mutant 90 fails the bench, as it must) and ``mutants`` among
  them::

    synth_cells=17056 die_area_um2=98299 cell_area_um2=5922.5 wire_length_um=8.2673e+05
    power_mw=241.75 setup_slack_ns=0.025118 hold_slack_ns=0.011456 timed_endpoints=37768
    frozen: cells_added=841 cells_removed=278 cells_resized=0 cells_moved=0 nets_rerouted=2347
    ir: VDD 1.52%, VSS 1.88% (2.25% at most); drc: 0 violations, 119,952 stock markers,
      207 of 1,035 windows
    goals: nets_rerouted 2347 (at most 2000), open (signoff/pending)

Release runs, alone, one at a time, on the same build with the locked limits beside the clone:

* tile_signoff_6 (``--record``): ``SIGNOFF PASS txeq_tile: 28 passed``; not applicable: frozen,
  macros, antenna, levels, faults, record. It wrote release 1.1's figures again, and
  ``runs/signoff.csv`` did not change.
* tile_release_4 (``--release``): ``SIGNOFF PASS txeq_tile: 29 passed``; not applicable: frozen,
  macros, antenna, levels, faults; lock 3 of 3 and record 15 of 15 items passed.
* eco1_release_1 (``--release``): ``SIGNOFF FAIL txeq_eco1 (not signed off): 32 passed; failed:
  goals``; not applicable: antenna. Under the release bars an open item fails, and the goal on
  nets rerouted is the only one: lock (2 of 2), record (17 of 17), ``[frozen]``, mutants, faults,
  DRC and every other check passed, with the figures of eco1_signoff_3.

Second clean build (commit ``114ad73``)
---------------------------------------

Commit ``114ad73`` (release 1.2's build inputs, with the DRC window scripts and records that came
after ``24f903c``) was cloned and built in the same way, with an empty ``build/`` and the locked
limits and sources beside the clone: ``make signoff THREADS=4`` ran for 63 minutes on the
15-core machine (beside a CI run for its first 35) and ended without an error. Every own check
passed, and the three GDS files came out with the SHA-256 above (tile ``fcd356d8...``, top
``970781a0...``, ECO'd top ``c40c0cb4...``). Every file of both hand-off packages has the SHA-256
of the committed manifests; ``doc/handoff_manifest_eco1.txt`` is now the one this build wrote,
whose commit line names ``114ad73`` and no longer says "with uncommitted changes" (the line
that the earlier build wrote, from the fix of commit ``982c4cc``). Its whole runs (``/var/cache``
log of ``make signoff``), with the figures of the first clean build:

* tile_signoff_7: ``SIGNOFF PASS txeq_tile: 29 passed``; lock and record among them.
* top_signoff_7 (release 1.1's top): ``SIGNOFF PASS txeq: 31 passed``; lock and record among
  them.
* eco1_signoff_4: ``SIGNOFF OPEN txeq_eco1 (not signed off): 32 passed; open: goals``; lock,
  record, ``[frozen]``, mutants and faults among the passed; the goal on nets rerouted (2,347
  against 2,000) is the open item, as before.

Estimate against result
-----------------------

The estimate was written before the first ECO run (``runs/eco1_1.rst``, commit ``90463d6``); the
goals of ``signoff/txeq_eco1.toml`` came from it with half as much again as margin.

====================================  ==========  ==========  ==========================================
figure                                estimate    goal        result (sign-off's ``[frozen]``)
====================================  ==========  ==========  ==========================================
flops added                           78          n/a         78, on 24 existing clock leaves
cells added, fill aside               730         1,100       841 (664 cone gates, 78 flops, 7 port
                                                              buffers, 92 repair and hold buffers)
logic cells removed                   250         400         278
start cells moved                     0           0           0
nets rerouted                         1,300       2,000       2,347: missed, in ``signoff/pending``
====================================  ==========  ==========  ==========================================

``[frozen]`` passed 7 of 7 items: the ports, pins, pin order, outline, clock tree and placement of
release 1.1's routed top are kept, but for the 78 new sinks of the clock tree and the 278 removed
gates that ``except`` lists with their reasons.

Figures before and after
------------------------

Sign-off's figures of release 1.1's top (run top_release_3, and the same in this build's whole
run) and of the ECO'd top (runs eco1_signoff_1 and eco1_signoff_3); flat timing from each build's flow parasitics.

==================================  ====================  ====================
Figure                              release 1.1           release 1.2
==================================  ====================  ====================
top setup slack at SS (sign-off)    +37.6 ps              +25.1 ps
top hold slack at FF (sign-off)     +10.0 ps              +11.5 ps
flat setup at SS (func)             +34.1 ps              +10.7 ps
flat hold at FF (func / shift)      +10.7 / +9.0 ps       +10.7 / +10.5 ps
flat F3 to T1 hold at FF            +22.4 ps              +23.1 ps
top cell area                       5,852.4 um2           5,922.5 um2
top power                           241.3 mW              241.7 mW
top IR drop, worst rail             1.88%                 1.88%
top wire length                     804,400 um            826,730 um
synthesised cells (top)             16,631                17,056
registers of the top                5,892                 5,970
timed endpoints                     37,456                37,768
top final utilization               63.38%                63.76%
SLVT share, top                     5.4%                  5.4%
bench symbols, latency, interval    640, 7, 36            640, 7, 36
==================================  ====================  ====================

The tile is release 1.1's, unchanged: setup +41.7 ps, hold +10.7 ps, 20.9 mW, IR 0.205%.

Findings
--------

* L4-1, DRC windows: the whole run's draw and 45 further seeds (2 to 44, 100 and 101),
  each with its own ``--out``, all passed with no judged marker and covered 699 of the 725
  windows of the L and 185 of the 186 windows that the ECO touches (runs eco1_drc_draws_1 and
  eco1_drc_draws_2). The stopping rule was reached: seeds 38, 39, 40 and 100 added 2, 0, 1 and
  1 windows. The touched window left, (5,18), holds no cell, only 38 of the top's nets (12 of
  them the ECO's) over two history SRAMs. A search of 88 seeds by their draws' clips found it in
  the draws of seeds 72 and 84; 14 seeds chosen by the search (84 first) were drawn whole (run
  eco1_drc_draws_3). All 60 draws passed and drew all 725 windows and all 186 touched
  (``runs/eco1_1.rst``, DRC coverage).
* L4-2, mutant 90: with the platform's read behaviour in the ECO's SRAM model the mutant fails 11
  of the 12 bench runs, and the ECO's configuration plants it as a ``[[fault]]`` that must fail
  the bench; the faults check passed in every ECO whole run. The design passed unchanged.
* L4-3, paths: the five worst setup paths at SS and hold paths at FF before and after the ECO,
  and the worst new paths, are in ``runs/eco1_1.rst``, Timing before and after. The worst setup
  path after the ECO is a released one whose driver gained load (``job_error[0]`` to
  ``row_q[20]``, +25.1 ps); the next four are new paths of the imported ``report_apply`` cone.

What is open
------------

* The goal on nets rerouted (2,347 against 2,000) after three attempts and a fourth variant; it stands in
  ``signoff/pending``, so the ECO's whole runs end ``SIGNOFF OPEN`` at best and its
  ``--release`` run fails on it. Release 1.2 is not signed off under the release bars.
* The ECO's own ``make signoff`` run in the first clean build (eco1_signoff_2) failed on the
  sign-off command's ``Text file busy``, so ``make signoff`` ended with an error there (the
  second clean build, of ``114ad73``, ended without one); the next two runs on the
  same files passed that check. Nothing in the project can mend it, and it is not listed as
  pending, since no check of the last runs fails on it.
* As in release 1.1: the SRAM and register file timing is typical only and their power
  estimated, so the top's power and drop are estimates; LVS traces metal and vias to the cells'
  pins and extracts no device (the kit has no deck).

Noticed
-------

* The second hand-off package's manifest says ``with uncommitted changes``: ``make handoff``
  writes ``doc/handoff_manifest.txt`` first, and the ECO's package then finds that file changed.
  The package's files are not affected. Since commit ``982c4cc`` the package leaves the manifests,
  its own output, out of that test; the manifest of this record was written before it, and the
  committed one is now that of the second clean build (commit ``114ad73``), the same in every
  file's SHA-256.

Building release 1.2
--------------------

Release 1.1 and release 1.2 build from one checkout. ``make LEVEL=txeq_tile finish views`` and
``make LEVEL=txeq finish`` build release 1.1, whose GDS files keep the SHA-256 of its manifest.
``make LEVEL=txeq_eco1 eco1`` then applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a copy of
the sources under ``build/txeq_eco1/source``, synthesizes the copy, and runs the ECO
(``flow/eco/cones.py``, ``flow/eco/eco1.tcl``) on release 1.1's routed top into
``build/txeq_eco1/eco1.{odb,def,v,spef,gds}``. ``make LEVEL=txeq_eco1 handoff-views`` writes its
views, and ``make handoff`` packs release 1.1's tile with the ECO'd top into
``build/handoff_eco1/``. The commit that recorded the first clean build changed only documents and
records, so the build inputs of release 1.2 stay those of ``24f903c``.

The routed picture of the ECO'd top (``doc/images/txeq_eco1_route.png``, run eco1_signoff_1)
looks the same as release 1.1's at the README's scale.

Signed off
----------

Release 1.2 signs off the tile again and nothing new. The ECO'd top fails the release bars on the
goal on nets rerouted alone (What is open, above).

Test inputs
-----------

At release 1.2 the tests' inputs are the project's own, and those that are data stand in
``tests/cases/``.

* ``planted_faults.tsv`` lists the planted faults that CI runs, each with its phase, the words
  that the check must print when it fails, and the make arguments that plant it.
  ``scripts/ci_checks.sh`` reads it. A line that does not parse fails CI, and CI shows that on a
  copy with a field lost.
* ``planted.mk`` holds the settings of the planted faults (the chain that the scan shift
  simulation and the scan description break, and the shift of the model check's planted arc),
  read by ``tests/tests.mk`` and ``flow/handoff.mk``.
* ``reset_plant.txt`` is the RTL line that the reset simulation's planted fault takes out.

The directed and random cases, and the sustained workload that the power figures use, are tests
of the benches written as code (``tb/``, chosen by ``+test=`` and its settings in
``design.json``, which the sign-off command reads), so they stay with the benches. The planted
layouts are made by scripts from the built databases (``flow/checks/plant_*.tcl`` and the
``-bad`` targets). The project keeps no golden figures of its own, because the figures' limits are
the goals of the locked limits, which the sign-off command checks. No test file is taken from
elsewhere, so there is no ``tests/fixtures/``.
