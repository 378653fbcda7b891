.. ------------------------------------------------------------------
.. complex_route_eleventh.rst   Closing ECO in the chain; its sign-off
.. ------------------------------------------------------------------

=====================================================
Complex: the closing ECO in the chain, and its sign-off
=====================================================

This record follows runs/complex_route_tenth.rst. The closing ECO stage
ran a second time on the fifth build, with fewer nets routed again, and
wrote its database; the final stage now reads it. Figures name the run
that made them; the flow is that of the commit that lands this record.

1. Closing ECO, second run
==========================

Changes to ``flow/complex/eco_close.tcl`` against the first run:

- Only the nets of new, resized and moved cells lose their wires. The
  first run also took the nets of every cell within a micron of one
  (897 cells, 1,883 nets).
- The signal nets named by the hold stage's route markers lose their
  wires too, so that they get new guides.
- A failing ``write_db`` prints its trace and the database is written by
  the command underneath it.

``make -o build/complex5/5_4_hold.odb complex-close`` on the fifth build
(8 threads; logs ``logs/5_5_*.log`` of the build folder), 15:02 to
17:25. The extract, plan and SS sessions gave the same figures as in the
first run:

.. code-block:: text

   eco close plan: 34 endpoints
   eco close slew: 36 nets over the target, 32 drivers sized up, 4 nets left; setup -21.1 ps
   eco close setup round 1: 4 cells sized up, setup -21.1 ps
   eco close skew: 3 leaves pushed, setup 1.8 ps
   eco close: HB1xp67_ASAP7_75t_R costs up to 34.0 ps at SS (8 pins tried)
   eco close hold: 41 endpoints under the 3 ps margin, 63 delay cells, 3 left short
   eco close: 63 new and 39 resized cells, 86 cells moved, 29 nets with the hold stage's markers, 219 nets routed again
   eco close: route try 1 stopped at tile\[7\].eject.skid_flit\[47\]$_DFFE_PP_/SE; net net19082 loses its wire
   eco close: route try 2 stopped at core_reset.synchronizer.first$_DFF_P_/SI; net _04992_ loses its wire
   eco close: router violations 790
   eco close fast end: setup 176.3 ps, hold 2.3 ps

The route stopped twice with DRT-1231, on the two pins that had stopped
the first run, each time on a net that still had its old wire; the third
try routed both from scratch and ended after 16 rounds (1 h 10 min) with
790 markers: 516 shorts, 112 end-of-line keep-outs, 62 cut spacings, 61
metal spacings. The first run, with 1,883 nets, had ended with 724; the
hold stage's route with 102. Fewer nets did not route cleaner. The
markers gather in the strip between x 100 and 250 um and on the
high-fanout nets whose drivers were sized up for slew there, such as
net19160 (60 pins, 60 markers; its driver went from BUFx6f to BUFx8 for
a slew 0.2 ps over the limit), and on the nets that already carried the
hold stage's markers (net16075, net19551, net19420). The ``write_db``
that had failed in the first run passed. Section 3 shows that the 66 new
nets of this run were never routed, so its marker count leaves them out.

2. Final stage on the closing ECO's database
============================================

``make complex-final`` (the final stage now reads ``5_5_close.odb`` and
runs the one-corner reports of ``corner_report.tcl`` after it), 17:32 to
17:39, then the GDS:

.. code-block:: text

   final slow setup: worst 4.6 ps, 0 endpoints below 0
   final slow hold: worst 10.7 ps, 0 endpoints below 0
   final slow electrical: 32 slew or capacitance misses
   final fast setup: worst 179.5 ps, 0 endpoints below 0
   final fast hold: worst 2.2 ps, 0 endpoints below 0
   final fast electrical: 1 slew or capacitance misses
   stage final      wns     3.8 tns       0.0 hold_fast  -11.3 hold_slow   10.7 spread 120.6 cells 48141 area 6287.0

With one corner loaded, setup and hold are met on the new extraction.
The final stage's own two-corner report still reads -11.3 ps of hold at
FF, the gap of section 3 of runs/complex_route_tenth.rst. The 32 slew
misses at SS are one net of 26 loads (_20056_ to _20147_, 321 to 325 ps)
that the new route made slower, and five pins beyond it: hold_eco_103/A
(384.8 ps), wire25058/A, wire27095/A, hold30344/Y and _24273_/A.

3. Sign-off of the second run's database, stopped
=================================================

``signoff run signoff/network_complex.toml --record -j 8`` on that final
database and GDS, from 17:44. It was stopped after 24 minutes, once its
parasitics and lvs checks had shown that the database was incomplete;
it wrote no row of runs/signoff.csv. The checks that had ended:

