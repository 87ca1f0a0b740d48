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

The design is **not signed off**. No level has a clock tree or routing yet,
and `signoff` has been run only on the function and constraint checks.

![cfr_top after placement, run top-r5](runs/cfr_top_place.png)

The picture shows the top after placement (run top-r5): the two columns of
eight tiles, the west band with both SRAMs and the logic, and the power grid
over everything. The tile after placement is in `runs/cfr_tile_place.png`.

## Targets and results

Every figure names the run that made it. Runs are described in `runs/`, and
the bench figures come from commit `68a0911` and later. Run tile-r2 placed the
tile RTL of commit `d6d2e7b`, which is unchanged since, and run top-r5 placed
the top of commit `081992b` with the committed settings. Timing is after
placement with ideal clocks, so it is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 16 symbols per cycle | 16 | bench `workload`, `FIGURE symbols_per_cycle` |
| loop latency | at most 22 cycles, constant | 10, equal for 3 phase steps | bench `workload`, `FIGURE loop_latency_cycles` |
| data path latency | fixed, documented | 4 cycles (`pr_valid` 5 lines after `eq_valid`) | bench, every run |
| tile setup at SS | WNS at least -50 ps after placement | -5.75 ps (TNS -14.4 ps) | run tile-r2 |
| top setup at SS | WNS at least -50 ps after placement | -69.7 ps, set by the T6 error sum (TNS -4,418 ps) | run top-r5 |
| tile size | 26,000 cells planned | 18,229 placed | run tile-r2 |
| top size | 19,000 cells planned | 27,369 synthesized, 33,036 placed (`DFT_BINS` = 4) | runs top-r4, top-r5 |
| SLVT share | at most 32% of cells | tile 26.6%, top 10.8%, whole design about 25% (placed) | runs tile-r2, top-r5 |
| tile outline | 2:1, 60% utilization | 85.9 x 42.9 um, 60.0% | run tile-r2 |
| top core | 3:2, 54%, channels at most 12 um | 279.9 x 420.1 um (1.501), 53.9% at the floorplan, every channel within 12 um by `scripts/check_top_floorplan.py` | run top-r4 |
| stage balance | under 200 ps between loop stages | not measured from a routed database | open |
| fanout of loop flops | at most 16 loads after replication | not done | open |
| static IR drop | 1% tile, 2% top | not analysed | open |

## Status

Closed:

- Specification, interface specification, verification plan and design review
  in `doc/`.
- Bit-exact, cycle-accurate Python model of both levels in `model/`, with 30
  tests, and the generator of the bench vectors in `tests/cases/`.
- RTL of both levels in `rtl/`, at full size.
- Self-checking benches `tb/cfr_top_tb.sv` (10 runs) and `tb/cfr_tile_tb.sv`
  (3 runs, all 16 lane indices). `signoff run --only lock,design,bench` passes
  at both levels, and coverage and mutants pass at both levels.
- Flow of both levels through placement, with scan flops, the designed
  floorplan, pins by interface and edge, and the power grid. The tile meets
  placed timing within the -50 ps aim (-5.75 ps), and the top does not yet
  (-69.7 ps, run top-r5).
- A review of the later changes to the architecture (`doc/design_review.rst`,
  section 2), with its findings fixed or listed as open.

Open, with the figure and cause in `signoff/pending` where `signoff` judges
the item:

- Clock trees, scan stitching, replication of the broadcast registers,
  routing, GDS, views of the routed tile, and a whole `signoff` run at either
  level.
- The top's placed setup, set by the T6 error sum, the broadcast into the far
  tiles and the lane 7 to 8 link (run top-r5).
- Review findings R13 (lane 0 takes the correction one cycle later than the
  other lanes), R15 (loop stability at gear 0 near full-scale input) and R16
  (the choice of T6 fix).
- The constraint gate does not read the top in shift mode (OpenSTA leaves
  registers behind a clock gate with its test enable at 1 untimed); `signoff
  --early` judges those constraints.
- CI places only the tile, so the top's floorplan check
  (`scripts/check_top_floorplan.py`: utilization, aspect, channels, tile and
  SRAM orientation, lane order, keep-outs, pin sides, layers, scan flops) runs
  with `make top-place` outside CI. It passed on runs top-r4 and top-r5 and
  was seen to fail on two damaged copies of the top-r4 database.
- Per-stage slack from routed databases, flat timing, IR drop.
- Six mutants survive the top bench (listed under Verification).

## Using the repository

The project needs OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`) with its ASAP7 platform, Yosys with `read_slang`,
Verilator 5, Python 3.11 with pytest and NumPy, and the `signoff` command,
which is the project's sign-off. Only its `SIGNOFF PASS` signs a level off.

The test command, which CI runs, is:

    make check

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile flow through placement with its constraint gate and
floorplan check, `signoff run --early` on the placed tile and on the top's
synthesized netlist, and ends with a line of counts.

Flow stages, each rebuilt from the committed files:

| target | stage |
|---|---|
| `make tile-synth`, `top-synth` | synthesis |
| `make tile-floorplan`, `top-floorplan` | outline or core, scan flops, pins, macros, grid |
| `make tile-place`, `top-place` | placement, then the constraint gate and the floorplan check of the level |
| `make tile-abstract` | LEF and Liberty of the placed tile, one corner a session |
| `make tile-image`, `top-image` | picture of the placed block |

Results are written under `build/`, which is not part of the repository.
`python3 model/generate_vectors.py` regenerates the vectors.

## Verification

The benches replay the model's vectors and compare every output in every
cycle. The top bench also checks the data path latency, the register
handshake order, the throughput and the loop latency on its own. Coverage and
mutants pass at both levels. The mutants that survived the last top run, and
still need better tests, are:

| mutant | where | why no run catches it yet |
|---|---|---|
| magnitude compare, bit 3 | `rtl/sdft.sv:130` | the DFT reaches the ports only through the peak bin |
| partial sum bit 11 | `rtl/dft_decim.sv:49` | as above |
| clear stuck at 1 | `rtl/dft_decim.sv:55` | as above |
| read-return flag stuck at 1 | `rtl/dft_decim.sv:185` | as above |
| saturation bound bit 9 | `rtl/cfr_round_sat.sv:40`, in the DFT rotation | no run saturates a DFT bin |
| idle address capture stuck at 1 | `rtl/reg_if.sv:51` | the held address is read only with a request |

The DFT bins are bit-exact in the unit runs written with the RTL, but the top
vectors see them only through the peak bin, so a twiddle one LSB off passes
every top run. A weakness of the same kind: the tile's `red_err` and
`red_power` saturations cannot be reached by any input (the largest values are
32,760 and 2,048).

## Layout

| path | content |
|---|---|
| `doc/` | specification, interface, verification plan, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbenches |
| `model/` | Python model, vector generator and model tests |
| `tests/cases/` | generated bench vectors |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | flow settings and hooks, by level and shared |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | floorplan check and the CI check |
| `runs/` | table of runs, their records and pictures |
