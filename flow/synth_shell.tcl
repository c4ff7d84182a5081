# Shell netlist, core left as a black box so both images share its cell names
set build $::env(BUILD_DIR)
set cells_bb [exec yosys-config --datdir]/ecp5/cells_bb.v

yosys read_slang --top dbf_top --blackboxed-module dbf_core -v $cells_bb -f $::env(FILE_LIST)

# The core instance is built separately per variant, so its parameters are cleared
# here. Otherwise hierarchy rejects the joined netlist's non-parametric dbf_core.
yosys tee -q -o $build/core_instance.il dump t:dbf_core
set dump [open $build/core_instance.il]
set parameters [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $dump]]
close $dump
foreach {line name} $parameters {
  yosys setparam -unset $name t:dbf_core
}

yosys synth_ecp5 -top dbf_top {*}$::env(SYNTH_OPTIONS)
yosys select -assert-count 1 t:dbf_core
yosys delete =A:blackbox
yosys tee -o $build/shell_stat.txt stat
yosys write_json $build/shell.json.tmp
file rename -force $build/shell.json.tmp $build/shell.json
