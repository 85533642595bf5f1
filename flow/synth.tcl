yosys -import

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $lib_dir/fakeregfile_128x64.lib

foreach lib [concat $cell_libs [list $macro_lib]] {
  read_liberty -lib $lib
}

# Small cells are barred as in the platform, and every flop is mapped to DFFHQNx1, the one with a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top tkm]
if {[info exists ::env(SORT_DEPTH)] && $::env(SORT_DEPTH) ne ""} {
  lappend slang_args -G SORT_DEPTH=$::env(SORT_DEPTH)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top tkm
yosys proc

# Registers marked keep (the threshold replicas) must survive opt_merge, which spares only cells with their own keep.
select -set kept_wires w:* a:keep %i
setattr -set keep 1 @kept_wires %ci1 c:* %i

# GENERIC SYNTHESIS
# Units are synthesized one by one and flattened at the end, so every cell keeps its unit's instance path in its name.
synth -top tkm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire t:\$_*DFF*

# TECHNOLOGY MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $::env(SYNTH_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(CORE_PERIOD_PS)

# FLATTEN
# Cells that ABC made have private names, which flatten would not prefix, so they are named first.
yosys rename -enumerate
flatten
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $::env(SYNTH_DIR)/check.txt check -mapped
tee -o $::env(SYNTH_DIR)/stat.txt stat {*}$liberty_args -liberty $macro_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
