Tile, whole sign-off runs under the new limits
==============================================

The lock split the 3% static drop per rail into 2.25% for the top and 0.75% for each tile, and gave
the tile a goal of 5,644 um2 on ``die_area_um2``. The flow also gained an ECO stage, and the
placement stage saves a database after its first global placement. The tile was rebuilt from the
committed files at commit 9afee09 (run tile_signoff_2) and again at e3beb58 (run tile_signoff_3),
where the ECO stage also repairs the scan enable's tree with the port free. The ECO stage found no miss (setup +16.4 ps and hold +10.7 ps
on the flow's own extraction, no slew or load miss) and changed nothing, and the tile came out
with the DEF of run tile_signoff_1 byte for byte (``0e46db12...``). A whole run of
``signoff run signoff/txeq_tile.toml --record`` was made at each commit, now with the committed
views under ``[[rebuilt]]``. Run tile_signoff_2 gave::

  PASS  rebuilt      5 of 5 items passed
  PASS  ir           2 of 2 items passed        (0.21%, 0.75% at most)
  PASS  goals        1 of 1 items passed        (die_area_um2 5,643.9, 5,644 at most)
  SIGNOFF PASS txeq_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

==========================  ================  ================
figure                      tile_signoff_1    tile_signoff_2
==========================  ================  ================
setup slack, SS             +41.7 ps          +41.7 ps
hold slack, FF              +10.7 ps          +10.7 ps
power (tile's workload)     20.7 mW           20.7 mW
IR drop                     0.21%             0.21% (limit now 0.75%)
die area                    5,643.9 um2       5,643.9 um2 (goal 5,644)
checks passed               26                28 (rebuilt and goals added)
==========================  ================  ================

The record figures in ``runs/signoff.csv`` did not change. Not judged here: the tile's timing
model against flat timing, which the project's own ``make LEVEL=txeq_tile model-check`` judges;
it misses by up to 29 ps optimistic on the setup of neighbour inputs (see the integration notes,
Known limitations).
