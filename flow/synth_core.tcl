# Core netlist of one variant
set build $::env(BUILD_DIR)
set variant $::env(VARIANT_NUMBER)
set cells_bb [exec yosys-config --datdir]/ecp5/cells_bb.v

yosys read_slang --top dbf_core -G VARIANT=$variant -v $cells_bb -f $::env(FILE_LIST)
yosys rename -top dbf_core
yosys synth_ecp5 -top dbf_core {*}$::env(SYNTH_OPTIONS)
yosys delete =A:blackbox
yosys tee -o $build/core_stat.txt stat
yosys write_json $build/core.json.tmp
file rename -force $build/core.json.tmp $build/core.json
