# Congaree-TRG

Congaree-TRG is one slice of a Level-1 trigger ASIC for a drift chamber. It takes the hit streams of one azimuthal sector in five super layers, finds track segments with 80 state machines and neighbour suppression, resolves each new segment's drift side from a table, builds a track candidate around a seed segment in the innermost super layer and fits it with an INT8 perceptron (15 inputs, 32 hidden neurons, 2 outputs, five expert weight sets). The result is a 64-bit track word. The block is flat, named `congaree_trg`, on sky130hd with seven SRAM macros, at 79.5 MHz.

![Routed layout, met2 and met3](runs/routed.png)

The function is given in doc/ (Congaree-TRG specification, Congaree-TRG interface, integration notes, design review, verification). The block is not signed off. One `make signoff` on a fresh clone of commit 8117bbd, with an empty build folder, rebuilt the block from the RTL to GDS in 192 minutes, its routed database bit for bit that of run `base`, and ran the whole `signoff run` in both modes and the project's own checks (runs/full_pass.rst, section Rebuild in a clean clone); its misses stand in signoff/pending, each with its figure. The RTL is frozen at commit 20974dd. The results of run `base` call for no RTL change: its last setup misses come from drive-1 gates on long wires and antenna diodes, and its clock misses from the tree. The ECO stage (`make eco`) takes up every wire after its clock and port edits and routes the block again, since any incremental route on run `base` stops with DRT-1231. Its attempt 10 (commit accb272) gave a better block than run `base`: sign-off of variant `eco` left setup -0.036 ns on one endpoint, clock slew of 241.8 ps on two pins and slew of 1.521 ns on two SRAM inputs, and met port skew (0.411 ns), hold, capacitance and the port buffers (runs/eco.rst). `make signoff` still signs off variant `base`, the one rebuilt from a fresh clone in a single run; `make signoff SIGNOFF_VARIANT=eco` adds the ECO stage.

## Targets and results

Figures come from run `base` (flow of commit 0d18d23, RTL of commit 20974dd) unless another source is named. Every figure that involves an SRAM macro rests on typical-only models and is an estimate.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 12.578 ns (79.5 MHz) at ss_100C_1v60 | setup WNS -0.135 ns, 5 of 12,307 endpoints (estimate) | `signoff run`, check slack |
| Hold | met at ff_n40C_1v95 | met at every corner in both modes | `signoff run`, check slack |
| Latency | at most 50 cycles, fixed | 49 cycles for every track word | testbench run `workload` |
| Track interval | at most 40 cycles | 40 cycles under sustained load | testbench run `workload` |
| Cells | about 37,000 | 52,202 after synthesis | `make synth` |
| Outline | width 1.3 times height, 46% starting utilization | 2339.48 x 1799.60 um, ratio 1.3000, 46% | `make floorplan` |
| Routing layers | signals met1 to met4, grid on met4 and met5 | 0 routing violations, met5 free of signals | `signoff run`, check routing |
| DRC and LVS | no violation, every pin and port on its net | 0 DRC violations, LVS clean with the SRAMs as black boxes | `signoff run --only drc,lvs` on the GDS with fill |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.05% on VDD, 0.04% on VSS (estimate) | `signoff run`, check ir |
| Clock skew at the ports | 0.5 ns at most | 0.891 ns (track-word registers) | `signoff run`, check clocks |
| Coverage | 90% of lines and branches | passed | `signoff run`, check coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 20 of 20 caught; the survivor, a flag bit set during a clear that reaches no output, is argued in the verification summary | `signoff run`, check mutants |
| Scan chains | eight, chain 7 on `reg_clk` alone | 833, 833, 833, 832, 833, 833, 832 and 88 flip-flops, each shifted through on the final database | `make scan-flush` |
| SRAM clock lead | at most 0.5 ns at ss and ff | 0.672 ns at ss on port 1 of LR table 3 (fails), 0.195 ns at ff | `make check-sram-clock` on the final database |
| RC correlation | 200 worst setup paths within 5% at global route | 183 within 5%, worst +9.05% | `make rc-fit` |
| Stage margins | within 0.25 ns of sign-off, never optimistic | placement +0.400, clock tree +0.325 (optimistic); global route -0.070 | `make stage-margins` |
| Sign-off | SIGNOFF PASS | not reached, misses in signoff/pending | `make signoff` |

The cell count depends on the mapping. Synthesis maps for delay with many small cells (0.376 mm2 of standard cells, close to the plan's 0.40 mm2), and `LANES` stays at 16 because fewer lanes cannot meet the latency and the interval.

## Tools

The project needs the installed sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`). Python scripts need only the standard library.

## Test

```
make ci
```

This runs the function checks (`signoff run signoff/congaree_trg.toml --only lock,design,bench,coverage,mutants`), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the four-state reset check and the scan shift simulation, each own check also on its failing input. `.ci/run` calls it on a clean checkout, in about 30 minutes on eight threads.

## Sign-off and hand-off

| Target | What it does |
| --- | --- |
| `make signoff` | flow to GDS, `signoff run signoff/congaree_trg.toml -D variant=base` in both modes at ss, tt and ff, then the project's own checks on the final database; `SIGNOFF_VARIANT=eco` signs off the ECO variant instead, with the ECO stage in front |
| `make eco` | clock and port edits chosen on the extracted routed database, the block routed again with repair on global-route parasitics, then fill and GDS, as variant `eco` (runs/eco.rst) |
| `make views` | SPEF and a timing model per corner, each in a session of its own, LEF abstract, netlists, SDC per mode with the port budgets resolved, and GDS, in build/views |
| `make check-sram-clock` | SRAM clock pins against the flip-flops capturing their read data, at ss and ff |
| `make scan-flush` | scan shift through every chain in Icarus |
| `make four-state` | no unknown output after reset, in Icarus, on the RTL and the netlist |
| `make rc-fit` | per-layer RC for met1 to met4 fitted to this block's extraction, and the 200-path comparison at global route |
| `make stage-margins` | setup WNS after placement, clock tree and global route against sign-off's |

Each own check has a target ending in `-fails` that runs it on a bad input from tests/cases/, where it must fail. The sign-off figures above are those of variant `base`, without the ECO stage (signoff/pending, runs/eco.rst).

## Layout

| Path | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, twelve runs |
| model/ | reference model and the generator of tests/cases/ |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up generator, floorplan, grid, scan, clock tree, routing, ECO, view and correlation scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures, sign-off figures (signoff.csv) |

## Open items

Open items with their figures stand in signoff/pending.
