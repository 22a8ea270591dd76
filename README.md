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

<img src="doc/figures/trs_tile.png" width="110" alt="Routed tile, 83 x 216 um">
<img src="doc/figures/trs_top.png" width="420" alt="Routed top, 743 x 344 um">
<img src="doc/figures/trs_top_floorplan.png" width="420" alt="Floorplan of the top: tiles, SRAM pairs and pin channels">

**Status.** The main line is release 2.0, in progress: the full
1,024-element array at 128 channels a tile, with the latched interlock of
release 1.1 in the RTL and its replayed-clear fault closed. Its first full
pass is through: both levels were laid out to GDS in a clean clone and
each ran one complete `signoff run` in both modes, with the project's
checks on the result (`runs/trs_top/pass1.rst`). It is not signed off; the
misses are listed below. The RTL is frozen at `cd02593`. The newest release
is 1.1, signed off by one `make signoff` from a clean clone of `68a9078`;
its figures come from that run (`runs/trs_top/eco_signoff.rst`, and
`runs/signoff.csv` as of commit `150fc00`).

## Releases

| Release | Commit | What it is | Main figures | Run | Rebuild |
|---|---|---|---|---|---|
| 2.0 (in progress) | main (RTL frozen at `cd02593`) | 128 channels, 1,024 elements; ILK_CLEAR quotes ILK_COUNT and no register write is executed twice under a reset | tile 82.944 x 216 um, top 743.4 x 343.5 um; see the table below | first full pass, `runs/trs_top/pass1.rst` | `make signoff` on this line |
| 1.1 | `68a9078` (design, flow and sign-off inputs) | ECO of 1.0: the interlock stays latched until `ILK_CLEAR`; 9 cells added to the routed top | SIGNOFF PASS on tile, top and ECO; top setup +5.1 ps SS, hold +8.5 ps FF, IR 1.35% / 1.50%, 239.1 mW | `make signoff` from a clean clone of `68a9078` | check out `68a9078`, `make signoff` |
| 1.0 | `c1ff5cc` (RTL frozen at `398ac67`) | 80 channels, 640 elements, tile 67.392 x 168.48 um, top 619 x 296 um | SIGNOFF PASS on tile and top, release bars passed; tile setup +13.5 ps, top +5.1 ps | closing run and release sign-off, `runs/release.rst` | check out `c1ff5cc`, `make signoff` |

Releases 1.0 and 1.1 are rebuilt by checking out their own commit and
running its `make signoff`; the main line has no target that builds them.

## Targets and results of 2.0

