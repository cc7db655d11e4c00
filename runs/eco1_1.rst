ECO 1, run 1: hold and rail flags on release 1.1's top
======================================================

ECO 1 adds the per-pin ``LMS_HOLD`` and ``RAIL`` registers (four words at 0x040 to 0x04C) to the
top, as a patch on release 1.1's routed database. The tile is not touched. The RTL change is
``eco/rtl.patch``; ``make LEVEL=txeq_eco1 eco1`` synthesises the patched copy, lists the changed
cones (``flow/eco/cones.py``) and applies them (``flow/eco/eco1.tcl``).

Estimate
--------

Written before the first ECO run, from the RTL patch and the synthesised netlist of the patched
copy (17,069 cells and 5,970 registers, against 5,892 registers in release 1.1).

====================================  ==========  ===================================================
figure                                estimate    basis
====================================  ==========  ===================================================
flops added                           78          32 hold, 32 rail, 7 + 7 widened write-data bits
logic cells added (cones)             500         hold mask into ``job_error`` (64 bits, about 130),
                                                  rail compares, pin decode and set/clear (about
                                                  200), hold writes (about 60), read mux of
                                                  ``core_read_data`` (about 80), AXI decode and
                                                  write data (about 30)
repair and hold buffers added         150         new loads on ``row_q``, ``write_row_q`` and the
                                                  hold flops; new AXI paths into the core
cells added, fill aside               730         the three rows above
logic cells removed                   250         the released cones of the 64 ``job_error`` bits,
                                                  ``core_read_data`` and the AXI decode registers
fill and decap cells displaced        1,500       about two a new cell, where new cells take sites
start cells moved                     0           every unchanged cell is locked
nets rerouted                         1,300       about 900 new nets, 200 existing nets that the
                                                  cones are cut at, 150 reconnected inputs, clock
                                                  leaves and scan nets
====================================  ==========  ===================================================

The ECO's sign-off configuration (``signoff/txeq_eco1.toml``) takes its goals from this table,
with half as much again as margin on each count: cells added at most 1,100, logic cells removed at
most 400, start cells moved at most 0 beside fill, and nets rerouted at most 2,000.

Runs
----

Each run below is ``make LEVEL=txeq_eco1 eco1`` on the same start, release 1.1's routed top
(GDS SHA-256 ``970781a0...``), about one minute on 4 threads. Figures are the flow's own, on its
extraction at SS and FF.

1. First patch, repair on the whole design. The cones came in (664 gates, 78 flops) and 304 dead
   gates went, but the new loads of the ``report_apply`` condition landed on one ``INVx2`` whose
   released buffer tree had just become dead: slew 1,043 ps against 320, setup -513 ps. The
   electrical repair then buffered 298 released nets over the tiles for sharper edges, which no
   limit asks for. Setup +5.7 ps, 1,182 cells added, all 78 flops on 9 clock leaves.
2. Released cells and unchanged nets held during the repair, four new flops a leaf at most.
   Setup -19.6 ps: the repair could only resize.
3. Each new load on a released net moved to the nearest net of that net's buffer tree before the
   dead gates are swept (449 of 1,104 loads), so that the tree's buffers keep serving. Setup
   +20.0 ps, but 1,139 cells.
4. The electrical repair limited to the nets that miss a limit (5 nets). 853 cells, setup +8.7 ps,
   3 start cells moved one site by the repair.
5. Start cells locked during the repair, rounds of repair and routing until nothing misses. 847
   cells, 0 moved, setup +6.9 ps, hold +12.5 ps. Sign-off: setup +23.9 ps, hold +10.7 ps, and two
   fails: ``port_buffers`` (the seven newly read ``s_axi_wdata`` inputs had no buffer) and the goal
   on nets rerouted (2,499 against 2,000).
6. One routing pass, with the repair before it on mixed parasitics (extracted for released nets,
   estimates for the changed ones): a stale estimate read 7.3 ns of slew, the repair grew to 1,340
   cells and 2,765 nets were rerouted. Dropped.
