release_1_3: release 1.3, a 34 Gbps grade at 882 ps
====================================================

Release 1.3 is release 1.2 with a second speed grade. GDDR7 parts at 34 Gbps run 22.667 Gbaud a
pin, so with 20 symbols a pin in each cycle the core clock is 1.1333 GHz, an 882 ps period, and
the AXI clock is 1,764 ps. The grade has release 1.2's function (the RTL with ``eco/rtl.patch``,
the bench with ``eco/bench.patch``), its latency of 7 cycles and its 640 symbols a cycle. Both
levels are synthesized and laid out again at the new period, from the same scripts, on release
1.2's outline, pins, pin order, tile and macro placement and power grid. The port delays stand for
wires and flops outside the block, so they are the 32 Gbps grade's.

================  ==============================  ==========================================
level             configuration                   build folder and settings
================  ==============================  ==========================================
``txeq_tile``     ``signoff/txeq_tile_g34.toml``  ``build/txeq_tile_g34``, ``flow/txeq_tile_g34``
``txeq``          ``signoff/txeq_g34.toml``       ``build/txeq_g34``, ``flow/txeq_g34``
================  ==============================  ==========================================

Each grade level reads its base level's settings and then its own: the grade's constraints, the
base outline (the tile's 393 rows, the top's band of 136.512 um), release 1.2's pins, and one
repair setting. The tile keeps its module name, since a chip takes one grade.

Constraints
-----------

The grade's constraints (``constraints/*_g34.{func,shift}.sdc``) are the base grade's, arranged
the same way, with the period of 882 ps. Port delays that stand for delays outside the block stay
as they are (``sym_*`` 425 ps, ``bc_*`` 380 ps, ``s_axi_*`` 940 ps, ``code_*`` 360 ps, the tile's
north inputs 300 ps, ``aclk_en`` 470 ps). Two budgets of the tile share the cycle with the next
tile and follow the period: a neighbour window must reach the side pin 150 ps after the clock, as
before, so its output delay is 704 ps (882 - 28 - 150) instead of 763, and the idle scan output in
the functional mode gets 411 ps instead of 470. The shift mode runs at 5 ns in both grades.

First runs
----------

Tile (run g34_tile_1). Synthesis at 882 ps gave 22,051 cells (21,793 at 941 ps) and 3,070 um2,
with an estimated +40.7 ps and 7.2% SLVT. The flow closed at its first pass, and sign-off's timing,
layout and logic groups passed on it::

  stage      WNS (ps)  hold (ps)
  place      +29.1     +30.2
  cts        +14.6     +10.1
  groute     +12.8     +10.4
  final      +14.9     +10.6
  sign-off   +28.8     +10.5   (SS setup, FF hold; 22.07 mW, IR 0.27%)

Top, first placement (run g34_top_1). The first placed top of the grade, on the grade's tile
views, was timed at SS with the scan flops swapped in, the clock gates, 5% OCV and the setup
uncertainty of 28 ps, with ideal clocks and the flow's placement repair only, before any Vt or
sizing work of the grade. Its worst slack was +49.1 ps, and its five worst paths::

  +49.1  bc_tag[1]                      to u_ctrl.u_lms.presented_age[8]
  +51.6  bc_tag[1]                      to u_ctrl.u_lms.held_age[8]
  +53.4  bc_tag[1]                      to u_ctrl.u_lms.presented_age[7]
  +63.8  u_ctrl.u_lms.step_pin[3]       to u_ctrl.u_lms.row_q[48]
  +64.2  bc_tag[1]                      to u_ctrl.u_lms.held_age[6]

The plan expected about -34 ps at sign-off on ``job_error[0]`` to ``row_q[20]``, the path that
ECO 1 had slowed by hanging new loads on released drivers. Synthesized whole with the rest of the
top, that path is no longer among the worst: the back-channel input into the report age, with
502 ps left after its 380 ps input delay, leads. Synthesis alone estimated -59.3 ps (ideal clocks,
wires by fanout, before any repair); placement and its repair took that to +49.1.

