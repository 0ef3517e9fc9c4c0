# Zincite-ECB

Zincite-ECB is the egress credit balancer of a four-die switch package, for 64 of the package's 512 ports. In every 1.111 ns core cycle it reads one four-class word from seven occupancy and ledger tables, subtracts the credits still in flight, and grants each class, one to eight 256-byte credits at a time, to the die with the largest weighted deficit. Local grants leave on the north edge; grants for the three remote dies leave on the south edge in 256-bit flits, and remote occupancy reports and credit returns come back the same way. The block is one flat level, `ecb`, in SystemVerilog, taken through OpenROAD-flow-scripts on the ASAP7 kit with its own floorplan, pin, power grid, scan and clock hooks.

![routed layout](runs/routed.png)

The picture is the fifth routed layout, the final one (run fifth routed layout: M3 to M7 of the GDS, `make routed-image`).

The block is signed off on the fifth routed layout (SIGNOFF PASS in both modes). Release 1.0 is not yet named: `make handoff` has not yet run on this layout, and no single `make signoff` has run from an empty build at one commit.

## Targets and results

Figures come from run fifth routed layout unless the row says otherwise: a clone with an empty build folder, built from synthesis to GDS by `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` (stages to global route at commit `824bfe7`, the rest at `aa243cf`, whose only change is the hold margin after global route), then `make signoff` again at commit `197660b`, which found every stage up to date and ran the whole `signoff run --record`, `make reports` on sign-off's parasitics, `make scan-sim` and `make xprop-sim`. That run's verdict is SIGNOFF PASS in both modes, 28 checks passed and none open, and the project's reports and both simulations pass, so the block is signed off. `signoff run --release` on the same build at `197660b` also gives SIGNOFF PASS (29 passed).

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | sign-off setup +7.3 ps at SS in `func`, +261.3 ps at TT | fifth routed layout |
| hold | no negative slack at any corner, both modes | sign-off hold +1.2 ps at FF, +6.6 ps at TT, +7.4 ps at SS | fifth routed layout |
| electrical | slew 320 ps, Liberty's capacitance | 0 pins over; worst slew 306.9 ps at SS (fourth layout: 35 scan enable pins up to 385.7 ps) | fifth routed layout |
| size | about 50,000 cells, the plan measured at about 90,000; ceiling 100,000 synthesized | 87,913 synthesized (sign-off `size` passes, 80,795 logic cells); 89,728 placed; 99,623 final, 110.7% of the plan (`make reports`, utilization passes) | fifth routed layout |
| sweep | every word each 128 cycles | 128 in every run (`bench_max_sweep_cycles`, sign-off `goals` passes) | fifth routed layout |
| north grant latency | 9 core cycles | 9 | bench `local` (the latency checks run first in it) |
| south grant latency | 13 core cycles | 9 (three-die word: 12 and 13) | bench `local` |
| outline | 4:1, 52% starting utilization; die at most 31,200 um2 | die 346.481 x 89.86 um (31,135 um2, sign-off `goals` passes), core 342.144 x 85.32 um, both given as numbers and held by the floorplan check; 55.9% placed, 59.7% final | fifth routed layout |
| SLVT share | at most 25% of cells | 14.5% of the final cells (`make reports`, Vt share passes) | fifth routed layout |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20; the survivor changes `nc_qtr_phase` only in the first six edges of a core reset, which the interface specification leaves free | fifth routed layout |
| coverage | 90% of lines and branches | 100% of lines and branches, two exclusions with reasons in `signoff/ecb.toml` | fifth routed layout |
| insertion delay | 350 ps clk_core, 420 ps divided | slow corner, extracted, largest: 332.0 ps clk_core, 350.7 clk_half, 322.2 clk_qtr, 352.3 `sh_clk`; fast corner 249.7, 233.7, 202.2, 229.0 | fifth routed layout |
| skew | 80 ps within a domain and across the synchronous clocks | clk_core 36.2 ps (slow), 53.4 (fast); clk_half 27.0, clk_qtr 16.3; across the clocks -40.7 to +46.8 ps; register clock slew at most 44.6 ps at TT (60 allowed); port skew within its limits | fifth routed layout |
| routing layers | signals M1 to M7 | signals on M2 to M7; detailed route in 56.5 minutes at eight threads, peak 34.2 GB, no violation left, 780,917 um of wire; sign-off `routing`, `drc` and `lvs` pass | fifth routed layout |
| static IR drop | 3% per rail | 2.33% on VDD, 2.03% on VSS (sign-off `ir`, every M9 supply strap an ideal source) | fifth routed layout |
| power | reported | 76.14 mW at TT on the workload run (sign-off `power`) | fifth routed layout |

## Status