.. code-block:: text

   PASS  lock, size, structure, design, crossings, equiv, rtl, bench, placement,
         coverage, gatesim, grid, power, corners, macros
   FAIL  parasitics   0 of 3 items passed, 604 s
   OPEN  electrical   7 of 13 items passed, 608 s
   FAIL  slack        36 of 37 items passed, 610 s
   FAIL  lvs          4 of 7 items passed, 993 s
   OPEN  ir           0 of 2 items passed, 1442 s

- parasitics: 66 of 57,504 loaded nets have no or partial parasitics at
  each corner: clock_close_1_net, clock_close_3_net, clock_close_4_net,
  hold_close_1_net, hold_close_2_net and 61 more.
- lvs opens: the same 66 nets are open (hold_close_13/Y on M1 at
  218.873 22.986 um does not reach _25857_/A1, ...). lvs shorts: 4
  (VDD to net19420; VSS to net16988, net26376 and net27087; net26948 and
  net26951 to the inside of tile[3].router; net27000 to ring_data[153]),
  against 5 on the hold stage's database.
- slack: every timing item passes, so the check asks for the pending
  row to be removed; with the 66 new nets unrouted, that figure does not
  stand.
- electrical: 32 slew misses at SS (worst hold_eco_103/A, 384.8 ps), 1
  at TT and 1 at FF, as the final stage's one-corner report.
- ir: VDD 4.39%, VSS 4.15%, as before.

The cause: the incremental global route reroutes only the nets that
change while it is open. The delay cells were added, and the clock
buffers in the SS session, before it opened, so their nets got no
guides, and the detailed router, which routes only guided nets, left
them without a wire. Its marker count therefore says nothing of those
nets. The stage now disconnects each listed net from its pins and
connects it again inside the incremental route, and stops if any such
net has no guides after the global route or no wire after the detailed
route.

4. Port budgets of flat timing against sign-off's
=================================================

The worst hold miss of the project's flat timing on the fifth build,
-39.9 ps at FF from ports to top registers (runs/complex_route_tenth.rst,
section 2), is on a ring_clk input: ring_cmd_addr[7] to
master.ring_out_addr[7]; the next, -33.7 ps from ports to tiles, is
scan_in[35] into a tile's ring_clk chain. Sign-off reads no such miss.
The SDC sets each port budget against the register whose clock arrival
is nearest the mean arrival of the registers that the session sees.
``make timing-mean-arrival`` (``checks/timing/mean_arrival.tcl``, a
diagnostic; on the fifth build's sign-off netlists and FF parasitics,
4 threads) gives that mean for the top's registers and the tiles':

.. code-block:: text

   core_clk  top     5295  316.9
   core_clk  tiles  40536  313.1
   core_clk  all    45831  313.5
   ring_clk  top      151  432.0
   ring_clk  tiles   1024  377.2
   ring_clk  all     1175  384.2

(clock, registers, count, mean arrival in ps at FF). Sign-off times the
complex with the tile's timing views and sees only the top's registers;
flat timing sees all of them. For core_clk the two references differ by
3.4 ps. For ring_clk flat timing counts from 384.2 ps where sign-off
counts from 432.0 ps, so it takes the ring_clk inputs about 48 ps
earlier, which accounts for its ring_clk port misses. Both figures also
show the ring_clk tree's offset: the top's ring registers are clocked
55 ps after the tiles' on average, which the check-skew spread of
ring_clk at FF (150.0 ps) includes.

5. Closing ECO, third run
=========================

The stage with the fix of section 3, by hand in the fast session only
(``ECO_CLOSE_STEP=fast``, 8 threads, on the plan, table and database of
the SS session above, which that fix does not touch; the input stamp was
brought up to date first). A first try stopped at the stage's own check:

.. code-block:: text

   Error: eco_close.tcl, 600 eco close: 66 nets have no guides after the global route: hold_close_1_net hold_close_3_net ...

so disconnecting and connecting again did not bring nets made before
the incremental route into it. Made again inside it, under their own
names, they were. The next try stopped with DRT-1231 on
tile[7].eject.skid_flit[47] SE in round 0, as both earlier runs had; it
was stopped by hand, and the stage now clears first the wires of the
nets that earlier stops named (``reports/5_5_access_nets.txt`` of the
build folder; here seeded with net19082 and _04992_, the two nets that
the second run's stops named, since that run predates the file). The
run from 18:49:

.. code-block:: text

   eco close: 63 new and 39 resized cells, 86 cells moved, 29 nets with the hold stage's markers, 219 nets routed again
   eco close: 66 nets without guides made again
   eco close: net net19082, named by an earlier stop, loses its wire
   eco close: net _04992_, named by an earlier stop, loses its wire
   eco close: router violations 89
   eco close fast end: setup 174.1 ps, hold -32.8 ps

The route took 1 h 6 min in 16 rounds (peak 29.1 GB), with no stop;
markers after each round: 1191, 235, 192, 137, 131, 119, 110, 106, 105,
105, 105, 105, 99, 92, 92 and 89. Of the 89, 81 are shorts, 78 of them
against the tiles' obstructions on M4 to M6 at their link pins (tile[7]
34, tile[0] and tile[5] 17 each); the other three are VDD and net19420,
hold_grt_1019_net and hold_eco_18_net, and net19551 and net19541. The
second run's 790 markers therefore came from stale guides: the nets
whose pins had moved kept the guides of the old route. The session's
own hold figure reads the old parasitics and none on the nets made
again; the final stage extracts the new route.

