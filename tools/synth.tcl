set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM
set_thread_count $::env(THREADS)

# libraries, slow corner
# Flops and clock gates come from LVT alone, so the SLVT sequential library is left out.
# The RVT sequential and buffer libraries give the instantiated divider gate and the port driver named by the constraints.
set lvt [glob $liberty/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_LVT_SS_nldm_*.lib*]
set slvt [glob $liberty/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_SLVT_SS_nldm_*.lib*]
set rvt [glob $liberty/asap7sc7p5t_{INVBUF,SEQ}_RVT_SS_nldm_*.lib*]
set macros [lmap name $::env(SYNTH_MACROS) { file join $liberty $name.lib }]
set libraries [concat [lsort $lvt] [lsort $slvt] [lsort $rvt] $macros]
read_liberty {*}$libraries

# cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, nor have the set-reset flops and latches. Scan flops are swapped in
# by the flow. Of RVT only the clock gates stay free, for the divider and register bank gates of the RTL.
set rvt_cells [lsearch -all -inline -not [lmap cell [get_lib_cells */*_ASAP7_75t_R] { get_name $cell }] ICG*]
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASR* DHLx* DLLx* SDF* {*}$rvt_cells]

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The synchronizers keep their own borders, so that the test-mode bypass of each reset stays one mux
# behind the second stage and is not merged into the logic that the reset clears.
set_keep_hierarchy cpe_reset_sync

read_rtl -top tellin_cpe -parameter TRACKER_ENTRIES=$::env(TRACKER_ENTRIES) {*}$::env(SYNTH_RTL)
link_design tellin_cpe
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

set out $::env(SYNTH_DIR)
synthesize -stages $out/stages

write_netlist -flat $out/tellin_cpe.v
set list [open $out/liberty.txt w]
puts $list [join $libraries \n]
close $list
report_cell_usage -flat > $out/cells.rpt
report_design_area >> $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns >> $out/timing.rpt
report_tns >> $out/timing.rpt
