# abstract and netlists of a routed level
read_db $::env(VIEW_DB)
set name [[ord::get_db_block] getName]

write_verilog $::env(VIEW_DIR)/$name.v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/$name.pg.v

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef.new

# The abstract puts an input's gate area on the layer where the block's own
# wiring reaches the gate, so the router above counts it against that layer
# alone and misses long wires on lower ones. The area is written without a
# layer, so that every layer counts it.
set in [open $::env(VIEW_DIR)/$name.lef.new]
set text [read $in]
close $in
set count [regsub -all -line {^(\s*ANTENNAGATEAREA \S+) LAYER \S+ ;} $text {\1 ;} text]
set out [open $::env(VIEW_DIR)/$name.lef w]
puts -nonewline $out $text
close $out
file delete $::env(VIEW_DIR)/$name.lef.new
puts "$name abstract: $count gate areas taken off their layer"
