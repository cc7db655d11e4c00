Runs
====

One row a run that decided something. Slack is at SS with 5% OCV and the uncertainty in; hold is the
worst over the corners run. A record of each run stands beside this table.

=====================  =======  ==============  =========  ======  ========  ==========  =====  ============
run                    commit   stage reached   WNS (ps)   TNS     hold      overflow    DRC    cell area
=====================  =======  ==============  =========  ======  ========  ==========  =====  ============
tile_synth_post_taps   78a4298  synthesis       +67 est.   0       n/a       n/a         n/a    3,052 um2
tile_place_1           a2a7981  placement       +29.2      0       +28.9     n/a         n/a    61.6% util.
tile_final_1 (1)       ee645df  GDS             +6.6       0       +10.4     98 edges    0      3,558 um2
tile_final_1 (2)       ee645df  GDS, sign-off   +27.6      0       +9.8      93 edges    0      3,572 um2
top_place_1 (strip)    7e19a79  global route    -1,155     n/a     n/a       n/a         n/a    n/a
top_place_1 (F2 rows)  7e19a79  global route    +43.8      0       +27.6     0           n/a    3,924 um2
top_route_1 (B)        dbe3feb  route, GDS      -1.9       n/a     +3.6      1 edge      423    4,549 um2
top_route_1 (C)        dbe3feb  route, GDS      -80.5      n/a     +9.2      1 edge      326    4,397 um2
tile_signoff_1         fff5f83  whole sign-off  +41.7      0       +10.7     93 edges    0      3,536 um2
top_route_2            dca919b  route           -103 GR    n/a     -50.6 GR  n/a         409    n/a
top_route_3            dca919b  route           -47.0 GR   n/a     +9.2 GR   n/a         605    n/a
top_route_4            c0e71fd  route, GDS      +10.4      n/a     +9.1      n/a         607    n/a
top_route_5            e50f7b4  route, GDS      -16.2      n/a     -2.2      n/a         721    4,894 um2
top_signoff_1          f262117  whole sign-off  -16.2      n/a     -2.2      n/a         786    4,894 um2
top_route_6            b1fd627  route, GDS      +31.6      0       +11.5     n/a         714    5,041 um2
top_signoff_2          b1fd627  whole sign-off  +31.6      0       +11.5     n/a         764    5,041 um2
top_route_7            49d6d2b  route           n/a        n/a     n/a       n/a         548    n/a
top_route_8            49d6d2b  route           -299 GR    n/a     +13.0 GR  686 edges   489    n/a
top_route_9            49d6d2b  route, GDS      +34.1      0       +12.0     89 edges    0      n/a
top_route_10           49d6d2b  global route    failed     n/a     n/a       GRT-0116    n/a    n/a
top_route_11           49d6d2b  route, GDS      +29.5      0       +11.8     143 edges   0      5,534 um2
top_route_12           6b23bac  route/ECO/GDS   +49.2      0       +11.0     n/a         0      5,625 um2
tile_signoff_2         9afee09  whole sign-off  +41.7      0       +10.7     n/a         0      3,536 um2
top_signoff_3          9afee09  whole sign-off  +56.7      0       +10.9     n/a         0      5,632 um2
tile_signoff_3         e3beb58  whole sign-off  +41.7      0       +10.7     n/a         0      3,536 um2
top_signoff_4          e3beb58  whole sign-off  +58.2      0       +10.9     n/a         0      5,645 um2
tile_model_check_1     08f7275  model check     n/a        n/a     n/a       n/a         n/a    n/a
tile_release_1         ed2283d  release run     +41.7      0       +10.7     n/a         0      3,536 um2
top_release_1          ed2283d  release run     +58.2      0       +10.9     n/a         0      5,645 um2
model_writer_probe_1   baccd00  probe           n/a        n/a     n/a       n/a         n/a    n/a
tile_model_check_2     baccd00  ECO, views      +16.5      0       +10.7     n/a         0      n/a
tile_signoff_4         5e6e4be  whole sign-off  +41.7      0       +10.7     n/a         0      3,566 um2
top_signoff_5          5e6e4be  whole sign-off  +37.6      0       +10.0     n/a         0      5,852 um2
tile_release_2         621958f  release run     +41.7      0       +10.7     n/a         0      3,566 um2
top_release_2          621958f  release run     +37.6      0       +10.0     n/a         0      5,852 um2
tile_release_3         621958f  release run     +41.7      0       +10.7     n/a         0      3,566 um2
top_release_3          621958f  release run     +37.6      0       +10.0     n/a         0      5,852 um2
tile_drc_draws_1       621958f  DRC, 6 seeds    n/a        n/a     n/a       n/a         0      n/a
top_drc_draws_1        621958f  DRC, 13 seeds   n/a        n/a     n/a       n/a         0      n/a
eco1_1                 c562990  ECO, GDS        +10.7      0       +12.5     n/a         0      5,922 um2
eco1_signoff_1         c562990  whole sign-off  +25.1      0       +11.5     n/a         0      5,922 um2
tile_signoff_5         24f903c  whole sign-off  +41.7      0       +10.7     n/a         0      3,566 um2
top_signoff_6          24f903c  whole sign-off  +37.6      0       +10.0     n/a         0      5,852 um2
eco1_signoff_2         24f903c  whole, failed   +25.1      0       +11.5     n/a         0      5,922 um2
eco1_signoff_3         24f903c  record run      +25.1      0       +11.5     n/a         0      5,922 um2
tile_signoff_6         24f903c  record run      +41.7      0       +10.7     n/a         0      3,566 um2
tile_release_4         24f903c  release run     +41.7      0       +10.7     n/a         0      3,566 um2
eco1_release_1         24f903c  release run     +25.1      0       +11.5     n/a         0      5,922 um2
eco1_drc_draws_1       24f903c  DRC, 15 seeds   n/a        n/a     n/a       n/a         0      n/a
eco1_drc_draws_2       24f903c  DRC, 30 seeds   n/a        n/a     n/a       n/a         0      n/a
eco1_drc_draws_3       24f903c  DRC, 14 seeds   n/a        n/a     n/a       n/a         0      n/a
tile_signoff_7         114ad73  whole sign-off  +41.7      0       +10.7     n/a         0      3,566 um2
top_signoff_7          114ad73  whole sign-off  +37.6      0       +10.0     n/a         0      5,852 um2
eco1_signoff_4         114ad73  whole sign-off  +25.1      0       +11.5     n/a         0      5,922 um2
g34_tile_1             7bd1759  GDS, sign-off   +28.8      0       +10.5     n/a         n/a    3,552 um2
g34_top_1              b0d4c51  GDS, sign-off   +14.1      0       +11.9     n/a         n/a    5,825 um2
g34_top_2              b0d4c51  GDS             +32.9      0       +12.0     n/a         n/a    n/a
g34_top_3              7bd1759  GDS, sign-off   +28.3      0       +12.2     n/a         n/a    5,704 um2
g34_top_4              8cdb1bc  record, stop.   +26.2      0       n/a       n/a         n/a    n/a
g34_tile_record_1      540ba3d  record run      +28.8      0       +10.5     n/a         0      3,552 um2
g34_top_record_1       bc9e3be  record run      +26.2      0       +12.4     n/a         0      5,791 um2
g34_tile_record_2      2c12636  record run      +46.3      0       +10.5     n/a         0      3,552 um2
g34_top_record_2       2c12636  record run      +58.1      0       +6.5      n/a         0      5,856 um2
tile_signoff_8         2c12636  record run      +41.7      0       +10.7     n/a         0      3,566 um2
top_signoff_8          2c12636  record run      +37.6      0       +10.0     n/a         0      5,852 um2
eco1_signoff_5         2c12636  record run      +25.1      0       +11.5     n/a         0      5,922 um2
g34_tile_signoff_1     2c12636  record run      +46.3      0       +10.5     n/a         0      3,552 um2
g34_top_signoff_1      2c12636  record run      +58.1      0       +6.5      n/a         0      5,856 um2
g34_tile_release_1     2c12636  release run     +46.3      0       +10.5     n/a         0      3,552 um2
g34_top_release_1      2c12636  release run     +58.1      0       +6.5      n/a         0      5,856 um2
=====================  =======  ==============  =========  ======  ========  ==========  =====  ============

