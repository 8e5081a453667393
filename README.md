# Sunrose-ACL rule-match engine

Sunrose-ACL is the rule-match engine of a firewall processor: a bit-serial range-matching packet classifier that
holds 2,048 five-tuple rules in eight slice partitions of four fakeram7_64x256 SRAMs each (32 macros), looks up
three keys per 56-cycle pass and returns the highest-priority matching rule for each key. It is implemented in ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks. The specification is in `doc/`.

![Routed engine](runs/img/engine_route_small.png)

## Status

Both levels have passed sign-off, each in its own run: `signoff run` gives SIGNOFF PASS for the slice on its
fourth layout (`route_slice_04`, 29 checks; four builds of it from an empty `build/` at 8 threads gave the same
figures) and for the engine on `route_engine_08` (29 checks), whose routed database comes from the flow's timing
ECO stage. Both rows of `runs/signoff.csv` come from those runs. The project's own checks passed on the same
layouts: floorplan checks of both levels, scan flush of both, flat timing at SS and FF in both modes, the
four-state reset simulation, and the IR maps. What is not yet done: the two levels have not passed together in
one `make signoff` from an empty `build/` (the engine's run restarted from global routing on the kept placement
and tree), the hand-off read-back names another `pclk` reference register than sign-off (all its judged ports are within tolerance), the slice's power-virus hot spot
is cleared only in a trial run (`route_slice_05`), and `signoff run --release` has not been run. The open items
are listed below and in `signoff/pending`.

