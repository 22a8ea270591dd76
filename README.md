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

**Status.** Release 2.2 is built at `d5572e6` (RTL frozen at `a0fcaa0`,
as in 2.1). It is release 2.1 with the top's clock plan changed: the tile
clock pins have a tree of their own, which parts from the register tree in
the band, and the alignment reads sign-off's extraction (specification,
section Clocks; `runs/trs_top/tile_clock_tree.rst`). This mends the miss
of 2.1, whose tile registers were clocked up to 33.1 ps after the top's at
FF against a window of 10 ps. The release run, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of `d5572e6` (2026-12-28 15:27
to 22:17 UTC), gave SIGNOFF PASS on `trs_tile` (27 checks) and `trs_top`
(29 checks), and every project check passed, and `make signoff` ended with exit 0
(`runs/trs_top/release2_2.rst`). **Release 2.2 is signed off.** The table below gives
its figures. The commits after `d5572e6` widen two bench cases to every
cluster of every tile, because the tile's mutant 100 survived the release
run, compare `ilk_out` with the model again from each release of `rst_n`,
and change documents. The RTL, constraints and layouts are unchanged.

## Releases

| Release | Commit | What it is | Main figures | Run | Rebuild |
|---|---|---|---|---|---|
| 2.2 | `d5572e6` (RTL frozen at `a0fcaa0`) | 2.1 with the tile clock pins on a tree of their own and aligned on sign-off's extraction; the tile's layout is that of 2.1, the top laid out again | SIGNOFF PASS on tile and top with the outline goals, every project check passed, tile setup +11.4 ps and top +4.0 ps at SS, tile registers within 3.2 ps of the top's at SS and FF, 331.8 mW | `make signoff SIGNOFF_FLAGS=--record` from a clean clone of `d5572e6`, exit 0, `runs/trs_top/release2_2.rst` | check out `d5572e6`, `make signoff` |
| 2.1 | `54ba3de` (RTL frozen at `a0fcaa0`) | 2.0 with the entry change at k >= `LAST`, an `ARM` clear held until idle, N and H moved to the channels at the restart, and the reset pins bounded by one clk period; laid out again at both levels | SIGNOFF PASS on tile and top with the outline goals, tile setup +11.4 ps and top +10.3 ps at SS, 333.1 mW; not signed off: tile clock alignment missed by up to 23.1 ps at FF | `make signoff SIGNOFF_FLAGS=--record` from a clean clone of `54ba3de`, stopped after the top's sign-off, the checks after it run by hand, `runs/trs_top/release2_1.rst` | check out `54ba3de`, `make signoff` |
| 2.0 | `fe193a1` (RTL frozen at `cd02593`) | 128 channels, 1,024 elements, `ILK_CLEAR` quotes `ILK_COUNT` and no register write is executed twice under a reset | SIGNOFF PASS on tile and top with the outline goals, every project check passed, tile setup +15.3 ps and top +10.0 ps at SS, 320.4 mW, hand-off models within 1.2 ps of flat timing | `make signoff SIGNOFF_FLAGS=--record` from a clean clone of `fe193a1`, exit 0, `runs/trs_top/release2_third.rst` (earlier runs of `5ccb69d` and `444b329` failed: `runs/trs_top/release2.rst`, `runs/trs_top/release2_second.rst`) | check out `fe193a1`, `make signoff` |
| 1.1 | `68a9078` (design, flow and sign-off inputs) | ECO of 1.0, in which the interlock stays latched until `ILK_CLEAR`, with 9 cells added to the routed top | SIGNOFF PASS on tile, top and ECO, top setup +5.1 ps SS, hold +8.5 ps FF, IR 1.35% / 1.50%, 239.1 mW | `make signoff` from a clean clone of `68a9078` | check out `68a9078`, `make signoff` |
| 1.0 | `c1ff5cc` (RTL frozen at `398ac67`) | 80 channels, 640 elements, tile 67.392 x 168.48 um, top 619 x 296 um | SIGNOFF PASS on tile and top, release bars passed, tile setup +13.5 ps, top +5.1 ps | closing run and release sign-off, `runs/release.rst` | check out `c1ff5cc`, `make signoff` |

Each release is rebuilt by checking out its own commit and running its
`make signoff`. The main line has no target that builds another release.

## Targets and results of 2.2

