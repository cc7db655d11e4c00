model_writer_probe_1: the rules of the layout tool's timing-model writer on a small case
=======================================================================================

``make LEVEL=txeq_tile writer-probe`` (flow/handoff/writer_probe): a netlist of ten registers at
the slow corner, no wires. Two clock leaves, one buffer (latency 25.5 ps early) and five
buffers (109.5 ps early); one input to a register on each leaf, one input through a gate to
registers on both leaves; a full and a half adder whose ``CON`` carries eight loads, so that the
worst path from ``A`` runs ``A`` to ``CON`` to ``SN``; and a gate (AO332x1) with one signal on three
of its inputs. Each input's setup and hold figure from the session's timing graph (period less
the worst slack, input delay 0), against the model that the writer makes in the same session
(the larger of its rise and fall constraint at zero slews). Run twice: with the layout tool's
defaults, and with the settings of the views' writing session (``tools/hooks/views.tcl``)::

    writer probe, views' settings off:
    check  input         graph    model  model-graph  graph's worst path
    setup  in_early     -13.51   -13.51         0.00  in_early,r_early/D
    setup  in_late      -96.77   -96.77         0.00  in_late,r_late/D
    setup  in_both       13.18    13.18         0.00  in_both,g_both_a/A,g_both_a/Y,r_both_a/D
    setup  in_fa         99.43    42.16       -57.27  in_fa,fa/A,fa/CON,fa/SN,r_fa/D
    setup  in_ha         74.89    25.12       -49.77  in_ha,ha/A,ha/CON,ha/SN,r_ha/D
    hold   in_fa         36.22    36.22         0.00  in_fa,fa/A,fa/SN,r_fa/D
    hold   in_joint      12.19    12.19         0.00  in_joint,...,g_joint/B1,g_joint/Y,r_joint/D
    writer probe, views' settings on:
    setup  in_joint      61.42    61.42         0.00
    hold   in_joint      -7.86    -7.86         0.00

(Rows of inputs that go straight to a register are left out here; they all read 0.00.)

Rules that the probe shows
--------------------------

1. **Clock latency: per endpoint.** Each setup arc counts from the clock arrival at the
   register that the path ends on, early at setup: ``in_late`` is the library setup less the long
   leaf's 109.5 ps, ``in_early`` the same less the short leaf's. An input to both leaves takes the
   worse of its two endpoints. The writer does *not* count from the tree's latest arrival, and
   the tile's skew is not the cause of its model miss; bounding the tree, or balancing the leaves
   of the neighbour registers, would not have mended it.
2. **Arcs from one output to another are left out.** On ``in_fa`` and ``in_ha`` the graph's worst
   path runs through the adders' ``CON`` to ``SN`` arc, and the model is 57 and 50 ps short: the
   writer took the direct ``A`` to ``SN`` arc. A script over ASAP7's Liberty finds such arcs in two
   cells only, ``FAx1`` and ``HAxp5``. The tile has 4,060 ``FAx1``.
3. **Inputs that carry one signal.** By default the layout tool times the inputs of a gate that
   carry one signal as switching together, which shortens the early delay: ``in_joint``'s hold
   figure is 12.19 ps that way and -7.86 ps with the inputs timed one by one. OpenSTA, which the
   model check's flat side and sign-off's timing use, gives -7.86 ps (``sta`` on the same netlist).
   The writer follows whichever the session uses.

What followed
-------------

Rule 3 went into the views' writing session (a setting of the layout tool's own, in a hook in
``tools/hooks/views.tcl``); rule 2 into the tile's ECO stage, which splits the adders on the port
paths that the writer would read short (``flow/common/adder_split.tcl``). The tile's check after
both: runs/tile_model_check_2.rst.
