# Congaree-TRG

Congaree-TRG is one slice of a Level-1 trigger ASIC for a drift chamber. It takes the hit streams of one azimuthal sector in five super layers, finds track segments with 80 state machines and neighbour suppression, resolves each new segment's drift side from a table, builds a track candidate around a seed segment in the innermost super layer and fits it with an INT8 perceptron (15 inputs, 32 hidden neurons, 2 outputs, five expert weight sets). The result is a 64-bit track word. The block is flat, named `congaree_trg`, on sky130hd with seven SRAM macros, at 79.5 MHz.

![Routed layout of run trial9 after make eco: SRAM outlines, met2, met3 and the met4 and met5 straps (make picture)](runs/routed.png)

The function is given in doc/ (Congaree-TRG specification, Congaree-TRG interface, integration notes, design review, verification, flow reference). The RTL is frozen at commit 20974dd.

**The database that `make signoff` signs off is run `trial9`'s, after the repair on the routed database** (global-route stage margin 0.30 ns, flow of commit c125420): `signoff run signoff/congaree_trg.toml --record` on it gave SIGNOFF PASS with 29 checks, setup +0.043 ns at ss and hold +0.051 ns at ff (runs/signoff_trial9.txt, runs/signoff.csv, runs/worst_paths_trial9.txt). **Release 1.1 is commit edd13c7** with this database: `signoff run signoff/congaree_trg.toml --release` on it gave SIGNOFF PASS with 30 checks, record and goals included (runs/signoff_release_1_1.txt, runs/closure.rst, section Release 1.1). It takes the place of release 1.0 (commit 6c6dbd4, run `trial7`, runs/signoff_release.txt) for hand-off.

**The block is not signed off against all of the project's own closure targets.** `signoff` passes it, and the stage margins and every other own check pass on run `trial9`, but the RC fit still fails after three attempts (169 of 200 within 5%), and the repair on the routed database has no converging answer yet where its router finds no access to a pin that the flow had routed (DRT-1231, cause not known; signoff/pending). `signoff` judges neither.

`make signoff` builds one database from the RTL to GDS, repairs it on its extracted parasitics (`make eco`, results `eco`) and signs that off. The clock fixes run in the clock-tree stage (gates levelled on the port registers, a twin buffer beside each far flip-flop and each flip-flop hung on a trunk net, SRAM clock feeds chosen after those edits by timing the best candidates), the scan ports get their buffers at stitching, a buffer stands beside every SRAM input and read-data pin, and the repair after antenna repair runs at the start of detailed routing, after the SRAM clock leads have been trimmed on the global routes. Each of placement, clock tree and global route has a setup margin (doc/flow.rst, runs/closure.rst).

Run `trial9` was one `make signoff` from a fresh clone of commit 6677bfc, which raised the global-route margin from 0.15 to 0.30 ns, with an empty build folder and an empty HOME, at seven flow threads, in 1 h 56 min. The path that sign-off had found worst in runs `trial5` to `trial7` stood 0.16 to 0.23 ns above its routed slack at global route, above the old margin; with 0.30 ns the global-route repair worked on it, setup at sign-off rose from +0.007 to +0.043 ns, and the stage margins pass (placement 0.065 ns, clock tree 0.043 ns and global route 0.019 ns below sign-off). The repair on the routed database, run on it afterwards (`make eco` at commit c125420), found nothing to do and kept the routed wires. On the rebuilt release flow it resized one cell and routed two nets again to 0 violations (runs/closure.rst).

One `make signoff` from a fresh clone of commit c125420 (the flow with the repair stage), with an empty build folder and an empty HOME, ran in 2 h 04 min and repeated run `trial9` figure for figure. `signoff` passed 29 checks there and failed only `record`, because that commit still held run `trial7`'s recorded figures; of the own checks only the RC fit failed (runs/signoff_clean_c125420.txt).

One `make signoff` from a fresh clone of commit fec132b, with those figures on record, gave SIGNOFF PASS with 30 checks in both modes at every corner and the same figures; its own checks pass except the RC fit (runs/signoff_clean_fec132b.txt).

Run `trial8` took the floorplan fix of the global-route detours at the SRAMs' top edges through the flow (top edges 0.6 um above the 6.9 um gcell grid in place of 0.8 um). It removed the detours and gained 0.179 ns of setup at sign-off, but left the RC fit at 174 of 200 and failed sign-off on electrical, clock slew, routing and DRC checks (one met4 spacing), so it was not taken up (runs/closure.rst, Global-route detours at macro pins).

## Targets and results

