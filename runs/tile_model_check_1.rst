tile_model_check_1: the tile's timing model against flat timing
===============================================================

Commit 08f7275, tile rebuilt from an empty build folder (same layout as tile_signoff_3), model
check at SS, TT and FF (``make LEVEL=txeq_tile model-check``)::

    FAIL txeq_tile SS: 1732 of 1754 port figures within 5 ps or 3% optimistic, 10 ps or 5% pessimistic
    FAIL txeq_tile TT: 1733 of 1754 port figures within 5 ps or 3% optimistic, 10 ps or 5% pessimistic
    FAIL txeq_tile FF: 1743 of 1754 port figures within 5 ps or 3% optimistic, 10 ps or 5% pessimistic

Every miss is on a neighbour input: setup up to 29.0 ps optimistic, and hold of some
``nbr_west_in`` bits up to 23.5 ps pessimistic.

Diagnosis
---------

The worst miss at SS is ``nbr_west_in[5]``, setup 462.1 ps flat against 433.0 ps in the model.
Its worst path in OpenSTA, from the netlist with the flow's extraction and the view's
constraints::

    nbr_west_in[5] (in) ... FAx1 chain ... g_lane[1].u_lane.a_sum_q[7]$_SDFF_PP0_/D   618.9 ps
    capture clock at g_lane[1].u_lane.a_sum_q[7]$_SDFF_PP0_/CLK, early derate         207.0 ps
    library setup time                                                                50.2 ps
    setup figure 618.9 + 50.2 - 207.0 =                                              462.1 ps

The layout tool's own ``report_checks`` in the session that writes the view gives the same path
with the same cell delays, so the path and its arcs are seen there; the error is in the writer.
Trials in the view session, each judged on the same arc:

=======================================================  ==========  ==========
Trial                                                    model (ps)  flat (ps)
=======================================================  ==========  ==========
as in the flow                                           433.0       462.1
false path between registers in the writing session      433.0       462.1
the same derates again with ``-data``                    433.0       462.1
derates unset in the writing session                     394.0       421.7
OpenSTA's ``write_timing_model`` (derates set)           421.7       462.1
=======================================================  ==========  ==========

With the derates unset on both sides the error stays at 27.7 ps, so the derates are not its cause.
Without derates the arc, 394.0 ps, equals the path's 589.4 ps of data and 50.2 ps of setup less a
clock arrival of 245.6 ps, about the latest in the tile's tree, where the endpoint's own is
217.9 ps. The writer thus counts this setup arc from a later clock arrival than the endpoint
flop's. The false path between registers removed only the model's minimum period; the writer
warns that it leaves such exceptions out. OpenSTA's writer, tried as a stand-in,
writes every arc without the derates (421.7 ps is the flat figure with no derate) and misses on
1,182 of 1,754 figures at SS, its early clock-to-output up to 28 ps optimistic.

Outcome
-------

No well-founded change of the view session mends the arcs, and the model is the layout tool's. The
miss stays listed (*BUCKIE-TXEQ integration notes*, Known limitations), and ``make handoff-check``
fails on it. The neighbour paths run only between tiles inside the block; flat timing of the top,
which reads the tiles' netlists, gives them +91.8 ps of setup at SS.

Correction
----------

The diagnosis above is wrong. The 27.7 ps is not in the clock: with ideal clocks in the view
session the arc is still 27.6 ps short. The writer counts each arc from its endpoint's own clock
arrival and leaves out the adders' ``CON`` to ``SN`` arcs, on which these paths run; the hold misses
come from the layout tool timing inputs of one signal as switching together. Both were shown on a
small case (runs/model_writer_probe_1.rst) and mended (runs/tile_model_check_2.rst).