In tile_final_1 the flow's own figures were +2.1 ps (run 2); the row gives the sign-off timing of the
extracted layout. Overflow counts global-route edges over the adjusted capacity, with raw capacity
free. The top's WNS leaves out eight scan_en endpoints that the flow's constraints then left free
(see top_place_1).

Runs top_route_2 and top_route_3 were made on the working tree over the commit named, with the
changes that commit c0e71fd then took in; the lettered trials of that series are in
``runs/top_route_2.rst``. The router markers of top_signoff_1 and top_signoff_2 are sign-off's count; the other rows give the
router's own. Runs top_route_7 to 11 were made on the working tree over commit 49d6d2b, with the
changes that commit 6b23bac took in; the partial sign-off runs try1 and try2 on runs 9 and 11 are in
``runs/top_route_7.rst``. Run top_route_12 is the ECO'd layout of commit e3beb58 (the ECO of
6b23bac left it unchanged; that of e3beb58 repaired the scan enable's tree). Run top_signoff_3 was
stopped before its DRC check, once its electrical check had failed (``runs/top_signoff_3.rst``).

Runs model_writer_probe_1 and tile_model_check_2 were made on the working tree over commit baccd00,
with the changes that the next commit took in. The WNS and hold of tile_model_check_2 are the
flow's own figures after the ECO, not sign-off's.