The same top routed to +7.3 ps at the flow's final report, after -23.0 ps at global route on
``held_age[2]`` to ``job_error[21]``, which the ECO stage's repair mended. Sign-off's timing,
layout and logic groups then gave +14.1 ps setup and +11.9 ps hold, and failed two items:

* ``frozen``: 199 pins moved along the west and north edges against release 1.2. The base pin
  script leaves the AXI, back-channel and scan pins to the pin placer, which follows the netlist,
  and the grade's netlist is a new synthesis.
* ``electrical``: 343 ps of slew at SS on the input of a feed repeater (``feed_repeater2398/A``),
  against 320 ps.

Pins (run g34_top_2, g34_top_3). The grade's top now takes every signal pin from release 1.2's
committed abstract (``views/eco1/txeq.lef``, ``PINS_LEF``), shape for shape. Placed with
``place_pin``, 52 pins of odd size came out 1 nm past the die edge, since the command centres a
pin (final check ``pin_edges``, run g34_top_2); the pins are now drawn directly as boxes. With
them, ``frozen`` passes at both levels, and the top's sign-off groups all passed (run g34_top_3,
commit ``7bd1759``): +28.3 ps setup, +12.2 ps hold, and flat timing +22.1 ps setup at SS and
+10.6 ps hold at FF.

Feed slew (run g34_top_4). In g34_top_3 the worst slew was again on a feed repeater's input,
319.4 ps against 320 ps, where the ECO stage's own extraction had read it inside the limit. The
ECO stage now judges the held feed nets against ``HELD_SLEW_LIMIT`` = 300 ps in the grade's top
(commit ``8cdb1bc``), and upsizes two repeaters from BUFx6f to BUFx8. The base grade sets no such
limit and rebuilds byte for byte.

Setup margin (run g34_top_5). With the BUFx8 repeaters the placement moved, and the flow's final
report read +0.5 ps on ``step_pin[3]`` to ``row_q[20]``, after -30.7 ps at global route, since the
ECO stage repairs setup only on a negative slack and then aims at +5 ps. The grade's top now sets
``ECO_SETUP_MARGIN`` = 20 ps: the stage repairs below it and aims at it, and resized six cells
(commit ``236bbee``). No held net missed 300 ps of slew, so no feed net was rerouted.

Tile views (run g34_tile_2, g34_top_6). The first clean build of the grade (on commit
``08a5f6e``, stopped there) failed the tile's model check at FF: the view read
``nbr_east_in[39]`` 6.8 ps short, against the 5.5 ps allowed. The port's worst path at FF runs
through a full adder's CON to SN arc (12.9 ps), which the timing-model writer leaves out. The
ECO stage splits such adders, but it compared each port's worst slack over all loaded corners,
which the slow corner sets, and at SS the port's worst path runs elsewhere. A level may now name
the corners to judge one by one (``ADDER_SPLIT_SCENES``); the grade's tile names SS and FF
(commit ``64a0bc8``). Judged so, eleven figures at FF still differed by 2 to 2.7 ps with no worst
path through CON to SN, because the disabled arcs move the slews after them, and the split
stopped with an error. They are within the model check's 5 ps, so the grade's tile judges with a
margin of 3 ps instead of 2. It splits 38 adders (37 before), and the model check passes at SS,
TT and FF. The tile's slack moved from +28.8 to +46.3 ps at sign-off, and its new views moved
the top, which ends at +46.5 ps at the flow's final report with no repair in its ECO stage.

=========================  ==========  ==========  ==========  ==========  ==========
top run                    place       cts         groute      final       sign-off
=========================  ==========  ==========  ==========  ==========  ==========
g34_top_1 (base pins)      +49.1       +17.5       -23.0       +7.3        +14.1
g34_top_3 (release pins)   +73.0       +18.0       +17.9       +22.5       +28.3
g34_top_4 (held slew)      +73.0       +18.0       +17.9       +22.6       +26.2 (1)
g34_top_5 (BUFx8, margin)  +66.6       +0.3        -30.7       +21.5       +26.2
g34_top_6 (new tile)       +44.8       +24.3       +9.2        +46.5       +58.1
=========================  ==========  ==========  ==========  ==========  ==========

