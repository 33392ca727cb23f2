# ----------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of txg at the slow corner
# ----------------------------------------------------------------------

lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
if {$top eq "" || [llength $rtl_files] == 0} {
    puts stderr "synth.tcl: usage: gatesyn tools/synth.tcl OUT_DIR SDC TOP RTL_FILES.."
    exit 2
}
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  build/libs
set flavours [expr {[info exists ::env(TXG_SYNTH_VT)] ? $::env(TXG_SYNTH_VT) : "RVT LVT SLVT"}]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Restricted cells first, since the first library sets the time unit (ps).
set libraries {}
foreach flavour $flavours {
    foreach family {SIMPLE INVBUF AO OA SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib]
        if {[llength $found] == 0 && !($family eq "SEQ" && $flavour eq "SLVT")} {
            puts stderr "synth.tcl: no restricted $family $flavour library in $lib_dir"
            exit 2
        }
        lappend libraries {*}$found
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
lappend libraries $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $flavour]_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Plain flops are swapped for SDFH after the floorplan, so only flops with a
# scan twin may be used, and scan flops themselves wait for that swap.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDFH* SDFL* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------

set rtl_options {}
if {[info exists ::env(TXG_LANES)]} {
    lappend rtl_options -parameter LANES=$::env(TXG_LANES)
}
read_rtl -top $top {*}$rtl_options {*}$rtl_files

set_reset_inputs {rst_n ring_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count [expr {[info exists ::env(TXG_THREADS)] ? $::env(TXG_THREADS) : 8}]

# The leakiest twin of a cell counts larger by this share of its area.
# Raise it above the default 0.04 if the SLVT share nears its limit.
set leak_price [expr {[info exists ::env(TXG_LEAK_PRICE)] ? $::env(TXG_LEAK_PRICE) : 0.04}]
set_layout_estimate -figures [list leak_price $leak_price]

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# tree must not be charged to port paths. A given latency keeps the
# estimate's tree behind clock gates alone.
set_clock_latency 1 [all_clocks]

# ----------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------

set effort [expr {[info exists ::env(TXG_SYNTH_EFFORT)] ? $::env(TXG_SYNTH_EFFORT) : "high"}]
synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results           > $out_dir/results.rpt
report_cell_usage -flat  > $out_dir/cells.rpt
report_design_area       > $out_dir/area.rpt
report_checks -path_count 20 -digits 1 > $out_dir/timing.rpt
report_checks -path_count 200 -format end -digits 1 > $out_dir/endpoints.rpt
report_estimate          > $out_dir/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/drv.rpt
report_self_check        > $out_dir/self_check.rpt
