# gatesyn tools/synth_eco.tcl OUT SOURCE...
# The logic that the octet-count ECO adds, synthesized alone for the IHP kit. Run from the
# repository root.
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
if {$out eq "" || [llength $sources] == 0} {
    error "usage: gatesyn tools/synth_eco.tcl OUT SOURCE..."
}
file mkdir $out
set_thread_count 8

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use -quiet {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dl* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
read_lef [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef]

# Registers keep their names, so that the merge finds them and equivalence pairs them with the
# whole patched netlist's. The ports meet released nets directly, with no buffer of their own.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_port_buffer -none
set_reset_inputs rst_n

read_rtl -top octets_good_eco $sources
read_sdc -read_dir /opt/signoff constraints/octets_good_eco.sdc

synthesize -stages $out/stages -tradeoff 0.2
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/octets_good_eco.v
