# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en changes only while the clocks are stopped between shift and capture, and
# sign-off holds it constant in both modes, so its paths are kept for hold repair alone
set_false_path -setup -from [get_ports scan_en]

# in shift the divided trees take clk_core through the bypass and are clocked early; a
# hold-only copy of clk_core at each multiplexer output lets repair see those paths
set half_root [get_pins u_clocks?u_half_mux?u_mux/Y]
set qtr_root [get_pins u_clocks?u_qtr_mux?u_mux/Y]
create_generated_clock -name clk_half_shift -add -master_clock clk_core \
  -source [get_ports clk_core] -combinational $half_root
create_generated_clock -name clk_qtr_shift -add -master_clock clk_core \
  -source [get_ports clk_core] -combinational $qtr_root
set_propagated_clock [get_clocks {clk_half_shift clk_qtr_shift}]
set_clock_uncertainty -hold 8 [get_clocks {clk_half_shift clk_qtr_shift}]
set_clock_groups -physically_exclusive \
  -group [get_clocks {clk_half clk_qtr sh_clk}] -group [get_clocks {clk_half_shift clk_qtr_shift}]
set_false_path -setup -from [get_clocks {clk_half_shift clk_qtr_shift}]
set_false_path -setup -to [get_clocks {clk_half_shift clk_qtr_shift}]
