yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# slow corner, every flavour
set liberty {}
foreach vt $::env(VT_LIST) {
    lappend liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(VT_LIST) 0]VT_SS_nldm_220123.lib

set liberty_args {}
foreach file $liberty {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty
read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/fakeregfile_128x64.lib

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
foreach param $::env(PARAMS) {
    lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init

hierarchy -check -top $design

# instances of black boxes keep no parameters, because OpenROAD's netlist reader refuses them
foreach module $::env(BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run :check

# registers keep the names of their RTL signals, with the module path once flattened
splitnets -driver
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -purge

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

setundef -zero
abc {*}$liberty_args {*}$dont_use_args -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty $lib_dir/fakeregfile_128x64.lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
