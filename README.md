# Chelan-TRS transmit-receive sequencer

The transmit-receive sequencer fires the elements of a spiral-array
therapy-imaging probe and carries the receive beamformer's 256-bit sample bus
across the element row. It is built in the ASAP7 kit for a 1.5 GHz clock as
two levels. The tile, `trs_tile`, holds 80 element channels (the sizing
parameter `CHANNELS`), each with an active and a shadow entry, a 16-bit
firing-delay counter, a pulse-width generator and a leaky on-time
accumulator. It is hardened once and placed eight times in a west-east row
under the top, `trs_top`, which holds eight 256 x 128 pattern SRAMs, the
32-entry schedule and sequencer, the reload engine, the register port, the
memory BIST and the spine that feeds the tiles from the north. The
specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and
the notes for chip integration are `doc/integration.rst`.

<img src="doc/figures/trs_tile.png" width="110" alt="Routed tile, 67 x 168 um">
<img src="doc/figures/trs_top.png" width="420" alt="Routed top, 619 x 296 um">

**Signed off.** One `make signoff` from a clean checkout of commit
`c1ff5cc` rebuilt both levels to GDS and gave `SIGNOFF PASS` on `trs_tile`
(26 checks) and on `trs_top` (28 checks, `levels` included), and every
project check of `make check-all` passed in the same run, as did the BIST
runs on the final netlist and each check on its bad input. The RTL is
frozen at `398ac67`. The figures below come from that run
(`runs/trs_tile/signoff.rst`, `runs/trs_top/signoff.rst`,
`runs/signoff.csv`) unless the last column names another source.

## Targets and results

The targets are the specification's. Slack includes the 20 ps setup and
8 ps hold uncertainty and 5% OCV (10% on the typical-only SRAM view).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| clk at SS, 0.63 V, 100 C | 666.67 ps | +13.5 ps setup | +5.1 ps setup | sign-off slack |
| hold, at FF too | 8 ps uncertainty | +11.6 ps | +8.5 ps | sign-off slack |
| reg_clk, asynchronous | 5 ns, 150 ps uncertainty | | met | sign-off slack |
| scan shift, both modes timed | 10 ns | +6.72 ns setup | +201 ps setup at SS | sign-off slack |
| port budgets (rx 270, drv 300, csr 2,500, trig and ilk 360 ps) | at mean arrival | | met | sign-off slack, sdc |
| clock skew (port registers to mean) | 5% or 30 ps | 10.6 ps | 21.2 ps | sign-off clocks |
| clock slew at TT (ASAP7) | 60 ps | 31.6 ps | 25.5 ps | sign-off clocks |
| tile outline | about 1:2.6, N-S, at most 11,400 um2 | 67.392 x 168.48 um (1:2.50), 11,354 um2 | | sign-off goals, floorplan check |
| tile utilization after routing | 63% | 62.95% | | sign-off placement, floorplan check |
| top outline | at most 183,300 um2 | | 619 x 296 um, 183,224 um2 | sign-off goals |
| tile channels | at most 10 um | | 9.97 um | floorplan check |
| tile registers against the top's (mean arrival) | within 10 ps at SS and FF | | +1.4 to +8.1 ps SS, -5.8 to +2.0 ps FF | clock-tree-sharing check |
| SRAM clock pins (early on purpose) | 50 to 150 ps SS, 25 to 90 ps FF early | | 74 to 111 ps SS, 42 to 64 ps FF early | clock-tree-sharing check |
| flat timing, top with tile netlists | met, both modes, SS and FF | | +6.3 ps setup at SS, +8.5 ps hold at FF (shift +201 ps, +8.5 ps) | flat timing check |
| routing layers | tile M1-M6, top M1-M7 | pass | pass (M8, M9 power only) | sign-off routing |
| router DRC | 0 | 0 | 0 | sign-off routing, drc |
| SLVT share | at most 25% | 0% | 0% | SLVT check |
| static IR drop at peak | tile 0.45%, top 1.95% | 0.23% (VDD), 0.22% (VSS) | 1.35% (VDD), 1.50% (VSS) | sign-off ir |
| IR drop, top plus tile, at 1.25 x peak, worst of 8 positions | 3% | | 1.51% (VDD, tile 3), 1.54% (VSS, tile 2) | IR map check, `doc/figures/ir/` |
| fire strobe to every counter | at most 6 cycles, equal | 4 cycles | | bench `fire_latency` |
| over-limit crossing to drive idle | at most 4 cycles | 3 cycles | | bench `cutoff_latency` |
| receive bus crossing | exactly 8 cycles | 1 per tile | 8 | bench `rxbus` |
| reload rate | 1 word per cycle | | 160 words in 160 cycles | bench `workload`, goal |
| BIST locates macro and data bit | | | 7 of 7 injected cases on the final netlist | `make bist-netlist` |
| cells (estimate, ceiling twice it) | 36,000 / 25,000 | 38,913 | 18,546 (329,768 with the tiles) | synthesis, sign-off size |
| power at peak load (TT, estimate) | estimate 300 mW | 19.9 mW | 239.1 mW with tiles and 4 mW per SRAM | sign-off power |
| power at width 1 (TT, estimate) | recorded | 22.4 mW | 260.9 mW | `make power-width1` |
| mutants caught, all / control | 85% / 70% | 86.7% / 80% | 93.3% / 100% | sign-off mutants |
| line and branch coverage | 90% | 100% / 100% | 98.9% / 98.0% | sign-off coverage |

