# lec_core64 hold repair in shift
source flow/common/derived.tcl

# Follow the SPI select flag's clock multiplexer up its test input, which carries the shift clock from sclk's mux
derived_stage lec_core lec_core64 shift_hold {
  "    set input \[\$inst findITerm A\]\n    if {\$input eq \"NULL\"} {\n      set input \[\$inst findITerm CLK\]\n    }"
  "    set input \[\$inst findITerm A\]\n    if {\$input eq \"NULL\"} {\n      set input \[\$inst findITerm A1\]\n    }\n    if {\$input eq \"NULL\"} {\n      set input \[\$inst findITerm CLK\]\n    }"
}