Setup slack in ps at SS, by the flow's reports and by sign-off. (1) The record run of g34_top_4
was stopped after its electrical check had failed (335 ps of slew); its slack is from that run's
timing check.

What closed each class
----------------------

* Setup. Synthesis at the grade's period and the flow's own placement and repair closed both
  levels without any change of Vt, cell or synthesis setting: at sign-off the tile ends at
  +46.3 ps with 12.4% SLVT cells, and the top at +58.1 ps with 4.3%. For the top's runs with a
  gap at global route (-30.7 ps in g34_top_5, on the step logic into ``row_q``), the ECO stage's
  repair to 20 ps of margin stays in the grade's settings; g34_top_6 needed none.
* Hold. The clock tree stage's repair at both corners, as in the base grade: +10.5 ps (tile) and
  +6.5 ps (top) at FF. Before the tree the placed top read -8.4 ps at FF on the history SRAMs'
  write data (ideal clocks), which the tree stage mends. The top's worst hold is now on the
  symbol inputs into F1 (``sym_data`` to ``f1_q``, +6.5 ps), where release 1.1 had +10.9 ps.
* Slew. The feed's repeaters are BUFx8 from placement on, and no held net misses 300 ps.
* Timing views. The tile's adder split judges SS and FF one by one.
* Pins and outline. Taken from the base grade: the tile's 393 rows, the top's band of 136.512 um
  and release 1.2's abstract; ``frozen`` holds them at sign-off.

Paths at the first placement and at the end
-------------------------------------------

Five worst setup paths at SS and hold paths at FF (``func``), in ps. At placement the clocks are
ideal and the figures come from ``make LEVEL=... stage-timing TIMING_STAGE=place`` on the final
builds (runs g34_tile_2 and g34_top_6, whose placements are those of the release); at the end
they are sign-off's (runs g34_tile_record_2 and g34_top_record_2 on the working build, the same
layouts as the release build, ``scripts/worst_paths.py``). Register names drop their ``$_*``
suffix.

======  ======================================================================  =======
level   setup at SS, first placement (start to end)                             slack
======  ======================================================================  =======
tile    ``u_input.t2_q[0][1]`` to ``nbr_west_out[3]``                           +29.1
tile    ``u_input.t2_q[64][0]`` to ``nbr_east_out[10]``                         +34.4
tile    ``u_input.t2_q[70][0]`` to ``nbr_east_out[22]``                         +36.8
tile    ``u_input.t2_q[17][1]`` to ``nbr_west_out[37]``                         +38.1
tile    ``u_input.t2_q[18][0]`` to ``nbr_west_out[38]``                         +38.8
top     ``u_ctrl.u_lms.drop_disabled_count[0]`` to ``drop_disabled_count[14]``  +44.8
top     ``u_ctrl.u_lms.step_pin[3]`` to ``u_ctrl.u_lms.row_q[58]``              +50.1
top     ``u_ctrl.u_lms.drop_disabled_count[0]`` to ``drop_disabled_count[15]``  +50.9
top     ``u_ctrl.u_lms.step_pin[3]`` to ``u_ctrl.u_lms.row_q[38]``              +50.9
top     ``u_ctrl.u_lms.step_pin[3]`` to ``u_ctrl.u_lms.row_q[60]``              +51.1
======  ======================================================================  =======

======  ===============================================================  =======
level   hold at FF, first placement (start to end)                       slack
======  ===============================================================  =======
tile    ``u_input.t3_q[0][19][1]`` to ``u_coef.coef_q[0][29]`` (scan)    +11.4
tile    ``u_input.t3_q[0][19][0]`` to ``u_input.t3_q[0][19][1]`` (scan)  +11.5
tile    ``u_input.t2_q[70][1]`` to ``u_input.t2_q[73][1]`` (scan)        +11.7
tile    ``u_input.t2_q[1][1]`` to ``u_input.t2_q[4][1]`` (scan)          +11.9
tile    ``u_input.t2_q[70][0]`` to ``u_input.t2_q[73][0]`` (scan)        +13.4
top     ``u_capture.window_q[82]`` to ``u_history.u_sram_1``             -8.4
top     ``u_capture.window_q[113]`` to ``u_history.u_sram_1``            -8.1
top     ``u_capture.window_q[193]`` to ``u_history.u_sram_2``            -8.1
top     ``u_capture.window_q[83]`` to ``u_history.u_sram_1``             -7.9
top     ``u_capture.window_q[90]`` to ``u_history.u_sram_1``             -7.8
======  ===============================================================  =======

