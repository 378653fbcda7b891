.. ------------------------------------------------------------------
.. complex_route_twelfth.rst   Closing ECO, second round; Vt swaps; sign-off
.. ------------------------------------------------------------------

==================================================================
Complex: the closing ECO's second round, the Vt swaps and sign-off
==================================================================

This record follows runs/complex_route_eleventh.rst. A second round of
the closing ECO (``ECO_CLOSE_ROUND=2``, stage 5_6) ran on the first
round's routed database of the fifth build, then a Vt-swap stage (5_7),
the final stage, a whole sign-off run and the project's flat timing and
skew. The flow is that of commits 63a6a3c (the round) and e1994ef (the
Vt swaps). The round's sessions ran by hand with the make recipe's
environment, 8 threads, in the order the recipe gives; the input stamp
was brought up to date after them, and the database's date set after
the stamp's. The Vt-swap and final stages ran by make. Logs:
``logs/5_6_*.log``, ``logs/5_7_vt*.log`` and ``logs/6_final*.log`` of the
build folder.

1. Clock trim
=============

``flow/complex/clock_trim.tcl``, at FF for ring_clk (ring session) and
at SS for core_clk (start of the slow session). Figures are the timer's
on the first round's extraction, with the new nets unrouted:

.. code-block:: text

   clock trim ring_clk: spread 150.7 ps (340.6 to 491.3), tile insertion 69.42507 74.93098 ps
   clock trim ring_clk: leaf clock_leaf_37 (2 registers, 45.9 ps after the top's mean) moved from net27777 to clock_balance_792_net (clock_balance_792) with 6 pads
   clock trim ring_clk: leaf clock_leaf_36 (1 registers, 58.9 ps after the top's mean) moved from net27777 to clock_balance_836_net (clock_balance_836) with 6 pads
   clock trim ring_clk: buffers left without a load removed: wire27777 wire27778
   clock trim ring_clk: leaf clock_leaf_35 (1 registers, 59.9 ps after the top's mean) moved from net27777 to clock_balance_836_net (clock_balance_836) with 6 pads
   clock trim ring_clk: tile\[0\].router pin 271.1 -> 309.0 ps with 4 pads (bound 372.0 ps, registers 378.4 to 383.9 ps)
   clock trim ring_clk: tile\[1\].router pin 292.2 -> 310.7 ps with 2 pads (bound 372.0 ps, registers 380.1 to 385.6 ps)
   clock trim ring_clk: tile\[6\].router pin 295.4 -> 304.4 ps with 1 pads (bound 372.0 ps, registers 373.8 to 379.3 ps)
   clock trim ring_clk: tile\[7\].router pin 278.5 -> 306.1 ps with 3 pads (bound 372.0 ps, registers 375.5 to 381.0 ps)
   clock trim ring_clk: spread now 83.2 ps (373.8 to 457.0), estimated without the new nets' wires
   clock trim core_clk: spread 106.6 ps (470.3 to 576.9), tile insertion 215.34465 266.54868 ps
   clock trim core_clk: tile\[1\].router pin 259.9 -> 275.5 ps with 1 pads (bound 482.7 ps, registers 490.8 to 542.0 ps)
   clock trim core_clk: tile\[2\].router pin 254.9 -> 270.5 ps with 1 pads (bound 482.7 ps, registers 485.9 to 537.1 ps)
   clock trim core_clk: tile\[6\].router pin 264.9 -> 280.5 ps with 1 pads (bound 482.7 ps, registers 495.9 to 547.1 ps)
   clock trim core_clk: spread now 94.2 ps (482.7 to 576.9), estimated without the new nets' wires

The four late ring_clk registers were the ring reset synchronizers of
tile[3] and tile[4], whose three leaves hung 300 um from their leaf
buffer behind three repair buffers (wire27779, wire27778, wire27777:
about 120 ps at FF); they now take their clock from tile[3]'s and
tile[4]'s ring_clk branches beside them, through six BUFx2 pads each.
A first try without the view offset (the view's earliest insertion,
201.3 ps at SS, against 215 to 219 ps in flat timing) padded all six
early tiles' core_clk pins, and the later capture took 444
port-to-tile paths under the 3 ps hold margin at FF; with the offset,
three pins take one pad each and 132 such paths were under it (both
counts from a session that read the slow session's database before the
stale-net fix below, so both err the same way); the fast session's
delay cells then took all its endpoints over their margins.

2. Slow, plan, table and fast sessions
======================================

.. code-block:: text

   eco close slew: net26932 takes slew_close_1 (BUFx4f_ASAP7_75t_L, 1 loads, 45.56 fF of wire), 138.9 ps
   eco close slew: ring_data[141] takes slew_close_2 (BUFx4f_ASAP7_75t_L, 1 loads, 36.16 fF of wire), 116.6 ps
   eco close slew: net30344 takes slew_close_3 (BUFx4f_ASAP7_75t_L, 1 loads, 13.95 fF of wire), 54.5 ps
   eco close slew: _00143_ takes slew_close_4 (BUFx4f_ASAP7_75t_L, 54 loads, 17.75 fF of wire), 167.6 ps
   eco close hold SS: 0 endpoints under the 3 ps margin, 0 delay cells, 0 left short; setup 2.4 ps, hold 10.7 ps
   eco close slow end: setup 2.4 ps, hold 10.7 ps
   eco close: core_clk top mean 316.9 ps, tiles' mean 319.0 ps, input port hold margin 3.0 ps
   eco close: ring_clk top mean 429.1 ps, tiles' mean 383.3 ps, input port hold margin 48.7 ps
   eco close plan: 214 endpoints
   eco close: HB1xp67_ASAP7_75t_R costs up to 32.2 ps at SS (8 pins tried)
   eco close hold: 214 endpoints under their margin, 322 delay cells, 0 left short
   eco close: 15 cells step away from the tiles' edges
   eco close: 322 new and 45 resized cells, 372 cells moved, 7 nets with the hold stage's markers, 2066 nets routed again
   eco close: 357 nets without guides made again
   eco close: router violations 82

Three faults of the round's first tries, each mended before the run
above: the round's prefix variable shared its name with a file channel
of the slow session, which wrote its outputs under the channel's name;
the setup loop's counter shared its name with the round's, so the hold
at SS ran only when sizing took two loops; and a session that read the
slow session's database with the round's extraction put tile[1]'s
core_clk pin 51 ps after the slow session's own figure (hold at SS
-16.9 ps), since the extraction still tied the pins that new cells had
taken over to their old nets. The nets of the round's new cells and of
the rewired clock cells now go unannotated in the later sessions.

The detailed route took 1 h 8 min in 16 rounds (peak 26.7 GB): 4,782
markers after the first round, 82 at the end, against 89 in the first
closing round. Of the 82, 72 are shorts, 69 of them against the tiles'
obstructions at their link pins; the others: VDD and net19420,
near_out_word[170] and near_out_word[191], net19551 and net19541.

Of the stepped cells, none stood beside the link pins with markers at
tile[7]'s east edge: those hold cells stand in the spine below the
tile's corner. At tile[0]'s and tile[7]'s west edge (x 12 um) the GDS
shows every M5 track between x 10.5 and 11.9 um taken by vertical link
wires, so a wire leaving a pin there westward on M4 finds no M5 track
to turn on, and the router's best path enters the tile's obstruction.
That is a matter of the floorplan's west channel and of the layers the
global route gives the links, not of this ECO.

3. Vt swaps and the final stage
===============================

The route left one net over the 320 ps slew limit at SS, the 54 loads
behind slew_close_4 (333.7 ps; the BUFx4f had been chosen on a lumped
wire load, 167.6 ps), and wire22439/A at 326.7 ps. ``eco_vt.tcl`` (stage
5_7):

.. code-block:: text

   eco vt start: setup 2.3 ps, hold 11.1 ps
   eco vt: slew_close_4 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL, 333.7 -> 317.6 ps
   eco vt: place18111 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, 326.7 -> 297.8 ps
   eco vt: 2 nets over the limit, 2 drivers swapped, 0 left; setup 2.3 ps, hold 11.1 ps

The first version of the stage extracted and then wrote its database
in one session. The extractor drops the router's patches from the
database it reads, and a sign-off run on that database (stopped after
its routing check) found 8,856 corner-spacing misses on M2 to M7 (4,096
on M4), and its lvs check three wires of the database missing from the
GDS, 3 nm M2 stubs at scan pins of three flops. The stage now extracts
in a session of its own (commit e1994ef); the swaps are the same.

``make complex-final`` on it (10 min 43 s with the stage):

.. code-block:: text

   final slow setup: worst 2.3 ps, 0 endpoints below 0
   final slow hold: worst 11.1 ps, 0 endpoints below 0
   final fast setup: worst 179.4 ps, 0 endpoints below 0
   final fast hold: worst 1.9 ps, 0 endpoints below 0

with no slew or capacitance miss at SS or FF. The final stage's own
two-corner report reads ``stage final wns 3.9 tns 0.0 hold_fast 3.4
hold_slow -4.9 spread 103.1 cells 48496 area 6307.9``: with both
corners in one session its hold and spread figures mix them (section 3
of runs/complex_route_tenth.rst), and the one-corner reports above and
sign-off are the figures that count. The routed picture
(runs/complex_routed.png) is of this database.

4. Whole sign-off run
=====================

``signoff run signoff/network_complex.toml --record -j 8`` on the final
database and GDS of section 3, 01:56 to 02:57 (3,347 s). It wrote the
complex's row of runs/signoff.csv.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 713 s
   FAIL  electrical   13 of 14 items passed, 723 s
   PASS  slack        36 of 36 items passed, 726 s
   OPEN  lvs          5 of 7 items passed, 1055 s
   OPEN  ir           0 of 2 items passed, 1444 s
   PASS  clocks       16 of 16 items passed, 2076 s
   OPEN  routing      4 of 14 items passed, 2700 s
   PASS  drc          3 of 3 items passed, 3347 s
   figures: ... cell_area_um2=6308 power_mw=395.73 setup_slack_ns=0.002282 hold_slack_ns=0.00192 timed_endpoints=41730 ...
   SIGNOFF FAIL network_complex (not signed off): 25 passed; failed: electrical; open: routing, ir, lvs

- electrical: no slew, capacitance or fanout miss at any corner; the one
  failing item is the pending row, which nothing under it fails any
  more. The row is removed with this record.
- slack: setup +2.3 ps, hold +1.9 ps.
- routing: 9 rule groups fail (89 markers, 79 of them shorts, 74 against
  the tiles' obstructions at their link pins) and 3 shorts: VDD to
  net19420 on M6, near_out_word[170] to near_out_word[191] on M7 along
  tile[7]'s west edge, net19541 to net19551 on M7 in the strip. The
  first round: 8 groups, 94 markers, 3 shorts.
- lvs: the same 3 shorts; gds/wires passes; wells counts the same 920
  n-wells on its 'tool:' row (signoff 1.6d). A separate ``--only lvs``
  run on the first round's database, before this round, counted 920
  too.
- ir: VDD 4.39%, VSS 4.15%, as before.
- drc passes on its 247 windows; clocks, parasitics, placement, power,
  gatesim and the rest pass.


5. Flat timing and skew
=======================

``make -k check-flat-timing check-skew`` with ``TIMING_BUILD`` in a
folder of its own, on the netlist and parasitics of the sign-off run of
section 4 and the tile's (4 threads). Skew passes; flat timing fails:

.. code-block:: text

   core_clk  SS      complex         45815  483.1     579.0   95.9    100.0
   ring_clk  SS      complex         1175   624.3     698.7   74.4    100.0
   core_clk  FF      complex         45815  282.4     369.2   86.8    100.0
   ring_clk  FF      complex         1175   375.1     457.8   82.7    100.0
   skew: PASS

   mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
   func   FF      179.6      0.0        0        -4.2      -67.3     40
   func   SS      -26.4      -302.7     29       -4.6      -46.3     19
   shift  FF      521.0      0.0        0        -4.2      -67.3     40
   shift  SS      94.8       0.0        0        -4.6      -46.3     19

   func   FF      port to tile  -4.2 (35)   tile to tile  -1.9 (5)
   func   SS      port to tile  -4.6 (19)   port to top  -5.9 (4)
                  tile to tile -26.4 (24)   tile to top  -1.6 (1)

Against the first round's database: skew passes (core_clk 95.9 ps at
SS against 104.7, ring_clk 82.7 ps at FF against 149.9, each tile
within 80 ps); hold at FF fails on 40 endpoints at -4.2 ps against 187
at -39.8 ps, and the ring_clk port misses are gone. What remains:

- hold at FF from link input ports into tile[1]
  (link_1_y_in_word[35], -4.2 ps) and at SS from scan_in[8] into
  tile[0]'s ring chain (-4.6 ps): both tiles took clock pads, and the
  tile's insertion in flat timing exceeds the view's, which the round's
  sessions time against;
- hold at FF on tile[3]'s link to tile[4] (-1.9 ps, 5 endpoints);
- setup at SS on the long y link tile[0] to tile[3] (-26.4 ps, 24
  endpoints), unchanged;
- setup at SS from ni_3_inject_valid into tile[3]'s queue (-5.9 ps)
  and tile[7]'s inject_ready into its queue (-1.6 ps), where sign-off
  reads +2.3 ps: the core_clk port budget counts from the mean of all
  registers here, which the pads moved 2 ps later.
