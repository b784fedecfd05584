foreach word $argv {
    regexp {^([^=]+)=(.*)$} $word -> name value
    set setting($name) $value
}
set root $setting(root)
set out $setting(out)
file mkdir $out/reports

set_thread_count $setting(threads)

# libraries, slow corner
set platform $setting(platform)
foreach vt $setting(vt) {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
# the SRAM views are in ns and pF, so they come after the cells that set the units
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib

# wires
set vt_lef {LVT L RVT R SLVT SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $setting(vt) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_lef $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeram7_64x21.lef
flow_source $platform/setRC.tcl

# cells kept out of the netlist
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the scan insertion swaps for SDFH
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$setting(hierarchy) eq "kept"} {
    set_keep_hierarchy -all -across
}
# the test bypass of each reset synchronizer must not merge with the reset logic behind it, or case analysis
# on test_mode no longer cuts the raw reset off that logic in functional mode
set_keep_hierarchy -in_place isq_reset_sync

# sources, at the queue depth of the RTL unless one is given
set options {}
if {$setting(depth) ne ""} {
    lappend options -parameter QUEUE_DEPTH=$setting(depth)
}
read_rtl -top isq {*}$options {*}[lmap file $setting(sources) { file join $root $file }]
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# the wakeup loop and the ld_ and fl_ paths keep 60 ps of setup slack for the late kit update, which adds
# wire capacitance and replaces cells on them; the margin binds synthesis alone, not the SDC
set_path_margin 60 -to [get_cells -hierarchical {*src_ready* *flag_ready* *u_rename.busy*}]
set_path_margin 60 -from [get_ports {ld_* fl_*}]

# an always-enabled clock gate would otherwise be dropped
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

synthesize -effort $setting(effort) -stages $out/stages

set mapped_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates: [llength $clock_gates] in the RTL, [llength $mapped_gates] in the netlist"
if {[llength $mapped_gates] != [llength $clock_gates]} {
    error "synthesis removed or added clock gates"
}

write_netlist $out/synth.v

# reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -no_wires > $out/reports/timing.txt
report_checks -path_count 200 -format end -no_wires > $out/reports/endpoints.txt
report_check_types > $out/reports/design_rules.txt
report_self_check > $out/reports/self_check.txt