======  ===============================================================  =======
level   setup at SS, sign-off (start to end)                             slack
======  ===============================================================  =======
tile    ``u_input.t3_q[0][19][1]`` to ``g_lane[1].u_lane.a_carry_q[8]``  +46.3
tile    ``u_input.t2_q[18][0]`` to ``nbr_west_out[38]``                  +47.6
tile    ``u_input.t3_q[0][19][1]`` to ``nbr_west_out[1]``                +48.4
tile    ``u_input.t2_q[16][1]`` to ``nbr_west_out[35]``                  +49.6
tile    ``u_input.t2_q[17][0]`` to ``nbr_west_out[36]``                  +49.8
top     ``bc_tag[0]`` to ``u_ctrl.u_lms.held_age[4]``                    +58.1
top     ``scan_in[72]`` to ``u_tile_7`` (its scan input)                 +59.6
top     ``u_history.hist_word_q[221]`` to ``u_ctrl.u_lms.row_q[59]``     +65.3
top     ``u_history.hist_word_q[221]`` to ``u_ctrl.u_lms.row_q[57]``     +68.0
top     ``bc_tag[0]`` to ``u_ctrl.u_lms.presented_age[4]``               +73.2
======  ===============================================================  =======

======  =============================================================  =======
level   hold at FF, sign-off (start to end)                            slack
======  =============================================================  =======
tile    ``u_input.t2_q[2][0]`` to ``u_input.t2_q[5][0]`` (scan)        +10.5
tile    ``u_input.t3_q[0][19][1]`` to ``u_coef.coef_q[0][29]`` (scan)  +10.6
tile    ``u_coef.coef_q[2][19]`` to ``u_coef.coef_q[2][12]`` (scan)    +10.9
tile    ``u_input.t2_q[1][1]`` to ``u_input.t2_q[4][1]`` (scan)        +11.0
tile    ``u_coef.coef_q[0][39]`` to ``u_input.t2_q[6][1]`` (scan)      +11.6
top     ``sym_data[767]`` to ``u_feeder.f1_q[767]``                    +6.5
top     ``sym_data[129]`` to ``u_feeder.f1_q[129]``                    +7.5
top     ``rst_n`` to ``u_reset.pc_q[0]``                               +7.6
top     ``sym_data[782]`` to ``u_feeder.f1_q[782]``                    +7.8
top     ``sym_data[754]`` to ``u_feeder.f1_q[754]``                    +8.1
======  =============================================================  =======

The paths to watch of the grade's plan: ``job_error[0]`` to ``row_q[20]`` no longer leads, and the
step logic into ``row_q`` stands at +50 ps at placement and is not among the five worst at
sign-off. The back-channel tag into the report age leads the top at sign-off, at +58.1 ps. The
history SRAMs' write from ``u_capture`` is not among the worst setup paths, and its hold is
mended by the tree stage. The tile's stage A arithmetic and its neighbour windows lead the tile.

The feed
--------

The five worst F2 to F3 paths of the routed top (g34_top_6, ``make LEVEL=txeq_g34 stage-timing
TIMING_STAGE=final`` with ``TIMING_FROM`` and ``TIMING_TO`` on the F2 and F3 registers, the flow's
own parasitics), with the distance between the two registers in x and y, which the route
lengthens by the climbs to M6 and back::

  +169.9  u_feeder.g_tile[7].f2_q[159]  to  u_feeder.g_tile[7].f3_q[159]   278.1 um
  +187.5  u_feeder.g_tile[7].f2_q[152]  to  u_feeder.g_tile[7].f3_q[152]   315.3 um
  +189.9  u_feeder.g_tile[7].f2_q[46]   to  u_feeder.g_tile[7].f3_q[46]    287.5 um
  +192.8  u_feeder.g_tile[6].f2_q[89]   to  u_feeder.g_tile[6].f3_q[89]    268.9 um
  +200.8  u_feeder.g_tile[7].f2_q[144]  to  u_feeder.g_tile[7].f3_q[144]   324.6 um

