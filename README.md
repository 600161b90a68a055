# Congaree-TRG

Congaree-TRG is one slice of a Level-1 trigger ASIC for a drift chamber. It takes the hit streams of one azimuthal sector in five super layers, finds track segments with 80 state machines and neighbour suppression, resolves each new segment's drift side from a table, builds a track candidate around a seed segment in the innermost super layer and fits it with an INT8 perceptron (15 inputs, 32 hidden neurons, 2 outputs, five expert weight sets). The result is a 64-bit track word, whose bit 43 flags a saturated output. The block is flat, named `congaree_trg`, on sky130hd with seven SRAM macros, at 79.5 MHz.

![Routed layout of release 1.2: SRAM outlines, met2, met3 and the met4 and met5 straps (make picture)](runs/routed.png)

The function is given in doc/ (Congaree-TRG specification, Congaree-TRG interface, integration notes, design review, verification, flow reference).

## Current release

**Release 1.2 is commit cf4c062.** It is the release 1.1 database with the saturation flag added as an ECO. Release 1.1 (commit edd13c7) is run `trial9` after the repair on the routed database (`make eco`), built from the RTL frozen at commit 20974dd; the chip team has placed and timed against it. Release 1.2 changes track word bit 43 from 0 to the saturation flag and nothing else at the ports: latency, interval and every other field stay as they were.

The ECO (`make eco-flag`, runs/eco_flag.rst) copies the fan-in cone of the new register from the synthesis of the patched RTL into the routed database: 23 gates, a buffer beside each of the 15 register outputs that feed them, the register, an output buffer like its neighbours', a delay cell on its scan link and one antenna diode, in place of the tie that held the bit low (42 cells added, one removed, none moved or resized). Only the new and changed connections were routed. 40 new nets were routed whole, the port net and one scan link that changed pins were routed again, and the clock leaf, the reset, the scan enable and the 15 register outputs that feed the cone each kept their wires and gained one branch. Every other net kept its wires (99.9994% of the signal wire).

`signoff run signoff/congaree_trg_eco.toml --release` on the ECO database at that commit gave SIGNOFF PASS with 32 checks, record and goals included (runs/signoff_release_1_2.txt), with `frozen` against the release 1.1 database and `equiv` against the synthesis of the patched RTL among its checks. In a fresh clone with an empty build folder, `make eco` rebuilt release 1.1's database bit for bit (SHA-1 24adc868), and `make signoff` then gave SIGNOFF PASS for both configurations there: 29 checks on the rebuilt release 1.1 database, whose figures repeat the recorded ones, and 31 on the ECO database (runs/signoff_clean_d75e70d.txt). In that clone `make eco-flag` ran at two of the ECO's commits before `make signoff`; one uninterrupted `make signoff` from an empty folder at the final commit has not been run.

Release 1.2's functional views were written with `test_mode` and `scan_en` free, as the flow times them, and not held at 0 as sign-off times `func`. Written that way, a timing model has a setup and a hold arc on both ports (seen when run r17a's database was written so), and the functional SDC holds neither, so a timing run with it includes the reset synchronizer's test leg from `rst_n` to the core flip-flops. The main line writes these views in the functional mode (`make views`, checked by `make views-mode`). Release 1.2's database has not been rebuilt here, so its views have not been written again.

## Main line

