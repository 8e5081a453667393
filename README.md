# Sunrose-ACL rule-match engine

Sunrose-ACL is the rule-match engine of a firewall processor: a bit-serial range-matching packet classifier that
holds 2,048 five-tuple rules in eight slice partitions of four fakeram7_64x256 SRAMs each (32 macros), looks up
three keys per 56-cycle pass and returns the highest-priority matching rule for each key. It is implemented in ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks. The specification is in `doc/`.

![Routed engine with ECO 1, supply layers above M7 hidden (run eco1_route_01)](runs/img/engine_eco1_small.png)

## Status

Release 1.2, which adds the rule-table lock as ECO 1 on release 1.1's routed engine, is in progress and not signed
off: the ECO is routed and its sign-off passes 29 checks, `frozen` among them, but misses the goal on rerouted nets
(232 against at most 220), a miss listed in `signoff/pending`, and fails `record` until a `--record` run writes the
ECO's row (run `eco1_route_01`, section Release 1.2 below). Release 1.1 is the signed-off release.

Release 1.1 is cut at commit 9144d05 and supersedes release 1.0 (commit 50127e5). It carries the engine's M7 straps
over the slices at twice the core's density (commit ac0096b), against the power-virus hot spots that release
1.0 left at the slices' feed points, and the route ECO's second round (commit 13fec71). One `make signoff` from a
clean checkout of commit a179ee3 with an empty `build/` (4 h 28 min at 8 threads) gave SIGNOFF PASS at both levels,
the slice as run `route_slice_09` (28 checks) and the engine as run `route_engine_15` (29 checks), and 21 of the 22
steps of the project's own checks passed. The one that failed, the hand-off read-back, was a fault of the hand-off
views, which were written with an ideal edge at the clock ports: commit 9144d05 writes them with the driver's edge,
and on the same build the read-back then passed at all three corners (output setup within 2.13 ps of sign-off at SS,
10.42 ps before). `signoff run --release` passed at both levels (slice 29 checks, engine 30). A second `make
signoff` from an empty `build/`, on commit 74b8ea8 (the same code as 9144d05), passed all 22 steps, the read-back
among them, with the same sign-off figures (runs `route_slice_10` and `route_engine_16`, 4 h 23 min), and `signoff run
--release` passed again on its build. `runs/signoff.csv` holds both levels' rows from the first run (the second wrote the same),
and `signoff/pending` has no row of release 1.1. The engine's worst drop fell from 9.89 to 7.88 mV on VSS (1.412%
to 1.125%) and from 9.17 to 7.63 mV on VDD (1.310% to 1.090%). What is still open is listed under Open below.