The feed has 170 ps to spare at SS, so its limit is the slew on its long stretches, not delay.

Clean build
-----------

Commit ``2c12636`` was cloned into an empty folder, with ``build/`` linked to an empty folder and
the locked limits beside the clone, so that the lock check applies. ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` rebuilt from the committed files the base tile, release 1.1's top, the ECO
on it, the grade's tile and top, the views of all five layouts, the floorplan and final checks,
flat timing of the three tops, the scan shift and reset simulations, the scan descriptions, the
model and hand-off checks, the three hand-off packages, the planted faults on the routed layouts,
the five whole sign-off runs (each a record run) and the pictures. It ran for 126 minutes on the
15-core machine, beside a CI run for its first half hour, and ended with an error for one reason:
the hand-off check of the grade's tile abstract ran with no supply layers, which the check refuses,
because ``flow/handoff.mk`` gave the list to the base tile only. Every other step passed. Commit
``9589e59`` gives the grade's tile the base tile's list; with it merged into the clone, ``make
handoff-check`` passed on the same build: the abstract, model, scan description and GDS checks of all five
levels. It changes no build input, so no stage
reran.

GDS SHA-256 of the clean build::

  txeq_tile      build/txeq_tile/final.gds      fcd356d8dfadfccd8db6fe90b9852be5835e12f2bdca87b06df6bde748a4bdaa
  txeq           build/txeq/final.gds           970781a0ae14d7aab9d093af4cb60bc8caa0b5b275f96e1171b18605aaed4720
  txeq_eco1      build/txeq_eco1/eco1.gds       c40c0cb4027d57d55301b62e4e29b90ec1960edd1a2549bb82fdb72e16de6ed8
  txeq_tile_g34  build/txeq_tile_g34/final.gds  ea3c1ea5c160c4aafd178487a6069064cad0afee224d3055e671764d768bc4a9
  txeq_g34       build/txeq_g34/final.gds       beb6e55f34e966cbcbe20e521344ac6104d93498330d1147c8356a0c60449435

The first three are those of release 1.1's and release 1.2's manifests, so both releases still
rebuild byte for byte, and every file of ``build/handoff`` and ``build/handoff_eco1`` has the
SHA-256 of ``doc/handoff_manifest.txt`` and ``doc/handoff_manifest_eco1.txt`` (only their commit
lines differ). The grade's package, ``build/handoff_g34``, has the SHA-256 of the working build's,
file for file, and its manifest is committed as ``doc/handoff_manifest_g34.txt``. The committed
views in ``views/g34/`` equal the rebuilt ones.

Own checks of the grade in the clean build (``make signoff`` log)::

  final check, tile: utilization 63.25%, SLVT 12.4%, chains 344-345, lane_columns 5.21 um
  final check, top: utilization 63.40%, SLVT 4.3%, chains 373-374 (5,970 flops), 8 tiles,
    channel 2.376 um, SRAM channels 18.144 um, pins on their edges, nothing in the notch
  scan shift simulation: tile 8 chains, 9 passed; top 80 chains (27,994 flops), 81 passed
  reset simulation of the patched RTL: 7 passed
  scan descriptions: tile 8 chains, top 80 chains, against the simulation's chains: pass
  model checks: tile SS/TT/FF 1754 of 1754, top SS/TT/FF 10898 of 10898
  GDS check: the top's GDS holds txeq_tile as drawn in the grade's tile GDS

Flat timing of the grade's top with its eight tiles, on the flow's own parasitics
(``build/txeq_g34/reports/flat_*.summary.txt``, ps)::

  SS func  setup 32.5    hold 16.7  f3_t1_hold 148.5  neighbour_setup 100.3  neighbour_hold 179.3
  SS shift setup 1733.5  hold 16.7  f3_t1_hold 148.5  neighbour_setup 4218.3 neighbour_hold 179.3
  FF func  setup 234.9   hold 6.8   f3_t1_hold 36.5   neighbour_setup 429.9  neighbour_hold 91.9
  FF shift setup 2079.8  hold 6.8   f3_t1_hold 36.5   neighbour_setup 4547.9 neighbour_hold 91.9

Requirement 6 is met at 882 ps.

The grade's routed top is pictured in ``doc/images/txeq_g34_route.png``, and its review pictures
(placement, congestion, drop of each rail, DRC markers, clock nets) and the tile's in
``doc/images/txeq_g34_*.png`` and ``doc/images/txeq_tile_g34_*.png``, all from this build. The
tile's routed picture (4.6 MB) is not committed. The flat hold at FF (+6.8 ps) is the thinnest margin of the
grade; sign-off reads the top's own at +6.5 ps.

Sign-off
--------

The five whole runs inside ``make signoff`` were record runs, one at a time::

  SIGNOFF PASS txeq_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF OPEN txeq_eco1 (not signed off): 31 passed; open: goals; not applicable: antenna, record
  SIGNOFF PASS txeq_tile_g34: 29 passed; not applicable: macros, antenna, levels, faults, record
  SIGNOFF PASS txeq_g34: 32 passed; not applicable: antenna, record

These are runs tile_signoff_8, top_signoff_8, eco1_signoff_5, g34_tile_signoff_1 and
g34_top_signoff_1. They rewrote ``runs/signoff.csv`` with the same figures for the base grade and
the grade's tile figures of g34_tile_record_2 (the committed rows were g34_tile_record_1's). The
ECO'd top ends open on its goal on nets rerouted alone, as in release 1.2. The grade's release
runs then ran on the same build, with the locked limits beside the clone::

  g34_tile_release_1  SIGNOFF PASS txeq_tile_g34: 30 passed; not applicable: macros, antenna, levels, faults
  g34_top_release_1   SIGNOFF PASS txeq_g34: 33 passed; not applicable: antenna

The grade's figures (g34_top_signoff_1 and g34_tile_signoff_1)::

  txeq_tile_g34  setup +46.3 ps (SS)  hold +10.5 ps (FF)  power 22.07 mW  IR 0.27%  die 5,643.9 um2
                 synthesized 22,051 cells, 25,363 placed, cell area 3,551.9 um2
  txeq_g34       setup +58.1 ps (SS)  hold +6.5 ps (FF)   power 255.7 mW  IR 1.99%  die 98,299 um2
                 synthesized 17,015 cells, 41,846 placed, cell area 5,855.7 um2
                 bench: 640 symbols a cycle, latency 7 cycles, a report every 36 cycles

Against the grade's plan: the tile's power (22.07 mW) is the 22.3 mW that the plan scaled from
the base grade within 1%, the top's (255.7 mW) is within 1% of its 258 mW, and the top's drop
(1.99%) is the plan's 2.0%, against its share of 2.25%.

What failed or went unchecked
-----------------------------

* The first clean build (``08a5f6e``) failed the tile's model check at FF and was stopped; the
  second (``2c12636``) failed the grade tile's abstract check on a missing setting, which
  ``9589e59`` adds (see Clean build).
* The record run of g34_top_4 was stopped once its electrical check had failed; g34_top_1 and
  g34_top_2 were made on an uncommitted working tree.
* The SRAMs and register file have typical timing views only, and their power is estimated, as
  in the base grade, so the top's power (255.7 mW) and drop (1.99%) are estimates. The grade's
  macro power estimates are the locked 3.2 and 1.6 mW.
* Each whole run's DRC judges the windows that it draws; no further draws were made for the
  grade. LVS traces metal to the cells' pins without device extraction.
* The top's hold at FF (+6.5 ps at sign-off, +6.8 ps flat) has less margin than the base grade's
  (+10.0 ps), and the flow's hold repair aims at 10 ps only in its own extraction.