The drop at each tile position, top and tile added, is listed in
`runs/trs_top/signoff.rst` with a map per rail in `doc/figures/ir/`. Power
and IR figures rest on the estimate of 4 mW per SRAM read and on the
SRAM's typical-only view.

## Release 1.0

Release 1.0 is the design of commit `c1ff5cc`, with its closing run and
the release sign-off of both levels, which passed with nothing open
(`runs/release.rst`). The commits after it change no design, flow or
sign-off input: they add run records, documents, the drawing width of a
picture and a fix to `make power-width1`. The release closes the tile at
its 63% outline, one clock arrival across the levels held at SS and FF,
flat timing in both modes, the hand-off views with the top's timing model
held to flat timing, the BIST shown to locate faults on the final netlist,
and the width-1 power and drop. What stays open and the known weaknesses
are listed below.

## Open items and known weaknesses

- Global routing of the top ends with 5 gcell edges one track over the
  capacity that it holds back for the detailed router, all on the pin
  edges of SRAMs 1 and 3 and each with free tracks; detailed routing ends
  with no violation. Raising the band, keeping rows off the macros and
  widening the SRAM pin channels took it from 38 to 5
  (`runs/trs_top/closure.rst`).
- Two mutants survive, each for a reason that a test cannot change. The
  accumulator's saturation can never act, because the cut stops the count
  at 65,283, below 0xFFFF; `make accumulator-bound` asserts that ceiling in
  every channel. A BIST write enable stuck at 1 writes, during each read,
  the value that is stored there or that the step writes next, and the
  SRAM returns the old word on a write, so nothing observable changes.
- The hand-off Liberty model of the top covers the `func` mode only, and
  it is built and checked in the router's timer, which read some paths
  inside a tile up to 28 ps slower than sign-off; the tile's timing views
  are copied from the flow and not held to flat timing.
- The burst at width 1 draws more than the full-width peak (9% at the top);
  it stays within the 1.25 times peak that the IR limit covers, and its
  drop, 1.50% at the top and 0.23% in a tile, is recorded in
  `runs/trs_top/power_width1.rst`.
- The tile is 8% above its 36,000-cell estimate at `CHANNELS` = 80, the
  value in the range nearest to it. It keeps its function and is neither
  padded nor cut.
- The SRAM has a typical timing view only, timed with a 10% derate at
  every corner, and its power is the estimate of 4 mW per read; every
  figure that rests on it is an estimate. The extraction rules of the kit
  hold one corner, so the SS and FF parasitics are the same.
- The DRC deck of sign-off samples a share of the top's windows; the
  others were not checked.
- The top's setup slack at SS is +5.1 ps, on the `over_limit` path from
  tile 0 to its spine station, which crosses half a tile row, so a change
  of the band or of the tile's pin has little room.

## Build and test

The test command is `make ci` (what `.ci/run` calls after installing the
packages it needs). It runs the sign-off bench with coverage and mutants and
the accumulator bound, synthesizes and lays out both levels from a clean
tree, holds each placed level to early sign-off and to the floorplan and
scan targets, gates each flow's reports, and proves the synthesized and
layout netlists equal to the RTL. `make signoff` rebuilds every level to GDS
and runs the whole sign-off at both levels, builds the hand-off views and
runs the project's own checks (`make check-all`), the BIST on the final
netlist and each check on its bad input.

| Target | What it does |
|---|---|
| `make synth` | synthesis of the tile, then of the top with the tile as a hardened block |
| `make tile-finish`, `make tile-views` | tile layout to GDS, then its LEF, one Liberty view per corner and its mean clock latency |
| `make top-finish` | top layout to GDS, merged with the tile's, with the tile clock pins aligned after routing |
| `make bench` | the testbench's twelve runs in the sign-off bench check |
| `make check-all`, `make test-checks` | the project's own checks, and each one on its bad input |
| `make signoff` | every level from a clean checkout, then `signoff run` on each and the checks |
| `make handoff` | into `build/handoff/`: the top's merged GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF per corner and SDC per mode, and the tile's database with its GDS, LEF, Liberty, netlist and SPEF, with a manifest |
| `make bist-netlist` | memory BIST on the routed netlists with injected stuck-at faults, seven runs |
| `make accumulator-bound`, `make longest-firing` | the accumulator ceiling asserted in every channel, and review row R3's firing at full size |
| `make power-width1` | power and IR drop of the burst at width 1 |
| `make pictures` | the layout pictures in `doc/figures/` |

The project needs the installed `signoff` command (the sign-off; only
`SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD and OpenSTA, Verilator and KLayout. The synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs, are listed in `tools/README.rst`; nothing outside `tools/` names them.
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
