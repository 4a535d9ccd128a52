# gatesyn tools/synth_units.tcl LEVEL OUT
# Libraries, barred cells, register rules and constraints must stay those of synth.tcl, so that
# the totals compare with the flat netlists.
lassign $argv level out
if {$level ni {vcatrx_line vcatrx} || $out eq ""} {
    error "usage: gatesyn tools/synth_units.tcl vcatrx_line|vcatrx OUT"
}
file mkdir $out
set_thread_count 4

# libraries
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_1P_1024x32_c2_bm_bist
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${sram_cell}_slow_1p08V_125C.lib
set_dont_use -quiet {sg13g2_sdf* sg13g2_lgcp_* sg13g2_dl* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
read_lef [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef $sram/lef/$sram_cell.lef]

# registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hierarchy
# The clock gates, synchronizers and SRAM wrappers are flattened into the unit that holds them,
# so every cell counts once, in its unit.
if {$level eq "vcatrx"} {
    set_keep_hierarchy {reg_port reg_hub scheduler byte_crossbar hdlc_destuffer
        frame_packer fcs32_check fcs32_terms axis_output}
} else {
    set_keep_hierarchy {line_capture line_fifo poh_tracker mfi_tracker write_assembler
        buffer_bank read_stage byte_select line_status line_regs}
}

# sources
set resets {core_rst_n line_rst_n}
if {$level eq "vcatrx"} {
    lappend resets reg_rst_n
}
set_reset_inputs $resets
set sources [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/ihp/*.sv]] [lsort [glob rtl/line/*.sv]]]
if {$level eq "vcatrx"} {
    set sources [concat $sources [lsort [glob rtl/top/*.sv]]]
    read_rtl -blackbox vcatrx_line
}
read_rtl -top $level $sources

# constraints
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$level.v