The targets against the measured results are given in the following table. Each figure names the run that made it
(records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` period, `func`, slice | 1.0 ns | setup +71.6 ps, hold +10.8 ps over SS, TT and FF | `route_slice_04` |
| `clk` period, `func`, engine | 1.0 ns | setup +20.71 ps at SS, hold +15.09 ps at FF | `route_engine_08` |
| both clocks in `shift` | 10 ns | slice setup +4.67 ns; engine setup +732.0 ps at SS | `route_slice_04`, `route_engine_08` |
| throughput, `FIGURE lookups_per_us` | at least 35.7 | 53.571 (3 keys per pass) | `bench_01`, every sign-off run |
| latency, `FIGURE latency_cycles` | at most 70 | 68 | `bench_01`, every sign-off run |
| static IR drop, slice | 0.5% | 0.39% VDD, 0.42% VSS | `route_slice_04` |
| static IR drop, engine | 1.9% | 1.310% VDD, 1.413% VSS (9.89 mV), with the slices' power at 40.24 mW each | `route_engine_08` |
| combined drop at the worst slice | 3% at 1.25 times virus power | (1.413% + 0.42%) x 1.25 = 2.29% on VSS | `route_engine_08`, `route_slice_04` |
| slice cells | 48,000 ceiling | 25,378 synthesized | `route_slice_04` |
| engine own cells | 22,000 ceiling | 18,425 synthesized (17,054 logic cells), 23,089 placed | `route_engine_08` |
| slice utilization, plan's formula | 53% routed | 52.7% | `route_slice_03` |
| slice outline | 1.5:1 | 150.228 x 100.98 um (1.49:1) | `route_slice_04` |
| engine outline | about 700 x 215 um | 700 x 222 um | `route_engine_08` |
| skew across all slice registers | at most 100 ps | 93.5 ps at SS, 59.5 ps at FF | flat timing of `route_slice_04` and `route_engine_08` |
| flat timing, both levels | no miss at SS and FF, `func` and `shift` | setup +2.1 ps at SS `func`, hold +4.2 ps at FF (into the slices) | flat timing of `route_slice_04` and `route_engine_08` |
| SLVT share | at most 25% per level | 0% at both levels (none offered to the flow) | `checks-slice`, `checks-engine` |
| routing layers | M6 slice, M7 engine | M2 to M6 slice, M2 to M7 engine, passed `routing` | `route_slice_04`, `route_engine_08` |
| mutants caught | 26 of 30, 14 of 20 | engine 29 of 30 and 20 of 20, slice 28 of 30 and 17 of 20 (default draw) | `mutants_01`; engine again in `route_engine_08` |
| coverage | 90% lines and branches | engine 100% and 99.4%, slice 100% and 100% | sign-off `coverage` |
| SRAM power | about 5 mW each | 3.25 to 3.30 mW from Liberty and 1.75 mW added | `route_slice_04` |
| slice power, virus | | 40.24 mW | `route_slice_04` |

## RTL freeze

The RTL is frozen at commit 678ff34, which added the tag relay, the last change that a run called for. The routed slice outline is 150.228 x 100.98 um (core 149.688 x 100.44 um,
1.49:1) and the engine outline 700 x 222 um with the spine 18.44 um high. Synthesis gives 25,378 cells for the
slice (24,028 logic cells) and 18,425 cells for the engine's own logic. Changes to the RTL after this commit go
through the specification and a new sign-off run of both levels.

## Use

The tools come with the machine: `signoff` (the project's sign-off command, which the project needs and does not
contain), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command (17 minutes on a clean clone with 8 threads beside other runs): bench, mutants and coverage of both levels, the four-state reset simulation, the slice through placement with its floorplan and placement checks and their planted faults, and early sign-off of the placed slice and of the engine's netlist |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the project's own checks: floorplan checks, scan flush and the planted faults of both, IR maps, flat timing, four-state reset simulation, hand-off views and their read-back; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from its sign-off runs |
| `make slice-final`, `make slice-views` | the slice to GDS, then its timing views (one corner a session) and abstract |
| `make engine-final` | the engine to GDS on the slice's views, with the timing ECO stage on the routed database (`engine_route_eco.tcl`) before the finish stage |
| `make checks-slice`, `make checks-engine`, `make checks-negative` | the project's floorplan, utilization, keep-out, channel, pin-side, orientation and SLVT checks, and their planted faults |
| `make scan-flush-slice`, `make scan-flush-engine`, `make scan-flush-negative` | a pattern shifted through every scan chain of a netlist, and the same on a broken chain |
| `make reset-fourstate`, `make reset-fourstate-negative` | four-state Icarus simulation of the reset, and the same with one reset removed |
| `make flat-timing` | both levels' final netlists and parasitics timed together at SS and FF in both modes, with the skew across all slice registers |
| `make coverage` | sign-off's coverage check at both levels |
| `make images` | layout pictures of the routed levels into `runs/img/` |
| `python3 model/acl_model.py --seed 1 --out tests/cases` | regenerates the bench's vectors from the reference model |

CI starts from `.ci/run`, which installs the distribution packages that it uses and runs `make ci` with its temporary
files, and its home when none is set, inside the checkout. The simulations run on six of the eight threads and the flow on the other two.
CI routes nothing. The engine is synthesized in `build/ci/flow` on timing views of the placed slice, written with ideal
clocks and placement parasitics, so that the engine's early sign-off run also judges the paths through the slices.
The slice is a black box to that synthesis, and its netlist equals the one made on the routed slice's views. The
slice to GDS, the engine's placement, the routed scan flush, the engine's floorplan checks and the planted faults of
those checks run in `make signoff`.

Build results go to `build/` (set `BUILD=` for another folder), which may be a link to a cache folder.

Where sign-off does not judge a target, the project's own scripts do: `check_floorplan.py` and
`check_engine_floorplan.py` for the floorplan targets, `scan_flush.py` for the scan chains, `flat_timing.tcl` for
timing and skew across the hierarchy, `reset_fourstate.py` for the reset, and `ir_map.py` for the IR pictures. Each
has a row in `signoff/pending` until it passes on the routed levels.

## Open

Every miss of a check stands in `signoff/pending` with its figure and cause. In short:

- One `make signoff` from an empty `build/` has not yet given both levels' results together: the slice's
  sign-off passed in this session's `make signoff`, and the engine's `route_engine_08` restarted at global routing
  on the placement and tree kept from `route_engine_06` (content-staged), then ran its ECO, finish stage,
  sign-off and the project's checks one by one. No `signoff run --release` yet, so no release 1.0.
- Hand-off read-back (`make handoff-readback`): every judged port of the engine's slow view is within 10 ps of
  sign-off, but the view's latency file names another `pclk` reference register than sign-off does (their
  arrivals are 6.13 ps apart). The view is written without a driver on the clock ports, which moves the register
  nearest the mean arrival. The check stays as it is and fails.
- Power-virus hot spots: the slice's worst drop on both rails lies at the lane B SRAM column clock buffer
  (`sram_clock_buffer_b`, 0.387% VDD and 0.419% VSS in `route_slice_04`). The trial `route_slice_05`, with the
  column buffers centred on the M5 strap pairs, took the worst to 0.243% and 0.248% with timing held, and its
  sign-off passed; the change is not in the flow yet, since it rebuilds the engine on the slice's new views. The
  engine's worst points (1.31% VDD, 1.41% VSS) are the north slices' supply pins; no grid change for them has
  been tried.
- Thin margins on the routed engine: flat timing's setup at SS in `func` is +2.1 ps, and the skew over all slice
  flip-flops 93.5 ps against 100 ps (`route_engine_08`).
- The flow's `6_final.sdc` of the engine is the routing stage's copy, whose port budgets count from the
  reference register picked after the tree; the ECO and the finish report read the constraints again on the
  extracted design.
