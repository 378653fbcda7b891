# Bandon-RTR network complex

The network complex of a supercomputer node chip: eight deflection-routing
3D-torus router tiles (`router_tile`) that form a 2x2x2 block of a 16x16x16
torus, one 128-flit injection overflow queue per tile built from two
`fakeregfile_128x64` SRAM macros, the register ring master and the spine
(`network_complex`), in ASAP7 at 1.0 GHz. The tile is hardened once and
placed eight times. The design is described in `doc/specification.rst`,
its ports and registers in `doc/interface.rst` and the review of its plan
in `doc/design_review.rst`.

![Routed router tile](runs/tile_routed.png)

## Status

The design is **not signed off**. Figures below come from the runs each
row names. The router tile is routed to GDS and signed off: rebuilt by
`make tile-place` and `make tile-final` on an empty build folder at
commit f8907a1, its full `signoff run` gives **SIGNOFF PASS** with the
setup slack (+2.1 ps), hold slack (+0.96 ps), cell area and power of the
first signed-off run at e296bb4 (runs/complex_route_eighth.rst,
runs/complex_route_fourth.rst).

The complex's fourth build was rebuilt from an
empty folder (placement on the scripts of da8e656, clock tree and later
stages of f8907a1, 12 threads; runs/complex_route_eighth.rst). Its
detailed route left 111 markers; the swap ECO took setup from -94.5 to
-19.8 ps; its hold ECO's route stopped with DRT-1231, so the final stage
ran on the swap stage's database. The first whole `signoff run` of the
complex, on that database and GDS (5,908 s, runs/complex_route_ninth.rst),
passes lock, size, structure, design, equiv, crossings, rtl, placement,
grid, coverage, bench, power, parasitics, corners, macros, gatesim,
exceptions, constrained, sdc, mutants, goals, levels and drc (247 of
1,235 windows, no rule beyond those stock blocks break), and leaves open
slack (setup -17.0 ps at SS, hold -14.6 ps at FF and -30.9 ps at SS),
clocks (clock slew 152.9 ps at TT, port skew 57.3 ps), electrical (53
slew misses, one capacitance miss), routing (16 rule groups, 21 shorts),
lvs (7 shorts; and wells, on a 'tool:' row: the n-wells it names lie
inside a tile and its count equals the tiles' row pairs, while the
tile's own run finds none without a tap) and ir (VDD 4.38%, VSS 4.14%
against 1.8%). A repeat with `--record` ended SIGNOFF OPEN (every
failure on a pending row) and wrote the complex's row of
runs/signoff.csv.

The IR drop is lateral on M8 and M9 across the strip. Sign-off counts
each queue macro at 8.56 mW, its Liberty's 5.56 mW plus the locked 3.0
mW of `power.macro_mw`, which sign-off adds; the specification says to
take 3 mW per macro, and at that power a diagnostic of the same grid
reads VDD 1.76% and VSS 1.85%. M8 is at the deck's spacing limit. The
own IR check (`make check-ir`, 1.25 times its own virus power) passes on
the routed fourth build: 2.779% VDD and 2.841% VSS, both levels added.

The clock spread of the fourth build (157.6 ps at SS on the extracted
route, 78.2 ps at the clock tree stage) came from the strip's clock nets
detouring round the buses at global route. From commit 482c895 the
clock nets are routed before the signal nets: at global route the
spread is 83.6 ps against 145.3. From commit 50070fc the hold ECO's
delay-cell insertion also runs at global route, where the stock hold
repair had added no cell (hold at global route -6.0 ps at FF and +7.1
ps at SS, against -20.3 and -42.7), and the clock leaf split takes in
the tree builder's dummy loads, which had left the leaf of the worst
clock slew whole. The fifth build, on that flow (build folder
`build/complex5`, 8 threads), routed with 81 markers against 111; after
its swap ECO, on the extracted route, setup is -20.8 ps at SS, hold
-15.1 ps at FF and +10.7 ps at SS (fourth build -30.9), and the core_clk
spread 121.1 ps at SS against 157.6, still over 100 ps: the tiles' pins,
balanced on placement estimates, set both ends. Its hold ECO stage
placed 211 delay cells and routed them (102 markers); its final stage
reads setup -19.7 ps at SS, hold -11.3 ps at FF and +10.7 ps at SS and a
spread of 120.6 ps (fourth build: -34.8, -20.4, -30.9 and 157.6 ps).
Sign-off's timing checks on it (`--only timing`) pass clocks (clock slew
and port skew, open in the fourth build) and leave slack (setup -21.1 ps
at SS on 6 endpoints, hold -10.7 ps at FF on 24, against 170) and
electrical (86 slew misses at SS) open. Its whole `signoff run --record`
(4,933 s at -j 5, runs/complex_route_tenth.rst) ends SIGNOFF OPEN with 24
checks passing, clocks and drc among them, and routing (113 markers, 10
rule groups, 8 shorts), lvs (5 shorts; wells, run again, still counts
920), ir (VDD 4.39%, VSS 4.15%), slack and electrical open; it wrote the
complex's row of runs/signoff.csv. The project's flat timing on its
views fails (setup -25.7 ps on the long y link, hold -39.9 ps at FF), and
so does skew (core_clk 104.7 ps at SS, ring_clk 150.0 ps at FF).

