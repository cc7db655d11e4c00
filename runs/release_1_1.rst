release_1_1: release 1.1 from a clean checkout
===============================================

Release 1.1 was built twice from clean checkouts, each cloned into an empty folder with
``build/`` linked to an empty folder (4 threads):

* Record build, commit ``5e6e4be``: ``make signoff SIGNOFF_ARGS=--record``. It rebuilt both
  levels from the committed files, wrote the views, ran the floorplan and final checks, flat
  timing, the scan shift and reset simulations, the scan descriptions, the hand-off checks and
  package, the seven planted faults on the routed layouts, both whole sign-off runs with
  ``--record`` (runs tile_signoff_4 and top_signoff_5), and the pictures, and ended without an
  error. The record that it wrote (``runs/signoff.csv``) and the package's manifest were
  committed as ``621958f``, with no build input changed.
* Release build, commit ``621958f``: ``make signoff SIGNOFF_ARGS=--release`` ran the same steps
  with both whole runs under the release bars (runs tile_release_2 and top_release_2), in 63.5
  minutes, and ended without an error. Both GDS files came out with the same SHA-256 as in the
  record build (tile ``fcd356d8...``, top ``970781a0...``), and so did every file of the
  package: the manifest that it wrote differed from the committed one only in its commit line.
  The clone had no copy of the locked limits beside it, so the lock check of these two runs was
  not applicable. With the locked limits copied beside the clone, each level's ``--release`` run
  was then made again, one at a time, on the same build (runs tile_release_3 and top_release_3),
  and the lock check passed in both.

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

Release runs on the release build, the figures the same as the record's::

  tile_release_2 (in make signoff): SIGNOFF PASS txeq_tile: 28 passed; not applicable: lock,
    frozen, macros, antenna, levels, faults
  tile_release_3 (alone, locked limits beside the clone): SIGNOFF PASS txeq_tile: 29 passed;
    not applicable: frozen, macros, antenna, levels, faults; record 15 of 15 items passed

Sign-off, top
-------------

Record run top_signoff_5, reading the tile just built::

  figures: bench_symbols_per_cycle=640 bench_max_latency_cycles=7 bench_report_interval_cycles=36
    synth_cells=16631 die_area_um2=98299 core_area_um2=97105 cell_area_um2=5852.4
    wire_length_um=8.044e+05 power_mw=241.34 period_ns=0.941 setup_slack_ns=0.037588
    hold_slack_ns=0.009967 timed_endpoints=37456 exceptions=2 excepted_endpoints=0
  ir: 1.88% worst rail (2.25% at most); drc: 0 violations, 117,929 stock markers, 207 windows
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, faults, record

Release runs on the release build, the figures the same as the record's::

  top_release_2 (in make signoff): SIGNOFF PASS txeq: 30 passed; not applicable: lock, frozen,
    antenna, faults
  top_release_3 (alone, locked limits beside the clone): SIGNOFF PASS txeq: 31 passed; not
    applicable: frozen, antenna, faults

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

Tolerance 5 ps or 3% optimistic, 10 ps or 5% pessimistic (``build/LEVEL/model_check/compare_*.txt``);
the release build gave the same figures, but for the top's worst port at FF, where ports tie::

  PASS txeq_tile SS: 1754 of 1754 port figures   worst optimistic setup nbr_east_in[37] -3.8 ps
  PASS txeq_tile TT: 1754 of 1754 port figures   worst optimistic setup nbr_east_in[37] -2.8 ps
  PASS txeq_tile FF: 1754 of 1754 port figures   worst optimistic setup nbr_west_in[29] -2.2 ps
  PASS txeq SS: 10884 of 10884 port figures      worst optimistic setup scan_in[54] -0.4 ps
  PASS txeq TT: 10884 of 10884 port figures      worst optimistic setup scan_in[56] -0.2 ps
  PASS txeq FF: 10884 of 10884 port figures      worst optimistic setup scan_in[79] -0.1 ps
                                                 (release build: scan_in[49], -0.1 ps)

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
of the top's 1,035. Any two of the top's draws share about 110 windows (107 to 116 among the
first five), so each further draw adds fewer new windows than its 207. Further draws ran on
the release build's layouts, each with ``signoff run signoff/LEVEL.toml --only drc --seed N
--out DIR`` in a folder of its own, one after another (``make LEVEL=... drc-draws`` runs the
same). ``scripts/drc_windows.py --def build/LEVEL/final.def`` (commit of this record) placed each
run's clipped windows on the die's grid and counted those of the top that lie in its L::

  tile, whole run tile_release_3 and seeds 2 to 7: 7 draws of 36 clips, all placed, all pass,
    0 violations, 14,408 to 14,902 stock markers a draw
    covered together: 66 of 66 (100.0%)
  top, whole run top_release_3 and seeds 4 to 16: 14 draws of 207 clips, 0 not placed, 9 to 18
    clips a draw with one cell at most; all pass, 0 violations, 116,196 to 121,542 stock
    markers a draw
    die 442.368 x 222.210 um: 45 x 23 = 1035 windows of about 9.83 x 9.66 um, 310 of them
    wholly in the notch, outside the die: 725 counted
    covered together: 562 of 725 (77.5%)

