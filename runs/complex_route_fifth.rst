.. ------------------------------------------------------------------
.. complex_route_fifth.rst   Long y links out of the spine; route begun
.. ------------------------------------------------------------------

===============================================
Network complex: long y links out of the spine
===============================================

This record follows runs/complex_route_fourth.rst. The complex was
rebuilt from synthesis by the committed flow in ``build/complex``. The
trial routes and the first clock tree below ran on a second build folder
while commit 721ebcf was prepared, as diagnostic runs; the layout with the
whole south link in the strip was not committed.

The spine
---------

At commit e296bb4 the global route stage ended at 22,209 overflow on M6,
in the spine and the strip. A cut across the spine was crossed by 475
nets, 192 of them the north row's long y link (review case 3.8). The north
margin now takes the 33 rows that keep the outline at 3.5:1 (8.91 um,
outline 641.358 x 183.060 um) and carries that link. After repair the
repeaters of each long link are moved into their band and legalized there
(``flow/complex/repair.tcl``). The core straps keep a 1.08 um halo from each
tile, because an M6 strap otherwise ran 0.36 um above the north tiles' edge,
where the ``z_near`` via stacks land.

Trial global routes of the placed design (``make complex-congestion``, ten
rounds) gave:

==========================================  ========  ==============================
Placed design                               Overflow  Routing cells with 2D overflow
==========================================  ========  ==============================
e296bb4, both links in spine and strip        20,175                             547
north link in the margin, south in strip       9,309                             298
south link split by bit, strip and spine      10,610                              12
==========================================  ========  ==============================

With the whole south link in the strip, M6 over the queue pairs (the only
layer on which east-west wires cross a macro) carried about 437 wires at
the pair of tile 6, 192 of them the south link, so the link is split by
bit between the strip and the spine. The overflow that is left is not a
shortage of tracks: the 2D route fits, but the layer assignment puts the
ring's hops, which run along the tiles' pin edges, on M6 in the rows next
to the tiles while M2 and M4 there stay about half empty (guides of a
diagnostic route, summed per 0.57 um cell).

Timing after the clock tree
---------------------------

On the clock-tree database of the margin floorplan (diagnostic build, SS,
placement parasitics) 26 endpoints missed setup:

.. code-block:: text

   -123.0 core_reset.target[0].stage_n[1]$_DFF_P_/QN -> tile[4].router/core_rst_n
    -84.4 tile[3].queue.read_pointer[4]$_SDFF_PN0_/QN -> scan_out[75]
    -74.1 tile[6].queue.prefetch_valid[1]$_SDFF_PN0_/QN -> tile[6].queue.slot[0].gate.gate_copy1/ENA
    -60.1 registers.snapshot_answer.request_sync.q$_SDFF_PN0_/QN -> registers.queue_count[7].flit_counter.count_gate.gate/ENA

Synthesis had merged the 17 equal chains of the core reset pipeline into
one register that drove every tile across the die. A keep attribute on
each chain's process now keeps the RTL's chains (review case 3.10, an RTL
change after the freeze for this report). The top's east scan chain ended
600 um from its west-edge port, so the top's four ``core_clk`` chains have
their ports on the south edge at the ends of their stitch slices, and the
tiles' chains on their row's outer edge (review case 3.9). After the
rebuild, placement ends at +15.5 ps on placement parasitics.

The rebuilt complex
-------------------

``make complex-place complex-cts`` rebuilt the complex from synthesis at
6 threads (commit 721ebcf). Synthesis gives the top 21,361 cells. The
floorplan check passes every rule on the placed database; the same check
had failed ``pin_sides`` on an earlier placement whose tile scan ports
still stood on the west edge. The stage figures (``reports/stages.txt``):

.. code-block:: text

   stage tree    wns   -86.5 tns  -1623.8 hold_fast -112.3 hold_slow -112.5 spread 105.3 cells 32681
   stage cts     wns   -59.7 tns  -5050.0 hold_fast   -3.5 hold_slow   10.0 spread 105.2 cells 39609
   stage routed  wns  -138.7 tns -23941.3 hold_fast  -43.8 hold_slow  -62.7 spread 131.7 cells 39609
   stage grt     wns   -76.9 tns   -691.2 hold_fast  -42.1 hold_slow  -21.6 spread 113.5 cells 39634

The clock spread is over its 100 ps limit. The top's registers arrive from
488.6 to 562.4 ps at SS. The branch rerouting in
``flow/complex/clock_balance.tcl`` stops after four rounds and its last
round still moved nine branches, but a diagnostic tree with eight rounds
(same placed database, 3 threads) settled in its seventh round and spread
109.2 ps, so the cap is not the cause. The latest sinks are the control
registers of tile 3's queue (read and write pointers, ``ram_count``) at the
east end of the strip; on the diagnostic build of the floorplan before the
scan and reset changes the spread was 78.1 ps. The cause was not found in
this session.

The global route stage
----------------------

The routed repair of the earlier stage had never ended. An incremental
``global_route -end_incremental`` without ``-congestion_iterations`` runs up
to 50 rounds, and with overflow left the router takes the tree's
non-default rule off one clock net (GRT-0273) and starts its rounds again,
once for each of the 138 such nets. The stage now takes the rules off
before the route and gives each incremental route three rounds; it ends in
18 minutes at 8 threads (commit 31df1d1):

.. code-block:: text

   M2             1053714        262494           24.91%             0 /  0 /  0
   M4              980567        289028           29.48%             1 /  0 / 33
   M6              886105        345353           38.97%            11 /  0 / 10819
   Total          9675957       2056508           21.25%            12 /  0 / 10852

After routed repair 48 slew limits are still missed, by 10 ps at most.

The detailed route
------------------

``make complex-route COMPLEX_THREADS=12`` first stopped on two faults of
the stage script. The router refuses a guide above its top layer
(DRT-0155): 14 port nets of the north tiles, whose pin and port buffer
share one routing cell, had a guide stack from M1 to M8 there, and the M8
guide is now removed. It then stopped ten minutes into its first round
(DRT-0255, no path for ``ring_cmd_valid``): the west-edge pins start on the
die's lowest M4 track, where a via has no room for its enclosure, so such a
pin now moves two tracks up before the route. Both steps are in
``flow/complex/detail_route.tcl``; the pin fix belongs in
``flow/complex/pins.tcl`` at the next rebuild from the floorplan.

The route then ran at 12 threads, with a peak of 23 GB:

==========  ===========  =======
Round       Markers      Minutes
==========  ===========  =======
0           33,358       36
1           3,678        36
2           2,731        11
==========  ===========  =======

The later rounds had not ended when this record was written, so there is
no routed database, GDS, parasitics or sign-off run of the complex yet.

Not run
-------

``signoff run`` on the complex, the own flat timing, skew, IR and scan
checks on a routed complex, and the power estimate with the new grid and
floorplan were not run. The IR figures of runs/complex_route_fourth.rst
stand for the earlier outline.