RTL freeze is declared at commit `f7dee79`. The RTL changed after freeze twice, each with its reason recorded in `runs/`: the pacer's bucket read at commit `13f9664`, from the sign-off report of the third routed layout (run fourth routed layout), and the restart number and the restart of one remote die at commit `7bf7215`, to settle review cases M1 and C11 in the design (run restart number). CI runs coverage.

Closed: the specification (doc/plan.rst) with its test plan, which maps each verification requirement and review finding to the run that covers it; the interface specification (doc/interface.rst); the review table (doc/design_review.rst); the integration notes (doc/integration.rst); the two protocol models (`make model`, both pass); the full RTL; the testbench with twelve runs, all passing, against mutants and at full coverage; constraints for the `func` and `shift` modes; the flow from synthesis to GDS with the seventh clock tree, the scan enable tree built after global placement, hold repaired after the global route, and the ECO stage by threshold-voltage swaps; on the fifth routed layout, every sign-off check, the project's clock report and slack tables at both corners in both modes, Vt share and utilization (`make reports`, 8 of 8 pass), the scan shift simulation through all nine chains of the final netlist and the four-state simulation. `signoff/pending` is empty.

Open:
- Hold margin is thin: +1.2 ps at FF in both modes, on scan hops, and setup +7.3 ps at SS. Hold in flat timing at the die can read 4 to 6 ps worse than the block alone (integration notes, section Timing model). A hold margin of 15 ps after global route doubled the hold cells and left setup at -123.9 ps on the global route's estimate, so it was not kept (run fifth routed layout). The ECO's hold rounds can only slow SLVT buffers, since the kit's hold cells have no slower flavor among the libraries the flow reads.
- Static IR drop: sign-off took every M9 supply strap as an ideal source along its length, so the block's 2.33% leaves the die 0.67% of the 3% budget (integration notes, section Power). No analysis with the die's real bumps has been run.
- `make eco-reroute`, the ECO that adds cells and routes the changed nets again, stops before its detailed route (run ECO stage); it is not in the path to the final database.
- Test plan gaps (specification, section Test plan, What is not run): power takes its activity from the whole workload run, and from the workload before port 63 took arrivals; the window fractions are checked as ceilings only; the macro timing of review case C9 cannot show in a zero-delay simulation, and cases P3 and P4 are covered in part. The testbench's newer checks (workload floor, handshake resets, cases C9 and P6) have run on the RTL only, not on the netlists.
- One mutant survives (`nc_qtr_phase`, interface specification, Reset and start): it changes the port only in the first six edges of a core reset, which the specification leaves free.
- Hand-off views: `make handoff` ran end to end and passed on the fourth routed layout only (11 views written, 10 checks passed), in a folder of its own, not yet in its default folder or on the fifth layout, and release 1.0 is not named. The Liberty models' arcs are scalar and set from the block's own timing, and arcs of the divided clocks' ports are related to `clk_core` (integration notes, section Timing model).
- The build of the fifth routed layout ran at two commits (`824bfe7` to global route, `aa243cf` from the hold stage on), and the sign-off that passed ran at `197660b` on that build; no single `make signoff` has run from an empty build at one commit.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs `signoff run signoff/ecb.toml --only lock,design,bench,mutants,coverage`, synthesis through global placement with `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed database, and closes with a passed and failed count. It took 18 minutes on eight threads (clean clone of `d9c60b3`: 3 passed, 0 failed).

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, global placement, the scan enable tree rebuilt from the placed positions, repair and detailed placement under `build/flow` |
| `make cts`, `make grt`, `make grt-hold`, `make route` | clock tree with setup and hold repair; global route with the tree's second balance and setup repair; hold repair on the global route's estimate, fast then slow corner; detailed route. Each stage runs again only when its inputs change |
| `make eco`, `make final` | ECO rounds on the routed database by threshold-voltage swaps, one corner a session (setup at the slow corner in `func` and `shift`, hold at the fast corner in both modes, then setup again), which change no wire; then the final database and GDS from the last round's database. `make eco-reroute` keeps the rounds that route changed nets again, which stop before their detailed route (run ECO stage) |
| `make signoff` | everything to GDS, the whole `signoff run` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the report scripts and both simulations below, counted |
| `make handoff` | after `make signoff`: the integrator's views under `build/handoff` (GDS, LEF abstract, Liberty model for SS, TT and FF in `func`, one session a corner, netlist, SPEF of sign-off's extraction, SDC, pin order), each read back in a fresh session; LEF pins against the GDS, and the models' arcs against the block's own timing within 0.01 ps. The models' check and clock-to-output values are set from the block's own timing, since the installed model writer leaves out the derates and the divided clocks' arcs, so that comparison is a read-back check. `make handoff-check-bad` runs both comparisons on a moved pin and a changed arc (`tests/cases/`) and passes only if both fail, which they did on the fourth routed layout |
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
