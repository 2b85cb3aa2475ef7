set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(HMM_LOOP_DB)
read_spef $::env(HMM_LOOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HMM_SDC_FILE)

# TABLE RECURRENCES
# Both one-cycle loops of the scanner must keep 15% of the period (1.25 ns) at the slow corner.
set table [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *u_table*]
set accumulator [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *u_accumulator*]
puts "Table control loop, [llength $table] registers"
report_checks -from $table -to $table -path_delay max -format end -group_path_count 3
puts "Accumulator loop, [llength $accumulator] registers"
report_checks -from $accumulator -to $accumulator -path_delay max -format end -group_path_count 3
