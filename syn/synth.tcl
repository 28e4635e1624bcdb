yosys -import
set build $::env(BUILD)
set top vihren_fh_top

# READ
set primitives [exec yosys-config --datdir]/ecp5/cells_bb.v

# DP16KD is declared only in cells_sim.v, whose other cells clash with cells_bb.v,
# so its black box is cut out into the build folder.
set channel [open [exec yosys-config --datdir]/ecp5/cells_sim.v]
regexp {\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule} [read $channel] block_ram_cell
close $channel
set channel [open $build/synth/dp16kd.v w]
puts $channel $block_ram_cell
close $channel

yosys read_slang -D SYNTHESIS --keep-hierarchy -v $primitives -v $build/synth/dp16kd.v --empty-blackboxes -f rtl/files.f --top $top

# SYNTHESIS
# Hierarchy is kept through mapping so that stat reports each unit, then flattened for placement.
synth_ecp5 -top $top -noflatten -abc9
tee -o $build/synth/stat.txt stat
flatten
opt_clean -purge
tee -o $build/synth/stat_flat.txt stat
write_json $build/synth/$top.json
