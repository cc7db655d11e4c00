=============================
BUCKIE-TXEQ hand-off package
=============================

The chip team and the test engineers get both levels of BUCKIE-TXEQ as one package, made by
``make handoff`` in ``build/handoff/``. Each level has a folder of its own, ``txeq_tile/`` and
``txeq/``, and the manifest ``doc/handoff_manifest.txt`` lists every file with its SHA-256 sum and
the commit that it was built from.

Release 1.2 (ECO 1 on release 1.1) has a package of its own, made by the same ``make handoff`` in
``build/handoff_eco1/``: release 1.1's tile in ``txeq_tile/`` and the ECO'd top in
``txeq_eco1/``, with the same files as below and the manifest ``doc/handoff_manifest_eco1.txt``.
The top's files there are named ``txeq.*``, as the design is; only the folder tells the two tops
apart. Its tile files have the same SHA-256 as in ``build/handoff/``.

Release 1.3 adds the 34 Gbps grade (882 ps), whose package ``make handoff`` writes in
``build/handoff_g34/``: the grade's tile in ``txeq_tile_g34/`` and its top in ``txeq_g34/``, with
the same files and the manifest ``doc/handoff_manifest_g34.txt``. The files keep the design names
(``txeq_tile.*`` and ``txeq.*``), since a chip takes one grade, and the constraints are the
grade's (``constraints/txeq_tile_g34.*.sdc`` and ``constraints/txeq_g34.*.sdc``). The grade's
outline, pins and pin order are those of release 1.2, at both levels.


Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the routed layout. The top's holds the eight tiles, merged from the tile's own GDS.
   * - ``LEVEL.v``
     - the routed netlist
   * - ``LEVEL.lef``
     - the abstract: pins on their edges and layers, obstructions on every layer the level
       routes on, and the supply pins
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model at each corner
   * - ``LEVEL.scan.txt``
     - the scan description
   * - ``LEVEL.spef``
     - the parasitics of the routed layout: the flow's one extraction (the platform's
       ``rcx_patterns.rules``), which the timing models, the model check and the top's flat timing
       read at SS, TT and FF alike. For static timing of the level above with the level as a
       netlist (``read_spef -path`` under each instance, as the top's flat timing does), and for
       checking the models.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode that sign-off ran on the level: ``func`` at 941 ps with
       ``scan_en`` held at 0, ``shift`` at 5 ns with ``scan_en`` at 1. The port budgets in them are
       the level's share of each crossing, for the integrator to meet from the other side. They
       source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``,
       which counts the port delays from the registers' mean clock arrival.

The abstracts and models are copied without the tools' comment lines, so that a copy can be
committed and compared with a rebuilt one. The scan descriptions, parasitics and constraints are
copied as they are. A level whose routed layout has no extraction of the flow's own
(``build/LEVEL/final.spef``) gets no package: ``make handoff`` stops and names the missing file.


Abstracts
=========

The tile's abstract obstructs M1 to M5 over its whole outline. Its supply pins are the M5 straps,
with the ends of the M1 and M2 rails at its side edges.

The top is an L, and the notch at its north-east corner must stay free for the PHY's clock
generation block. Its abstract therefore obstructs M1 to M7 over the L only. The top's own routing
blockage starts 0.144 um east of the notch's west edge, and the top's wires may run up to it, so
the obstruction ends at the blockage and not at the edge. ``clk`` and ``aclk_en`` end at the
notch's west edge, and a lane on M4, one track wider than the pin on either side, is left open
from each of them to the blockage.
The supply pins are the M7 straps, the top supply layer, and M8 and above are free over the whole
bounding box.


Timing models
=============

Each model is written at one corner in a session of its own, from the functional constraints
without their ``set_driving_cell`` lines. A driving cell on ``clk`` would otherwise be counted into
every arc (about 25 ps). The inputs of a gate that carry one signal are timed one by one, as
OpenSTA and sign-off time them (``tools/hooks/views.tcl``). The models carry the clock tree's
insertion delay.

The tile's models come from the flow (``make LEVEL=txeq_tile views``), with the tile's own
extracted parasitics. The top's come from ``make LEVEL=txeq handoff-views``, which reads the tiles
as netlists with their parasitics, not as their models, and the top's own extraction
(``build/txeq/final.spef``). Were that extraction refused, as it was while the layout had shorts,
the models would read sign-off's (``build/signoff/txeq/parasitics/CORNER.spef``), or else estimate
the wires from the placement and take the tiles by their models. The second line of each top model
says which parasitics it read.

Delay arcs hold the delays without the on-chip derates, and the level above applies its own 5%.
The setup and hold constraints already include them. Each clock to output has two timing groups,
and the one with an ``sdf_cond`` holds the early delays.


Scan description
================

The description is traced from the routed netlist. It gives the way into shift mode first,
then each chain with its ports, length, clock and inversion, and its flops in shift order. An
example from the tile:

.. code-block:: text

   shift_enable scan_en 1
   clock clk rise

   chain 7
   scan_in scan_in[7]
   scan_out scan_out[7]
   length 345
   inverted 1
   clock clk rise
   flop 1 \u_input.t1_q[71][0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R 0
   flop 2 \u_input.t1_q[74][0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R 1

Instance names are as in the routed netlist, escaped names with their backslash. Position 1 is
the flop next to ``scan_in``. The scan flops have only a ``QN`` output, so each flop
inverts. The last column is the parity of the inversions from ``scan_in`` to the flop's ``SI`` pin,
and a flop of parity 1 holds the complement of the bit that was applied. A chain marked inverted
gives the complement of what was shifted in at ``scan_out``.

In the top's description, ``clock_gate`` names the AXI clock gate, whose ``SE`` pin ``scan_en``
drives, and ``block_scan_enable`` shows that every tile's ``scan_en`` comes from the top's. The
top's chains 16 to 79 each run through one tile chain, named by a ``through`` line, and list the
tile's flops under their hierarchical names (``u_tile_0/...``).


Checks
======

``make handoff-check`` runs every check on both levels. Each has a target that must fail on a
planted fault.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Passes when
     - Planted fault (``...-bad``)
   * - ``abstract-check``
     - the abstract has the die's size, every pin of the DEF on its layer and edge, no pin shut
       in by obstructions, obstructions over the outline on every routing layer and none in the
       free area, and supply pins only on the supply layers
     - ``clk`` moved 1 um into the obstructions
   * - ``model-check``
     - every port's setup, hold and clock to output in the model lies within the tolerance below
       of flat timing, at every corner
     - the first setup arc of the SS model 50 ps short
   * - ``scan-description``
     - every chain's ports, length and inversion, and the number of flops, agree with the trace
       that the scan shift simulation judged (``scan_sim/chains.txt``, which must be newer than
       the netlist)
     - the last flop of chain 2 left out
   * - ``gds-check``
     - the top's GDS places the tile eight times, with the same outline and the same number of
       shapes on every layer as the tile's own GDS
     - a tile GDS without the shapes of one layer

The model check times every port in OpenSTA twice, once from the netlists with their parasitics
and once from the model alone, under the view's constraints with every port against the ideal
clock edge and no uncertainty. A model may be optimistic by at most 5 ps or 3% of the figure,
whichever is larger, since that error would reach silicon. It may be pessimistic by 10 ps or 5%,
because that error only costs margin at the level above. The comparison of every port is written
to ``model_check/compare_CORNER.txt``.

Both levels' models pass at all three corners. The tile's worst figure is 3.8 ps optimistic, on
the setup of ``nbr_east_in[37]`` at SS (run ``tile_model_check_2``). Two rules of the layout
tool's model writer stood in the way until then, and both were shown on a small netlist
(``make LEVEL=txeq_tile writer-probe``, run ``model_writer_probe_1``):

* The writer leaves out arcs from one output of a cell to another. In ASAP7 these are the
  adders' ``CON`` to ``SN`` arcs (``FAx1``, ``HAxp5``), on which the tile's neighbour inputs run, so their
  setup arcs were up to 29 ps short. The tile's ECO stage now splits the 95 adders whose ``CON``
  to ``SN`` arc lies on a port's worst path into gates of the same flavour
  (``flow/common/adder_split.tcl``); every other adder stays.
* By default the layout tool times the inputs of a gate that carry one signal as switching
  together, which shortens their early delays; OpenSTA, which this check uses and on which sign-off's openroad sessions run, times
  them one by one. The views of both levels are now written with the inputs timed one by one
  (a setting in ``tools/hooks/views.tcl``), which took away the hold arcs up to 23.5 ps
  pessimistic.

The writer counts each setup arc from the clock arrival at the register that the path ends on,
as it should; the tile's clock skew plays no part.


Making the package
==================

The views and descriptions are made per level, after the level's final stage.

.. code-block:: text

   make LEVEL=txeq_tile views scan-sim scan-description
   make LEVEL=txeq handoff-views scan-sim scan-description
   make handoff-check
   make handoff

``make handoff`` stops if a file is missing or older than its level's routed netlist.