``make complex-final complex-routed-picture`` on it, 20:02 to 20:09:

.. code-block:: text

   final slow setup: worst 2.4 ps, 0 endpoints below 0
   final slow hold: worst 10.7 ps, 0 endpoints below 0
   final slow electrical: 32 slew or capacitance misses
   final fast setup: worst 179.2 ps, 0 endpoints below 0
   final fast hold: worst 1.8 ps, 0 endpoints below 0
   final fast electrical: 1 slew or capacitance misses
   stage final      wns     3.9 tns       0.0 hold_fast  -11.3 hold_slow   10.7 spread 120.6 cells 48141 area 6287.0

With one corner a session, setup and hold are met on the final
extraction; the slew misses are those of section 2. The routed picture
(runs/complex_routed.png) is of this database.

6. Whole sign-off run of the closing ECO's database
===================================================

``signoff run signoff/network_complex.toml --record -j 8`` on the
database and GDS of section 5, 20:10 to 20:58. It wrote the complex's
row of runs/signoff.csv.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 571 s
   OPEN  electrical   7 of 13 items passed, 576 s
   FAIL  slack        36 of 37 items passed, 579 s
   OPEN  lvs          5 of 7 items passed, 768 s
   OPEN  ir           0 of 2 items passed, 1055 s
   PASS  clocks       16 of 16 items passed, 1616 s
   OPEN  routing      4 of 13 items passed, 2265 s
   PASS  drc          3 of 3 items passed, 2749 s
   figures: ... setup_slack_ns=0.002444 hold_slack_ns=0.001754 timed_endpoints=41730 ...
   SIGNOFF FAIL network_complex (not signed off): 24 passed; failed: slack; open: routing, ir, lvs, electrical

- slack: every timing item passes, setup +2.4 ps and hold +1.8 ps; the
  one failing item is the pending row, which nothing under it fails
  any more. The row is removed with this record.
- electrical: 32 slew misses at SS (worst hold_eco_103/A, 384.8 ps), 1
  at TT and 1 at FF, against 86, 4 and 1.
- routing: no open; 8 rule groups fail (94 markers, 86 of them shorts
  on M4 to M7, most against the tiles' obstructions at their link pins)
  and 3 shorts, against 10 groups and 8 shorts.
- lvs: 3 shorts (VDD to net19420; net19541 to net19551;
  hold_eco_18_net to hold_grt_1019_net), against 5; wells as before,
  a 'tool:' row.
- ir: VDD 4.39%, VSS 4.15%, as before.
- drc passes on its 247 windows; clocks, parasitics and the other
  checks pass.

7. Flat timing and skew of the closing ECO's database
=====================================================

``make -k check-flat-timing check-skew`` with ``TIMING_BUILD`` in a
folder of its own, on the netlist and parasitics of the whole sign-off
run of section 6 and the tile's, 20:22 to 20:38 (4 threads). Both fail:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
   func   FF      184.8      0.0        0        -39.8     -1359.9   187
   func   SS      -25.8      -296.8     24       7.7       0.0       0
   shift  FF      521.1      0.0        0        -39.8     -1359.9   187
   shift  SS      94.9       0.0        0        7.7       0.0       0

   func   FF      port to tile  -33.7 (14)   port to top  -39.8 (42)
                  tile to tile   -8.2 (88)   tile to top   -3.6 (26)   top to tile  -7.7 (17)
   func   SS      tile to tile  -25.8 (23)   tile to top   -1.6 (1)

   FAIL core_clk SS: spread 104.7 ps across the complex, over 100.0 ps
   FAIL ring_clk FF: spread 149.9 ps across the complex, over 100.0 ps

Against the hold stage's database (runs/complex_route_tenth.rst), hold
at FF fails on 187 endpoints against 218, and tile to top improved from
-16.1 to -3.6 ps; the port misses are those of section 4, and the long y
link's setup and the clock spread are unchanged, since the closing ECO
did not touch them.
