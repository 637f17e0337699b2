# Synthesis of frc for sky130hd and IHP SG13G2
# Words: kit (sky130 or ihp), output folder, run-time kit folder, then the RTL files.

lassign $argv kit out_dir kit_dir
set sources [lrange $argv 3 end]
set pdk $::env(PDK_ROOT)
file mkdir $out_dir

# Kit views
if {$kit eq "sky130"} {
    set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty [glob $kit_dir/lib/sky130_sram_*.lib]
    read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $cells/lef/sky130_fd_sc_hd.lef
    read_lef [glob $kit_dir/lef/sky130_sram_*.lef]

    # Scan twins stay free for the swap after the floorplan, so synthesis must not use them as muxed flops.
    set_dont_use {
        sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*
        sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    }
    set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
    set clock_gate sky130_fd_sc_hd__sdlclkp_2
} elseif {$kit eq "ihp"} {
    set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set srams $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
        read_lef $srams/lef/$macro.lef
    }
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
    set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
    set clock_gate sg13g2_slgcp_1
} else {
    error "unknown kit $kit"
}

set_thread_count 8

# Registers keep their RTL names and polarity so that the RTL check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Inferred gates tie their test enable low; the scan step wires it to scan_en.
set_clock_gating -cells $clock_gate

read_rtl -top frc {*}$sources
link_design frc

# The root gates are instantiated in the RTL and must stay even where their enable is constant.
foreach gate [get_cells -quiet {u_cg_*}] {
    set_dont_touch $gate
}

read_sdc -read_dir /opt/signoff constraints/frc_func.sdc

# Clock gates for the enable registers (the GATES variant)
# gatesyn gates no enable that comes from registers behind a reset that it takes as untimed, and the reset ports
# carry only a delay bound. The variant gives them the same half-cycle budget as an input delay, for synthesis
# alone. Layout and sign-off keep the bound.
if {[info exists ::env(FLOW_SYNTH_GATES)] && $::env(FLOW_SYNTH_GATES) ne ""} {
    unset_path_exceptions -from [get_ports {rst_n ctl_rst_n}]
    set_input_delay 6.667 -clock clk [get_ports rst_n]
    set_input_delay 13.333 -clock ctl_clk [get_ports ctl_rst_n]
}

# The IHP reference is never laid out, so its netlist carries its own buffer trees on the reset and other
# wide nets, and its post-synthesis timing needs no ideal nets.
if {$kit eq "ihp"} {
    set_max_fanout 24 [current_design]
}

synthesize -stages $out_dir/stages

report_estimate > $out_dir/estimate.txt
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/timing.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/frc.v
