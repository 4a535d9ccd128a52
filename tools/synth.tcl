# gatesyn tools/synth.tcl LEVEL KIT OUT [STAGE_DEPTH]
# LEVEL is vcatrx_line or vcatrx, KIT is ihp or sky130. Run from the repository root.
lassign $argv level kit out stage_depth
if {$level ni {vcatrx_line vcatrx} || $kit ni {ihp sky130} || $out eq ""} {
    error "usage: gatesyn tools/synth.tcl vcatrx_line|vcatrx ihp|sky130 OUT \[STAGE_DEPTH\]"
}
file mkdir $out
set_thread_count 8

# libraries
if {$kit eq "ihp"} {
    set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set sram_cell RM_IHPSG13_1P_1024x32_c2_bm_bist
    set libraries [list $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/${sram_cell}_slow_1p08V_125C.lib]
    set lefs [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef $sram/lef/$sram_cell.lef]
    set port_driver sg13g2_buf_2

    # Scan flops come only from the scan step. Clock gating is never switched on, so the only clock
    # gates are those of the wrapper. Latches, delay cells, three-state drivers and physical cells
    # never belong in a synthesized netlist.
    set barred {sg13g2_sdf* sg13g2_lgcp_* sg13g2_dl* sg13g2_sighold
        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
} else {
    set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
    set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
    set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
    set libraries [list $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $sram/lib/${sram_cell}_TT_1p8V_25C.lib]
    set lefs [list $cells/techlef/sky130_fd_sc_hd__nom.tlef $cells/lef/sky130_fd_sc_hd.lef $sram/lef/$sram_cell.lef]
    set port_driver sky130_fd_sc_hd__buf_2
    set barred {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dl*
        sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*
        sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tap* sky130_fd_sc_hd__diode_*}
}
foreach library $libraries {
    read_liberty $library
}
set_dont_use -quiet $barred
read_lef $lefs

# registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set resets {core_rst_n line_rst_n}
if {$level eq "vcatrx"} {
    lappend resets reg_rst_n
}
set_reset_inputs $resets
set sources [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/$kit/*.sv]] [lsort [glob rtl/line/*.sv]]]
if {$level eq "vcatrx"} {
    set sources [concat $sources [lsort [glob rtl/top/*.sv]]]
    read_rtl -blackbox vcatrx_line
}
if {$stage_depth ne ""} {
    read_rtl -define VCATRX_STAGE_DEPTH=$stage_depth
}
read_rtl -top $level $sources

# constraints
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/$level.v
write_reference -findings $out/reference.findings $out/reference.v
