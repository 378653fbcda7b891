# Bandon-RTR network complex

The network complex of a supercomputer node chip: eight deflection-routing
3D-torus router tiles (`router_tile`) that form a 2x2x2 block of a 16x16x16
torus, one 128-flit injection overflow queue per tile built from two
`fakeregfile_128x64` SRAM macros, the register ring master and the spine
(`network_complex`), in ASAP7 at 1.0 GHz. The tile is hardened once and
placed eight times. The design is described in `doc/specification.rst`,
its ports and registers in `doc/interface.rst`, the review of its plan
in `doc/design_review.rst` and its integration in `doc/integration.rst`.

![Routed router tile, rebuilt at e947466](runs/tile_routed.png)

## Status

The design is **not signed off**. Every figure below names the run that
made it and the commit it was made at.

At commit 088fb09 the RTL was changed at two causes, each with a test
that failed before the change and passes after it:

- The link code's check inversion (now 0x3E) and the check bytes of the
  idle and down words put IDLE_A, IDLE_B, DOWN and the all-zero and
  all-one words three bits or more from every code word, so no one- or
  two-bit error on a word that a transmitter or a dead link layer sends
  becomes a flit (interface section 1.2).
- `ni_t_inject_ready` and `ring_cmd_ready` fall one edge before the
  reset reaches the queue or the ring master, so no transfer is taken at
  the edge that resets them (interface section 6.7).

From commit 648c36d the top registers count each queue's level
themselves from the queue's registered transfers, so that only two bits
a queue cross the strip and the queue's level and ready logic stays
beside its inject port; the complex's placed setup slack went from
-130.4 ps to +61.4 ps (runs/complex_route_thirteenth.rst).

**Router tile: signed off.** Rebuilt by `make tile-place` and
`make tile-final` on an empty build folder with this RTL (commit
e947466, 8 threads), its full `signoff run --record` gives **SIGNOFF
PASS** (runs/tile_route_fourth.rst). The flavour-swap ECO now works to
its stated margins, one corner a session: setup +5.4 ps at SS, hold
+4.1 ps at FF, both over the 5 ps and 3 ps margins. The whole run was
repeated at commit b565c16, with the complex RTL of 648c36d, on the same
layout: SIGNOFF PASS again, every figure unchanged
(runs/complex_route_fifteenth.rst, section 4), and the complex's levels
check, which failed on the sixth build because the tile's whole run
predated the complex RTL of 648c36d, now passes (`signoff run --only
levels`).

