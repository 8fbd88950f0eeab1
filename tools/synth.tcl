set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops and clock
# buffers. Macro views come last.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(SYNTH_MACRO_LEFS)]} {
  foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef -library $lef
  }
}
source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and scan flops go in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# REGISTERS
# Registers keep their names and polarity for the equivalence check and
# the scan swap, and constant or equal ones stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ADDERS
# The round's carry-save trees are written out as gates. Read back as sums,
# they are built for the clock as one tree, which took 20 ps off the round
# loop of the lane (runs/lane_synth_adders).
set_design_rules -rebuild adders

# HIERARCHY
# Modules named in SYNTH_KEEP_MODULES stay whole, so that their cells carry
# the instance path in the flat netlist and the floorplan can find them.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff -read_dir flow/constraints $::env(SYNTH_SDC)

synthesize -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_cell_usage -flat > $out/cell_usage_flat.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