![Routed network complex, fifth build](runs/complex_routed.png)

The RTL is frozen at commit 4a8ce26, the RTL of every run above. From
then on an RTL change names its reason (a report, a review case or a
failing test) in its commit message; commit 609f48c keeps the reset
pipeline's chains for a timing report (review case 3.10). The complex's
outline is now 641.358 x 183.060 um (0.1174 mm2, 3.50:1), derived in
section 8 of `doc/specification.rst`.

The targets of the specification against what was measured are listed
below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 7.0 flits per tile per cycle | 7.000 | `signoff --only bench`, run `test=sustained` |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass, 32.8 s | `router_tile.mut1` |
| Coverage, lines and branches | 90% | tile 100% and 100%, complex 100% and 100% (one listed exclusion) | `router_tile.check`, `network_complex.mut1` |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 and 14 of 20; complex 26 of 30 and 18 of 20 | `router_tile`, `network_complex.cov-mutants` |
| Hop latency | at most 5 cycles pin to pin | exactly 5 | run `test=routes` |
| Tile setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | met | met: worst setup +2.1 ps, worst hold +0.96 ps | `router_tile.pins` |
| Tile clock skew | 80 ps | 51.8 ps at SS | `router_tile.pins` |
| Complex skew and timing | 100 ps, met | skew met, timing not: closing ECO's second round (fifth build), sign-off: setup +2.3 ps, hold +1.9 ps, slack passes; `check-skew` passes (core_clk 95.9 ps at SS, ring_clk 82.7 ps at FF); flat timing setup -26.4 ps on the long y link, hold -4.2 ps at FF and -4.6 ps at SS into clock-padded tiles ; first round: core_clk 104.7 ps, ring_clk 149.9 ps, flat hold -39.8 ps | runs/complex_route_twelfth.rst, runs/complex_route_eleventh.rst |
| SLVT share | at most 28% of cells | tile 13.4%, top 2.4%, whole complex 12.3% | `check-slvt` |
| Tile cells | estimate 24,000, ceiling 48,000 | 30,883 at synthesis (26% over the estimate at the lowest EJECT_DEPTH), 34,950 placed | runs/tile_size.rst, `router_tile.pins` |
| Top's own cells | estimate 10,000, ceiling 20,000 | 21,361 at synthesis (commit 609f48c, with the 17 reset chains kept), within 1.1 times the ceiling | `network_complex` size check |
| Virus power above sustained power | yes, at each level | tile 23.45 against 19.13 mW; complex 284.2 against 226.7 mW (estimate: placed complex of e296bb4, placement parasitics, ideal clocks, typical-only SRAM view) ; sign-off's power on the second build's routed database: 386.1 mW on the virus run at TT | `check-power`, runs/complex_route_fourth.rst, runs/complex_route_seventh.rst |
| Static IR drop of the tile at virus power | 0.6% (its share) | 0.48% (3.357 mV), fed at the 156 crossings of the complex's M7 pairs a net | `router_tile.pins` ir |
| Static IR drop at 1.25 x virus power | 3% per rail, both levels added; complex share 1.8% at virus power | own check on the routed fourth build: tile 0.564% VDD, 0.599% VSS; complex 2.214% and 2.243% (share 2.25% at 1.25 times); 2.779% and 2.841% in all, pass. Sign-off's ir on the same build: VDD 4.38%, VSS 4.14% against 1.8%, with each queue macro at 8.56 mW (Liberty plus the locked 3.0 mW) against the specification's 3 mW; at 3 mW a macro a diagnostic reads 1.76% and 1.85% | `check-ir`, `network_complex` ir, runs/complex_route_ninth.rst |
| Tile routing, DRC, LVS | clean | 0 router markers; DRC and LVS pass | `router_tile.pins` |
| Complex routing | no overflow, clean | closing ECO's second round (fifth build): 82 router markers, 9 failing rule groups (89 markers, 74 of them shorts against the tiles' obstructions at link pins) and 3 shorts at sign-off; first round: 89 markers, 8 groups, 3 shorts; fourth build: 223 overflow at global route, 111 markers | runs/complex_route_twelfth.rst, runs/complex_route_eleventh.rst |
| Channels between tiles | at most 12 um | 11.928 and 11.976 um, spine 11.868 um between the rows (clock-tree database of c17102b); complex floorplan check at 721ebcf: widest 11.976 um | `check-utilization`, `complex-check` |

