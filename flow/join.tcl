# Shell and core netlists joined into one image
set build $::env(BUILD_DIR)

yosys read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
yosys read_json $::env(SHELL_JSON)
yosys read_json $build/core.json
yosys hierarchy -check -top dbf_top
yosys flatten -noscopeinfo
yosys select -assert-none t:dbf_core
yosys blackbox =A:whitebox
yosys tee -o $build/image_stat.txt stat
yosys write_json $build/image.json.tmp
file rename -force $build/image.json.tmp $build/image.json
