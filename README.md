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

![Routed top with its 16 tiles and two SRAMs, study top-v23 (the layout of main's flow)](runs/cfr_top_final.png)

## Targets and results

The design is not signed off in the sense of the requirements: no single
`make signoff` from an empty build folder has given SIGNOFF PASS at both
levels with every project check passing on main's flow (see Status).

The measured figures below come from runs tile-f19 and top-f19, built from
commit `010e0db` (`runs/top-f19.rst`), the last layouts that went through
the whole flow and both sign-offs in one build folder. Main's flow has
changed since: the tile views' input checks are tables of the input edge
(`cfd9587`) and each link net from tile 7 to tile 8 has a feed and a
halfway repeater (`32f98c2`), the routed ECO moves tile clock leaves and
launch clocks and routes the nets of worker-boundary pins again
(`5ac7ede`), and the top's scan inputs have port buffers (`2b29937`). On
the layout of main's flow in study top-v23 (`runs/top-f24.rst`) the top
reads setup -11.7 ps through the views and -8.3 ps flat at SS, both on
the reset path into tile 8, hold +3.0 ps at FF, stage spread 68.8 ps,
power 237.1 mW, and passes every other item. Timing is read by the `signoff` command at SS
(0.63 V, 100 C) with 5% OCV, and hold at FF, on extracted parasitics, and
by the project's flat timing check on both levels' netlists and
parasitics. Paths through the SRAMs rest on the kit's typical-only SRAM
views and are estimates, as are power and IR drop.

| target | limit | measured (tile-f19, top-f19) |
|---|---|---|
| sign-off, both levels | SIGNOFF PASS | tile SIGNOFF PASS (27 checks), top SIGNOFF PASS (29 checks) |
| loop latency, tile input register to that tile's derotator | at most 22 cycles, constant | 11 cycles in every lane, spread 0 (bench) |
| data path latency | fixed and documented | 4 cycles, E0 to PR (bench) |
| throughput | 16 symbols a cycle | 16 (bench workload) |
| core clock, setup at SS, 30 ps uncertainty | 1.0 GHz, slack at least 0 | sign-off: top +3.1 ps, tile +0.4 ps; flat: -5.4 ps, missed (T9 and T4 into tile 8) |
| hold at FF, 8 ps uncertainty | slack at least 0 | sign-off: top +3.7 ps, tile +9.7 ps, both modes; flat: +3.7 ps in `func`, +1.7 ps in `shift` |
| register port 50 MHz, scan shift 100 MHz | timed in their modes | shift-mode setup +3.79 ns at the top and +4.16 ns in the tile at SS, all 44 chains shift |
| port budgets (equalizer in and feedback out 650 ps, phase recovery 450 ps, side-band 500 ps, register port half its period) | met | met at every corner (sign-off timing) |
| port-register skew | at most 50 ps | 20.8 ps |
| clock slew | at most 60 ps at TT | 43.5 ps |
| SLVT share | at most 32% of cells | tile 29.17%, top 13.01%, together 27.39% |
| tile outline | 2:1, 60% utilization, M1 to M6 | 85.86 x 42.93 um, 60.03% utilization as planned |
| top outline | 3:2 with the long side north-south, 54% utilization, signals to M7, M8 and M9 for power | 282.10 x 422.28 um, 54.04% utilization as planned |
| channels between tiles | at most 12 um | 8.1 um by the floorplan, passed by the floorplan check |
| static IR drop | 3% per rail, 1.0% to the tile and 2.0% to the top | tile 0.33%, top 1.57% (VDD, 11.0 mV) and 1.80% (VSS, 12.6 mV) |
| stage balance, T1 to T10 | spread below 200 ps | 72.3 ps (T9 at -5.4 ps to T6b at +66.9 ps, flat); the stage check fails, since T4 (-5.3 ps) and T9 miss setup |
| loads of a loop-path flop, the freeze register and its clones included | at most 16 | at most 16 (freeze register and its 4 clones at most 14) |
| equivalence of the cloned netlist | passes | passes at both levels |

## Status

Not signed off. No `make signoff` of main's flow has run to its end.
Study top-v23 finished the layout that main's flow (`5ac7ede`) routes on
8 threads from run top-f24's database and ran `make signoff` on it: the
tile is SIGNOFF PASS; the top fails one setup path at SS, from the core
reset synchronizer to tile 8's `rst_n` (-11.7 ps through the tile views,
-8.3 ps flat), and every other item of its sign-off, the scan shifts and
every other project check pass (`runs/top-f24.rst`). `signoff/pending`
lists each open item with its best figure and cause.

Closed:

- The design: specification, interface specification, verification plan,
  design review and integration notes in `doc/`; a bit-exact,
  cycle-accurate Python model of both levels, its tests and the vector
  generator in `model/`; the RTL of both levels at full size in `rtl/`; the
  benches in `tb/`; constraints by mode in `constraints/`; the flow of both
  levels in `flow/`, with its routed trim and ECO stages.
- The sliding DFT's twiddles are the nearest Q14 pairs of at most unit
  magnitude (specification section 4.3), and the register port's held
  request fields take no reset (interface specification section 4.2).
- The tile views time each input at its own edge. Each setup and hold
  check of an input is a table of the input transition, measured with the
  tile's derates (`flow/cfr_tile/view_checks.tcl`,
  `flow/common/view_checks.py`), so the top's sign-off reads an input
  behind a slow edge as flat timing does. On top-f19's layouts the top
  reads tile 8's `bc_freq[18]` at -7.8 ps through the tables, against
  -5.4 ps flat and +10.8 ps through the scalar checks before them.