Closed: specification, interface and review table; RTL of both levels at
full size; reference model and unit tests; the complex testbench with
twelve runs, the coverage and mutation bars met at both levels;
constraints of both levels in both modes; the tile from RTL to GDS by
make with scan, clock tree, route and a flavour-swap ECO for setup and
hold, signed off;
the complex's floorplan, placement and power grid (sign-off's grid check passes on the fourth build); the complex's first whole sign-off run, with DRC passing on its 247 windows; the
clock skew within 100 ps across the complex and 80 ps in each tile, at SS
and FF (`check-skew` on the closing ECO's second round); sign-off's
slack, electrical, clocks, parasitics and drc checks on the complex; the
project's own scan shift, four-state reset, flat timing, skew, SLVT,
floorplan, power and IR checks, each seen to fail on bad inputs; CI with
coverage (a clean-checkout run of `.ci/run` at 046e493 passed, exit 0,
in 1,450 s with an empty HOME, above the 20-minute aim).

The closing ECO stage (`make complex-close`) mends the last slew, setup
and hold misses on the routed database, one corner a session, and the
final stage reads its database and writes one-corner timing reports
after it. Its first run (commit aaafe70) ended with 724 router markers
and a Tcl error; its second wrote a database with 790 markers whose 66
new nets a sign-off run found unrouted: made before the incremental
global route opened, they got no guides, and the nets whose pins had
moved kept stale ones. The stage now makes such nets again inside the
incremental route and stops if a touched net lacks guides or a wire. Its
third run on the fifth build (commit e01389f, fast session by hand)
routed in 1 h 6 min with 89 markers, 78 of them shorts against the
tiles' obstructions at their link pins (the hold stage left 102), and
the final stage's one-corner reports read setup +2.4 ps at SS and hold
+1.8 ps at FF. Its whole `signoff run --record` (20:10 to 20:58, -j 8,
runs/complex_route_eleventh.rst) passes slack for the first time
(setup +2.4 ps, hold +1.8 ps; the check's only failing item asked for
the pending row to be removed, which this commit does), with 24 checks
passing, drc and clocks among them, and leaves open electrical (32 slew
misses at SS against 86), routing (8 rule groups against 10, 3 shorts
against 8), lvs (3 shorts against 5; wells on its 'tool:' row) and ir
(VDD 4.39%, VSS 4.15%). The project's flat timing on it still fails
(setup -25.8 ps on the long y link, hold -39.8 ps at FF on 187
endpoints), and so does skew (core_clk 104.7 ps at SS, ring_clk 149.9 ps
at FF).

The project's flat timing budgeted the ring_clk ports against a mean
clock arrival 48 ps earlier than sign-off's, since it sees the tiles'
ring registers and sign-off does not (`make timing-mean-arrival`); that
accounted for its worst hold misses on the first round, which were
ring_clk ports.

A second closing round (stage 5_6, commit 63a6a3c) and a Vt-swap stage
(5_7, commit e1994ef) followed, on the fifth build
(runs/complex_route_twelfth.rst). The round trims both clocks on the
routed database: the four ring reset synchronizers that hung 300 um
from their leaf now take their clock from the ring branches of tile[3]
and tile[4] beside them, and the early tiles' clock pins take pad
buffers (ring_clk at tile[0], [1], [6] and [7]; core_clk at tile[1],
[2] and [6]). It gives a buffer to the four nets whose drivers had no
larger size, repairs hold at SS, and at FF keeps 12 ps of hold margin
on paths at the tiles' edges and 48.7 ps on the ring_clk input ports,
the gap between the two references above. Its route (1 h 8 min) left 82
markers against 89; the Vt swaps then took the last two slew misses
under the limit with no new wire. The final stage's one-corner reports
read setup +2.3 ps and hold +11.1 ps at SS, hold +1.9 ps at FF and no
slew miss. Its whole `signoff run --record` (3,347 s, -j 8)
passes 25 checks, electrical among them for the first time (no slew
miss at any corner), with slack (setup +2.3 ps, hold +1.9 ps), drc,
clocks and parasitics; its only failing item asked for the electrical
pending row to be removed, which this commit does. Routing (9 rule
groups, 89 markers, 3 shorts), lvs (3 shorts; wells on its 'tool:' row)
and ir (VDD 4.39%, VSS 4.15%) stay open.
The project's skew check now passes on it (core_clk 95.9 ps at SS and
86.8 ps at FF, ring_clk 74.4 ps at SS and 82.7 ps at FF, each tile's
spread within 80 ps). Flat timing still fails, by less: hold -4.2 ps at
FF on 40 endpoints (against -39.8 ps on 187) and -4.6 ps at SS on 19,
all where tiles took clock pads, and setup -26.4 ps at SS on the long y
link (against -25.8 ps).