The targets are the specification's. The figures come from the first full
pass, laid out at commit `cd02593` and signed off at `8d4e937` in a clean
clone with an empty build folder (`runs/signoff.csv`, recorded by that run), unless the last column
names another source. The top's power and IR come from the run of those
two checks again after the tile's run had ended, since the whole run of
the top, made beside the tile's, counted the tiles by their Liberty only
(`runs/trs_top/pass1.rst`). Slack includes the 20 ps setup and 8 ps hold
uncertainty and 5% OCV (10% on the typical-only SRAM view).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| clk at SS, 0.63 V, 100 C | 666.67 ps | +15.3 ps setup | -14.4 ps setup (11 endpoints, `rx_in` into tile 0), pending | sign-off slack |
| hold, at FF too | 8 ps uncertainty | +4.9 ps | +8.4 ps | sign-off slack |
| reg_clk, asynchronous | 5 ns, 150 ps uncertainty | | met | sign-off slack |
| scan shift, both modes timed | 10 ns | +6.70 ns setup | +237 ps setup at SS | sign-off slack |
| port budgets (rx 270, drv 300, csr 2,500, trig and ilk 360 ps) | at mean arrival | | met but `rx_in` (above) | sign-off slack, sdc |
| clock skew (port registers to mean) | 5% or 30 ps | 13.5 ps | 26.8 ps | sign-off clocks |
| clock slew at TT (ASAP7) | 60 ps | 27.2 ps | 31.0 ps | sign-off clocks |
| tile outline | about 1:2.6, N-S, 63% after routing | 82.944 x 216 um (1:2.60), 17,916 um2 | | sign-off placement, floorplan check |
| tile utilization after routing | 63% | 62.78% | | sign-off placement, floorplan check |
| top outline | from the tile row | | 743.4 x 343.5 um, 255,358 um2 | sign-off size |
| tile channels | at most 10 um | | 9.97 um | floorplan check |
| tile registers against the top's (mean arrival) | within 10 ps at SS and FF | | -3.4 to +9.3 ps SS, -5.4 to -1.6 ps FF | clock-tree-sharing check |
| SRAM clock pins (early on purpose) | 50 to 150 ps SS, 25 to 90 ps FF early | | 86 to 163 ps SS (SRAMs 6 and 7 over), 48 to 89 ps FF | clock-tree-sharing check, pending |
| flat timing, top with tile netlists | met, both modes, SS and FF | | -11.7 ps setup at SS (9 endpoints, `rx_in` into tile 0), +8.4 ps hold at FF; shift +237 ps / +30 ps at SS | flat timing check |
| routing layers | tile M1-M6, top M1-M7 | pass | pass (M8, M9 power only) | sign-off routing |
| router DRC | 0 | 0 | 0 | sign-off routing, drc |
| SLVT share | at most 25% | 0% | 0% | SLVT check |
| static IR drop at peak | tile 0.45%, top 1.95% | 0.32% | 1.39% (VDD), 1.26% (VSS) | sign-off ir |
| IR drop, top plus tile, 8 positions, full width and width 1 | 3% at 1.25 x peak | | 1.93% (VDD, tile 0), 1.90% (VSS, tile 0) at full width; width 1 not finished in this pass | IR map check |
| fire strobe to every counter, at the first and last `drv_out` of each tile | at most 6 cycles, equal | 4 cycles, equal in all 8 tiles | | bench `fire_latency`, `workload` |
| over-limit crossing to drive idle | at most 4 cycles | 3 cycles | | bench `cutoff_latency` |
| receive bus crossing | exactly 8 cycles | 1 per tile | 8 | bench `registers` |
| reload rate | 1 word per cycle | | 256 words in 256 cycles | bench `workload`, goal |
| scan chains | tile at most 2,100 | 8 of 1,941 or 1,942 | 7 of 985 or 986 on clk, 1 of 87 on reg_clk | scan-shift check |
| outputs known after reset (four-state) | | | `drv_out`, `rx_out_valid`, `trig_out`, `ilk_out`, `csr_ack` | reset check |
| BIST locates macro and data bit | | | 7 of 7 injected cases on the routed netlists | `make bist-netlist` |
| cells (estimate, ceiling twice it) | 36,000 / 25,000 | 62,616 | 18,522 (519,450 with the tiles) | synthesis, sign-off size |
| power at peak load (TT, estimate) | estimate 335 mW | 30.2 mW | 320.4 mW with tiles and 4 mW per SRAM | sign-off power |
| mutants caught, all / control | 85% / 70% | 86.7% / 85% | 90% / 90% | sign-off mutants |
| line and branch coverage | 90% | | 98.95% / 98.1% | sign-off coverage |

## Closed and open

Closed in 2.0 so far:

- `CHANNELS` is 128 in both levels; the latched interlock of 1.1 is part
  of the RTL, model and bench, and the ECO files left the main line.
- Review row E1 of 1.1 is closed by both changes of the plan: no register
  write is executed twice under any reset, a held write is acknowledged
  once and a read is taken again, and `ILK_CLEAR` quotes `ILK_COUNT`.
  The change was specified first, reviewed (rows F1 to F6 of
  `doc/design_review.rst`) and is covered by the reset runs and the two
  runs of review row D1.
- The tile outline was set from its first placement; the long runs of
  the taller tile needed no stage. The over-limit report takes a
  collection register on its way to the station.
