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
<img src="doc/figures/trs_top_floorplan.png" width="420" alt="Floorplan of the top: tiles, SRAM pairs and pin channels">

**Releases.** Release 1.0 is the design of commit `c1ff5cc`. Release 1.1
is the latched-interlock ECO of 1.0 on the same tile: nine cells added to
the routed top of 1.0 by `flow/eco/latched_interlock.tcl`, with the RTL,
model and bench changes as patches in `eco/`, and its own sign-off
configuration, `signoff/trs_top_eco.toml`. The interlock then stays set
after `ilk_in` falls until the master writes `CMD.ILK_CLEAR`, and
`STATUS.ILK_LATCHED` reads it (`doc/interface.rst`, section Interlock).
Release 1.1's design, flow and sign-off inputs are those of commit
`68a9078`; later commits add run records and documents only.

**Signed off.** One `make signoff` from a clean checkout of commit
`68a9078` rebuilt both levels of 1.0 to GDS and the ECO on its top, and
gave `SIGNOFF PASS` on `trs_tile` (26 checks), on `trs_top` (28) and on
`trs_top_eco` (29, with `frozen`, `equiv` and its goals), and
every project check passed on both releases in the same run, as did the
BIST runs on the final netlist of 1.0 and each check on its bad input. The
RTL of 1.0 is frozen at `398ac67`. The figures below come from that run
(`runs/trs_tile/signoff.rst`, `runs/trs_top/signoff.rst`,
`runs/trs_top/eco_signoff.rst`, `runs/signoff.csv`) unless the last column
names another source; the 1.0 figures equal those of its closing run.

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

## Release 1.1

The ECO's sign-off includes the top's locked limits unchanged and passes
them as 1.0 does. The rows below are those whose figures differ from 1.0's
or that only the ECO has; every other row of the table above holds for 1.1
as it stands.

| Target | Limit or goal | Top 1.0 | Top 1.1 | Source |
|---|---|---|---|---|
| clk at SS | 666.67 ps | +5.1 ps setup | +5.1 ps setup | sign-off slack |
| hold at FF | 8 ps uncertainty | +8.5 ps | +8.5 ps | sign-off slack |
| flat timing, top with tile netlists | met | +6.3 ps setup SS, +8.5 ps hold FF | +9.8 ps setup SS, +8.5 ps hold FF | flat timing check |
| static IR drop at peak, top | 1.95% | 1.35% (VDD), 1.50% (VSS) | 1.35% (VDD), 1.50% (VSS) | sign-off ir |
| power at peak load (TT, estimate) | estimate 300 mW | 239.1 mW | 239.1 mW | sign-off power |
| top cells | 25,000 estimate | 18,546 synthesized | 18,532 synthesized, 9 added by the ECO | synthesis, sign-off frozen |
| top clk scan chains | none | up to 982 flops | 983 in chain 66 | scan-shift check |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% | 93.3% / 100% | sign-off mutants |
| line and branch coverage | 90% | 98.9% / 98.0% | 98.9% / 98.1% | sign-off coverage |
| ports, pins, outline, placement, clock tree of 1.0 | kept | | kept (the flag a new clock sink) | sign-off frozen |
| cells added / removed / resized / moved | at most 9 / 0 / 0 / 0 | | 9 / 0 / 0 / 0 | sign-off goals |
| nets rerouted | at most 19 | | 19 | sign-off goals |
| ECO netlist equal to the patched RTL | proved | | proved | sign-off equiv and rtl, `make equivalence-eco` |

The ECO's runs, the cells and nets that it changed and the figures before
and after are in `runs/trs_top/eco_latched_interlock.rst`; the review of
the change is section Release 1.1 of `doc/design_review.rst`.

## Release 1.0

Release 1.0 is the design of commit `c1ff5cc`, with its closing run and
the release sign-off of both levels, which passed with nothing open
(`runs/release.rst`). The files that make 1.0 (RTL, bench, models, design
description, constraints, both levels' layout scripts and sign-off
configurations) are unchanged since, and `make signoff` still rebuilds and
signs it off before the ECO. The release closes the tile at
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
- A `CMD` write that a reset meets after its grant is executed again after
  the reset, so a repeated `ILK_CLEAR` clears an interlock that came in
  between (review row E1, high). The clear rule is the one the change
  request gives; the interface states the outcome and the master's rule
  that avoids it (lower `csr_req` when a reset asserts), and a clear that
  must quote an interlock count is proposed for a later release.
- The hand-off Liberty models of the top (both modes now) are built and
  checked in the router's timer, which read some paths inside a tile up to
  28 ps slower than sign-off, and which counts a driver as annotated when
  either level's parasitics hold part of its net, so the model check would
  not see one top net missing from the SPEF (flat timing, in OpenSTA,
  does). The tile's timing views are copied from the flow and not held to
  flat timing.
- Each tile holds an inverter left by timing repair that drives nothing
  (`remap3028`), found by the flat-timing parasitics rule; the tile is
  frozen, so it stays.
- The memory BIST was run on the final netlists of 1.0; the ECO does not
  touch the BIST or table port, and it was not run again on 1.1's netlist.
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
netlist and each check on its bad input, then builds release 1.1 as the
ECO of the routed top and runs its sign-off, views and checks. CI also
builds the ECO on the top that it routes, runs the patched bench and proves
the ECO's netlist equal to the patched RTL.

| Target | What it does |
|---|---|
| `make synth` | synthesis of the tile, then of the top with the tile as a hardened block |
| `make tile-finish`, `make tile-views` | tile layout to GDS, then its LEF, one Liberty view per corner and its mean clock latency |
| `make top-finish` | top layout to GDS, merged with the tile's, with the tile clock pins aligned after routing |
| `make bench` | the testbench's twelve runs in the sign-off bench check |
| `make check-all`, `make test-checks` | the project's own checks, and each one on its bad input |
| `make signoff` | every level from a clean checkout, then `signoff run` on each and the checks |
| `make eco` | release 1.1 on a built 1.0: the patched sources, the ECO on the routed top, its sign-off, hand-off views and checks |
| `make handoff` | into `build/handoff/`, from the top of 1.1 (`HANDOFF_RELEASE=1.0` for 1.0, into `build/handoff-1.0/`): the top's merged GDS, abstract LEF, Liberty per mode at SS, TT and FF, netlists, SPEF per corner and SDC per mode, and the tile's database with its GDS, LEF, Liberty, netlist and SPEF, with a manifest |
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
| `signoff/` | sign-off configuration of each level and of the 1.1 ECO, locked limits, pending misses |
| `eco/` | the patches of release 1.1 to the RTL, model and bench, and their make rules |
| `checks/` | the project's own checks, with their bad inputs in `tests/cases/` |
| `runs/` | run table and records of the runs that decided something |
| `doc/` | specification, interface, integration notes, design review, figures |
| `tools/` | synthesis script, flow include, hooks, tool notes |
