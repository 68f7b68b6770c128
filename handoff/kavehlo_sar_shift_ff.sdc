# ----------------------------------------------------------------------------
# kavehlo_sar_shift_ff.sdc : shift mode at FF, hand-off copy
# ----------------------------------------------------------------------------

# Written by flow/views/timing.tcl from constraints/handoff/shift.sdc, with the
# insertion of build/kavehlo_sar/6_eco.odb at FF. Edit the template, not this copy.

# ============================================================================
# Block insertion
# ============================================================================

# Mean clock arrival at the block's registers from the clock pins, at one
# corner. The port budgets count from that arrival. The hand-off copy of
# each corner carries its own figure, and zero stands for ideal clocks.
set insertion(scan_clk) 189.3

# ============================================================================
# Clock
# ============================================================================

# The tester clock drives all six clock ports. No chain passes from one
# port's tree to another's, so the skew between the ports is free.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}]

set_clock_uncertainty -setup 75 [get_clocks {scan_clk}]
set_clock_uncertainty -hold  10 [get_clocks {scan_clk}]

# ============================================================================
# Mode
# ============================================================================

# test_mode holds every synchronized reset released, and scan_en puts every
# scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports {test_mode}]
set_case_analysis 1 [get_ports {scan_en}]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

# The clock ports get no driving cell, because the chip's tree drives them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lane0_* lane1_* lane2_* lane3_* lane_rst_n* fr_req_* core_rst_n ahb_h* test_mode scan_en scan_in*}]
set_load 10 [get_ports {fr_ready fr_rsp_* ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out*}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Ports
# ============================================================================

# Every port but the clocks and the asynchronous resets is timed to the
# tester clock.
set_input_delay  -clock scan_clk -max [expr {5000 + $insertion(scan_clk)}] [get_ports {lane0_* lane1_* lane2_* lane3_* fr_req_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn test_mode scan_en scan_in*}]
set_input_delay  -clock scan_clk -min $insertion(scan_clk)                 [get_ports {lane0_* lane1_* lane2_* lane3_* fr_req_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn test_mode scan_en scan_in*}]
set_output_delay -clock scan_clk -max [expr {5000 - $insertion(scan_clk)}] [get_ports {fr_ready fr_rsp_* ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out*}]
set_output_delay -clock scan_clk -min [expr {0 - $insertion(scan_clk)}]    [get_ports {fr_ready fr_rsp_* ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out*}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The lane and core resets are released through their own synchronizers,
# also during test, so they carry no input delay. Each is bounded from its
# port instead, with no hold check.
set_max_delay 640 -ignore_clock_latency -from [get_ports {core_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n}]
set_max_delay 640 -ignore_clock_latency -from [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_false_path -hold -from [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
