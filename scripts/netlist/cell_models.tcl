yosys -import

# Without -lib the function and ff groups become behavioural cells.
foreach liberty [lsort [glob $::env(CELL_LIB_DIR)/*.lib]] {
  read_liberty -ignore_miss_func $liberty
}

write_verilog -noattr $::env(CELL_MODELS)
