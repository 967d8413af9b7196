# kupa_lec synthesis
yosys -import
package require json

set build $::env(FLOW_BUILD)
set design_json [json::json2dict [read [open design.json]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
file mkdir $build/reports

# Read cells and pads as black boxes
read_liberty -lib -overwrite $cell_lib
read_liberty -lib -overwrite $pad_lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -lib -overwrite $platform/lib/${macro}_slow_1p08V_125C.lib
}

# Read the RTL of the chip level
# The core partition is hardened on its own, so only its ports are read here.
read_slang -D SYNTHESIS --ignore-assertions --top kupa_lec --blackboxed-module lec_core {*}[dict get $design_json files]
hierarchy -check -top kupa_lec

# Map the pad wrappers' glue
synth -top kupa_lec -flatten -noabc
abc -liberty $cell_lib
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge

# Drop the partition's parameters, which its views don't carry
setparam -unset LANES t:lec_core
setparam -unset k t:lec_core

# Report and write
tee -o $build/reports/synth_stat.txt stat
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
