source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

# READ
read_libraries
read_db final.odb

# ABSTRACT
# Every layer that the partition uses is blocked whole, so the top routes over it on M7 only.
file mkdir abstract
write_abstract_lef -bloat_occupied_layers abstract/$design.lef

# The abstract carries no symmetry, and the top mirrors its south lanes, so X and Y symmetry is added.
set file [open abstract/$design.lef]
set lef [read $file]
close $file
if {[regsub {(\n *CLASS BLOCK ;\n)} $lef "\\1  SYMMETRY X Y ;\n" lef] != 1} {
  error "abstract/$design.lef has no CLASS BLOCK line"
}
set file [open abstract/$design.lef w]
puts -nonewline $file $lef
close $file
