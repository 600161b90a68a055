# Congaree-TRG

Congaree-TRG is one slice of a Level-1 trigger ASIC for a drift chamber. It takes the hit streams of one azimuthal sector in five super layers, finds track segments with 80 state machines and neighbour suppression, resolves each new segment's drift side from a table, builds a track candidate around a seed segment in the innermost super layer and fits it with an INT8 perceptron (15 inputs, 32 hidden neurons, 2 outputs, five expert weight sets). The result is a 64-bit track word. The block is flat, named `congaree_trg`, on sky130hd with seven SRAM macros, at 79.5 MHz.

![Routed layout, met2 and met3](runs/routed.png)

The function is given in doc/ (Congaree-TRG specification, Congaree-TRG interface, integration notes, design review, verification, flow reference). The RTL is frozen at commit 20974dd. **The block is not signed off.** The latest run of the flow fails sign-off on one antenna net, and the latest database that sign-off passed misses the SRAM clock lead (signoff/pending).

`make signoff` builds one database, the flow's own from the RTL to GDS, and signs it off. The clock fixes run in the clock-tree stage (gates levelled on the port registers, a twin buffer beside each far flip-flop and each flip-flop hung on a trunk net, SRAM clock feeds chosen after those edits by timing the best candidates), the scan ports get their buffers at stitching, a buffer stands beside every SRAM input and read-data pin, and the repair after antenna repair runs at the start of detailed routing, after the SRAM clock leads have been trimmed on the global routes. Each of placement, clock tree and global route has a setup margin (doc/flow.rst, runs/closure.rst).

