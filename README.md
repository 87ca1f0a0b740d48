# Ixworth-CFR

Ixworth-CFR is the burst-mode carrier-frequency recovery unit of a coherent
optical receiver DSP, implemented on ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts. Sixteen hardened lane tiles (`cfr_tile`) derotate one
dual-polarization QPSK lane each, raise it to the fourth power and form a
gradient frequency error against the neighbouring lane. The top (`cfr_top`)
sums the errors into a gear-shifting PI loop filter and a 22-bit NCO, pulls in
new bursts with a 4-bin sliding DFT or restores a known source from a context
SRAM, and freezes the loop on a power transient. Two `fakeram7_256x32` macros
hold the DFT window and the source contexts.

![Routed top with its 16 tiles and two SRAMs, run top-f19](runs/cfr_top_final.png)

## Targets and results

The measured figures come from runs tile-f19 and top-f19, built from commit
`010e0db` (`runs/top-f19.rst`), whose level inputs main still has. Timing
is read by the `signoff` command at SS (0.63 V, 100 C) with 5% OCV, and hold
at FF, on extracted parasitics. Paths through the SRAMs rest on the kit's
typical-only SRAM views and are estimates, as are power and IR drop.

| target | limit | measured |
|---|---|---|
| sign-off, both levels | SIGNOFF PASS | tile SIGNOFF PASS (27 checks), top SIGNOFF PASS (29 checks) |
| loop latency, tile input register to that tile's derotator | at most 22 cycles, constant | 11 cycles in every lane, spread 0 (bench) |
| data path latency | fixed and documented | 4 cycles, E0 to PR (bench) |
| throughput | 16 symbols a cycle | 16 (bench workload) |
| core clock, setup at SS, 30 ps uncertainty | 1.0 GHz, slack at least 0 | top +3.1 ps, tile +0.4 ps |
| hold at FF, 8 ps uncertainty | slack at least 0 | top +3.7 ps, tile +9.7 ps, both modes |
| register port 50 MHz, scan shift 100 MHz | timed in their modes | shift-mode setup +3.79 ns at the top and +4.16 ns in the tile at SS, all 44 chains shift |
| port budgets (equalizer in and feedback out 650 ps, phase recovery 450 ps, side-band 500 ps, register port half its period) | met | met at every corner (sign-off timing) |
| port-register skew | at most 50 ps | 20.8 ps |
| clock slew | at most 60 ps at TT | 43.5 ps |
| SLVT share | at most 32% of cells | tile 29.17%, top 13.01%, together 27.39% |
| tile outline | 2:1, 60% utilization, M1 to M6 | 85.86 x 42.93 um, 60.03% planned% |
| top outline | 3:2 with the long side north-south, 54% utilization, signals to M7, M8 and M9 for power | 282.10 x 422.28 um, 54.04% planned% |
| channels between tiles | at most 12 um | 8.1 um by the floorplan, passed by the floorplan check |
| static IR drop | 3% per rail, 1.0% to the tile and 2.0% to the top | tile 0.33%, top 1.57% (VDD, 11.0 mV) and 1.80% (VSS, 12.6 mV) |
| stage balance, T1 to T10 | spread below 200 ps | 72.3 (T9 -5.4 to T6b +66.9, flat); T4 and T9 miss setup flat, see Open ps |
| loads of a loop-path flop, the freeze register and its clones included | at most 16 | at most 16 (freeze register and its 4 clones at most 14) |
| equivalence of the cloned netlist | passes | passes at both levels |

## Status

Closed:

- Both levels are signed off: the tile with 27 checks passed (setup
  +0.4 ps, hold +9.7 ps) and the top with 29 (setup +3.1 ps at SS, hold
  +3.7 ps at FF in both modes, port-register skew 20.8 ps, clock slew
  43.5 ps at TT, worst data slew 297.6 ps, IR drop 1.80%, routing, DRC and
  LVS clean). The top's first sign-off run had failed only `levels`,
  because the tile's sign-off folder had been emptied by a stopped run when
  the top read it; the second run on the same layouts passed. Scan shift passes at both
  levels, and the project checks of fanout (with the freeze register and
  its clones), SLVT share, utilization and channels and the bench figures
  pass (16 symbols a cycle, loop latency 11 cycles). Two project checks
  fail, see Open.
