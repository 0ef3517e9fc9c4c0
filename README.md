# Zincite-ECB

Zincite-ECB is the egress credit balancer of a four-die switch package, for 64 of the package's 512 ports. In every 1.111 ns core cycle it reads one four-class word from seven occupancy and ledger tables, subtracts the credits still in flight, and grants each class, one to eight 256-byte credits at a time, to the die with the largest weighted deficit. Local grants leave on the north edge; grants for the three remote dies leave on the south edge in 256-bit flits, and remote occupancy reports and credit returns come back the same way. The block is one flat level, `ecb`, in SystemVerilog, taken through OpenROAD-flow-scripts on the ASAP7 kit with its own floorplan, pin, power grid, scan and clock hooks.

![routed layout](runs/routed.png)

The picture is the final routed layout (run fifth routed layout, which release 1.0 repeated: M3 to M7 of the GDS, `make routed-image`).

**Release 1.0 is commit `f902209`, and the block is signed off.** In a fresh clone of that commit with an empty build folder, one `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` ran from synthesis to GDS and sign-off in 2 hours 42 minutes and gave SIGNOFF PASS in both modes (28 checks passed, none open, `signoff/pending` empty), and all four of its steps passed: sign-off, the project's eight reports, the scan shift simulation through all nine chains and the four-state simulation. `make handoff` then wrote the eleven views and passed its ten read-back checks, and `make handoff-check-bad` saw both comparisons fail on their bad inputs. `signoff run --release` on that build gave SIGNOFF PASS with the record compared (29 passed, run release 1.0). The final database equals that of run fifth routed layout, so the figures below are that run's too.

