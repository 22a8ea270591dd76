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
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

<img src="doc/figures/trs_tile.png" width="110" alt="Routed tile, 67 x 173 um">
<img src="doc/figures/trs_top.png" width="420" alt="Routed top, 619 x 296 um">

**Both levels give `SIGNOFF PASS`, but the design is not declared signed
off yet:** that needs one `make signoff` from a clean checkout that passes
at every level together with the project's own checks, and that run has not
been made. The tile, `trs_tile`, passed its last whole sign-off run (26
checks) on the layout built from commit `3dd3a2b`; the top, `trs_top`,
passed its last whole run (29 checks, `levels` included) on the layout built
from the scripts of commit `cf4f4e3`. The RTL is frozen at `398ac67`. The
figures below come from those two runs (`runs/trs_tile/signoff.rst`,
`runs/trs_top/signoff.rst`, `runs/signoff.csv`) unless the last column names
another source.

## Targets and results

The targets are the specification's. Slack includes the 20 ps setup and
8 ps hold uncertainty and 5% OCV (10% on the typical-only SRAM view).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| clk at SS, 0.63 V, 100 C | 666.67 ps | +7.4 ps setup | +24.8 ps setup | sign-off slack |
| hold, at FF too | 8 ps uncertainty | +6.9 ps | +8.0 ps | sign-off slack |
| reg_clk, asynchronous | 5 ns, 150 ps uncertainty | | met | sign-off slack |
| scan shift, both modes timed | 10 ns | +6.7 ns setup | +213 ps setup at SS | sign-off slack |
| port budgets (rx 270, drv 300, csr 2,500, trig and ilk 360 ps) | at mean arrival | | met | sign-off slack, sdc |
| clock skew (port registers) | 5% or 30 ps | 22.1 ps (12.1 ps) | 26.7 ps (13.8 ps) | sign-off clocks |
| clock slew at TT (ASAP7) | 60 ps | 25.3 ps | 32.1 ps | sign-off clocks |
| tile outline | about 1:2.6, N-S | 67.392 x 172.8 um (1:2.56) | | floorplan check |
| tile utilization after routing | 63% | 61.4% | | sign-off placement |
| tile channels | at most 10 um | | 9.97 um | floorplan check |
| routing layers | tile M1-M6, top M1-M7 | pass | pass (M8, M9 power only) | sign-off routing |
| router DRC | 0 | 0 | 0 | sign-off routing, drc |
| SLVT share | at most 25% | 0% | 0% | SLVT check |
| static IR drop at peak | tile 0.6%, top 1.8% | 0.32% | 1.78% (VSS), 1.47% (VDD) | sign-off ir |
| IR drop, top plus tile, at 1.25 x peak | 3% | | 1.65% worst (VSS) over the 8 positions | IR map check, `doc/figures/ir/` |
| flat timing, top with tile netlists | met | | -18.1 ps setup at SS (pending), +0.4 ps hold at FF | flat timing check |
| fire strobe to every counter | at most 6 cycles, equal | 4 cycles | | bench `fire_latency` |
| over-limit crossing to drive idle | at most 4 cycles | 3 cycles | | bench `cutoff_latency` |
| receive bus crossing | exactly 8 cycles | 1 per tile | 8 | bench `rxbus` |
| reload rate | 1 word per cycle | | 160 words in 160 cycles | bench `workload`, goal |
| BIST locates macro and data bit | | | one and two faults located | bench `bist`, gate simulation |
| cells (estimate) | 36,000 / 25,000 | 38,913 | 18,868 (330,090 with the tiles) | synthesis, sign-off size |
| power at peak load (TT) | estimate 300 mW | 20.2 mW | 240 mW with tiles and 4 mW per SRAM | sign-off power |
| mutants caught, all / control | 85% / 70% | 86.7% / 80% | 93.3% / 100% | sign-off mutants |
| line and branch coverage | 90% | 100% / 100% | 98.9% / 98.0% | sign-off coverage |

## Open items

- One clean `make signoff` run of both levels with the project's checks.
- The top's static drop on VSS is 1.78% against its 1.8% share, with
  little room for a later change of the grid or the logic band.
- The top's last global route ended with 7 gcell edges one track over
  (every one with free tracks); detailed routing then ended with 0
  violations. The run table in `runs/README.rst` and
  `runs/trs_top/global_route.rst` give the history.
- The one-arrival clock plan holds to about 22 ps at SS (tile registers
  early), because routing lengthened the top's branches more than the tile's.
- Flat timing across the hierarchy (`make check-flat-timing`) misses by
  18.1 ps at 80 `drv_out` endpoints of tiles 0, 2 and 3 in func at SS; hold
  and the other modes and corners pass. The top's own sign-off passes those
  paths with the tile's timing view, but the flat view counts the port
  budget from the mean arrival of all registers, the tiles' included, which
  arrive about 22 ps before the top's. It stands in `signoff/pending`.
- The check that every SRAM and tile clock pin hangs on the top's register
  tree is not written yet; the arrivals are read from the flow's extraction
  in `runs/trs_top/clock_tree.rst`.
- The longest firing of review row R3 is run scaled to 13,750 cycles to fit
  the bench's time; the 24-bit interval is read back at full size.
- The power at width 1, where the drives toggle fastest, is not recorded
  yet; the IR workload is the full-width burst.
- Two mutants survive for a reason: the accumulator's saturation can never
  act, because the cut stops the drive at 65,283 at most, below 0xFFFF, and
  a stuck enable of an SRAM's write-data register during BIST changes
  nothing that the macro stores or returns.
- The hand-off views of the top (abstract, timing model, SPEF, SDC) and an
  ECO stage are not built yet.
- The tile is 8% above its 36,000-cell estimate at `CHANNELS` = 80, the
  value in the range nearest to it. It keeps its function and is neither
  padded nor cut.

## Build and test

The test command is `make ci` (what `.ci/run` calls after installing the
packages it needs). It runs the sign-off bench with coverage and mutants,
synthesizes and lays out both levels from a clean tree, holds each placed
level to early sign-off and to the floorplan and scan targets, gates each
flow's reports, and proves the synthesized and layout netlists equal to the
RTL. `make signoff` rebuilds every level to GDS and runs the whole sign-off
at both levels and the project's own checks (`make check-all`).

| Target | What it does |
|---|---|
| `make synth` | synthesis of the tile, then of the top with the tile as a hardened block |
| `make tile-finish`, `make tile-views` | tile layout to GDS, then its LEF and one Liberty view per corner |
| `make top-finish` | top layout to GDS, merged with the tile's |
| `make bench` | the testbench's twelve runs in the sign-off bench check |
| `make check-all`, `make test-checks` | the project's own checks, and each one on its bad input |
| `make signoff` | every level from a clean checkout, then `signoff run` on each |

The project needs the installed `signoff` command (the sign-off; only
`SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator and KLayout. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs,
are listed in `tools/README.rst`; nothing outside `tools/` names them.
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
| `doc/` | specification, interface, design review, figures |
| `tools/` | synthesis script, flow include, hooks, tool notes |
