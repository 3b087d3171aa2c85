Mask comparison of a metal-only change
======================================

``make mask-compare`` (``flow/mask.mk``, ``scripts/mask_compare.py``) compares
the level's ``$(GRADE_DIR)/flow/pnt_final.gds`` with the grade's release
``$(BASE_GRADE_DIR)/flow/pnt_final.gds``. Every layer below M1 or outside the
metal stack must be equal, and each layer from M1 up is reported as same or
differing. Both files are flattened under the top cell, so every placed cell
and filler counts, and are XORed on tiles of 20 um over 8 threads. The texts
of each layer are compared as flat lists, and so are the flat shape counts, so
a cell placed twice on itself is seen too. A layer in one file only is a
difference. A missing or unreadable GDS or kit file, or any error, ends with
status 2 and fails.

The layer classes are read from the platform at each run. The order comes
from the technology LEF that ``KLayout/asap7.lyt`` names
(``lef/asap7_tech_1x_201209.lef``: LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP,
nwell, pwell, Gate, Active and V0 below M1). The GDS numbers come from that
file's LEF/DEF layer map, checked against its connectivity symbols and the
names in ``KLayout/asap7.lyp``. M1 and up, any datatype: M1 19, V1 21, M2 20,
V2 25, M3 30, V3 35, M4 40, V4 45, M5 50, V5 55, M6 60, V6 65, M7 70, V7 75,
M8 80, V8 85, M9 90, V9 95 (the LEF's Pad layer has no GDS number). Held
equal are all the others. The release GDS holds 1/0 well, 1/251 well pin,
2/0 fin, 3/251 P_SUB pin, 7/0 Gate, 10/0 GCut, 11/0 Active, 12/0 Nselect,
13/0 Pselect, 16/0 LIG, 17/0 LISD, 18/0 V0, 88/0 SDT, 98/0 LVT, 97/0 SLVT
(pnt_1200 only), 100/0 BOUNDARY and 235/0 DIEAREA. It also holds 31/0, which
the kit does not name: the three DEF regions, numbered by the GDS writer.

Figures
-------

These runs used the release 2.0 GDS of a build whose final DEFs carry release
2.0's checksums, with the first eco2 layouts of commit dc33ed6's script. The machine
was shared, with a load of 27 to 42. pnt has 118,416 placed cells and 626,783
instances in its top cell, vias included. pnt_1200 has 120,726 placed cells.

==============================================  ==========  ======  =====================================
run                                             grade       status  time, s (load)
==============================================  ==========  ======  =====================================
release against itself                          pnt         PASS    47.6 (27)
release against itself                          pnt_1200    PASS    45.3 (34)
release of 22:10 against that of 22:34 [1]_     pnt         PASS    48.9 (39)
release of 22:10 against that of 22:34 [1]_     pnt_1200    PASS    40.4 (34)
one M2 wire added (mask-compare-metal)          pnt         PASS    50.1 (27), M2 alone differs
one M2 wire added (mask-compare-metal)          pnt_1200    PASS    61.7 (38), M2 alone differs
one cell moved by 0.054 um (mask-compare-bad)   pnt         FAIL    51.2 (27), 15 layers below M1
one cell moved by 0.054 um (mask-compare-bad)   pnt_1200    FAIL    61.8 (40), 14 layers below M1
eco2 level against the release                  pnt         PASS    47.7 (31), M1 to M7 and V1 to V6 differ
eco2 level against the release                  pnt_1200    PASS    53.8 (42), M1 to M7 and V1 to V6 differ
==============================================  ==========  ======  =====================================

.. [1] Files with different bytes (sha256 d7a18488... and ba104245... on
   pnt). All 42 layers are the same.

The moved cells were ICGx1_ASAP7_75t_L at (55.080, 113.400) um on pnt and
BUFx2_ASAP7_75t_R at (55.566, 115.560) um on pnt_1200. Each was moved by 216
database units, the site width of ``asap7sc7p5t`` in the cell LEF. These
layers differed on pnt: 1/0, 1/251, 2/0, 3/251, 7/0, 10/0, 11/0, 12/0, 13/0,
16/0, 17/0, 18/0, 88/0, 98/0 and 100/0. pnt_1200 had the same list without
98/0 LVT, since its moved cell is RVT. Both logs name the moved placement.
On the eco2 levels, M1 has the same geometry and 26 more shapes on pnt (21
on pnt_1200). Every other layer from M7 down to V1 differs in its XOR, and
V7 to M9 are the same. With 4 threads the comparison took 72.8 s, and with
15 threads 43.7 s, at a load of 13 to 17. Peak memory was 0.6 to 1.0 GB.
``make mask-compare-unit`` (in ``make ci``) runs 36 cases on small layouts
made on the spot, in 10 s.