Open (each is a row of signoff/pending, with the figures of the closing
ECO's second round): flat timing (check-flat-timing): the long y link's
setup, and hold where the tiles' insertion in flat timing exceeds their
views'; routing markers, most against the tiles' obstructions at their
link pins, where the west channel's M5 tracks are all taken by the links;
the lvs shorts in the strip's register block, at a strap via and at
tile[7]'s west edge; sign-off's IR drop, under a macro power that the
lock sets above the specification's; the lvs wells item, a 'tool:' row;
the single-link deflection limit of the livelock argument (review 3.1).
Known repeats: `checks/timing/mean_arrival.tcl` repeats flat timing's
SPEF header reader, `flow/complex/clock_trim.tcl` the tile-view reader of
`clock_balance.tcl`, and `flow/complex/eco_vt.tcl` the slew-violator
reader of `eco_close.tcl`; each copy keeps an earlier stage's stamp.

## Tools

The project needs these tools, installed on the machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command (`signoff help`) |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis through ORFS, then the project's own Tcl stages |
| Yosys with `read_slang` | synthesis |
| Verilator | bench, unit tests, scan shift check |
| Icarus Verilog | four-state reset check |
| KLayout | GDS streams and layout pictures |
| Python 3 | reference model, case generator, code tables, check scripts |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the link-code check, unit tests, `signoff --only lock,design,bench,coverage` on both levels and `--only mutants` on the complex, the tile flow through global placement with its gate and floorplan check, the complex through global placement with its floorplan check, and `signoff --early` on both placed levels |
| `make unit` | the unit tests of the RTL against the reference model |
| `make tile-place` | the tile from RTL to detailed placement in `build/tile/` |
| `make complex-place` | the complex from RTL to detailed placement in `build/complex/` |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-eco`, `tile-final` | the tile's clock tree, global route, detailed route, flavour-swap ECO, fill, views and GDS |
| `make complex-cts`, `complex-grt`, `complex-route`, `complex-eco`, `complex-hold`, `complex-final` | the complex's clock tree, global route (clock nets first, then the signal nets; hold delay cells), detailed route, flavour-swap ECO, hold delay cells with the touched nets routed again, fill, views and GDS |
| `make complex-close`, `complex-corner-reports` | the closing ECO, in the chain ahead of `complex-final`, one corner a session: round 1 on the hold stage's database (slew and setup sizing, clock buffers ahead of leaves, hold delay cells, the touched nets routed again), round 2 on round 1's (the clock trim of ring_clk and core_clk, slew buffers where no size serves, hold at SS and at FF with wider margins at the tiles' edges and the ring_clk ports), and the one-corner timing reports of the final database, which `complex-final` also runs |
| `make timing-mean-arrival` | a diagnostic: the mean clock arrival of the top's and the tiles' registers in the flat complex at FF, against which the SDC sets the port budgets |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (`make own-checks`) |
| `make check-scan-tile`, `check-reset`, `check-flat-timing`, `check-skew`, `check-slvt`, `check-utilization`, `check-power`, `check-ir` | the project's own checks of what sign-off does not measure |

`build/` is the only output folder; every result in it is rebuilt from the
committed files, and a stage is redone when the content of its inputs
changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/complex`), shared units (`rtl/common`) and the queue macro's model (`rtl/models`) |
| `tb/` | the complex testbench |
| `model/`, `tests/` | reference model, code tables, generated cases and unit harnesses |
| `flow/` | constraints and flow scripts of both levels |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