7. As run 5, with port buffers on the newly read inputs, a site of room on each side of every new
   cell while it is legalised, and later repair rounds that mend misses only, without margin. This
   is the layout signed off: 841 cells added, 278 removed, 0 moved, 2,347 nets rerouted.
8. Two sites of room and a slew margin of 10% in the electrical repair: 955 cells, 2,571 nets,
   setup +2.3 ps. Dropped.

The ECO stage is deterministic: run 7 gave the same GDS twice (SHA-256 ``c40c0cb4...``).

Estimate against result
-----------------------

Sign-off figures from the ECO's whole run on run 7's layout (``[frozen]`` against release 1.1's
routed top).

====================================  ==========  ==========  ==========================================
figure                                estimate    goal        result
====================================  ==========  ==========  ==========================================
flops added                           78          n/a         78
cells added, fill aside               730         1,100       841 (664 cone gates, 78 flops, 7 port
                                                              buffers, 92 repair and hold buffers)
logic cells removed                   250         400         278
start cells moved                     0           0           0
nets rerouted                         1,300       2,000       2,347: missed, in ``signoff/pending``
====================================  ==========  ==========  ==========================================

The cones came out larger than estimated (664 gates against about 500): synthesis rebuilt each
``job_error`` bit's load multiplexer (about three gates a bit) where a hand edit adds one AND, and
the rail flags took about 150 gates. Of the nets, 841 are new, 656 are released nets with new
pins (cut points, moved buffer-tree loads, clock leaves, scan links, inputs of removed gates), 278
are the removed gates' outputs and 572 are released nets that the router moved aside while it
cleared the 689 conflicts of its first pass. The estimate had left out the last two kinds.

Timing before and after (L4-3)
------------------------------

Sign-off's five worst setup paths at SS and hold paths at FF (``func``), before the ECO (release
1.1's top on the same layout, ``top_release_3``) and after it (``eco1_signoff_1``), from each run's
timing reports (``scripts/worst_paths.py``). Register names drop their ``$_DFF*`` suffix here.

=======  ====================================================================  ========
run      setup at SS (start to end)                                            slack
=======  ====================================================================  ========
before   ``bc_tag[2]`` to ``u_ctrl.u_lms.held_age[7]``                          +37.6
before   ``bc_tag[2]`` to ``u_ctrl.u_lms.presented_age[7]``                     +39.8
before   ``u_capture.write_q`` to ``u_history.u_sram_0.u_macro``                +45.5
before   ``u_capture.write_q`` to ``u_history.u_sram_1.u_macro``                +49.3
before   ``bc_tag[2]`` to ``u_ctrl.u_lms.presented_age[4]``                     +60.2
after    ``u_ctrl.u_lms.job_error[0]`` to ``u_ctrl.u_lms.row_q[20]``            +25.1
after    ``u_ctrl.u_lms.since_reload[1]`` to ``u_ctrl.u_lms.job_error[52]``     +31.8
after    ``u_ctrl.u_lms.since_reload[1]`` to ``u_ctrl.u_lms.job_error[60]``     +32.1
after    ``u_ctrl.u_lms.since_reload[1]`` to ``u_ctrl.u_lms.job_error[19]``     +33.2
after    ``u_ctrl.u_lms.since_reload[1]`` to ``u_ctrl.u_lms.job_error[45]``     +33.4
=======  ====================================================================  ========

=======  ====================================================================  ========
run      hold at FF (start to end)                                             slack
=======  ====================================================================  ========
before   ``u_ctrl.u_lms.capture_pos[4]`` to ``capture_pos[1]`` (scan input)     +10.6
before   ``sym_data[567]`` to ``u_feeder.f1_q[567]``                            +10.9
before   ``u_coef_bus.g_tile[1].relay2_row_q[29]`` to ``f3_q[81]`` (scan)       +11.6
before   ``u_feeder.g_tile[4].f3_q[124]`` to ``f3_q[142]`` (scan)               +12.4
before   ``sym_data[589]`` to ``u_feeder.f1_q[589]``                            +12.7
after    ``sym_data[567]`` to ``u_feeder.f1_q[567]``                            +11.5
after    ``u_coef_bus.g_tile[1].relay2_row_q[29]`` to ``f3_q[81]`` (scan)       +11.6
after    ``u_feeder.g_tile[4].f3_q[124]`` to ``f3_q[142]`` (scan)               +12.4
after    ``u_ctrl.u_lms.capture_pos[2]`` to ``held_setpoint[1]`` (scan)         +13.1
after    ``sym_data[589]`` to ``u_feeder.f1_q[589]``                            +13.3
=======  ====================================================================  ========

