# ------------------------------------------------------------------
# cpart_tile_fast_func.sdc
# Tile constraints of the 1.2 GHz grade, functional mode
# ------------------------------------------------------------------

# ----------------------------- clock ------------------------------

set clk_period 833

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------ mode ------------------------------

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# ------------------------- drive and load -------------------------

# Tile inputs come from the top's spine registers through a repair
# buffer, and tile outputs see one buffer input beside the tile edge.
# Timing views of the tile must be written from a copy without the
# driving cells, or the clock port's driver is counted into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------- derates -----------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so it takes a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# -------------------------- port budgets --------------------------

# The tile side of each boundary path gets 40% of the period and the
# top side the other 60%, so both delays are 60% of the period.
source /opt/signoff/sdc.tcl
set clk_edge   [at_mean_arrival clk]
set tile_delay [expr {0.60 * $clk_period}]

set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]

set_input_delay  {*}$clk_edge -max $tile_delay $tile_inputs
set_input_delay  {*}$clk_edge -min 0           $tile_inputs
set_output_delay {*}$clk_edge -max $tile_delay $tile_outputs
set_output_delay {*}$clk_edge -min 0           $tile_outputs
