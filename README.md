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

The latest closing run is the `make signoff` of commit `8cb71f0` (run
top-f18, `runs/top-f18.rst`, 2026-12-26 from 09:17 to 13:22 UTC, 8
threads, fresh clone). It merges the tile clock trim. Its build folder
started with the tile's results of run tile-f18, which
`scripts/build_level.sh` kept because their input hash equals this
commit's. The top was built from synthesis. The make ended with exit
status 0: both levels SIGNOFF PASS, scan shift and every project check
passed. The last run with an empty build folder is the `make signoff` of
`964dab4` (runs tile-f18 and top-f17, `runs/top-f17.rst`), which also
passed at both levels with every project check. Its top had no tile clock
trim.
The Status figures come from top-f18 unless another run is named:

- Both levels are **SIGNOFF PASS**: the tile with 27 passed (setup
  +0.4 ps, hold +9.7 ps), the top with 29 passed (setup +3.5 ps at SS on
  the link from tile 7 to tile 8 through the tile views, hold +3.5 ps at
  FF in both modes, worst data slew 303.0 ps against 320 ps,
  port-register skew 20.3 ps against 50 ps, clock slew 51.9 ps against
  60 ps at TT, routing rules and DRC deck clean, IR drop 12.6 mV). Die
  119,123 um2, cell area 4,906.0 um2, power 237.4 mW at TT.
  With `--release`, run on the same layouts after the make, each with its
  own output folder, the tile passed with 28 items and the top with 30
  (SIGNOFF PASS at both levels). The top's `--release` on top-f17's layouts
  (`964dab4`) passed with 30 as well.
- Tile clock pins: +5.0 to +15.6 ps from their target at SS and -2.7 to
  +4.8 ps at FF on the final database, against an aim of 15 ps at both
  corners (+13.4 to +27.5 and -0.4 to +10.2 ps in top-f17). Tile 0 stays
  0.6 ps over the aim at SS (see Open).
- Scan shift passes at both levels, and the project checks pass: flat
  timing in both modes at SS, TT and FF (setup +0.3 ps at SS, hold
  +3.5 ps at FF), stage balance, fanout, SLVT share, utilization and
  channels and the bench figures (16 symbols a cycle, loop latency 11
  cycles).
- Stage balance counts the eleven loop stages T1 to T10 and lists T0
  beside them (specification section 3.3, design review R19, commit
  `964dab4`). The spread is 57.4 ps, from T2 at +0.3 ps to T6b at
  +57.7 ps, with every stage at or above zero and T0 at +214.8 ps
  (`runs/top-f18.rst`).
- The router ended the top's routed ECO with 422 violations, 418 of them
  the spaced rule of clock nets on M1 and M2 (329 against the rails).
  Sign-off holds those nets to the LEF's spacing and passes them; in
  top-f15 the same stage ended at 0.
- CI (`.ci/run` with an empty HOME) passed on `8cb71f0`: 11 passed, 0
  failed, in 15 min 16 s; and on `4e05691`, which adds the records and the
  tests of the offset table script: 11 passed, 0 failed, in 14 min 28 s.

Main after `8cb71f0` differs from it in documents, records and one report
script with its tests (`scripts/tile_offsets_table.py`, which prints the
record's table of tile pin offsets and is not an input of either level),
so it builds what was signed off.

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
  share, utilization and the bench figures pass; stage balance failed on
  T0 under the definition of that commit. The link nets from tile 7 to tile 8 have a BUFx12f repeater in
  the south band (`e34d87b`, studies top-v10 and top-v12); the routed ECO
  sets the driver of each pin or port still near the slew limit to
  BUFx12f and is followed by a last extraction and flavour pass
  (`ba90f24`, `e34d87b`); the wrap registers sit above tile 0's `link_in`
  pins, and broadcast clones serve one tile column each (`9572f89`).
- Stage balance over the loop stages T1 to T10 (design review R19,
  `964dab4`): 57.4 ps on the signed-off layouts, every stage at or above
  zero, the two constant T9 pins of tiles 0 and 1 explained. The clean
  `make signoff` of `964dab4` (runs tile-f18 and top-f17) rebuilt those
  layouts exactly.
- Tile clock trim (`8cb71f0`, run top-f18): the routed trim stage gives
  each cell of the tile clock distribution the flavour that brings the
  tile pins below it nearest 8 ps late at SS, guarded by the worst setup
  and the link setup into the tiles. The 16 offsets before and after, at
  SS and FF, are in `runs/top-f18.rst`. 31 of the 32 pin and corner
  figures are within the aim of 15 ps.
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

- Tile 0's clock pin is +15.6 ps late at SS in top-f18, 0.6 ps over the
  aim of 15 ps; the other 15 pins are within it at SS and all 16 at FF.
  The trim refuses the only faster step on tile 0's branch (an SLVT leaf,
  5.0 ps), since it takes the path from `wrap_z[9]` to tile 0's
  `link_in[9]` from 5.1 to 0.6 ps of setup on the routed parasitics, below
  the worst link setup of 3.0 ps that the trim holds; no size of the leaf
  or tap lands between (study top-v17). Listed after three attempts in
  `signoff/pending`.
- The router's 422 violations after the routed ECO (top-f16, top-f17,
  top-v16 and top-f18 alike), where top-f15 ended at 0. The ECO route's first attempt
  stops on DRT-1231 at the `SE` pin of
  `u_sdft.g_bin[1].u_bin.magnitude[18]` as its iteration 2 starts, with 422
  violations left, and the second attempt starts from that wiring and keeps
  422 from its 4th to its 64th iteration. Restarting the second attempt
  from the wiring before the first was not tried.
- Hand-off views: `make handoff RUN=top-f18 TILE_RUN=tile-f18` wrote the
  29 views of top-f18 with their manifest (HANDOFF PASS, with the stage
  check of R19 passing). The views stay in the build folder: they are not
  in the repository, and no release has been cut after 1.0.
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
scan shift of both levels and the project checks. From a clean checkout with
an empty build folder it took 5 h 14 min on 8 threads, beside CI (runs
tile-f18 and top-f17); with the tile kept, the top alone and both sign-offs
took 4 h 5 min (run top-f18).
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
