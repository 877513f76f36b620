set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out

set_thread_count 8

# slow corner, lvt base with slvt allowed
set libs $platform/lib/NLDM
foreach flavour {LVT SLVT} {
  read_liberty [lsort [glob $libs/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]]
}

# rvt only for the cells that the rtl instantiates and the port driver of the constraints
read_liberty [lsort [glob $libs/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*]]

# every macro that the platform copy still offers
read_liberty [lsort [glob $libs/fake*.lib]]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [lsort [glob $platform/lef/asap7sc7p5t_28_*L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]]
read_lef [lsort [glob $platform/lef/fake*.lef]]

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay by name and stored value for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
}

# an always-enabled clock gate would otherwise go
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# slvt is priced up so that its share stays under the limit of 28% of cells
set_layout_estimate -figures {leak_price 0.3}

synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20000 -slack_max 0 -format end > $out/endpoints.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# threshold mix
set total 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match fake* $name]} {
    incr macros
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set report [open $out/flavours.txt w]
puts $report [format "standard cells %d\nslvt cells %d\nslvt share %.1f %%\nmacros %d" $total $slvt $share $macros]
close $report
