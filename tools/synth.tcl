lassign $argv level out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
file mkdir $out_dir

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams { read_lef $sram_root/lef/$sram.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams { read_liberty $sram_root/lib/${sram}_slow_1p08V_125C.lib }
set blocks {}
foreach folder $::env(SYNTH_BLOCKS) {
    foreach lef [glob $folder/*.lef] {
        set block [file rootname [file tail $lef]]
        read_lef $lef
        read_liberty $folder/${block}_slow.lib
        lappend blocks $block
    }
}

# Scan flops come in after the floorplan, so synthesis maps plain flops only. The latches are left to the
# lockup step, and sg13g2_dfrbp_2 stays barred as in the platform's own list. No pad library is read,
# and this kit has no second threshold flavour, so neither needs a pattern here.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_thread_count 8

# DESIGN
foreach block $blocks { read_rtl -blackbox $block }
read_rtl -top $level $rtl_files
# Modules with several copies are kept apart, so that synthesis cannot merge or share the copies.
set_keep_hierarchy -ports $::env(SYNTH_KEEP)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_cell_usage -flat > $out_dir/synth_cells_flat.rpt
report_checks -group_path_count 10 > $out_dir/synth_paths.rpt
