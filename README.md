# Chelan-TRS transmit-receive sequencer

The transmit-receive sequencer fires the 1,024 elements of a spiral-array
therapy-imaging probe and carries the receive beamformer's 256-bit sample
bus across the element row. It is built in the ASAP7 kit for a 1.5 GHz
clock as two levels. The tile, `trs_tile`, holds 128 element channels (the
sizing parameter `CHANNELS`), each with an active and a shadow entry, a
16-bit firing-delay counter, a pulse-width generator and a leaky on-time
accumulator. It is hardened once and placed eight times in a west-east row
under the top, `trs_top`, which holds eight 256 x 128 pattern SRAMs, the
32-entry schedule and sequencer, the reload engine, the register port, the
memory BIST and the spine that feeds the tiles from the north. The
specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the reviews are in `doc/design_review.rst` and the
notes for chip integration are in `doc/integration.rst`.

<img src="doc/figures/trs_top.png" width="480" alt="Routed top, 743 x 344 um, eight tiles under the SRAM row">

**Status.** Release 2.0 is signed off at `fe193a1` (RTL frozen at
`cd02593`): the full 1,024-element array at 128 channels a tile, with the
latched interlock of release 1.1 in the RTL and its replayed-clear fault
closed. One `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
`fe193a1` with an empty build folder (the release run, 2026-12-27,
07:34 to 10:43 UTC) rebuilt both levels to GDS, gave SIGNOFF PASS on
`trs_tile` (27 checks) and `trs_top` (29 checks, the locked limits, the
levels and both outline goals among them), passed every project check,
the hand-off views and their model check, BIST on the final netlist and
each check on its bad input, and ended with exit 0
(`runs/trs_top/release2_third.rst`). Every figure below comes from that
run unless it names another. Two earlier release runs, of `5ccb69d` and
`444b329`, gave the same layouts byte for byte and failed in the hand-off
model check and in one bad-input case. The commits after `fe193a1` add
records and documents only. What is still open is listed below.

## Releases

| Release | Commit | What it is | Main figures | Run | Rebuild |
|---|---|---|---|---|---|
| 2.0 | `fe193a1` (RTL frozen at `cd02593`) | 128 channels, 1,024 elements, `ILK_CLEAR` quotes `ILK_COUNT` and no register write is executed twice under a reset | SIGNOFF PASS on tile and top with the outline goals, every project check passed, tile setup +15.3 ps and top +10.0 ps at SS, 320.4 mW, hand-off models within 1.2 ps of flat timing | `make signoff SIGNOFF_FLAGS=--record` from a clean clone of `fe193a1`, exit 0, `runs/trs_top/release2_third.rst` (earlier runs of `5ccb69d` and `444b329` failed: `runs/trs_top/release2.rst`, `runs/trs_top/release2_second.rst`) | check out `fe193a1`, `make signoff` |
| 1.1 | `68a9078` (design, flow and sign-off inputs) | ECO of 1.0, in which the interlock stays latched until `ILK_CLEAR`, with 9 cells added to the routed top | SIGNOFF PASS on tile, top and ECO, top setup +5.1 ps SS, hold +8.5 ps FF, IR 1.35% / 1.50%, 239.1 mW | `make signoff` from a clean clone of `68a9078` | check out `68a9078`, `make signoff` |
| 1.0 | `c1ff5cc` (RTL frozen at `398ac67`) | 80 channels, 640 elements, tile 67.392 x 168.48 um, top 619 x 296 um | SIGNOFF PASS on tile and top, release bars passed, tile setup +13.5 ps, top +5.1 ps | closing run and release sign-off, `runs/release.rst` | check out `c1ff5cc`, `make signoff` |

Each release is rebuilt by checking out its own commit and running its
`make signoff`. The main line has no target that builds another release.

## Targets and results of 2.0

The targets are the specification's. The figures come from the release
run (`runs/signoff.csv`, recorded by it), unless the last column names
another source. Slack includes the 20 ps setup and 8 ps hold uncertainty
and 5% OCV (10% on the typical-only SRAM view).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| clk at SS, 0.63 V, 100 C | 666.67 ps | +15.3 ps setup | +10.0 ps setup | sign-off slack |
| hold, at FF too | 8 ps uncertainty | +4.9 ps | +8.5 ps | sign-off slack |
| reg_clk, asynchronous | 5 ns, 150 ps uncertainty | | met | sign-off slack |
| scan shift, both modes timed | 10 ns | +6.70 ns setup | +240.6 ps setup at SS | sign-off slack |
| port budgets (rx 270, drv 300, csr 2,500, trig and ilk 360 ps) | at mean arrival | met | met (`rx_in` into tile 0 +16.3 ps setup, +13.4 ps hold) | sign-off slack, sdc |
| clock skew (port registers to mean) | 5% or 30 ps | 13.5 ps | 24.7 ps | sign-off clocks |
| clock slew at TT (ASAP7) | 60 ps | 27.2 ps | 29.9 ps | sign-off clocks |
| tile outline (locked goal 17,950 um2) | about 1:2.6, N-S, 63% after routing | 82.944 x 216 um (1:2.60), 17,915.9 um2 | | sign-off goals, floorplan check |
| tile utilization after routing | 63% | 62.78% | | sign-off placement, floorplan check |
| top outline (locked goal 255,400 um2) | from the tile row | | 743.4 x 343.5 um, 255,357.9 um2 | sign-off goals |
| tile channels | at most 10 um | | 9.97 um | floorplan check |
| tile registers against the top's (mean arrival) | within 10 ps at SS and FF | | -1.3 to +9.1 ps SS, -5.4 to +0.9 ps FF | clock-tree-sharing check |
| SRAM clock pins (early on purpose) | 50 to 150 ps SS, 25 to 90 ps FF early | | 84.0 to 104.5 ps SS, 46.2 to 62.2 ps FF | clock-tree-sharing check |
| flat timing, top with tile netlists and the joined parasitics | met, both modes, SS and FF | | `func` +9.8 ps setup at SS and +7.9 ps hold at FF, `shift` +240.6 ps and +7.9 ps | flat timing check |
| routing layers | tile M1-M6, top M1-M7 | pass | pass (M8, M9 power only) | sign-off routing |
| router DRC | 0 | 0 | 0 | sign-off routing, drc |
| global route overflow | none | none | two gcell edges one track over (open) | router log |
| SLVT share | at most 25% | 0% | 0% | SLVT check |
| static IR drop at peak | tile 0.45%, top 1.95% | 0.32% | 1.42% (VDD), 1.26% (VSS) | sign-off ir |
| IR drop, top plus tile, 8 positions, full width and width 1 | 3% at 1.25 x peak | | full width 1.93% (VDD) and 1.90% (VSS), width 1 2.18% and 2.15%, worst at tile 0 in each case | IR map checks |
| fire strobe to every counter, at the first and last `drv_out` of each tile | at most 6 cycles, equal | 4 cycles, equal in all 8 tiles | | bench `fire_latency`, `workload` |
| over-limit crossing to drive idle | at most 4 cycles | 3 cycles | | bench `cutoff_latency` |
| receive bus crossing | exactly 8 cycles | 1 per tile | 8 | bench `registers` |
| reload rate | 1 word per cycle | | 256 words in 256 cycles | bench `workload`, goal |
| scan chains | tile at most 2,100 | 8 of 1,941 or 1,942 | 7 of 985 or 986 on clk, 1 of 87 on reg_clk | scan-shift check |
| outputs known after reset (four-state) | | | `drv_out`, `rx_out_valid`, `trig_out`, `ilk_out`, `csr_ack` | reset check |
| BIST locates macro and data bit | | | 8 of 8 runs on the routed netlists, a fault in every macro, the fault-free run clean | `make bist-netlist` |
| cells (estimate, ceiling twice it) | 36,000 / 25,000 | 62,616 | 18,522 (518,776 with the tiles) | synthesis, sign-off size |
| power at peak load (TT, estimate) | estimate 335 mW | 30.2 mW | 320.4 mW with the tiles and 4 mW per SRAM, 360.3 mW at width 1 | sign-off power, `make power-width1` |
| mutants caught, all / control | 85% / 70% | 96.7% / 85% | 90% / 90% | sign-off mutants |
| line and branch coverage | 90% | 100% / 100% | 99.3% / 98.5% | sign-off coverage |
| hand-off timing models against flat timing | within 5 ps an arc | views within 0.8 ps at every corner | models within 1.2 ps at every mode and corner | model check |

## Closed and open

Closed in 2.0:

- `CHANNELS` is 128 in both levels, and the latched interlock of 1.1 is
  part of the RTL, model and bench. Review row E1 of 1.1 is closed by both
  changes of the plan (no register write executes twice under a reset, a
  held write is acknowledged once, `ILK_CLEAR` quotes `ILK_COUNT`). Rows
  D1, D2 and F1 to F6 of `doc/design_review.rst` are closed by runs that
  passed in the release run, F6 by `make ilk-shift` on the routed
  netlists.
- Both levels signed off in one release run with exit 0, the top's run
  starting after the tile's had been judged, so that the top's levels and
  power checks read the judged tile.
- The hand-off's timing models of the top and views of the tile are held
  to flat timing within 5 ps an arc at SS, TT and FF in OpenSTA with
  sign-off's parasitics, joined into one flat SPEF
  (`flow/handoff/flat_spef.py`), and the check fails on any loaded driver
  that is not fully annotated.
- Gate simulation passes at both levels, and BIST locates every injected
  fault on the routed netlists in eight runs.
- The flow's final slack is held against sign-off's at the worst 100
  endpoints (`make correlate-trs_tile correlate-trs_top`), and the SRAM
  clocks are set on the routed top by measurement, inside their windows
  at SS and FF.
- Mutant survivors: the top's two period-counter mutants and four of the
  tile's are equivalent, each shown by a proof with a variant that must
  fail (`make mutant-proofs`). Sign-off still counts them as survivors.
- The count's wrap at 65,536 (`make ilk-count-wrap`), the `reg_rst_n`
  boundary swept in clk steps, and the longest firing at full size run in
  `make signoff`.
- The bench's twelve runs took 36.2 s (tile) and 33.6 s (top) in the
  release run, within the 40 s aim.
- CI (`.ci/run`) passed on clean clones with an empty home, in 22 min on
  `71e4a1d` and in 20 min on `10c4de4`, 17 steps each. The commits after
  it change documents only.

Open:

- The top's closure and sign-off time the tiles by the tile flow's views,
  which are written from the router's own extraction (11 to 15% more wire
  capacitance than sign-off's). Against the tile timed with sign-off's
  parasitics they are off by -11.4 to +19.2 ps on setup and -16.9 to
  +10.3 ps on hold at SS, and -3.8 to +9.0 and -7.9 to +3.6 ps at FF
  (compared on the sign-off files of the first release run, whose layouts
  are those of the release run), so
  the top's sign-off at the tile pins can be optimistic by up to 11.4 ps
  (setup, SS) and 7.9 ps (hold, FF). Flat timing, which uses no view,
  passes (+9.8 ps setup at SS, +7.9 ps hold at FF) and is the reference.
  Writing the flow's views from sign-off's parasitics changes the top's
  inputs and needs a new closure of the top. The hand-off's tile views
  are already written that way. A trial layout of the top against them
  missed setup by 2.4 ps at four endpoints inside the top, with hold
  passing, and raised the global-route overflow to 11 tracks
  (`runs/trs_top/tile_views_trial.rst`).
- Global routing of the top ends with two gcell edges one track over the
  adjusted capacity, at the pin channel of SRAMs 2 and 3, with free tracks
  on both. Three fixes were tried and dropped (`runs/trs_top/closure2.rst`,
  section 5). The detailed router routes every net with no violation.
- The tile-alignment margin at SS is thin (+9.1 of 10 ps).
- The SRAM has a typical timing view only and its power is the estimate
  of 4 mW per read, so power and IR figures are estimates. DRC checks 525
  of the top die's 2,625 windows.
- The tile is 74% above its 36,000-cell estimate at 128 channels, with
  its function whole. It is neither padded nor cut.

## Build and test

The test command is `make ci` (what `.ci/run` calls after installing the
packages it needs). It runs the sign-off bench with coverage and mutants and
the accumulator bound, synthesizes and lays out both levels from a clean
tree, holds each placed level to early sign-off and to the floorplan and
scan targets, gates each flow's reports, and proves the synthesized and
layout netlists equal to the RTL, and tests the join of the flat
parasitics on two small SPEFs. `make signoff` rebuilds every level to GDS
and runs the whole sign-off of the tile, then of the top. Beside the top's
run it runs the checks that need neither level's sign-off folder (BIST on
the final netlist, the longest firing, the count's wrap and its load by
scan, the mutant proofs, the width-1 power of the tile, and the scan,
reset, SLVT, floorplan and flow checks). After it come the flat parasitics
of the top with its tiles, the hand-off views, flat timing, the model
check, the clock-tree and IR-map checks, the correlation and each check on
its bad input, and last the width-1 power of the top and its IR maps. Each
step's log and verdict are kept in `build/logs/signoff/`.

| Target | What it does |
|---|---|
| `make synth` | synthesis of the tile, then of the top with the tile as a hardened block |
| `make tile-finish`, `make tile-views` | tile layout to GDS, then its LEF, one Liberty view per corner and its mean clock latency |
| `make top-finish` | top layout to GDS, merged with the tile's, with the tile clock pins aligned after routing |
| `make bench` | the testbench's twelve runs in the sign-off bench check |
| `make check-all`, `make test-checks` | the project's own checks, and each one on its bad input |
| `make signoff` | every level from a clean checkout, then `signoff run` on each and the checks |
| `make flat-parasitics`, `make test-flat-spef` | sign-off's SPEFs of the top and the tile joined into one flat SPEF per corner, which the flat checks read, and the join tested on two small SPEFs |
| `make handoff` | into `build/handoff/`: the top's merged GDS, abstract LEF, Liberty per mode at SS, TT and FF, netlists, SPEF per corner (the top's own and the flat one) and SDC per mode, and the tile's database with its GDS, LEF, Liberty, netlist and SPEF, with a manifest |
| `make bist-netlist` | memory BIST on the routed netlists with injected stuck-at faults |
| `make accumulator-bound`, `make longest-firing`, `make ilk-count-wrap`, `make ilk-shift` | the accumulator ceiling asserted in every channel, review row R3's firing at full size, `ILK_COUNT` taken once round its 65,536 values, and `ILK_COUNT` loaded by scan on the routed netlists and read back after `rst_n` |
| `make mutant-proofs` | proofs that the mutant survivors recorded as equivalent change no channel output, each with a variant that must fail |
| `make correlate-trs_tile`, `make correlate-trs_top` | the flow's final slack against sign-off's at the worst 100 setup and hold endpoints |
| `make power-width1`, `make check-ir-maps-width1` | power and IR drop of the burst at width 1, and its maps at every tile position |
| `make pictures` | the layout pictures in `doc/figures/` |

The project needs the installed `signoff` command, which is the sign-off
(only `SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Verilator, KLayout, and
Yosys with SymbiYosys (`sby`) for the mutant proofs. The synthesis,
layout, simulation and equivalence tools, their versions and which step
each runs, are listed in `tools/README.rst`, and nothing outside `tools/`
names them.
The IR maps in `doc/figures/ir/` are generated by `checks/ir_maps.py`
(`make check-ir-maps IR_FIGURES=doc/figures/ir`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of the SRAM macro with stuck-at injection |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree and routing scripts |
| `signoff/` | sign-off configuration of each level, locked limits, pending misses |
| `checks/` | the project's own checks, with their bad inputs in `tests/cases/` |
| `runs/` | run table and records of the runs that decided something |
| `doc/` | specification, interface, integration notes, design review, figures |
| `tools/` | synthesis script, flow include, hooks, tool notes |
