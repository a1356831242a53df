# Constraints on the partition's own cells, which hold wherever the
# partition stands: the partition's constraints read this file, and flat
# timing of the tile reads it once for each partition copy, with
# part_scope set to the copy's instance path and a slash. Alone, the
# partition leaves part_scope unset.
if {![info exists part_scope]} {
    set part_scope ""
}

# The delay-line macros come with a typical view only, so their arcs carry
# a 10% derate in place of the 5% on characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# A write-buffer column loads only in the write cycle of its own sample (0
# to 6) and the macro word is written only in that of sample 7, so no
# column changes at a clock edge that writes its macro. Hold from the
# columns to the macro's data pins is therefore not checked. The unit test
# write_buffer asserts that a column and the write port are never clocked
# in one cycle. In shift mode every write carries chain contents, which
# nothing reads back.
set write_columns [get_cells "${part_scope}g_slice*.u_write_buffer.g_column*"]
set write_ports [get_pins "${part_scope}g_slice*.u_macro.u_regfile/wdata_in*"]
set_false_path -hold -from $write_columns -to $write_ports
