# Sunrose-ACL rule-match engine

Sunrose-ACL is the rule-match engine of a firewall processor: a bit-serial range-matching packet classifier that
holds 2,048 five-tuple rules in eight slice partitions of four fakeram7_64x256 SRAMs each (32 macros), looks up
three keys per 56-cycle pass and returns the highest-priority matching rule for each key. It is implemented in ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks. The specification is in `doc/`.

![Routed engine](runs/img/engine_route_small.png)

## Status

The slice passes sign-off on the present design: `signoff run` gives SIGNOFF PASS on `route_slice_06` (28 checks),
built by `make signoff` in a clean clone with an empty `build/`, and its project checks passed in the same run
(floorplan checks, scan flush, IR maps and hot-spot report, with their planted faults). The engine's latest run,
`route_engine_10` (on `route_slice_06`'s views, with the two-ended scan stitch), routed clean, but its ECO stage
ended with 208 routing violations after a retry on DRT-1231, so it reached no GDS and was not signed off. The engine's last SIGNOFF PASS
is `route_engine_08` (29 checks), on `route_slice_04`'s views and the earlier scan stitch, and its row stays in
`runs/signoff.csv`; the slice's row comes from `route_slice_06`. The two levels have not passed together in one
`make signoff` from an empty `build/`, so `signoff run --release` has not been run and release 1.0 is not cut. The
open items are listed below; no check of sign-off fails on the runs of record, so `signoff/pending` is empty.

The targets against the measured results are given in the following table. Each figure names the run that made it
(records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` period, `func`, slice | 1.0 ns | setup +74.4 ps, hold +9.2 ps over SS, TT and FF | `route_slice_06` |
| `clk` period, `func`, engine | 1.0 ns | setup +20.71 ps at SS, hold +15.09 ps at FF | `route_engine_08` (earlier stitch, on `route_slice_04`) |
| both clocks in `shift` | 10 ns | slice setup +4.67 ns; engine setup +732.0 ps at SS | `route_slice_06`, `route_engine_08` |
| throughput, `FIGURE lookups_per_us` | at least 35.7 | 53.571 (3 keys per pass) | `bench_01`, every sign-off run |
| latency, `FIGURE latency_cycles` | at most 70 | 68 | `bench_01`, every sign-off run |
| static IR drop, slice | 0.5% | 0.243% VDD, 0.248% VSS | `route_slice_06` |
| static IR drop, engine | 1.9% | 1.310% VDD, 1.413% VSS (9.89 mV), with the slices' power at 40.24 mW each | `route_engine_08` |
| combined drop at the worst slice | 3% at 1.25 times virus power | (1.413% + 0.248%) x 1.25 = 2.08% on VSS | `route_engine_08`, `route_slice_06` |
| slice cells | 48,000 ceiling | 25,378 synthesized | `route_slice_06` |
| engine own cells | 22,000 ceiling | 18,425 synthesized (17,054 logic cells), 23,089 placed | `route_engine_08` |
| slice utilization, plan's formula | 53% routed | 52.7% | `route_slice_03` |
| slice outline | 1.5:1 | 150.228 x 100.98 um (1.49:1) | `route_slice_06` |
| engine outline | about 700 x 215 um | 700 x 222 um | `route_engine_08` |
| skew across all slice registers | at most 100 ps | 93.5 ps at SS, 59.5 ps at FF | flat timing of `route_slice_04` and `route_engine_08` |
| flat timing, both levels | no miss at SS and FF, `func` and `shift` | setup +2.1 ps at SS `func`, hold +4.2 ps at FF (into the slices) | flat timing of `route_slice_04` and `route_engine_08` |
| SLVT share | at most 25% per level | 0% at both levels (none offered to the flow) | `checks-slice`, `checks-engine` |
| routing layers | M6 slice, M7 engine | M2 to M6 slice, M2 to M7 engine, passed `routing` | `route_slice_06`, `route_engine_08` |
| mutants caught | 26 of 30, 14 of 20 | engine 29 of 30 and 20 of 20, slice 28 of 30 and 17 of 20 (default draw) | `mutants_01`; again in `route_engine_08` and `route_slice_06` |
| coverage | 90% lines and branches | engine 100% and 99.4%, slice 100% and 100% | sign-off `coverage` |
| SRAM power | about 5 mW each | 3.25 to 3.30 mW from Liberty and 1.75 mW added | `route_slice_04` |
| slice power, virus | | 40.23 mW | `route_slice_06` |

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
| `make ci` | the test command (14 minutes on a clean clone of commit f533ba0 with 8 threads, beside a routing run): bench, mutants and coverage of both levels, the four-state reset simulation, the slice through placement with its floorplan and placement checks and their planted faults, and early sign-off of the placed slice and of the engine's netlist |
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

No check of sign-off fails, so `signoff/pending` is empty. Still open:

- One `make signoff` from an empty `build/` has not yet given both levels' results together. The first such run
  (`route_slice_06`, `route_engine_09`) passed the slice's sign-off and checks, but the engine's scan chain 17 then
  ended 443 um from its output and missed setup by 116 ps after global routing; the scan stitch was fixed and the
  run stopped. `route_engine_10` was rebuilt from placement on the same slice views and routed with 0 violations;
  its ECO stage (209 hold buffers, 9 slew buffers, 26 resized cells) stopped on a pin without access point
  (DRT-1231), and the retry that the ECO now makes routed the whole design again and ended at 208 violations,
  173 of them west of x 100 um. The engine of the present design therefore has no GDS and no sign-off; the
  engine row of `runs/signoff.csv` is `route_engine_08`'s. No `signoff run --release` yet, so no release 1.0.
- Engine power-virus hot spots: the worst points of both rails (1.310% VDD, 1.413% VSS in
  `route_engine_08`) are the points where sign-off's analysis feeds each north slice's 40 mW into the engine's grid,
  over the slices' centres; no cell of the engine's own lies in any region above 80% of the worst. In
  `route_engine_08` those points of the north slices dropped 7.5 to 9.9 mV and those of the south slices 3.8 to
  6.8 mV on either rail; the cause of the difference was not traced. No grid change has been tried for them: the drop is within the
  engine's 1.9%, and a change to the M8 and M9 straps rebuilds the engine from its floorplan.
- The ECO's hold repair with its 15 ps margin added 209 hold buffers in `route_engine_10` (22 in
  `route_engine_08`), since the tree of this placement left hold at +6.8 ps before repair; that margin and the
  ECO's whole-design retry are the leads for the engine's next run.
- The engine's hand-off views are checked against sign-off at the slow corner only (`make handoff-readback`).