The targets are the specification's. The figures come from the release
run (`runs/signoff.csv`, recorded by it), unless the last column names
another source. Slack includes the 20 ps setup and 8 ps hold uncertainty
and 5% OCV (10% on the typical-only SRAM view).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| clk at SS, 0.63 V, 100 C | 666.67 ps | +11.4 ps setup | +4.0 ps setup (`rx_in_data[88]` into tile 0) | sign-off slack |
| hold, at FF too | 8 ps uncertainty | +6.6 ps | +9.1 ps (`trig_in`) | sign-off slack |
| reg_clk, asynchronous | 5 ns, 150 ps uncertainty | | met | sign-off slack |
| scan shift, both modes timed | 10 ns | +6.72 ns setup | +171.2 ps setup at SS | sign-off slack |
| port budgets (rx 270, drv 300, csr 2,500, trig and ilk 360 ps) | at mean arrival | met | met (`rx_in_data[88]` +4.0 ps setup at SS; `ilk_in` +9.6 ps setup at SS, +10.6 ps hold at FF; `trig_in` +10.8 and +9.1 ps) | sign-off slack, sdc |
| reset pins to the first register they clear | one clk period, 666.667 ps | | met, +291 ps (`rst_n` to `unit_rst_n_q[3]`) | sign-off slack |
| clock skew (port registers to mean) | 5% or 30 ps | 10.8 ps | 15.7 ps | sign-off clocks |
| clock slew at TT (ASAP7) | 60 ps | 26.7 ps | 30.1 ps | sign-off clocks |
| tile outline (locked goal 17,950 um2) | about 1:2.6, N-S, 63% after routing | 82.944 x 216 um (1:2.60), 17,915.9 um2 | | sign-off goals, floorplan check |
| tile utilization after routing | 63% | 63.7% | | sign-off placement, floorplan check |
| top outline (locked goal 255,400 um2) | from the tile row | | 743.4 x 343.5 um, 255,357.9 um2 | sign-off goals |
| tile channels | at most 10 um | | 9.97 um | floorplan check |
| tile registers against the top's (mean arrival) | within 10 ps at SS and FF | | -3.2 to -0.5 ps SS, -2.8 to +0.0 ps FF (2.1: -0.7 to +15.2 and +11.8 to +33.1, missed) | clock-tree-sharing check |
| SRAM clock pins (early on purpose) | 50 to 150 ps SS, 25 to 90 ps FF early | | 81.9 to 109.8 ps SS, 43.1 to 62.2 ps FF | clock-tree-sharing check |
| flat timing, top with tile netlists and the joined parasitics | met, both modes, SS and FF | | `func` +4.8 ps setup at SS (`rx_in_data[88]` into tile 0) and +7.0 ps hold at FF, `shift` +171.2 ps and +7.0 ps | flat timing check |
| routing layers | tile M1-M6, top M1-M7 | pass | pass (M8, M9 power only) | sign-off routing |
| router DRC | 0 | 0 | 0 | sign-off routing, drc |
| global route overflow | none | none | 18 gcell edges one track over (open) | router log |
| SLVT share | at most 25% | 0% | 0% | SLVT check |
| static IR drop at peak | tile 0.45%, top 1.95% | 0.23% | 1.66% (VDD), 1.41% (VSS) | sign-off ir |
| IR drop, top plus tile, 8 positions, full width and width 1 | 3% at 1.25 x peak | | full width 1.87% (VDD) and 1.85% (VSS), width 1 2.21% and 2.14%, worst at tile 0 in each case | IR map checks |
| fire strobe to every counter, at the first and last `drv_out` of each tile | at most 6 cycles, equal | 4 cycles, equal in all 8 tiles | | bench `fire_latency`, `workload` |
| over-limit crossing to drive idle | at most 4 cycles | 3 cycles | | bench `cutoff_latency` |
| receive bus crossing | exactly 8 cycles | 1 per tile | 8 | bench `registers` |
| reload rate | 1 word per cycle | | 256 words in 256 cycles | bench `workload`, goal |
| scan chains | tile at most 2,100 | 8 of 1,979 or 1,980 | 7 of 985 or 986 on clk, 1 of 87 on reg_clk | scan-shift check |
| outputs known after reset (four-state) | | | `drv_out`, `rx_out_valid`, `trig_out`, `ilk_out`, `csr_ack` | reset check |
| BIST locates macro and data bit | | | 8 of 8 runs on the routed netlists, a fault in every macro, the fault-free run clean | `make bist-netlist` |
| cells (estimate, ceiling twice it) | 36,000 / 25,000 | 63,490 | 18,637 (525,915 with the tiles) | synthesis, sign-off size |
| power at peak load (TT, estimate) | estimate 335 mW | 31.6 mW, 36.0 mW at width 1 | 331.8 mW with the tiles and 4 mW per SRAM, 371.1 mW at width 1 | sign-off power, `make power-width1` |
| mutants caught, all / control | 85% / 70% | 90% / 85% | 90% / 90% | sign-off mutants |
| line and branch coverage | 90% | 100% / 100% | 99.3% / 98.5% | sign-off coverage |
| hand-off timing models against flat timing | within 5 ps an arc | views within 0.6 ps at every corner | models within 1.7 ps at every mode and corner | model check |

## Closed and open

Closed in 2.2:

- The tile registers are clocked with the top's: -3.2 to -0.5 ps at SS
  and -2.8 to +0.0 ps at FF from the top's mean, against 10 ps (review
  row G5). The tile pins have a tree of their own with the same share of
  wire as the path to the top's registers, and the alignment reads
  sign-off's extraction, since the router's own read the top's clock nets
  10 to 15% lighter.
- The changed clock plan was reviewed by working cases through it (rows
  G6 to G10): the integration notes give the insertion at each corner and
  the hold that a chip tree of buffers owes at FF, the specification names
  the check that reads the clock slew, and no fault was shown on the
  layout for the paths between tiles or at the receive and drive ports.