Commits after `f902209` change the testbench, the documents and the records, and one comment in `flow/pdn.tcl` (commit `6a0a036`). That file is a floorplan input, so a build of a later commit runs the stages from the floorplan again; the grid commands are the same. A build of `6a0a036` from an empty folder (run rebuild at 6a0a036: one `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in 2 hours 48 minutes, then `make handoff`) gave SIGNOFF PASS (28 passed), 4 of 4 steps, the same slack, cell, wire length, IR drop and power figures, a record equal to `runs/signoff.csv`, and the hand-off's ten checks passed. At commit `c976a04`, which holds the later testbench, a whole `signoff run --record` on the release 1.0 build gave SIGNOFF PASS (28 passed), and `runs/signoff.csv` is its record.

## Targets and results

Figures come from run release 1.0 unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | sign-off setup +7.3 ps at SS in `func`, +261.3 ps at TT | release 1.0 |
| hold | no negative slack at any corner, both modes | sign-off hold +1.2 ps at FF, +6.6 ps at TT, +7.4 ps at SS | release 1.0 |
| electrical | slew 320 ps, Liberty's capacitance | 0 pins over; worst slew 306.9 ps at SS (fourth layout: 35 scan enable pins up to 385.7 ps) | release 1.0 |
| size | about 50,000 cells, the plan measured at about 90,000; ceiling 100,000 synthesized | 87,913 synthesized (sign-off `size` passes, 80,795 logic cells); 89,728 placed; 99,623 final, 110.7% of the plan (`make reports`, utilization passes) | release 1.0 |
| sweep | every word each 128 cycles | 128 in every run (`bench_max_sweep_cycles`, sign-off `goals` passes) | release 1.0 |
| north grant latency | 9 core cycles | 9 | bench `local` (the latency checks run first in it) |
| south grant latency | 13 core cycles | 9 (three-die word: 12 and 13) | bench `local` |
| outline | 4:1, 52% starting utilization; die at most 31,200 um2 | die 346.481 x 89.86 um (31,135 um2, sign-off `goals` passes), core 342.144 x 85.32 um, both given as numbers and held by the floorplan check; 55.9% placed, 59.7% final | release 1.0 |
| SLVT share | at most 25% of cells | 14.5% of the final cells (`make reports`, Vt share passes) | release 1.0 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20; the survivor changes `nc_qtr_phase` only in the first six edges of a core reset, which the interface specification leaves free | release 1.0 |
| coverage | 90% of lines and branches | 100% of lines and branches, two exclusions with reasons in `signoff/ecb.toml` | release 1.0 |
| insertion delay | 350 ps clk_core, 420 ps divided | slow corner, extracted, largest: 332.0 ps clk_core, 350.7 clk_half, 322.2 clk_qtr, 352.3 `sh_clk`; fast corner 249.7, 233.7, 202.2, 229.0 | release 1.0 |
| skew | 80 ps within a domain and across the synchronous clocks | clk_core 36.2 ps (slow), 53.4 (fast); clk_half 27.0, clk_qtr 16.3; across the clocks -40.7 to +46.8 ps; register clock slew at most 44.6 ps at TT (60 allowed); port skew within its limits | release 1.0 |
| routing layers | signals M1 to M7 | signals on M2 to M7; detailed route in 55.9 minutes at eight threads, peak 33.9 GB, no violation left, 780,917 um of wire; sign-off `routing`, `drc` and `lvs` pass | release 1.0 |
| static IR drop | 3% per rail | 2.33% on VDD, 2.03% on VSS (sign-off `ir`, every M9 supply strap an ideal source) | release 1.0 |
| power | reported | 76.14 mW at TT on the workload run (sign-off `power`); 76.17 mW with the later workload, whose port 63 has arrivals on every queue | release 1.0; sign-off of `c976a04` |
| throughput | one four-class word per core cycle, the pacer's rate where demand allows | 896.9 of 915.7 bytes a cycle (97.9%) on the workload run, against a floor of 868.7 derived from its own losses (specification, section Workload throughput) | bench of `c976a04` (sign-off `bench` and `gatesim`) |
| hand-off | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | 11 views, 10 read-back checks passed; LEF and GDS agree on 810 pins within 0.001 um; 1,858 arcs a corner read back within 0.01 ps | release 1.0 (`make handoff`) |

## Status

RTL freeze is declared at commit `f7dee79`. The RTL changed after freeze twice, each with its reason recorded in `runs/`: the pacer's bucket read at commit `13f9664`, from the sign-off report of the third routed layout (run fourth routed layout), and the restart number and the restart of one remote die at commit `7bf7215`, to settle review cases M1 and C11 in the design (run restart number). CI runs coverage.

Closed: the specification with its test plan, which maps each verification requirement and review finding to the run that covers it; the interface specification; the design review's table; the integration notes, with every figure from the final layout and the hand-off run of release 1.0; the two protocol models (`make model`, both pass); the full RTL; the testbench with twelve runs, all passing on the RTL and both netlists, against mutants and at full coverage, with a throughput floor on the workload run, a core and a ring reset in each cycle of the ring-to-core handshake, and review cases C9 and P6 driven; constraints for the `func` and `shift` modes; the flow from synthesis to GDS with the seventh clock tree, the scan enable tree built after global placement, hold repaired after the global route, and the ECO stage by threshold-voltage swaps; release 1.0 with every sign-off check, the project's clock report and slack tables at both corners in both modes, Vt share and utilization (`make reports`, 8 of 8 pass), the scan shift simulation through all nine chains of the final netlist, the four-state simulation, and the hand-off views read back. `signoff/pending` is empty, because no check and no script of the project fails.

Open (none of these fails a check):
- Hold margin is thin: +1.2 ps at FF in both modes, on scan hops (`u_flit.report_rd[0]` to `u_ledger2.value6[41]/SI`), and setup +7.3 ps at SS. The scan ports' hold at FF is +5.9 ps. Hold in flat timing at the die can read 4 to 6 ps worse than the block alone (integration notes, section Timing model), so the die has to leave that margin on the block's paths. A hold margin of 15 ps after global route doubled the hold cells and left setup at -123.9 ps on the global route's estimate, so it was not kept (run fifth routed layout). The ECO's hold rounds can only slow SLVT buffers, since the kit's hold cells have no slower flavor among the libraries the flow reads.
- Static IR drop: sign-off took every M9 supply strap as an ideal source along its length, so the block's 2.33% leaves the die 0.67% of the 3% budget (integration notes, section Power). No analysis with the die's real bumps has been run, and the register files' power is an estimate from their typical view.
- `make eco-reroute`, the ECO that adds cells and routes the changed nets again, stops before its detailed route (run ECO stage); it is not in the path to the final database.
- Test plan gaps (specification, section Test plan, What is not run): power takes its activity from the whole workload run, not its measured window; the window fractions are checked as ceilings only; the timing of two macros at one edge in review case C9 cannot show in a zero-delay simulation, and cases P3 and P4 are covered in part; no gate-level run has delays, and the scan simulation has no capture cycle; the testbench judges `rw_ready` and `re_valid` low in a ring reset only after its 4th clk_ring edge, so it misses the 3rd and 4th edges and every four-cycle ring reset.
- One mutant survives (`nc_qtr_phase`, interface specification, Reset and start): it changes the port only in the first six edges of a core reset, which the specification leaves free.
- The Liberty models' arcs are scalar and set from the block's own timing, since the installed model writer was up to 31.7 ps off (it leaves out the derates) and gives the divided clocks' ports no arcs. Those ports' arcs are related to `clk_core` (integration notes, section Timing model). The model comparison is therefore a read-back check.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs `signoff run signoff/ecb.toml --only lock,design,bench,mutants,coverage`, synthesis through global placement with `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed database, and closes with a passed and failed count. It took 23 minutes on eight threads (clean clone of `db2971e`, `.ci/run` with an empty HOME: 3 passed, 0 failed).

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, global placement, the scan enable tree rebuilt from the placed positions, repair and detailed placement under `build/flow` |
| `make cts`, `make grt`, `make grt-hold`, `make route` | clock tree with setup and hold repair; global route with the tree's second balance and setup repair; hold repair on the global route's estimate, fast then slow corner; detailed route. Each stage runs again only when its inputs change |
| `make eco`, `make final` | ECO rounds on the routed database by threshold-voltage swaps, one corner a session (setup at the slow corner in `func` and `shift`, hold at the fast corner in both modes, then setup again), which change no wire; then the final database and GDS from the last round's database. `make eco-reroute` keeps the rounds that route changed nets again, which stop before their detailed route (run ECO stage) |
| `make signoff` | everything to GDS, the whole `signoff run` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the report scripts and both simulations below, counted |
| `make handoff` | after `make signoff`: the integrator's views under `build/handoff` (GDS, LEF abstract, Liberty model for SS, TT and FF in `func`, one session a corner, netlist, SPEF of sign-off's extraction, SDC, pin order), each read back in a fresh session; LEF pins against the GDS, and the models' arcs against the block's own timing within 0.01 ps. The models' check and clock-to-output values are set from the block's own timing, since the installed model writer leaves out the derates and the divided clocks' arcs, so that comparison is a read-back check. `make handoff-check-bad` runs both comparisons on a moved pin and a changed arc (`tests/cases/`) and passes only if both fail, which they did on release 1.0 |
| `make routed-image` | a picture of the final GDS's routing, M3 to M7 (`PYTHON_EXE` with the klayout module) |
| `make report-timing` | setup and hold of the placed database at both corners, per clock pair, with and without the test controls held |
| `make reports DB=... SPEF_DIR=...` | clock insertion and skew per domain, slack per clock pair in both modes, at each corner; Vt share; utilization (the synthesized count held to the limits' ceiling, every stage against the plan of 90,000); run side by side, with sign-off's extracted parasitics where `SPEF_DIR` names them |
| `make scan-sim DB=...` | shifts a pattern through each of the nine scan chains of a database's netlist (Verilator) |
| `make xprop-sim` | four-state simulation of the RTL through both resets (Icarus): no control output unknown after reset |
| `make model` | the Murphi models of the link exchange and the ledger pipeline (outside CI, about five minutes) |

Make variables: `NUM_CORES` (8) sets the flow's thread count and `CPUS` the cores it is pinned to. Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), the ASAP7 kit of that installation, Verilator, Icarus Verilog, KLayout and, for `make model`, Rumur (Debian package `rumur`). Build results go under `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | one module per file; the wrappers `ecb_rf128x64`, `ecb_rf64x64`, `ecb_clock_gate`, `ecb_clock_mux`, `ecb_sync`, `ecb_reset_sync` |
| `models/` | behavioural models of the register file macros and of the two kit cells that the wrappers use, for simulation |
| `tb/` | the testbench and its reference model; `tb/scan/` and `tb/xprop/` for the scan shift and four-state simulations |
| `model/` | the Murphi protocol models |
| `constraints/` | sign-off constraints by mode (`func.sdc`, `shift.sdc`) and the flow's own (`flow.sdc`) |
| `flow/` | the flow configuration and its Tcl hooks |
| `scripts/` | the floorplan and scan check, timing, clock, slack, Vt and utilization reports, the scan netlist tools and layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification with its test plan, interface specification, design review, integration notes |
| `runs/` | the runs table and the records of runs that decided something |
