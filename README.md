# Ixworth-CFR

Ixworth-CFR is the burst-mode carrier-frequency recovery unit of a coherent
optical receiver DSP, implemented on ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts. Sixteen hardened lane tiles (`cfr_tile`) derotate one
dual-polarization QPSK lane each, raise it to the fourth power and form a
gradient frequency error against the neighbouring lane. The top (`cfr_top`)
sums the errors into a gear-shifting PI loop filter and a 22-bit NCO, pulls in
new bursts with a sliding DFT or restores a known source from a context SRAM,
and freezes the loop on a power transient. Two `fakeram7_256x32` macros hold
the DFT window and the source contexts.

The design is **not signed off**, and no release has been made. The closing
`make signoff` from a clean checkout of commit `ce54a39` (runs tile-f5 and
top-f4, `runs/top-f4.rst`) gave **SIGNOFF PASS at the tile**, also with
`--release`. The top ends **SIGNOFF FAIL**: setup (+5.4 ps), crossings,
port-register skew and data slew now pass, but the new post-route stage
`top-clock-trim` left routing, DRC and LVS violations on a layout that the
router had finished clean, 19 port-register clock pins read up to 70 ps of
slew at TT, hold misses by 7.6 ps in shift, and flat timing and the two
latency goals fail (see Status). The figures below are from runs top-f3 and
tile-f4 unless a row names top-f4.

![cfr_top after routing, run top-f3](runs/cfr_top_final.png)

The picture shows the routed top (run top-f3): two columns of eight tiles,
the west band with both SRAMs and the loop, DFT and register logic, and the
power mesh over everything. The routed tile is in `runs/cfr_tile_final.png`.

## Targets and results

Every figure names the run that made it, and the runs are described in
`runs/`. Runs tile-f4 and top-f3 are the closing `make signoff`, from a clean
checkout of commit `c536c7f` (the build inputs of commit `0738826`). Timing
is from the sign-off command on the final layouts, with extracted
parasitics, unless marked otherwise.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 16 symbols per cycle | 16 | bench `workload`, `FIGURE symbols_per_cycle` |
| loop latency | at most 22 cycles, constant | lanes 1 to 15: 11 in every probe; lane 0: 12 with continuous traffic, 12 to 24 behind gaps (missed, R13) | bench `workload` latency probes, `runs/latency.rst` |
| data path latency | fixed, documented | 4 cycles in every lane and probe | bench `workload` |
| tile setup at SS | 0 | +4.7 ps | run tile-f4 (`SIGNOFF PASS`) |
| tile hold at FF | 0 | +9.0 ps | run tile-f4 |
| top setup at SS | 0 | +5.4 ps | run top-f4 |
| top hold at FF | 0 | -7.6 ps in shift, 2 endpoints (`rst_n`); func hold passes | run top-f4 |
| port-register skew | at most 50 ps | PASS at every corner; -9.4 to +7.8 ps of the mean at SS in the flow's own extraction | run top-f4 |
| tile clock pins | within 15 ps of target | +23.0 to +34.2 ps at SS, +5.7 to +13.8 ps at FF, routed (missed at SS) | `make top-clock-offsets`, run top-f4 |
| stage balance | under 200 ps between loop stages, routed, every stage at or above 0 | 136.5 ps (PASS), but T9 -49.3 ps (NCO phase into tile 9) and T4 -31.9 ps (wrap register into tile 0) in flat timing | `make check-stage-slack`, runs tile-f4 and top-f3 |
| fanout of loop flops | at most 16 loads after replication | at most 16 at both levels (PASS) | `make check-fanout`, runs tile-f4 and top-f3 |
| SLVT share | at most 32% of cells | PASS | `make check-slvt`, runs tile-f4 and top-f3 |
| tile outline | 2:1, 60% utilization, at most 3,725 um2 | 85.9 x 42.9 um (3,686 um2), 69.8% final | run tile-f4 |
| top core | 3:2, 54%, channels at most 12 um, at most 120,300 um2 | 282.1 x 422.3 um die (119,123 um2) | run top-f3 |
| static IR drop | 1% tile, 2% top | tile 0.32%; top 1.77% | runs tile-f4, top-f3 |
| power, bench workload at TT | none | tile 12.74 mW; top 230.0 mW with the tiles | runs tile-f4, top-f3 |
| tile size | 26,000 cells planned | 17,563 synthesized, 19,344 in the layout | run tile-f4 |
| top size | 19,000 cells planned | 38,870 in the layout without taps and fill, 6,007 of them hold buffers | run top-f3 |