- The design: specification, interface specification, verification plan,
  design review and integration notes in `doc/`; a bit-exact,
  cycle-accurate Python model of both levels, its tests and the vector
  generator in `model/`; the RTL of both levels at full size in `rtl/`; the
  benches in `tb/`; constraints by mode in `constraints/`; the flow of both
  levels in `flow/`, with its routed trim and ECO stages.
- The sliding DFT's twiddles are the nearest Q14 pairs of at most unit
  magnitude (specification section 4.3), and the register port's held
  request fields take no reset (interface specification section 4.2). The
  model tests that show each fault fail on the RTL and model before the fix
  (verification plan section 2.1).
- CI (`.ci/run` with an empty HOME) passed on `010e0db`, whose tests and
  code main still has: 11 passed, 0 failed, in 13 min 51 s.
- The tile clock pins lie +4.8 to +11.8 ps from their target at SS and
  +2.6 to +9.0 ps at FF, within the aim of 15 ps.

Open:

- Flat timing across the levels fails by 5.4 ps of setup at SS in mode
  `func` in run top-f19 (hold is met, +3.7 ps at FF): on T9 from `u_nco.freq[18]_rep3` into tile 8 and on the T4 link
  from tile 7 to tile 8 (-5.3 ps). Sign-off, which times the tiles through
  their views, passes both paths. The stage check fails for the same two
  stages below zero, while the spread over T1 to T10 is 72.3 ps, under the
  200 ps of requirement 3. Both are listed in `signoff/pending`; no fix has
  been tried on this layout.
- The routed ECO's detailed route ends with 362 violations of the spaced
  rule of clock nets, mostly against the rails on M1 and M2. Sign-off holds
  those nets to the LEF's spacing, and its routing and DRC items pass.
- `runs/stage_slack.rst` is the stage report of run top-f18; the stage
  figures of top-f19 are in `runs/top-f19.rst`.
- The SRAM timing views are typical only, so paths that touch an SRAM are
  estimates at SS and FF.
- Release 1.0 (commit `eda9bf2`, `runs/release-1.0.rst`) is the only
  release. No hand-off views were written from this layout, and no
  `--release` sign-off was run on it.
- How run top-f19 was made: its build folder started empty, but it was not
  one uninterrupted `make signoff`. The top was restarted three times from
  the first stage whose inputs a fix changed (the clock tree for `79cfe5a`,
  the routed trim stage for `bfd1ec1` and for `010e0db`), with the stages
  before it kept, and the sign-off steps of `make signoff` were run side by
  side by hand. `runs/top-f19.rst` gives each step. No `make signoff` of
  `010e0db` from an empty folder has been run.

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
scan shift of both levels and the project checks, each even when an earlier
one failed. From a clean checkout with an empty build folder it took 5 h
14 min on 8 threads in the last uninterrupted run (runs tile-f18 and
top-f17, commit `964dab4`). `make signoff SIGNOFF_FLAGS=--record` also
renews `runs/signoff.csv`.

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
| `make top-tile-clocks` | the tile clock pins balanced on global-route parasitics |
| `make tile-route`, `top-route` | global and detailed routing |
| `make top-clock-trim` | extraction, the port and tile clock trim and the flavour ECO by cell flavour, then the routed ECO (clock leaf feed, hold and slew buffers) and its routes |
| `make top-clock-offsets` | tile pin and port register clock offsets before and after the trim stage |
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
every proportional term in a gap pattern reaches a valid group. Three more
benches run alone in Verilator from the model tests, outside sign-off:
`tb/loop_filter_tb.sv` (the integrator against the model),
`tb/sdft_tb.sv` (the sliding DFT with 12 bins, which the sign-off bench
cannot build) and `tb/reg_port_reset_tb.sv` (the held request fields over
a register-port reset, read inside the design). Two mutants survive at the
top in the sign-off draw, and no input has been found that shows them:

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
