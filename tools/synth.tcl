# netlist path: the argument, else SYNTH_NETLIST, else the default
set netlist build/synth/pascoite_ntb.v
if {[info exists env(SYNTH_NETLIST)] && $env(SYNTH_NETLIST) ne ""} {
    set netlist $env(SYNTH_NETLIST)
}
if {[llength $argv] > 0} {
    set netlist [lindex $argv 0]
}
set out_dir [file dirname $netlist]
set stages $out_dir/stages
file mkdir $out_dir
file delete -force $stages

# sources: RTL_FILES, else design.json in its order
if {[info exists env(RTL_FILES)] && $env(RTL_FILES) ne ""} {
    set rtl_files $env(RTL_FILES)
} else {
    set handle [open design.json]
    set design [read $handle]
    close $handle
    if {![regexp {"files":\s*\[([^\]]*)\]} $design -> listed]} {
        error "design.json lists no files"
    }
    set rtl_files [regexp -all -inline {[^\s",]+} $listed]
}

set flow_home /opt/orfs/flow
if {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne ""} {
    set flow_home $env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# slow corner, LVT first so that its units hold
foreach vt {LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# sram views
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$sram.lib
}

# platform bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flops and latches without a scan twin are barred, so every register maps to DFFHQN for the scan swap.
# DFFASRHQNx1 stays free for the reset synchronizers, which are kept off the chains.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL*}

# registers keep their names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top pascoite_ntb {*}$rtl_files
link_design

# Instantiated clock gates stay, also those whose enable is always on.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Register banks that load under one enable get an inferred ICGx1 gate in place of their hold multiplexer. The
# west and east port registers and the dd_ outputs stay ungated, because a gate's clock arrives early and these
# registers' budgets sit at the port.
set gating_except {
    u_ingress.port_q* u_ingress.offered_q u_ingress.taken_q u_ingress.ready_q
    u_link_rx.* u_link_tx.*
    u_reorder.dd_*
}
set gating_min_bits 4
if {[info exists env(GATING_MIN_BITS)] && $env(GATING_MIN_BITS) ne ""} {
    set gating_min_bits $env(GATING_MIN_BITS)
}
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits $gating_min_bits -max_bits 32 -except $gating_except

set_thread_count 8
synthesize -stages $stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist $netlist
