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

The latest closing run is the `make signoff` of commit `31b26e3` from a
clean checkout (runs tile-f13 and top-f12, `runs/top-f12.rst`). The Status
figures come from it unless another run is named:

- The tile is SIGNOFF PASS (setup +0.4 ps, hold +9.7 ps).
- The top is SIGNOFF OPEN on slack and electrical: setup -6.3 ps at SS on
  3 endpoints (the wrap link into tile 0 and `bc_freq[16]` into tiles 8
  and 9); hold -4.5 ps at FF on 4 port-register bits, and -4.3 ps in shift
  from `rst_n`; 5 data slews up to 438.8 ps. Clocks, levels, the die goal,
  routing, DRC, LVS, IR, power and the bench pass.
- Scan shift passes at both levels; stage balance (268.7 ps) and flat
  timing (-23.4 ps setup on T9, -4.5 ps func hold, -5.2 ps shift hold)
  fail.

Main is ahead of `31b26e3` by three changes of the routed ECO stage, all
found in top-f12, whose routed ECO routed clean and was discarded:
`c6213be` (the shift-mode reset repair) and `1ad4170` (the route's report
path), and `1ca6965` (a hold buffer judged with the wire delay that its
split net loses in the session). Study top-v6 ran that stage of `1ad4170`
on top-f12's database and signed the result off. `1ca6965` was routed on the
same database in study top-v7, whose slack and electrical items (an
`--only` run) read hold met in both modes (+3.5 ps at FF), no slew miss,
and setup -5.6 ps on the wrap link into tile 0 and `bc_freq[16]` into
tile 8. A clean `make signoff` of current main has not been run.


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
- The closing `make signoff` of `31b26e3` (runs tile-f13 and top-f12,
  `runs/top-f12.rst`): the tile is SIGNOFF PASS (setup +0.4 ps, hold
  +9.7 ps), and the top is SIGNOFF OPEN on slack and electrical only:
  setup -6.3 ps on 3 endpoints (-71.0 ps on 18 in top-f11), hold -4.5 ps
  at FF (-19.2 ps in shift in top-f11), 5 slews up to 438.8 ps. Clocks,
  levels, goals (die 119,123 um2), routing, DRC, LVS, IR, power (237.4 mW),
  crossings, equivalence, mutants and the bench pass. The early-clocked
  reset synchronizer (`reset_clock.tcl`) and the cloned `dft_pol` register
  removed every reset and `bc_dft_pol` miss. Scan shift, fanout, SLVT
  share, utilization and the bench figures pass; stage balance and flat
  timing fail (below).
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

- Top sign-off, run top-f12 (`31b26e3`): setup -6.3 ps on `wrap_z[1]` into
  tile 0's `link_in[1]` and on `bc_freq[16]` into tiles 8 and 9; hold
  -4.5 ps at FF on four `u_eq_bank.e0_data` to `e1_data` bits and -4.3 ps
  in shift from `rst_n`; 5 slews up to 438.8 ps. The routed ECO that was
  to mend the hold and slew misses routed clean but was discarded: its
  shift-mode part stopped on OpenSTA reading the caller's frames
  (`c6213be`), and its route on a report path that `tee` left
  unsubstituted (`1ad4170`). Study top-v6 ran the routed ECO of `1ad4170`
  on top-f12's database and signed the result off (not a clean
  `make signoff`): electrical passes, the `rst_n` shift hold is met (3
  buffers in front of the reset bypass), and setup -5.5 ps on 2 endpoints
  and hold -4.1 ps on `e1_data` bits 118 and 126 stay open. The stage
  rejected the buffers for those two bits on slack read without the wire
  delay that the nets it had just split lose in the session; `1ca6965`
  adds that wire back, keeps two buffers on each of the two bits, and
  routed on the same database meets hold (+3.5 ps at FF, study top-v7,
  slack and electrical items only).
- Flat timing and stage balance (run top-f12): flat setup -23.4 ps at SS on
  T9, `u_nco.freq[16]_rep1` into tile 8, 20.4 ps worse than the top's
  sign-off reads it through the tile's view, since the pin sees a 225 ps
  edge that the view does not model; flat hold -4.5 ps (func) and -5.2 ps
  (shift); T9 -23.4 ps and T4 -10.2 ps, and T9 and T0 268.7 ps apart,
  with T0 at +245.4 ps on a data path now that the reset no longer limits
  it.
  Study top-v6 read flat setup -22.6 ps, flat hold -4.1 ps in both modes
  and a spread of 268.4 ps (T9 -22.6 ps, T4 -10.0 ps).
- Tile clock pins +15.1 to +25.4 ps late at SS (+3.4 to +12.3 at FF) after
  the trim of run top-f12 (aim 15 ps). They are not trimmed further,
  because a faster tile feed takes from the top-to-tile paths.
- R15.1: the integrator has 11 fraction bits on main since the release
  (model, RTL, vectors, specification), and a unit bench
  (`tb/loop_filter_tb.sv`, run by the model tests) compares the loop filter
  with the model over 100,000 random cycles. Model tests, benches (top 16/16,
  tile 6/6), coverage, mutants and the four-state reset run passed on it,
  and a fresh review found R15.4 to R15.12 (section 5 of the design review),
  of which R15.4 is answered in the model: the design noise level is an
  Es/N0 of 20 dB, where gear 7 holds F within 12 to 61 LSBs rms and gears 0
  to 6 jitter by up to 628, on the lane rule of R13 (`model/noise_table.py`).
  The integrator has been laid out in runs top-f6 to top-f12; it is not in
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
