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

**Release 1.0** is the design and flow of commit `eda9bf2`, built by one
`make signoff` from a clean checkout with an empty build folder (runs tile-f6
and top-f5, `runs/top-f5.rst`). Its sign-off verdicts were taken again on
the same build with the open-items list of commit `d3d84bf`. Its note is
`runs/release-1.0.rst`.

- The tile is **signed off**: SIGNOFF PASS, also with `--release`.
- The top is **not signed off**. Its sign-off ends SIGNOFF OPEN: setup,
  routing, DRC, LVS, crossings, port-register skew, power and IR drop pass,
  and three items stay open. These are the clock slew of 70 ps at TT on 19
  registers of one port leaf (limit 60 ps), a hold miss of 7.8 ps at FF in
  shift mode on two CSR registers from `rst_n`, and the two loop-latency
  goals of review finding R13. Flat timing across the levels fails by
  26 ps at SS (see Status).

Main has moved on since the release: the R15.1 integrator change (RTL) and
three flow fixes for the open items are committed after it. A study build
of the top with the flow fixes (run top-v2) passed sign-off's slack and
clock checks; no clean run has been made with either change (see Status).

![cfr_top after routing, run top-f5](runs/cfr_top_final.png)

The picture shows the routed top of run top-f5: two columns of eight tiles,
the west band with both SRAMs and the loop, DFT and register logic, and the
power mesh over everything. The routed tile is in `runs/cfr_tile_final.png`.

## Targets and results

Every figure names the run that made it, and the runs are described in
`runs/`. Runs tile-f6 and top-f5 are the closing `make signoff` of commit
`eda9bf2`. Timing is from the sign-off command on the final layouts, with
extracted parasitics, unless marked otherwise. Paths that touch the SRAMs are
estimates, because their views are typical only.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 16 symbols per cycle | 16 | bench `workload`, run top-f5 |
| loop latency | at most 22 cycles, constant | lanes 1 to 15: 11 in every probe; lane 0: 12 with continuous traffic, 12 to 24 behind gaps (missed, R13) | bench `workload` latency probes, run top-f5, `runs/latency.rst` |
| data path latency | fixed, documented | 4 cycles in every lane and probe | bench `workload`, run top-f5 |
| tile setup at SS | 0 | +4.7 ps | run tile-f6 (`SIGNOFF PASS`) |
| tile hold at FF | 0 | +9.0 ps | run tile-f6 |
| top setup at SS | 0 | +5.4 ps | run top-f5 |
| top hold at FF | 0 | func +4.0 ps; shift -7.8 ps on 2 endpoints (`rst_n` to `u_csr.gear_ki[28]`, `gear_kp[28]`) | run top-f5 |
| clock slew at TT | at most 60 ps | 70.0 ps on 19 registers of one port leaf (missed) | run top-f5 |
| port-register skew | at most 50 ps | PASS at every corner; -9.8 to +6.7 ps of the mean at SS in the flow's own extraction | run top-f5 |
| tile clock pins | within 15 ps of target | +23.7 to +34.9 ps at SS, +5.9 to +14.1 ps at FF, routed (missed at SS) | `make top-clock-offsets`, run top-f5 |
| stage balance | under 200 ps between loop stages, routed | spread 117.8 ps (PASS); T9 -25.2 ps and T4 -17.4 ps in flat timing | `make check-stage-slack`, runs tile-f6 and top-f5 |
| flat timing | every path met across the levels | setup -26.0 ps at SS on paths from the top into the tiles (missed); hold +4.0 ps at FF | `make check-flat-timing`, runs tile-f6 and top-f5 |
| fanout of loop flops | at most 16 loads after replication | PASS at both levels | `make check-fanout`, runs tile-f6 and top-f5 |
| SLVT share | at most 32% of cells | PASS | `make check-slvt`, runs tile-f6 and top-f5 |
| tile outline | 2:1, 60% utilization, at most 3,725 um2 | 85.9 x 42.9 um (3,686 um2), 69.8% final | run tile-f6 |
| top core | 3:2, 54%, channels at most 12 um, at most 120,300 um2 | 282.1 x 422.3 um die (119,123 um2) | run top-f5 |
| static IR drop | 1% tile, 2% top | tile 0.32%; top 1.77% | runs tile-f6, top-f5 |
| power, bench workload at TT | none | tile 12.74 mW; top 230.1 mW with the tiles (215.5 mW of it in the tiles and SRAMs) | runs tile-f6, top-f5 |
| routing, DRC, LVS | clean | clean at both levels | runs tile-f6, top-f5 |
| tile size | 26,000 cells planned | 17,563 synthesized, 19,344 in the layout | run tile-f6 |
| top size | 19,000 cells planned | 27,741 synthesized, 39,180 in the layout | run top-f5 |

## Status

Closed:

- Specification, interface specification, verification plan and design review
  in `doc/`, with the cases of a second review of the plan (R17, R18) and two
  independent reviews of the loop gain changes (R15).
- Bit-exact, cycle-accurate Python model of both levels in `model/`, its tests,
  and the generator of the bench vectors in `tests/cases/`.
- RTL of both levels at full size in `rtl/`. The T6 error sum is registered in
  two stages (R16), which makes the loop latency 11 cycles.
- Benches `tb/cfr_top_tb.sv` (12 runs, with latency probes in `workload`) and
  `tb/cfr_tile_tb.sv` (3 runs, all 16 lane indices). Bench, coverage (98.8%
  lines, 98.0% branches at the top in run top-f5) and mutants pass at both
  levels.
