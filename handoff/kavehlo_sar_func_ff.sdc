# ----------------------------------------------------------------------------
# kavehlo_sar_func_ff.sdc : func mode at FF, hand-off copy
# ----------------------------------------------------------------------------

# Written by flow/views/timing.tcl from constraints/handoff/func.sdc, with the
# insertion of build/kavehlo_sar/6_eco.odb at FF. Edit the template, not this copy.

# ============================================================================
# Block insertion
# ============================================================================

# Mean clock arrival at the block's registers from each clock pin, at one
# corner. The lane and AHB budgets count from that arrival, so their delays
# are moved by it below. The hand-off copy of each corner carries its own
# figures, and zero stands for ideal clocks.
set insertion(lane_clk0) 192.9
set insertion(lane_clk1) 193.0
set insertion(lane_clk2) 193.2
set insertion(lane_clk3) 190.5
set insertion(hclk)      190.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk  -period 960  [get_ports {core_clk}]
create_clock -name lane_clk0 -period 1280 [get_ports {lane_clk0}]
create_clock -name lane_clk1 -period 1280 [get_ports {lane_clk1}]
create_clock -name lane_clk2 -period 1280 [get_ports {lane_clk2}]
create_clock -name lane_clk3 -period 1280 [get_ports {lane_clk3}]
create_clock -name hclk      -period 2500 [get_ports {hclk}]

set_clock_uncertainty -setup 30 [get_clocks {core_clk}]
set_clock_uncertainty -setup 38 [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup 75 [get_clocks {hclk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}]

# ============================================================================
# Mode
# ============================================================================

# Scan is off and its inputs are held low.
set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_in*}]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

# The clock ports get no driving cell. The timing model would otherwise
# count the cell's delay into every arc, and the chip's tree drives them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lane0_* lane1_* lane2_* lane3_* lane_rst_n* fr_req_* core_rst_n ahb_h* test_mode scan_en scan_in*}]
set_load 10 [get_ports {fr_ready fr_rsp_* ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out*}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# West edge, lane ports
# ============================================================================

set_input_delay -clock lane_clk0 -max [expr {576 + $insertion(lane_clk0)}] [get_ports {lane0_block* lane0_lock}]
set_input_delay -clock lane_clk0 -min $insertion(lane_clk0)                [get_ports {lane0_block* lane0_lock}]
set_input_delay -clock lane_clk1 -max [expr {576 + $insertion(lane_clk1)}] [get_ports {lane1_block* lane1_lock}]
set_input_delay -clock lane_clk1 -min $insertion(lane_clk1)                [get_ports {lane1_block* lane1_lock}]
set_input_delay -clock lane_clk2 -max [expr {576 + $insertion(lane_clk2)}] [get_ports {lane2_block* lane2_lock}]
set_input_delay -clock lane_clk2 -min $insertion(lane_clk2)                [get_ports {lane2_block* lane2_lock}]
set_input_delay -clock lane_clk3 -max [expr {576 + $insertion(lane_clk3)}] [get_ports {lane3_block* lane3_lock}]
set_input_delay -clock lane_clk3 -min $insertion(lane_clk3)                [get_ports {lane3_block* lane3_lock}]

# ============================================================================
# East edge, framer port
# ============================================================================

# The framer times its port against the core_clk pin, so these delays are
# not moved by the block's insertion.
set_input_delay  -clock core_clk -max 624 [get_ports {fr_req_valid fr_req_client*}]
set_input_delay  -clock core_clk -min 0   [get_ports {fr_req_valid fr_req_client*}]
set_output_delay -clock core_clk -max 624 [get_ports {fr_ready fr_rsp_valid fr_rsp_underflow fr_rsp_data*}]
set_output_delay -clock core_clk -min 0   [get_ports {fr_ready fr_rsp_valid fr_rsp_underflow fr_rsp_data*}]

# ============================================================================
# South edge, AHB-Lite
# ============================================================================

# ahb_hresetn is synchronous to hclk and timed as an AHB input.
set_input_delay  -clock hclk -max [expr {1250 + $insertion(hclk)}] [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set_input_delay  -clock hclk -min $insertion(hclk)                [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set_output_delay -clock hclk -max [expr {1250 - $insertion(hclk)}] [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay -clock hclk -min [expr {0 - $insertion(hclk)}]   [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]

# ============================================================================
# North edge, scan outputs
# ============================================================================

# Each scan_out shows the last flop of its chain, which nothing reads while
# scan_en is low.
set_output_delay -clock core_clk 0 [get_ports {scan_out*}]
set_false_path -to [get_ports {scan_out*}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The lane and core resets are asserted asynchronously and released through
# a reset synchronizer beside each port, so they carry no input delay. Each
# is bounded from its port instead, and a release needs no hold check.
set_max_delay 640 -ignore_clock_latency -from [get_ports {core_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n}]
set_max_delay 640 -ignore_clock_latency -from [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_false_path -hold -from [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
