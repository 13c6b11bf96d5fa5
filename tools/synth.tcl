# Synthesis of imm at the slow corner

# Output folder, then the RTL files in reading order
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 8

# Libraries
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set cell_libs {}
foreach vt {LVT SLVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $cell_libs {
    read_liberty $lib
}

# The macro views are in ns and pF, so they come after the cells, whose
# ps and fF set the units of the run and of the constraints.
set macros {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
set macro_libs [lmap macro $macros { string cat $lib_dir/$macro.lib }]
foreach lib $macro_libs {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Cells kept out
# Every flop must have a scan twin for the swap after the floorplan (DFFHQN
# to SDFH), so the Q-output and asynchronous flops and the latches go, and
# scan flops come in only then. The fractional drives are barred as in the
# platform, because their pins are hard to reach.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Vt mix
# The tool has no bound on a Vt share, only a price on the leaky twin of a
# cell. The SLVT share is counted on the netlist after the run.
set leak_price 0.04
if {[info exists env(SYNTH_LEAK_PRICE)]} {
    set leak_price $env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures [list leak_price $leak_price]

# RTL
read_rtl -top imm $rtl_files

# Registers
# Registers pair by name with the RTL and are never joined or inverted,
# because the sign-off structure check follows registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synchronous resets stay in front of each D pin, with a gate where the cells
# would otherwise hold an unknown value through reset in gate simulation.
set_reset_inputs {core_rst_n axi_rst_n}
set_reset_gates -where_needed

# Constraints
read_sdc -read_dir /opt/signoff constraints/imm_func.sdc

# Clock gates that the RTL places stay, also those that are always open.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

# Netlist and records
write_netlist $out_dir/imm.v
write_register_record $out_dir/registers.tsv

# Reference for the equivalence check, and the views it needs
write_reference -findings $out_dir/reference_findings.txt $out_dir/reference.v
set lib_list [open $out_dir/libs.txt w]
puts $lib_list [join [concat $cell_libs $macro_libs] \n]
close $lib_list

# Size and timing summary
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/timing_ends.txt
foreach clock {core_clk axi_clk} {
    report_checks -to [get_clocks $clock] -path_count 1 > $out_dir/timing_$clock.txt
}
report_check_types > $out_dir/electrical.txt
