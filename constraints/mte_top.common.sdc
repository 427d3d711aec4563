# ==========================================================================
# mte_top.common.sdc : top clocks, derates, drivers and port budgets
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

# The chip's clock unit divides clk_core by two with rising edges aligned,
# so clk_axi is a clock of its own port with the same origin, and paths
# between the two clocks are timed as synchronous ones
create_clock -name clk_axi -period $axi_period \
    -waveform [list 0 [expr {$axi_period / 2}]] [get_ports clk_axi]

set_clock_uncertainty -setup 0.35 [get_clocks {clk_core clk_axi}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_axi}]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# scan_en and scan_mode hold one level through each mode, 0 in func and 1
# in shift, where the tester drives both clocks at 50 ns
set_case_analysis $scan_level [get_ports {scan_en scan_mode}]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their own delays get 10%
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM view limits address and mask slew to 0.04 ns, which no kit cell
# meets. Every pin is held to 0.5 ns instead, the limit that the view sets
# on the macro's other inputs.
set_max_transition 0.5 [current_design]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside  [at_mean_arrival clk_axi]

# Sample stream
set stream_inputs [get_ports {smp_valid smp_data[*] smp_offset[*]}]
set_input_delay  {*}$core_outside -max $stream_max $stream_inputs
set_input_delay  {*}$core_outside -min 0.0         $stream_inputs
set_output_delay {*}$core_outside -max $stream_max [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0         [get_ports smp_ready]

# AXI4-Lite
set axi_inputs  [get_ports -filter "direction == input"  {axi_*}]
set axi_outputs [get_ports -filter "direction == output" {axi_*}]
set_input_delay  {*}$axi_outside -max $axi_max $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0      $axi_inputs
set_output_delay {*}$axi_outside -max $axi_max $axi_outputs
set_output_delay {*}$axi_outside -min 0.0      $axi_outputs

# Interrupt
set_output_delay {*}$core_outside -max $irq_max [get_ports irq]
set_output_delay {*}$core_outside -min 0.0      [get_ports irq]

# Scan enables and chains. Chain 8 starts among the clk_axi flops and ends
# among the clk_core ones. Every other chain is clk_core throughout.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_outside -max $scan_core_max $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0            $core_scan_inputs
set_input_delay  {*}$axi_outside  -max $scan_axi_max  [get_ports {scan_in[8]}]
set_input_delay  {*}$axi_outside  -min 0.0            [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max $scan_core_max [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0            [get_ports {scan_out[*]}]