The main line carries release 1.2's function in rtl/, tb/ and model/: the saturation flag is part of the output stage's RTL, and the testbench equals release 1.2's. `make signoff` builds the whole block from rtl/ with the flow of flow/, and release 1.2's ECO files are kept in eco/ for its own commit. Release 1.3 (a clock tree designed from the placement of its sinks, the SRAM rows on the global-route grid, the fitted RC table from the floorplan on, release 1.1's frozen outline) is not signed off. Run r17a (runs/r17a.rst) rebuilt it from rtl/ in an empty build folder. Its repair on the routed database met DRT-1231 on a reset pin that no edit touched, routed the whole block again and stopped at filler placement (DPL-0033) without writing a database. The route stage's own final database (`make final`) was therefore judged with `signoff run signoff/congaree_trg.toml -D results=base`: SIGNOFF FAIL on two of the project's goals, clock network power (11.142 mW against 11.0) and total power (83.016 mW against 83.0), and on the record of release 1.2's figures, with the 29 other checks passed (setup +0.010 ns at ss, hold +0.073 ns at ff, no DRC, LVS or antenna violation). The own checks of `make signoff` on it failed on the SRAM clock lead (weight RAM 1 port 0, 0.592 ns at ss), the RC fit (189 of 200) and the stage margins (placement 0.066 ns optimistic). **The main line's stage-margin check failed in every full run (r15a, r15b, r17a).** Its views are written in the functional mode and read back (14 VIEW PASS), and the integration notes carry run r17a's figures. Until release 1.3 is recorded, the release figures below are release 1.2's, with run r17a's beside them.

Each release is rebuilt from its own commit, in a clone with an empty build folder:

| Release | Commit | Command |
| --- | --- | --- |
| 1.0 | 6c6dbd4 | `make signoff` (flow to GDS, sign-off of results `base`) |
| 1.1 | edd13c7 | `make signoff` (flow, repair on the routed database, sign-off of results `eco`) |
| 1.2 | cf4c062 | `make signoff` (release 1.1's flow, then the ECO with `make eco-flag`, sign-off of both) |

## Targets and results

Release 1.2's figures come from `signoff run signoff/congaree_trg_eco.toml --record` on the ECO database (runs/signoff_eco_flag.txt, SIGNOFF PASS with 31 checks) and from the own checks of the same database (views, integration figures, SRAM clock lead, floorplan, scan flush, four-state), unless another source is named. Every figure that involves an SRAM macro rests on typical-only models and is an estimate. Run r17a's come from `signoff run signoff/congaree_trg.toml -D results=base` on the route stage's final database (runs/signoff_r17a.txt) and from the own checks on it (runs/r17a.rst).

| Target | Specification | Release 1.2 | Main line, run r17a | Source |
| --- | --- | --- | --- | --- |
| Core clock | 12.578 ns (79.5 MHz) at ss_100C_1v60 | setup WNS +0.043 ns (estimate) | setup WNS +0.010 ns with no repair (estimate) | `signoff run`, check slack |
| Hold | met at ff_n40C_1v95 | +0.051 ns at ff; met at every corner in both modes | +0.073 ns at ff; met at every corner in both modes | `signoff run`, check slack |
| Latency | at most 50 cycles, fixed | 49 cycles for every track word | 49 cycles for every track word | testbench run `workload` |
| Track interval | at most 40 cycles | 40 cycles under sustained load | 40 cycles under sustained load | testbench run `workload` |
| Saturation flag | bit 43 set when either output saturates | every edge case of both outputs, alone, both and neither | testbench passed on the main line's RTL | testbench run `fitter` (patched) |
| Output budget | `track_word` valid 6.3 ns before the edge | `track_word[43]` 5.035 ns of setup slack at ss (hold 0.702 ns); the whole bus 3.782 ns | `track_valid`, `track_word` 3.523 ns of setup slack at ss (hold 0.914 ns) | `make integration-figures` (flow/port_slack.tcl) |
| Cells | about 37,000 (estimate); planned 52,000 at 16 lanes, at most 74,000 | 52,162 after synthesis of the patched RTL | 52,162 after synthesis, 70,108 placed with tree, repair and scan cells | `make eco-synth` at commit cf4c062 |
| Outline | width 1.3 times height, 46% starting utilization | 2339.48 x 1799.60 um, ratio 1.3000 | 2339.48 x 1799.60 um, release 1.1's outline | `signoff run`, check placement |
| Routing layers | signals met1 to met4, grid on met4 and met5 | 0 routing violations, met5 free of signals | 0 routing violations, met5 free of signals | `signoff run`, check routing |
| Antenna | no net over the kit's ratio | none | none | `signoff run`, check antenna |
| DRC and LVS | no violation, every pin and port on its net | 0 DRC violations, LVS clean with the SRAMs as black boxes | 0 DRC violations, LVS clean with the SRAMs as black boxes | `signoff run`, checks drc and lvs |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.047% (0.84 mV) with every met5 strap held at the supply along its length, a feed the parent cannot give (estimate) | 0.264% (4.75 mV) on VSS and 0.249% (4.48 mV) on VDD, fed at the 65 met5 strap ends a side, leaving the parent 2.74% (estimate) | `signoff run`, check ir |
| Clock skew at the ports | 0.5 ns at most | 0.429 ns (0.429 ns on release 1.1) | 0.388 ns | `signoff run`, check clocks |
| Power | reported | 86.59 mW on the workload (estimate) | 83.02 mW on the workload, clock network 11.14 mW (estimate); both over the project's goals of 83.0 and 11.0 mW | `signoff run`, check power |
| Coverage | 90% of lines and branches | passed on the patched RTL | passed | `signoff run`, check coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 20 of 20 caught; the survivor, a flag bit set during a clear that reaches no output, is argued in the verification summary | 29 of 30 (96.7%) and 20 of 20 in control logic caught | `signoff run`, check mutants |
| Equivalence | the ECO database equals the patched RTL's synthesis | passed; the database without the edit fails | synthesis and database equal the RTL (check equiv) | `signoff run`, checks equiv and faults |
| Frozen | logic, placement, clock tree, pins and outline of release 1.1 | kept, with the ECO's cells, the tie and the two changed logic points named | not applicable: a new layout | `signoff run`, check frozen |
| ECO size | at most 50 cells added and 1 removed, none moved or resized, at most 75 nets routed | 41 cells added (sign-off's count; flow/eco_record.py counts 42 with the antenna diode), 1 removed, 0 moved or resized, 61 nets routed | not applicable: no ECO | `signoff run`, check goals |
| Scan chains | eight, chain 7 on `reg_clk` alone | 833, 833, 833, 832, 833, 833, 833 and 88 flip-flops, each shifted through on the ECO database | 833 on chains 0 to 5, 832 on chain 6, 88 on chain 7, each shifted through | `make scan-flush` |
| SRAM clock lead | at most 0.5 ns at ss and ff | 0.417 ns at ss (LR table 3), 0.090 ns at ff | 0.592 ns at ss on weight RAM 1 port 0 (fails), 0.199 ns at ff | `make check-sram-clock` |
| RC correlation | 200 worst setup paths within 5% at global route | 169 within 5%, worst +8.62%, mean 2.77% (fails; the misses start at SRAM read-data pins) | 189 within 5%, worst +8.48%, mean 2.13% (fails) | `make rc-fit` on release 1.1's flow |
| Stage margins | within 0.25 ns of sign-off, never optimistic | placement 0.065 ns, clock tree 0.043 ns and global route 0.019 ns below sign-off (pass) | fails: placement 0.066 ns above sign-off (optimistic), clock tree 0.248 ns and global route 0.123 ns below; failed also in runs r15a and r15b | `make stage-margins` on release 1.1's flow |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, each read back | 14 views of the ECO database, each read back (VIEW PASS) | 14 views in the functional mode, each read back (VIEW PASS); `make views-mode` passes | `make views` |
| Release | `signoff run --release` passes | release 1.2: SIGNOFF PASS with 32 checks at commit cf4c062 on the ECO database; release 1.1: SIGNOFF PASS with 30 checks at commit edd13c7 | not signed off: SIGNOFF FAIL on goals and record | `signoff run --release` |

## Closed and open

Closed with release 1.2: the saturation flag, as an ECO whose route converged on the released database without taking up a net that the ECO left alone. A new detailed route on the released database finds no access to `u_frame_input0/beat0[22]`'s RESET_B (DRT-1231); the cause is a reset net whose two paths meet on that pin's met1 exactly at the edge between two of the router's workers (runs/eco_flag.rst). The ECO's routing session holds every net that it leaves alone, so the router never computes access for that pin again, and the base flow stays as released.

Open, in signoff/pending: **the block is not signed off against all of the project's own targets, and release 1.3 is not signed off.** The RC fit of the flow's global-route estimate against extraction fails after four runs (169 of 200 paths within 5% on release 1.1, 189 on run r17a). `signoff` does not judge it, and it concerns the flow's estimates, not the signed database. On the main line:

- run r17a misses the project's goals for clock network power (11.142 mW against 11.0) and total power (83.016 mW against 83.0), and its figures are not recorded;
- the stage-margin check failed in runs r15a, r15b and r17a, and the margins now in the flow (0.15 ns placement, 0.45 ns tree) left placement 0.066 ns optimistic in run r17a;
- the repair on the routed database stopped in run r17a (DPL-0033 at filler placement, after a second full detailed route), so `make signoff` as committed stops there; the diode legalization of commit 0dd2008 that should mend it has not been run;
- the repair's route and `make route-check` stop with DRT-1231 on reset pins that no edit touched (runs r15a, r15b, r17a), so no main-line database is ready for an ECO;
- the `clk` skew of the designed tree misses its 0.5 ns target after three trees (0.803 ns at best), and the capture flip-flops of weight RAM 1 port 0 spread over more than the planned 0.2 ns, which leaves that port 0.592 ns ahead of them in run r17a;
- the `hit4` pins lie one met3 track lower than in releases 1.1 and 1.2.

The static IR drop is now taken with the supply fed at the met5 strap ends, where the parent joins the block (0.264% at worst in run r17a); release 1.2's 0.047% was taken with every met5 strap held at the supply along its length. Every SRAM figure is an estimate, because the kit's SRAMs have typical-only models.

The history of the runs that led here (release 1.0 on run `trial7`, release 1.1 on run `trial9`, clean rebuilds, the trials on the floorplan and the margins) is in runs/: runs/runs.rst is the table of runs, and each record there gives the tool lines, the diagnosis and the figures before and after.

## Build and test

The project needs the installed sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`). Python scripts need only the standard library.

```
make ci
```

This runs the function checks (`signoff run signoff/congaree_trg.toml --only lock,design,bench,coverage,mutants`), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the four-state reset check and the scan shift simulation, each own check also on its failing input. `.ci/run` calls it on a clean checkout. The flow runs at seven threads (`FLOW_CORES`), which a rebuild must keep to repeat a run exactly.

| Target | What it does |
| --- | --- |
| `make signoff` | the flow to the routed database and its repair (`make eco`), `signoff run` in both modes at ss, tt and ff, then the project's own checks on the same database |
| `make eco` | repair on the extracted routed database of the flow (results `eco`), with fill, reports and GDS |
| `make final` | fill, reports and GDS of the route stage's own database (results `base`), which `signoff run signoff/congaree_trg.toml -D results=base` judges; this is how run r17a, whose repair stopped, was signed off, with the own checks run as `make signoff` runs them and `SIGNOFF_RESULTS=build/flow/results/sky130hd/congaree_trg/base` |
| `make views` | SPEF and a timing model per corner, each in a session of its own, the model without the input drivers, LEF abstract, netlists with and without supply pins, SDC per mode with the port budgets resolved, and GDS, in build/views, each mode's views with its constraints as sign-off reads them, each view read back by the tool that uses it |
| `make eco-diode-padding` | a diode placed against a `conb_1` on the placed database fails the padded placement check, and the repair's legalization of antenna diodes clears it (tests/cases/eco_diode_padding.tcl, in CI) |
| `make views-mode` | the functional models and SDC hold `test_mode` and `scan_en` at 0 (flow/views_mode.py) |
| `make integration-figures` | the figures of the integration notes from the views, the final database and the sign-off report |
| `make check-sram-clock` | SRAM clock pins against the flip-flops capturing their read data, at ss and ff |
| `make scan-flush` | scan shift through every chain in Icarus |
| `make four-state` | no unknown output or control state after reset, in Icarus, on the RTL and the synthesized netlist |
| `make picture` | the small layout picture runs/routed.png from the final GDS (flow/layout_picture.py, KLayout's Python module) |
| `make rc-fit` | per-layer RC for met1 to met4 fitted to this block's extraction, and the 200-path comparison at global route |
| `make stage-margins` | setup WNS after placement, clock tree and global route against sign-off's |
| `make route-check` | a fresh detailed route of the final database in a new session, which must end with 0 violations and leave every net's wire as it was |
| `make power-sources` | the feed points of sign-off's static IR drop analysis, the west and east met5 strap ends of each rail, written to signoff/congaree_trg_sources.toml from the floorplan's grid (a generated file) |
| `make clock-report`, `make clock-power`, `make clock-picture` | insertion, skew, cells and wire of the clock tree at ss, its power at tt with the workload's activity, and a picture of the tree over the floorplan |

Each own check has a target ending in `-fails` that runs it on a bad input, where it must fail.

## Layout

| Path | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, twelve runs (release 1.2's, locked) |
| model/ | reference model and the generator of tests/cases/ |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up generator, floorplan, grid, scan, clock tree, routing, repair, view, integration and correlation scripts |
| signoff/ | sign-off configuration, locked limits, feed points of the IR drop analysis, open items |
| eco/ | release 1.2's ECO (patches, scripts, targets and sign-off configuration), which runs at commit cf4c062 and which neither the build nor CI reads |
| doc/ | specification, interface, integration notes, design review, verification, flow reference |
| runs/ | run table, run records, layout pictures, sign-off figures (signoff.csv), excerpts of the final run's reports |