Runs tile_release_2 to top_release_3 and the DRC draws were made on the release build of commit
621958f (``runs/release_1_1.rst``); the draws' window tally is from ``scripts/drc_windows.py`` of
the commit that records them.

Run eco1_1 is the series of ECO runs on release 1.1's routed top in ``runs/eco1_1.rst``, made on
the working tree over commits ``90463d6`` to ``c562990``; its row gives run 7, the layout signed
off, with the flow's own slack and hold, not sign-off's. Run eco1_signoff_1 was made on that working build, whose
inputs commit ``c562990`` holds, and wrote the ECO's record (committed as ``24f903c``). Runs
tile_signoff_5 to eco1_drc_draws_3 were made on the clean build of commit ``24f903c``
(``runs/release_1_2.rst``): the first three inside ``make signoff``, the others alone, one whole
run at a time. eco1_signoff_2 failed on a bench script that the sign-off command could not start
(``Text file busy``); eco1_signoff_3 and eco1_release_1 end on the open goal on nets rerouted. The window tally of
the first two draw series is from ``scripts/drc_windows.py`` of the commit that records
eco1_drc_draws_2, with its cache of placed clips; the seeds of eco1_drc_draws_3 were chosen by
``scripts/drc_seed_search.py`` of commit ``eca9c6a``, from 88 runs stopped once their deck had
started, and its tally of all 60 draws is from the same ``drc_windows.py``. Runs tile_signoff_7,
top_signoff_7 and eco1_signoff_4 were made inside ``make signoff`` on a second clean build, of
commit ``114ad73``, whose GDS files have the same SHA-256 (``runs/release_1_2.rst``).

Runs g34_tile_1 to g34_top_record_2 are the 34 Gbps grade's, in ``runs/release_1_3.rst``. Runs
g34_top_1 and g34_top_2 were made on the working tree over commit ``b0d4c51`` with the grade's
first files, before its commit ``7bd1759``: the first with the base grade's pin script, the second
with the pins placed from release 1.2's abstract by ``place_pin`` (52 pins 1 nm past the edge, so
its final check failed), and its figures are the flow's own. The record run of g34_top_4 was
stopped once its electrical check had failed, and wrote nothing. The record runs were made on the
working build, one whole run at a time; g34_top_record_1 is the record run of g34_top_5 and
g34_top_record_2 that of g34_top_6. A first clean build of commit ``08a5f6e`` was stopped after
the tile's model check had failed at FF (``runs/release_1_3.rst``, Tile views).
Runs tile_signoff_8 to g34_top_release_1 were made on the clean build of commit ``2c12636``
(``runs/release_1_3.rst``): the five record runs inside ``make signoff``, then the grade's two
release runs, the tile's beside the top's record run and the top's alone.
