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

The design is **not signed off**. Both levels have been taken to GDS and
through `signoff`. The tile ends SIGNOFF OPEN with one output 17.7 ps short of
its budget (run tile-f1). The top of the previous RTL ends SIGNOFF FAIL (run
top-f0, -382 ps on the one-stage error sum), and the top of this RTL (run
top-f1) fails setup by 56.5 ps, hold, clock skew at its port registers,
static IR drop and, through one misplaced SRAM clock pin, the RTL and
gate-level checks; its DRC check had not finished when this was written
(see Status).

![cfr_top after routing, run top-f1](runs/cfr_top_final.png)

The picture shows the routed top (run top-f1): two columns of eight tiles,
the west band with both SRAMs and the loop, DFT and register logic, and the
power mesh over everything. The routed tile is in `runs/cfr_tile_final.png`.

## Targets and results

Every figure names the run that made it, and the runs are described in
`runs/`. Run tile-f1 built the tile of commit `5df3c0c`, whose RTL is unchanged
since. Run top-f0 built the top of the same commit (error sum in one stage,
loop latency 10); run top-f1 built the top with the RTL of commit `8fc5883` (error sum in two
stages, loop latency 11), which is the RTL of this landing, and the flow of
commit `5df3c0c`. Timing is from
the sign-off command on the final layouts, with extracted parasitics, unless
marked otherwise.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 16 symbols per cycle | 16 | bench `workload`, `FIGURE symbols_per_cycle` |
| loop latency | at most 22 cycles, constant | 11, equal for 3 phase steps | bench `workload`, `FIGURE loop_latency_cycles` |
| data path latency | fixed, documented | 4 cycles (`pr_valid` 5 lines after `eq_valid`) | bench, every run |
| tile setup at SS | 0 | -17.7 ps, the `red_err[10]` output (5 endpoints) | run tile-f1 |
| tile hold at FF | 0 | +7.4 ps | run tile-f1 |
| top setup at SS | 0 | -56.5 ps on the T6a partial sums (127 endpoints, 3.0 ns in all); `scan_out` ports -90.7 ps | run top-f1 |
| top hold at FF | 0 | -13.8 ps, 58 endpoints, on scan serial inputs and tile `in_data` | run top-f1 |
| stage balance | under 200 ps between loop stages, routed | 187.3 ps, flat timing of both levels: T4 -110.9 ps (tile to tile link) to T0 +76.5 ps | `make check-stage-slack`, run top-f1 |
| fanout of loop flops | at most 16 loads after replication | every loop flop at most 16 loads but one tile T10 clone (`u_phasor_gen.sine[3]_rep13`, 17) | `make check-fanout`, runs tile-f1 and top-f1 |
| tile 28.7%, top 13.4%, whole design 27.2% share | at most 32% of cells | tile 28.7%, top 13.4%, whole design 27.2% | `make check-slvt`, runs tile-f1 and top-f1 |
| tile outline | 2:1, 60% utilization | 85.9 x 42.9 um, 60.1% at the floorplan, 70.3% final with clones and taps | run tile-f1 |
| top core | 3:2, 54%, channels at most 12 um | 279.9 x 420.1 um, 54.0% at the floorplan, 54.5% final, every channel within 12 um | run top-f1 |
| static IR drop | 1% tile, 2% top | tile 0.32%; top 6.3% VDD and 5.8% VSS, fed from bumps on a 50 um grid | run tile-f1, run top-f1 |
| power, bench workload at TT | none | tile 12.7 mW; top 228.3 mW with the tiles at 12.7 mW each | run tile-f1, run top-f0 |
| tile size | 26,000 cells planned | 17,563 synthesized, 19,362 in the layout | run tile-f1 |
| top size | 19,000 cells planned | 27,585 synthesized, 34,445 in the layout (`DFT_BINS` = 4) | run top-f1 |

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
- Flow of both levels to GDS (`make signoff`): scan flop swap, designed
  floorplan, pins by edge, power grids, placement, replication of the broadcast
  and high-fanout loop registers (`flow/cfr_top/replicate.tcl`), scan chains
  stitched by location (`flow/common/scan_stitch.tcl`), clock trees with the
  SRAM clocks hung on the register tree and the tile clock pins driven early
  by the tile's insertion delay (`flow/cfr_top/tile_clocks.tcl`), routing,
  fill and GDS. The tile's views are written from its routed database, one
  corner a session.
