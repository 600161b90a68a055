Runs
====

One row per run of the flow that decided something. Setup figures are at ss_100C_1v60 with OCV and uncertainty, hold at ff_n40C_1v95. Placement figures use ideal clocks. Every figure that involves a macro rests on the typical-only SRAM views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - stub placement
     - stand-in top
     - global placement
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not recorded
     - Routability-driven placement
   * - base placement 1
     - 048a450
     - detailed placement
     - -0.189
     - -2.29
     - +0.120
     - not run
     - not run
     - 1,970,807 um2 at 48%
     - Placement of the full design
   * - base placement 2
     - 048a450
     - detailed placement, trial global route
     - -0.194
     - -2.47
     - +0.119
     - 0 (trial)
     - not run
     - 1,996,273 um2 at 48.5%
     - Placement of the full design
   * - base placement 3
     - 20974dd
     - detailed placement
     - -1.251
     - -43.11
     - +0.118
     - not run
     - not run
     - 1,995,771 um2 at 48%
     - Enable flip-flops
   * - base placement 4
     - 695c56c
     - detailed placement
     - +0.289
     - 0.00
     - +0.117
     - not run
     - not run
     - 1,997,296 um2 at 48%
     - Enable flip-flops
   * - cts 1 (and its rerun cts 4)
     - 20974dd, pre-ban platform
     - clock tree and repair
     - -0.085
     - -1.10
     - +0.099
     - not run
     - not run
     - 49%
     - SRAM clocks on the register tree
   * - cts 2
     - 20974dd, pre-ban platform
     - clock tree
     - -1.663
     - -45.9
     - not run
     - not run
     - not run
     - 49%
     - SRAM clocks on the register tree
   * - cts 3
     - 20974dd, pre-ban platform
     - clock tree, stopped in hold repair
     - -0.315
     - -7.0
     - not run
     - not run
     - not run
     - not recorded
     - SRAM clocks on the register tree
   * - route 1
     - 20974dd, pre-ban platform
     - global route, repair, antennas
     - -0.238
     - -3.52
     - +0.100
     - 0
     - not run
     - 49.5%
     - First routing
   * - route 2
     - 20974dd, pre-ban platform
     - detailed route, antenna rounds
     - not reported
     - not reported
     - not reported
     - 0
     - 0 after iteration 4
     - not recorded
     - First routing
   * - base placement 5
     - 695c56c, flow of 0d18d23
     - detailed placement
     - +0.266
     - 0.00
     - +0.117
     - not run
     - not run
     - 1,999,750 um2 at 49%
     - First pass to GDS
   * - cts 5
     - same
     - clock tree with gate levelling, repair
     - +0.190
     - 0.00
     - +0.100
     - not run
     - not run
     - 2,028,462 um2 at 49%
     - SRAM clocks on the register tree
   * - cts 6
     - same, levelling left out
     - clock tree and repair
     - +0.417
     - 0.00
     - +0.096
     - not run
     - not run
     - not recorded
     - SRAM clocks on the register tree
   * - route 3
     - same as cts 5
     - global route, repair, antennas
     - -0.205
     - -0.74
     - +0.090
     - 0
     - not run
     - not recorded
     - First pass to GDS
   * - route 4 (run base)
     - same
     - detailed route, fill, GDS
     - -0.133 (extracted)
     - -0.28
     - -0.004 (extracted)
     - 0
     - 0 router violations
     - not recorded
     - First pass to GDS
   * - signoff base
     - same
     - whole sign-off
     - -0.135
     - -0.286
     - met
     - 0
     - 0 (deck), LVS clean
     - not recorded
     - First pass to GDS
   * - eco 1 to 3
     - same
     - ECO on the routed database
     - -0.133 before
     - -0.28 before
     - -0.004 before
     - not run
     - DRT-1231, then 823 violations after 64 iterations
     - not recorded
     - First pass to GDS
   * - eco 4 and 5
     - same
     - ECO edits and repair, incremental detailed route
     - -0.133 before
     - -0.28 before
     - -0.004 before
     - not run
     - DRT-1231 on the same three reset pins
     - not recorded
     - ECO on the routed database
   * - eco 6
     - same
     - ECO with the block routed again, far feeds in series
     - -0.224 at global route
     - -1.84
     - met at global route
     - not run
     - stopped before detailed route
     - not recorded
     - ECO on the routed database
   * - eco 7
     - same
     - ECO with the block routed again, to the final report
     - -0.134 (extracted)
     - -0.23
     - -0.034 (extracted)
     - 0
     - 0 router violations; final report stopped (PSM-0069, a banned probe cell); 478 registers left without a clock by the gate edit, found in eco 8
     - not recorded
     - ECO on the routed database
   * - clean base
     - same
     - make route (commit 95d5034), then make signoff (commit 2ddd7bc) in a clean clone
     - -0.135
     - -0.286
     - met
     - 0
     - 0 (deck), LVS clean; 5_route.odb identical to run base
     - not recorded
     - First pass to GDS
   * - fresh base
     - same
     - one make signoff on a fresh clone of commit 8117bbd, 192 minutes
     - -0.135
     - -0.286
     - met
     - 0
     - 0 (deck), LVS clean; 5_route.odb identical to run base
     - not recorded
     - First pass to GDS
   * - eco 8
     - same
     - ECO with margins, SRAM read-slack feed and clock twins, to sign-off
     - +0.425 (extracted)
     - 0.00
     - +0.016 (extracted)
     - 0
     - 0 router violations; sign-off failed, 478 registers without a clock
     - not recorded
     - ECO on the routed database
   * - eco 9
     - same
     - ECO with the gate edit fixed, stopped at global route
     - -0.752 at global route
     - -0.75
     - met at global route
     - not run
     - stopped before detailed route
     - not recorded
     - ECO on the routed database
   * - eco 10
     - same
     - ECO with full legalization, to GDS and sign-off of variant eco
     - -0.036 (sign-off)
     - -0.036
     - +0.050 (sign-off)
     - 0
     - 0 router violations; open: slack, clocks (slew on 2 pins), electrical (slew on 2 pins)
     - not recorded
     - ECO on the routed database
   * - trial2 placement
     - same
     - placement of the flow of commit ab3255c (scan port buffers at stitching) on run base's floorplan, 7 threads
     - +0.278 (estimate, ideal clocks)
     - not recorded
     - not judged
     - not run
     - not run
     - not recorded
     - Closure by class
   * - trial2 tree
     - same
     - clock tree with the clock edits and repair to a 0.45 ns setup margin
     - +0.598 (placement parasitics)
     - not recorded
     - not judged
     - not run
     - not run
     - not recorded
     - Closure by class
   * - trial2 global route
     - same
     - global route with repair to a 0.10 ns setup margin, then antenna repair (two earlier attempts stopped with EST-0104 in a repair after the antennas)
     - +0.116 (global-route parasitics)
     - not recorded
     - not judged
     - 0
     - not run
     - not recorded
     - Closure by class
   * - trial2 sign-off, rebuilt from a fresh clone
     - same
     - one make signoff on a fresh clone of commit 800adf0 with an empty build folder, 7 threads: the flow to GDS in 55 minutes, sign-off and own checks in 82 minutes in all; every figure of run trial2 repeated
     - +0.287
     - 0.00
     - +0.048
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - Closure by class
   * - rebuild58, commit 58ea86d rebuilt in an emptied build folder
     - same
     - make final, then make signoff's sign-off and own checks
     - +0.057
     - 0.00
     - +0.057
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - Clean rebuild of commit 58ea86d
   * - trial4 tree, first SRAM feed choice
     - same
     - clock tree; stopped there, SRAM leads at the choice from -0.621 to +0.518 ns
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
     - SRAM feeds after the clock edits, trunk twins, repair after antenna repair
   * - trial4
     - same
     - GDS from rebuild58's placement; signed off as results base
     - +0.020
     - 0.00
     - +0.066
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - SRAM feeds after the clock edits, trunk twins, repair after antenna repair
   * - trial5
     - same
     - GDS from trial4's clock-tree database (flow of 942be65: SRAM leads trimmed on the global routes, global-route margin 0.08 ns); sign-off fails on one endpoint
     - -0.004
     - -0.00
     - +0.061
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - SRAM leads trimmed on the global routes
   * - eco on trial5
     - same
     - repair on the routed database (1 cell resized, 2 nets); detailed route stopped on DRT-1231 and diverged (14,984 violations), stopped
     - -0.004 before
     - not judged
     - +0.062 before
     - not run
     - not run
     - not recorded
     - Repair on the routed database of run trial5
   * - clean942, one make signoff from a clean clone of 942be65
     - same
     - make signoff end to end, 7 threads, beside runs trial5 and trial6: GDS in 2.5 hours, all in 3.6 hours; repeated run trial5 exactly
     - -0.004
     - -0.00
     - +0.061
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - One make signoff from a clean checkout (commit 942be65)
   * - trial6
     - same
     - GDS from trial5's clock-tree database (flow of dbc55fd, global-route margin 0.15 ns); signed off as results base; one antenna net fails
     - +0.005
     - 0.00
     - +0.063
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - Global-route margin 0.15 ns (run trial6)
   * - trial7
     - same
     - GDS from trial6's clock-tree database (flow of 40aaba4, antenna repair margin 50% on the global routes); renamed to results base and signed off with --record
     - +0.007
     - 0.00
     - +0.043
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - Antenna repair at a ratio margin of 50% (run trial7)
   * - clean40a, one make signoff from a clean clone of 40aaba4
     - same
     - make signoff end to end, 7 threads, beside run trial7's sign-off; repeated run trial7 exactly; verdict SIGNOFF FAIL only on the stale pending antenna row and the stale record of that commit
     - +0.007
     - 0.00
     - +0.043
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - Antenna repair at a ratio margin of 50% (run trial7)
   * - release 1.0, signoff run --release on results base (run trial7) at commit 6c6dbd4
     - same
     - sign-off only, 8 threads, 41 minutes; SIGNOFF PASS with 30 checks (record and goals included); release 1.0
     - +0.007
     - 0.00
     - +0.043
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - Release 1.0 (run trial7 at commit 6c6dbd4); runs/signoff_release.txt
   * - clean6c6, one make signoff from a clean clone of 6c6dbd4
     - same
     - make signoff end to end, 7 threads, empty build folder and HOME, in 3 h 28 min beside the release run and run trial8; repeated run trial7 exactly; SIGNOFF PASS with 30 checks; own checks pass except RC fit and global-route stage margin
     - +0.007
     - 0.00
     - +0.043
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - Release 1.0 (run trial7 at commit 6c6dbd4); runs/signoff_clean.txt
   * - trial8
     - same
     - GDS from run trial7's synthesized netlist with SRAM top edges 0.6 um above the gcell grid (flow/regions.tcl of 6c6dbd4 changed, not committed); signed off under a copy of the configuration: SIGNOFF FAIL on electrical, clocks, routing and drc (one met4 spacing); RC fit 174 of 200; not taken up
     - +0.186
     - 0.00
     - +0.069
     - 0
     - 1 (m4.2 spacing; 2 in the router's check)
     - 4.2101e6 um2 die, 52,195 cells
     - Global-route detours at macro pins
   * - trial9, one make signoff from a clean clone of 6677bfc
     - same
     - make signoff end to end, 7 threads, empty build folder and HOME, global-route margin 0.30 ns, in 1 h 56 min; sign-off 29 passed, failed only record (figures of run trial7 on record); stage margins pass; RC fit 169 of 200
     - +0.043
     - 0.00
     - +0.051
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - Global-route margin 0.30 ns (run trial9)
   * - eco on the rebuilt release flow (commit e3d433a)
     - same
     - make eco on the routed database: one cell resized, two nets routed again, detailed route 506 to 0 violations in five iterations; not signed off
     - +0.055 (stage's own extraction)
     - 0.00
     - +0.045
     - 0
     - not run
     - 4.2101e6 um2 die, 52,195 cells
     - The repair on the routed database in make signoff
   * - release 1.1, signoff run --release on results eco of run trial9 at commit edd13c7
     - same
     - sign-off only, 8 threads, 24 minutes; SIGNOFF PASS with 30 checks (record and goals included); release 1.1
     - +0.043
     - 0.00
     - +0.051
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - Release 1.1 (run trial9 after make eco, commit edd13c7); runs/signoff_release_1_1.txt
   * - clean c125420, one make signoff from a clean clone of c125420
     - same
     - make signoff end to end with make eco, 7 threads, empty build folder and HOME, in 2 h 04 min; repeated run trial9 exactly; sign-off 29 passed, failed only record (figures of run trial7 on record at that commit); own checks pass except RC fit
     - +0.043
     - 0.00
     - +0.051
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - One make signoff from a clean checkout with the repair stage (commit c125420); runs/signoff_clean_c125420.txt
   * - clean fec132b, one make signoff from a clean clone of fec132b
     - same
     - make signoff end to end with make eco, 7 threads, empty build folder and HOME; repeated run trial9 exactly; SIGNOFF PASS with 30 checks; own checks pass except RC fit
     - +0.043
     - 0.00
     - +0.051
     - 0
     - 0
     - 4.2101e6 um2 die, 52,195 cells
     - One make signoff from a clean checkout with the figures on record (commit fec132b); runs/signoff_clean_fec132b.txt
   * - eco_flag, the saturation-flag ECO on the release 1.1 database
     - 20974dd with eco/rtl.patch
     - make eco-flag on run trial9's database after make eco: 41 cells added, 1 removed, none moved or resized, 61 nets routed, 58,286 nets unchanged; signoff run signoff/congaree_trg_eco.toml --record gave SIGNOFF PASS with 31 checks (frozen, equiv, goals and faults included)
     - +0.043
     - 0.00
     - +0.051
     - 0
     - 0
     - 4.2101e6 um2 die, 52,162 cells
     - Saturation flag as an ECO (release 1.2); runs/eco_flag.rst, runs/signoff_eco_flag.txt
   * - clean d75e70d, make signoff in a fresh clone
     - 20974dd with eco/rtl.patch
     - fresh clone of 6687804 with an empty build folder and HOME: make eco rebuilt release 1.1 (SHA-1 24adc868, as released); make eco-flag at 80bdfa4 and a7dc702; make signoff at d75e70d: SIGNOFF PASS for both configurations (29 and 31 checks, record included); own checks pass except RC fit
     - +0.043
     - 0.00
     - +0.051
     - 0
     - 0
     - 4.2101e6 um2 die, 52,162 cells
     - runs/signoff_clean_d75e70d.txt
   * - release 1.2, signoff --release on the ECO database
     - 20974dd with eco/rtl.patch
     - sign-off only, 6 threads, 27 minutes; SIGNOFF PASS with 32 checks (lock, record, goals, frozen, equiv and faults included); release 1.2
     - +0.043
     - 0.00
     - +0.051
     - 0
     - 0
     - 4.2101e6 um2 die, 52,162 cells
     - Release 1.2 (commit cf4c062); runs/signoff_release_1_2.txt
   * - r13a, designed clock tree (commit 4be87d5), routed
     - 02748e1 (release 1.2's function in rtl/)
     - 7 threads, synthesis to detailed route in 2 h 4 min; 4 to 6 met4 spacing violations left at weight RAM 1's din0[23]; signoff run --only slack,clocks,electrical,power on the routed database, not signed off
     - -0.059
     - 0.07
     - +0.064
     - 6
     - 0
     - clock power 9.87 mW, total 81.80 mW, insertion 3.870 ns, skew 1.168 ns, clock slew 225 ps
     - runs/clock_tree_designed.rst
   * - r14a, tree q (commit c420605)
     - 02748e1
     - 7 threads, stopped in detailed routing when the machine was replaced; global routes: setup +0.26 ns after repair, -0.10 ns after five antenna rounds (about 11,000 diodes)
     - -0.10 (global routes)
     - not judged
     - not judged
     - 0
     - not run
     - 4.2106e6 um2 die
     - runs/clock_tree_designed.rst
   * - r15a, tree u (commit bdd501f), full rebuild
     - 02748e1
     - 7 threads, synthesis to repair on the routed database in 2 h 13 min; make signoff: SIGNOFF FAIL on goals (die area) and record; own checks fail on SRAM clock lead (0.526 ns), RC fit, stage margins and clock levels (diodes counted)
     - +0.157
     - 0.00
     - +0.086
     - 0
     - 0
     - 4.2106e6 um2 die, 69,932 cells; clock power 10.54 mW, total 82.44 mW, insertion 3.154 ns
     - runs/clock_tree_designed.rst, runs/signoff_r15a.txt
   * - r15b, tree t (bdd501f with CLOCK_SPLIT_LEVEL 1), full rebuild
     - 02748e1
     - as r15a, side by side; make signoff: SIGNOFF FAIL on antenna (one net), goals (die area) and record; own checks fail on RC fit and stage margins
     - +0.195
     - 0.00
     - +0.083
     - 0
     - 0
     - 4.2106e6 um2 die, 70,104 cells; clock power 11.00 mW, total 82.89 mW, insertion 3.036 ns
     - runs/clock_tree_designed.rst, runs/signoff_r15b.txt
   * - r17a, tree t on the frozen outline (flow of commit dac00df), full rebuild on a new machine
     - 02748e1
     - 7 threads, synthesis to detailed route in 1 h 55 min; the repair on the routed database routed the whole block again after DRT-1231 and stopped at filler placement (DPL-0033); the route stage's final database (make final) was signed off instead
     - +0.010
     - 0.00
     - +0.073
     - 0
     - 0
     - 4.2101e6 um2 die; clock power 11.14 mW, total 83.02 mW, insertion 3.085 ns
     - runs/r17a.rst