Every draw passed, with no marker in a judged rule. A top draw took 12 to 26 minutes; the draws
were stopped after seed 16 so that the release could be recorded within the session. 163 of the
top's 725 windows were drawn by none: 129 of them in rows 1 to 10, over the tiles, whose own
layout the tile's draws covered in full (the top's GDS holds the tile as drawn, by the GDS check),
so that what stays unchecked there is the top's wiring over the tiles and the channels between
them; 15 in row 12, along the notch's south edge, and 19 in rows 14 to 21, west of the notch. A clip with one cell at most is a window with nothing drawn
of its own (the SRAMs' and register file's layout cells are empty, and a window in the notch
holds a neighbouring cell at most) and counts for no window. The previous session's top draws
with seeds 2 and 3 on the same layout (the same GDS SHA-256) also passed; their clips were not
kept, so they are not in the count.

Hand-off package
----------------

``make handoff`` wrote 20 files, each level's SPEF and two SDC files now among them
(``doc/handoff_manifest.txt``). The top's pins moved along their edges against release 1.0, and
its chains were stitched anew, since the top's placement followed the tile's new views; the pin
edges and the chains pass their checks.

README
------

Every figure of the README's table was compared with the record build, and again with the
release build, by hand, figure by figure: the sign-off figures with the release runs' reports,
the flat figures with ``build/txeq/reports/flat_*.summary.txt``, the floorplan and final figures
with the checks' reports. Both builds gave the same figures. Against release 1.0, the top's SLVT
share (2.6% before, 5.4% now), its setup and hold slack and the flat figures changed; the others
are as they were.

RTL freeze
----------

The RTL in ``rtl/`` and the memory models in ``models/`` are frozen as they stand at commit
``4fe58fe``, their last change. Closing the top called for no RTL change, since every miss was in
the layout. From release 1.1 on, an RTL change is an ECO, and at release 1.1 CI ran coverage and
mutants on both levels.

Changes from release 1.0
------------------------

Release 1.0 is commit ``ed2283d`` (run record release_1) and is superseded. Beside the model
checks, the hand-off package and the figures above, release 1.1 changes the following.

* The tile's timing views are written with the inputs of one signal timed one by one, and the
  tile's ECO splits the 95 adders that the views' writer would read short.
* The ECO stage gives held nets over the slew limit a stronger driver. Two of the top's feed
  repeaters went from BUFx6f to BUFx8.
* The markers picture draws sign-off's stock DRC markers apart from the judged ones, and the
  congestion picture leaves the notch out.

Floorplan figures
-----------------

These figures stood in the README's table at release 1.1. They come from ``make check`` and the
final checks of commit ``621958f``. GPL is the figure after the first global placement, before any
repair, with the feed's repeaters placed by script and the buffers of the timing-driven placement
in it. The top's starting utilization stays under 52% at the floorplan because the SRAMs set the
band's width (*BUCKIE-TXEQ specification*, Band).

==============================  =================  ==============================
Figure                          Limit              Release 1.1
==============================  =================  ==============================
starting utilization, tile      58%                57.9% floorplan, 59.9% GPL
starting utilization, top       52%                48.2% floorplan, 58.1% GPL
channel between tiles           10 um at most      2.376 um
output register to its port     6 um               5.21 um
==============================  =================  ==============================

The die outline is the L of the specification's floorplan. Its bounding box is 442.368 x 222.21 um
(98,299 um2, the sign-off figure ``die_area_um2``, against the goal of 98,300), with a notch of
304.776 x 105.3 um at the north-east corner from (137.592, 116.91), and the L itself covers
66,206 um2. The tile is 52.92 x 106.65 um (5,643.9 um2, goal 5,644).

Hand-off list
-------------

``make handoff`` writes into ``build/handoff/``, with the SHA-256 of every file in
``doc/handoff_manifest.txt``.

=====================================  =================================================  ===============
View                                   Made by                                            Kept
=====================================  =================================================  ===============
RTL, ``rtl/``, memory models           frozen at ``4fe58fe``                              committed
Constraints by mode                    ``constraints/`` (``func``, ``shift``)             committed
GDS, tile                              ``make LEVEL=txeq_tile finish``                    rebuilt
GDS, top with the tiles merged         ``make LEVEL=txeq finish``                         rebuilt
LEF abstract, tile                     ``make LEVEL=txeq_tile views``                     ``views/``
LEF abstract, top                      ``make LEVEL=txeq handoff-views``                  ``views/``
Timing models SS/TT/FF, tile           ``make LEVEL=txeq_tile views``                     ``views/``
Timing models SS/TT/FF, top            ``make LEVEL=txeq handoff-views``                  rebuilt
Routed, stitched netlists              each level's ``finish`` stage                      rebuilt
Parasitics (SPEF), both levels         each level's ``finish`` stage (one extraction)     rebuilt
Constraints in the package (SDC)       ``constraints/LEVEL.{func,shift}.sdc``             committed
Scan descriptions                      ``make LEVEL=... scan-description``                ``views/``
Requirement 8 placement script         ``flow/txeq_tile/columns.tcl``                     committed
Flow scripts, floorplan, settings      ``flow/``, ``Makefile``, ``tools/``                committed
Run records                            ``runs/``, ``runs/signoff.csv``                    committed
=====================================  =================================================  ===============

Signed off and open
-------------------

Both levels are signed off, each by a whole release run of the sign-off command that ends
``SIGNOFF PASS`` on this build, the top reading this tile's GDS, LEF and views. So is the
hand-off, whose own checks all pass. ``signoff/pending`` was empty at release 1.1.

Left open, as the integration notes list them under Known limitations, are the SRAMs' and register
file's typical-only timing and estimated power, the surviving control mutant 90, and LVS without
device extraction. Sign-off's DRC judges the windows that each run draws, and the chip's own DRC
covers the block whole.