- Scan: 2 chains of 457 and 456 flops in each tile, 44 chains at the top, each
  flushed by `scripts/scan_shift.py`. The four-state reset run
  (`make reset-x`) shows no unknown control output after reset.
- Whole `signoff` runs at both levels (runs tile-f1 and top-f0), and every
  check but DRC on run top-f1.
- Project checks (`make check-project`): stage slack, flat timing, fanout,
  tile 28.7%, top 13.4%, whole design 27.2% share, utilization and channels, bench figures, each seen to fail on
  bad inputs (`tests/checks`).

Open, each with its figure and cause in `signoff/pending`:

- Top setup (run top-f1): the T6a partial sums miss by 56.5 ps, because the
  row-pair adders sit between tiles up to 100 um apart on routed M2 and M3;
  the tiles' `scan_out` paths to the north-edge ports miss their functional
  budget by 90.7 ps; T7 reads -40.9 ps from the register-port request
  registers under the crossing bound. Flat timing adds the lane-to-lane link
  (T4, -110.9 ps) and the broadcast into the far tiles (T9, -51.4 ps).
- Top hold at FF: -13.8 ps on 58 scan serial inputs and tile inputs.
- In run top-f1 the window SRAM's clock pin was hung on a gated leaf of the
  tree, so `signoff`'s RTL comparison (macro input `clk`) and the gate-level
  `registers` run fail, and so does the equivalence check on that pin.
  `flow/cfr_top/post_cts.tcl` now accepts only leaves
  fed through buffers from the SRAM's own clock net; the top has not been
  rebuilt with it.
- Clock skew at the port registers (66 ps at the pr bank against 50 ps, run
  top-f1) and clock slew on a few pr flops.
- Slew over 320 ps on some top nets into the tiles, whose Liberty views carry
  no slew limit, and `scan_in[32]` and `scan_in[43]` reach logic without a
  buffer.
- Static IR drop at the top: 6.3% (VDD) and 5.8% (VSS) against 2%, with bumps
  on a 50 um grid. The grid below M7 needs strengthening.
- The tile's `red_err[10]` output is 17.7 ps short of its 860 ps budget. A
  scripted ECO was tried and could not repair it at global-routing
  parasitics; with the two-stage T6 the budget can be relaxed in the next
  tile build.
- One tile clone (`u_phasor_gen.sine[3]_rep13`) drives 17 loads.
- Flat timing of both levels (`make check-flat-timing`, runs tile-f1 and
  top-f1) fails: setup -110.9 ps at SS on the lane-to-lane link inside the
  tiles (the tile alone reads +9.1 ps against its `link_in` budget), hold
  -25.6 ps at FF inside the tiles (+7.4 ps alone), and 196 ps of clock skew
  between the registers of both levels at SS.
- `make signoff` has not yet been run end to end from a clean checkout. The
  recorded runs were built with `scripts/build_level.sh`; run top-f1's
  detailed routing was killed once for lack of memory and restarted by hand
  from its global-routing database, and the constraints and
  `replicate.tcl` changed after its build (shift-mode reset hold, clone ties),
  so the next `make signoff` rebuilds the top.
- Review findings R13 (lane 0 takes the correction one cycle after the other
  lanes, by design) and R15 (loop stability at gear 0 near full-scale input)
  stay open.
- Timing views of the SRAMs are typical only, so paths touching them are
  estimates.

RTL freeze is declared at commit `8fc5883` (two-stage error sum). The runs of
this pass call for no further RTL change: what remains open is in the layout,
the flow and the power grid. A later RTL change must cite the report, review
finding or failing test that needs it.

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
(`scripts/build_level.sh`), then runs `signoff` whole at both levels and the
project checks. It takes about two hours on 8 threads.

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
| `doc/` | specification, interface, verification plan, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbenches, scan shift and four-state reset benches |
| `model/` | Python model, vector generator and model tests |
| `tests/` | generated bench vectors, inputs and tests of the project checks |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | flow settings and hooks, by level and shared |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | build, checks, scan shift, reset run and CI scripts |
| `runs/` | table of runs, their records, sign-off figures and pictures |