After the ECO the top's worst setup path is a released one whose driver gained load: the
``job_error[0]`` flop now also feeds the imported shift multiplexers, and its path into the step
logic and ``row_q`` fell from beyond the five worst to +25.1 ps. The next four are new paths, the
imported ``report_apply`` condition into the ``job_error`` load. The back-channel paths of release
1.1 are unchanged and now lie below these. Hold moved by a few picoseconds at most; the scan hold
from ``capture_pos[4]`` left the list because the new flops changed the chain beside it.

The top's worst setup path in release 1.1 is the back-channel tag into the report age
(``current_age = pc - bc_tag``, then the holding register), an input path whose budget is 380 ps
of the 941 ps cycle. It is not a path of the ECO. Release 1.0's paths were not kept and its build
was not redone, so the paths behind the fall from +58.2 ps to +37.6 ps cannot be named from a
record. In shift mode the worst hold path was ``s_axi_wdata[8]`` to ``request_data[8]`` (+10.0 ps)
before the ECO and is +11.8 ps after it.

Worst of the new paths, from the flow's extraction after the ECO (``reports/eco1_new_*.paths.txt``):
setup at SS ``since_reload[1]`` to ``job_error[60]`` +13.9 ps (the imported ``report_apply``
cone), from a new flop ``lms_hold[8]`` to ``core_read_data[8]`` +148.9 ps; hold at FF
``s_axi_wdata[10]`` to ``request_data[10]`` +23.6 ps, from a new flop ``rail[24]`` to the scan
input of ``cycle_count[4]`` +21.7 ps. Of the released paths whose driver gained load the worst is
``job_error[0]`` to ``row_q[20]``, +10.7 ps in the flow.

Mutant 90 (L4-2)
----------------