## Status

Closed:

- Specification, interface specification, verification plan and design review
  in `doc/`, with the cases of a second review of the plan (R17, R18).
- Bit-exact, cycle-accurate Python model of both levels in `model/`, its tests,
  and the generator of the bench vectors in `tests/cases/`.
- RTL of both levels at full size in `rtl/`. The proportional term holds
  through invalid errors (R18), and the T6 error sum is registered in two
  stages, row-pair partial sums and then the total (R16), which makes the loop
  latency 11 cycles.
- Benches `tb/cfr_top_tb.sv` (12 runs, with latency probes in `workload`) and `tb/cfr_tile_tb.sv` (3 runs, all 16
  lane indices). Bench, coverage (98.8% lines, 98.0% branches at the top) and
  mutants pass at both levels.
- Flow of both levels to GDS: scan flop swap, designed floorplan, pins by
  edge, power grids, placement, replication of the broadcast and
  high-fanout loop registers (`flow/cfr_top/replicate.tcl`), scan chains
  stitched by location (`flow/common/scan_stitch.tcl`), clock trees with the
  SRAM clocks hung on the register tree, routing,
  fill and GDS. The tile's views are written from its routed database, one
  corner a session.
- The earlier `make signoff` from a clean checkout of commit `65528b4` built both levels,
  ran `signoff` whole at both (runs tile-f2 and top-f2, with `--record`),
  the scan shift of both levels and the project checks. At the top it
  passed, among others, the RTL comparison, equivalence, gate-level runs,
  crossings, power, static IR drop (1.54% and 1.77%), routing, DRC and LVS.
- Scan: 2 chains of 474 and 473 flops in each tile, 44 chains at the top, each
  flushed by `scripts/scan_shift.py` (PASS on the placed netlists of both
  levels in runs tile-f2 and top-f2). The four-state reset run
  (`make reset-x`) shows no unknown control output after reset.
- Project checks (`make check-project`), each seen to fail on bad inputs
  (`tests/checks`): stage balance, fanout, SLVT share, utilization and
  channels and the bench figures pass on runs tile-f2 and top-f2. The
  fanout check passes since repair no longer clones gates.

Closed in this round:

- The locked limits were renewed (die-area goals at RTL freeze, no
  functional budget on the scan ports).
- Review finding R15: a new reset gear table (`GEAR_KP` 0x77665544,
  `GEAR_KI` 0xBA988776) keeps the loop stable at every gear from 34 to 68
  per component and above, with two bench cases at 34 and 68 in the
  `power_step` run. An independent review of the change found three faults;
  R15.2 and R15.3 are fixed in the specification, R15.1 stays open (below).
  This is the one RTL change since the freeze at `8fc5883`: reset values in
  `rtl/csr.sv`.
- Review finding R13 is measured: every lane's loop latency under
  continuous and gapped traffic (`make latency-report`, `runs/latency.rst`).
- The tile signs off (runs tile-f3 and tile-f4): the registers behind the
  outputs are SLVT and stand at their pins, and `red_*` drive their ports
  from their inverters.
- The top's tile clock pins and port registers have clock distributions of
  their own, balanced by construction and set on placement and global-route
  parasitics (`flow/cfr_top/tile_clocks.tcl`, `port_clocks.tcl`,
  `tile_clocks_grt.tcl`; run top-h1). The tile pins now spread over 14 ps
  routed, against 152 ps in run top-f2.
- `make handoff` builds the hand-off views with a manifest, and the
  stage-slack report gives every loop stage per mode (`runs/stage_slack.rst`,
  on runs tile-f2 and top-f2). The integration notes are in
  `doc/integration.rst`.

Closed in the last round (commits `f370542` to `ce54a39`):

- Stage `top-clock-trim` after routing: the port bands are trimmed by cell
  flavour on extracted parasitics (`flow/cfr_top/clock_trim.tcl`), then the
  last setup and hold misses are mended by flavour (`vt_eco.tcl`). On the
  top-f3 layout this gave setup +4.2 ps and hold +3.4 ps at sign-off (study
  run top-v1), and in run top-f4 setup +5.4 ps.
- `scan_in` has no functional budget, is bounded to one `clk` period and is
  listed as a static crossing. Crossings pass.
- Port leaves of BUFx8 and up, an own leaf buffer for registers on upper
  tree nets, and a slew margin of 20: the data slews pass and the clock slew
  fell from 243 ps to 70 ps.
