yosys -import
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
}

# black boxes from their liberty
read_liberty -lib $liberty(slow)
foreach master $sram_masters {
  read_liberty -lib $kit_dir/$master.lib
}

read_slang --top $design -G RS_LANES=$rs_lanes --ignore-assertions --keep-hierarchy {*}$rtl_files
hierarchy -check -top $design

# adders stay generic so that abc maps them for delay rather than onto the kit's full adders
synth -top $design -flatten -noabc
opt_clean -purge

# registers keep their rtl names, which equivalence and scan both rely on
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $liberty(slow) {*}$dont_use_args
opt

abc -D $abc_period_ps -liberty $liberty(slow) {*}$dont_use_args -script flow/lib/abc.script
opt_clean -purge

# ties and port feedthroughs
hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf {*}$port_buffer
# ports stay whole, as the RTL declares them, so that benches bind to the netlists by name
splitnets
opt_clean -purge

tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat -liberty $liberty(slow) {*}[concat {*}[lmap master $sram_masters {list -liberty $kit_dir/$master.lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
