# Zincite-ECB

Zincite-ECB is the egress credit balancer of a four-die switch package, for 64 of the package's 512 ports. In every 1.111 ns core cycle it reads one four-class word from seven occupancy and ledger tables, subtracts the credits still in flight, and grants each class, one to eight 256-byte credits at a time, to the die with the largest weighted deficit. Local grants leave on the north edge; grants for the three remote dies leave on the south edge in 256-bit flits, and remote occupancy reports and credit returns come back the same way. The block is one flat level, `ecb`, in SystemVerilog, taken through OpenROAD-flow-scripts on the ASAP7 kit with its own floorplan, pin, power grid, scan and clock hooks.

![placed layout](runs/placed.png)

The picture is the placed block of run fourth clock tree (commit `3101fbf`; macros dark, flops orange, other cells blue, pins red). No routed layout exists yet.

## Targets and results

Clock tree and global-route figures come from runs fourth clock tree and routing of the fourth clock tree (commit `3101fbf`), earlier placement figures from the clean-clone CI run of commit `3a7020b` (run third placement) and bench figures from the CI run of `f7dee79`, unless the row says otherwise. No database has been through detailed routing or a complete sign-off run, so nothing below is signed off.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | after the clock tree and repair, worst setup slack 0.0 ps in `func` at the slow corner (propagated clocks, placement parasitics); after global route and its repair -14.2 ps (clk_half to clk_core, global-route estimate); placed with ideal clocks -46.9 ps, TNS -850.7 ps (third placement) | fourth clock tree; routing of the fourth clock tree; third placement |
| hold | no negative slack at either corner, both modes | after the clock tree +1.4 ps (fast, `func`), +3.8 ps (fast, `shift`), +5.2 ps (slow), with 7,851 of the kit's hold cells; with the global route's layers -166.9 ps (fast, `func`) and -46.7 ps (fast, `shift`) on scan hops into the allocator's gated groups, whose clocks arrive up to 230 ps later | fourth clock tree; routing of the fourth clock tree |
| size | about 50,000 cells; ceiling 100,000 | 89,225 after synthesis and 88,080 placed at `HIST_DEPTH` 24 (104,605 at 32); 100,040 after the clock tree and hold repair, 100,799 after global route (109,766 in the third clock tree) | third placement; fourth clock tree; routing of the fourth clock tree |
| sweep | every word each 128 cycles | 128 (`bench_sweep_cycles`) | bench, all runs |
| north grant latency | 9 core cycles | 9 | bench `latency` |
| south grant latency | 13 core cycles | 9 (three-die word: 12 and 13) | bench `latency` |
| outline | 4:1, 52% starting utilization | core 342.1 x 85.3 um; 50.8% at the floorplan, 54.7% placed, 60.3% after global route | third placement; routing of the fourth clock tree |
| SLVT share | at most 25% of cells | 6.7% of 88,132 placed cells; 10.1% after global route | fourth clock tree; routing of the fourth clock tree |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | CI run of `f7dee79` |
| coverage | 90% of lines and branches | 100% of 998 lines and 385 branches, two exclusions with reasons in `signoff/ecb.toml` | CI run of `f7dee79` |
| insertion delay | 350 ps clk_core, 420 ps divided | placement parasitics: 340.8, 365.9 (clk_half), 324.9 (clk_qtr), 403.9 (sh_clk port) ps at the slow corner; global-route estimate: 569.9 ps clk_core and 425.7 ps sh_clk, over the targets | fourth clock tree; routing of the fourth clock tree |
| skew | 80 ps within a domain and across the synchronous clocks | placement parasitics: clk_core 103.6 ps (six registers on one leaf; 54.9 ps in the third clock tree), clk_half 20.2, clk_qtr 28.7 ps at the slow corner; across the clocks -65.7 to +50.2 ps; global-route estimate: clk_core 321.4 ps | fourth clock tree; routing of the fourth clock tree |
| routing layers | signals M1 to M7 | signals set to M2 to M7; global route of the fourth tree at zero overflow (M2 50.0%, total 33.5%, 1,024,179 um); detailed route stopped in its second iteration (55,669 violations after the first) | routing of the fourth clock tree |
| static IR drop | 3% per rail | not measured yet | |

## Status

RTL freeze is declared at commit `f7dee79`: the RTL has not changed since commit `0affa14`, and from here on an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. CI runs coverage from this commit on.

Closed: the specification (doc/plan.rst), the interface specification (doc/interface.rst) and the review table (doc/design_review.rst); the two protocol models (`make model`, both pass); the full RTL; the testbench with twelve runs, all passing, against mutants and at full coverage; constraints for the `func` and `shift` modes; the flow through global placement with its floorplan check; the early constraint check on the placed database; placed timing within 5% of the period; the clock tree stage with the divider registers at the end of scan chain 7 and hold repaired with the kit's hold cells (hold met at both corners at placement parasitics); global routing at zero overflow; the scan shift simulation through all nine chains (`make scan-sim`, passes on the fourth placement's and the fourth tree's global-route databases) and the four-state simulation (`make xprop-sim`); the report scripts for clock tree, slack per clock pair, Vt share and utilization.

Open (the rows of `signoff/pending`, and the work behind them):
- The clock tree is balanced at placement parasitics (clock wire at M5's resistance). With the global route's layers the allocator's and pacer's gated groups arrive up to 570 ps at the slow corner (target 350), clk_core skew is 321 ps, and hold misses by 166.9 ps at the fast corner on scan hops into those groups. The tree needs balancing against routed clock wire (run routing of the fourth clock tree).
- clk_core skew at placement parasitics is 103.6 ps, from six `u_pacer` registers on one leaf whose registers spread 79 ps (run fourth clock tree).
- Setup after global route: -14.2 ps (clk_half to clk_core) and -3.6 ps within clk_core, global-route estimate.
- Cells: 100,040 after the clock tree, 100,799 after global route, above the 100,000 ceiling; the 2,238 buffers of the balancing chains are the largest reserve.
- Detailed routing: its first iteration ends with 55,669 violations, mostly on M2 and M3, and the second needed 44.8 GB at fourteen threads; it was stopped. The ECO stage, the final database, GDS, the routed layout picture and the whole sign-off in both modes have not run. The ECO stage and `make signoff` are written but have not been run.
- The restart rule for two core resets within one acknowledge round trip (specification, Core reset and restart) and review case C11 are open in the design.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs `signoff run signoff/ecb.toml --only lock,design,bench,mutants,coverage`, synthesis through global placement with `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed database, and closes with a passed and failed count. It took 34 minutes on eight threads (clean clone of `54302eb`: 3 passed, 0 failed).

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, global and detailed placement under `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree with setup and hold repair, global route, detailed route, the ECO rounds on the routed database, and the final database and GDS; each stage runs again only when its inputs change |
| `make signoff` | everything to GDS, the whole `signoff run` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the report scripts and both simulations below, counted |
| `make routed-image` | a picture of the final GDS's routing, M2 to M7 (`PYTHON_EXE` with the klayout module) |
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