Run `trial6` (flow of commit dbc55fd, from run `trial5`'s clock-tree database) is the latest run of the flow to GDS. Renamed to results `base` and signed off with `signoff run signoff/congaree_trg.toml --record` (runs/signoff.csv, runs/worst_paths_trial6.txt), it meets setup (+0.005 ns at ss) and hold (+0.063 ns at ff), and DRC, LVS and the other checks, but one net breaks the antenna rule (`hold_wdata[12]`, ratio 1,531 against 400), so the verdict is not a pass. It meets the SRAM clock lead (0.457 ns at ss against 0.5) for the first time on a routed database. The RC fit (178 of 200 within 5%) and the global-route stage margin (0.079 ns optimistic) still fail.

Run `trial4` (flow of commit a42cf50) is the latest database that sign-off passed (SIGNOFF PASS, 29 checks, setup +0.020 ns), but its SRAM clock lead is 0.577 ns. The integration notes take its figures. One `make signoff` from a clean clone of commit 942be65 with an empty build folder ran end to end and repeated run `trial5` figure for figure (SIGNOFF FAIL on one setup endpoint at -0.004 ns, the cause of the global-route margin raised in dbc55fd). No clean `make signoff` of commit dbc55fd has been run.

## Targets and results

Figures come from run `trial6` (flow of commit dbc55fd, RTL of commit 20974dd) unless another source is named. Every figure that involves an SRAM macro rests on typical-only models and is an estimate.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 12.578 ns (79.5 MHz) at ss_100C_1v60 | setup WNS +0.005 ns (estimate) | `signoff run`, check slack |
| Hold | met at ff_n40C_1v95 | +0.063 ns at ff; met at every corner in both modes | `signoff run`, check slack |
| Latency | at most 50 cycles, fixed | 49 cycles for every track word | testbench run `workload` |
| Track interval | at most 40 cycles | 40 cycles under sustained load | testbench run `workload` |
| Cells | about 37,000 (estimate); planned 52,000 at 16 lanes, at most 74,000 | 52,195 after synthesis | `make synth` |
| Outline | width 1.3 times height, 46% starting utilization | 2339.48 x 1799.60 um, ratio 1.3000, 46% | `make floorplan` |
| Routing layers | signals met1 to met4, grid on met4 and met5 | 0 routing violations, met5 free of signals | `signoff run`, check routing |
| Antenna | no net over the kit's ratio | one net over it, `hold_wdata[12]` at 1,531 against 400 (fails, signoff/pending); none on run `trial4` | `signoff run`, check antenna |
| DRC and LVS | no violation, every pin and port on its net | 0 DRC violations, LVS clean with the SRAMs as black boxes | `signoff run`, checks drc and lvs |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.047% (0.84 mV), passed (estimate) | `signoff run`, check ir |
| Clock skew at the ports | 0.5 ns at most | 0.417 ns; clock-pin slew within 150 ps at tt on every pin | `signoff run`, check clocks |
| Coverage | 90% of lines and branches | passed | `signoff run`, check coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 20 of 20 caught; the survivor, a flag bit set during a clear that reaches no output, is argued in the verification summary | `signoff run`, check mutants |
| Scan chains | eight, chain 7 on `reg_clk` alone | 833, 833, 833, 832, 833, 833, 832 and 88 flip-flops, each shifted through on the final database | `make scan-flush` |
| SRAM clock lead | at most 0.5 ns at ss and ff | 0.457 ns at ss (LR table 3 port 1), 0.111 ns at ff (passes); 0.577 ns at ss on run `trial4` | `make check-sram-clock` on the final database |
| RC correlation | 200 worst setup paths within 5% at global route | 178 within 5%, worst +7.11%, mean 2.95% (fails) | `make rc-fit` |
| Stage margins | within 0.25 ns of sign-off, never optimistic | with margins 0.30, 0.60 and 0.15 ns: placement 0.027 ns and clock tree 0.005 ns below sign-off (pass), global route 0.079 ns above (optimistic, fails) | `make stage-margins` |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, each read back | 14 views, each read back (VIEW PASS) | `make views` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on run `trial6`: 28 checks passed, antenna failed on one net (signoff/pending); SIGNOFF PASS on run `trial4` (29 checks) | `signoff run` |
| Release 1.0 | `signoff run --release` passes | not made; `signoff run --release` on run `trial6`: SIGNOFF FAIL, 29 passed, antenna failed | `signoff run --release` |

The cell count depends on the mapping. Synthesis maps for delay with many small cells (0.376 mm2 of standard cells, close to the plan's 0.40 mm2), and `LANES` stays at 16 because fewer lanes cannot meet the latency and the interval.

## Tools

The project needs the installed sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`). Python scripts need only the standard library.

## Test

```
make ci
```

This runs the function checks (`signoff run signoff/congaree_trg.toml --only lock,design,bench,coverage,mutants`), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the four-state reset check and the scan shift simulation, each own check also on its failing input. `.ci/run` calls it on a clean checkout, in about 30 minutes on eight threads. The flow runs at seven threads (`FLOW_CORES`), which a rebuild must keep to repeat a run exactly.

## Sign-off and hand-off

| Target | What it does |
| --- | --- |
| `make signoff` | flow to GDS, `signoff run signoff/congaree_trg.toml` in both modes at ss, tt and ff, then the project's own checks on the final database |
| `make eco` | repair on the extracted routed database, the changed nets routed again, then fill and GDS, as results `eco`; its detailed route does not converge, so it is not part of `make signoff` (signoff/pending) |
| `make clock-report` | insertion delay and skew of each clock at ss, after the tree or on a routed database |
| `make views` | SPEF and a timing model per corner, each in a session of its own, LEF abstract, netlists with and without supply pins, SDC per mode with the port budgets resolved, and GDS, in build/views, each read back by the tool that uses it |
| `make integration-figures` | the figures of the integration notes from the views, the final database and the sign-off report |
| `make check-sram-clock` | SRAM clock pins against the flip-flops capturing their read data, at ss and ff |
| `make scan-flush` | scan shift through every chain in Icarus |
| `make four-state` | no unknown output or control state after reset, in Icarus, on the RTL and the synthesized netlist |
| `make rc-fit` | per-layer RC for met1 to met4 fitted to this block's extraction, and the 200-path comparison at global route |
| `make stage-margins` | setup WNS after placement, clock tree and global route against sign-off's |

Each own check has a target ending in `-fails` that runs it on a bad input, where it must fail (`make check-driven-fails` shows the repair stage's stop on a net without a driver). Release 1.0 has not been made: `signoff run signoff/congaree_trg.toml --release` on run `trial6` gave SIGNOFF FAIL (29 passed, antenna failed), and items stay open (signoff/pending).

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