With the project's SRAM model, which held ``rd_out`` through write and idle cycles, the history
read register stuck at 1 (``read_q <= 1'b1``) passed every bench run. The ECO's model patch gives
the model the platform's read behaviour, the old word at the address on a write cycle and an
unknown word after a cycle with ``ce_in`` low, and keeps its own replacing write. The mutant then
fails 11 of the 12 bench runs (all but ``+test=resets``, which applies no report), first at the
first applied report (``code_data``, cycle 702, pin 2 of ``+test=workload``). The unmutated design
passes every run with the new model, so no design fault was found. The ECO's configuration plants
the mutant for good (``eco/faults/history_read_every_cycle.patch``, ``fails = "bench"``), and
the faults check passed in run eco1_signoff_1.

DRC coverage (L4-1)
-------------------

The ECO's cells and rerouted nets touch 186 of the 725 windows of the top's L
(``flow/eco/touched_windows.py``, from the released and the ECO's DEF: 1,119 cells and 2,347
nets). Sign-off's DRC drew the whole run's windows and those of further seeds, each with
``signoff run signoff/txeq_eco1.toml --only drc --seed N -j 3 --out
build/txeq_eco1/drc_draws/seed_N`` (``-j 2`` for seeds 100 and 101), two to five side by side, on the clean
build of commit ``24f903c`` (``runs/release_1_2.rst``). ``scripts/drc_windows.py --cache
build/txeq_eco1/drc_draws/window_cache --def build/txeq_eco1/eco1.def --touched
build/txeq_eco1/reports/eco1_windows.txt`` (commit of this record) tallies them.

An earlier series on the working build of the same layout (the whole run eco1_signoff_1 and seeds
2 to 6) had covered 429 of the 725 windows and 145 of the 186 touched ones, adding 190, 78, 53,
38, 35 and 35 new windows a draw; its folders were lost with the machine before the tally was
written down in full, so the series was drawn again.

The first series on this build (run eco1_drc_draws_1): the whole run's draw
(eco1_release_1, in ``build/signoff/txeq_eco1``; the same windows as every whole run of this
layout) and seeds 2 to 11, 22 to 24, 32 and 33, four side by side, 41 to 56 minutes each. It
covered 579 of the 725 windows and 168 of the 186 touched ones, and its last four draws added 19,
7, 9 and 7, so the draws went on (run eco1_drc_draws_2): seeds 12 to 21, 25 to 31 and 34 to 40,
four side by side on three cores each (39 to 49 minutes a draw), and beside them seeds 100 and 101
on two cores (62 and 63 minutes); then, with the stopping rule reached and (5,18) undrawn, seeds
41 to 44 (41 to 42 minutes). The tally reads the draws in the order below, the first series
first and then the seeds by number, with 100 and 101 before 41 to 44, in the order they ended; each clip's window is kept in
``build/txeq_eco1/drc_draws/window_cache`` as each draw ended, so that the whole tally then took
six minutes on eight cores.
Its log, in part (``/var/cache`` copy of the tally's output)::

  build/signoff/txeq_eco1: 207 clips on 190 windows, 17 with one cell at most, 190 new
  seed_2:  195 windows, 78 new    seed_3:  188, 53 new    seed_4:  191, 38 new
  seed_5:  191, 35 new            seed_6:  198, 35 new    seed_7:  194, 23 new
  seed_8:  191, 22 new            seed_9:  196, 17 new    seed_10: 197, 17 new
  seed_11: 193, 12 new            seed_22: 196, 17 new    seed_23: 194, 19 new
  seed_24: 191, 7 new             seed_32: 197, 9 new     seed_33: 196, 7 new
  seed_12: 192, 12 new            seed_13: 194, 8 new     seed_14: 192, 11 new
  seed_15: 192, 1 new             seed_16: 192, 7 new     seed_17: 196, 6 new
  seed_18: 199, 2 new             seed_19: 196, 7 new     seed_20: 194, 5 new
  seed_21: 198, 5 new             seed_25: 194, 9 new     seed_26: 195, 5 new
  seed_27: 193, 4 new             seed_28: 195, 6 new     seed_29: 191, 5 new
  seed_30: 197, 0 new             seed_31: 193, 4 new     seed_34: 197, 4 new
  seed_35: 196, 6 new             seed_36: 191, 2 new     seed_37: 195, 2 new
  seed_38: 195, 2 new             seed_39: 193, 0 new     seed_40: 198, 1 new
  seed_100: 190, 1 new            seed_101: 196, 1 new            seed_41: 194, 1 new
  seed_42: 191, 0 new             seed_43: 193, 2 new             seed_44: 193, 1 new
  every draw: 207 clips, 0 not placed, drc pass, 0 violations, 116,334 to 124,847 stock markers
  die 442.368 x 222.210 um: 45 x 23 = 1035 windows, 310 wholly in the notch: 725 counted
  covered together: 699 of 725 (96.4%)
  touched windows (build/txeq_eco1/reports/eco1_windows.txt): 185 of 186 drawn
  touched and not drawn: (5,18)
  exit 1

All 46 draws (the whole run and 45 seeds) passed with no marker in a judged rule. The stopping
rule of L4-1, four draws in a row that add fewer than five new windows between them, was reached
with seed 100: seeds 38, 39, 40 and 100 added 2, 0, 1 and 1 (and the last four, 41 to 44, added
1, 0, 2 and 1). One touched window was never drawn, (5,18), so the tally exits 1, as it must while
a touched window is undrawn, and after these 46 draws the other half of the rule was not met (see
below).

What the undrawn windows hold (``scripts/window_contents.py --def build/txeq_eco1/eco1.def
--start build/txeq/final.def`` with the tile's and the memories' LEF; ``/var/cache`` copy)::

  (5,18) (49.2, 173.9) to (59.0, 183.6) um: macros fakeram_256x128 36%, fakeram_256x128 60%;
    0 logic cells, 0 fill/decap/tap; 38 nets pass; ECO: 0 cells, 12 nets
  over a tile (52 to 100%), no top cell but fill in (5,4), none of the ECO's:
    (2,1) 0 nets; (20,1) 67; (37,1) 64; (40,1) 49; (4,3) 0; (5,4) 1; (44,4) 2; (2,5) 0;
    (2,6) 4; (31,6) 78; (32,6) 64; (37,6) 61; (37,7) 20; (40,7) 31; (31,8) 28; (0,9) 44;
    (32,9) 20; (37,9) 22; (29,10) 42; (30,10) 45; (34,10) 46
  along the notch's south edge, fill only: (31,12) 1 net; (35,12) 0; (38,12) 0
  west of the notch, fill only: (13,15) 8 nets

The one touched window left lies over two history SRAMs (96% of it) and the gap between them,
with 38 of the top's nets passing over, 12 of them rerouted by the ECO, and no cell at all; a draw picks it
rarely, since sign-off's draw favours windows with more shapes, and 45 seeds did not pick it.

Seed search and the last windows (run eco1_drc_draws_3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC cannot be asked for a window, but each seed gives the same draw every time, and a
run writes the clips of all its windows within about four minutes of its start, before its deck
runs on them. ``scripts/drc_seed_search.py`` (``make LEVEL=txeq_eco1 drc-seed-search
DRC_WANT="5_18 ..."``) starts the DRC of each seed with one thread in a folder of its own, stops the
run once its deck has started, places the clips with ``drc_windows.py`` and prints the seeds whose
draw holds a wanted window. A stopped run's verdict counts for nothing: each seed it finds is then
drawn whole, and only whole draws are tallied. Given a window in the notch, which no draw can
hold, it prints no seed and exits 1 (seed 45, ``--want "44 22"``).

On the same clean build, it searched seeds 45 to 99 and 102 to 134 (88 seeds, 9 to 11 minutes each,
3 to 14 side by side). (5,18) was in the draws of seeds 72 and 84 alone; (2,1), (31,12) and (34,10)
were each in one draw (seeds 68, 129 and 131), and each of the other 22 undrawn windows in 2 to 13
of the 88 draws. Seed 84 (which also holds (30,10) and (40,7)) and eleven seeds chosen from the
first 42 searched, each adding the most undrawn windows, cover all of them but (31,12) and (34,10):
84, 55, 68, 77, 69, 51, 73, 62, 70, 86, 59 and 78. They were drawn whole, each with ``signoff run
signoff/txeq_eco1.toml --only drc --seed N -j 3 --out build/txeq_eco1/drc_draws/seed_N``, four side
by side (37 to 42 minutes a draw), and then 129 and 131 with ``-j 7``, two side by side (18
minutes). For seeds 55, 68, 77 and 84 the whole draw's windows were compared with the search's: the
same windows.
The tally of all 60 draws (the order of the first two series, then the
third's), in part (``/var/cache`` copy of its output)::

  ... the 46 draws of eco1_drc_draws_1 and eco1_drc_draws_2, as above ...
  seed_84: 198 windows, 3 new     seed_55: 196, 4 new     seed_68: 192, 3 new
  seed_77: 197, 3 new             seed_69: 194, 2 new     seed_51: 193, 2 new
  seed_73: 196, 2 new             seed_62: 192, 1 new     seed_70: 187, 1 new
  seed_86: 191, 1 new             seed_59: 191, 1 new     seed_78: 195, 1 new
  seed_129: 191, 1 new            seed_131: 194, 1 new
  every draw: 207 clips, 0 not placed, drc pass, 0 violations, 116,334 to 125,408 stock markers
  die 442.368 x 222.210 um: 45 x 23 = 1035 windows, 310 wholly in the notch: 725 counted
  covered together: 725 of 725 (100.0%)
  touched windows (build/txeq_eco1/reports/eco1_windows.txt): 186 of 186 drawn
  exit 0

All 60 draws (the whole run and 59 seeds) passed with no marker in a judged rule, and together
they drew every window of the top's L, so both halves of L4-1 are met: the stopping rule (reached
at seed 100) and every touched window drawn at least once, (5,18) by seed 84. The search picks
seeds by what they draw, so the 14 draws of this series are not a random sample of windows; the
coverage figure is what they drew, and each draw is a whole sign-off DRC run of its own.
