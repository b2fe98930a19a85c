# Port drivers and loads

# Drive every input from a buf_4 of the neighbouring block
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with 20 fF
# That is about 100 um of wire and the buf_4 input that receives it in the neighbouring block.
set_load 0.020 [all_outputs]