- The setup and hold of the `trig_in` and `ilk_in` paths are balanced on
  the routed top (sign-off: `trig_in` +10.8 ps setup at SS and +9.1 ps
  hold at FF, `ilk_in` +9.6 and +10.6 ps).
- One `make signoff` from a clean clone judged both levels and every
  project check, ending with exit 0, which 2.1 did not show.
- Mutant survivors: of the tile, 7, 15, 26, 90 and 109 are equivalent,
  each shown by a proof with a variant that must fail (`make
  mutant-proofs`). Of the top, 26, 28 and 91 are equivalent by proofs and
  10 and 94 by the analysis of the 2.0 record, whose RTL is unchanged.
  Sign-off still counts them as survivors.
- The tile's mutant 100 (the H = 0 term of a cluster's empty-firing flag
  stuck at 0, drawn in cluster 13) survived the release run, because the
  bench case for H = 0 fired one element in cluster 0 of tile 3. The 2.1
  record had taken it as caught. The H = 0 case and the N = 0 restart case
  now fire one element in every cluster of every tile (`f12596f`,
  `4e42985`), and fail on copies of the RTL with either term stuck at 0 in
  cluster 13 (`runs/trs_top/release2_2.rst`, section 3).
- A copy of the RTL whose sequencer over-limit register keeps its value
  through `rst_n` drives `ilk_out` high for one cycle after the reset,
  and passed the bench, which compared `ilk_out` with the model only
  from its next case. The comparison now resumes at each release of
  `rst_n` (`1be72a3`), and the `reset_clk` run fails on that copy
  (`runs/trs_top/release2_2.rst`, section 4).

Kept from 2.1 and 2.0: the entry change at k >= `LAST`, the held `ARM`
clear, N and H at the restart and the bounded reset pins (rows G1 to G4),
the latched interlock and its quoted count (rows E1, D1, D2, F1 to F6),
the hand-off views held to flat timing, gate simulation at both levels,
the flow's slack held against sign-off's, the SRAM clocks set by
measurement, the count's wrap, the `reg_rst_n` boundary sweep and the
longest firing at full size. Each ran again in the release run of 2.2.

Open:

- The top's worst setup is +4.0 ps at SS at sign-off (`rx_in_data[88]`
  into tile 0), +4.8 ps in flat timing, against +10.3 ps in 2.1: the
  two clock trees share only the head and the drop, so the 5% variation
  on the unshared paths costs a port path into a tile about 6 ps more.
- The flow's final report of the top reads the router's own extraction
  and gives -3.75 ps of setup (tile 7 to `scan_out[58]`) on a layout that
  sign-off passes, listed in `signoff/pending` for the flow check.
- Sign-off's mutant run has not been repeated on the changed bench, so
  its score still counts the tile's mutant 100 as a survivor. CI runs the
  bench and the top's mutants on every landing.
- The bench's twelve runs took 69 s at the tile and 71 s at the top in
  the release run, over the 40 s aim that keeps gate simulation and
  mutants short. The aim was met on the machine of the 2.0 release run
  (36.2 s). With the widened cases, sign-off's bench check of the top
  passed its twelve runs in 77 s on this machine beside the release run's
  last checks, and in 59 s on `1be72a3` beside one other bench check.
- CI (`.ci/run`) last passed by hand on a clean clone of `1c1646d` (17
  steps, 30 min, empty home). The commit after it changes this README.
- The port register of `ilk_in` stands about 97 um south of its pin, in
  the band beside its loads, and those of `trig_in` and `ilk_in` are
  clocked up to 25 ps after the mean; their setup and hold are balanced
  on the routed top, but placing them beside their pins is not done.
- The top's closure and sign-off time the tiles by the tile flow's views,
  which are written from the router's own extraction. On the 2.0 layouts
  they were off the tile timed with sign-off's parasitics by -11.4 to
  +19.2 ps on setup and -16.9 to +10.3 ps on hold at SS. Flat timing,
  which uses no view, passes and is the reference. Writing the flow's
  views from sign-off's parasitics needs a new closure of the top
  (`runs/trs_top/tile_views_trial.rst`).
- Global routing of the top ends with 18 gcell edges one track over the
  adjusted capacity, in the band below the middle of the SRAM row where
  the BIST comparators and result multiplexers stand, with free tracks on
  each (2.0's layout had 2). Three fixes were tried and dropped in 2.0
  (`runs/trs_top/closure2.rst`, section 5). The detailed router routes
  every net with no violation.
- The reference model takes a `CTRL` write at its acknowledge and stops
  the sequencer there, where the design holds a clear until the reload
  ends. A `trig_in` edge with `ARM` set again inside that window would be
  started by the model and ignored by the design, and no bench case
  triggers there. The model also predicts the strobe after a repeat of
  interval 0 or 1 at F + 1, where the design gives F + 2; no case uses
  such an interval with a repeat.
- The SRAM has a typical timing view only and its power is the estimate
  of 4 mW per read, so power and IR figures are estimates. DRC checks 525
  of the top die's 2,625 windows.
- The tile is 76% above its 36,000-cell estimate at 128 channels, with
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
