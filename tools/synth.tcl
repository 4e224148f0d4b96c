lassign $argv top out_dir sdc_file file_list blackboxes
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The first Vt read gives the time unit, and flops and tie cells are taken from it alone.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops come in with the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SOURCES
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_channel
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# REGISTERS
# Registers keep their RTL names and polarity, so the layout's equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, so clocks are taken as ideal.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
# SLVT cells are priced up to leave room under the 28% share for the SLVT that timing repair adds later.
# On the first full lane the default price gave 28.9% and this one 13.9%, for 0.9% more cells.
set_layout_estimate -figures {leak_price 0.2}
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_counts.txt
report_checks -path_count 20 -format end > $out_dir/paths_end.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