- Both levels routed to GDS from a clean checkout with no router DRC
  fault, and each ran one complete sign-off in both modes; the project's
  checks ran on the result (`runs/trs_top/pass1.rst`).
- The RTL is frozen at `cd02593`.

Open, with the figure of the first full pass:

- Top setup at SS: -14.4 ps on `rx_in` into tile 0, where the hold repair
  before routing made the port buffers weak hold cells, and -11.7 ps on
  the same paths in flat timing (both pending).
- SRAMs 6 and 7 are clocked 163 ps ahead of the top's mean at SS, past
  the 150 ps window (pending).
- Gate simulation failed at both levels because the bench judged the
  register port before the power-on reset had reached it; the bench is
  fixed (`e704ed5`) but gate simulation was not run again.
- The top's first run counted the tiles' power by their Liberty only,
  because it ran beside the tile's run; power, IR and the level check were
  run again after it (`runs/trs_top/pass1.rst`).
- The power and IR maps of the burst at width 1 did not finish in this
  pass, so the drop at width 1 is not measured for 2.0.
- The hand-off views were not built from the 2.0 layout in this pass, so
  the model check did not run; the integration notes give 2.0's die, pins
  and bumps, and some of their figures are still those of 1.1's layout.
- The locked outline goals of both levels are to be set again from the
  2.0 outline.
- Five mutants survive (BIST write enable stuck at 1, the accumulator's
  saturation, two on a period-counter bit, and a table-port stage bit);
  the bench answers each in `runs/trs_top/pass1.rst`, none yet with a
  new test.
- The bench takes 38 to 42 s for its twelve runs, depending on the
  machine's load, against the 40 s aim.
- Not tested: the count's wrap at 65,536, a scan shift's effect on the
  count (review row F6), and the `reg_rst_n` boundary between grant and
  the clk side's view of the fall in clk steps.
- The SRAM has a typical timing view only and its power is the estimate
  of 4 mW per read; power and IR figures are estimates. DRC samples a
  share of the top's windows.
- The tile is 74% above its 36,000-cell estimate at 128 channels, with
  its function whole; it is neither padded nor cut.

## Build and test

The test command is `make ci` (what `.ci/run` calls after installing the
packages it needs). It runs the sign-off bench with coverage and mutants and
the accumulator bound, synthesizes and lays out both levels from a clean
tree, holds each placed level to early sign-off and to the floorplan and
scan targets, gates each flow's reports, and proves the synthesized and
layout netlists equal to the RTL. `make signoff` rebuilds every level to GDS
and runs the whole sign-off at both levels, builds the hand-off views and
runs the project's own checks (`make check-all`), the BIST on the final
netlist, the width-1 power and IR maps and each check on its bad input.

| Target | What it does |
|---|---|
| `make synth` | synthesis of the tile, then of the top with the tile as a hardened block |
| `make tile-finish`, `make tile-views` | tile layout to GDS, then its LEF, one Liberty view per corner and its mean clock latency |
| `make top-finish` | top layout to GDS, merged with the tile's, with the tile clock pins aligned after routing |
| `make bench` | the testbench's twelve runs in the sign-off bench check |
| `make check-all`, `make test-checks` | the project's own checks, and each one on its bad input |
| `make signoff` | every level from a clean checkout, then `signoff run` on each and the checks |
| `make handoff` | into `build/handoff/`: the top's merged GDS, abstract LEF, Liberty per mode at SS, TT and FF, netlists, SPEF per corner and SDC per mode, and the tile's database with its GDS, LEF, Liberty, netlist and SPEF, with a manifest |
| `make bist-netlist` | memory BIST on the routed netlists with injected stuck-at faults |
| `make accumulator-bound`, `make longest-firing` | the accumulator ceiling asserted in every channel, and review row R3's firing at full size |
| `make power-width1`, `make check-ir-maps-width1` | power and IR drop of the burst at width 1, and its maps at every tile position |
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