Figures come from `signoff run --record` on run `trial9` after `make eco` (flow of commit c125420, RTL of commit 20974dd) and from the own checks of run `trial9`'s `make signoff` unless another source is named. Every figure that involves an SRAM macro rests on typical-only models and is an estimate.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 12.578 ns (79.5 MHz) at ss_100C_1v60 | setup WNS +0.043 ns (estimate) | `signoff run`, check slack |
| Hold | met at ff_n40C_1v95 | +0.051 ns at ff; met at every corner in both modes | `signoff run`, check slack |
| Latency | at most 50 cycles, fixed | 49 cycles for every track word | testbench run `workload` |
| Track interval | at most 40 cycles | 40 cycles under sustained load | testbench run `workload` |
| Cells | about 37,000 (estimate); planned 52,000 at 16 lanes, at most 74,000 | 52,195 after synthesis | `make synth` |
| Outline | width 1.3 times height, 46% starting utilization | 2339.48 x 1799.60 um, ratio 1.3000, 46% | `make floorplan` |
| Routing layers | signals met1 to met4, grid on met4 and met5 | 0 routing violations, met5 free of signals | `signoff run`, check routing |
| Antenna | no net over the kit's ratio | none (run `trial6` had one, fixed by the antenna margin, runs/closure.rst) | `signoff run`, check antenna |
| DRC and LVS | no violation, every pin and port on its net | 0 DRC violations, LVS clean with the SRAMs as black boxes | `signoff run`, checks drc and lvs |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.047% (0.84 mV), passed (estimate) | `signoff run`, check ir |
| Clock skew at the ports | 0.5 ns at most | 0.429 ns; clock-pin slew at most 128 ps at tt | `signoff run`, check clocks |
| Coverage | 90% of lines and branches | passed | `signoff run`, check coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 20 of 20 caught; the survivor, a flag bit set during a clear that reaches no output, is argued in the verification summary | `signoff run`, check mutants |
| Scan chains | eight, chain 7 on `reg_clk` alone | 833, 833, 833, 832, 833, 833, 832 and 88 flip-flops, each shifted through on the final database | `make scan-flush` |
| SRAM clock lead | at most 0.5 ns at ss and ff | 0.417 ns at ss (LR table 3), 0.090 ns at ff (passes) | `make check-sram-clock` on the final database |
| RC correlation | 200 worst setup paths within 5% at global route | 169 within 5%, worst +8.62%, mean 2.77% (fails; the misses start at SRAM read-data pins) | `make rc-fit` |
| Stage margins | within 0.25 ns of sign-off, never optimistic | with margins 0.30, 0.60 and 0.30 ns: placement 0.065 ns, clock tree 0.043 ns and global route 0.019 ns below sign-off (pass) | `make stage-margins` |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, each read back | 14 views, each read back (VIEW PASS) | `make views` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on run `trial9` after `make eco` (29 checks passed), recorded with `--record` (runs/signoff_trial9.txt) | `signoff run` |
| Release 1.0 | `signoff run --release` passes | SIGNOFF PASS with 30 checks (record and goals included) at commit 6c6dbd4: release 1.0 | `signoff run --release` |
| Release 1.1 | `signoff run --release` passes | SIGNOFF PASS with 30 checks (record and goals included) at commit edd13c7 on run `trial9` after `make eco`: release 1.1 | `signoff run --release` |

The cell count depends on the mapping. Synthesis maps for delay with many small cells (0.376 mm2 of standard cells, close to the plan's 0.40 mm2), and `LANES` stays at 16 because fewer lanes cannot meet the latency and the interval.

## Tools

The project needs the installed sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`). Python scripts need only the standard library.

## Test

```
make ci
```

This runs the function checks (`signoff run signoff/congaree_trg.toml --only lock,design,bench,coverage,mutants`), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the four-state reset check and the scan shift simulation, each own check also on its failing input. `.ci/run` calls it on a clean checkout. The function checks and the RTL's four-state check run beside the flow through placement, and the checks on the placed design then run side by side (`make -j 4` inside `make ci`); on a fresh clone it took 13 min 54 s on the 15-core build machine while two flow runs shared it, against about 19 minutes for the same steps one after another. The flow runs at seven threads (`FLOW_CORES`), which a rebuild must keep to repeat a run exactly.

## Sign-off and hand-off

| Target | What it does |
| --- | --- |
| `make signoff` | flow to the routed database, the repair on it (`make eco`), `signoff run signoff/congaree_trg.toml` in both modes at ss, tt and ff, then the project's own checks on the final database |
| `make eco` | repair on the extracted routed database, only the changed nets routed again (no route when none changed), then fill and GDS, as results `eco`, the database that `make signoff` signs off; where its router finds a pin without access (DRT-1231) it routes that pin's net again, which has not converged on a reset net (signoff/pending) |
| `make clock-report` | insertion delay and skew of each clock at ss, after the tree or on a routed database |
| `make views` | SPEF and a timing model per corner, each in a session of its own, LEF abstract, netlists with and without supply pins, SDC per mode with the port budgets resolved, and GDS, in build/views, each read back by the tool that uses it |
| `make integration-figures` | the figures of the integration notes from the views, the final database and the sign-off report |
| `make check-sram-clock` | SRAM clock pins against the flip-flops capturing their read data, at ss and ff |
| `make scan-flush` | scan shift through every chain in Icarus |
| `make four-state` | no unknown output or control state after reset, in Icarus, on the RTL and the synthesized netlist |
| `make picture` | the small layout picture runs/routed.png from the final GDS (flow/layout_picture.py, KLayout's Python module) |
| `make rc-fit` | per-layer RC for met1 to met4 fitted to this block's extraction, and the 200-path comparison at global route |
| `make stage-margins` | setup WNS after placement, clock tree and global route against sign-off's |

Each own check has a target ending in `-fails` that runs it on a bad input, where it must fail (`make check-driven-fails` shows the repair stage's stop on a net without a driver). Release 1.1 is commit edd13c7: `signoff run signoff/congaree_trg.toml --release` passed there on run `trial9`'s database after `make eco`; release 1.0 was commit 6c6dbd4 on run `trial7`. The project's own items in signoff/pending stay open.

## Layout

| Path | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, twelve runs |
| model/ | reference model and the generator of tests/cases/ |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up generator, floorplan, grid, scan, clock tree, routing, ECO, view, integration and correlation scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review, verification, flow reference |
| runs/ | run table, run records, layout pictures, sign-off figures (signoff.csv), excerpts of the final run's reports |

## Open items

Open items with their figures stand in signoff/pending.