**Network complex: rebuilt to GDS, not signed off.** From commit 888cccb
the tile's abstract obstructs M4 to M6 only inside a band along its
edges, with the routed tile's own metal in the band added at global
route; the tile's slow and typical views take an 80 ps edge at their data
inputs for setup; clock gates stand at their registers; from 81e9337
the grid is denser over the queue macros and the bump array's first row
stands at the south edge; and from 5c2b797 the clock buffers are padded
by 12 sites (runs/complex_route_fifteenth.rst). The seventh build on
this flow (commit 5c2b797; later commits up to 9d11708 changed
documents only), from synthesis by `make complex-final
COMPLEX_THREADS=12` with the 4 um band, reached the final database and
GDS (runs/complex_route_fifteenth.rst and
runs/complex_route_sixteenth.rst). Its router markers went 39 after the
detailed route, then 32, 9 and 4 through the hold stage and the two
closing rounds (the sixth build's went 73 to 400), and its ECO stages
took 3 h 30 min (the sixth build's 6 h 35 min). Its final one-corner
reports read setup +9.3 ps at SS, hold +2.3 ps at FF and no slew or
capacitance miss, with 48,771 cells.

Its whole sign-off run, `signoff run signoff/network_complex.toml
--record -j 12` on the final database and GDS, gives **SIGNOFF FAIL**:
24 checks pass, among them slack (setup +9.3 ps, hold +2.3 ps, every
mode and corner), ir (VDD 1.66%, VSS 1.79% against 1.8%), power, levels
and grid. Clocks and electrical fail only because their pending rows,
the sixth build's clock slew and data slew misses, have nothing left to
fail, and those rows are now gone; run alone without them (`signoff
run --only clocks,electrical`), both pass, 16 of 16 and 13 of 13. Routing, drc and lvs stay open: the
router's last 4 markers at tile[4]'s east band, 15 shorts of the top's
VSS with the band's obstruction shapes, four drc rules in the tiles'
bands that face the spine, and one lvs short that joins VDD, VSS and two
signal nets. The top's grid ran M5 and M6 straps through the tiles'
bands, over the tiles' own metal; from commit 5eed58d the power stage
keeps them out, and the next build starts again there. Each miss is a
row of signoff/pending (runs/complex_route_sixteenth.rst). `make
complex-handoff` built the hand-off views from this final database.

![Routed network complex, seventh build (5c2b797)](runs/complex_routed.png)

The targets of the specification against what was measured are listed
below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 7.0 flits per tile per cycle | 7.000 | `signoff --only bench` (648c36d), run `test=sustained` |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 pass, 23.5 s of simulation | `signoff --only bench,mutants` on the complex (0d390a1) |
| Coverage, lines and branches | 90% | tile 100% and 100% (e947466), complex 100% and 100% (0d390a1, one listed exclusion) | `router_tile`, `signoff --only coverage` on the complex |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 and 18 of 20; complex 26 of 30 and 18 of 20 | `signoff --only bench,mutants -j 2` on both levels (0d390a1) |
| Hop latency | at most 5 cycles pin to pin | exactly 5 | run `test=routes` |
| Tile setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | met | met: worst setup +5.4 ps, worst hold +4.1 ps | `router_tile` (e947466) |
| Tile clock skew | 80 ps | 36.8 ps at SS (final stage report); sign-off's port skew 18.8 ps at SS against 50 ps | build/tile/reports/stages.txt, `router_tile` (e947466) |
| Complex skew and timing | 100 ps, met | seventh build (5c2b797): sign-off setup +9.3 ps, hold +2.3 ps; `check-skew` fails (core_clk 106.6 ps at SS, tile[4]'s insertion about 40 ps above the other tiles'; ring_clk 82.4 ps); flat timing fails (setup -15.7 ps at SS from tile to tile, hold -5.9 ps at FF from input ports into the tiles); the sixth build read 102.1 ps, -43.5 ps and -12.7 ps | runs/complex_route_sixteenth.rst |
| SLVT share | at most 28% of cells | seventh build: tile 13.3%, top 5.1%, whole complex 12.1% | `check-slvt` |
| Tile cells | estimate 24,000, ceiling 48,000 | 30,409 at synthesis, 34,199 routed | `router_tile` (e947466) |
| Top's own cells | estimate 10,000, ceiling 20,000 | 21,361 at synthesis (commit 609f48c, with the 17 reset chains kept), within 1.1 times the ceiling | `network_complex` size check |
| Virus power above sustained power | yes, at each level | tile 23.45 against 19.13 mW; complex 284.2 against 226.7 mW (estimate: placed complex of e296bb4, placement parasitics, ideal clocks, typical-only SRAM view) | `check-power`, runs/complex_route_fourth.rst |
| Static IR drop of the tile at virus power | 0.6% (its share) | 0.487% VDD, 0.482% VSS | `router_tile` ir (e947466) |
| Static IR drop at 1.25 x virus power | 3% per rail, both levels added; complex share 1.8% at virus power | own check on the routed fourth build: 2.779% VDD and 2.841% VSS in all, pass, with each queue macro at the specification's 3 mW. Sign-off's ir counts each queue macro at its own Liberty's power under the virus workload, 5.56 mW; on the sixth build's final database it reads VDD 2.99% and VSS 2.95% against 1.8%; on the seventh build's first routed database (grid of 81e9337, flow of 11976e2, before its ECO stages) VDD 1.70% and VSS 1.95%; on its second (flow of 5c2b797, clock buffers padded) VDD 1.66% and VSS 1.79%, pass, and the same on its final database in the whole run | `check-ir`, runs/complex_ir_sixth.rst, runs/complex_route_fourteenth.rst, runs/complex_route_fifteenth.rst, runs/complex_route_sixteenth.rst |
| Tile routing, DRC, LVS | clean | 0 router markers; DRC and LVS pass | `router_tile` (e947466) |
| Complex routing | no overflow, clean | sixth build (36e8fb0): 400 router markers, 335 of them against the tiles' obstructions at link pins; sign-off's routing passes 4 of 22 items, drc fails 2 rules (9 markers at tile[3]'s west edge), lvs finds 11 shorts. Seventh build, first route with a 2 um band (11976e2): 95 markers after the detailed route, none in the channels between tiles; second route with a 4 um band (5c2b797): 39 markers, 38 at tile[4]'s north-east corner; its final database 4 markers, all at tile[4]'s east band, sign-off's routing passes 4 of 7 items (15 shorts of VSS with the band's obstruction shapes), drc fails 4 rules in the tiles' bands, lvs finds 1 short (VDD, VSS and two signal nets) | runs/complex_route_fourteenth.rst, runs/complex_route_fifteenth.rst, runs/complex_route_sixteenth.rst |
| Channels between tiles | at most 12 um | 11.928 and 11.976 um, spine 11.868 um between the rows; complex floorplan check at 721ebcf: widest 11.976 um | `check-utilization`, `complex-check` |

Closed: specification, interface, review table and integration notes;
RTL of both levels at full size; reference model and unit tests; the
complex testbench with twelve runs, the coverage and mutation bars met
at both levels; constraints of both levels in both modes; the tile from
RTL to GDS by make, signed off; the complex's floorplan, placement and
power grid; the project's own scan
shift, four-state reset, flat timing, skew, SLVT, floorplan, power and
IR checks, each seen to fail on bad inputs; CI with coverage and mutants
(a clean-checkout run of `.ci/run` at c7f1f0f passed in 1,531 s with an
empty HOME, above the 20-minute aim, while the complex's next build ran
beside it). The four-state reset check passes on the
tile's final netlist of e947466 (`make check-reset-tile`, 25 s). On the
seventh build's final netlist and database the complex's scan shift check
passes (77 chains, 47,062 scan flops, 0 wrong shifts, 297 s), its
four-state reset check passes (66 control outputs, 0 unknown samples, 208
s) and the SLVT share is 12.1% (`make check-scan-complex`,
`check-reset-complex`, `check-slvt`); its power and IR checks were not
run.

Open (each sign-off item among them is a row of signoff/pending with its
figure, from the seventh build's final database and its whole sign-off
run; the IR item has no row, since it passes):

- Routing, drc and the lvs short. The router left 4 markers, all on M6
  at the inner edge of tile[4]'s east band, where the obstruction of the
  tile's interior starts. Sign-off's routing check also finds 15 shorts
  of the top's VSS with the tile's own metal that the band lists as
  obstruction, in the bands that face the spine, its drc 'M5 may not
  bend', 'M6 may not bend', M6 spacing and V4 spacing markers in the
  same bands (85 in a fifth of the die's windows), and lvs one short
  that joins VDD, VSS, hold_close_320_net and inject_flit[154], whose
  shapes were not read. The top's grid ran M5 and M6 straps through the
  tiles' bands, over the tiles' own metal, since pdngen cuts straps only
  round a macro's obstructions (runs/complex_route_sixteenth.rst,
  section 6); from commit 5eed58d the power stage obstructs M4 to M6
  over every whole tile while the grid is built, so the next build
  starts again at the power stage.
- From commit d26c3fa, after the seventh build, the global route
  obstructs M5 over the tiles' east and west bands, where the pins are on
  M4, and the finish stage takes the obstructions off. On the seventh
  build's clock tree database it moved the M5 guides in those bands from
  14,147 um to 4,485 um, with setup +0.3 ps and hold -0.7 ps at FF at
  global route (-3.3 ps and -1.1 ps before). The eighth build, started
  from the power stage with both changes (flow of 5eed58d), read the same
  at global route (+0.3 ps, -0.6 ps); its detailed route has not been
  finished (runs/complex_route_sixteenth.rst, section 7).
- Flat timing (`check-flat-timing`: setup -15.7 ps at SS from tile to
  tile, hold -5.9 ps at FF from input ports into the tiles) and skew
  (`check-skew`, core_clk 106.6 ps at SS): tile[4]'s clock insertion
  stands about 40 ps above the other tiles'.
- The ECO routes stop with DRT-1231 on pins of flops in the strip that
  the stage did not touch, one pin a try (once in closing round 1 of the
  sixth build); each stage allows five tries in sessions of their own.
  The seventh build's ECO routes did not stop.
- Sign-off counts each queue macro at its Liberty's 5.56 mW, where the
  specification takes 3 mW; ir passes even so, VSS at 1.79% against
  1.8%.
- The lvs wells item, a 'tool:' row, seen again on the seventh build's
  final GDS with the same 920 n-wells (signoff 1.6d).
- The single-link deflection limit of the livelock argument (review 3.1).
- Surviving mutants without a test: tile 17, 20, 98 and 106 of its draw,
  complex 10, 15, 17, 28, 98 and 102 of its own (0d390a1). Five of them
  are in the error logic of a near link (level clear, saturation, the
  exact idle match, single-bit correction, the UE counter), which only
  a neighbour tile's transmit register drives, with clean words, so no
  bench reaches them without forcing a wire inside the complex, which
  the gate-level runs of the same bench could not name. The others shift a
  ring handshake's reset by one ring edge while the node is in reset,
  make a near link's return 0 to 2 cycles late after its hold, or bring
  a near link ACTIVE three cycles early with the same four idle words
  sent, none of which the interface gives an exact latency for.
- Known repeats: `checks/timing/mean_arrival.tcl` repeats flat timing's
  SPEF header reader, `flow/complex/clock_trim.tcl` the tile-view reader
  of `clock_balance.tcl`, `flow/complex/eco_vt.tcl` the slew-violator
  reader of `eco_close.tcl`, and `flow/tile/eco.tcl` the outline check
  of `flow/complex/eco.tcl`.

The history of the complex's builds, its closing ECO rounds and their
sign-off runs is kept in runs/complex_route_first.rst to
runs/complex_route_sixteenth.rst and in runs/runs.csv, its IR drop in
runs/complex_ir_sixth.rst.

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
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-eco`, `tile-final` | the tile's clock tree, global route, detailed route, flavour-swap ECO (one corner a session, 5 ps setup and 3 ps hold margins), fill, views and GDS |
| `make complex-cts`, `complex-grt`, `complex-route`, `complex-eco`, `complex-hold`, `complex-final` | the complex's clock tree, global route (clock nets first, then the signal nets; hold delay cells), detailed route, flavour-swap ECO, hold delay cells with the touched nets routed again, fill, views and GDS |
| `make complex-close`, `complex-corner-reports` | the closing ECO, in the chain ahead of `complex-final`, one corner a session: round 1 on the hold stage's database (slew and setup sizing, clock buffers ahead of leaves, hold delay cells, the touched nets routed again), round 2 on round 1's (the clock trim of ring_clk and core_clk, slew buffers where no size serves, hold at SS and at FF with wider margins at the tiles' edges and the ring_clk ports), and the one-corner timing reports of the final database, which `complex-final` also runs |
| `make complex-handoff` | the complex's hand-off views from its final database: abstract LEF, a timing model a corner, a resolved SDC a mode, netlist, SPEF and GDS, in `build/complex/handoff/` (doc/integration.rst) |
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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
