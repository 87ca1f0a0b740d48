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

Main has moved on since the release. Two clean closing runs followed on
2026-12-24 (`runs/top-f6.rst`), both with the R15.1 integrator: runs tile-f7
and top-f6 on commit `612e88d`, and runs tile-f8 and top-f7 on commit
`84bcbef`, whose tile views carry the tile's derates in their input checks.
The tile signed off in both (SIGNOFF PASS, setup +4.7 ps, hold +9.0 ps). The
top FAILED in both: clock slew (145.9 ps in top-f7, 224.2 ps in top-f6,
limit 60), one data slew (332.5 ps, limit 320) and, in top-f7, setup -0.6 ps
on one tile-to-tile link and hold -10.1 ps on four `e0_data` to `e1_data`
registers. Flat setup is -27.8 ps in top-f7. The release 1.0 figures below
stay the reference for the released build.

Three more closing runs followed with the R13 fix, the R15.4 noise level
and flow changes made for the misses of top-f6 and top-f7
(`runs/top-v3.rst`, `runs/top-v4.rst`, `runs/top-f9.rst`):

- Run top-f9 on commit `a584881` (tile-f10) brought compact port leaves and
  a driver of its own for a register far from its leaf, a routed ECO stage
  with hold and slew buffers, and a 320 ps transition limit on the tile
  views' data inputs. Its top passes clock slew, port skew, hold in both
  modes (+2.3 ps), routing, DRC, LVS and IR drop. It FAILS setup
  (-115.7 ps at SS on 57 endpoints), data slew at 16 tile input pins (up
  to 629 ps) and capacitance on 3 repeaters, and both die goals. The R13 lane term grew the tile's netlist by 5%, so
  the outline with four-row margins gave a tile die of 3,874 um2 (goal
  3,725) and a top die of 124,665 um2 (goal 120,300), and the longer top
  nets lost setup.
- Commit `65e8e43` sets the tile's margins to two rows. Its tile is SIGNOFF
  PASS (run tile-f11, `signoff run --record`, setup +0.4 ps, hold +9.7 ps,
  die 85.9 x 42.9 um), and its top's floorplan is 282.1 x 422.3 um again.
  Its top (run top-f10) had reached global routing when the session ended,
  so the top of this commit is not signed off.
- Run top-f8 on `058bc22` was stopped after routing, because its outline
  broke both die goals.

The latest closing run is the `make signoff` of commit `e34d87b` from a
clean checkout with an empty build folder at 8 threads (runs tile-f17 and
top-f16, `runs/top-f16.rst`, 2026-12-25 21:58 to 2026-12-26 02:03). The
Status figures come from it unless another run is named:

- Both levels are **SIGNOFF PASS** in that one run: the tile with 27
  passed (setup +0.4 ps, hold +9.7 ps), the top with 29 passed (setup
  +3.5 ps at SS on the link from tile 7 to tile 8 through the tile views,
  hold +3.5 ps at FF in both modes, worst data slew 303.0 ps against
  320 ps, port-register skew 20.3 ps against 50 ps, clock slew 51.9 ps
  against 60 ps at TT, routing rules and DRC deck clean, IR drop
  12.6 mV). Die 119,123 um2, cell area 4,906.0 um2, power 237.4 mW at TT.
- Scan shift passes at both levels, and flat timing now passes in both
  modes at SS, TT and FF (setup +0.3 ps at SS, hold +3.5 ps at FF), with
  fanout, SLVT share, utilization and channels and the bench figures
  (16 symbols a cycle, loop latency 11 cycles). One project check failed
  in that run: stage balance, 225.5 ps between T2 (+0.3 ps) and T0
  (+225.9 ps), with every stage at or above zero. The specification now
  counts the eleven loop stages T1 to T10 and lists T0 beside them
  (design review R19), and the revised check passes on the same routed
  netlists with a spread of 57.4 ps (below).
- The router ended the top's routed ECO with 422 violations, nearly all
  of them the spaced rule of clock nets against the rails on M1 and M2.
  Sign-off holds those nets to the LEF's spacing and passes them; in
  top-f15 the same stage ended at 0.
- CI (`.ci/run` with an empty HOME) passed on `e34d87b`: 11 passed in
  about 14 min 30 s, beside the closing run, and on `15527b7` (records
  only): 11 passed in 16 min 4 s.
- With the pending list of `15527b7` (one stage-balance row), sign-off run
  again on the same layouts is SIGNOFF PASS at both levels (tile 28
  passed, top 30 passed, the record item included).

Against the closing run before it, of `ba90f24` (runs tile-f16 and top-f15,
`runs/top-f15.rst`), `e34d87b` sets the 49 link repeaters from tile 7 to
tile 8 to BUFx12f and lets the routed ECO's slew check find bus ports:
flat T4 went from -5.1 to +0.5 ps and the top's setup from +0.03 to
+3.5 ps.