- CI: a clean clone of `ce54a39` passed `.ci/run` with an empty HOME, 11
  passed, in 14 min 4 s beside the closing run.

Open, each with its figure and cause in `signoff/pending` where it is a
sign-off item:

- Routing, DRC and LVS of the top fail in run top-f4 after `top-clock-trim`
  (corner spacing on M2 to M4, 6 wires missing from the GDS), where the
  router had ended clean. The cause is not found (the kit's pin shapes are
  equal across flavours); the stage must be fixed or taken out before the
  next run.
- Top hold -7.6 ps in shift (2 endpoints) and clock slew 70 ps at TT on 19
  west-band registers.
- Tile clock pins +23.0 to +34.2 ps late at SS (aim 15 ps).
- Flat timing: setup -26.0 ps at SS on top-to-tile paths. The tile's views
  are written by `write_timing_model`, which leaves out
  `set_timing_derate`, so the top times paths into the tiles without the
  tile's 5% derate.
- R13: lane 0's loop latency is 12 cycles and up to 24 behind gaps; the two
  latency goals fail.
- R15.1: the integrator fraction fix is on branch `r151` (model, RTL,
  vectors, bench 16/16, coverage and mutants pass), reviewed once (findings
  R15.4 to R15.8, all low, on that branch). It is not merged and the
  physical flow has not been run with it.
- Release 1.0, `make handoff` on the closing databases, the integration
  notes' figures (still runs tile-f2 and top-f2) and the latency and
  stage-slack reports from this run are not done.
- Timing views of the SRAMs are typical only, so paths touching them are
  estimates.

## Using the repository

The project needs OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`) with its ASAP7 platform, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, Python 3.11 with pytest and NumPy, and the
`signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS`
signs a level off.

The test command, which CI runs, is:

    make check

It runs the model tests, the tests of the project checks, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile flow through
placement with its constraint gate, floorplan check and scan shift, the
four-state reset run, `signoff run --early` on the placed tile and on the top's
synthesized netlist, and ends with a line of counts. The tests of the
utilization check need a placed top and run with `make check-tests`.

    make signoff

builds each level to GDS when the hash of its inputs changed
(`scripts/build_level.sh`), then runs `signoff` whole at both levels, the
scan shift of both levels and the project checks. From a clean checkout it
took 142 minutes on 8 threads (runs tile-f2 and top-f2).
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.

Flow stages, each rebuilt from the committed files:

| target | stage |
|---|---|
| `make tile-synth`, `top-synth` | synthesis |
| `make tile-floorplan`, `top-floorplan` | outline or core, scan flops, pins, macros, grid |
| `make tile-place`, `top-place` | placement with clones and scan chains, then the constraint gate and the floorplan check |
| `make tile-cts`, `top-cts` | clock tree and repair |
| `make tile-route`, `top-route` | global and detailed routing |
| `make tile-final`, `top-final` | fill, final report, GDS |
| `make tile-abstract` | LEF and Liberty of the routed tile, one corner a session |
| `make tile-shift`, `top-shift` | scan shift through every chain |
| `make tile-image`, `top-image`, `*-final-image` | pictures of the placed and routed blocks |
| `make check-project` | the project checks on the final layouts |

Results are written under `build/`, which is not part of the repository.
`python3 model/generate_vectors.py` regenerates the vectors.

## Verification

The benches replay the model's vectors and compare every output in every
cycle. The top bench also checks the data path latency, the register
handshake order, the throughput and the loop latency on its own, that every
symbol pair after a frequency write turns by the frequency in force, and that
every proportional term in a gap pattern reaches a valid group. Two mutants
survive at the top, and no input has been found that shows them:

| mutant | where | why no run catches it |
|---|---|---|
| saturation bound bit 9, in the DFT rotation | `rtl/cfr_round_sat.sv:40` | the largest bin value is about 24.3 M against a saturation level of 33.55 M |
| read-return flag reset value | `rtl/dft_decim.sv:185` | it only loads an unused word, which the next pair's read overwrites before the window is full |

Both are judged unreachable by reasoning, not by a proof. The tile's `red_err`
and `red_power` saturations cannot be reached by any input either (the
largest values are 32,760 and 2,048).

## Layout

| path | content |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbenches, scan shift and four-state reset benches |
| `model/` | Python model, vector generator and model tests |
| `tests/` | generated bench vectors, inputs and tests of the project checks |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | flow settings and hooks, by level and shared |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | build, checks, scan shift, reset run and CI scripts |
| `runs/` | table of runs, their records, sign-off figures and pictures |
