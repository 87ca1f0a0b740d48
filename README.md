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

The design is **not signed off**. One `make signoff` from a clean checkout of
commit `65528b4` built both levels to GDS and ran `signoff` whole at both
(runs tile-f2 and top-f2). The tile ends SIGNOFF OPEN with one output 18.3 ps
short of its budget. The top ended SIGNOFF FAIL, because four rows of
`signoff/pending` named checks that now pass (RTL comparison, equivalence,
gate-level runs and IR drop). With those rows removed, `signoff` on the same
layout ends SIGNOFF OPEN: setup and hold, skew at the port registers, slew
on six pins and the tile's verdict stay open (see Status).

![cfr_top after routing, run top-f2](runs/cfr_top_final.png)

The picture shows the routed top (run top-f2): two columns of eight tiles,
the west band with both SRAMs and the loop, DFT and register logic, and the
power mesh over everything. The routed tile is in `runs/cfr_tile_final.png`.

## Targets and results

Every figure names the run that made it, and the runs are described in
`runs/`. Runs tile-f2 and top-f2 are the one `make signoff` of commit
`65528b4`, from a clean checkout, with the RTL of commit `8fc5883` (error sum
in two stages, loop latency 11). Timing is from the sign-off command on the
final layouts, with extracted parasitics, unless marked otherwise.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 16 symbols per cycle | 16 | bench `workload`, `FIGURE symbols_per_cycle` |
| loop latency | at most 22 cycles, constant | 11, equal for 3 phase steps | bench `workload`, `FIGURE loop_latency_cycles` |
| data path latency | fixed, documented | 4 cycles (`pr_valid` 5 lines after `eq_valid`) | bench, every run |
| tile setup at SS | 0 | -18.3 ps, the `red_err[10]` output (4 endpoints) | run tile-f2 |
| tile hold at FF | 0 | +7.9 ps | run tile-f2 |
| top setup at SS | 0 | -99.7 ps on register paths (the `red_power` partial sums, 195 endpoints, 6.2 ns in all); `scan_out` ports -141.4 ps | run top-f2 |
| top hold at FF | 0 | -24.4 ps, 38 endpoints, on tile `in_data` inputs | run top-f2 |
| stage balance | under 200 ps between loop stages, routed | 178.4 ps, flat timing of both levels: T4 -146.9 ps (tile to tile link) to T8 +31.5 ps | `make check-stage-slack`, run top-f2 |
| fanout of loop flops | at most 16 loads after replication | at most 16 at both levels | `make check-fanout`, runs tile-f2 and top-f2 |
| SLVT share | at most 32% of cells | tile 28.7%, top 12.7%, whole design 26.9% | `make check-slvt`, runs tile-f2 and top-f2 |
| tile outline | 2:1, 60% utilization | 85.9 x 42.9 um, 60.1% at the floorplan, 69.9% final with clones and taps | run tile-f2 |
| top core | 3:2, 54%, channels at most 12 um | 279.9 x 420.1 um, 54.0% at the floorplan, 54.7% final, every channel within 12 um | run top-f2 |
| static IR drop | 1% tile, 2% top | tile 0.36%; top 1.54% VDD and 1.77% VSS, fed from 16 um bump pads on a 50 um grid | runs tile-f2 and top-f2 |
| power, bench workload at TT | none | tile 12.7 mW; top 228.9 mW with the tiles at 12.7 mW each | runs tile-f2 and top-f2 |
| tile size | 26,000 cells planned | 17,563 synthesized, 19,375 in the layout | run tile-f2 |
| top size | 19,000 cells planned | 27,585 synthesized, 37,451 in the layout (`DFT_BINS` = 4) | run top-f2 |

## Status

Closed:

- Specification, interface specification, verification plan and design review
  in `doc/`, with the cases of a second review of the plan (R17, R18).
- Bit-exact, cycle-accurate Python model of both levels in `model/`, 36 tests,
  and the generator of the bench vectors in `tests/cases/`.
- RTL of both levels at full size in `rtl/`. The proportional term holds
  through invalid errors (R18), and the T6 error sum is registered in two
  stages, row-pair partial sums and then the total (R16), which makes the loop
  latency 11 cycles.
- Benches `tb/cfr_top_tb.sv` (12 runs) and `tb/cfr_tile_tb.sv` (3 runs, all 16
  lane indices). Bench, coverage (98.8% lines, 98.0% branches at the top) and
  mutants pass at both levels.