A trim of the tile clock pins in the routed trim stage is on branch
`tile-trim` (commit `182965d`), not on main: it is not yet in a
`make signoff`. On a copy of top-f16's routed database it brought the tile
pins from +13.9..+27.9 ps to +4.9..+16.2 ps at SS and -2.2..+5.2 ps at FF,
with flat timing unchanged at +0.3 ps (study top-v15, `runs/top-f16.rst`).
Main after `e34d87b` differs from it in records, `signoff/pending`,
documents and the project's check scripts and their tests only, so both
levels' input hashes are unchanged and it builds what was signed off.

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
- Review finding R13 is fixed in the model, RTL and benches after the
  release: the lane phase is `P + (k + 1) * F`, and every lane takes 11
  cycles under continuous and gapped traffic (`make latency-report`,
  `runs/latency.rst`; goals 11 and 0 in signoff run r13_top). T9 takes `F` as
  a sixth carry-save term. With it, the tile of commit `65e8e43` is SIGNOFF
  PASS (run tile-f11).
- The closing `make signoff` of `e34d87b` (runs tile-f17 and top-f16,
  `runs/top-f16.rst`) is SIGNOFF PASS at both levels, from a clean
  checkout with an empty build folder at 8 threads: tile setup +0.4 ps and
  hold +9.7 ps; top setup +3.5 ps at SS, hold +3.5 ps at FF in both
  modes, no slew, capacitance, clock or skew miss. Die 119,123 um2, cell
  area 4,906.0 um2, power 237.4 mW. Scan shift, flat timing, fanout, SLVT
  share, utilization and the bench figures pass; stage balance fails
  (below). The link nets from tile 7 to tile 8 have a BUFx12f repeater in
  the south band (`e34d87b`, studies top-v10 and top-v12); the routed ECO
  sets the driver of each pin or port still near the slew limit to
  BUFx12f and is followed by a last extraction and flavour pass
  (`ba90f24`, `e34d87b`); the wrap registers sit above tile 0's `link_in`
  pins, and broadcast clones serve one tile column each (`9572f89`).
- R15.4: the design noise level is an Es/N0 of 20 dB, with gear jitter
  tables on the R13 lane rule (specification section 3.6, design review
  row R15.4, `model/noise_table.py`).
- `make handoff` builds the hand-off views with a manifest, and the
  stage-slack report gives every loop stage per mode (`runs/stage_slack.rst`).
  For release 1.0, `make handoff RUN=top-f5 TILE_RUN=tile-f6` wrote 29
  views with their manifest (HANDOFF PASS). Its stage-slack report fails on
  the shift mode's spread of 321.5 ps at the 10 ns shift period; the
  functional spread is 117.8 ps.

Open, each with its figure and cause in `signoff/pending` where it is a
sign-off item:

- Stage balance: in the closing run of `e34d87b` the check counted T0 and
  failed (225.5 ps, T0 +225.9 ps against T2 +0.3 ps). A review given the
  requirements, the specification and that run's figures found T0 outside
  the loop (design review R19): the path into T0 starts at the top's second
  input register and ends at the edge where the 11-cycle loop latency
  starts, and the 11 cycles are the stages T1 to T10. The specification
  (section 3.3) and `scripts/checks/stage_slack.py` now balance T1 to T10,
  list T0 and hold every stage to zero slack, judge the balance in
  functional mode only, and fail on a loop pin without a setup check unless
  it is a constant. Run by hand on top-f16's routed netlists, the revised
  check passes: spread 57.4 ps (T2 +0.3 ps to T6b +57.7 ps), T0 +225.9 ps,
  and T9's two untimed pins are constants (the lower group generate of
  tiles 0 and 1, since the base phase's four low bits are always zero and
  tied off). A clean `make signoff` with the revised check has not been
  recorded yet.
- Tile clock pins +13.4 to +27.5 ps late at SS and -0.4 to +10.2 ps at FF
  after the trim stage of run top-f16, against an aim of 15 ps at both
  corners. The trim of branch `tile-trim` (`182965d`) takes them to +4.9
  to +16.2 ps at SS and -2.2 to +5.2 ps at FF on a copy of top-f16's
  routed database (study top-v15); it has not been through the routed
  ECO, fill and sign-off, and tile 0 stays 1.2 ps over the aim at SS.
- The router's 422 violations after top-f16's routed ECO (spaced rule of
  clock nets against the rails, which sign-off does not hold), where
  top-f15 ended at 0. The ECO route's first attempt stopped on DRT-1231
  and the second did not converge; the cause was not traced.
- `make handoff RUN=top-f16 TILE_RUN=tile-f17` wrote the 29 hand-off
  views of the signed-off layouts of `e34d87b` (HANDOFF PASS,
  `runs/top-f16.rst`); its stage-slack report fails as the check does.
  The views are not in the repository and no release has been cut from
  `e34d87b`.
- R15.1: the integrator has 11 fraction bits on main since the release
  (model, RTL, vectors, specification), and a unit bench
  (`tb/loop_filter_tb.sv`, run by the model tests) compares the loop filter
  with the model over 100,000 random cycles. Model tests, benches (top 16/16,
  tile 6/6), coverage, mutants and the four-state reset run passed on it,
  and a fresh review found R15.4 to R15.12 (section 5 of the design review),
  of which R15.4 is answered in the model: the design noise level is an
  Es/N0 of 20 dB, where gear 7 holds F within 12 to 61 LSBs rms and gears 0
  to 6 jitter by up to 628, on the lane rule of R13 (`model/noise_table.py`).
  The integrator has been laid out in runs top-f6 to top-f16; it is not in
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
took 4 h 5 min on 8 threads, beside CI (runs tile-f17 and top-f16).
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
