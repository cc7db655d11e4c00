=========================
BUCKIE-TXEQ design review
=========================

The plan was reviewed twice before design work, each time from the
requirements and the plan alone. Every finding came with a concrete failing
case and was accepted, and the design carries every fix. Rows DR-1 to DR-12
come from the first review and R2-1 to R2-4 from the second. Rows R3-1 to
R3-4 were found later, in the RTL and in layout, and each of them changed the
design as well. Rows R4-1 to R4-9 come from the whole sign-off runs and the
second series of top layouts, and rows L2-1 to L2-10 from a review of what
those runs left, worked in the third series of top layouts
(``runs/top_route_7.rst``). R4-6 to R4-8 were closed by L2-2 to L2-5. Rows
L3-1 to L3-6 come from a review of release 1.0 and were worked for release
1.1 (``runs/release_1_1.rst``), and rows L4-1 to L4-3 from a review of release
1.1, worked with ECO 1 (``runs/eco1_1.rst``). Rows L5-1 and L5-2 come from a
review of release 1.2 and were worked for release 1.3.

The last column names what covers the row. A testbench run is named by its
``+test`` argument (for example ``test=reload``). A flow step is named by
level and stage, with its result where it has run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The platform's model of ``fakeram_256x128`` ORs each write into the
       old word. Once the history wraps, +1 and -1 both read back as -1 (and
       zero bits read X in four-state simulation), so every LMS step after
       cycle 512 is wrong and no report matches the model.
     - serious
     - Our own models of both SRAMs behind the wrappers. The word read at a
       tag is held in a 512-flop register for the sweep.
     - ``test=workload`` (4,200 cycles, several history wraps) and
       ``test=random``, bit-exact against the model. The same runs on the
       netlist have not been run yet.
   * - DR-2
     - The window of even cycle c needs lane 0 of cycle c+1, so it can be
       complete only in cycle c+2. Addressed by the cycle count at write
       time, it lands one entry late, and a report tagged c steps with the
       window of c-2, which has nothing to do with its error.
     - serious
     - The cycle number is the presentation cycle at ``sym_data``. The
       capture carries c[8:1] and writes at edge c+2, always even. Reads use
       ``bc_tag[8:1]`` at odd edges.
     - ``test=capture``: capture positions 0, 1, 18 and 19 and two random
       ones, reports tagged on either side of each change, rows at both ends
       of the port read back after each.
   * - DR-3
     - A two-flop synchronizer on ``rst_n`` releases the reset one edge early
       or late at random, so the block's cycle 0 and the controller's differ
       by one and every tag is off. A core reset alone restarts the count
       while the controller's runs on.
     - serious
     - ``rst_n`` is synchronous to ``clk`` with no synchronizer. Cycle 0 is
       the first cycle in which it is sampled high, and the controller counts
       from there.
     - ``test=reload`` (core reset alone in mid-traffic, then reports
       tagged from the new origin), ``test=capture`` and ``test=random``.
   * - DR-4
     - A set point write lands in cycle 18 of a sweep. The sweep steps the
       new set point's rows with errors measured under the old one, or the
       reload and the sweep fight over the register file's read port and the
       coefficient bus and one of them loses rows.
     - serious
     - One sequencer owns the read port and the bus and runs one job at a
       time. A sweep latches its set point at acceptance. Set point writes
       and reloads wait for the sweep, ``bc_ready`` is low while they wait
       and run, and reports tagged before the reload finished are dropped
       and counted.
     - ``test=reload``: set point writes accepted at every offset from -1 to
       36 cycles from a report's job start, active-row writes at every sixth
       offset, reports in flight across each change.
   * - DR-5
     - Both resets are released together and an AXI write to row 100 is
       accepted with OKAY in cycle 8, and the clear then wipes it in cycle
       103. With ``rst_n`` alone held, the register block keeps accepting
       accumulator accesses that nothing serves.
     - serious
     - While the core is in reset or clearing, accesses to accumulators and
       core registers complete at once with SLVERR and no effect. The
       core-side request register was to be reset by either reset. R2-3
       changed that to ``rst_n`` alone.
     - ``test=resets``: resets in each cycle of an AXI transfer, alone and
       with ``s_axi_aresetn``, accesses from the first cycle after release
       through the clear, writes accepted in cycles 129 and 130.
   * - DR-6
     - ``s_axi_aresetn`` alone resets the active set point to 0, the tiles
       are reloaded with all-zero rows, and every code becomes 32 in live
       traffic.
     - serious
     - ``CAPTURE_POS``, ``SETPOINT`` and ``LMS_ENABLE`` live in the core
       domain and are reset only by ``rst_n``. The AXI reset clears only the
       AXI handshake state.
     - ``test=axi_reset``: AXI resets alone in mid-traffic, codes bit-exact
       throughout.
   * - DR-7
     - A report tagged 300 is accepted in cycle 131, when entry 150 has never
       been written, and its X (random data in silicon) reaches every tap of
       the active set point. An odd tag 301 silently steps with cycle 300's
       window.
     - serious
     - ``bc_ready`` stays low until the clear is done and every history
       entry has been written. Reports with an odd tag or a tag older than
       the history holds are accepted, dropped and counted.
     - ``test=tags``: the earliest report (accepted in cycle 516), odd,
       stale and boundary ages, counters and accumulators against the model.
   * - DR-8
     - Lane columns of 0.864 um are narrower than any flop (``SDFHx1`` is
       1.35 um), so no register fits inside its column and a fixed placement
       of 32 registers a lane is illegal.
     - serious
     - Columns of 0.648 um. A register is in its column when its centre is.
       Neighbouring lanes' registers use a three-row interleave, and the
       output registers fill the bottom 6 um.
     - Tile placement: 2,480 registers fixed in their columns, the farthest
       output register 5.21 um from its port. The tile's floorplan and
       placement check.
   * - DR-9
     - With 69 um tiles and a 575 um foot, about 1,150 nets cross the band's
       east edge against about 1,210 horizontal tracks on M6 over the tiles
       and in an 8 um strip, which is 95% of capacity.
     - serious
     - Tiles 52.92 um wide keep the die 442 um wide, and over the tiles and
       the strip M6 has 1,519 free tracks at the cut, so it is at 71%. The
       specification keeps the track budget of every cut.
     - Top, first global route: 1,083 nets against 1,519 free M6 tracks
       (71%), no overflow.
   * - DR-10
     - A band of 125 x 92 um at 52% leaves 81 um2 for cells once the SRAMs
       (5,899 um2) are in, and only 4 um of height over them for F1 and F2.
     - serious
     - The band is sized from its rows and macros. F1 takes 5.94 um along
       the north edge and F2 10.8 um along the south edge, and the SRAM pin
       channels are 18.144 um wide.
     - Top floorplan and placement: band 136.512 x 103.14 um, utilization
       50.5% at the floorplan and 55.6% after placement.
   * - DR-11
     - F1, F2, F3 and the history read register alone are over 4,300 flops,
       so about 12 top chains of at most 400 cannot take the top's 4,800 to
       5,000 flops.
     - serious
     - 16 top chains, each on its own top-level scan ports. The plan's 320
       flops a chain is exceeded at about 368 (5,892 flops), still under 400.
     - Chain check of the tile's placement (8 chains of 344 or 345). The
       top's chain check and the scan shift simulation have not been run
       yet.
   * - DR-12
     - F3 to T1 is a few microns. If the tree clocks the tiles 85 ps after
       the top's flops, hold fails at FF by about 45 ps on all 1,280 symbol
       bits.
     - minor
     - The top's tree is balanced to the tiles' internal insertion delay
       from their timing views, and the SRAM clock pins hang on the register
       tree.
     - Flat timing at FF, with F3 to T1 hold in its report: +56.4 ps on the routed top (run top_route_1).
       The tile's views carry its insertion delay.
   * - R2-1
     - A 9-bit tag cannot show that a report is too old. A report that waits
       at the port behind a sweep can be accepted after its history entry
       was overwritten, and an age computed at acceptance wraps.
     - serious
     - The age counts from the report's first presentation plus the cycles
       it waits, in 10 bits, saturating. The sender must present a report
       within 511 cycles of its tag. Reports whose entry may have been
       overwritten by the time of the history read are dropped
       (``DROP_TAG``).
     - ``test=tags``: a stale report waiting behind two others, ages 511 to
       515 at the job start.
   * - R2-2
     - The top's IR-drop budget leaves out the tiles' current, which flows
       through the top's M6 and M7 mesh.
     - serious
     - The top's drop analysis loads each tile instance with that tile's own
       sign-off power, which is the sign-off command's default for a
       hardened block, and the mesh is sized for it.
     - Sign-off IR-drop check of the top: 2.17% against 1.5% on the routed top (run top_route_1), listed as open.
   * - R2-3
     - After an AXI reset alone, an old accumulator access waiting behind a
       sweep could complete a new one.
     - serious
     - The core latches every accepted access at the ``clk`` edge after
       acceptance and always finishes it, so an accepted write takes effect.
       After an AXI reset the AXI readies stay low until the core has
       finished the old access, and its response is discarded. The
       core-side request register is reset only by ``rst_n``, unlike the
       first fix of DR-5.
     - ``test=axi_reset``: AXI resets while an access waits behind a sweep,
       while a response waits for ``bready`` and while a ready is high.
   * - R2-4
     - A report could be applied between a coefficient change and its
       reload.
     - serious
     - An accumulator write and the reload of its row are one sequencer job,
       and so are a set point write and its reload of 32 rows. A held report
       always starts before a waiting AXI job. ``bc_ready`` is low from the
       cycle after an access reaches the core until its job ends, and
       reports tagged before the reload boundary are dropped
       (``DROP_RELOAD``).
     - ``test=reload``: even tags just before and from each reload
       boundary.
   * - R3-1
     - A held report always starts before a waiting AXI job, and
       ``bc_ready`` allowed a new report every 36 cycles. Reports accepted
       back to back then kept an AXI access waiting without bound.
     - serious
     - ``bc_ready`` is low while any AXI access waits for the core or runs
       in it, not only a reload. An access now waits at most about 71
       cycles.
     - ``test=workload`` (reports as fast as they are taken) and
       ``test=reload`` (AXI accesses at every offset from a report's job
       start).
   * - R3-2
     - Repeaters on the feed from F2 to F3 could only stand in the feeder
       strip, and each pulled its net back to the few M6 tracks near the
       strip. The router made detours of up to 280 um, and F2 to F3 failed
       by 0.8 to 1.2 ns after global route.
     - serious
     - No repeaters on the feed. Each F2 and relay 1 register has its own
       ``BUFx4f`` driver in the F2 rows, the receivers stand in the F3
       fences, and the nets run on M6 and M7, kept out of repair.
     - Top, first global route: no overflow, and F2 to F3 of tile 5 is the
       worst functional path at +43.8 ps.
   * - R3-3
     - Port buffers on the 3,840 code outputs could only stand in the
       strip, a tile's height up and back, which doubled the wire and
       overloaded 56% of the die.
     - serious
     - No port buffers on the codes. Each tile's output register drives its
       code pin, and the port lies straight under it.
     - Top placement.
   * - R3-4
     - The tile's first sign-off failed shift-mode hold at FF by 0.2 ps on
       a coefficient input, because the flow repaired only the functional
       mode.
     - serious
     - Repair runs in both modes at SS and FF.
     - Tile sign-off, pass 2: hold +9.8 ps at FF.
   * - R4-1
     - Left to the tree builder, the tiles' clock pins were 288 ps deep at
       SS, so the top's registers waited until 560 ps and every input paid
       about 56 ps of derate on its hold check.
     - serious
     - A trunk of four low-Vt buffers from the clock port, now at the foot
       of the band's east edge, feeds the tiles' pins at 187 ps. The tree
       balances the registers against it and the tiles' insertion delay.
     - Run top_route_5: clock latency 446 ps, skew 21 ps; flat timing.
   * - R4-2
     - Hold repair swapped the symbol ports' own buffers for HB1 cells,
       which drove the wire to F1 with 384 ps of slew and missed setup by
       103 ps.
     - serious
     - The input port buffers are kept as placed, and hold cells go behind
       them.
     - Run top_route_4: setup +10.4 ps at SS.
   * - R4-3
     - Sign-off's electrical check found all 3,840 code ports driven
       straight by the tiles' pins (R3-3).
     - serious
     - Five rows under the tiles hold one BUFx2 for each code port, under
       its tile pin and its port. The row next to the tiles stays empty,
       since its upper rail lies on the tiles' edge, where the grid has no
       vias.
     - Run top_route_5: port buffers pass.
   * - R4-4
     - The register file's clock pins hung on an F1 register's leaf, 30 um
       away, and left that leaf with 94 ps of slew at TT, against 60.
     - serious
     - Each SRAM and register file clock pin gets a leaf buffer of its own
       beside it, driven like the nearest register's leaf.
     - Run top_route_5: clock slew 26.7 ps at TT.
   * - R4-5
     - Eleven mutants of the tile's input registers changed only the tile's
       neighbour windows and the codes right after a reset, which the top's
       bench can never show. The tile's mutants failed their bar (10 of 20
       control mutants caught, against 14).
     - serious
     - The tile has a bench of its own, at its ports, with short resets and
       coefficient rows around every release.
     - Tile whole sign-off run: 20 of 20 control mutants caught, PASS.
   * - R4-6
     - The platform's abstract of ``fakeregfile_128x64`` ends its M4 supply
       straps 24 nm from the ends of every third signal pin, and no M4 wire
       into those pins meets the end-of-line rule.
     - serious, closed by L2-3
     - An M5 obstruction over the pin column (L2-3).
     - Run top_route_5: about 200 router markers and the VDD to VSS short.
   * - R4-7
     - At the south edge of the F1 rows, above the SRAMs, some 1,300 F1
       outputs climb to cross the SRAMs. The router leaves shorts there, and
       the rows carry the worst static drop.
     - serious, closed by L2-2 and L2-5
     - F1 and F2 in columns under their pins, and the grid through the rows
       above and below the SRAMs (L2-2, L2-5).
     - Run top_route_5: about 500 router markers, IR drop 2.78%.
   * - R4-8
     - The global route spreads the feed over every M6 track above the
       tiles, so a feed net to a far tile runs up to 330 um east and two
       drops of up to 110 um, with no repeater, and reaches 1.1 ns of slew.
     - serious, closed by L2-4
     - Repeaters in rows of the channels between the tiles (L2-4).
     - Run top_route_5: 754 pins over the slew limit at TT.
   * - R4-9
     - The route stage's hold repair met every end on the first global
       route, but the second global route, after legalizing, moved three F3
       to tile 6 paths to -4.6 ps, and sign-off read -2.2 ps.
     - serious
     - A second round of hold repair on the new routes at the top.
     - Run top_signoff_2: hold +11.5 ps at FF, setup +31.6 ps at SS.
   * - L2-1
     - The locked goal reads ``bench_max_latency_cycles``, but the top's
       bench printed ``FIGURE latency_cycles``, so the goal had no figure to
       read.
     - moderate
     - The bench prints ``FIGURE max_latency_cycles``, the largest latency
       over the 32 pins, and still fails when any pin differs.
     - Sign-off bench and goals, ``-v``: ``bench_max_latency_cycles: 7 (at
       most 8)``.
   * - L2-2
     - About 1,300 F1 outputs climbed at the F1 rows' south edge to cross
       the SRAMs, under the symbol nets coming down, and an exclusive F1
       fence pushed the port buffers and hold cells out below F1, so that
       every symbol net ran down past F1 and back.
     - serious
     - Symbol pins spread in bit order over the north edge; every F1
       register fixed in a column under its pin, its F2 register in the same
       column; no F1 fence; F1 34 rows and F2 32.
     - Runs top_route_7 to 9: router markers 714 to 0.
   * - L2-3
     - The register file's abstract starts its M4 supply straps 24 nm from
       a third of its pins, and the router entered each pin by a V4 whose
       M4 enclosure runs into them.
     - serious
     - An M5 obstruction, one track wide, over the pin column, so that
       every pin is entered on M4 from the west. The kit's views are
       unchanged.
     - Test case of the register file (350 markers to 0); run top_route_9
       and sign-off runs: routing and LVS pass.
   * - L2-4
     - Feed nets of up to 330 um had no repeater, and reached 1.19 ns of
       slew against 0.32 ns.
     - serious
     - Rows in the seven channels between the tiles, a strap pair down each,
       and repeaters placed by script at every second channel on the net's
       own row, three to a row at most.
     - Run top_route_12: no pin over the slew limit in the flow's
       extracted report.
   * - L2-5
     - The rows between the SRAMs and F1 lay inside the SRAM grid's halo,
       with no M5 straps or vias to their rails, and carried the worst drop.
     - serious
     - The SRAM grid's halo is kept on the pin edges only; the core grid's
       straps and vias reach every row.
     - Sign-off try1 and try2: IR 1.87% against the top's 2.25%.
   * - L2-6
     - Flat timing counted the port budgets from a mean arrival that took in
       the tiles' registers, and missed hold in shift by 6.7 ps where
       sign-off passed.
     - moderate
     - The tiles' clock inputs are disabled while the flat run reads the
       constraints, so the mean is the top's own, as in sign-off.
     - Flat timing on run top_route_12: all runs pass; the planted late tile
       fails.
   * - L2-7
     - The flow had no ECO stage, so the last violations could only be
       mended by running the whole flow again.
     - moderate
     - Stage ``eco`` on the routed database: electrical, setup and hold
       repair where there is a miss, incremental global and detailed
       routing; finish, sign-off and the views read its database.
     - Both levels: the stage leaves a clean layout unchanged (the tile's
       DEF bit for bit); planted failures stop it.
   * - L2-8
     - While the layout had shorts, flat timing read sign-off's parasitics.
     - minor
     - The top's own extraction runs on the clean layout, and the flat
       summary names the files it read.
     - Flat timing on run top_route_12.
   * - L2-9
     - The starting utilizations were quoted at different stages (top at
       route, tile at placement).
     - minor
     - Both are measured after the first global placement, before repair,
       from a database saved there.
     - ``make check`` on both levels.
   * - L2-10
     - The routed pictures showed only a wash of metal.
     - minor
     - ``make pictures``: placement with fences and macros, congestion,
       drop of each rail, markers and clock nets, for each level.
     - ``doc/images/``.
   * - L3-1
     - The tile's timing model was up to 29.0 ps optimistic on the setup of
       ``nbr_west_in[5]`` at SS (433.0 ps against 462.1 flat), and the model
       check failed on 22, 21 and 11 of 1,754 figures at SS, TT and FF.
     - serious
     - The cause was measured on a small netlist: the layout tool's model
       writer leaves out the adders' ``CON`` to ``SN`` arcs, and by default
       times inputs of one signal as switching together. The views are
       written with such inputs timed one by one, and the tile's ECO splits
       the 95 adders whose ``CON`` to ``SN`` arc lies on a port's worst path.
       Bounding the tree's skew was not tried: the writer counts each arc
       from its endpoint's own clock arrival.
     - ``make LEVEL=txeq_tile writer-probe`` (runs model_writer_probe_1);
       the model check passes at SS, TT and FF, worst 3.8 ps optimistic
       (runs tile_model_check_2, release_1_1).
   * - L3-2
     - ``make signoff`` failed on the tile's model check while
       ``signoff/pending`` was empty.
     - moderate
     - The miss stood in ``signoff/pending`` under ``model_check`` from
       commit ``f4fb389`` and left it in ``a2b8762``, which mends it.
     - ``git log signoff/pending``.
   * - L3-3
     - The package had no SPEF and no SDC.
     - moderate
     - ``make handoff`` packs each level's SPEF (the flow's one extraction,
       which views, model check and flat timing read at every corner) and
       the SDC of both modes, each in the manifest with its SHA-256, each
       described in ``doc/handoff.rst``.
     - ``doc/handoff_manifest.txt`` of release 1.1.
   * - L3-4
     - The markers picture drew 117,719 sign-off DRC markers of rules that
       sign-off does not judge in one colour, as if DRC had failed.
     - minor
     - Stock markers are drawn pale with their count and "stock, not
       judged", judged ones (items ``rule/NAME``) on top; the legend gives the
       windows the deck ran on. The picture fails when the stock markers do
       not add up to sign-off's ``drc_stock_markers``.
     - ``doc/images/*markers.png`` of release 1.1.
   * - L3-5
     - Sign-off's DRC had seen 207 of the top's 1,035 windows and 36 of the
       tile's 66.
     - moderate
     - More draws (``--seed``) were run on the release layouts, each in a
       folder of its own (``make LEVEL=... drc-draws``), and a script
       counted the windows that they covered together. Every draw passed,
       and the series is in the run record. The counting script and its
       planted fault were removed under L5-2, so no standing check rests on
       them.
     - ``runs/release_1_1.rst``, DRC coverage, as run.
   * - L3-6
     - The congestion legend counted the notch's blocked cells: 246,865 of
       301,864 cells at 90 to 100%.
     - minor
     - The notch is drawn as outside the die and its cells are left out;
       cells over macros and tiles are counted apart. At the top 46,212
       cells remain, 6,038 of them at 90 to 100%.
     - ``doc/images/txeq_congestion.png`` of release 1.1.
   * - L4-1
     - The DRC draws on release 1.1 left part of the top's L undrawn. The
       draw favours windows with more wires, so sparse windows come up
       rarely.
     - moderate
     - On the ECO'd top, further draws of the sign-off command's DRC were
       run side by side, each with its own ``--out``. Scripts listed the
       windows that the ECO touches, counted the windows that the draws
       covered and searched seeds by their draws' clips, and the seeds
       found were drawn whole. All 60 draws passed. The scripts and their
       make targets were removed under L5-2.
     - ``runs/eco1_1.rst``, DRC coverage, as run (runs eco1_drc_draws_1 to
       eco1_drc_draws_3).
   * - L4-2
     - Mutant 90 (the history read register reloading in every cycle)
       survived, because the project's SRAM model kept its read output
       through write and idle cycles.
     - moderate
     - The ECO's model patch gives the model the platform's read behaviour
       and keeps its own write. The mutant fails 11 of 12 bench runs, and the
       ECO's configuration plants it as a ``[[fault]]``. The design passed
       unchanged.
     - Faults check of run eco1_signoff_1; ``runs/eco1_1.rst``, Mutant 90.
   * - L4-3
     - The top's setup slack fell from +58.2 ps to +37.6 ps between releases
       1.0 and 1.1, and no record named the paths.
     - minor
     - The ECO's record gives the five worst setup paths at SS and hold
       paths at FF before and after the ECO, and the worst new paths. Release
       1.0's paths were not kept and its build was not redone.
     - ``runs/eco1_1.rst``, Timing before and after.
   * - L5-1
     - The README ran to 326 lines, with three release sections and one
       table that mixed release 1.1's rows with ECO 1's, where a short
       README was asked for.
     - minor
     - The README is rewritten to the design, one small layout picture,
       the status of each release and grade, one table of targets with a
       column for each grade, the build and test commands, the tools and
       what is open. The release narratives moved into the run records of
       releases 1.1 and 1.2.
     - The README at release 1.3.
   * - L5-2
     - The DRC window tally (``make drc-windows``) and the seed search
       (``make drc-seed-search``), with the window lists that fed them,
       audited and drove the sign-off command's DRC, which is not the
       project's to do.
     - moderate
     - The scripts are removed with their make targets and the planted
       fault ``drc-windows-bad``. ``make drc-draws``, which only runs the
       sign-off command with its own ``--seed``, stays, and further draw
       series are no part of a release. The integration notes state that
       the DRC sign-off judges the windows that each run draws and that the
       chip's own DRC covers the block whole.
     - The commit that removes them; *BUCKIE-TXEQ integration notes*,
       Known limitations.


ECO 1
=====

Rows E1 to E4 are the findings on the plan of ECO 1, which adds the per-pin
``LMS_HOLD`` and ``RAIL`` registers to release 1.1's top (*BUCKIE-TXEQ
specification*, ECO 1), and their fixes. Each fix is part of the ECO's
design.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Report R1 sweeps from cycle 2,001. An ``LMS_HOLD`` write for pin 5 is
       accepted at edge 2,010, and ``bc_ready`` is still 1 in cycle 2,011,
       so report R2 is accepted and held. A held report starts before a
       waiting AXI job, so R2 starts in cycle 2,037 and steps pin 5 at edge
       2,045, and the hold write starts only in cycle 2,072. The plan's rule
       that a hold acts from the next report was false, and a rail clear in
       the same place would wipe the flags that R2 set.
     - serious
     - A hold write or a rail clear acts from the first report job that
       starts after its own job. A report held when the sequencer becomes
       free runs first under the old mask, and the flags that it sets fall
       under the clear, as for ``LMS_ENABLE``.
     - Testbench ``+test=order`` (run ``+test=hold,order +seed=11``): a hold
       write and a rail clear accepted from one cycle before a sweep to its
       last cycle, with a report held behind it, against the model.
   * - E2
     - A rail flag built from the step logic's saturation condition depends
       on the history word's 32:1 pin mux, the tap decode and fourteen
       compares, which the routed top has only inside the cone of
       ``row_q``. Importing the flag's whole fan-in cone copies about 600
       cells and puts a second load on each of the 512 ``hist_word`` flops,
       on paths that a repair of new paths alone leaves unrepaired.
     - serious
     - The flag is decided on the existing write-back register (``row_q``
       and ``write_row_q``) by comparing each tap with the rails, so its
       cone stops at existing registers. Imported cones are cut at existing
       registers and nets, and repair covers every endpoint whose driver or
       clock leaf gained load.
     - The ECO run, with the cells added against the estimate and the
       sign-off setup and hold of the ECO'd top (``runs/eco1_1.rst``).
   * - E3
     - Write data is held in two 9-bit registers (``request_data`` and
       ``latched_data``), and the register write mux (``current_data``) is
       5 bits wide. Widening only one stage gives 71 flops instead of 78,
       and a write of 0x8000 to hold pin 15 stores 0.
     - minor
     - All three stages of the write path are widened to 16 bits, which
       makes 78 new flops in all.
     - Testbench ``+test=hold`` and ``+test=rail``: writes with each bit of
       each new register set alone and read back, and 0x8000 to 0x040
       holding pin 15. Scan chain lengths in the ECO's final check.
   * - E4
     - With the interface change kept only as a patch under ``build/``, the
       committed interface document would still call 0x040 unmapped while
       the ECO'd top answers OKAY there.
     - minor
     - The documents are edited directly and describe release 1.1 and ECO 1
       side by side. Only the changes to the RTL, the testbench and the
       model are patches.
     - *BUCKIE-TXEQ interface*, which now describes both (Registers).


Speed grade 34
==============

Rows G1 to G4 are the findings on the plan of the 34 Gbps grade, which builds release 1.2's
function at 882 ps on both levels (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's starting gap of about -22 ps at the top was release 1.1's
       (+37.6 - 59). The grade builds release 1.2's function, whose top has
       +25.1 ps at sign-off and +10.7 ps flat, so the top would start at
       about -34 ps at sign-off and -48 ps flat on ``job_error[0]`` to
       ``row_q[20]``, more than twice the recovery that the plan had sized.
     - serious
     - The starting figures are -34 ps (sign-off) and -48 ps (flat), the
       ``job_error`` path heads the paths to watch, and the first placed top
       of the grade is timed with the grade's tile views before any Vt or
       sizing work, with its gap and worst paths in the run record.
     - Run g34_top_1, the grade's first placed top on the grade's tile
       views: +49.1 ps at SS with scan flops, clock gates, OCV and
       uncertainty in, its five worst paths all ``bc_tag`` into the report
       age and ``step_pin`` into ``row_q``, none on ``job_error``
       (``runs/release_1_3.rst``, First placement).
   * - G2
     - The review was told that release 1.2's 16 top chains hold exactly
       400 flops each, which would leave a fresh stitch no room. That was
       wrong: 400 is the longest chain after the ECO, which stitched its 78
       flops into the nearest chains.
     - not a fault
     - The chain budget is about 374 flops a chain (5,970 flops on 16
       chains), with about 26 places a chain for flops that synthesis at the
       new period may add.
     - The grade's top keeps 5,970 flops, on chains of 373 and 374 (final
       check), and its scan shift simulation passes through all 80 chains
       of the top and its tiles (release build, ``runs/release_1_3.rst``).
   * - G3
     - The plan gave the F2 to F3 feed as up to 300 um, where the
       architecture's budget is about 330 um to the F3 of tile 7.
     - minor
     - 330 um, as in the architecture.
     - The five worst F2 to F3 paths of the grade's placed and routed top
       (run g34_top_6): four into tile 7 and one into tile 6, with 269 to
       325 um between the registers and 170 ps or more to spare at SS
       (``runs/release_1_3.rst``, The feed).
   * - G4
     - The power scale was written as 882.35 / 941.18 = 1.067, a ratio of
       0.9375.
     - minor
     - 941.18 / 882.35 = 1.067. The figures that followed were right.
     - None needed. The locked macro power estimates (3.2 and 1.6 mW) use
       1.067.
