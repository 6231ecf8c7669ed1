# times in ps, loads in fF

# clocks
# the tester drives one clock into all six roots while the chains shift
set test_period 5000
create_clock -name clk_test -period $test_period [get_ports {clk_core clk_noc clk_phy6 clk_phy5 clk_phy2 clk_apb}]

set_clock_uncertainty -setup 150 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# shift mode
# test_mode holds every synchronized reset released, and scan_en selects the scan inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the chains shift with every reset released, which the tester holds high through the shift
set_case_analysis 1 [get_ports {rst_core_n rst_noc_n rst_phy6_n rst_phy5_n rst_phy2_n rst_apb_n}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# every macro view is typical only, so its delays get twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]

source /opt/signoff/sdc.tcl

# clk_test: scan chains
set outside [at_mean_arrival clk_test]
set_input_delay {*}$outside -max [expr {$test_period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$test_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# clk_test: functional ports, held by the tester at half the test period
set functional_inputs [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast
  rxdma_in_data[*] rxdma_in_valid apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
  ba_valid ba_data[*] ba_last txop_valid txop_radio[*] txop_ac[*] txop_airtime[*]
  phy6_ready phy5_ready phy2_ready}]
set functional_outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_rready
  rxdma_out_data[*] rxdma_out_valid apb_prdata[*] apb_pready apb_pslverr irq ba_ready txop_ready
  phy6_valid phy6_data[*] phy6_first phy6_last phy6_abort
  phy5_valid phy5_data[*] phy5_first phy5_last phy5_abort
  phy2_valid phy2_data[*] phy2_first phy2_last phy2_abort}]
set_input_delay {*}$outside -max [expr {$test_period / 2}] $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max [expr {$test_period / 2}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
