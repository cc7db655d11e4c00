tile_model_check_2: the tile's timing model through its check
==============================================================

The tile rebuilt from an empty build folder at each step, on 4 threads, model check at SS, TT and
FF (``make LEVEL=txeq_tile finish views model-check``). Tolerance and planted fault unchanged:
5 ps or 3% optimistic, 10 ps or 5% pessimistic.

==========================================================  ===========  ==============================
Step                                                        misses       worst
                                                            SS/TT/FF
==========================================================  ===========  ==============================
release 1.0's flow (as tile_model_check_1)                  22 / 21 / 11 setup 29.0 ps optimistic,
                                                                         hold 20.9 ps pessimistic
adders barred from synthesis, an experiment only            16 / 5 / 2   hold only, 18.4 ps pessimistic;
                                                                         no setup miss
views written with the inputs timed one by one              15 / 16 / 9  setup only, 29.0 ps optimistic
the same, and the ECO's adder split                         0 / 0 / 0    setup 3.8 ps optimistic
                                                                         (``nbr_east_in[37]`` at SS)
==========================================================  ===========  ==============================

Diagnosis
---------

The attempts of tile_model_check_1 assumed that the writer counts setup from a wrong clock
arrival. The probe (runs/model_writer_probe_1.rst) shows that it counts from each endpoint's own
arrival, and that it leaves out the adders' ``CON`` to ``SN`` arcs. Tried on the tile's own layout:

* **Setup.** With ideal clocks in the view session the model of ``nbr_west_in[5]`` is still
  27.6 ps under the graph's figure (625.0 against 652.6 ps), so the error is in the data path.
  Its worst path runs through four ``FAx1``, two of them ``CON`` to ``SN``. With those arcs disabled on
  every adder (``set_disable_timing -from CON -to SN``), the graph gives that port 29.03 ps less,
  the model's error to 0.03 ps, and the same emulation accounts for every setup miss.
* **Hold.** The hold misses are on a different cause. For ``nbr_west_in[6]`` at SS the layout
  tool's own graph gives 57.6 ps, equal to the model, and OpenSTA on the same netlist and SPEF
  36.7 ps. The worst hold path differs at ``_30427_`` (AO332x1), which two inputs of one net drive:
  its early fall delay from ``B2`` is 28.9 ps in the layout tool, which times the two as switching together,
  and 48.8 ps in OpenSTA.
* **Experiment: no adders.** Synthesis with ``FAx1`` and ``HAxp5`` barred took every setup miss
  away, which confirms the cause, but grew the tile's cell area by 25% (3,813.9 against
  3,052.1 um2 at synthesis, 28,336 cells against 21,793) and its floorplan to 4,057 um2 of cells
  at 59%, over the tile's die goal (5,644 um2). Not taken.

Changes
-------

1. The views' writing session times the inputs of a gate that carry one signal one by one, as
   OpenSTA and sign-off do (a hook of the layout tool, ``tools/hooks/views.tcl``, sourced by
   ``flow/common/views.tcl`` and ``flow/handoff/timing_model.tcl``). Every hold miss went.
2. The tile's ECO stage splits the adders that the writer would read short
   (``flow/common/adder_split.tcl``, ``ADDER_SPLIT = 1`` in the tile's config): it times each
   port with and without the ``CON`` to ``SN`` arcs, and where a figure moves by over 2 ps it
   replaces the adders whose ``CON`` to ``SN`` arc is on that port's worst path by XOR2, XNOR2,
   MAJ and an inverter of the same flavour, in rounds until no figure moves::

       round 1: 4060 adders, 65 port figures differ by over 2.0 ps (worst 29.0 ps), 55 adders split
       round 2: 4005 adders, 31 port figures differ by over 2.0 ps (worst 17.9 ps), 25 adders split
       round 3: 3980 adders, 12 port figures differ by over 2.0 ps (worst 14.3 ps), 13 adders split
       round 4: 3967 adders, 2 port figures differ by over 2.0 ps (worst 9.0 ps), 2 adders split
       round 5: 3965 adders, 0 port figures differ by over 2.0 ps (worst 0.0 ps), 0 adders split
       adders split: 95

   The ECO then routed 649 nets with no router marker; the flow's slack stayed at +16.5 ps
   (+16.4 before) and hold at +10.7 ps.

Outcome
-------

::

    PASS txeq_tile SS: 1754 of 1754 port figures within 5 ps or 3% optimistic, 10 ps or 5% pessimistic
    PASS txeq_tile TT: 1754 of 1754 port figures within 5 ps or 3% optimistic, 10 ps or 5% pessimistic
    PASS txeq_tile FF: 1754 of 1754 port figures within 5 ps or 3% optimistic, 10 ps or 5% pessimistic

Worst remaining: setup 3.8 ps optimistic at SS (``nbr_east_in[37]``), 2.8 at TT, 2.2 at FF; hold
1.6 ps optimistic at SS (``nbr_west_in[3]``). The split decides on the extracted wires of the routed
layout with the new nets unwired, so a few ps come back once they are routed. The top's views are
written with the same session settings; the top has no adder split, since its own check passed.