The targets against the measured results are given in the following table. Each figure names the run that made it
(records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` period, `func`, slice | 1.0 ns | setup +74.4 ps, hold +9.2 ps over SS, TT and FF | `route_slice_09` (release 1.1) |
| `clk` period, `func`, engine | 1.0 ns | setup +21.27 ps at SS, hold +15.17 ps at FF | `route_engine_15` (release 1.1) |
| both clocks in `shift` | 10 ns | slice setup +4.67 ns; engine setup +773.6 ps at SS | `route_slice_09`, `route_engine_15` |
| throughput, `FIGURE lookups_per_us` | at least 35.7 | 53.571 (3 keys per pass) | `bench_01`, every sign-off run |
| latency, `FIGURE latency_cycles` | at most 70 | 68 | `bench_01`, every sign-off run |
| static IR drop, slice | 0.5% | 0.243% VDD, 0.248% VSS | `route_slice_09` |
| static IR drop, engine | 1.9% | 1.090% VDD (7.63 mV), 1.125% VSS (7.88 mV), with the slices' power at 40.23 mW each; 1.310% and 1.412% in release 1.0 | `route_engine_15` |
| combined drop at the worst slice | 3% at 1.25 times virus power | (1.125% + 0.248%) x 1.25 = 1.72% on VSS, 1.67% on VDD | `route_engine_15`, `route_slice_09` |
| slice cells | 48,000 ceiling | 25,378 synthesized | `route_slice_09` |
| engine own cells | 22,000 ceiling | 18,425 synthesized (17,054 logic cells), 24,083 placed | `route_engine_15` |
| slice utilization, plan's formula | 53% routed | 52.7% | `route_slice_03` |
| slice outline | 1.5:1 | 150.228 x 100.98 um (1.49:1) | `route_slice_09` |
| engine outline | about 700 x 215 um | 700 x 222 um | `route_engine_15` |
| skew across all slice registers | at most 100 ps | 93.4 ps at SS, 58.8 ps at FF | flat timing of the release run |
| flat timing, both levels | no miss at SS and FF, `func` and `shift` | setup +7.7 ps at SS `func`, hold +5.9 ps at FF (+10.3 ps into the slices) | flat timing of the release run |
| SLVT share | at most 25% per level | 0% at both levels (none offered to the flow) | `checks-slice`, `checks-engine` |
| routing layers | M6 slice, M7 engine | M2 to M6 slice, M2 to M7 engine, passed `routing` | `route_slice_09`, `route_engine_15` |
| mutants caught | 26 of 30, 14 of 20 | engine 29 of 30 and 20 of 20, slice 28 of 30 and 17 of 20 (default draw) | `mutants_01`; again in the release run |
| coverage | 90% lines and branches | engine 100% and 99.4%, slice 100% and 100% | sign-off `coverage` |
| hand-off views against sign-off | within 10 ps | output setup within 2.13 ps at SS, 4.32 ps at TT, 3.95 ps at FF | read-back on the release build, commit 9144d05; again in the `make signoff` of commit 74b8ea8 (`route_engine_16`), equal figures |
| SRAM power | about 5 mW each | 3.25 to 3.30 mW from Liberty and 1.75 mW added | `route_slice_04` |
| slice power, virus | | 40.23 mW | `route_slice_09` |
| engine power, virus, slices included | | 327.45 mW | `route_engine_15` |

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
| `make ci` | the test command (on commit f2959a9, 14 minutes at 8 threads; with ECO 1 at commit ca3340e, 44 minutes at 8 threads and 47 minutes at 14, each beside a 14-thread routing run and a sign-off run; it defaults to 14 threads, and its time on an idle machine has not been measured): bench, mutants and coverage of both levels and of the ECO's configuration on the patched copy, the four-state reset simulations of the frozen and the patched RTL, the slice through placement with its floorplan and placement checks and their planted faults, and early sign-off of the placed slice and of the engine's netlist |
| `make signoff` | release 1.1 from a clean checkout to GDS, ECO 1 applied to a copy of the sources and routed on release 1.1's engine, `signoff run` on the slice and on the ECO'd engine, and the project's own checks, those of the engine on the ECO'd engine: floorplan checks, bump feed points, scan flush, IR maps and hot spots, flat timing, four-state reset of the frozen and the patched RTL, hand-off views and their read-back, and the planted faults of the floorplan checks, scan flush, hot spots, reset simulations and read-back. Release 1.1's own engine sign-off is not in this run: `make signoff-engine` runs it on the same build. Independent steps run side by side at pinned thread counts: the slice flow at 8, the engine flow and the ECO's routing at 14, and sign-off at 1 (slice, beside the engine flow) and 12 (ECO), and `build/signoff-run/steps.txt` lists each step's verdict and wall time; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from its sign-off runs |
| `make signoff-slice`, `make signoff-engine`, `make signoff-eco` | `signoff run` of the routed slice, of release 1.1's engine and of the ECO'd engine, each on its own and on what the flow left in `build/flow`, passing only on SIGNOFF PASS; `SIGNOFF_JOBS` (default 8) and `SIGNOFF_FLAGS` are passed on |
| `make checks-eco` | the engine's checks, scan flush of the netlist that the ECO's sign-off judged, IR maps, flat timing, the patched RTL's four-state reset, and the hand-off views with their read-back, on the ECO'd engine; each engine check target takes `ENGINE_FINAL` (the folder of the engine's `6_final` files) and `ENGINE_SIGNOFF` (its sign-off run) for this, and they default to release 1.1's engine |
| `make slice-final`, `make slice-views` | the slice to GDS, then its timing views (one corner a session) and abstract |
| `make engine-final` | the engine to GDS on the slice's views, with the timing ECO stage on the routed database (`engine_route_eco.tcl`, a second round on the first round's routed database since commit 13fec71) before the finish stage |
| `make checks-slice`, `make checks-engine`, `make checks-negative` | the project's floorplan, utilization, keep-out, channel, pin-side, orientation and SLVT checks, and their planted faults |
| `make scan-flush-slice`, `make scan-flush-engine`, `make scan-flush-negative` | a pattern shifted through every scan chain of a netlist, and the same on a broken chain |
| `make reset-fourstate`, `make reset-fourstate-negative` | four-state Icarus simulation of the reset, and the same with one reset removed |
| `make flat-timing` | both levels' final netlists and parasitics timed together at SS and FF in both modes, with the skew across all slice registers |
| `make coverage` | sign-off's coverage check at both levels |
| `make images` | layout pictures of the routed levels into `runs/img/` |
| `python3 model/acl_model.py --seed 1 --out tests/cases` | regenerates the bench's vectors from the reference model |

CI starts from `.ci/run`, which installs the distribution packages that it uses and runs `make ci` with its temporary
files, and its home when none is set, inside the checkout. The simulations run on 11 of its 14 threads and the flow on the other 3.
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

## Release 1.1

- Commit: 9144d05 (the flow and the hand-off scripts); records and documents of the release follow it. Record:
  `runs/release_1_1.rst`. It supersedes release 1.0 (commit 50127e5, record `runs/release_1_0.rst`).
- Signed off: `acl_slice` and `acl_engine`, SIGNOFF PASS from one `make signoff` on a clean checkout of commit
  a179ee3 with an empty `build/` (runs `route_slice_09` and `route_engine_15`, 21:03 to 01:32 UTC, 16,097 s at 8
  threads). 21 of its 22 project checks passed; the hand-off read-back failed there (output setup of `apb_prdata[4]`
  and `[9]` 10.42 and 10.14 ps from sign-off), and on the same build with commit 9144d05, which changes only the
  hand-off scripts, `make handoff`, `make handoff-readback` (now at SS, TT and FF) and
  `make handoff-readback-negative` passed. `signoff run --release` passed at both levels on that build (slice 29 checks, engine 30).
- One `make signoff` with the mended read-back: `SIGNOFF_FLAGS=--record make signoff` in a fresh clone of commit
  74b8ea8 with an empty `build/`, 02:51 to 07:14 UTC (15,809 s at 8 threads): all 22 steps passed, SIGNOFF PASS at
  both levels with the first run's figures (runs `route_slice_10` and `route_engine_16`), the read-back at SS, TT and
  FF among them. `signoff run --release` on that build: slice 29 checks, engine 30, both SIGNOFF PASS.
- Open: `signoff/pending` has no row of release 1.1 (its one row is ECO 1's, section Release 1.2). Outside
  sign-off, the items under Open below.
- Rebuild: `SIGNOFF_FLAGS=--record make signoff` in a clean checkout (give `build/` a fresh folder); `make handoff`
  then writes the hand-off views, which `make signoff` also writes and reads back.
- Targets: the table above, from the release run.

## Release 1.2 (in progress)

Release 1.2 adds a rule-table lock, so that software can close the rule table after boot: LOCK at offset 0x30,
whose bit LOCKED refuses every later write to the staging registers and to COMMIT (with `apb_pslverr` = 1) until
`presetn` (interface document, sections 4.5, 4.6, 5.2 and 5.3). It is made as ECO 1 on release 1.1's routed engine,
so release 1.1's RTL, bench, cases, constraints and flow scripts stay as they are and `make engine-final` still
rebuilds release 1.1:

- `eco/lock_rtl.patch`, `eco/lock_bench.patch` and `eco/lock_reset.patch` hold the RTL, model, bench, case and
  reset-bench change, which `make eco-source` applies to a copy in `build/eco1/src`; every ECO step reads that copy.
- `make eco-synth` synthesizes the patched RTL with the engine's settings (flow variant `eco1`), `make eco-cone`
  extracts the fan-in cones of the three registers that the change alters or adds (`eco/lock_cone.py`), and
  `make eco-route` copies them into release 1.1's routed engine (`eco/lock_eco.tcl`): 50 gates and the lock
  flip-flop, placed in free sites near the APB registers without moving a start cell, the flip-flop spliced into
  scan chain 18 and clocked from the nearest ungated `pclk` leaf, the 21 dead gates removed, then the touched nets
  routed again. The base has no spare cells, so this is an all-layer ECO. `make eco-final` runs the flow's finish
  stage and GDS merge on the result.
- `signoff/acl_engine_eco1.toml` is the ECO's sign-off configuration: the same locked limits, the patched copy's
  RTL and bench (`designs/acl_engine_eco1.json`), `files.synth` set to the resynthesized patched RTL, a `[frozen]`
  table against release 1.1's routed engine (ports, pins, pin order, outline, placement and clock tree, with the
  removed gates and the new sink listed), and goals on the cells added, removed and moved and the nets rerouted.

What has run: the bench on the patched copy with mutants at three draws (29 of 30 and 20, 18 and 19 of 20) and
coverage (100% of lines, 99.4% of branches), the four-state reset with the new register and its planted fault, and
CI. Run `eco1_route_01` (record `runs/eco1_route_01.rst`) made the ECO on a rebuild of release 1.1's routed engine
(commit f2959a9, engine at 14 threads; its own sign-off passed, 30 checks, equal to release 1.1's record), routed it in detail (two attempts, the first stopped by an access point
on an untouched net; 0 violations, 118 min at 14 threads), ran the finish stage and GDS, and signed it off at 12
jobs (56 min):

- `signoff run signoff/acl_engine_eco1.toml`: 29 checks passed, `frozen`, `equiv` and `rtl` among them, but
  SIGNOFF FAIL on two: `goals`, where 232 nets were rerouted against the goal of at most 220 set before the run
  (detailed routing's repairs rerouted 123 nets of the base beside the ECO's 109), and `record`, since
  `runs/signoff.csv` has no row for the ECO's configuration until a `--record` run writes one.
- The goal on rerouted nets stays at 220 and its miss is listed in `signoff/pending`
  (`acl_engine_eco1:goals:nets_rerouted`, 232 against 220). A run of the ECO's configuration that fails only there
  ends SIGNOFF OPEN, which is not a sign-off, and `make signoff-eco` and `make signoff` fail on it.
- `[frozen]`: 51 cells added, 21 removed, 0 moved, 0 resized; ports, pins, pin order, outline, placement and clock
  tree unchanged beyond the listed 21 gates and the new sink.
- Setup +19.94 ps at SS (release 1.1 +21.27 ps), hold +7.21 ps at FF (+15.17 ps; the new worst is the lock
  flip-flop's own scan link), IR 1.090% VDD and 1.125% VSS, power 327.45 mW, cell area 3,411.95 um2 (3,409.43).
- `make checks-eco`: floorplan checks, scan flush (19 chains, 57,797 flip-flops, chain 18 at 260), IR maps and
  hot spots, flat timing at SS and FF in both modes (setup +7.2 ps, hold +5.9 ps), four-state reset and hand-off
  views with their read-back at SS, TT and FF all passed, and every planted fault failed.

Release 1.2 has no `make signoff` run on this machine and is not signed off.

- Rebuild release 1.1: `make engine-final` (and `make signoff-slice`, `make signoff-engine`) in a clean checkout.
- Rebuild release 1.2: `SIGNOFF_FLAGS=--record make signoff`, which rebuilds release 1.1, applies ECO 1 and signs
  off the slice and the ECO'd engine, with the project's checks and the hand-off views on the ECO'd engine.
  Release 1.1's own engine sign-off is `make signoff-engine` on the same build. Its duration has not been
  measured as one run. From this machine's runs (15 cores): slice flow about 1 h 40 min at 8 threads, engine flow
  about 4 h at 14 (beside other work), ECO routing 2 h and finish 9 min at 14, ECO sign-off 56 min at 12; in
  sequence about 8.5 to 9 hours, which is more than a session.

## Open

No check of release 1.1's sign-off fails, so `signoff/pending` has no row of release 1.1. Release 1.2 is open as
described above: the ECO's sign-off misses the goal on rerouted nets (232 against at most 220, the one row of
`signoff/pending`) and fails `record` until a `--record` run, and its `make signoff` has not run on this machine
and, from the stages' measured times, does not fit in a session here. Further:

- The goal on rerouted nets is not met. The ECO routes 109 nets again, and detailed routing's repair passes
  (1,047 violations left after the first pass of the second attempt in `eco1_route_01`) reroute 123 nets of the
  base beside them; which violations drew in which base nets was not traced. Meeting the goal needs a change to the
  ECO's placement or routing that leaves fewer violations to repair; none has been made, and judging one needs a
  rebuild of release 1.1's engine and the ECO's routing, about 7 h 40 min of this machine's runs (slice and engine
  flows and the ECO's routing), more than a session.
- The ECO's bench runs took 64 to 76 s together on a loaded machine, against sign-off's guide of 40 s (release
  1.1's bench took 63 s in the same conditions, 22.7 to 36.7 s in its record); sign-off notes it and passes.
- `eco/lock_eco.tcl` repeats the access-point retry loop of `flow/scripts/engine_route_eco.tcl`, and
  `scripts/layout_picture.tcl` the opening of `flow/scripts/save_layout.tcl`, since release 1.1's flow scripts stay
  as they are.
- The ECO's filler fill (`eco/lock_eco.tcl`, which fills only the row spans that the ECO freed, since the flow's
  `filler_placement` places over the start's filler) has not been seen to fail on a bad input.
- The ECO's hold is +7.21 ps at FF on its own scan link, below the flow's 15 ps margin; no hold buffer was added.
- The ECO's routing cost 1.33 ps of setup on a spine path and 1,822 um of wire against its start, whose own
  sign-off (`make signoff-engine`, SIGNOFF PASS, 30 checks, `record` 17 of 17) equals release 1.1's record; which
  of the 123 base nets that detailed routing rerouted gives them was not traced.

- Engine power-virus hot spots. Sign-off feeds each slice's 40 mW into the engine's grid at the middle of each of
  the slice's M6 supply pins, and in release 1.0 (`route_engine_12`) 57 to 82% of it went up the two M7 straps
  nearest the slice's middle, for a worst of 1.310% VDD and 1.412% VSS. M7 straps over the slices at twice the
  density (commit ac0096b) brought the worst to 1.090% VDD and 1.125% VSS in release 1.1 (`route_engine_15`;
  99th percentile 0.381% and 0.331% in `route_engine_13`, against 0.483% and 0.406%). The four north slices' points
  remain the worst (6.7 to 7.9 mV, against 3.3 to 4.4 mV in the south), since their middles fall between the bump
  columns' footprints; moving them under bump columns is a floorplan change that was not made.
- The route ECO's first round timed its changed nets 26 ps better than their routed wire in `route_engine_13` and
  `route_engine_15` (its repair warns `EST-0027`, wire load models in place of estimated parasitics); the second
  round catches what that leaves below zero, and the estimate itself was not mended. The second round counted none
  of its 10 nets as having had a wire: a probe session (record `runs/release_1_1.rst`) found that its VT swaps and
  hold buffers take the wires off the nets they change, where the first round's left them on; why the two input
  databases differ there was not traced (routing and lvs passed).
- Hold repair at global routing inserted 1,000 buffers in `route_engine_13` and `route_engine_15` against 513 in
  release 1.0. In `route_engine_15`, 86 of them lifted every endpoint above zero (worst -26.5 ps before) and the
  other 914 lifted endpoints to the flow's 15 ps margin (34 of the 36 endpoints that the repair's progress table
  names are the key queue's `pass_keys` and `pass_tags` registers); what moved those registers' hold since release
  1.0 was not traced. The ECO's 15 ps hold margin added 44 buffers in the first round and 2 in the second; the
  engine holds +15.17 ps at FF in sign-off and +5.9 ps in flat timing.
- The slice's timing views, which the engine's flow and sign-off read, are written with an ideal edge at the slice's
  `clk` pin, as the engine's views were before commit 9144d05; flat timing of both levels checks across that
  boundary.