- Flow of both levels to GDS: scan flop swap, designed floorplan, pins by
  edge, power grids, replication of the broadcast and high-fanout loop
  registers, scan chains stitched by location, clock trees with the SRAM
  clocks on the register tree, own clock distributions for the tile pins and
  port registers balanced on global-route parasitics, routing, a post-route
  trim and flavour ECO (`top-clock-trim`), fill and GDS. The tile's views are
  written from its routed database, one corner a session, with the clock
  port undriven.
- Release 1.0 (runs tile-f6 and top-f5): routing, DRC and LVS pass at the top
  again. The trim stage of run top-f4 had written its database after an
  extraction, which drops the router's patches; the extraction now has a
  session of its own (`flow/cfr_top/route_extract.tcl`).
- Setup at the top (+5.4 ps), crossings, port-register skew, data slews,
  power and IR drop pass. The tile passes every check, also with `--release`.
- Scan: 2 chains of 474 and 473 flops in each tile, 44 chains at the top, each
  flushed by `scripts/scan_shift.py` (PASS in runs tile-f6 and top-f5). The
  four-state reset run (`make reset-x`) shows no unknown control output after
  reset.
- Project checks (`make check-project`), each seen to fail on bad inputs
  (`tests/checks`): stage balance, fanout, SLVT share, utilization and
  channels and the bench figures pass on runs tile-f6 and top-f5.
- Review finding R13 is measured in every lane under continuous and gapped
  traffic (`make latency-report`, `runs/latency.rst`), and listed as a miss.
- `make handoff` builds the hand-off views with a manifest, and the
  stage-slack report gives every loop stage per mode (`runs/stage_slack.rst`).
  For release 1.0, `make handoff RUN=top-f5 TILE_RUN=tile-f6` wrote 29
  views with their manifest (HANDOFF PASS). Its stage-slack report fails on
  the shift mode's spread of 321.5 ps at the 10 ns shift period; the
  functional spread is 117.8 ps.

Open, each with its figure and cause in `signoff/pending` where it is a
sign-off item:

- Clock slew at the top: one port leaf, a BUFx8 with 34 registers, gives
  70 ps at TT. Leaf sizing chose by arrival alone. Commit `50e8d03` bounds
  each leaf size's register count. A study build of the top with it (run
  top-v2, not from a clean checkout, `runs/top-v2.rst`) passed the clock and
  slack checks of sign-off, with setup +4.6 ps and hold +0.2 ps; its
  routing, DRC, LVS and project checks were not run.
- Hold in shift at the top: `rst_n` reaches two CSR registers through the
  reset bypass 7.8 ps too early at FF, because their clock comes through the
  CSR clock gate 51 ps after the register that the port budgets count from.
  The flow's shift pass did not time those registers (OpenSTA passes no clock
  through a clock gate whose test enable is held). Commit `50e8d03` leaves
  `scan_en` free there. In run top-v2 that pass saw the path at +0.7 ps and
  took it to +4.2 ps with one slower cell.
- Flat timing: setup -26.0 ps at SS on paths from the top into the tiles
  (T9 -25.2 ps from the NCO phase, T4 -17.4 ps from `wrap_z[29]`), hold
  +4.0 ps at FF (runs tile-f6 and top-f5). The tile's views are written by
  `write_timing_model`, which leaves out `set_timing_derate`, so the top
  times paths into the tiles without the tile's 5% derate. On the routed
  tile of run tile-f6 the derates take 22 to 38 ps from the `bc_phase`
  inputs and 46 to 49 ps from `link_in` (an OpenSTA session with and
  without them). The top has to see that amount, or the tile must leave it.
- Tile clock pins +23.7 to +34.9 ps late at SS (aim 15 ps). They are not
  trimmed, because a faster tile feed takes from the top-to-tile paths.
- R13: lane 0's loop latency is 12 cycles and up to 24 behind gaps; the two
  latency goals fail.
- R15.1: the integrator has 11 fraction bits on main since the release
  (model, RTL, vectors, specification), and a unit bench
  (`tb/loop_filter_tb.sv`, run by the model tests) compares the loop filter
  with the model over 100,000 random cycles. Model tests, benches (top 16/16,
  tile 6/6), coverage, mutants and the four-state reset run passed on it,
  and a fresh review found R15.4 to R15.12 (section 5 of the design review),
  of which R15.4 is answered in the model: the design noise level is an
  Es/N0 of 20 dB, where gear 7 holds F within 11 to 61 LSBs rms and gears 0
  to 6 jitter by up to 625 (`model/noise_table.py`). The physical flow ran with it
  only to the clock tree (study run top-x1, T7 no worse); it is not in
  release 1.0.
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
took 198 minutes on 8 threads, beside other jobs (runs tile-f6 and top-f5).
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.

    make handoff RUN=top-f5 TILE_RUN=tile-f6

then writes the hand-off views of both levels from the databases that
sign-off read, into `build/handoff` with a `MANIFEST` (GDS, LEF, Liberty at
SS, TT and FF, netlists with and without physical-only cells, SPEF, SDC of
each mode, and the stage-slack report). `make latency-report
LATENCY_SIGNOFF=build/signoff/cfr_top` writes the latency report from the
sign-off bench run. Release 1.0 was rebuilt so: a clean checkout of
`eda9bf2`, `make signoff`, `make handoff`, and `signoff run ... --release` at
both levels, each with its own `--out`.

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
