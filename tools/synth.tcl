# Synthesis of the rse block for ASAP7 at the slow corner
# gatesyn tools/synth.tcl NETLIST FILE_LIST SDC STAGES_DIR REPORTS_DIR

lassign $argv netlist file_list sdc_file stages_dir reports_dir

set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The netlist does not depend on the thread count
if {[info exists env(SYNTH_THREADS)]} {
  set_thread_count $env(SYNTH_THREADS)
} else {
  set_thread_count 8
}

# Standard cells at SS, LVT first
# The first library sets the units (ps, fF); the fakeram views are in ns and pF.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}

# Memories, typical view only
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
  read_lef -library $platform_dir/lef/$macro.lef
}

# Cells kept out
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) would block the
# scan swap after the floorplan. Scan flops come in only through that swap.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DFFASRHQNx1_ASAP7*
  SDF*_ASAP7*
}

# Register policy
# Registers keep their names and polarity, so the register-by-register checks
# against the RTL pair them; equal and constant ones stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# The window output buffer is one array of about 18,000 flops.
set_memory_limit 65536

set words {}
set list_dir [file dirname $file_list]
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[file pathtype $line] ne "absolute" && ![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend words $line
}
close $channel
read_rtl -top rse -include [file dirname [lindex $words 0]] {*}$words
link_design rse

# Kit clock gates from the wrapper
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, not from the clock
# pin, so the tree's depth must not be charged to port paths.
set_clock_latency 0 [all_clocks]

synthesize -stages $stages_dir

file mkdir $reports_dir
report_results > $reports_dir/synth_results.txt
report_estimate -path_count 4 > $reports_dir/synth_estimate.txt
report_cell_usage > $reports_dir/synth_cells.txt
write_register_record $reports_dir/synth_registers.tsv
write_netlist $netlist
