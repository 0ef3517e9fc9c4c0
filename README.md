# Zincite-ECB

Zincite-ECB is the egress credit balancer of a four-die switch package, for 64 of the package's 512 ports. In every 1.111 ns core cycle it reads one four-class word from seven occupancy and ledger tables, subtracts the credits still in flight, and grants each class, one to eight 256-byte credits at a time, to the die with the largest weighted deficit. Local grants leave on the north edge; grants for the three remote dies leave on the south edge in 256-bit flits, and remote occupancy reports and credit returns come back the same way. The block is one flat level, `ecb`, in SystemVerilog, taken through OpenROAD-flow-scripts on the ASAP7 kit with its own floorplan, pin, power grid, scan and clock hooks.

![placed layout](runs/placed.png)

The picture is the placed block of run third placement (macros dark, flops orange, other cells blue, pins red).

## Targets and results

Placement figures come from the clean-clone CI run of commit `3a7020b` (run third placement), clock tree figures from run third clock tree (commit `f7dee79`) and bench figures from the CI run of `f7dee79`, unless the row says otherwise. No database has been through a complete sign-off run, so nothing below is signed off.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | after the clock tree and repair, worst setup slack -9.6 ps in `func` at the slow corner (propagated clocks, placement parasitics; +6.7 ps in the second clock tree); placed with ideal clocks -46.9 ps, TNS -850.7 ps | third clock tree; third placement |
| hold | no negative slack at either corner, both modes | -39.1 ps at the fast corner on the scan hop out of a divider register, -12.6 ps clk_qtr to clk_core in `shift`; slow corner passes | third clock tree |
| size | about 50,000 cells; ceiling 100,000 | 89,225 after synthesis and 88,080 placed at `HIST_DEPTH` 24 (104,605 at 32); 109,766 after the clock tree and hold repair | third placement; third clock tree |
| sweep | every word each 128 cycles | 128 (`bench_sweep_cycles`) | bench, all runs |
| north grant latency | 9 core cycles | 9 | bench `latency` |
| south grant latency | 13 core cycles | 9 (three-die word: 12 and 13) | bench `latency` |
| outline | 4:1, 52% starting utilization | core 342.1 x 85.3 um; 50.8% at the floorplan, 54.7% placed, 61.6% after the clock tree | third placement; third clock tree |
| SLVT share | at most 25% of cells | 6.7% of 88,080 placed cells | third placement |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | CI run of `f7dee79` |
| coverage | 90% of lines and branches | 100% of 998 lines and 385 branches, two exclusions with reasons in `signoff/ecb.toml` | CI run of `f7dee79` |
| insertion delay | 350 ps clk_core, 420 ps divided | 347.1, 361.5 (clk_half), 301.3 (clk_qtr), 399.6 (sh_clk port) ps at the slow corner; 248.8, 257.2, 197.8, 262.9 ps at the fast | third clock tree |
| skew | 80 ps within a domain and across the synchronous clocks | 54.9 ps clk_core, 13.7 ps clk_half, 18.9 ps clk_qtr at the slow corner; across the synchronous clocks -72.9 to +47.6 ps (slow), -53.0 to +44.8 ps (fast) | third clock tree |
| routing layers | signals M1 to M7 | signals set to M2 to M7; global routes of the first and second trees reached zero overflow (M2 50.4% used), detailed route not finished | route trial; global route of the second clock tree |
| static IR drop | 3% per rail | not measured yet | |

## Status

RTL freeze is declared at commit `f7dee79`: the RTL has not changed since commit `0affa14`, and from here on an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. CI runs coverage from this commit on.

Closed: the specification (doc/plan.rst), the interface specification (doc/interface.rst) and the review table (doc/design_review.rst); the two protocol models (`make model`, both pass); the full RTL; the testbench with twelve runs, all passing, against mutants and at full coverage; constraints for the `func` and `shift` modes; the flow through global placement with its floorplan check; the early constraint check on the placed database; placed timing within 5% of the period; the clock tree stage, with every insertion and skew target met at both corners; the scan shift simulation through all nine chains and the four-state simulation (`make scan-sim`, `make xprop-sim`); the report scripts for clock tree, slack per clock pair, Vt share and utilization.

Open (the rows of `signoff/pending`):
- Setup at the slow corner misses by 9.6 ps on the window push path after hold repair; it is left to the repair after global routing and the ECO stage.
- Hold at the fast corner: the scan hop out of each divider register, which launches at the root, is not repaired; the divider registers should end their chains.
- The cell count after hold repair is above the 100,000 ceiling, because 17,254 hold buffers sit mostly on scan hops; the kit's hold cells are barred by the flow's list of excluded cells.
- Routing of the balanced tree, the ECO stage on it, the final database, GDS and the whole sign-off in both modes have not run. The ECO stage and `make signoff` are written but have not been run.
- The restart rule for two core resets within one acknowledge round trip (specification, Core reset and restart) and review case C11 are open in the design.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs `signoff run signoff/ecb.toml --only lock,design,bench,mutants,coverage`, synthesis through global placement with `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed database, and closes with a passed and failed count. It took 34 minutes on eight threads (clean clone of `f7dee79`, with other runs on the machine).

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, global and detailed placement under `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree with setup and hold repair, global route, detailed route, the ECO rounds on the routed database, and the final database and GDS; each stage runs again only when its inputs change |
| `make signoff` | everything to GDS, the whole `signoff run`, then the report scripts and both simulations below, counted |
| `make report-timing` | setup and hold of the placed database at both corners, per clock pair, with and without the test controls held |
| `make reports DB=...` | clock insertion and skew per domain, slack per clock pair in both modes, at each corner; Vt share; utilization |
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
| `doc/` | specification, interface specification, design review |
| `runs/` | the runs table and the records of runs that decided something |