- The tile of main's flow (runs tile-f20 to tile-f24, the layout of
  tile-f19) is SIGNOFF PASS, 27 checks.
- Every scan input port of the top's own chains has a buffer by the port
  (`2b29937`); sign-off's electrical item passes on study top-v23.
- The routed ECO's route no longer stops on DRT-1231: the nets of pins
  whose M2 shape crosses an edge of the router's third-iteration workers
  with no M1 track on one side are routed again before the route
  (`5ac7ede`). Study top-v23 routed in one attempt with no violation left,
  and sign-off's routing and DRC items pass.
- The setup paths into tile 8 that top-f19 missed flat (T4 and T9) meet
  on study top-v23 (+1.8 and +10.3 ps flat), and the broadcast pins that
  top-f22 missed through the views meet in studies top-v22 and top-v23.
- CI (`.ci/run` with an empty HOME) passed on `b9c546a`: 11 passed,
  0 failed, in 12 min. The commits after it change the top's routed ECO,
  which CI does not run, and documents.

Open:

- The tile reset pins at SS. On study top-v23 the top's sign-off misses
  setup by 11.7 ps from `u_core_reset_sync.second_stage` to tile 8's
  `rst_n`, and flat timing by 8.3 ps on the same path into tile 8's
  `u_freq_detector.error[15]` (stage T5 in the stage check, whose spread
  over T1 to T10 is 68.8 ps). Before the routed ECO of run top-f24 tiles
  15, 9 and 14 read -5.5, -2.3 and -1.4 ps there, and the ECO set their
  clock leaves one flavour slower; it refused tile 8's, whose outputs
  would have missed by 4.9 ps. The path runs through an OR2, an AND2, an
  inverter and six buffers with 42 to 45 ps of wire before three of them,
  against 409.8 ps of setup that the tile's view asks at `rst_n`. Top-f22's
  layout met these pins. No change to the reset distribution is made yet.
- Study top-v22 (main's routed ECO of `b9c546a` on top-f22's layout)
  missed hold at FF by 9.25 ps, flat and in sign-off, from the port
  register `u_eq_bank.e0_data[231]` to `u_eq_bank.e1_data[231]`, a pair
  that met hold before the routed ECO and has no hold buffer. Top-v23 met
  hold (+3.0 ps). The cause is not traced.
- Main's routed ECO has run only in studies, on databases of runs top-f22
  and top-f24, and not yet in one `make signoff` from an empty build
  folder.
- `runs/stage_slack.rst` is the stage report of run top-f18, and no
  hand-off views were written from top-f19 or a later layout. Release 1.0
  (commit `eda9bf2`, `runs/release-1.0.rst`) is the only release, and no
  `--release` sign-off was run on a later layout.
- The SRAM timing views are typical only, so paths that touch an SRAM are
  estimates at SS and FF.
- The hand-off views of `make handoff` still give scalar input checks
  (`scripts/handoff/timing_view.tcl`), so a chip team timing the top
  through them reads its inputs' slow edges too optimistically, as the top
  read the tiles before `cfd9587`.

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
(`scripts/build_level.sh`) and runs `signoff` whole at both levels, the
scan shift of both levels and the project checks: the tile's sign-off beside
the top's build, then the top's sign-off beside the scan shifts and the
project checks, each into a log of its own under `build/logs`. A failed
build of the top stops it once the tile's sign-off has ended; every other
step runs even when an earlier one failed, and the target fails if any
did. The last
uninterrupted run, with the steps one after another, took 5 h 14 min on 8
threads from a clean checkout with an empty build folder (runs tile-f18 and
top-f17, commit `964dab4`). The top's detailed and ECO routes take about
26 GB, so no second route of the top fits beside them on a 47 GB machine. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.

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
| `make top-clock-trim` | extraction, the port and tile clock trim and the flavour ECO by cell flavour, then the routed ECO (tile clock leaf flavours, register tree leaf and launch clock moves, hold and slew buffers) and its routes, with the nets of pins at the router's worker edges routed again |
| `make top-clock-offsets` | tile pin and port register clock offsets before and after the trim stage |
| `make tile-final`, `top-final` | fill, final report, GDS |
| `make tile-views` | LEF and Liberty of the routed tile, one corner a session, each input check a table of the input edge |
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