- Flow of both levels to GDS: scan flop swap, designed floorplan, pins by
  edge, power grids, placement, replication of the broadcast and
  high-fanout loop registers (`flow/cfr_top/replicate.tcl`), scan chains
  stitched by location (`flow/common/scan_stitch.tcl`), clock trees with the
  SRAM clocks hung on the register tree and the tile clock pins driven early
  by the tile's insertion delay (`flow/cfr_top/tile_clocks.tcl`), routing,
  fill and GDS. The tile's views are written from its routed database, one
  corner a session.
- `make signoff` from a clean checkout of commit `65528b4` built both levels,
  ran `signoff` whole at both (runs tile-f2 and top-f2, with `--record`),
  the scan shift of both levels and the project checks. At the top it
  passed, among others, the RTL comparison, equivalence, gate-level runs,
  crossings, power, static IR drop (1.54% and 1.77%), routing, DRC and LVS.
- Scan: 2 chains of 457 and 456 flops in each tile, 44 chains at the top, each
  flushed by `scripts/scan_shift.py` (PASS on the placed netlists of both
  levels in runs tile-f2 and top-f2). The four-state reset run
  (`make reset-x`) shows no unknown control output after reset.
- Project checks (`make check-project`), each seen to fail on bad inputs
  (`tests/checks`): stage balance, fanout, SLVT share, utilization and
  channels and the bench figures pass on runs tile-f2 and top-f2. The
  fanout check passes since repair no longer clones gates.

Open, each with its figure and cause in `signoff/pending`:

- The top's verdict in run top-f2 was FAIL only because `signoff/pending`
  still held rows for the RTL comparison, equivalence, gate-level runs and IR
  drop, which that run passed. With the rows removed, a second `signoff` run
  on the same layout (commit `2fd7e6e`) ends SIGNOFF OPEN with 26 checks
  passed.
- Top setup (run top-f2): -99.7 ps on register paths, worst on the
  `red_power` partial sums of the power monitor, 195 endpoints; the tiles'
  `scan_out` paths to the north-edge ports miss their functional budget by
  141.4 ps. Top hold at FF: -24.4 ps on 38 tile `in_data` inputs.
- The tile clock pins land off their target after routing. The tree step
  judges them on placement parasitics, which read long clock wires up to
  160 ps early (run top-g1); in run top-f1 the routed pins spread from 74 ps
  early to 102 ps late (run top-k1), and in run top-f2 tile 1's pin, padded
  by two buffers, reads 449 ps at SS against about 325 ps. This drives the
  worst setup and hold paths above and the skew across the levels. A
  balancing step on global-route parasitics (branch
  `study-tile-clocks-grt`, not in the flow) took run top-f2's tree to a
  routed layout whose register setup read -11.3 ps, `scan_out` -99.1 ps and
  FF hold -6.1 ps at sign-off (run top-k2, in `runs/top-k1.rst`; the other
  checks were not run).
- Clock skew at the top's port registers: 71.6 ps against 50 ps (run top-f2).
- Slew at the top: 6 pins over the 320 ps limit at SS, up to 383 ps, on
  placement buffers' long nets (run top-f2).
- The tile's `red_err[10]` output is 18.3 ps short of its 860 ps budget (run
  tile-f2): the scan flop has only QN, so an inverter, a placement buffer and
  the port buffer follow it. A scripted ECO was tried on run tile-f1 and
  could not repair it at global-routing parasitics.
- Flat timing of both levels (`make check-flat-timing`, runs tile-f2 and
  top-f2) fails: setup -147.0 ps at SS on the lane-to-lane link inside the
  tiles, hold -30.7 ps at FF and -13.0 ps at SS inside the tiles, and
  169.3 ps of clock skew between the registers of both levels at SS (196 ps
  in run top-f1).
- Review findings R13 (lane 0 takes the correction one cycle after the other
  lanes, by design) and R15 (loop stability at gear 0 near full-scale input)
  stay open.
- Timing views of the SRAMs are typical only, so paths touching them are
  estimates.

RTL freeze is declared at commit `8fc5883` (two-stage error sum). The runs
since have shown no need for an RTL change: the worst paths start or end at
tiles whose clock pins land late after routing, which is a matter of the
layout and the flow (runs top-k1 and top-f2). A later RTL change must cite
the report, review finding or failing test that needs it.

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
