ECO 1, run 1: hold and rail flags on release 1.1's top
=====================================================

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
