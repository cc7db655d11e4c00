Tile to GDS, runs 1 and 2
=========================

Run 1 built the clock tree on M5 (BUFx12 root, BUFx8 and BUFx12 buffers, skew bound 20 ps),
repaired at SS and FF in the functional mode only, routed and merged the GDS. Sign-off pass 1
(logic, timing, layout and decks) failed one item::

  fail hold/shift/FF: -0.000229 ns, coef_data[6] to u_coef.in_data_q[6]$_SDFF_PP0_/D

The shift mode gives the functional inputs a minimum input delay of 0 where the functional mode
gives 20 ps, and the flow had repaired only the functional mode. Run 2 repairs and reports in
both modes at both corners (four scenes). No constraint or limit was changed.

Global-route layer adjustments were set from the load of the first global route: with none, M3
and M5 were at 67% and 66% while M2 and M4 were at 24% and 30%. With 0.3 on M2 and 0.1 on M3
to M5, 93 edges were over the adjusted capacity with raw capacity still free, and the detailed
route ended with no violation.

=====================  ============  ============
figure                 run 1         run 2
=====================  ============  ============
flow WNS / TNS at SS   +6.6 / 0 ps   +2.1 / 0 ps
flow hold              +10.4 ps      +10.3 ps
GR edges over adjusted 98            93
router DRC             0             0
cell area              3,558 um2     3,572 um2
sign-off               failed        18 checks pass, PARTIAL
=====================  ============  ============

In sign-off pass 2 setup was +27.6 ps at SS, +66.2 at TT and +84.9 at FF; hold +30.5, +20.4 and
+9.8 ps; clock skew 12.1 ps, port skew 7.8 ps, clock slew 28 ps; DRC and LVS clean.

Not run: power and ir. In pass 1 the activity step compiled the top testbench with the tile
netlist (443 MB of generated C++) and one compiler process was still running after 35 minutes, so
the run was stopped and the two checks left out of pass 2. The tile's 1.5% share of the drop is
therefore unmeasured.
