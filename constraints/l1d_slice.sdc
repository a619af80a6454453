# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en stays free here, so that the layout also repairs hold on the shift paths.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty has a typical view only, so its arcs get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]

# North pins, registered at the slice edge
set_input_delay {*}$outside -max 750 [get_ports {rst_n slice_id* req_* hit_* st_valid st_half st_bank st_set* st_mask* st_data* alloc_* evr_id*}]

# Store routing, installs and victim reads, decided late in the top's cycle
set_input_delay {*}$outside -max 950 [get_ports {st_array st_way* st_buffer* inst_* vic_*}]

# Beat acceptance, combinational from the top
set_input_delay {*}$outside -max 700 [get_ports fill_write]

# Column register to the aligners
set_output_delay {*}$outside -max 900 [get_ports {col_data* col_valid*}]

# South pins
set_input_delay {*}$outside -max 950 [get_ports {fill_id* fill_beat fill_data*}]
set_output_delay {*}$outside -max 450 [get_ports ev_data*]

# Scan
set_input_delay {*}$outside -max 750 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 750 [get_ports scan_out*]
