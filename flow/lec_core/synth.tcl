# lec_core synthesis
yosys -import
package require json

source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)
set design_json [json::json2dict [read [open $::env(FLOW_JSON)]]]
set cell_lib $kit(platform)/lib/[lindex $kit(lib,slow) 0].lib
set dont_use {}
foreach cell $kit(dont_use) {
  lappend dont_use -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -lib -overwrite $cell_lib
foreach macro $kit(macros) {
  read_liberty -lib -overwrite $kit(platform)/lib/${macro}_[lindex $kit(lib,slow) 1].lib
}

# Read the RTL
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design(top) {*}[dict get $design_json files]
hierarchy -check -top $design(top)

# Keep the units as modules
# Slang names each instance's module after the instance, so match both forms.
foreach module $synth(keep_modules) {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}

# Run the generic passes
synth -top $design(top) -flatten -noabc -booth -extra-map +/choices/kogge-stone.v

# Map flip-flops and name them after their outputs
dfflibmap -liberty $cell_lib {*}$dont_use
opt
yosys rename -wire -suffix _reg t:sg13g2_df*

# Map logic
# The script maps for delay without sizing. One that also sized for speed gave a lane 40% more cells for 0.9 ns of
# slack before placement, which repair after placement makes up at less cost.
setundef -zero
abc -script flow/common/abc_map.script -liberty $cell_lib -D $synth(clock_period_ps) {*}$dont_use
opt_clean -purge

# Tie constants and split buses
# Every constant bit gets its own tie cell, because one shared tie would join the SRAMs' BIST pins across the
# whole core into a single net that the placer can't put anywhere legal.
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge

# Report and write
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
